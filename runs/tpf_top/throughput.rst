==============================
Throughput on the workload run
==============================

The workload run (``+test=workload``) offers an event on both ports in every
cycle, from 96 streams of lines on 160 pages with 75% replays, and a TLB
notice every 200 cycles, half fills and half evictions. Its figure is the
number of events taken per cycle over 10,000 cycles after 3,000 of warm-up.
The limit is 0.99 events a cycle per four banks, so 1.98 on eight banks. On
0deacba the run gave 1.621, and we set out to find where the other 0.36
events a cycle went. The change that came of it is commit 13a16e4.

How it was measured
===================

``make tb-probe`` builds the bench with ``tb/throughput_probe.sv`` bound in
and runs the workload. The probe reads internal signals of the RTL each
cycle of each measuring window and prints what held the dispatcher's head
row, why the order buffer stopped releasing, how long entries lived, what
each bank's SRAM port did and why lookups waited. It does not change the
bench, whose twelve runs build without it. The variants below were built
the same way with the candidate RTL, each from a fresh reset, and the
figures of one build are exactly repeatable.

Where the cycles went
=====================

On 0deacba the dispatcher's head row could not leave in 18.9% of cycles, and
each such cycle costs both events offered in it. In 18.7% of cycles it was
the order buffer that had no room, and the banks' dispatch credits stopped
a row in 0.1%. The banks themselves were far from full::

    PROBE dispatch   rows taken  81.1%, empty  0.0%, held by order-buffer room 10.5/ 8.2, credits  0.0/ 0.1, ...
    PROBE entries    1.911 released a cycle, 13.18 cycles from dispatch to release, 5.61 of them to the PS result
    PROBE SRAM port  SP lookup 10.4, PS write 19.1, SP write 10.1, event lookup 19.9, metadata lookup  4.0, idle 36.4
    PROBE lookups    wait 0.24 cycles each on a busy set, 1.68 for the port, 0.69 behind an older lookup

The order buffer has 32 entries and releases in sequence order, so an entry
waits for the slowest lookup ahead of it. By Little's law it carries about
32 / (L + 2) requests a cycle, where L is the time from dispatch to release
and the two cycles are the release count's way back to the dispatcher. The
workload asks for 2.32 a cycle (two events and 0.32 installs and removes),
so L must stay below about 11.8 cycles. It was 13.2. Its floor is 4 (result
in cycle 4, release in cycle 5), and of the other 9.2 cycles a PS lookup
spent 2.6 in its bank's dispatch buffer, 1.7 of them because a PS or SP
write held the SRAM port. The release rule of the bank gave every queued
write the port ahead of a waiting lookup, although nothing waits for a write
except a lookup of the same set, which cannot issue before it anyway.

The causes named in the specification, each checked by the probe:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Cause
     - Measured on 0deacba
   * - Order-buffer room
     - 18.7% of cycles, the whole loss
   * - Dispatch credits
     - 0.1% of cycles; lookups wait in the banks, but eight credits are
       enough
   * - Metadata lane blocking events
     - under 0.1% of cycles; the lane's bounded wait expired in 0.2%
   * - Busy-set waits
     - 0.24 cycles a lookup on average
   * - SRAM port held by release work
     - 1.68 cycles a lookup, the largest part of a lookup's wait
   * - Release stopped by bank limits, release credits, TU write queue
     - 0.3%, 0.0% and 0.6% of cycles
   * - In-order event queue
     - a row waits only for the order buffer, so a deeper or split queue
       would not take more events

Attempts
========

