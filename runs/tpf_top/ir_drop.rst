=====================================================
Top level: static IR drop with the partitions counted
=====================================================

The IR trial on run 40 (commit f2111d7) gives each TU regfile a narrow M7
pair of its own. It goes in with the regfile M5 straps on run 40's routed
top at the start of the ECO stage. Placement, clock tree and route stage are
run 40's (commit cf7aab6), taken from its routed database unchanged, and the
partition is run 29's.

Where the drop builds up
========================

Sign-off on run 40 read 14.1 mV on VDD at the regfile of bank 0 and 14.7 mV
on VSS at the regfile of bank 2, against the 14.0 mV that 2.0% of its 0.7 V
allows. The cells beside the regfiles read 11.4 mV on VDD (west of bank 0)
and 13.4 mV on VSS (``clock_regfile_2``, east of bank 2). Sign-off's voltage
files hold only the cell pins, so we took the layers apart in the layout
tool. Given sign-off's own instance powers (462 mW), feed points and layer
resistances, the layout tool's ``analyze_power_grid`` reads 14.60 mV on VDD
and 14.16 mV on VSS on run 40's final database, both at the regfile of bank
2 (``g_bank[2]``). The layout tool wrote the VDD network as a SPICE deck
(``write_pg_spice``), ngspice solved it for every node, and the path of
steepest rise from a node to its bump gives the share of each level (VDD,
mV):

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 15 15

   * - Level
     - worst regfile node (bank 2, 199.8, 257.1 um)
     - regfile of bank 0 (195.4, 257.5 um)
     - cells west of bank 0 (189.6, 272.4 um)
     - spine cells (200, 160 um)
   * - M8/M9 mesh, V8 and the bump
     - 9.23
     - 9.23
     - 6.65
     - 2.25
   * - M7 and V7
     - 1.49
     - 1.49
     - 1.08
     - 0.16
   * - M6 and V6
     - 2.53
     - 1.66
     - 0.86
     - 0.77
   * - M5 and V5
     - 0.98
     - 1.35
     - 1.51
     - 0.23
   * - V4
     - 0.27
     - 0.36
     - 0.26
     - 0.02
   * - regfile M4 stripes, or cell rails and V1 to V3
     - 0.08
     - 0.04
     - 1.24
     - 0.08
   * - total
     - 14.60
     - 14.15
     - 11.61
     - 3.49

Two thirds of the drop at the regfiles is in the mesh. The regfiles and the
order buffer draw their current from the pads of the bump column at
x = 225 um, and the M8 straps that carry it west lose 4.2 mV within 5 um of
the pad edge (x = 220 to 215 um) and 9 mV by the regfiles, against 2.3 mV
under the spine cells 100 um further south. The mesh, the bumps and the feed
points belong to the grid stage and stay as they are. Of the rest, M6 and M7
take 3 to 4 mV. The core's M7 pairs lie 10.8 um apart, one over each
regfile, and the current of a regfile runs along the core's M6 straps for up
to 7.5 um to reach one. M5, V5 and V4 take 1.2 to 1.7 mV, and the macro's
own stripes less than 0.1 mV.

Choice of change
================

Every routing layer over the regfiles is busy. In run 40's routed top,
signal wires fill 80 to 90% of the M6 tracks and 77 to 86% of the M7 tracks
over the regfiles beside the core's straps, and the route stage's congestion
report has 23 horizontal gcell edges over capacity, 22 of them along the
regfiles' west edge and one over the regfile of bank 3. M8 already holds alternating straps of 1.6 um, and each V5 is already
two bar cuts across the 0.288 um M6 strap, which take 0.2 to 0.6 mV. We
therefore compared straps in the layout tool, each added on run 40's final
database with the same loads (mV):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Added on run 40
     - worst regfile, VDD
     - worst regfile, VSS
     - worst cell, VDD
     - worst cell, VSS
   * - nothing
     - 14.60
     - 14.16
     - 11.61
     - 13.15
   * - regfile M5 every 1.08 um
     - 14.18
     - 13.63
     - 11.60
     - 13.12
   * - an M7 pair of 0.544 um on each regfile
     - 13.21
     - 12.49
     - 11.04
     - 12.97
   * - an M7 pair of 0.288 um on each regfile
     - 13.25
     - 12.61
     - 11.15
     - 12.98

