===============================================
Top level: setup closure on the routed database
===============================================

Run 30 is the ECO stage of commit c39107b on the routed top of a clean
rebuild of 9c75b49, whose figures are those of run 29 to the picosecond. The
stage now ends with a closure of its own on the extracted wires, and the top
goes from -15.4 ps to -3.1 ps of WNS, with TNS from -0.32 ns to -3.1 ps on a
single endpoint.

Cause
=====

After the ECO stage's own repair the top had 217 endpoints under 10 ps,
most of them in the order buffer's go chain. Its worst path in the first
trial below shows what the chain misses by. The window register launches
from tap 2 at 508.0 ps, behind the two delay buffers ahead of that tap, and
the count copy captures on tap 1 at 429.1 ps::

    u_order_buffer.window[2][53]      CLK  508.0   clkbuf_leaf_49_clock_tap_2_out
    u_order_buffer.select_shift[0][3] CLK 1338.1   clkbuf_leaf_128_clock_tap_1_out
    slack -14.2 ps

The tap medians lie within 17 ps of each other, but the top's registers
spread from 459.1 to 513.5 ps of late arrival, and a path from a late leaf
of one tap to an early leaf of another meets most of that spread, with the
OCV derates on top. The 24 cells of logic between the two registers are all
SLVT after the first step below, and setup repair on the routed database
has added no buffers since run 26.

Fix
===

``flow/tpf_top/eco_closure.tcl`` holds the closure, and the ECO stage runs
it in rounds after its detailed route. Each round starts from extracted
wires and makes these moves for the endpoints under a margin of 10 ps:

1. The cells of the late paths go to their SLVT twins, which share the
   footprint. A swapped cell whose hold slack falls under 8 ps goes back.
2. A capturing register moves to a later leaf net under the same clock gate
   within 45 um, and a launching register to an earlier one. A register
   moves at most halfway between its worst input and output slack, within
   its hold slack, so that registers of the chain share a miss rather than
   pass it on.
3. Registers that can take a later clock by 15 ps or more get a skew buffer
   (``BUFx2`` or ``BUFx4``, SLVT) on their leaf net.
4. From the second round on, once at most 100 endpoints are late, setup
   repair may add buffers again.

The changes are legalized and routed, the database is extracted, and the
next round begins. After four rounds of moves a last round only repairs hold.

A net whose pins change loses its extracted parasitics until it is routed,
and the estimate that stands in for them was off by more than the moves
themselves. A first version judged each leaf move on that estimate. It
ended at -24.9 ps, worse than before, with the worst path's launching
register 8.6 ps later after other registers had joined its leaf net. With
the other registers of both leaf nets checked as well, the estimates turned
down nearly every move, and one turned down a move because a register's
hold fell by 17 ps on the estimate of the net that it left. Leaf moves are
now judged by the arrivals at the leaf drivers, which a move barely changes,
and only the tree's own leaf drivers (BUFx8 and up, or a clock gate, with
four to 31 registers) take new pins. The next round sees the routed result.

Two more trials were not kept. Registers swapped to SLVT took hold slack
from the scan path behind them, and the first trial ended with hold at
+2.3 ps (``window[0][71]`` into the SI pin of ``g_entry[30]``), so swaps are
now checked for hold afterwards. A trial that also took out the trim buffer
ahead of a partition clock pin, where the partition launched a late scan
output, read -102.3 ps on estimates after that round and -106.3 ps once
routed, and it ended with the scan inputs into bank 6 late (-7.1 ps), so
partition pins are left alone.

