====
Runs
====

One row for each run that decided something, oldest first. Runs before
commit e2cffbf were made on the working tree of that day, before the RTL was
first committed, and say so. WNS and TNS are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 25 ps uncertainty; hold is the worst hold slack of the
stage. Overflow is global route's worst gcell as the layout tool reports it.
DRC is the router's violation count. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 10 9 10 8 9 8 18

   * - Run
     - Tree
     - Level
     - Stage
     - WNS ps
     - TNS ns
     - Hold ps
     - Overflow
     - DRC
     - Area, cells
   * - 1
     - before e2cffbf
     - map_bank
     - synthesis
     - -435 (estimate)
     -
     -
     -
     -
     - 33,167 cells
   * - 1
     - before e2cffbf
     - tpf_top
     - synthesis
     - -402 (estimate)
     -
     -
     -
     -
     - 105,631 cells
   * - 2
     - before e2cffbf
     - map_bank
     - placement
     - 0.0
     - 0.0
     -
     - none
     -
     - 5,927 um2
   * - 2
     - before e2cffbf
     - tpf_top
     - placement
     - -700
     - -1,475
     -
     - 941%
     -
     - 74,064 cells
   * - 3
     - 4044032
     - map_bank
     - final
     - -45.6
     - -23.3
     - -23.1
     - none
     - 0
     - 37,024 cells
   * - 4
     - d2c5dc2
     - map_bank
     - final
     - -8.9
     - -0.41
     - -5.9
     - none
     - 0
     - 13,519 um2 (design)
   * - 5
     - d2c5dc2
     - tpf_top
     - clock tree
     - -553.9
     - -488.6
     - +1.8
     - 589%
     -
     - 86,873 cells
   * - 6
     - 13f31dc
     - map_bank
     - final
     - -7.9
     - -0.30
     - -6.9
     - none
     - 0
     - 36,637 cells
   * - 6
     - 13f31dc
     - tpf_top
     - clock tree
     - -610.2
     - -668.8
     - +1.3
     - 589%
     -
     - 86,094 cells
   * - 9
     - a4b1bb4
     - tpf_top
     - clock tree
     - -396.6
     - -123.2
     -
     - not run
     -
     - 91,845 cells
   * - 10
     - 5e76387
     - tpf_top
     - route
     - -357.5
     - -310.7
     - -12.0
     - none
     - 1,877
     - 86,094 cells (d34a0a6 RTL)
   * - 11
     - f35eed4
     - map_bank
     - ECO after route
     - +1.1 (sign-off)
     - 0
     - +5.0 (sign-off)
     - none
     - 0
     - 13,544 um2 (design)
   * - 12
     - f41ad43
     - tpf_top
     - clock tree
     - -342.5
     - -195.6
     -
     - not run
     -
     - 92,735 cells
   * - 14
     - f9f3490
     - map_bank
     - ECO after route
     - -8.9 (flow, route stage)
     - -0.41
     - -5.9 (flow, route stage)
     - none
     - 0
     - 36,637 cells
   * - 14
     - f9f3490
     - tpf_top
     - ECO after route
     - -197.3
     - -28.8
     - +4.1
     - none
     - 0
     - 92,752 cells (154,642 placed)
   * - 16
     - b72cb09
     - map_bank
     - ECO after route
     - +2.8 (sign-off)
     - 0
     - +3.3 (sign-off)
     - none
     - 0
     -
   * - 18
     - 4b82a51
     - tpf_top
     - ECO after route
     - -329.1
     - -139.6
     - +5.9
     - none
     - 0
     -
   * - 19
     - f9f3490
     - both, flat
     - routed, func SS
     - -155.3
     - -26.6
     - +11.0
     -
     -
     -
   * - 20
     - 2be5531
     - tpf_top
     - ECO after route
     - -148.1
     - -23.5
     - +5.6
     - none
     - 0
     - 158,676 cells
   * - 21
     - 50b83c0
     - tpf_top
     - ECO after route
     - -102.0
     - -6.7
     - +8.5
     - none
     - 0
     - 157,857 cells
   * - 22
     - e4176f8
     - tpf_top
     - ECO after route
     - -86.3
     - -6.3
     - +8.5
     - none
     - 0
     - 157,813 cells
   * - 23
     - e4176f8 and trial
     - tpf_top
     - ECO after route
     - -65.6
     - -11.3
     - +9.1
     - none
     - 0
     - 164,218 cells
   * - 24
     - 64f4682
     - both
     - ECO after route
     - -65.8
     - -6.0
     - +1.5
     - none
     - 0
     - 163,821 cells (top)
   * - 25
     - 22752e7
     - tpf_top
     - ECO after route
     - -105.7
     - -41.3
     - +7.5
     - none
     - 0
     - 170,027 cells (top)
   * - 26
     - 3a604e0
     - tpf_top
     - ECO after route
     - -104.5
     - -7.3
     - +5.9
     - none
     - 0
     - 165,971 cells
   * - 27
     - 91eba21
     - tpf_top
     - ECO after route
     - -90.9
     - -4.9
     - +9.9
     - none
     - 0
     - 166,031 cells
   * - 28
     - 3e7b35e
     - tpf_top
     - ECO after route
     - -62.4
     - -2.0
     - +9.2
     - none
     - 0
     - 173,118 um2
   * - 29
     - c03fb96
     - both
     - ECO after route
     - -15.4
     - -0.32
     - +6.6
     - none
     - 0
     - 152,261 cells (top)

Run 1: trial synthesis
======================

