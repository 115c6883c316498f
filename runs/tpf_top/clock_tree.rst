=========================================
Top clock tree: shallower taps and gates
=========================================

The routed top of run 24 (commit 64f4682) failed the flat clock check at both
corners::

  Corner slow, 100797 registers and 40 SRAM clock pins
    skew 131.8 (at most 120), from 486.8 at u_order_buffer.u_release.reserved_for[1][5][4]$_DFFE_PP_/CLK
    to 618.6 at u_md_engine.md_op_line[32]$_DFFE_PP_/CLK
    insertion 659.0 with the late derate (at most 640) at u_md_engine.md_op_line[32]$_DFFE_PP_/CLK
  Corner fast, 100797 registers and 40 SRAM clock pins
    skew 120.9 (at most 120), from 316.2 at u_order_buffer.g_entry[16].u_entry.line[30]$_DFFE_PP_/CLK

The placement of that build is the same as ours to the byte, so we read its
routed ECO database and SPEF in a timing session at SS, with every register's
clock path listed buffer by buffer and grouped by tap. This session is not part
of the flow. Arrivals below are late arrivals at SS with the derate, as the
check's insertion figure is.

Cause
=====

The tap trees were far deeper than their fanout needs. The partition pins were
sinks of the tap nets, and the tree builder balances such a pin by the longest
internal path of the partition's timing view (212 ps). It therefore held the
top's registers back by that much, with chains of single-fanout buffers, and
reached them 14 to 18 cells after the clk pin. The taps' outputs were at 250
to 300 ps, and the registers at about 550 ps.

A few clock gates lay far from their registers. Placement puts a gate beside
its enable logic, and ``clockgate$_786`` sat at y = 124 um while its five
``md_op_line`` registers lay between 297 and 508 um. Its gated tree climbed to
402 um and came back, 258 ps from the gate to the last register once routed.
These gates gave the eight latest registers of the top, all over 620 ps::

   clock_tap_0                      (199.0,  84.8)  A  281.4  Y  299.6
   clkbuf_leaf_1_clock_tap_0_out    (190.6, 111.8)  A  325.4  Y  356.9
   clockgate$_786                   (189.9, 124.5)  A  359.2  Y  401.2
   clkbuf_1_0_0__018935_            (186.6, 263.2)  A  453.4  Y  484.7
   clkbuf_2_0__f__018935_           (189.2, 402.6)  A  524.6  Y  562.7
   clkbuf_leaf_0__018935_           (187.3, 298.6)  A  632.4  Y  658.9

The ECO stage made it worse. Tap 0's median (509.0 ps) was under the median of
the taps (550.5 ps), so two BUFx4 went ahead of tap 0 and added 54 ps to all
of its 6,790 registers, the gates above among them.

Fix
===

Each tap now has a second buffer beside it that drives the pair's two
partition pins straight, outside the tree builder's nets. The taps' trees are
then built to their own depth, 12 to 15 cells after the clk pin.

Before the trees are built, the registers of every clock gate on ``clk`` are
cut into clusters no wider than 60 um in x and in y. The gate moves to the
cluster nearest it, and each other cluster gets a copy of the gate at its
centre, on the same enable and scan enable. On this placement 116 gates moved
and 103 copies were made. The routed netlist is proved equal to the RTL
(``make tpf_top-equiv``).

With shallow trees the top's registers are reached before the partitions'
registers rather than after them. On estimates the middle of the partition's
internal paths fell about 30 ps after the taps' medians, and a pin driven from
beside its tap cannot come any earlier. One BUFx4 now goes ahead of each tap at the tree stage,
and the ECO stage takes such buffers out of a tap that routing makes late, as
long as the tap stays no earlier than the earliest tap. It adds none to early
taps. Partition pins are still centred on their tap's median, with buffers
added ahead of an early pin or taken out ahead of a late one.

The first routed trial of these scripts failed in the ECO stage. Setup repair
on the routed database added 5,830 buffers for 941 failing endpoints, the
incremental route overflowed, and the router left 3,045 violations, which the
extraction refused. Setup repair there now runs without buffering and gate
copies. It reached a better WNS (-105.1 against -106.9 ps), and the stage added
492 cells in all, with no router violation.