All figures are events a cycle on eight banks, from the instrumented builds
of the exploratory probe and then of ``tb/throughput_probe.sv``, which
count in the same way. Synthesis slacks are the partition's own estimate
(``report_checks`` after synthesis, ideal clocks and fan-out wires) against
-49.7 ps and 36,637 cells for 0deacba.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - Attempt
     - Figure
     - Outcome
   * - 0deacba
     - 1.621
     - 
   * - A. Writes give way to an eligible PS lookup in the same cycle, queues
       at most 8, 12 or 16 entries
     - 1.730, 1.753, 1.743
     - port wait 1.68 to 0.21 cycles a lookup; not kept, see B
   * - B. As A, and a PS write goes first when a waiting lookup is on its set
     - 1.801 (12), 1.776 (16)
     - the write grant then waits for the busy bits of the arriving lookups:
       SRAM address -193.9 ps at synthesis; not kept
   * - C. As A (12), and the metadata lane takes at most one operation
       every 2 or 3 cycles
     - 1.756, 1.803
     - no gain at 2; at 3 the engine falls behind and only 46 of the 50
       notices are taken, which lowers the workload's notice rate; not kept
   * - D. Writes give way for a cycle after one in which a buffered lookup
       of a free set was left waiting, decided from registers
     - 1.746
     - arriving lookups still wait a cycle behind a write
   * - E. As D, and SP lookups give way too
     - 1.753
     - within the noise of D and delays prefetches; not kept
   * - F. As D, writes also give way in a cycle in which a lookup arrives,
       never after a cycle in which a buffered lookup waited for a busy set,
       queues at most 12 entries
     - 1.776
     - kept in 13a16e4; SRAM address -53.1 ps, 36,526 cells
   * - G. As F with a 64-entry order buffer (``OB_DEPTH`` 64, ``SEQ_W`` 6
       and a 7-bit free count in the dispatcher, for this run only)
     - 1.925
     - 1.996 without notices; not proposed here, since the order buffer is
       over its size bar and its files are being reworked elsewhere

F in the probe, against 0deacba::

    PROBE dispatch   rows taken  88.8%, empty  0.0%, held by order-buffer room  5.8/ 5.3, credits  0.0/ 0.1, ...
    PROBE entries    2.049 released a cycle, 10.18 cycles from dispatch to release, 3.92 of them to the PS result
    PROBE lookups    wait 0.26 cycles each on a busy set, 0.38 for the port, 0.28 behind an older lookup

.. list-table::
   :header-rows: 1

   * - Figure
     - 0deacba
     - F (13a16e4)
   * - Events a cycle, as specified (per four banks)
     - 1.621 (0.811)
     - 1.776 (0.888)
   * - No notices
     - 1.797
     - 1.958
   * - Notices every 1,000 cycles
     - 1.773
     - 1.920
   * - Prediction off (no SP lookups)
     - 1.771
     - 1.912
   * - No notices, no replays
     - 1.791
     - 1.956
   * - Dispatch to release, cycles
     - 13.18
     - 10.18
   * - Order buffer held a row, % of cycles
     - 18.7
     - 11.1
   * - Trigger to prefetch, mesh crossing (cycles)
     - 11, 2
     - 11, 2

With F the twelve bench runs pass, the partition's unit bench passes, and
the bank pipeline model passes with the write's choice left free (17,663,125
states in 257 s on two threads; both fault switches are still caught). The
sign-off command's bench on 4a1a3fd reads::

    PASS  bench        16 of 16 items passed, 746 s
    figures: bench_events_per_cycle=1.7762 bench_banks=8 bench_prefetch_latency_cycles=11 bench_mesh_latency_cycles=2

Timing and layout of F
======================

F touches the paths into the SRAM select and the release queue's pops only
through three new registers (``write_hold``, ``write_blocked`` and
``write_urgent``) and the arrival flags, which come from the dispatch port
registers through one bank compare. The busy bits and the grant of the
lookups reach only the D pins of ``write_hold`` and ``write_blocked``, with
+9.6 ps at synthesis. At placement the setup repair closed the partition to
+14.2 ps, against +14.6 ps for 0deacba.

The partition's detailed placement then failed (``DPL-0036``, 236 port
registers of the result, release and prefetch strips not legalized). This
was not caused by F: the same flow on 0deacba with only the reset value of
the bank's ``prefer_sp`` flip-flop changed failed the same way on 265 port
registers, while 0deacba itself placed. The port strip's slices were cut
from fixed lists of pins that the pin placer had put elsewhere, and
``runs/map_bank/placement.rst`` records the cause and the fix (5875a41, with
the ECO change of 9a6fc75).