The first synthesis of the whole RTL at 0.909 ns gave 33,167 cells for the
partition, near its plan of 32,000, but 105,631 for the top's own logic
against a plan of 30,000. Synthesizing each top unit alone showed where the
cells were: the order buffer with the training unit 69,400, the metadata
engine 26,200, the prefetch queue 18,800. We cut them at the cause: the
order-buffer entries take their result from their own bank only and keep no
victim line, the metadata engine lost its lost-line comparators (a page is
read back whenever a remove missed, the second review's case 4) and its page
buffer became a shift register, and the prefetch queue filters duplicates at
its head instead of at entry. The units came to 56,400, 13,900 and 8,500.

Run 2: first placement of both levels
=====================================

The partition placed at 140.0 x 125.8 um with WNS 0 after repair. The top
placed at 390.0 x 573.2 um missed by 700 ps. Before repair its worst path was
the order buffer's decide-and-release cycle into the banks::

    u_order_buffer head -> decision -> rel_*_valid -> u_bank0/u_bank1 port registers   -1.66 ns

So the release bus got a register at the order buffer, the plan's spare
cycle, and the bank's release queue was split into PS and SP queues so that a
prediction never waits behind PS work. The bench's trigger-to-prefetch
latency went from 13 cycles to 11, the limit. Global route showed 941%
overflow between the order-buffer region and the east column's pin edge.

Run 3: first routed partition
=============================

The partition routed with no router violation, register-to-register setup
+25 ps and hold +3 ps. The sign-off command failed on its ports::

    fail port_buffers: 14 ports meet logic with no buffer or pad between
    fail setup/func/SS: -0.046743 ns, dsp_line[52] to dsp_line_q[52]; 929 of 23000 endpoints miss
    fail hold/func/FF: -0.020283 ns, rel_ps_line[23] to rel_ps_line_q[23]; 899 of 23000 endpoints miss

The inputs had a minimum delay of 0 against the registers' mean clock arrival,
which leaves about 40 ps between setup and hold. We gave the inputs a minimum
of 20 ps (the fastest top flop's clock-to-output at the fast corner) and the
outputs -10 ps, buffered every port, and held each channel's port registers
beside its own pins. The outline grew to 144.6 x 129.6 um for the split
queues.

Run 4: partition after the port fixes
=====================================

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 3
     - Run 4
   * - setup/func/SS
     - -46.7 ps, 929 endpoints
     - -8.6 ps, 132 endpoints
   * - hold SS / TT / FF
     - -18.5 / -17.7 / -20.3 ps
     - -6.9 / -3.3 / -1.9 ps
   * - port_buffers
     - 14 ports
     - passes

The remaining misses are on input port paths. The mean clock arrival is set
by the gated registers, 77% of them, while the port registers are ungated, so
the port registers move against the reference between corners (-3 ps at SS,
+19 ps at FF on one path). A tree of their own for the port registers is the
next step. The sign-off clocks check did not finish in three attempts of over
eight minutes each and has no result.

Run 5: top on the reworked order buffer
=======================================

The order-buffer region went from 100 x 80 um to 80 x 120 um, with 8 um soft
blockages along each column's pin edge. Global-route overflow fell from 1033%
to 589%; what remains is vertical, around the order buffer, and about 5,000 of
the nets in the hottest area are the order buffer's own. After the hand-built
trunk and H-tree, the partitions' clock pins are reached at 271 to 289 ps but
the top's south-band registers at up to 649 ps, so top skew is 378 ps, and the
tree under the busiest tap reaches 786 ps of slew. The worst setup path is
inside the order buffer::

    u_order_buffer.held_index[7] -> g_entry[27].u_entry.valid   -432 ps (placement)

The top was not routed: global route predicts it would not close.

Run 6: clean rebuild of both levels
===================================

A fresh checkout of commit 13f31dc, with an empty build folder, ran
``make flow`` with eight threads in 3 minutes 43 seconds: the partition to its
final database and views, the top through its clock tree, and both floorplan
checks, all of which pass. The top's outline follows the larger partition to
399.2 x 588.3 um (1.47 tall, channels 9.98 um). The CI gate then reads::

    OPEN map_bank setup: -8.9, listed in signoff/pending as map_bank_flow_setup
    OPEN map_bank hold: -5.9, listed in signoff/pending as map_bank_flow_hold
    PASS map_bank router: 0
    OPEN tpf_top setup: -610.2, listed in signoff/pending as tpf_top_flow_setup
    PASS tpf_top hold: 1.3

Run 7: sign-off checks and the project's own checks
===================================================

The sign-off command's function checks ran on commit 80ed873 (the RTL and
bench of the later commits are the same), and the rest on a fresh checkout
of 913dee6::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 642 s
    PASS  coverage     3 of 3 items passed, 654 s
    FAIL  mutants      1 of 2 items passed, 1859 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
    SIGNOFF PARTIAL map_bank: lock n/a; placement, exceptions, constrained, sdc pass (early, placed DEF)
    SIGNOFF PARTIAL tpf_top: lock n/a; placement, exceptions, constrained, sdc pass (early, placed DEF)

The early run of the top first failed on one item, ``hresetn: no
[[timing.port]] gives input_ns``, once hresetn became a synchronous input of
the fabric side; its budget (1.1 ns) now stands in the top's configuration.
The mutants that survive are listed in ``signoff/pending``; the control
draw passes at 16 of 20.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Floorplan and scan targets, both levels
     - all items pass (partition 60.2%, top 1.474 tall, channels 9.98 um)
   * - Scan flush of the routed partition
     - 4 of 4 chains (2,619 to 2,620 flops) pass; a copy with one link cut fails
   * - Four-state reset check of the top
     - 10 of 10 control outputs known after the resets; a copy with one reset
       removed fails
   * - Equivalence, map_bank final netlist
     - proved in 22 s; a planted AND-to-OR swap fails
   * - Equivalence, tpf_top placed netlist
     - no answer within 600 s (listed open)

Run 8: trials on the partition's port paths
===========================================

Three changes were tried on the partition's input port paths, each timed by
a copy of the sign-off timing session (same libraries, extraction, SDC and
one corner a session), which reproduced sign-off's figures on the committed
layout exactly. None closed them, and none was kept.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - committed (07ce1d0)
     - -8.6 (132)
     - -6.9 (47)
     - -3.3 (20)
     - -1.9 (29)
   * - A: SLVT port buffers
     - -4.7 (61)
     - -1.9 (9)
     - -3.3 (53)
     - -5.8 (91)
   * - B: A and SLVT input port flops
     - -11.8
     - -2.2
     - -1.1
     - -1.6
   * - C: A and LVT leaf buffers on the input port registers
     - -5.4 (83)
     - -3.9 (17)
     - -3.8 (17)
     - -5.7 (29)

Slack is in ps, with failing endpoints in brackets. The window between setup
at SS and hold at FF is 1 to 9 ps a path, because the port delays count from
the reference register's clock arrival and the 5% derates on both clock
paths cost about 40 ps at SS and 25 ps at FF with no credit for the shared
part. The route stage's own repair works on global-route estimates and takes
back its setup moves, so nothing on these paths is repaired after routing. A
threshold-voltage trim of the port paths on the routed database, with
extracted wires, is the next step: limited to same-footprint swaps it took
hold on layout C from -4.9 to -0.4 ps with 67 swaps in a separate trial.

Run 9: order buffer's decide cycle on registered counts
========================================================

Runs 5 and 6 showed the order buffer's decide-and-release cycle as the top's
worst path, about 45 gates from a held TU index through the write-queue room,
forwarding, the same-cycle chain, the SA compares and the release credits to
``lane_go``, and then ten buffers of its fanout. The release check now counts
what an entry may send before its SA compare is known, the write-queue room,
reserved credits and stream counts are prepared for each release count and
picked after the edge, the window keeps all six places with their request
fields, and the TU keeps the last SA + 1 so that the answer needs no adder.

.. list-table::
   :header-rows: 1

   * - Top, SS
     - d34a0a6
     - a4b1bb4
   * - placement WNS / TNS
     - -432.3 ps / -272.1 ns
     - -348.7 ps / -112.7 ns
   * - clock tree WNS / TNS
     - -610.2 ps / -668.8 ns
     - -396.6 ps / -123.2 ns
   * - worst order-buffer path after the tree
     - -553.9 ps
     - -273.8 ps
   * - top cells after synthesis
     - 86,094
     - 91,845
   * - workload, events a cycle
     - 1.635
     - 1.587

The count taken before the compare costs about 3% of throughput, since an
entry can wait for room it does not use. The worst paths after the tree are
now two port paths (``md_wready`` into a clock gate's enable, -396.6 ps, and a
partition's scan output to ``scan_out[24]``, -365.9 ps), and the go chain
(``window_shift`` to ``head_shift``, -273.8 ps), about 14 gates whose delay is
mostly wire across the order buffer. Hold repair after the tree inserted
4,689 buffers and did not close every path. The run was made in the layout of
commit d34a0a6, before the top's floorplan changed.

Run 10: top floorplan and tree rework, first route of the top
=============================================================

The order buffer's 80 x 120 um region piled its cells along the region's
edges, which gave the horizontal overflow east and west of it and the vertical
overflow south and north. The region is gone. The regfile rows stand 40 um
apart with their columns abutting and their pin edges on the M4/M5 track grid,
the pin corridors are 12 um wide, the channels between pairs and 3 um strips in
front of the regfile pins are kept free of logic, the second global placement
runs with its timing and routability aims, and the global-route adjustments are
M2 0.4, M3 0.15, M4 0.1 and M5 to M7 0.05.

.. list-table:: Global-route congestion of the top, summed by layer
   :header-rows: 1

   * - Layout
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - d34a0a6
     - 42,891
     - 154,287
     - 33,233
     - 101,228
     - 29,287
     - 84,770
     - 445,696 (worst gcell 615%)
   * - 5e76387
     - 9
     - 12
     - 1
     - 0
     - 0
     - 2
     - 24

The 24 that remain are over the adjusted capacity only, and the router
reports free tracks for each of them. Every clock gate used to drive its
registers unbuffered (786 ps of slew); the trees below the gates are now built
first, then the tap trees, with one trunk buffer every 140 um and each regfile
on its own copy of a leaf buffer.

.. list-table:: Clock arrival at SS, late rise, ps (top only; the partitions add 176 to 253 ps inside)
   :header-rows: 1

   * - Stage
     - Partition clk pins
     - Regfile pins
     - Top registers
   * - before (d34a0a6)
     - 270 to 350
     - 579 to 628
     - 440 to 649
   * - after the tree (placement wires)
     - 255 to 259
     - 452 to 517
     - 419 to 502
   * - after routing (extracted)
     - 355 to 387
     - 583 to 636
     - 518 to 655

The first detailed route left 1,877 router violations, most of them on M4 at
the regfiles' pins, and the extraction refuses a layout with faults, so no
SPEF was written from this run. The RTL was still that of d34a0a6.

Run 11: partition ECO on its port paths
=======================================

A scripted stage after routing (``flow/map_bank/eco.tcl``) swaps threshold
voltages on the port paths with extracted wires at SS, TT and FF, adds hold
buffers where swaps are not enough, and routes them incrementally: 782 swaps,
341 buffers, no router violation. The partition's sign-off slack check now
passes at every corner in both modes, setup +1.1 ps at SS and hold +5.0 to
+6.2 ps. The record is ``runs/map_bank/eco.rst`` and the sign-off excerpts are
beside it. A whole sign-off run of the partition was stopped after 55 minutes,
with the DRC deck at 3 of about 40 windows (12 to 44 minutes each); every
check that finished passed (``runs/map_bank/full_signoff.txt``).

Run 12: second rework of the top's long paths
=============================================

On the floorplan of d34a0a6, the metadata engine's memory handshakes are now
registered before its sequencer, the metadata offers pass a two-place queue
with a registered ready, the TU's valid-bit select and write-queue compares
moved to the answer cycle, each window place takes its PS result straight from
the result bus, and the prefetch queue keeps its free places in a register.

.. list-table::
   :header-rows: 1

   * - Top, SS, after the tree
     - a4b1bb4
     - f41ad43
   * - worst path of the top's own logic
     - -397.7 ps (``md_wready`` into a clock gate)
     - -246.7 ps (prefetch queue into a clock gate)
   * - order buffer's go chain
     - -274 ps
     - -222 ps
   * - WNS (all paths)
     - -396.6 ps
     - -342.5 ps (a partition's ``scan_out``)
   * - TNS
     - -123.2 ns
     - -195.6 ns
   * - workload, events a cycle
     - 1.587
     - 1.625

TNS moved between -101 and -198 ns over runs of nearly the same RTL, so the
worst-path rows are the ones to compare.

Run 13: first runs of the flat checks
=====================================

The flat timing, flat clock and design-metric checks (``flow/checks/``) ran on
the routed partition and the top's clock-tree database with placement
estimates, so their top-level figures are provisional: setup -545.2 ps at SS
in func (3,392 endpoints), hold -30.9 ps at SS in shift, skew 159.7 ps at SS
over 99,516 registers and 40 SRAM clock pins, insertion 556.5 ps. The worst
crossing paths are the partitions' scan ports in func mode, where the
partition and the top were each given half the period. Each session takes 11
to 17 minutes and up to 12 GB. Each check was seen to fail on a missing input
and on a tightened limit.

Run 14: clean rebuild of both levels through the top's route
=============================================================

A fresh checkout of commit f9f3490 with an empty build folder ran
``make flow`` with eight threads in 14 minutes 31 seconds, then
``make tpf_top-final`` in 68 seconds: both levels to GDS, with the top routed,
repaired after routing and extracted. The CI gate reads::

    OPEN map_bank setup: -8.9, listed in signoff/pending as map_bank_flow_setup
    OPEN map_bank hold: -5.9, listed in signoff/pending as map_bank_flow_hold
    PASS map_bank router: 0
    OPEN tpf_top setup: -197.3, listed in signoff/pending as tpf_top_flow_setup
    PASS tpf_top hold: 4.1
    PASS tpf_top router: 0

(The partition's gate reads its route stage, before the ECO stage that the
sign-off figures of run 11 come from.) The top's worst paths after its ECO
stage are the partitions' scan outputs (-197.3 ps, on the budget of run 11,
before run 16) and then the top's own logic, the order buffer into the TU
(-155.6 ps) and into its window (-131.4 ps). Twenty paths of the report fail.

.. list-table:: Top, SS, by stage
   :header-rows: 1

   * - Stage
     - WNS ps
     - TNS ns
     - Hold ps
   * - placement
     - -348.5
     - -33.8
     -
   * - clock tree
     - -420.8
     - -44.6
     - +0.9
   * - route
     - -196.5
     - -28.8
     - -5.3
   * - ECO after route
     - -197.3
     - -28.8
     - +4.1

The design metrics on these final databases: partition utilization 64.4%,
hold buffers 0.69% (partition) and 2.85% (top) of cell area, SLVT 21.4% and
23.4% of cells, top 399.2 x 588.3 um (1.474) with 9.98 um channels. On the
routed top the floorplan check's own scan-chain item fails ("not on clk"),
because it does not trace the clock through the tree's buffers; the metrics
report shows that item as not judged, and the chains are not checked on a
routed top (a weakness of the check, not of the chains).

Run 15: the bench's random traffic and its prefetch scoreboard
==============================================================

The sign-off command's coverage build failed ``test=random,seed=2`` while the
plain build passed it. Several bench processes drew from the simulator's one
random sequence at the same clock edge, so each build's scheduling order gave
each process other numbers and each build ran other traffic. The failure
itself was a false one: the scoreboard decided whether a predicted line must
come out by counting its own predictions, not the lines issued, and the
design rightly dropped a line that was among the last 16 issued. Each bench
process now draws from its own seeded generator, the test resumes just after
the clock edge, and the scoreboard works from issued lines. Both builds now
give identical traces, and the twelve runs take 31.6 s (47.5 s before),
because the seven workload variants that only print information run 3,000
cycles after a 1,000-cycle warm-up. Mutant 92 (an SP filter tag written on
invalidates, in bank 1) was caught only by the old random draws and is no
longer caught.

Run 16: the partitions' scan-port budgets
=========================================

In func mode the top's scan ports keep 50% of the period outside, and the
partition had been given 50% too, so the top had nothing left for its wire.
The partition's scan ports now keep 15% inside (85% outside, as its other
channels), which leaves 35% (318 ps) for the top's wire and repeaters, and each
chain now starts and ends on the input port register nearest its scan pins.
The partition's sign-off slack passes at every corner in both modes (worst
+2.8 ps setup and +3.3 ps hold); the record is ``runs/map_bank/scan_ports.rst``.
A run of every check but drc passed design, size, structure, lvs, placement,
coverage, bench, grid, crossings, parasitics, electrical, corners, slack, equiv
and macros before the machine's out-of-memory killer ended it
(``runs/map_bank/nodrc_signoff.txt``). The top has not yet been rebuilt on
these partition views.