The ECO log of run 30 reads::

    Closure round 1, before: WNS -15.4 ps, TNS -318.7 ps, hold 6.6 ps, 217 endpoints under 10 ps
    Closure round 2, before: WNS -25.4 ps, TNS -105.6 ps, hold 3.9 ps, 74 endpoints under 10 ps
    Closure round 3, before: WNS -48.0 ps, TNS -50.3 ps, hold 7.1 ps, 26 endpoints under 10 ps
    Closure round 4, before: WNS -1.2 ps, TNS -1.2 ps, hold 7.1 ps, 13 endpoints under 10 ps
    Closure round 5, before: WNS -3.1 ps, TNS -3.1 ps, hold 7.1 ps, 15 endpoints under 10 ps
    Closure left: -3.1 ps u_order_buffer.window\[1\]\[52\]$_DFF_P_ -> u_order_buffer.select_shift[0][3]$_SDFF_PP0_/D, room 1.8 at the capture, 10.7 at the launch

The rounds do not improve steadily, because each one is planned on
estimates and judged on routed wires. Round 3 began at -48.0 ps after a
round whose estimate was -2.3 ps, and the next round mended it. A trial with
seven rounds of moves (setup repair with buffers in rounds 2 to 5) ended at
-3.4 ps with the same endpoint left, and its rounds 5 to 7 estimated -1.5
to -0.1 ps but read -3.4 to -2.6 ps once routed, so the stage keeps four.
The last endpoint has 1.8 ps of room at its capturing register, whose own
outputs are late as well.

Results
=======

Layout tool figures are from the ECO log, at SS with extracted wires. Flat
figures are from ``make flat-timing`` on the final stage of each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (9c75b49, as run 29)
     - run 30 (c39107b)
   * - WNS / TNS after the ECO stage
     - -15.4 ps / -0.32 ns
     - -3.1 ps / -3.1 ps
   * - endpoints under 10 ps
     - 217
     - 15
   * - hold after the ECO stage
     - +6.6 ps
     - +7.1 ps
   * - SLVT share, hold buffers (design metrics)
     - 12.3%, 2.40% (run 29)
     - 14.1%, 2.54%
   * - cells added by the ECO stage
     - 344
     - 839 (344, then 440, 31, 22 and 2 by round)
   * - router violations
     - 0
     - 0
   * - flat func setup at SS (failing endpoints)
     - -16.2 ps (78), run 29
     - -13.6 ps (5)
   * - worst flat path across a partition boundary
     - -4.0 ps, run 29
     - +8.6 ps
   * - flat hold at SS / FF, func and shift
     - +17.8 / +4.6 ps, run 29
     - +17.8 / +4.6 ps
   * - flat shift setup
     - +342.0 ps, run 29
     - +342.1 ps
   * - flat skew at SS / FF, insertion at SS
     - 85.9 / 65.9 / 549.3 ps, run 29
     - 85.8 / 65.9 / 549.2 ps

The routed netlist of run 30 is proved equal to the RTL (``make
tpf_top-equiv``, 48 s). The skew buffers did not move the flat clock
figures, since the latest clock pins are the partitions'. The ECO stage took
7.5 minutes on five threads, against 3.5 minutes on eight threads without
the closure.

Flat timing of input ports
==========================

Three of the five flat misses are input ports into top registers, and the
worst two read::

    tlb_valid -> u_md_engine.u_notice_queue.tlb_ready       -13.6 ps flat, +19.3 ps in the layout tool
    ev1_valid -> u_dispatch.slot0_data[0][50]                 -13.4 ps flat, +19.5 ps in the layout tool

The layout tool gives both paths nearly the same slack on the database
before the closure (+19.6 and +19.7 ps), so they do not come from the
closure. The input
delays count from the mean clock arrival at the registers. In the layout
tool that register is a top register at 485.4 ps
(``u_dispatch.slot1_data[1][40]``). The flat check also counts the
partitions' 83,840 flip-flops, and its register is
``u_bank7/u_filter.sp_tag[12][20]`` at 518.3 ps, so every input port has
33 ps less there. The sign-off timing check reads the partitions by their
timing views, as the layout tool does, so the port budget of the flat check
is the one to settle.

High synthesis effort
=====================