With that fix F goes through the partition flow. The layout tool's figures
at SS with extracted wires, against those of main's bank RTL on the same
flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - main's bank RTL (262d7a2)
     - F (13a16e4)
   * - Synthesis
     - 36,637 cells
     - 36,526 cells, 10,480 registers
   * - Placement setup
     - 0.0 ps
     - -3.5 ps
   * - Routed setup, TNS, hold
     - -3.1 ps, -48.1 ps, -6.2 ps
     - -4.3 ps, -53.8 ps, -6.0 ps
   * - ECO stage, register endpoints
     - -2.2 ps setup at SS, +3.6 ps hold at FF
     - +0.1 ps setup at SS, +0.8 ps hold at FF
   * - ECO stage, output ports (read 29 ps low at SS and 14 ps low at FF)
     - -0.1 ps setup, +1.1 ps hold
     - -5.3 ps setup (``pfr_line[5]``), -1.0 ps hold (``res_seq[4]``)
   * - Router violations
     - 0
     - 0
   * - Sign-off slack
     - -0.75 ps setup (``rel_spw_line[69]``), +3.8 ps hold; +0.75 and +3.0 ps
       on main's own flow
     - +0.7 ps setup, +0.06 ps hold

The equivalence check of the project (``make map_bank-equiv``) proves the
final netlist of F equal to its RTL in 18 s. The partition's sign-off run on F's layout
(``--only slack,electrical,equiv,rtl``) passes all four groups, with setup
+0.7 ps at SS on ``rel_spi_sa[41]`` and hold +0.06 ps at FF on
``dsp_line[70]``, so F's routed partition timing is met. On the same
flow main's bank RTL misses setup by 0.75 ps on one input, and main's own
flow leaves F's ``dsp_line[70]`` at -4.2 ps in its ECO stage, so F's timing
against main's comes down to which flow is used, within a picosecond or so.

What is left
============

F reaches 0.888 per four banks, and 0.99 is still missed. The order buffer
still holds a row in 11.1% of cycles. What remains, from the variants:

* Page traffic costs about 0.18 events a cycle (1.776 against 1.958 without
  notices). A notice every 200 cycles is 64 map operations, 0.32 a cycle,
  on top of two events. The requirements' own arithmetic (four operations
  an event, one event a cycle per four banks) fills every bank port with
  events alone, so the limit leaves nothing for page traffic at this rate.
  We report this rather than change the workload.
* Busy-set waits now stop the release in about 9% of cycles. Only
  forwarding a write-back to the next lookup of its set would remove them,
  which is a change to rule 2 and to both models.
* The order buffer's size and its release count's two-cycle way back to the
  dispatcher. Variant G shows that 64 entries would take the run to 1.925
  (0.962 per four banks), most of the rest. The order-buffer files are being
  reworked elsewhere, so they were not touched, and the entries would cost
  cells that the top does not have. Freeing an entry for the dispatcher one
  cycle sooner would be worth about 2.3 entries.
* The release check that counts before the SA compare (section Throughput
  of the specification) holds an entry back for room it may not use.

Not run: coverage and mutants on F, the top's layout with F's partition,
and the top's synthesis size check, since F changes only the partition and
not its ports. F's new logic
changes when a write is performed and never what it writes, so a mutant of
it can only show as a later result. No run of the bench checks the latency
of a lookup that meets a queued write, and such mutants may survive until
one does.

Release count, release check and depth
======================================

This study took the three order-buffer causes above on 212ee99, whose bench
gives 1.7948 events a cycle. Each variant was measured with the probe and
then built as a plain bench for the twelve runs. Both builds compile the
bench's test coroutine, one C++ function of some 30 MB, at ``-O0`` and the
RTL at the usual ``-Os``, which takes two minutes instead of twenty and
gives the same runs (1.7948 on 212ee99, as the sign-off bench).

The figure of one seed is exactly repeatable, but it moves by about 0.02
between variants that change nothing on average. On 212ee99 seeds 1 to 8
give 1.7892 to 1.8434, with a mean of 1.8064 and a standard deviation of
0.017. ``make tb-probe-seeds`` runs the eight seeds, and we judge a
variant by its mean. Seed 1 stays the specified figure. Attempts D and E
above differ from each other by less than this spread.