Run 17: third rework of the top's long paths
============================================

The prefetch queue's output lines now load whenever their port is free, the
statistics counters keep their upper bits twice and pick by the carry of the
low five, and the metadata engine sums its request address a cycle ahead.
After the clock tree the worst path of the top's own logic went from -262.8 ps
(main 376e8d7) to -163.6 ps, with the bench passing all twelve runs at 11
cycles and 1.625 events a cycle. Order-buffer paths that were not touched
moved by 60 to 100 ps between runs, so most of that step is placement noise;
the changes removed the failing endpoints they aimed at (12 clock-gate
enables in the prefetch queue, 18 counter bits, 10 request-address bits).

Run 18: the top routed on the third RTL rework
==============================================

A checkout of 4b82a51 rebuilt the top from synthesis (the partition of run
14 reused, ``make flow tpf_top-final`` with six threads, 38 minutes on a
loaded machine). It routed with no violation and met hold (+5.9 ps), but setup
came out at -329.1 ps (TNS -139.6 ns), with the order buffer's window into its
go registers at -306.9 ps and ``scan_in[38]`` to a partition at -329.1 ps::

    scan_in[38] (port) -> partition scan input                        -329.1
    u_order_buffer.window[3][3] -> window_shift[1][2][3]               -306.9
    u_order_buffer.window[3][3] -> ob_release_count[0]                 -304.0

