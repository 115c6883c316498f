==========================================================
Top level: the order buffer's decision loop, runs 51 to 71
==========================================================

Run 48 left the top's ECO stage at -35.1 ps (TNS -0.25 ns) on the order
buffer's go chain. These runs keep run 48's placement, clock tree and
routing (commit 188667a's flow up to the routed database) and change only
the clock stage (run 51) or the ECO stage's setup closure (runs 52 to 54).
The figures are the layout tool's, at SS, at the constraints' own port
reference.

Where run 48 stood
==================

The worst path ran from ``held_forward_lane[0]`` (y = 384 um, tap 2) to
the four ``held_forward_copy[*][2]`` registers (y = 239 to 246 um, tap 1)::

    launch clock (late)          492.8 ps, tap 2
    data path                    865.5 ps, 26 cells
    capture clock (early)        440.2 ps, tap 1
    reconvergence credit          17.8 ps (common only down to clock_centre)
    slack                        -35.1 ps

Two things kept the closure from moving the launch earlier, which its data
input had room for (+86.5 ps):

- Its room was bounded by its hold slack at FF, +9.9 ps, and that hold path
  was the scan chain's own, ``held_forward_lane[0]/QN`` into
  ``window[2][133]/SI``, with 803.5 ps of setup to spare.
- The leaves within the move's reach of 45 um were at most 27.8 ps earlier.

Of the 46 endpoints under 10 ps, 38 ran between taps 1 and 2. The two taps
share the clock only down to the centre buffer, so the derates on the
branches below it (about 340 ps of insertion) cost each such path about 34
ps of setup; two registers on one tap's leaves get a credit of about 42 ps.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Run
     - Change
     - ECO WNS, TNS
     - Result
   * - 51
     - A fifth tap, hung from its own branch buffer at the centre, takes
       the order buffer's sinks of the two middle pairs (3,213 sinks)
     - -60.1 ps, -0.52 ns in round 7 (routed -72.0 ps, -3.97 ns)
     - Stopped. The tap's tree spans about 280 um and its stages came out
       slow (77 and 64 ps); the loop's paths now crossed from the new tap
       into taps 0 and 3 (``window[2][1]`` into ``rel_spw_valid[0]``,
       routed -72.0 ps). The clock stage is back to four taps.
   * - 52
     - The closure leaves scan-in pins out of a register's hold room (the
       hold repair after each round buffers them), and may move a launch
       up the tree to a branch net, at most two registers a net and no
       earlier than the earliest register at the start of the closure;
       nine rounds
     - -18.1 ps, -0.11 ns
     - Not taken: two leaf nets end over the closure's clock slew bound of
       72 ps at SS (91.8 and 105.2 ps).
   * - 53
     - Four registers a branch net
     - -13.3 ps, -0.06 ns
     - Not taken: ``clkbuf_leaf_101_clock_tap_2_out`` drives 82.0 ps of
       slew at ``window[3][12]/CLK``. A skew buffer stood at the centre of
       registers 42 um from that leaf's driver, and the leaf net's wire to
       it (168.9 ps of slew at the buffer's input) slowed the whole net.
   * - 54
     - A clock move (to another leaf or branch net, or behind a skew
       buffer) is undone when a sink of the net it changes ends over the
       slew bound or over that net's worst slew before (commit 4815ab1)
     - -21.4 ps, -0.11 ns, hold +7.3 ps
     - Taken: no clock slew left and no router violation.

The routed result of a round moves by tens of picoseconds from its
estimate, both ways: run 53 read -19.6, -27.7, -27.7, -40.7 and -13.3 ps
before rounds 5 to 9, and run 54 -19.7, -36.9, -21.3, -21.3 and -21.4 ps.
Each round reroutes the clock pins that it moved, whose wires the
estimate does not know.

What is left on run 54
======================

The layout tool's worst path now launches and captures on tap 1 (credit
42.2 ps)::

    window[1][7]  (y = 193 um)  -> held_forward_copy[3][2]  (y = 239 um)   -21.4 ps
      launch clock (late)  484.5 ps;  capture clock (early) 441.8 ps
      data path            885.5 ps, of which 244.1 ps in six buffers:
        three after the window register (138.6 ps) to the go logic at
        y = 380 to 411 um, and three (105.2 ps) back to the copies

Sign-off's slack group reads -16.3 ps at func SS on 6 endpoints, hold +7.0
ps. Its worst path is ``held_forward_lane[0]``, which the closure moved to
an earlier leaf of tap 2 (arrival 478.1 ps), into
``held_forward_copy[3][2]`` on tap 1, so it still crosses taps.

The decision loop's registers sit in a band of about 250 um of the spine
(the window rows, ``select_shift``, ``held_forward_copy`` at y = 190 to
250 um; ``held_forward_lane`` and the go logic at 380 to 411 um), and the
loop crosses that band twice in each cycle. Eleven endpoints miss, all in
this loop but ``scan_out[27]`` (-6.7 ps, from ``u_bank6``), by at most
21.4 ps. What would close it is a placement that keeps the loop's cells
together (a region for the go logic, the window and the forward copies)
or an RTL change that cuts the loop; neither has been tried.

Runs 55 to 71: the loop's placement (not taken)
===============================================