Cells come from synthesis at the slow corner, of the whole top (with the
partition's Liberty view of run 29) and of the order buffer apart (every
port a quarter of the period outside). The estimate is the synthesis
tool's layout estimate of the worst register path of the top. It moves by
up to 40 ps and 1,600 cells between seeds 0, 1 and 2 of the tool on the same
RTL, so the table gives all three. Variants that widen the partition's ports
are synthesized with the partitions as black boxes, against 212ee99 built the
same way.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 6 20 16

   * - Variant (commit)
     - Workload, seed 1 (mean of 8)
     - No notices, seed 1 (mean of 8)
     - Latency
     - Cells: top; order buffer apart
     - Estimate, seeds 0, 1, 2 (ps)
   * - 212ee99
     - 1.7948 (1.8064)
     - 1.9540 (1.9570)
     - 11
     - 91,167; 66,343
     - +3.1, +1.0, +6.7
   * - Sequence numbers wrap at the depth (4fae13d)
     - 1.7948 (1.8064)
     - 1.9540 (1.9570)
     - 11
     - 91,144
     - +3.1
   * - A. Entries free at the release edge (26115b1)
     - 1.8068 (1.8228)
     - 1.9233 (1.9579)
     - 11
     - 91,714; 66,453 (dispatcher 2,122 against 2,019)
     - +10.5, +0.2, +1.7
   * - A with the count added after the go chain (study build)
     - 1.8068 (1.8228)
     - 1.9233 (1.9579)
     - 11
     - 91,959
     - -38.0
   * - B. Exact release check, on 212ee99 (study build)
     - 1.8124 (1.8067)
     - 1.9600 (1.9460)
     - 11
     - 92,322
     - +7.8
   * - A and B (c73d5a4)
     - 1.8132 (1.8238)
     - 1.9400 (1.9564)
     - 11
     - 92,311; 67,181
     - -58.0, -41.5, -2.6
   * - 40 entries on 212ee99 (study build)
     - 1.8288 (1.8520)
     - 1.9753 (1.9712)
     - 11
     - 105,450; 77,988
     - -3.5
   * - 48 entries on 212ee99 (study build)
     - 1.8932 (1.8862)
     - 1.9813 (1.9870)
     - 11
     - 115,912; 86,730
     - +19.5
   * - 64 entries on 212ee99, as G (study build)
     - 1.9248 (1.9255)
     - 1.9960 (1.9972)
     - 11
     - 135,611; 105,826
     - -0.8
   * - 212ee99, partitions as black boxes
     - 
     - 
     - 
     - 93,242
     - +7.8, -0.8, +1.6
   * - A, B and 40 entries (0a13cd8)
     - 1.8650 (1.8667)
     - 1.9887 (1.9765)
     - 11
     - 105,891; 78,071
     - -5.7, -4.9, -40.6
   * - A, B and 48 entries (6629a93)
     - 1.8990 (1.9033)
     - 1.9973 (1.9920)
     - 11
     - 115,107; 86,818
     - +9.2, -40.3, +19.3

Every committed variant passes the twelve bench runs and the order buffer's
unit bench. The latency, mesh, review, metadata, evict_fill, registers and
random seed 1 runs print exactly what 212ee99 prints. The runs that fill
the order buffer (workload, mixed, random seed 2 and both reset runs, and
review once B is in) take events in other cycles, so their counts of events,
decision rows and metadata reads move, and their checks still pass.

Release count
-------------

In A the dispatcher counts an entry free at the edge at which it is
released, rather than an edge later from the release register. The order
buffer sends the count one-hot from its go chain (``ob_release_count``),
and the dispatcher prepares its free count and room flags for every
release and dispatch count, so the count only selects among them at the
end of the cycle. It reaches the free-count registers alone, never the
accept of events or the dispatch lanes. An entry released at the last edge
clears its valid bit at this one, so it takes the allocation bus when
``release_now`` is set as well as when it is free. Such an entry is nearly a
whole buffer behind the head, so it cannot be in the decision window.

A gains 0.016 on the mean and changes nothing without notices, where the
buffer is seldom full. Built as a plain adder after the count, the same
function misses the estimate by 38 ps. The estimate does not know the
floorplan, though. In run 43 the dispatcher's ``ob_room`` and ``ob_free``
registers are placed 128 to 136 um from the south edge, and the go chain's
registers 220 to 464 um, so A adds 90 to 330 um of wire to the end of the
go chain. The go chain met setup only after the ECO stage's closure (+2.4 ps
in run 43), so only a layout can say whether A holds.

Release check
-------------

The check counts what a training event with a PS hit may send before its SA
compare is known. A TU hit at confidence 0 counts the SP invalidate and SP
write of a move and the SP lookup of a confirm, and a TU hit at confidence 3
counts the SP write of a full confirm, which is dropped when the SA differs.
We measured an exact count in two ways: with every lane's compare, chained
from the older lanes of the cycle, and as B, in which the compare is taken
at each window place against its own proposal or the forwarded one, and a
lane that an older lane of the cycle links to still counts the worst case.
Both give 1.8124 on seed 1 and 1.8061 and 1.8067 on the mean, against
1.8064, so the over-count no longer holds anything back on this workload.
The bank-limit stops fall from 0.3% to 0.2% of cycles. The lanes that B
leaves to the worst case change one seed's figure (seed 7, 1.8284 against
1.8236 with every compare). The 3% of the specification was measured on an
older release check. B costs about 600 cells, and its compare on the go
chain misses the estimate on two seeds out of three, so it is not proposed.