The third rework did not touch the order buffer, yet its paths are 150 ps
worse than in run 14, so the top's order buffer lands very differently from
one placement to the next. Placement that holds the go logic and the window
together (a soft group, or a smaller and better-shaped region than the one run
10 removed) is the next step, with the RTL rework of the remaining chain. The
scan ports were timed against the partition views of run 14; the budgets of
run 16 were not yet in this build.

Run 19: flat timing of the routed levels
========================================

The flat timing check read both routed levels of run 14 (the top's final
netlist and SPEF, the partition's final netlist and SPEF under each of the
eight instances) in func mode at SS, fully annotated, in 35 minutes and 14 GB::

    setup worst -155.3 total -26592.4 failing 598
    hold worst 11.0 total 0.0 failing 0
    setup crossing -117.7 scan_in[17] u_bank4/u_filter.sp_tag[127][19]$_DFFE_PP_/SI
    setup crossing -90.4 scan_in[25] u_bank6/u_filter.sp_tag[127][19]$_DFFE_PP_/SI
    hold crossing 54.3 u_bank3/u_compare.pfr_line[31]$_SDFFE_PP0P_/CLK u_prefetch_queue.in_line[3][31]$_DFF_P_/D

The worst crossing paths are the partitions' scan inputs, on the partition
views before run 16 moved the chain ends beside the scan pins. The sessions of
shift mode and of the fast corner, and the flat clock check on this layout,
were ended by the out-of-memory killer while other runs shared the machine,
and have not been read.