The narrow pair gains within 0.1 mV of the wide one and takes half its
tracks, about 15 of the 130 M7 tracks over a regfile. It lies 2.6 um from the
macro's west edge, clear of the core's pair and of the clock trunk's M7 wires
over the regfiles (``clock_centre_out`` at x = 198.7 um and
``clock_trunk_3_out`` at 201.3 um), so no clock net loses its wires. The
denser M5 gains only 0.4 to 0.5 mV and takes M5 tracks over the same area.
Regfile M6 straps are left out because of the congestion.

Each regfile now gets its M7 pair with V6 arrays at a cut pitch of 0.078 um,
as the core's, onto the core's M6 straps, and V7 arrays onto the mesh's M8
straps. On run 40's routed database the grid step reports::

    Regfile grid: M7 8, M5 28, M7-M8 52, M6-M7 48, M5-M6 168, M4-M5 1232
    Regfile grid: 714 signal nets lose their wires, 0 of them clock nets
    Regfile grid: router violations 0

The ECO closure then ran its five rounds as on run 40::

    Closure round 1, before: WNS -12.8 ps, TNS -197.9 ps, hold 9.7 ps, 240 endpoints under 10 ps, 9 gate enables under 25 ps
    Closure after: WNS 4.9 ps, TNS 0.0 ps, hold 8.2 ps, 20 endpoints under 10 ps, 2 gate enables under 25 ps

Figures
=======

The layout tool's figures in this table use sign-off's instance powers of
run 40, so they are not comparable with the run 38 table below, which used
the tool's default activity. Timing is the layout tool's at SS after the
ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 40 (cf7aab6)
     - IR trial on run 40 (f2111d7)
   * - sign-off drop, VDD / VSS
     - 2.02% / 2.09%
     - 1.87% / 1.91%
   * - sign-off worst node, VDD / VSS
     - 14.1 mV (bank 0) / 14.7 mV (bank 2)
     - 13.1 mV (bank 0) / 13.4 mV (bank 3)
   * - worst cell, sign-off, VDD / VSS
     - 11.4 / 13.4 mV
     - 11.1 / 13.2 mV
   * - layout tool drop, VDD / VSS
     - 2.09% / 2.02%
     - 1.89% / 1.85%
   * - worst regfile node, layout tool, VDD / VSS
     - 14.60 / 14.16 mV
     - 13.24 / 12.60 mV
   * - worst cell, layout tool, VDD / VSS
     - 11.61 / 13.15 mV
     - 11.14 / 12.97 mV
   * - nets routed again for the regfile grid
     - 588
     - 714
   * - setup WNS / TNS
     - +4.1 ps / 0
     - +4.9 ps / 0
   * - hold
     - +8.8 ps
     - +8.2 ps
   * - router violations
     - 0
     - 0
   * - SLVT share
     - 13.8%
     - 13.8%
   * - latest top register of ``clk`` (late rise)
     - 607.4 ps
     - 539.0 ps

``signoff run signoff/tpf_top.toml -j 4 --only power,ir`` on the trial took
76 minutes on a loaded machine. Both drops are now within the limit, 1.0 mV
(VDD) and 1.3 mV (VSS) lower than on run 40, with each partition at the
43.17 mW of its own sign-off run (462.0 mW in all)::

    PASS  power        4 of 4 items passed, 3537 s
    FAIL  ir           2 of 4 items passed, 4630 s
            fail pending/drop/VDD: nothing fails under the pending row tpf_top:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row tpf_top:ir:drop/VSS: remove the row
    figures: power_mw=462.03

    drop/VDD pass 1.8727 % (at most 2), 13.1 mV at u_order_buffer.u_training_unit.g_bank[0].u_regfile.u_macro (195.412, 257.472)
    drop/VSS pass 1.9147 % (at most 2), 13.4 mV at u_order_buffer.u_training_unit.g_bank[3].u_regfile.u_macro (203.828, 330.768)

