===========================================================
Top level: port handshakes held by rst_n, and regfile straps
===========================================================

The eight port handshakes (``ev0_ready``, ``ev1_ready``, ``tlb_ready``,
``md_rready``, ``pf0_valid``, ``pf1_valid``, ``md_req_valid``, ``md_wvalid``)
come from registers that reset from the synchronized ``rst_n``, so they were
open for the first two or three ``clk`` edges of every main reset and held
their power-up values until then. Each is now also ANDed with the ``rst_n``
pin (commit fb70d6d), and the bench checks them closed from the first edge
with ``rst_n`` low, from power-up and in mid-traffic (commit 0f4ffce). The
new paths from the pin to the eight outputs are bounded by one period of the
mode's clock, the output budget included.

The change moved the placement, and the layout needed five runs to route
clean again. These runs are on commit fb70d6d's RTL with the flow of
commits 0f4ffce to 188667a.

Regfile straps
==============

Each TU regfile has M5 straps of its own that tap its M4 supply stripes
about every 2 um, and one narrow M7 pair, which bring the drop at the
regfiles under 2% (``ir_drop.rst``). Until now both went in on the routed
top, in the ECO stage. On the new placement that step failed:

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 14 26

   * - Run
     - Regfile straps
     - Routed WNS, TNS
     - ECO WNS, TNS
     - Result
   * - 46
     - M5 and M7 on the routed top (as run 43)
     - -34.5 ps, -0.99 ns
     - stopped
     - 837 nets rerouted, 1,284 router violations at the pin edge of the
       regfile at (191, 314) um
   * - 47
     - M5 in the grid stage, M7 on the routed top
     - -88.0 ps, -9.03 ns
     - -74.7 ps, -3.02 ns (estimate after seven rounds)
     - stopped
   * - 48
     - M5 ahead of global routing, M7 on the routed top, with leftovers
       rerouted with their neighbours
     - -54.6 ps, -0.72 ns
     - -35.1 ps, -0.25 ns, hold +5.0 ps
     - taken
   * - 49
     - M5 and M7 ahead of global routing
     - -71.5 ps, -1.94 ns
     - stopped early in the stage
     - not taken, for its routed figure
   * - 50
     - run 46 with leftovers rerouted with their neighbours
     - -34.5 ps, -0.99 ns
     - -99.9 ps, -5.61 ns (round 3)
     - 6,194 nets rerouted; stopped

Global routing reads the regfile row as the die's most crowded place in
every run (136% to 140% of capacity near (191, 335) um), since the spine's
north-south wires cross the regfiles on M5 and M7 alone. The M5 straps take
about a fifth of the M5 tracks over a regfile, and laid on the routed top
they leave too little room for the wires that they displace. In the grid
stage a macro grid with straps cuts the core's straps in its halo, which
leaves the rails beside the regfile without vias, so run 47 laid them over
the finished grid, and the placer, which then sees them, moved the order
buffer's cells to a slower placement. Run 48 lays them in the route stage,
after the tree and ahead of global routing. Its M7 pairs, still on the
routed top, left 47 shorts and end-of-line violations on M6 beside the pin
edge. Rerouting only the nets that the router names went 47, 17, 19, so the
stage now also reroutes every signal net with a wire within 1.5 um of a
violation, globally and in detail, which cleared them in one pass.

Setup on run 48
===============

The ECO stage leaves -35.1 ps (22 endpoints, TNS -0.25 ns) on the order
buffer's go chain::

  u_order_buffer.held_forward_lane[0] -> held_forward_copy[1][2]   -35.1 ps
  u_order_buffer.held_forward_lane[0] -> select_shift[0][2]        -33.4 ps
  u_order_buffer.select_shift[0][2]   -> window[3][52]             -23.8 ps

The launch register hangs on the north clock tap and the capture registers
on the south tap, whose leaves are 52 ps earlier (492.8 against 441.1 ps,
17.8 ps of it given back as common path). The chain is a loop through the
window, so useful skew that helps one edge costs the next, and the closure
gained under 2 ps in each of its last three rounds. The miss is listed in
``signoff/pending``. Flat timing reads the same -35.1 ps.

Build notes
===========

The stages of run 48 were built before two lines that no layout stage
reads: the shift mode's bound from ``rst_n`` to the gated outputs, which at
909 ps lay under the outputs' 4 ns budget outside and failed by 3.46 ns in
flat timing (now one shift period), and a comment in the regfile grid
script. Their content stamps were renewed instead of building the stages
again. Route, tree and placement were seen to be the same with six and with
eight threads (the same databases, byte for byte).

Sign-off on run 48
==================

Each group ran on its own with ``--only`` (``signoff_run48.txt``). All pass
but slack, which fails on setup at func SS, and size, which stays open:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 43
     - Run 48
   * - setup, func SS (sign-off)
     - +4.4 ps
     - -33.4 ps, 10 endpoints
   * - hold (sign-off)
     - +8.0 ps
     - +4.5 ps
   * - IR drop, VDD and VSS
     - 1.87% and 1.92%
     - 1.87% and 1.96%
   * - power
     - 462.1 mW
     - 463.9 mW
   * - flat skew at SS
     - 95.1 ps
     - 91.5 ps
   * - logic cells (size check)
     - 90,992
     - 90,994

Crossings pass with the gates on the ``rst_n`` pin, and gate-level
simulation passes its 24 items from three random starts and all ones. Not
judged on run 48: the routing group, which holds about 20 GB and was ended
once by the out-of-memory killer beside other groups and once to give lvs
room, and the mutant group, whose Yosys runs need the whole machine.