Run 20: flat checks in the layout tool
======================================

A clean rebuild of 2be5531 (``make flow``, eight threads, 18 minutes) gave the
same routed top as before the hand-off views were added, -148.1 ps after the
ECO stage. The flat checks now run in the layout tool's own timer, which read
both routed levels in 27 s and 3.2 GB a session, where the sign-off timer took
35 minutes and 14 GB (run 19). On the paths both read, the layout tool's
slacks were 4 to 9 ps lower, and its worst setup 24 ps lower, so it errs on
the safe side. All four sessions finished:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup ps
     - Hold ps
   * - func, SS
     - -148.1 (691 endpoints)
     - +20.6
   * - func, FF
     -
     - +5.6
   * - shift, SS
     - +322.8
     - -52.3
   * - shift, FF
     -
     - -41.4

The shift-mode hold misses were ``rst_n`` into the reset synchronizer's first
stage, which the shift-mode SDC timed against ``clk``; the reset is static
while the chains shift, and f8a0aa0 gives it a hold false path in that mode.
The flat clock check read a skew of 121.1 ps at SS (limit 120), from 446.1 ps
at the SRAM clock pins of ``u_bank7`` to 567.2 ps at the order buffer's window
registers, with 604.1 ps of insertion; at FF the skew was 88.6 ps.

Run 21: repair settings of the layout tool
==========================================

The top's setup repair ran with the tool's default price of area against
period, and stopped with the worst path missed, leaving the endpoints behind
it as they were. The placement now prices speed higher and closes the
endpoints within reach (``tools/layout_options.tcl``), since the top has over
60,000 um2 of free core. Placement went from -212.5 to -90.9 ps, and the routed
top after the ECO stage from -148.1 to -102.0 ps (TNS -23.5 to -6.7 ns), for
0.2% more cell area. What remained was the order buffer's go chain only::

    u_order_buffer.window[3][51] -> select_shift[1][2]                 -102.0
    u_order_buffer.window[3][51] -> head_shift[2][2]                    -97.2
    u_order_buffer.window[3][51] -> u_release.reserved_for[2][0][2]     -83.1