The group fails only on the two open rows for the drop, which go once the
change is taken. Sign-off gained less than the layout tool on VDD (1.0
against 1.4 mV). The margin is 0.6 to 0.9 mV, and on VSS the cells east of
bank 2 (13.2 mV) now lie within 0.2 mV of the regfiles, so most of what is
left is the mesh's.

Not run
=======

Flat timing and the flat clock checks across both levels on the trial, and
the top's other sign-off groups (slack, electrical, clocks, drc and the
rest). Sign-off DRC would judge the new M7 straps and their V6 and V7
arrays. The strap width of 0.288 um is one of the kit's M7 widths, and the
V6 arrays keep the core's cut pitch. The latest top register moved with the
closure's own choices, and the clock slew miss that sign-off listed on run 40
has not been checked on the trial.

With the bounded closure (run 42 trial)
=======================================

Run 41 (commit 5fcc7cc) bounds the closure's clock moves, which took the
clock slew and flat skew misses of run 40 away. The run 42 trial (commit
1b6e938) lays the same M7 pairs ahead of that closure, on the same routed
database. Its ECO stage started from -14.5 ps with 296 endpoints under
10 ps (run 41: -16.5 ps and 254) and ended at -4.7 ps, TNS -21.6 ps, hold
+8.0 ps. The three worst paths run from partition scan outputs to the top's
``scan_out`` ports (``u_bank4`` to ``scan_out[18]`` at -4.7 ps), where no
register at the top can take skew. They did not bind on run 41, so the
reroute of the nets near the new straps most likely lengthened them, which
was not traced::

    Closure left: -4.7 ps u_bank4 -> scan_out[18], room - at the capture, - at the launch
    Closure left: -4.5 ps u_bank6 -> scan_out[27], room - at the capture, - at the launch
    Closure left: -2.7 ps u_order_buffer.window\[4\]\[1\]$_DFF_P_ -> u_order_buffer.window_shift[1][2][1]$_SDFF_PP0_/D, ...

So the M7 pairs are left out of the flow (688590d) and run 41's layout is
built without them. No sign-off group ran on the run 42 trial.

Run 43: the M7 pairs in the flow
================================

Run 43 (commit d4bbea4) lays the same M7 pairs in the ECO stage on run 41's
routed top, with the stage's port-path sizing, its second route of the nets
that the router leaves violations on, and seven closure rounds
(``runs/README.rst``, run 43). It closes at +2.4 ps in the layout tool, and
sign-off on its layout reads:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sign-off ``--only power,ir``
     - run 41
     - run 43
   * - power
     - 461.87 mW
     - 462.06 mW
   * - drop on VDD
     - 2.0183%, 14.1 mV, regfile of bank 0
     - 1.8724%, 13.1 mV, regfile of bank 0
   * - drop on VSS
     - 2.0946%, 14.7 mV, regfile of bank 2
     - 1.9151%, 13.4 mV, regfile of bank 3

Both drops are under the top's 2.0% with 0.9 and 0.6 mV to spare, as on the
IR trial. Most of what is left is in the M8/M9 mesh, as the split above
shows.

Before the pairs, feed points every 1 um along the M9 straps under each
bump pad, in place of every 4 um, were tried in the layout tool's own
analysis of run 41's final database (sign-off's instance powers and layer
resistances as above): the worst drop moved by under 0.1 mV (VDD 14.6 mV
both ways, VSS 14.2 mV at 4 um and 14.1 mV at 1 um), so the spacing of the feed points is
not what limits the drop, and the sign-off sources stay at 4 um.

