=====================================================
Top level: static IR drop with the partitions counted
=====================================================

This grid was not taken. Its routed top missed setup by 190.6 ps and the ECO
stage's closure failed on it, so the flow keeps run 29's grid and the top's
IR rows stay open. The cause and the grid below are the starting point for
the next attempt.

Run 37 is a trial of a regfile grid for the top (commit 95e2f34, not merged),
on the flow of run 35, built from synthesis to the ECO stage with the
partition of the previous build unchanged. The top had read 2.65% on VDD and
2.35% on VSS in run 29, at the regfiles' own nodes, with the partitions at
their Liberty power only (0 W). With each partition at its own run's
42.21 mW, the layout tool's own analysis reads 1.57% on VDD and 1.65% on
VSS on run 37's routed top, against 3.34% and 2.91% on run 29's grid. The
sign-off command counted 456.7 mW, but gave no drop figure.

Cause
=====

Sign-off's current files of run 29 show the whole 13.7 mA of a regfile
leaving its M4 supply stripes through the one M5 strap of each rail that
crosses the macro, and climbing to M6 only where the core's M6 straps cross
that strap, every 5.4 um::

    M4 195.192 270.912  M5 195.192 270.884  0.000731 A
    M5 195.192 270.884  M6 195.192 270.884  0.002098 A
    M5 195.192 265.484  M6 195.192 265.484  0.002017 A

The regfile's node read 18.6 mV, the cells beside it about 9 mV, and the
rest of the spine 2 to 7 mV. So the drop that breaks the limit builds up in
M4 and M5 inside the regfile's outline, and not in the mesh.

Fix
===

The regfiles get M5 straps of their own, one of each rail every 1.08 um, and
M6 straps every 2.7 um that reach the core's M7. The regfile grid's halo now
covers only the macro's sides, because with a halo above and below, the core's
straps stopped short of the macro and the rail just below each regfile row
lost its vias over 21 um (PDN-0257 in the grid stage). The bump pattern, the
mesh and the feed points are unchanged, and ``make power-sources`` still
passes on the new grid stage::

    PASS power sources: VDD, 720 points
    PASS power sources: VSS, 720 points

Figures
=======

The sign-off figures come from ``signoff run --only power,ir`` with a copy of
``signoff/tpf_top.toml`` that adds ``macro_mw.map_bank = 42.21`` to
``[power]``. This is a proxy for the partition's whole sign-off run, which the
top's power check would otherwise read, and it counts every copy at the
partition's own figure. The layout tool's figures come from its own
``analyze_power_grid`` on the same feed points, with each partition at
42.21 mW and the cells at one activity for every net (437 mW in all).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - run 29 (c03fb96)
     - run 29 layout, new grid
     - run 37 (95e2f34)
   * - sign-off drop, VDD / VSS
     - 2.65% / 2.35%, partitions at 0 W
     -
     - no figure (see below) / no figure
   * - sign-off power
     - 105.6 mW
     -
     - 456.7 mW, 376.0 of it in macros
   * - layout tool drop, VDD / VSS
     - 3.34% / 2.91%
     - 1.58% / 1.66%
     - 1.57% / 1.65% (routed, before the ECO stage)
   * - worst regfile node, layout tool, VDD
     - 23.4 mV
     - 11.1 mV
     - 11.0 mV

The sign-off run read a DEF written straight from the route stage's
database. Its power check passed, but its IR check stopped, because the
clock cells that the tree stage adds after the grid stage have supply pins on
no net until the final stage's ``global_connect``::

    PASS  power        4 of 4 items passed, 3482 s
    ERROR ir           0 of 1 items passed, 3482 s
            error run: the current of clock_centre, clock_gate_copy_0, clock_gate_copy_1 and 131 more cannot be counted, since their supply pins are on no supply net
    figures: power_mw=456.71

A second run from a connected DEF did not fit in the time left, so the
sign-off figure with the partitions counted is still missing.

Timing
======