A clean rebuild of 0deacba from an empty build folder reproduced these
figures to the tenth of a picosecond. Its design metrics and flat clock check
showed what the settings cost: 36.9% of the top's cells were SLVT (limit 28%,
25.8% in run 20), and the flat skew at SS rose to 147.6 ps, from 442.8 ps at
the metadata engine's page table to 590.4 ps at the order-buffer entries.

Run 22: setup repair and threshold-voltage recovery after routing
=================================================================

The ECO stage repaired only hold. It now repairs setup on the routed database
with extracted wires first (-102.4 to -86.6 ps), and then gives back the SLVT
cells that the earlier repairs left on paths with slack. Each SLVT cell off the
clock tree with 100 ps of slack takes its RVT twin, and with 50 ps its LVT
twin, one cell at a time against updated timing, so a path with many such
cells is seen as it degrades. No cell had to go back, and the pass took 143 s.

.. list-table::
   :header-rows: 1

   * - Top, routed, after the ECO stage
     - run 21 (0deacba)
     - run 22 (e4176f8)
   * - WNS / TNS at SS
     - -102.0 ps / -6.65 ns
     - -86.3 ps / -6.34 ns
   * - hold, SS and FF
     - +8.5 ps
     - +8.5 ps
   * - SLVT share
     - 36.9%
     - 14.6%
   * - router violations
     - 0
     - 0
   * - flat timing, func SS setup / SS hold / FF hold
     - -102.0 / +19.9 / +5.6 ps
     - -86.3 / +19.9 / +5.6 ps
   * - flat timing, shift SS setup / SS hold / FF hold
     - +190.2 / +19.9 / +5.6 ps
     - +180.9 / +19.9 / +5.6 ps
   * - flat skew at SS / FF, insertion at SS
     - 147.6 / 100.4 / 630.2 ps
     - 147.5 / 100.4 / 630.2 ps

The remaining misses are the go chain again (window into ``select_shift``,
``head_shift``, ``window_shift`` and ``reserved_for``, -74 to -86 ps), then
the TU's held line into the entries' ``stored_same_line`` and the forwarding
copies into the window, about -50 ps before the ECO stage. The worst path
across a partition boundary is ``u_bank1`` into the window at -5.3 ps. The
skew is the top's own tree: the order buffer's entries hang on deep gated
branches, and the tree builder balances each tap alone.

Run 23: pin swaps and high effort (not taken)
=============================================

A trial let setup repair swap pins at every stage and ran the optimizer at
high effort, with run 22's ECO stage. The routed top before the ECO stage was
worse (-153.3 ps, TNS -13.7 ns), and after it better in the worst path but
worse in total: -65.6 ps, TNS -11.3 ns, hold +9.1 ps, SLVT 15.7%, 6,400 more
cells. Its misses form a wall near -63 ps: its worst twelve paths hold the TU's
held line into the entries and the forwarding copies into the window beside
the go chain, where run 22's worst twelve are all on the go chain. Since the
RTL rework of the go chain removes only those paths, run 22's settings were
kept.

Run 24: go chain rework, tap balance and the partition grid, with the partition's whole sign-off
================================================================================================

Commit 64f4682 joins three changes: the order buffer's go chain takes the
ready TU views and SP banks of each window place from the window registers,
so the previous count only picks bits for each lane (the bench's twelve logs
are unchanged, 142 registers fewer); the top's taps are balanced against each
other and trimmed on the routed tree in the ECO stage; and the partition's M5
straps stand 2.7 um apart instead of 5.4. A clean rebuild of both levels gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 22 (e4176f8)
     - run 24 (64f4682)
   * - top WNS / TNS after the ECO stage
     - -86.3 ps / -6.3 ns
     - -65.8 ps / -6.0 ns
   * - top hold after the ECO stage
     - +8.5 ps
     - +1.5 ps
   * - flat func setup / SS hold / FF hold
     - -86.3 / +19.9 / +5.6 ps
     - -65.8 / +15.4 / +1.5 ps
   * - flat skew SS / FF, insertion SS
     - 147.5 / 100.4 / 630.2 ps
     - 131.8 / 120.9 / 659.0 ps
   * - top hold buffers, SLVT
     - 2.85%, 14.6%
     - 3.53%, 14.6%
   * - partition static drop VDD / VSS
     - 0.75% / 0.64% (sign-off, fail)
     - passes at 0.5% (sign-off)

Skew improved but insertion now exceeds its limit: the tap trims add delay
ahead of the early taps, and the latest registers (the metadata engine's
operation line) are 28 ps later than before. The trims should take delay out
of the late branches instead. Top equivalence proves on the final netlist in
30 s, all 44 scan chains flush, and a cut or swapped chain fails.

The partition's whole sign-off run on this build (``signoff run
signoff/map_bank.toml -j 6``) passed lock, design, size, structure, lvs,
equiv, rtl, grid, coverage, bench, placement, crossings, parasitics,
electrical, slack, corners, routing, macros, power, ir, constrained,
exceptions, clocks, sdc and drc (39 of 195 windows, 22,312 markers in rules
that stock blocks break). It failed gatesim: the gate-level workload run of
the synthesized and final netlists reports an unexpected prefetch at cycle 1
from seed 3, which is not yet diagnosed. Mutants failed too: the top's bench
caught 4 of 30 of the partition's mutants (9 of 20 in control logic), also not
yet diagnosed, and the record item has no row since no run has passed. An earlier whole run on 0deacba was ended by the
out-of-memory killer, and an ``--only`` run there showed the drop of 0.75%.