Runs
====

All runs are on the placement of 64f4682. Tree-stage figures are the flow's
own report of the top's registers (late rise at SS on estimates). Flat figures
come from ``make flat-clock`` and ``make flat-timing``. Run 26 is a clean
rebuild of the top from synthesis with commit 3a604e0 (``make tpf_top-final
THREADS=4``, partition as built on main). Run 27 is commit 91eba21, which
changes only the ECO stage, so it was built on run 26's routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top registers at the tree stage, ps
     - Result
   * - 24
     - 64f4682 as it is
     - 435.5 to 489.0
     - flat skew 131.8 ps, insertion 659.0 ps
   * - 26a
     - partition pins off the taps' trees
     - 375.5 to 454.1
     - taps 2 and 3 about 45 ps ahead of taps 0 and 1, not routed
   * - 26b
     - 26a with the clock gates split
     - 359.8 to 401.0
     - tap medians within 6.4 ps, partitions 28 to 35 ps late, not routed
   * - 26c
     - 26b with one delay buffer a tap
     - 383.3 to 424.7
     - ECO setup repair added 5,830 buffers, 3,045 router violations
   * - 26
     - 26c with setup repair adding no buffers in the ECO stage
     - 383.3 to 424.7
     - flat skew 84.4 ps, insertion 561.0 ps, ECO WNS -104.5 ps
   * - 27
     - 26 with tap buffers taken out only while the tap stays no earlier than
       the earliest
     - 383.3 to 424.7
     - flat skew 95.1 ps, insertion 572.7 ps, ECO WNS -90.9 ps

The ECO stage of run 26 found tap 2 late on the routed tree::

  Clock trim: tap 0, median 490.7 ps against 490.7 ps, 0 of 1 buffers out, 0.0 ps
  Clock trim: tap 1, median 502.6 ps against 490.7 ps, 0 of 1 buffers out, 0.0 ps
  Clock trim: tap 2, median 520.8 ps against 490.7 ps, 1 of 1 buffers out, 35.7 ps
  Clock trim: tap 3, median 499.2 ps against 490.7 ps, 0 of 1 buffers out, 0.0 ps

Run 26 took tap 2's buffer out (35.7 ps, for a tap 30.1 ps late) and added
one buffer ahead of each partition pin on taps 1 and 3. Its flat check
passes::

  Corner slow, 100797 registers and 40 SRAM clock pins
    skew 84.4 (at most 120), from 442.1 at u_bank1/g_way[2].u_sram.u_ram/clk
    to 526.5 at u_bank6/g_way[3].u_sram.u_ram/clk
    insertion 561.0 with the late derate (at most 640) at u_bank6/g_way[3].u_sram.u_ram/clk
  Corner fast, 100797 registers and 40 SRAM clock pins
    skew 66.6 (at most 120), from 297.7 at u_prefetch_queue.history_line[8][3]$_DFFE_PP_/CLK
    to 364.3 at u_bank5/g_way[3].u_sram.u_ram/clk
  PASS flat_clock_skew

Tap 2 then became the early tap, and the order buffer's paths from tap 1 into
tap 2 set the WNS at -104.5 ps. Run 27 keeps that buffer, since taking it out
would have moved the tap past the earliest one, and adds one buffer ahead of
each partition pin on taps 1, 2 and 3::

  Corner slow, 100797 registers and 40 SRAM clock pins
    skew 95.1 (at most 120), from 442.3 at u_bank1/g_way[2].u_sram.u_ram/clk
    to 537.4 at u_bank5/g_way[3].u_sram.u_ram/clk
    insertion 572.7 with the late derate (at most 640) at u_bank5/g_way[3].u_sram.u_ram/clk
  Corner fast, 100797 registers and 40 SRAM clock pins
    skew 71.9 (at most 120), from 297.9 at u_prefetch_queue.history_line[8][3]$_DFFE_PP_/CLK
    to 369.8 at u_bank5/g_way[3].u_sram.u_ram/clk
  PASS flat_clock_skew

