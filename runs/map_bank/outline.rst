=====================================================
Partition outline at 62% and its port timing
=====================================================

These outline runs were not taken. The partition keeps its 480 rows, since
the top routed on the larger outline and its views missed setup by 224.3 ps
(run 34), and the ECO closure of run 30 needs the top's placement of run 29.
The utilization stays listed in ``signoff/pending`` at 65.1%.

Run 29 (commit c03fb96) routed the partition at 65.1% of the room beside its
SRAMs, against the specification's 62% within 3 points, on the outline of
144.6 x 129.6 um (480 rows). These runs size the outline from the measured
cell area and rebuild the partition with four threads. The specification's
derivation is in section Partition outline.

Outline
=======

The first try, run 31, grew the height to 496 rows (133.92 um) so that the
routed cells would fill 62%. That places the cells at only 57.5%, and the
floorplan check, which CI runs on the placed database, fails::

    FAIL utilization: 57.5% of 12927 um2, target 62% within 3 points

The clock tree, repair and the ECO stage add about 8% to the placed area
(7,432 to 8,012 um2 in run 34), so every outline that passes on both the
placed and the final database routes at 63.6 to 65%. We take 484 rows
(130.68 um), about the middle of that range::

    PASS utilization: 59.7% of 12458 um2, target 62% within 3 points

The width stays at 2,678 sites, so the top keeps its width and grows by
4.35 um to 399.2 x 592.65 um (1.485 tall), with pairs stepped by 140.64 um
and channels of 9.96 um. Its floorplan takes every size from the partition's
abstract, so no top script changed. The power grid stage writes the same
720 feed points a rail as before, since no bump row was added.

Clock tree on the new outline
=============================

Run 32 (484 rows) missed setup at the tree stage by 17.7 ps with a TNS of
-8.95 ns, where run 29 had -3.5 ps and -0.11 ns. The tree was not the one the
flow had been tuned on. The tree builder derives the slew that its leaves aim
at, and that aim moved with the outline::

    run 29  leaves of the tree aim at a slew of 33.1 ps ... 2229 clock buffers
            Latency 235.8 - 250.7 ps, skew 14.8 ps
    run 32  leaves of the tree aim at a slew of 37.5 ps ... 1652 clock buffers
            Latency 260.8 - 287.9 ps, skew 27.1 ps

The sparser tree also had a single BUFx4 in its trunk (60 ps at SS), and its
gated branches came out later than the ungated port registers. The mean
clock arrival, which the port budgets count from, follows the gated
registers, since they are about three quarters of all. The input port
registers were 13 ps earlier than the mean at SS, where the tree was asked
for 6 ps, and the input paths missed setup. The tree stage now gives the
leaves' aim (``-max_slew``, 33 ps), and runs 33 and 34 build a tree like
that of run 29 (2,260 buffers, latency 238.5 to 251.1 ps, skew 12.6 ps).
Their input port registers are 4.6 ps earlier than the mean at SS and
0.7 ps later at FF.

Reference register in the route stage
=====================================

The SDC picks the register nearest the mean clock arrival as the reference of
the port budgets when it is read. The route stage read it only on loading,
with no wires, and kept that choice for repair on the global routes and for
the reports on the extracted wires. In run 31 that register
(``u_filter.sp_tag[107][10]``) sat about 6 ps later than the mean once the
wires were in. The ECO and final stages already read the SDC again on the
extracted wires, as sign-off does. The route stage now does the same on the
global routes and on the extracted wires. Its figures are therefore the ones
that sign-off would read on that layout. Without the ECO stage's threshold
voltage swaps they are not better than before (the worst input paths have an
RVT port buffer and register).

Output ports in the ECO stage
=============================

The ECO stage leaves the output ports out of its targets, because the layout
tool reads their budgets about 29 ps worse at SS and 14 ps worse at FF than
sign-off. Run 33 took them in, with swaps only, since a port's driver must
stay its port buffer. That gained 0.3 ps of setup on the worst output and
turned 52 port buffers from SLVT to LVT for the layout tool's hold margin.
The partition's outputs then drive the top's long wires more weakly (clock
to output of ``res_sa[23]`` at the heaviest load of the view 433 ps, against
405 ps in run 29), and the top placed on those views missed by 237.9 ps
(below). Run 34 (commit a16acd1) leaves the outputs out again, and every
port buffer is SLVT.