The top's ``--only`` run passed structure and crossings with the new entries,
and power (108.65 mW); ir could not run, since the power sources listed in the
configuration lie on no M9 strap of the current grid. The top's timing checks
(slack, clocks, sdc, constrained) took over three hours at 158,000 cells and
finished only sdc (pass) and constrained, which failed on ``rst_n`` in shift
mode and is mended in 3a3ef5c; they were not rerun on this build.

The top was rebuilt from synthesis on commit 3a604e0 with the partition of run
24. The partition pins hang on their own buffer beside each tap, outside the
tree builder's trees, and clock gates whose registers lie far apart are copied
for each cluster. The flat clock check passes at both corners with room to
spare: skew 84.4 ps at SS and 66.6 ps at FF, insertion 561.0 ps at SS (run 24:
131.8, 120.9 and 659.0 ps). Setup was worse, -104.5 ps after the ECO stage, in
the order buffer's paths from tap 1 into tap 2, which the ECO stage had made
the early tap. Run 27 (91eba21) takes a tap's buffers out only while the tap
stays no earlier than the earliest, on the same routed database. It reads
-90.9 ps after the ECO stage and -122.0 ps flat (a scan input; -85.3 ps in the
order buffer), flat hold +2.6 ps at SS and +0.4 ps at FF, and flat skew 95.1
and 71.9 ps with insertion 572.7 ps. The top's netlist is proved equal to its
RTL and its 40 chains flush. ``tpf_top/clock_tree.rst`` has the cause, the
trials and the figures.
=======

Run 25: the top's bumps on their own rail's straps
=================================================

The top's IR check could not run on run 24, since every listed feed point of
VDD lay on no VDD wire. The grid began its M9 pair with VSS, so VSS ran under
the columns that the bump map gives VDD, and pdngen had trimmed the M9 straps
to the first and last M8 strap of their net, which left the outermost bump
rows of each rail off the metal. Commit 4e12926 starts both mesh layers with
VDD, centres each M9 strap on its bump column, runs M8 and M9 to the die's
edges, and writes the feed points from the drawn straps, so the grid stage
stops on a point that lies off its strap. ``make power-sources`` holds the
sign-off list to that file, and fails on a moved point. A first try that also
centred M8 on the quarter points put the last strap's vias to M7 onto the
north edge's M7 pins (16 router violations, shorts to VSS); M8 went back 0.8 um
below them, and the router then finished with none.

The rebuild of the same synthesized netlist placed differently. A rebuild of
the old grid in a scratch tree gave run 24's figures to the decimal (-65.8 ps,
TNS -6.03 ns, hold +1.5 ps), so the flow repeats exactly, and the difference
comes from the grid alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 24 grid (6c1f01b)
     - run 25 grid (22752e7)
   * - top WNS / TNS at placement
     - -55.0 ps / -0.49 ns
     - -46.1 ps / -0.95 ns
   * - top WNS / TNS after the ECO stage
     - -65.8 ps / -6.0 ns
     - -105.7 ps / -41.3 ns
   * - top hold buffers (share of cell area)
     - 3.53%
     - 4.63%
   * - flat func setup at SS, hold at FF
     - -65.8 / +1.5 ps
     - -129.4 / -9.5 ps
   * - flat skew / insertion at SS
     - 131.8 / 659.0 ps
     - 134.4 / 689.1 ps

The worst flat paths are now the scan inputs of the pair-3 partitions in func
mode (``scan_in[27]`` to ``u_bank6``, -129.4 ps, through eight small repair
buffers across the die) and the partitions' results into the order buffer's
window (-98.6 ps). The fast-corner hold misses are the prefetch queue's output
ports (13 endpoints). A change that moves no signal wire moved the placement
enough to cost 40 ps and seven times the TNS, so the order buffer's paths
have no margin to spare, and the margin has to come from the design rather
than from the layout.

With the feed points on their straps, the top's IR check ran for the first
time (``signoff run signoff/tpf_top.toml --only power,ir``). Power passes at
450.7 mW on the workload (each partition at the 42.75 mW of its own run, 380 mW
in macros), and the drop is far over the top's 2.0%::

    fail drop/VDD: 24.932 % (at most 2), 175 mV at u_order_buffer.u_training_unit.g_bank[0].u_regfile.u_macro
    fail drop/VSS: 10.584 % (at most 2), 74.1 mV at u_order_buffer.u_training_unit.g_bank[2].u_regfile.u_macro

The voltage map drops 80 to 120 mV everywhere on VDD, even next to the bumps,
and 20 to 75 mV on VSS, with the worst at the centre. Nearly all of it lies in
the mesh: one 1.6 um M8 strap of each rail every 50 um carries a 50 um band
of current for up to 50 um to the next bump column, which at 0.4 ohm a square
is about 45 mV. M8 and M9 carry no signal at the top, so commit 33d0093 fills
both with alternating straps every 2.64 um, three of them under each bump pad,
which should bring the mesh's share down about tenfold.

Runs 26 and 27: clock tree with shallower taps and split clock gates
====================================================================

