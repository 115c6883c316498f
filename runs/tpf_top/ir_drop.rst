=====================================================
Top level: static IR drop with the partitions counted
=====================================================

Run 38 (commit dfdd26b) gives the four TU regfiles M5 straps of their own on
the routed top of run 36, at the start of the ECO stage. The placement, the
clock tree and the route stage are run 36's, rebuilt from the same sources
and found identical (the placed DEF byte for byte, the tree's and the route
stage's timing reports line for line). The partition is run 29's, unchanged.

Cause
=====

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
===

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
======================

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
========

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
=======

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
=======

A second sign-off run with a denser grid, which did not fit in the time.
Flat timing and flat clock checks across both levels on run 38, the top's
other sign-off groups (slack, electrical, clocks, drc and the rest), and
the sign-off DRC, which would judge the new V4 and V5 arrays. The vias are
the same arrays that the core grid already uses over the regfiles
(``VIA45_1_2_58_58`` and ``via5_6_120_288_1_2_58_322``).