The grid change reruns placement, and the top's routed timing moved a long
way. The figures are the layout tool's, at SS, with extracted wires from the
route stage on. Run 29's tree lacks the port buffers and the electrical
repair of cb918cf as well as the new grid, and run 30 is run 29's routed top
with the ECO stage of c39107b. The middle column is the tree of 1737cb8, on
which run 37 was made, with the old grid. Its placement was made twice, once
in this build folder, and came out the same to 0.1 ps both times, so the
placer is repeatable, and the difference from run 37 follows from the grid.
Its routing figures come from the other of those builds, whose ECO stage was
not finished.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - run 29 (c03fb96), run 30 (c39107b)
     - 1737cb8, old grid
     - run 37 (95e2f34)
   * - WNS / TNS after placement
     - -32.8 ps / -0.08 ns
     - -54.7 ps / -1.20 ns
     - -86.6 ps / -4.34 ns
   * - WNS / TNS after routing
     - -52.0 ps / -0.97 ns
     - -130.1 ps / -12.3 ns
     - -190.6 ps / -45.4 ns
   * - hold after routing
     - +9.2 ps
     - +4.9 ps
     - +6.8 ps
   * - overflowing gcells in global route
     - 23
     - 37
     - 56
   * - WNS / TNS after the ECO stage's own repair
     - -15.4 ps / -0.32 ns, run 30 -3.1 ps / -3.1 ps
     -
     - -140.1 ps / -45.9 ns
   * - hold after the ECO stage's own repair
     - +6.6 ps, run 30 +7.1 ps
     -
     - +6.9 ps
   * - router violations after the ECO stage
     - 0
     -
     - 0 before its closure round, 5,746 after it

The ECO stage then failed in its closure round. That round moved 506
capturing registers to later clock leaves, put 70 registers behind skew
buffers and swapped 4,071 cells to SLVT, which left 747 endpoints short of
hold. Hold repair answered with 26,837 buffers, and the round's own estimate
fell to the figures below. The router left 5,746 violations, and extraction
refused the layout, so run 37 has no database after the ECO stage::

    Closure round 1, before: WNS -140.1 ps, TNS -45927.4 ps, hold 6.9 ps, 1270 endpoints under 10 ps
    [INFO RSZ-0032] Inserted 26837 hold buffers.
    Closure round 1, estimated: WNS -502.8 ps, TNS -385226.7 ps, hold -70.3 ps, 2000 endpoints under 10 ps
    Router violations: 5746
    [ERROR RCX-0577] 1760 faults of the layout; no parasitics are kept.

The closure round had only run on run 29's routed top, which was 15.4 ps
short, and here it started 140 ps short. For that reason the sign-off figures
above are on the routed database before the ECO stage, which has the same
grid and lacks only the ECO stage's cells.

In all three builds, nearly all the overflowing gcells are horizontal and lie
within 25 um west of the regfiles (x 175 to 200 um, y 200 to 275 um). Over a
regfile, M6 is the only horizontal layer that wires can use, and the regfile
grid takes a quarter of it there instead of an eighth. The worst paths of
run 37 after routing are the order buffer's go chain, as before, and one
from a training-unit bank into the window (-142.4 ps)::

    -190.6  u_order_buffer.window[2][1]    -> u_order_buffer.select_shift[0][2]
    -168.9  u_order_buffer.select_shift[0][3] -> u_order_buffer.window[1][20]
    -142.4  u_order_buffer.u_training_unit.g_bank[3].held_line[27] -> u_order_buffer.window[4][75]

One placement on each grid cannot tell how much of the loss is the M6 taken
over the regfiles and how much is the placer's sensitivity to any change. A
lighter grid (regfile M5 every 2.16 um with the same M6, 1.77% and 1.84% in
the comparison made for this run) takes less M5 but the
same M6, so it was not run.

Not run
=======

The sign-off IR check on a connected layout of the new grid, the sign-off
DRC, which would judge the new V4, V5 and V6 arrays over the regfiles, and
every other sign-off group on this layout. The final stage, since the ECO
stage failed. The partition's own
sign-off run, which the top's power check reads in place of the proxy above.