After the ECO stage of run 34 the registers meet setup (+0.0 ps) and hold
(+5.9 ps) in the layout tool. The output ports read -4.6 ps of setup at SS
(``pfr_line[7]``, 4 outputs below zero) and +0.6 ps of hold at FF. The worst
outputs are SLVT from the register to the pin::

    u_compare.pfr_line[7]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)   246.7
    u_compare.pfr_line[7]$_SDFFE_PP0P_/QN  (SDFHx4_ASAP7_75t_SL)   295.6
    _37073_/Y   (INVx6_ASAP7_75t_SL)                                309.5
    output973/Y (BUFx12f_ASAP7_75t_SL)                              328.5
    pfr_line[7] (out)                                               330.4   slack -4.6

Their registers sit behind a clock gate and its buffer, and the tree clocks
them about 10 ps after the mean at SS. An earlier clock on the output
registers (the tree stage's output skew, now 0) would close them in the
layout tool, but it also moves the partitions' outputs at the top, where
flat hold at FF had 4.6 ps in run 29. That was not tried.

Results
=======

Flow figures are the layout tool's at SS with 5% OCV, hold at the worst of
SS and FF. Run 29 is main's rebuild of c03fb96. Run 31 has the flow of
c03fb96 on 496 rows. Run 34 is commit a16acd1, and run 33 differs from it
only in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 29
     - run 31
     - run 34
   * - Outline, rows
     - 144.6 x 129.6 um, 480
     - 144.6 x 133.9 um, 496
     - 144.6 x 130.7 um, 484
   * - Utilization placed / final
     - 60.5% / 65.1%
     - 57.5% / about 61.8% (route stage)
     - 59.7% / 64.3%
   * - Placement WNS
     - -3.5 ps
     - 0.0 ps
     - 0.0 ps
   * - Tree stage WNS / TNS / hold
     - -3.5 ps / -0.11 ns / -3.8 ps
     - 0.0 ps / 0.0 ns / -6.2 ps
     - -1.8 ps / -0.10 ns / -3.0 ps
   * - Route stage WNS / TNS / hold
     - -4.3 ps / -53.8 ps / -6.0 ps
     - -19.0 ps / -0.22 ns / -3.1 ps
     - -14.2 ps / -1.48 ns / -0.8 ps
   * - ECO stage, registers: setup / hold
     - +0.1 ps / +0.8 ps
     - +1.9 ps / +6.0 ps
     - +0.0 ps / +5.9 ps
   * - ECO stage, outputs: setup / hold
     - -5.3 ps / -1.0 ps
     - -12.1 ps / +1.9 ps
     - -4.6 ps / +0.6 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Sign-off setup / hold
     - +0.7 ps / +0.06 ps
     - not run
     - +0.79 ps / +2.2 ps

Sign-off's slack and electrical checks (``signoff run signoff/map_bank.toml
--only slack,electrical``) pass on the layout of run 34::

    PASS  electrical   13 of 13 items passed, 317 s
    PASS  slack        36 of 36 items passed, 318 s
    figures: period_ns=0.909 setup_slack_ns=0.000794 hold_slack_ns=0.002226

The worst setup is ``dsp_line[77]`` at SS and the worst hold
``rel_spl_sa[23]`` at FF. Sign-off reads ``pfr_line[7]`` at +26.2 ps of setup
at SS and ``res_seq[0]`` at +17.4 ps of hold at FF, where the layout tool
reads -4.6 and +0.6 ps. Run 33 gave the same register figures in sign-off.

The partition's half of the design metrics was run by hand on the final
database of run 34, since ``make design-metrics`` needs a routed top::

    PASS utilization: 64.3% of 12458 um2, target 62% within 3 points
    cell_area_um2 8014.5
    logic_cells 44159
    hold_buffers 602 area_um2 46.0
    vt R 23833
    vt L 9213
    vt SL 11113

SLVT cells are 25.2% of the cells (23.6% in run 29, at most 28%), and hold
buffers 0.57% of the cell area.