The top was synthesized at the synthesis tool's high effort, a one-word
change in ``tools/synth.tcl``, and laid out with the same scripts and
partition in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - medium effort (9c75b49)
     - high effort
   * - logic cells by the size check (bar 90,000)
     - 90,992
     - 89,695 (passes)
   * - synthesis estimate
     - met with 3 ps
     - met with 1 ps
   * - placement, WNS / TNS
     - -32.8 ps / -0.08 ns
     - -102.5 ps / -1.06 ns
   * - tree stage after repair, WNS / TNS
     - -125.7 ps / -0.81 ns
     - -205.1 ps / -1.62 ns
   * - routed, before the ECO stage, WNS / TNS
     - -52.0 ps / -0.97 ns
     - -99.6 ps / -9.14 ns
   * - after the ECO stage's own repair, WNS / TNS
     - -15.4 ps / -0.32 ns
     - -95.2 ps / -11.6 ns
   * - endpoints under 10 ps entering the closure
     - 217
     - 435

At the tree stage both are led by scan inputs into their first register
(-125.7 and -205.1 ps), which routing and the ECO stage mend, and the high
effort netlist's worst register path there is the go chain at -63.0 ps.
The high effort netlist is worse at every stage, by 47.6 ps of routed WNS
and with 9.4 times the routed TNS, so it is not taken, and
``tools/synth.tcl`` stays at medium effort. The size stays open at 90,992.

The closure on the high effort database was stopped in its first round,
whose estimate read -603.9 ps with hold at -129.8 ps. Looking for the cause,
we found that leaf moves took every ungated leaf net as one group, so a
register of ``clk`` could take a leaf of ``hclk`` and the reverse. Leaf nets
are now grouped by their clock port as well. Run 30's database has every
register on the clock that it had before the closure (16,943 on ``clk``,
132 on ``hclk``), and run 30 was repeated with the mended script (84a937f),
with the same ECO log line for line and the same flat figures.

Clock-gate enables
==================

On run 36 the sign-off slack check failed at one endpoint, the enable of
``clockgate$_1561`` (tap 2), from ``u_bank0/res_valid``::

    sign-off      data arrival 1193.5   gate clock 1273.7   setup 74.4   slack  -0.3 ps
    layout tool   data arrival 1190.6   gate clock 1280.6   setup 73.0   slack +11.0 ps

The data path agrees within 3 ps. The capture clock differs by 7 ps, most
of it in ``clock_centre`` and ``clock_north``, whose wires sign-off extracts
with less delay, and that difference cannot be seen by the layout tool. So
the closure now holds every clock-gate enable to 25 ps, more than twice the
gap seen.

Five enables were under 25 ps on run 36. We tried two fixes first:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO stage
     - WNS
     - hold
     - enables under 25 ps
   * - run 36
     - -1.6 ps
     - +7.9 ps
     - 5
   * - cells on enable paths upsized in each round
     - -5.8 ps
     - +8.7 ps
     - 0
   * - the same with seven rounds
     - -6.3 ps
     - +8.7 ps
     - 0
   * - cells upsized once after the rounds
     - -4.9 ps
     - +7.9 ps
     - 8
   * - gates to SLVT after the rounds (run 39)
     - -1.6 ps
     - +7.9 ps
     - 0

Upsized cells are wider, so legalization moves them and their routes come
out different. Inside the rounds that sent the go chain from -1.6 to
-5.8 ps, and seven rounds did not bring it back, since the rounds after the
fifth oscillated between -5.2 and -6.3 ps once routed. Upsizing once after
the rounds moved paths from ``u_bank0`` into the order buffer's window to
-4.9 ps. The SLVT twin of the gate (``ICGx1_ASAP7_75t_SL``) has the same
footprint and needs about 33 ps less at its enable, and its gated clock comes
a little earlier. The ECO stage now swaps each gate whose enable is under
25 ps once the rounds are done, checks the design's worst setup and hold, and
swaps back where either got worse. On run 36 that took 15 gates, and
``clockgate$_1561`` went from +11.0 to +43.9 ps with no other figure moving.
The other SLVT and LVT gates stay barred for synthesis and the repairs, so
that the tree's gates keep one cell everywhere else.