Depth
-----

With 4fae13d the sequence numbers wrap at ``OB_DEPTH``, so 40 and 48
entries need no other change than the depth. Both take 6-bit sequence
numbers, which widen the partition's ``dsp_seq`` and ``res_seq`` ports by a
bit a lane, so the partition has to be laid out again. Each entry costs
1,300 to 1,450 cells. At 48 entries and with A and B the mean reaches
1.9033 (0.952 per four banks), and 22,000 cells more put the top at about
113,000, a quarter over its bar. On 212ee99 the depth leaves the estimate
within its spread (seed 0 only), and with A and B in, the misses of 40 ps
cannot be told apart from B's own.

Larger losses
-------------

At 32 entries the probe still puts the largest loss in page traffic, 0.16
events a cycle on the mean (1.8064 against 1.9570 without notices), more
than A, B and 40 entries together. Release stops for a missing PS result in
34.8% of cycles, 18.8 of them with the lookup still in the bank's pipeline,
8.6 waiting on a busy set and 7.5 buffered on a free set, while the order
buffer holds a row in 10.1%. With more entries the banks' release credits
stop release more often, in 2.5% of cycles at 32 entries and 4.9% at 48
(the lines below, with A and B). A study build on 212ee99 with 48 entries and
release queues of 32 in the banks (32 credits) removes those stops, yet its
mean rises only from 1.8862 to 1.8961 (1.9883 without notices), because
the lookups then wait longer for the SRAM port. The banks' port, not the
credits, is what a deeper buffer runs into::

    PROBE release    0/1/2/3 lanes 23.5/ 3.8/ 5.2/67.6%; stopped by a missing PS result 26.6 (busy set  7.5, free set  7.2, in flight 11.9), TU  0.1, empty  0.0, bank limit  0.3, release credits  4.9, TU queue  0.5 (% of cycles)
    PROBE entries    2.168 released a cycle, 14.96 cycles from dispatch to release,  4.40 of them to the PS result

The sign-off command's bench on be4deef, whose RTL is that of A, reads::

    PASS  bench        16 of 16 items passed, 2870 s
    figures: bench_events_per_cycle=1.8068 bench_banks=8 bench_prefetch_latency_cycles=11 bench_mesh_latency_cycles=2

Not run: a layout of any variant, coverage and mutants, the model checks,
equivalence, and the sign-off command's bench on the other variants. The
synthesis estimates know no floorplan, and the order buffer apart is timed
against assumed port delays. There A's combinational count port meets them
with nothing to spare, and misses them by about 100 ps once B is in.

Where this leaves the limit
---------------------------

The RTL of A, B and the depths stays on branches ``s10-throughput``
(4fae13d, 26115b1) and ``s10-throughput-variants`` (c73d5a4, 0a13cd8,
6629a93), and main keeps the frozen RTL. None of them reaches the
specification's 0.99 events a cycle per four banks. Even without notices the
32-entry buffer gives 0.978 on the mean, and only 64 entries come within
the limit there (1.9972, 0.999), at about 135,600 top cells against the size
check's 90,000. With a notice every 200 cycles not even 64 entries reach it
(1.9255, 0.963). With this order buffer, the throughput limit and the cell
ceiling cannot both be met: every entry costs about 1,400 cells, and the
banks' SRAM port, which page traffic shares with events, is what a deeper
buffer runs into. A is worth 0.016 on the mean for about 550 cells, and the
top is already over its bar, so it waits for a layout that can show its
timing and a cell count that leaves room for it.

Bench of 0f4ffce
================

The restored reset checks of 0f4ffce hold an event that is offered at an
edge with ``rst_n`` low until after the release, which changes the draws of
the workload's traffic. On that bench ``make tb-probe-seeds`` gives 1.7762
on seed 1 (1.9580 without notices) and 1.8020 on the mean of seeds 1 to 8
(1.9541 without notices), within the spread of about 0.02 that a seed's
figure shows between designs that change nothing on average.