Run 38: regfile M5 straps
=========================

Run 38 (commit dfdd26b) gives the four TU regfiles M5 straps of their own on
the routed top of run 36, at the start of the ECO stage. The placement, the
clock tree and the route stage are run 36's, rebuilt from the same sources
and found identical (the placed DEF byte for byte, the tree's and the route
stage's timing reports line for line). The partition is run 29's, unchanged.

Cause
-----

Sign-off read 2.81% on VDD and 2.48% on VSS on run 36, with each partition at
the 43.17 mW of its own sign-off run, worst at the regfiles (19.7 mV at the
regfile of bank 0, about 9 mV in the cells beside it). Its current files of
run 29 show a regfile's whole 13.7 mA leaving its M4 supply stripes through
the one core M5 strap of each rail that crosses the macro, and climbing to M6
only where the core's M6 straps cross that strap, every 5.4 um::

    M4 195.192 270.912  M5 195.192 270.884  0.000731 A
    M5 195.192 270.884  M6 195.192 270.884  0.002098 A
    M5 195.192 265.484  M6 195.192 265.484  0.002017 A

So the drop that breaks the limit builds up in V4, M5 and V5 inside the
regfile's outline, and not in the mesh. The regfiles of banks 0 and 1 have
one core strap pair over them and those of banks 2 and 3 have two, which is
why banks 0 and 1 were the worst.

Fix
---

Each regfile gets M5 straps every 2.16 um (offset 1.0 um), with V4 vias onto
its M4 stripes and V5 vias onto the core's M6 straps above. The core grid is
taken as it stands, and pdngen builds only the regfile grid, so the step
checks that nothing but M5 straps and V4 and V5 vias is new. It added 28
straps, 1,232 V4 and 168 V5 vias. Every signal wire within 0.1 um of a new
shape on its own layer then loses its route, and the router takes those nets
again::

    Regfile grid: M5 28, M5-M6 168, M4-M5 1232
    Regfile grid: 588 signal nets lose their wires, 0 of them clock nets
    [INFO GRT-0752] Incremental routing of 588 nets left an overflow of 2383. ...
    Regfile grid: router violations 0

The choice of pitch and of M5 only is derived in the specification (section
IR drop). The grid stage, the bump points and the feed points are unchanged,
and ``make power-sources`` passes (720 points on each rail).

Where the straps go in
----------------------

The straps were first added in the route stage, on the clock-tree database,
before global routing. Placement and tree stayed, but with less M5 over the
regfiles the vertical wires moved to M7, and the clock trunk from
``clock_trunk_2`` to ``clock_centre`` left its straight M7 track over the
regfiles for a path of M6 and M7 jogs east of them. One jog broke a rule that
two router calls did not mend, and routed setup fell by 25 ps::

    Router violations: 1
    violation type: Rect Only
            srcs: net:clock_trunk_3_out
            bbox = (211.1680, 270.0480) - (211.2640, 270.1120) on Layer M7
    wns max -76.7        (run 36: -52.0)
    tns max -2914.8      (run 36: -974.8)

The ECO stage's closure rounds stop while a violation stands, so that build
ended 35.7 ps short. The straps therefore go in on the routed database,
where only the 588 nets next to them are routed again and the trunk keeps
its wires.

Sign-off
--------

``signoff run signoff/tpf_top.toml -j 4 --only power,ir`` on run 38's final
layout took 58 minutes and still misses, by 0.1 mV on VDD and 0.7 mV on
VSS. Sign-off judges against its typical supply of 0.7 V, so 2.0% is 14.0 mV::

    PASS  power        4 of 4 items passed, 2586 s
    OPEN  ir           0 of 2 items passed, 3478 s
            fail drop/VDD: 2.0186 % (at most 2), 14.1 mV at u_order_buffer.u_training_unit.g_bank[0].u_regfile.u_macro (195.412, 257.472)
            fail drop/VSS: 2.0947 % (at most 2), 14.7 mV at u_order_buffer.u_training_unit.g_bank[2].u_regfile.u_macro (203.828, 257.088)
    figures: power_mw=461.97

The regfile nodes fell by 5.6 mV (VDD) and 2.7 mV (VSS), but the cells
beside them now read 11.4 mV on VDD (fill at 189.6, 272.4 um, west of bank
0) and 10 to 13.4 mV on VSS (``clock_regfile_2``, east of bank 2). So
about 3 mV is still lost inside a regfile in sign-off, more than the layout
tool showed, and the mesh round the regfiles itself takes most of the
limit. The next step is the denser pitch of 1.08 um (about 1 mV better in
the layout tool) or M6 straps of the regfiles' own, on the routed database
as here, and a look at the M6 and M7 path from the regfiles' area to the
nearest bumps.

Figures
-------

The layout tool's figures come from its own ``analyze_power_grid``, with M8
and M9 at 8.4e-3 and 8.9e-3 kohm/um, the sign-off feed points, each partition
at 43.17 mW, each regfile at 8.6 mW (its 13.7 mA at 0.63 V) and the cells at
the tool's default activity (about 530 mW in all, more than sign-off's
461.9 mW, so these read higher than sign-off's). Timing is the layout tool's
at SS after the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 36 (2532a41)
     - run 38 (dfdd26b)
   * - sign-off drop, VDD / VSS
     - 2.81% / 2.48%
     - 2.02% / 2.09%
   * - sign-off worst node
     - 19.7 mV, regfile of bank 0
     - 14.1 mV (VDD, bank 0), 14.7 mV (VSS, bank 2)
   * - worst cell, sign-off, VDD / VSS
     - 11.4 / 13.4 mV
     - 11.1 / 13.2 mV
   * - layout tool drop, VDD / VSS
     - 4.19% / 3.47% (route stage)
     - 2.43% / 2.30%
   * - worst regfile node, layout tool, VDD / VSS
     - 26.4 / 21.9 mV
     - 15.3 / 14.5 mV
   * - setup WNS / TNS
     - -1.6 ps / -1.6 ps
     - +4.1 ps / 0
   * - hold
     - +7.9 ps
     - +8.8 ps
   * - router violations
     - 0
     - 0
   * - slew and capacitance violations
     - 0
     - 0
   * - SLVT share
     - 13.8%
     - 13.8%

After the reroute and the ECO stage's own repair the top stood at
-15.1 ps, and the closure needed five rounds. M6, the only horizontal layer
over a regfile, keeps all its tracks::

    Closure round 1, before: WNS -14.7 ps, TNS -287.5 ps, hold 9.7 ps, 235 endpoints under 10 ps
    Closure round 5, before: WNS 4.1 ps, TNS 0.0 ps, hold 8.8 ps, 6 endpoints under 10 ps
    Router violations: 0

The latest top register of ``clk`` is clocked at 607.4 ps after the closure
(late rise), against the 640 ps limit on flat insertion.

The trial of run 37 (commit 95e2f34, not taken) put a regfile grid with M5
every 1.08 um and M6 every 2.7 um into the grid stage. The layout tool read
1.57% and 1.65% on it, but the placement changed, routed setup fell to
-190.6 ps with 56 gcells over capacity west of the regfiles, and the ECO
closure failed (26,837 hold buffers, 5,746 router violations).

Not run
-------

A second sign-off run with a denser grid, which did not fit in the time.
Flat timing and flat clock checks across both levels on run 38, the top's
other sign-off groups (slack, electrical, clocks, drc and the rest), and
the sign-off DRC, which would judge the new V4 and V5 arrays. The vias are
the same arrays that the core grid already uses over the regfiles
(``VIA45_1_2_58_58`` and ``via5_6_120_288_1_2_58_322``).
