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

The bench now ignores takes before cycle ``RESET_REACH`` (6) of the power-up
reset, the cycle from which it already checks that both prefetch ports are
closed during reset. Nothing after that cycle is judged differently, and a
reset later in a run is checked as before. The netlists were never at
fault, and nothing in MS1 or MS2 was involved.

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

Not run
=======

The sign-off mutant check has not run on the new bench, because it takes
longer than the time left after the gate-level run, so the mutant figures
above are replays. The PS and SP tree sweeps (f47ff6b, fb80277) came after
the gate-level run and have run at RTL only.

The top's own bench check (``signoff run signoff/tpf_top.toml --only
lock,design,bench``) has not run on the new bench either, and its mutant
check, which draws over the top's modules, has not run since a464c82.