.. list-table::
   :header-rows: 1

   * - Figure
     - run 24 (64f4682)
     - run 26 (3a604e0)
     - run 27 (91eba21)
   * - flat skew at SS / FF
     - 131.8 / 120.9 ps
     - 84.4 / 66.6 ps
     - 95.1 / 71.9 ps
   * - flat insertion at SS / FF
     - 659.0 / 464.9 ps
     - 561.0 / 388.2 ps
     - 572.7 / 393.6 ps
   * - top registers at SS, flat
     - 486.8 to 618.6 ps
     - 442.7 to 492.2 ps
     - 443.1 to 513.8 ps
   * - partition clock pins at SS, flat
     - 349.5 to 391.8 ps
     - 289.4 to 318.6 ps
     - 289.6 to 329.6 ps
   * - top WNS / TNS after the ECO stage
     - -65.8 ps / -6.0 ns
     - -104.5 ps / -7.3 ns
     - -90.9 ps / -4.9 ns
   * - top hold after the ECO stage
     - +1.5 ps
     - +5.9 ps
     - +9.9 ps
   * - flat func setup, all paths
     - -65.8 ps
     - -116.7 ps, 279 endpoints
     - -122.0 ps, 192 endpoints
   * - flat func setup, order buffer
     - -65.8 ps
     - -104.5 ps
     - -85.3 ps
   * - flat hold at SS / FF
     - +15.4 / +1.5 ps
     - +8.8 / +1.2 ps
     - +2.6 / +0.4 ps
   * - top hold buffers, SLVT
     - 3.53%, 14.6%
     - 2.40%, 20.9%
     - 2.38%, 15.9%
   * - router violations after the ECO stage
     - 0
     - 0
     - 0

Setup
=====

Setup is worse than in run 24. The worst flat path is a scan input into the
south station's scan chain::

  scan_in[38] -> u_ms2.q[345]$_DFF_P_/SI   -116.7 (run 26), -122.0 (run 27)

Its input delay counts from the mean register arrival of both levels, which
the partitions' 84,000 registers set. Each buffer ahead of the partition pins
moves that reference later, so input paths lose what output paths gain. For the
same reason the flat hold at FF, on the prefetch outputs with an output delay
of 0, fell to +0.4 ps in run 27.

The worst path of the design's own logic is the TU's read data into the
entries, launched on tap 1 and captured on tap 2. In run 26 the ECO stage had
just made tap 2 the early tap::

  u_order_buffer.u_training_unit.g_bank[3].held_line[13]  (clock 501.7)
    -> u_order_buffer.g_entry[23].u_entry.stored_same_line  (clock 431.7, early)   -104.5

Run 27 keeps tap 2 late, and the same path reads -85.3 ps. In run 24 tap 2 was
the latest tap by 45 ps, which helped these paths and hurt the go chain. We
did not chase them further, since the order buffer's setup paths are being
reworked in the RTL. Note that run 24's setup figure was not reproduced
by a later rebuild of main with the same clock scripts: the shared build of
4e12926 (new power grid) reads an ECO WNS of -105.7 ps, flat setup -129.4 ps,
flat hold -9.5 ps at FF, and flat skew 134.4 ps with insertion 689.1 ps.

Not run
=======

The sign-off command's clock check did not run to an answer. Started on run
27 (``signoff run signoff/tpf_top.toml --only clocks``), it waited an hour for
the shared sign-off lock and then stopped after 1,134 s, when the machine's disk
filled during its timing session::

  ERROR clocks       0 of 1 items passed, 1134 s
          error run: openroad exited with 1: no output; see .../timing/func/SS/sta.log

A second start ran its func timing sessions at SS, TT and FF to the end, but
had not finished shift mode after 35 minutes and was stopped to meet the
day's end, so it gave no verdict. A check that can't run fails, so the top's
clocks stay unchecked by sign-off on this build. Shift mode was
checked only by the flat timing check (setup +74.2 ps, hold +8.8 and +1.2 ps).
The scan flush passes all 40 chains on the netlists of runs 26 and 27
(``make tpf_top-scan-flush``), so the copied gates pass the clock in shift.
Both netlists are proved equal to the RTL (38 and 39 s).