On run 40 (the regfile straps of run 38 with this step) two gates were
swapped: ``clockgate$_1561`` from +20.5 to +51.4 ps and ``clockgate$_1637``
from +23.3 to +60.5 ps.

Bounds on the clock (run 41)
============================

Run 40 passed sign-off slack but failed the clocks group: 11 register clock
pins were over the 60 ps slew limit at TT, and flat clock skew read 143.0 ps.
Two things in the closure caused it. A single-register skew buffer
(``closure_skew_1107294``, BUFx2) was legalized 23 um from its register and
routed round the crowded order buffer, so it drove 27.6 fF at 192.6 ps of
slew (SS) and clocked ``window[3][10]`` at 571.4 ps, 143 ps after the
earliest register. The retaps had also piled 35 registers up to 44 um away
onto one BUFx8 leaf (``clkbuf_leaf_89_clock_tap_2_out``), since the sink
count they checked was taken once at the start of each round::

    u_order_buffer.window[3][10]$_DFF_P_/CLK   slew 192.6  drv closure_skew_1107294 BUFx2  fan  1 dist 25.3
    ...held_row[1]$_DFF_P_/CLK                 slew  90.2  drv clkbuf_leaf_89_...    BUFx8  fan 35 dist 44.4

The closure now keeps to three bounds. A move may not clock a register later
than 110 ps after the earliest register of ``clk`` at the start of the
closure (459.2 ps late rise on run 41, so 569.2 ps), which is about 103 ps on
the flat check's midway arrival. A leaf takes at most 30 registers, counted
as the retaps go. At the start of every round, on the routed wires, each
clock driver with a register clock pin over 72 ps at SS (about 55 ps at TT)
takes the next drive strength, and a skew buffer whose register comes out
over that slew is taken out again. The closure also times every input on
``clk`` 33 ps later than the SDC does, the offset of the flat check's port
reference (see the flat timing record), and the stage's final report reads the
SDC as it stands.

Two further steps act once the rounds stall (round 3 on). A skew buffer may
take the paths on its register's other side down to 0.5 ps rather than to
the 10 ps margin, and a late path's leaf driver may take the next smaller
size (later capture) or larger size (earlier launch), kept only if the path
gains and the leaf's other registers stay within the skew moves' bounds. A
trial that also let retaps reach 70 um in those rounds left wires far longer
than estimated and fell from -7.6 ps (estimated) to -24.5 ps once routed, so
retaps keep their 45 um reach.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - ECO stage
     - WNS
     - hold
     - clock slew over 72 ps at SS
   * - run 40 (cf7aab6)
     - +4.1 ps
     - +8.8 ps
     - 31 pins, worst 192.6 ps
   * - bounds and port offset (08b5ecb)
     - -4.7 ps
     - +8.2 ps
     - none
   * - 0.5 ps floor and 70 um retaps once stalled (b79aa51)
     - -5.8 ps
     - +8.2 ps
     - none
   * - run 41: stalled-round steps, 45 um retaps (5fcc7cc)
     - -0.3 ps
     - +8.2 ps
     - none

The leaf-driver step resized three drivers when tried on b79aa51's routed
database (-5.8 to -5.3 ps), but in run 41 it found no driver to resize: the
rounds' estimates put every path above zero, and on the last round's routed
wires the one path at -0.3 ps (``window[1][52]`` into
``select_shift[0][3]``) had no size change that passed its checks. Run 41
is built with 8 threads. The stage without the leaf-driver step (a3e9ef9)
gave the same figures round by round, with 8 threads and with 7.

Not run
=======

The final stage, the flat checks and equivalence ran on run 30 only, not on
the high effort netlist, whose closure was stopped. The sign-off command's
slack, clocks and electrical groups did not run on either, so every setup
and hold figure here is the layout tool's or the flat check's. The bench did
not run, since no RTL changed.
