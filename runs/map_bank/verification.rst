===========================================
Partition gate-level simulation and mutants
===========================================

The partition's whole sign-off run on commit 3a3ef5c passed 25 checks and
failed two, gate-level simulation and mutants. Neither came from the
partition's logic. Both were in the top-level bench and in the partition's
list of bench runs.

Gate-level simulation
=====================

The synthesized and the final netlist both failed the workload run from
random start 3 and from all ones, and passed from starts 1 and 2::

    ERROR cycle 1: unexpected prefetch of line 29cc8024a
    ERROR cycle 1: unexpected prefetch of line 2590a3e4e
    ERROR cycle 13232: PREFETCHES reads 0000171b, expected 0000171d
    BENCH FAIL workload: 3 errors

The same binary failed in the same way at RTL with the same starts
(``+verilator+rand+reset+2 +verilator+seed+3``), so the netlist was not the
cause. Gate-level simulation fills every register and memory with the start
value, and the bench run on the RTL starts from zeros, which hid the fault.
The prefetch queue is reset through the ``rst_n`` synchronizer, as the
specification says (section Resets). Until the reset reaches it, its output
registers hold the start value, and the bench drives ``pf0_ready`` and
``pf1_ready`` high from the second edge. The bench took the power-up
contents of both output registers as prefetches at cycle 1, found no
prediction for them and counted them into PREFETCHES, which the design's
counter (reset with the rest) had not counted. All twelve runs of the top
bench failed this way at RTL from all ones and from some of random starts 1
to 5 (48 of 72 runs).

The bench was at first relaxed to ignore takes before cycle 6 of the
power-up reset. That hid a design fault: the port registers reset from the
synchronized ``rst_n`` and so stayed open for the first two or three edges
of every main reset. The eight ready and valid outputs are now also gated by
the ``rst_n`` pin, and the bench judges every take and checks every port
closed from the first ``clk`` edge with ``rst_n`` low (commits fb70d6d and
the bench commit after it). Nothing in MS1 or MS2 was involved.

Mutants
=======

The partition's mutants are drawn in its own RTL, and the bench tries each
one through the top. The partition's design description listed one bench run,
the workload, while the top's lists twelve. The earlier figure of 26 of 30
came from the top's own mutant check (drawn over the top's modules and tried
on all twelve runs), so the two figures were never comparable. The workload
run leaves most of the filter and the release queue's hazards untouched, and
it caught 4 of 30.

The partition's description now lists the top bench's twelve runs. To see
what each change gained, the mutant model of the 3a3ef5c run
(``mutants/mutated.v``, with its 150 switchable mutants) was built again with
each new bench and every mutant of that draw was replayed on the twelve runs.
This is the draw that sign-off uses for this RTL, but the figures below are
replays and not a sign-off verdict.

Three gaps were found in the bench:

* The latency run printed the worst trigger-to-prefetch latency and judged
  nothing. A bank that sent every SP lookup through its queue, one cycle
  later, passed every run. The run now fails above 11 cycles, the limit of
  the requirements. Every measured trigger takes exactly 11 (208 of 208).
* The PS tree sweep wrote way 2 last in every set, then hit way 0, so a wrong
  tree update for a write to way 1 or 3 was overwritten before the miss that
  would show it, and only one line of each set was probed. The sweep now has
  six rounds, each from reset over every PS set of every bank, and probes
  every line that stays. Four rounds write ways 1, 2 and 3 last, and two put
  each write behind a PS miss of another set in the same bank, so the bank
  pops the free and the write together and the write updates the tree on the
  second release port.
* No test filled an SP set past four ways, so the SP replacement tree and
  the SP valid bits after reset were never seen. A new sweep trains six
  streams whose fresh SAs share 32 SP sets of every bank (their allocator
  counts differ by a multiple of 4), so each set takes six writes and
  replaces two ways by its tree. Four rounds from reset cover every SP set,
  and a probe of every line shows which reverse entries stayed.