These runs keep run 54's flow and add a placement region in the floorplan
stage (``runs/tpf_top/loop_region.patch`` for runs 55 to 65 in their last
form, ``runs/tpf_top/loop_anchor.patch`` for runs 66 to 69; both are
``git diff`` outputs against ab6aaf1, and apply to it with ``git apply``;
runs 70 and 71 add ``window_shift held_next`` to ``decision_free_registers``).
Each ran from the floorplan with eight threads and was judged at
placement or global route; none reached the ECO stage.

What the loop is
----------------

On run 54 the loop's two legs are both short. Each register between them
misses as an endpoint and has little or nothing as a startpoint, so over
the two cycles of the loop the sum is negative, and no clock or register
move can close it::

    register                   as endpoint   as startpoint
    held_forward_copy[3][2]      -21.4 ps       +10.9 ps
    held_forward_copy[1][2]      -20.2 ps        -2.0 ps
    select_shift[0][2]            -7.6 ps       -15.4 ps

The first leg runs from the window through the go logic into the forward
copies and the count copies; the second from those copies through every
entry's next state and the window mux back into the window. The order
buffer is laid out by field, not by entry: each entry's registers spread
from y = 135 to 480 um (10th to 90th percentile, run 48's placement), the
window's from 131 to 455 um, and the TU regfiles stand in the middle of
that span at 240 to 274 and 314 to 348 um, where they close M1 to M4 over
17 um of the spine's width.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Region
     - Result
   * - 55, 56
     - The go logic (the fan-in of the registers that ``lane_go`` loads,
       back to registers), those registers and the order buffer's
       registers that start it, window included (3,425 cells), in a box
       of 70 x 30 um (x = 165 to 235 um) at y = 262 to 292 um (55) or 205
       to 235 um (56)
     - Stopped after placement: the cone held three BUFx24 of the reset
       tree (153 to 300 loads each), and run 56 read -455.7 ps from the
       reset synchronizer into the metadata engine; run 55 -46.8 ps
   * - 57, 58
     - Buffers with over 32 loads left out, the release valids and the
       release count added to the registers that go loads (5,065 cells,
       48.6% of the box in run 57)
     - Global route over capacity (GRT-0232): 151% near (181, 344) um with
       15 gcell edges short in run 57, 145% near (195, 344) um in run 58;
       run 48 routed with 136% and 3 edges short
   * - 59, 60
     - The window left free (4,552 cells, 29.0% of the box)
     - Global route over capacity: 200% near (141, 255) um with 678 edges
       short in run 59 (GRT-0116), 146% near (186, 273) um in run 60
   * - 61
     - As run 60 with the box at y = 375 to 397 um, where run 48 put the
       go logic
     - Stopped after placement at -63.2 ps, on the second leg
       (``held_forward_copy[1][0]`` into ``window[4][73]``)
   * - 62, 63
     - The go logic and the order buffer's registers that start it only,
       window free, the registers that go loads free; box at 266 to 292
       (62) or 212 to 238 um (63)
     - Stopped after placement: an inverter of ``cfg_pf_enable`` was in
       the box, and run 63 read -207.3 ps on that register's own enable
       path, from the north band to the box and back; run 62 was stopped
       with it
   * - 64
     - As run 62, with buffers and inverters left out where they carry a
       port or a register from outside the order buffer (4,501 cells, 582
       um2)
     - Placement -43.5 ps (run 48: -22.3 ps). Global route passed at first
       (132% near (196, 340) um, no edge short), estimated -285.0 ps (TNS
       -39.6 ns; run 48 -106.0 ps); the repair on global routes then left
       it over capacity (154% near (213, 347) um, 30 edges short)
   * - 65
     - As run 64 with the box at 212 to 238 um
     - Global route over capacity (GRT-0116), 132% near (191.5, 270) um
   * - 66, 67
     - No logic in the region: the release check's registers
       (``u_release``, ``u_stream_alloc``, ``held_next``, ``go_shift``,
       ``held_forward_lane`` and ``window_shift``) in a box of 30 x 14 um at
       y = 278 to 292 um (66) or 50 x 14 um at 222 to 236 um (67)
     - Stopped after placement at -105.8 and -284.6 ps: the copies of
       ``window_shift`` serve the lanes' field quarters all along the spine
   * - 68, 69
     - As runs 66 and 67 without ``window_shift`` (319 registers)
     - Stopped after placement at -65.9 ps (``window[1][27]`` into
       ``held_next[2][23]``, the proposal leg) and -85.9 ps
   * - 70, 71
     - As runs 64 and 65 with ``window_shift`` and ``held_next`` free as well
       (4,381 cells)
     - Run 70: placement -40.6 ps; global route estimated -475.8 ps (TNS
       -234 ns), on the dispatcher's metadata count into the entries and on
       the release valids into the TU queues, now far from both; stopped.
       Run 71 (box at 212 to 238 um): placement -221.2 ps, stopped

What they show
--------------

A box that takes the go logic moves the loop's wire from one leg to the
other (run 61), draws the loop's wires into the rows of the TU regfiles,
whose side of the spine then runs out of routing (runs 57 to 60, 64 and
65), or leaves other paths of the order buffer far from their registers
(runs 70 and 71). A box of registers alone pulls the legs that those
registers also serve (runs 66 to 69). Every run was worse than run 48 at
the stage where it stopped, so run 54's layout stays. What is left to try
is in the RTL: a loop that does less in one of its two cycles.