Run 32 (484 rows with the derived slew aim) reached -17.7 ps and -8.95 ns at
the tree stage and -22.5 ps and -7.94 ns after routing. Its ECO stage was
stopped after the swap rounds, with 818 endpoints still under the margins.

Top level on the new outline
============================

The top was rebuilt from synthesis to its tree stage on the partition views
of runs 33 and 34, and judged against main's rebuild of run 29 at the same
stages. Its floorplan check passes (399.2 x 592.6 um, 1.485 tall, channels
9.96 um), and the power-sources check passes with 720 points a rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 29
     - views of run 33
     - views of run 34
   * - Placement WNS / TNS
     - -32.8 ps / -0.08 ns
     - -237.9 ps / -6.85 ns
     - -36.3 ps / -0.18 ns
   * - Placed wire (placer's HPWL)
     - 2.55 m
     -
     - 2.85 m
   * - Global route at placement
     - 31 edges over, all with free tracks
     - 33 edges over
     - 557 edges over, 22 short of tracks
   * - Tree stage WNS / TNS / hold
     - -125.7 ps / -0.81 ns / +10.0 ps
     - -132.7 ps / -6.89 ns / +5.3 ps
     - -134.5 ps / -1.26 ns / +10.0 ps
   * - Route stage WNS / TNS / hold, router violations
     - -52.0 ps / -0.97 ns / +9.2 ps, 0
     -
     - -224.3 ps / -45.9 ns / +8.0 ps, 0

On the views of run 33, most of the loss was the order buffer's go chain
(``window`` into ``select_shift``, ``head_shift`` and ``window_shift``), whose
copied count registers were placed about 100 um south of the window
registers, where run 29 kept them within 55 um. The top's scan chain 37 also
ended on an MS2 register about 440 um from its south-edge pin::

    u_ms2.g_inverted.q_n[186]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)    41.8
    rebuffer39038/Y (BUFx3_ASAP7_75t_SL)                          570.5
    scan_out[37] (out)                                            667.4   slack -237.9

On the views of run 34, with every port buffer SLVT again, setup at placement
and after the tree is close to run 29, but the timing-driven placement
spread the middle 80% of the order buffer's cells over 359 um of the spine's
height (run 29: 320 um) and placed 11% more wire. The global route then runs short of tracks
on 22 gcell edges, mostly on M3 in the spine south of the regfiles. The route
stage's own global route found 2 edges with more wires than free tracks and
-248.6 ps on its estimates (run 29: none, -107.8 ps). Detailed routing
ended with no violation, but setup after routing is -224.3 ps with a TNS of
-45.9 ns, against -52.0 ps and -0.97 ns in run 29. The worst paths run from
the training unit's ``held_line`` registers into the order buffer's
``window`` entries, across the spread order buffer::

    Startpoint: u_order_buffer.u_training_unit.g_bank[3].held_line[11]$_DFF_P_
    Endpoint: u_order_buffer.window[4][75]$_DFF_P_
           -224.3   slack (VIOLATED)

The top's ECO stage was not run on it.

To tell the outline from the views, the top was placed once more on the new
abstract with run 29's timing views. It placed 2.58 m of wire, and its global
route had 16 edges over the adjusted capacity, all with free tracks, so the
outline itself leaves the spine enough room. Its setup was -66.0 ps and
-1.96 ns. Each change in the partition's timing views moves the top's
timing-driven placement by this much, so these runs cannot say whether the
outline makes the top better or worse.

Open
====

The route stage still misses setup after routing (-14.2 ps on input port
paths with RVT cells), since the swaps that close them belong to the ECO
stage, and CI reads the route stage. A trial of the layout tool's own repair
on the extracted wires of the route stage, with threshold-voltage swaps only
on the same footprints, found 539 setup and 192 hold endpoints, and took its
changes back because they left setup worse (-23.5 ps). Four output ports miss setup in the
layout tool by up to 4.6 ps after the ECO stage, and sign-off passes them
with 26.2 ps. Both stay listed in ``signoff/pending``. The partition's whole
sign-off was not run on this layout, nor the design metrics, flat timing or
flat clock checks, which need a routed top.