.. list-table:: Mutants of the draw of 3a3ef5c
   :header-rows: 1

   * - Bench
     - All modules (at least 26 of 30)
     - Control logic (at least 14 of 20)
   * - sign-off run of 3a3ef5c, workload run only
     - 4
     - 9
   * - replay, twelve runs, bench of 3a3ef5c
     - 13
     - 13
   * - replay, latency limit (74fe164)
     - 13
     - 14
   * - replay, PS and SP tree sweeps (f47ff6b)
     - 22
     - 16
   * - replay, second release port (fb80277)
     - 24
     - 16

The first run to catch each mutant on the bench of fb80277 is the workload
for 13, latency for 4, mesh for 3 and review for 20. The survivors are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it needs
   * - 9, 12, 16 (PS valid bits of one set on a clear)
     - a remove in every PS set of every bank with the set full, then a probe
       or a new fill of the removed lines. Removes come only from a page's
       write-back, which costs a fill and an eviction for each group of
       eight sets.
   * - 22 (SP tree of one set, invalidate beside a lookup)
     - an SP invalidate and a hitting SP lookup of the same set in the same
       cycle
   * - 14 (one bit of an SP operation entering the queue beside others)
     - several SP operations of one release reaching a bank together, with
       the operation in a given candidate slot
   * - 24 (dispatch buffer grant)
     - a younger lookup held behind a busy older one, which costs only
       cycles. No bench run judges bank throughput.
   * - 92 (control, SP tag written with no operation)
     - a full SP set whose victim way is overwritten while the filter is
       idle, then an invalidate of that way's SA
   * - 98, 107 (control, SP write held behind the lookup stage)
     - nothing but a cycle more, which no run judges
   * - 108 (control, SP tree of one set kept over a reset)
     - no input shows it. The tree picks a victim only in a full set, and
       after a reset each way must be written first, which rewrites every
       tree bit. The proof did not settle this within its minute.

The review run grew from about 13 to about 25 s, so the twelve runs take
about 50 s on a loaded machine against the 40 s that sign-off asks for.

Results
=======

The partition's gate-level run on the bench of 74fe164, with the twelve runs
(``signoff run signoff/map_bank.toml --only gatesim``, 6,509 s), passed
every run on both netlists from random starts 1 to 3 and from all ones::

    pass synth/test=workload passes from seed1, seed2, seed3, ones
    pass final/test=workload passes from seed1, seed2, seed3, ones
    FAIL  gatesim      24 of 26 items passed, 6509 s
        fail pending/synth/test=workload: nothing fails under the pending row ...

The two failing items were the open rows for the old failure, which are now
removed. At RTL, the twelve runs of the bench of fb80277 pass from zeros,
from all ones and from random starts 1 to 3.

.. list-table::
   :header-rows: 1

   * - Check
     - 3a3ef5c
     - this run
   * - gatesim items (runs x netlists)
     - 0 of 2 (workload only)
     - 24 of 24
   * - mutants, all modules
     - 4 of 30
     - 24 of 30 (replay)
   * - mutants, control logic
     - 9 of 20
     - 16 of 20 (replay)

Partition bench
===============

Every mutant of the partition is drawn in the bank's RTL, so the check does
not need the rest of the design around it. The partition's design
description now runs the partition bench (``tb/map_bank_tb.sv``) with seeds
1 to 3, and ``make tb-bank`` runs it outside the sign-off command. The bench
drives the bank's port registers directly and keeps its own model of the
bank: the PS and SP valid bits, partial tags and replacement trees of all
128 sets, the two fill buffer slots and every lookup in flight. Each result
is compared field by field (hit, way, victim flag, SA, confidence and
record), and each prefetch line in order, so a wrong tree or valid bit shows
at the next miss of its set.

The bench was already there from the first RTL, with directed cases on three
PS sets and two SP sets and a random phase on the same sets. On its own it
caught 12 of 30 mutants of the draw (run ``exp-mb1`` on 9c75b49). We added:

* A sweep of all 128 PS sets. Each set is filled, then each way in turn is
  cleared, written again from the release queue and touched from the
  compare stage, with a miss in the full set after each touch to read the
  tree. The first touch of a round sets the bit of the other half, which
  the next write must leave alone. The sweep runs once with one release a
  cycle and once in pairs, where a free or clear goes ahead of a write or a
  clear in the same cycle, so the second operation leaves the PS queue on
  its second port. No lookup arrives while a pair reaches the heads,
  because the writes give way to an arriving lookup and the pair would then
  split. A write for another bank rides on release lane 2 while each
  lookup is in the compare stage.
* The same for all 128 SP sets, with SP lookups as the compare-stage touch,
  an invalidate that matches nothing followed by the invalidate of the
  victim's SA, a hitting lookup and an invalidate of its set that pop in the
  same cycle, and a write whose partial tag equals a stored one.
* A second reset after the sweeps. Every line and SA stored before it must
  miss after it, sets must fill from way 0 again, and a fifth SP write must
  replace by a tree that the reset cleared.
* The dispatch buffer positions. With k lookups waiting for busy sets
  (k from 0 to 7), free lookups that arrive together must issue at once and
  then one a cycle, three, four and five cycles from dispatch to result, and
  a lookup alone in each lane must take three (the specification, section
  Map bank, gives one PS lookup a cycle, oldest first).
* Port timing from the same section. A lookup reads the SRAM in the cycle
  after its port register, so an SP write of another set behind it takes
  the port in the next cycle and its credit returns with the prefetch. A
  write of the lookup's own SP set waits one cycle more. A lookup that
  arrives beside writes takes the port, but not when 12 or more entries are
  queued (the run shows 6 cycles, where the rule gives 6).
* Each SP operation kind in each lane, behind every count of operations
  that can come before it in one cycle, with lines of all ones and all
  zeros, then a lookup of its SA.
* Random traffic that meets the three hot sets half of the time and any of
  the 128 sets the other half. All three hot sets had set bit 1 low, so a
  stuck issue address bit could not show before.

A run takes about 0.9 s of CPU (58,219 cycles). The partition's coverage check on
this bench (``--only coverage``, run ``mb-coverage`` on d64238b) finds 460
of 460 lines and 164 of 164 branches. All three seeds also pass from all
ones and from random starts (``+verilator+rand+reset+1`` and ``+2``).

Mutants on the partition bench
==============================

.. list-table:: Sign-off mutant runs of the partition
   :header-rows: 1

   * - Run (commit)
     - Bench
     - All modules (at least 26 of 30)
     - Control logic (at least 14 of 20)
   * - ``exp-mb1`` (9c75b49)
     - partition bench as it was
     - 12
     - 7
   * - ``mb-mutants``, first time (uncommitted draft)
     - sweeps, reset, positions, timing
     - 22
     - 17
   * - ``mb-mutants2`` (93d278f)
     - all of the above
     - 29
     - 18
   * - ``mb-mutants`` (ab17ef5)
     - the pair's tree read before a way is emptied
     - 30
     - 17, and one proved equivalent