The top was rebuilt from synthesis on commit 3a604e0 with the partition of run
24. The partition pins hang on their own buffer beside each tap, outside the
tree builder's trees, and clock gates whose registers lie far apart are copied
for each cluster. The flat clock check passes at both corners with room to
spare: skew 84.4 ps at SS and 66.6 ps at FF, insertion 561.0 ps at SS (run 24:
131.8, 120.9 and 659.0 ps). Setup was worse, -104.5 ps after the ECO stage, in
the order buffer's paths from tap 1 into tap 2, which the ECO stage had made
the early tap. Run 27 (91eba21) takes a tap's buffers out only while the tap
stays no earlier than the earliest, on the same routed database. It reads
-90.9 ps after the ECO stage and -122.0 ps flat (a scan input; -85.3 ps in the
order buffer), flat hold +2.6 ps at SS and +0.4 ps at FF, and flat skew 95.1
and 71.9 ps with insertion 572.7 ps. The top's netlist is proved equal to its
RTL and its 40 chains flush. ``tpf_top/clock_tree.rst`` has the cause, the
trials and the figures.

Run 28: TU answer register
==========================

The TU answer now passes an answer register before it reaches the
order-buffer entries, and only the decision window takes it in the cycle of
the read. The routed top after the ECO stage went from -65.8 ps and
-6.0 ns to -62.4 ps and -2.0 ns, and every TU path into the entries meets.
What is left is the go chain, where the skew between the clock taps of pairs
1 and 2 goes against the path. Two placement regions tried at the tree stage
were not taken. The run record "Top level: setup of the order buffer,
run 28" has the paths and figures.

Run 29: the session's changes together
======================================

Commit c03fb96 joins the TU answer register (run 28), the clock tree of runs
26 and 27, the bank's write arbitration with the partition's port strips cut
from the placed pins (``map_bank/placement.rst``), the smaller top logic
(``tpf_top/size.rst``), the bench's gate-level and mutant work
(``map_bank/verification.rst``) and the filled power mesh of run 25. Both
levels were rebuilt from synthesis with eight threads (``make -j2 flow
tpf_top-final``), the partition in about 10 minutes and the top in about 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 25 (22752e7)
     - run 29 (c03fb96)
   * - top WNS / TNS at placement
     - -46.1 ps / -0.95 ns
     - -32.8 ps / -0.08 ns
   * - top WNS / TNS after the ECO stage
     - -105.7 ps / -41.3 ns
     - -15.4 ps / -0.32 ns
   * - top hold after the ECO stage, hold buffers
     - +7.5 ps, 4.63%
     - +6.6 ps, 2.40%
   * - flat func setup at SS, hold at SS and FF
     - -129.4 / +14.1 / -9.5 ps
     - -16.2 / +17.8 / +4.6 ps
   * - flat skew at SS and FF, insertion at SS
     - 134.4 / 136.4 / 689.1 ps
     - 85.9 / 65.9 / 549.3 ps
   * - top cells placed, synthesized logic cells
     - 170,027, 93,147
     - 152,261, 90,992
   * - partition routed setup / hold, sign-off setup / hold
     - -3.1 / -6.2 ps, +0.75 / +3.0 ps (run 24)
     - -4.3 / -6.0 ps, +0.7 / +0.06 ps

The top's worst paths are the go chain's, from the window registers into
the copied count registers (``head_shift``, ``select_shift``,
``window_shift``) and the release valid bits, at -15.4 to -7.4 ps; the flat
check adds the partitions' results into the entries at -4.0 ps. The sign-off
bench passes its 16 items at 1.7948 events a cycle, latency 11 and mesh 2,
but its twelve runs took 45 s against the 40 s asked for. Both netlists are
proved equal to their RTL, every scan chain flushes and the top's control
outputs are known after reset. The design metrics fail on the partition's
utilization, 65.1% against 62% within 3 points.

The top's IR check on the filled mesh (``signoff run signoff/tpf_top.toml
--only power,ir``) reads::

    fail drop/VDD: 2.6539 % (at most 2), 18.6 mV at u_order_buffer.u_training_unit.g_bank[0].u_regfile.u_macro
    fail drop/VSS: 2.3469 % (at most 2), 16.4 mV at u_order_buffer.u_training_unit.g_bank[1].u_regfile.u_macro

The mesh took the drop down from 24.9% and 10.6%, but this run's power is
105.6 mW against 450.7 mW in run 25: with no partition sign-off run in this
build's folder, the partitions counted at their Liberty power, not at the
42.75 mW of their own run. The figure is therefore optimistic over the
partitions, and it has to be judged again with the partition's power run in
place. The worst point is the TU regfiles at the die's centre, where the
order buffer's logic is densest.

The top's mutant group was ended by the out-of-memory killer (its model's
synthesis at 22 GB, beside the DRC and IR runs), so mutants were not judged
on this commit. The top's DRC group had not finished when this record was
written. Not run on this build: the top's slack, clocks, electrical, lvs,
antenna, structure and crossings groups, and the partition's whole sign-off.

Not run
=======

The whole sign-off command at either level. At the partition every check but
mutants, gatesim, rtl, routing, power, ir and drc has passed on one commit or
another (runs 11 and 16), and no DRC run has finished (12 to 44 minutes a
10 um window). At the top, the
function checks (bench, coverage, mutants) ran on the RTL; a timing and layout
run on the routed top of run 14 had not finished when these records were
written, and the mutant run on e066e87 was ended twice by the out-of-memory
killer. Flat timing in shift mode and at the fast corner on a routed top, the
scan flush of the top's own chains, gate-level simulation and the equivalence
of the top have not run. The top's early sign-off on the placement of 4b82a51
passes (placement, exceptions, constrained, sdc), and the four-state reset
check passes on the RTL of e066e87.
