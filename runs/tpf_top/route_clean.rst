==================================================
Top level: clean route, hold after routing, SPEF
==================================================

The first routed top (commit 5dbbebe, order buffer before its first rework) left
1,877 router violations, most of them on M4 at the TU regfiles' pins, and
extraction refused it for its shorts, so no SPEF was written. These runs are on the
netlist of commit 27cbdc3 (first order-buffer rework), with the flow of commits
2fc641c to b526580.

Regfile pins
============

The regfile's signal pins are 24 nm squares on M4 at the macro edge, and the
regfile's own M4 supply straps start 24 nm further in, with an M4 obstruction from
100 nm. The router reached most pins with a via from M5 straight above them. The M4
pad of that via is 46 nm long, so it reaches past the pin into the macro and onto the
strap (shorts) or next to the obstruction (spacing, end of line). Putting the pins
on the track grid could not help, since it lined each pin up under an M5 track.

We now put an M5 blockage over each regfile pin column, exactly as wide as the pins,
in the route stage. The router then reaches every pin on M4 from outside the macro.
On the new netlist the first run with the blockage left 164 violations, of which
one was near a regfile.

Pins on the M5 straps
=====================

The other 163 were at the south and north edges. The pins are placed in the
floorplan stage, before the power grid, so the pin placer cannot see the M5 strap
pairs and put pins on their tracks, where they short to the strap at the die edge::

  Short | net:md_wdata[68] net:VSS | 124.8000 0.0000 124.8240 0.0840 M5
  Metal Spacing | net:md_wdata[60] net:VSS | 124.7280 0.0000 124.7400 0.0840 M5

The pin placer now leaves out each strap pair and 0.2 um round it on both edges,
which takes the slots from 15,902 to 13,986 for 2,148 pins. The router then ends
with no violation.

Hold after routing
==================

The route stage repairs hold on global-route estimates, and the extracted wires
left -4.7 ps. The new ECO stage extracts the routed wires, reads the SDC again with
them, repairs hold to a 5 ps margin with cells of the same footprint, and routes
again only the nets it changed. It added 1,577 buffers and placed them without
moving any other cell. A setup pass limited to threshold-voltage swaps changed no
cell, so it is not part of the stage.

Clock after routing
===================

On placement estimates the trunk and H-tree reached the taps at 192 ps, and
extracted at 271 to 290 ps. Three things made up the difference:

- The trunk, H-tree, tap and regfile clock nets had the names of their driving
  buffers. The flat timer read the SPEF's nodes of those nets as instance pins
  (4,091 warnings such as ``pin clock_centre:61 not found``) and timed the trunk
  without its wires. The nets now end in ``_out``.
- The trunk's double width (64 nm) is not in the width table of M6 and M7, so
  the router wrote 844 um of it at 32 nm as taper, and part of the north branch
  went on M5. At 160 nm on M6 and M7 only 1 um is tapered, and the taps are
  within 5 ps of each other after extraction instead of 19 ps. The wide trunk is
  no faster, since its capacitance grows with the width: the taps are at 280 to
  285 ps.
- The regfile pins were on copies of a leaf buffer and came 40 to 60 ps after the
  median of the top's registers. A copy of the leaf's driver puts them a stage
  earlier.

.. list-table:: Clock arrivals at SS in the layout tool, extracted, ps
   :header-rows: 1

   * - Sinks
     - 2e6f968
     - b526580
   * - partition clock pins
     - 329 to 356
     - 325 to 342
   * - regfile clock pins
     - 590 to 648
     - 567 to 609
   * - top registers
     - 506 to 620
     - 505 to 610

Figures
=======

WNS and TNS at SS; hold is the worst over SS and FF, as the stage logs report them.
The ECO stage reads the SDC again with the wires, as sign-off does, and the final
stage does not, which is why their setup differs.

.. list-table::
   :header-rows: 1

   * - Stage
     - 5dbbebe
     - b526580
   * - placement WNS / TNS
     -
     - -265.0 ps / -33.9 ns
   * - clock tree WNS / TNS / hold
     -
     - -314.0 ps / -84.9 ns / +2.6 ps
   * - route WNS / TNS / hold
     - -357.5 ps / -310.7 ns / -12.0 ps
     - -195.2 ps / -70.5 ns / -4.7 ps
   * - ECO WNS / TNS / hold
     -
     - -179.2 ps / -65.6 ns / +3.4 ps
   * - hold after the ECO, SS / FF
     -
     - +17.7 / +3.4 ps
   * - final WNS / TNS / hold
     -
     - -195.2 ps / -70.6 ns / +3.4 ps
   * - router violations
     - 1,877
     - 0 (route and ECO)
   * - global route overflow
     - 24 gcells
     - 40 gcells, one track each
   * - SPEF
     - none
     - final_slow.spef, final_fast.spef

The worst setup endpoints are in the order buffer (``ob_release_count``,
``window``, 139 of the 200 worst), then the TU banks and 12 scan ports.

Flat clock
==========

The project's flat clock check (``make flat-clock``) on the final netlist and
SPEF of b526580 passes. The partition's SPEF was extracted from its own final
database of the same tree, since its final stage wrote none per corner::

  Corner slow, 100446 registers and 40 SRAM clock pins
    skew 108.7 (at most 120), from 464.4 at u_bank7/g_way[2].u_sram.u_ram/clk
    to 573.1 at u_order_buffer.u_training_unit.g_bank[3].u_regfile.u_macro/wclk
    insertion 609.8 with the late derate (at most 640)
    top registers 471.9 to 572.1
  Corner fast, 100446 registers and 40 SRAM clock pins
    skew 81.8 (at most 120), insertion 431.7
  PASS flat_clock_skew

On the layout of 2e6f968 the same check failed at SS with a skew of 141.2 ps and
an insertion of 648.1 ps, both at the upper regfiles' clock pins.

Layout sign-off
===============

V5.M6.AUX.2, with 135,542 of the first run's markers, is the kit deck's rule
"V5 must exactly be the same width as M6 along the direction perpendicular to
the M6 length". The deck tests it on the vertical edges
(``.edges.with_angle(90)``), while M6 is horizontal, so every V5 is marked,
those of the signal route (24 x 32 nm under 32 nm wires) and of the grid
(24 x 288 nm under 288 nm straps) alike, although each matches its M6 exactly.
Sign-off counts this rule among those that stock blocks break and does not judge
it. Of the judged rules, the 92 windows that finished held mostly M4.W.5 (226
markers, M4 pieces under 44 nm wide); these windows were of the layout with the
router's violations.

Left open
=========

Setup is not closed: the worst paths are the order buffer's, against RTL that is
still to be reworked. Sign-off's routing and drc checks were started on the clean
route of 2e6f968 and killed by the machine running out of memory during the
routing check, so the clean route has no sign-off verdict yet. Flat timing was not
run on the routed top.