``signoff run signoff/map_bank.toml --only lock,design,bench,mutants --out
build/signoff/mb-mutants`` on ab17ef5 passes design, bench (3 of 3 runs,
2.7 s of CPU together) and mutants. Mutant 22 had survived ``mb-mutants2``
because the invalidate of the victim's SA emptied a way between the pair
and the next write, so that write filled the free way and never read the
tree. Which control mutants the proof settles within its minute varies
between runs (93 in ``mb-mutants2``, 94 in ``mb-mutants``). The survivors of
``mb-mutants`` are all in control logic:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - 93 (PS tree of set s kept over a reset), 110 (the same for an SP
       set)
     - No input shows it. A tree chooses a victim only in a full set, and
       after a reset every way of the set must be written before it is
       full. Writing way 0 or 1 sets tree bits 0 and 1, and writing way 2
       or 3 sets bits 0 and 2, so every bit has been written since the
       reset by then. The proof settled 93 in ``mb-mutants2``.
   * - 109 (the hazard of an SP write in the second head register taken
       without the stage's valid bit)
     - No input shows it. That term is used only when the first head is a
       done lookup, and a done lookup reaches the first head only in the
       cycle after it read the SRAM, since every entry ahead of it pops
       without the port or goes with it. The stage then holds that very
       lookup, so its valid bit is always set there.

Top bench run time
==================

The sign-off command sums the CPU time of the twelve runs. Nearly all of it
is the design itself, about 165 us a cycle in the sign-off build, a quarter
of which goes to the bank filters' 128-entry arrays, so the time follows
the cycle count. On 9c75b49 the runs took 320,000 cycles and 56 s
(``top-bench-base``). The cycles went as below. A build of the bench with
counters in ``quiet`` and in the page polls (not committed) then found
31,300 cycles of the review run in the fixed tail of ``quiet``, over 895
calls.

.. list-table:: Cycles on 9c75b49
   :header-rows: 1

   * - Run
     - Cycles
     - Where
   * - review
     - 128,700
     - PS tree sweep over 1,024 places (32,800), three model checker cases
       (41,600)
   * - evict_fill
     - 51,600
     - a fill and a write-back in each of 256 offsets
   * - workload
     - 42,000
     - 13,000 for the figure, 29,000 in seven variants that only print
   * - reset_main
     - 40,100
     - resets at each cycle of a transfer, 19,000 for the hot-bank resets
   * - the other eight
     - 58,000
     -

We changed these (d64238b). The PS tree sweep takes each PS set once,
in bank ``p % 8``, since all eight banks are the same RTL and the partition
bench now sweeps every set and way of one bank against its own model. Its
SAs are 768 consecutive ones, so no two share an SP set of a bank. The
workload's variants run only with ``+variants``, which ``make tb-probe``
gives. ``quiet`` waits for every firm prediction as before, and for any
droppable prediction younger than 40 cycles, but otherwise ends 24 cycles
after the last event and 16 after the last prefetch instead of 40 and 20.
The PS replacement case takes one round per bank and the fresh-stream bursts
60 cycles. The hot-bank resets queue 200 rows instead of 400, which gained
nothing, because the reset comes 60 to 180 cycles in either way and the bank
is still busy then. The sustained window is unchanged (10,000 cycles after
3,000 of warm-up).

``signoff run signoff/tpf_top.toml --only lock,design,bench --out
build/signoff/top-bench`` on d64238b passes all twelve runs, and the
workload still gives 1.7948 events a cycle over its 10,000 cycles.

.. list-table:: Twelve runs in the sign-off bench
   :header-rows: 1

   * - Run
     - Cycles, 9c75b49
     - Cycles, d64238b
     - CPU s, d64238b
   * - review
     - 128,700
     - 82,875
     - 12.3
   * - evict_fill
     - 51,600
     - 51,570
     - 7.6
   * - reset_main
     - 40,100
     - 40,004
     - 5.9
   * - workload
     - 42,000
     - 13,158
     - 2.4
   * - the other eight
     - 58,100
     - 57,566
     - 8.6
   * - all twelve
     - 320,500 (56.3 s)
     - 245,173
     - 36.9

The time per cycle differs between runs with the machine's load, from 150
to 176 us in the three sign-off builds we ran, so the same runs could read
up to about 43 s on a busier machine. Most of what is left sits in the
sweeps that the requirements ask for (resets, evictions and fills at each
cycle of a transfer) and in the model checker cases, whose offsets each
cost a page fill or eviction.

Not run
=======

The top's own mutant check (``--only lock,design,bench,mutants`` on
``signoff/tpf_top.toml``) and its coverage check have not run on the new
bench. The sign-off build of the top bench took 23 to 44 minutes on the
loaded machine, most of it in one C++ file of the bench, which left no time
for them. The partition's gate-level runs on the partition bench and its
power on that bench's first run have not run either. Note that the
partition's power and IR checks now take their activity from the partition
bench's seed 1 run, not from bank 0 of the top's workload.
