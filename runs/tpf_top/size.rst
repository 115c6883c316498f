=================================
Top level: synthesized cell count
=================================

The sign-off size check counts the top's logic cells, buffers and ties aside,
and allows 90,000. On 262d7a2, whose RTL is that of 3a3ef5c, it read 93,147.
The changes below take the top to 91,065 by RTL alone, with every register
kept under its name and polarity and the synthesis settings unchanged. That
is still over the bar.

All figures are synthesis runs of ``tools/synth.tcl`` on the commit named,
with the partition's slow view of main's build. "Flat" is the netlist that the
flow and the size check read. "Apart" is the same script with every module
kept as written, which gives a count per module but cannot share logic across
module borders. A flat netlist names its registers but not its gates, so we
gave each gate to the register (or clock gate) whose input cone it lies in,
and each inverter behind a flip-flop to that flip-flop. That count equals the
size check's 93,147 on 262d7a2.

Where the cells are
===================

.. list-table:: Flat netlist, logic cells by module
   :header-rows: 1
   :widths: 40 15 15 30

   * - Module
     - 262d7a2
     - fef38f2
     - Note
   * - order buffer, without the units below
     - 53,426
     - 53,446
     - not changed here
   * - training unit
     - 12,079
     - 11,916
     - 2,136 registers
   * - prefetch queue
     - 7,769
     - 7,295
     - 1,560 registers
   * - page buffer
     - 5,730
     - 5,655
     - 2,080 registers
   * - page table
     - 4,486
     - 4,573
     - 1,227 registers
   * - dispatcher
     - 1,845
     - 1,867
     -
   * - metadata engine, own logic
     - 1,675
     - 1,476
     -
   * - AHB-Lite slave and configuration
     - 1,461
     - 1,285
     -
   * - mesh stations MS1 and MS2
     - 2,304
     - 1,152
     - 1,152 registers, no logic left
   * - release, TU read, stream allocator
     - 1,201
     - 1,074
     - order buffer's units, not changed here
   * - remove and notice queues
     - 811
     - 809
     -
   * - logic at the ports and the rest
     - 360
     - 517
     -
   * - total
     - 93,147
     - 91,065
     -

Of the 93,147 cells, 14,899 are inverters, and most sit behind a flip-flop.
The library's flip-flops have only an inverted output, and synthesis maps the
logic against the stored value first and adds an inverter on ``QN`` wherever a
reader needs that value as it is. A few readers absorb the inverter (an XNOR
for a compare, an inverting mux), but most of the AND-OR trees and muxes do
not. A register that keeps its value inverted needs no inverter where its
reader wants the true value and takes it straight from ``QN``. This pays where
a register takes another register's output as it is, as in a shift chain or a
port register, because the writer's ``QN`` then is the inverted value. Where
the value goes through logic on either side, synthesis maps the inverted
store as it did the plain one, and we saw no gain (the page table's page
numbers and allocation order, the TU's valid bits).

Changes
=======

Each change keeps the function exactly. The twelve bench runs give the same
logs as on 262d7a2, FIGURE and INFO lines included (the bench in Verilator
for each commit, and the sign-off bench on the last). The unit benches of the
AHB-Lite block, the metadata engine and the order buffer pass after the changes
that touch them.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 14 12 14

   * - Commit
     - Change
     - Module apart
     - Module flat
     - Top flat
     - Estimate slack ps
   * - 262d7a2
     - baseline
     -
     -
     - 93,147
     - +7
   * - 38ee7d3
     - MS2 keeps the flit inverted
     - 2,304 to 2,304
     - 2,304 to 1,152
     - 91,821
     - +13
   * - b6bd48b
     - counters without the upper bits' second copy
     - 1,143 to 927
     - 1,438 to 1,263
     - 92,253
     - +5
   * - 78584f0
     - issue history as a ring, prefetch port registers inverted
     - 7,867 to 7,515
     - 7,648 to 7,571
     - 91,746
     - +7
   * - afff879
     - offered line from op_page and offer_index, request address register inverted
     - 1,339 to 1,187
     - 1,628 to 1,561
     - 91,709
     - +2
   * - a7c76c9
     - alternate records of the page buffer's staging register inverted
     - 6,438 to 6,108
     - 5,793 to 5,669
     - 91,379
     - +3
   * - fef38f2
     - slots 0 and 2 of the TU write queues inverted
     - 10,167 to 10,064
     - 12,173 to 11,916
     - 91,065
     - +1

The top count moves by a few hundred cells from any change, because the order
buffer's synthesis follows the timing of the whole design. Its own count went
from 53,349 to 53,935 with the counter change, which does not touch it.
The module columns are therefore the figures of each change, and the top
column is what synthesis gave after it. Each change on 262d7a2 alone gives
these flat top counts: mesh stations 92,004, prefetch queue 92,917, training
unit 92,353, counters 93,424, metadata engine 93,235, against 93,271 (these
are the synthesis report's cells, buffers included).

Mesh stations. The two 576-bit stations were chained with an inverter into
MS2 and another out to ``mesh_out`` on every bit. MS2 now stores the
complement, so MS1's ``QN`` feeds MS2 and MS2's ``QN`` is the port.

Counters. Each of the four 32-bit counters kept its upper 27 bits twice, as
they are and plus one. The carry of the low five bits now enables the upper
bits, which add one from their own registers, so the long carry chain still
starts at a register. 108 flip-flops fewer.

Prefetch queue. The history of the last 16 issued lines shifted by one or
two places on every issue. As a ring it is written at its own pointer, and the
one or two oldest places, the next to be written, leave the window while the
last lines wait outside it, as before. The pf0 and pf1 registers keep their
lines inverted. Inverters behind the queue's flip-flops went from 965 to 474.

Metadata engine. ``md_op_line`` was a register equal to ``{op_page,
offer_index}`` whenever an offer is valid, since neither changes while the
engine offers a page. The dispatcher loads its queue only on an accepted
offer, so it sees the same lines. ``md_req_addr`` keeps the address inverted.

Page buffer. The staging register moves by one record (28 bits) as each
returned record arrives, and alternate records are now inverted. Inverters
behind it went from 196 to 104. The page itself is left as it was. Keeping
it as it is rather than inverted gave 154 cells fewer apart but 121 more flat,
and inverting alternate beats of it gave 772 more apart.

Training unit. Each write queue shifts one slot down as it drains, and slot 0
feeds the regfile and the last drained word. With slots 0 and 2 inverted, each
slot and the regfile take their word from ``QN``. Inverters behind the queue
flip-flops went from 1,024 to 586. Kept apart the module gains little, since
the written words then cannot share inverters with the order buffer's release
registers.

Paths
=====

No change touches the order buffer, and none adds logic to the TU's read of
its regfiles. The synthesis estimate's worst paths are in the order buffer
in every run, from the window and forwarding registers to ``rel_ps_valid``,
with +0.7 ps on fef38f2 against +11.1 on 262d7a2. The same logic gave +0.7
to +13 ps across the runs above, so the difference is synthesis's variation
and not a longer path. The prefetch queue's path from ``in_valid`` to its
counters, the latest on 262d7a2 (+7.3 ps), is no longer among the latest.
The estimate of ``hresetn`` to ``ahb_hreadyout``, a path of the AHB-Lite
slave that no change touches, went from +100.6 to +18.8 ps. The paths that
the changes touch are these:

- In the mesh, ``mesh_in`` to MS1, MS1 to MS2 and MS2 to ``mesh_out``, each
  without its inverter.
- In the counters, the low bits to the upper bits' enable, and the upper
  bits' own increment from register to register.
- In the prefetch queue, the waiting lines into the ring, the window bits
  from the ring pointer, and the issued line into the port registers.
- In the metadata engine, ``op_page`` and ``offer_index`` to the
  dispatcher's queue (register to register, as before), and ``op_address``
  to the port register.
- In the page buffer, the returned records into staging.
- In the TU, the queue slots to the regfile's write port and to the compares
  of the read answer, which run from registers while the regfile is read.

A plain static timing report of the netlists, without the estimate's
buffers, is of no use for the TU paths. On netlists with the same TU RTL it
gave the regfile-to-answer path from -95 to +96 ps.

Candidates not taken
====================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Candidate
     - Result
   * - TU valid bits inverted
     - apart -97, flat +30, since the set logic of each bit still reads its own value
   * - page numbers of the page table inverted
     - 260 inverters behind them against 281, no gain
   * - alternate positions of the allocation order inverted
     - apart -33
   * - TU read answer: pick the queue or last word first, then one compare
     - flat -235, but the pick puts the row compare ahead of the data compare
       on the register side of the answer
   * - remove queue without the valid and reserved bits of the record
     - apart -45, flat +36
   * - dispatcher head row inverted
     - flat -65 in the dispatcher, left for a later change
   * - TU write queue as a ring
     - not built, since the head select it needs costs what the shift saves

Check results
=============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Sign-off size, fef38f2
     - 91,065 logic cells against 90,000, open (on the pending list)
   * - Sign-off bench
     - passes on 38ee7d3 and b6bd48b with the logs of 262d7a2; not run on the
       later commits, whose Verilator bench gives the logs of 262d7a2
   * - Equivalence of the synthesized netlist, fef38f2
     - proved in 43 s on 4 threads

Open
====

The top stays 1,065 cells over the bar. What is left outside the order
buffer sits mostly in compares and selects that the specification sets (the
TU's read through its write queues, the prefetch filter, the page table's
lookup) and in inverters that synthesis puts behind flip-flops read through
logic. The order buffer holds 53,446 of the 91,065 cells. With synthesis at
high effort, a tool setting and not part of these changes, fef38f2 gives
89,475 cells by the synthesis report (registers and their polarity kept, met
with 0 ps to spare by the estimate). That netlist was not laid out or judged.

Order buffer
============

The order buffer was left alone above, and it is where the rest came from.
Four changes on 212ee99, whose RTL is that of 54356c5, take the top from
90,992 to 88,837 logic cells by the size check, 1,163 under the bar. Every
register keeps its function, and the synthesis settings, the bench and the
specification's behaviour are unchanged.

Figures are synthesis runs of ``tools/synth.tcl`` on the commit named, with
the partition's slow view of main's build, counted by ``signoff run
signoff/tpf_top.toml --only size`` on the synthesized netlist. The same
inputs give the same netlist on every run, so a count repeats exactly (90,992
on 212ee99 twice). "Apart" is the script with every module kept as written,
counted without buffers and ties. "Flat" gives each gate of the top's netlist
to the register or clock gate whose input cone holds it, as above, and the
two rows below sum the 32 entries and the order buffer's own logic (window,
lanes and release register, without its release, TU read and stream
allocator units).

.. list-table:: Flat netlist, logic cells of the order buffer
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - 212ee99
     - 4c2fb3a
     - Note
   * - entries
     - 29,781
     - 29,069
     - 4,544 registers in both
   * - window, lanes and release register
     - 24,359
     - 23,925
     - 72 registers fewer
   * - release, TU read, stream allocator
     - 1,790
     - 1,805
     -
   * - training unit
     - 9,353
     - 9,057
     - not changed
   * - rest of the top
     - 25,709
     - 24,981
     - not changed
   * - total
     - 90,992
     - 88,837
     -

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 14 12 14

   * - Commit
     - Change
     - Module apart
     - Module flat
     - Top flat
     - Estimate slack ps
   * - 212ee99
     - baseline
     -
     -
     - 90,992
     - +3
   * - 61277b0
     - entries hold line, index, tag and bank inverted
     - 28,488 to 28,819
     - 29,781 to 29,176
     - 89,926
     - +1
   * - 7dc71ee
     - release register holds line, SAs and record inverted
     - 24,650 to 24,278
     - 24,289 to 24,619
     - 89,809
     - +7
   * - ec25389
     - window takes the line's PS bank and the training bit from its own
       fields
     - 53,241 to 52,908
     - 53,871 to 53,226
     - 88,973
     - +1
   * - 4c2fb3a
     - SP write SA from the PS write's register
     - 23,938 to 23,760
     - 24,029 to 23,925
     - 88,837
     - 0

The module of each row is the one the change touches: the 32 entries, the
order buffer's own logic, both together, and the order buffer's own logic.
As before, the rest of the top moves by a few hundred cells with any change,
so the top column is what synthesis gave after each change, and small
figures such as the second row's 117 are within that spread.

Entries. An entry loads line, index, tag and its one-hot PS bank from the
allocation bus while it is free and then holds them. The window's pick, the
TU read order and the PS result select read them through AND-OR trees that
want the true value, and synthesis put an inverter behind nearly every one of
these 1,824 flip-flops. They now store the complement, so those readers take
``QN`` as it is. The inversion moves to the allocation bus, where each of the
four groups of eight entries shares it. The line compares with the lanes need
both polarities, so 1,086 inverters stay behind the line bits. Kept apart the
entries grow by 331, because the inverted load cannot be shared across the
module's border.

Release register. ``rel_ps_line``, ``rel_ps_sa``, ``rel_spi_sa``,
``rel_spw_sa``, ``rel_spl_sa`` and ``relmd_record`` fed the spine leg and the
metadata engine each through an inverter on ``QN``. They now hold the
complement, which synthesis folds into the logic in front of them, and the
leg still starts from a register.

Window. The window held the PS bank of the line (``ps_bank``, three XORs)
and the training bit (train and op is EVENT) as fields of its own, picked
from a copy in every entry. It now forms both from the line, train and op
fields it picks anyway, after its own mux and ahead of its registers. Those
fields are not on the window's latest inputs (the TU answer and the
forwarded proposal), and the go chain reads the window registers as before.
Each place picks exactly one entry (proved below), so the result is the
same.

SP write SA. ``rel_spw_sa`` and ``rel_ps_sa`` loaded the same final SA in
every cycle. The SP write now takes the PS write's register, as
``rel_spw_line`` already took ``rel_ps_line``, which saves 72 flip-flops.

Inverters in the top went from 12,513 to 10,828, and those right behind a
flip-flop from 7,670 to 6,474.

Paths
-----

No change touches the release check, the go chain or the decision of a
lane. The estimate meets the clock on every commit. Its latest paths are the
order buffer's go chain and release paths, as on 212ee99:

.. list-table::
   :header-rows: 1
   :widths: 14 56 14

   * - Commit
     - Latest path of the estimate
     - Slack ps
   * - 212ee99
     - ``window[1][135]`` to ``u_stream_alloc.count_held[2]``
     - +3.1
   * - 61277b0
     - ``held_forward_lane[2]`` to ``held_next[2][3]``
     - +0.9
   * - 7dc71ee
     - ``u_prefetch_queue.in_valid[0]`` to ``head[2]``, then
       ``held_forward_lane[2]`` to ``rel_ps_valid[2]``
     - +6.5, +7.5
   * - ec25389
     - ``held_forward_lane[2]`` to ``rel_ps_valid[2]``
     - +0.8
   * - 4c2fb3a
     - ``window[2][63]`` to ``rel_ps_valid[2]``
     - +0.3

Synthesis repairs until the clock is met and then stops, so these figures
move by a few picoseconds with no change in the logic behind them (+0.7 to
+13 ps above for the same order buffer). Two figures of the same runs say
that the timing did not get harder: the SLVT cells that the leakage price
holds to late paths went from 6,959 to 5,799, and the area from 122,106 to
121,956 um2. The report before repair (``synth_paths.txt``), with ideal
clocks and no buffers, is led by the dispatcher's fan-out into the entries on
every commit (-406.6 ps on 212ee99, -489.1 ps on 4c2fb3a, into
``u_dispatch.credit``), and its order-buffer endpoints move by a hundred
picoseconds or more either way from one commit to the next. On 4c2fb3a it
reads -272.4 ps into ``rel_ps_valid[2]``, against -101.1 on 212ee99 and
-31.4 on ec25389. It is a figure of the netlist before its buffers, not of
the paths, but only a layout can settle it.

Candidates not taken
--------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Candidate
     - Result
   * - PS fields of the entries (way, hit, SA, confidence, victim and record
       valid, SP bank of SA + 1) inverted
     - flat +1,368; the result select then needs the complement
   * - TU fields of the entries (hit, L == P, proposal) inverted
     - flat +784
   * - TU write line (``held_line``) or held allocation line inverted
     - -65 and -14, within the spread; the TU write queues invert alternate
       slots for the present polarity
   * - relations of the window places to the lanes taken from the entries'
       own compares through the pick
     - flat +316 (+9 ps), since the pick of 54 late bits costs more than the
       18 compares at the window
   * - SP bank of SA + 1 formed at the window from the SA, rather than held
       in every entry
     - entries -658, top +127 (+23 ps); an entry that never had a result
       would then show another bank on the idle bus
   * - SA compares of the chain against the increments the chain already
       has, rather than against decrements of the lanes' SAs
     - flat +139, and the compare waits for the increment

Check results
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Sign-off size, 4c2fb3a
     - 88,837 logic cells against 90,000, passes on the synthesized
       netlist; main's open item stays until a layout of these commits
       closes
   * - Bench, twelve runs
     - the same logs on 4c2fb3a as on 212ee99, FIGURE and INFO lines
       included (``events_per_cycle`` 1.7948), in Verilator with the
       sources of ``tb/tb.mk`` on two threads and the C++ built at -O0
   * - Sign-off bench, 4c2fb3a
     - passes (16 of 16 items, 2,755 s on two cores) with
       ``events_per_cycle`` 1.7948, ``prefetch_latency_cycles`` 11 and
       ``mesh_latency_cycles`` 2
   * - Unit bench of the order buffer
     - passes on 4c2fb3a with the log of 212ee99 (3,007 cycles)
   * - Equivalence of each commit's synthesized netlist with its own RTL
     - proved on 4 threads, 4c2fb3a in 29 s by ``make tpf_top-equiv``, and
       61277b0, 7dc71ee and ec25389 in 37 to 40 s by the same job
   * - Equivalence of each commit's netlist with the RTL before it
     - proved for 61277b0 (36 s), 7dc71ee (34 s) and 4c2fb3a (91 s); no
       answer for ec25389 after 718 s, see below

With the proof below for ec25389, the two rows take the RTL of 212ee99 to that
of 4c2fb3a, one commit at a time. The checks against the older RTL use the job
of ``make tpf_top-equiv`` with the older RTL as the reference. In the netlist
copy the inverted registers carry their old names (the instances only), so
that the checker pairs them. Without that, the reference of 212ee99 against
the netlist of 4c2fb3a had no answer after 1,800 s, with 2,756 registers
unpaired.

For ec25389 the checker pairs the window registers and finds the new PS
bank, training bit and index relations different from the old ones where a
place would pick two entries or none. Neither happens after reset. A
k-induction proof (depth 2) of the order buffer of 4c2fb3a, with assertions
added to a copy and the training unit's outputs left free, shows that every
place picks exactly one entry, with the heads, the window masks, the group
copies and the count copies in step and the go bits a thermometer code. The
same proof fails at once on a false assertion. Those fields are therefore
those of the entry the place picks, as before. The copy is not kept in the
repository.

Layouts
-------

The four commits were kept on a branch, ``s10-size``, which this repository
no longer holds, and main keeps the frozen RTL, since no layout of them
closes yet. This record describes each change. Two top layouts were built from them with
run 29's partition and the flow of main (``runs/README.rst``, runs 44 and 45):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage, SS
     - run 43 (frozen RTL)
     - run 44 (all four commits)
     - run 45 (without ec25389)
   * - After the tree's repair
     - -125.7 ps, TNS -0.81 ns
     - -109.0 ps, TNS -0.65 ns
     - -90.0 ps, TNS -0.58 ns
   * - After routing
     - -52.0 ps, TNS -0.97 ns
     - -103.1 ps, TNS -10.64 ns
     - not reached
   * - ECO stage
     - +2.4 ps, TNS 0
     - stopped in round 1
     - not reached

In run 44's route stage the setup repair after global routing read
-51.2 ps (TNS -1.40 ns) at its last step, but -81.2 ps (TNS -7.57 ns) when
it timed the result in full at its end; run 43's read -77.2 ps and then
-51.3 ps, so the two ends of the repair differ by some 30 ps either way.
The hold check inside that repair met -25.1 ps on a scan input
(``g_entry[5].u_entry.stored_proposal[8]``, a shift path) against -8.9 ps
in run 43, which the stage's own hold repair then mends (a scratch rerun of
the stage on run 44's tree reads +1.5 ps after it). Run 44's routed top is led by the go chain (``window[2][8]`` to
``u_stream_alloc.count_held[2]``, -103.1 ps, 22 cells, with a rebuffer and
a slew buffer on the window bit's fan-out), and some 40 go-chain and window
endpoints miss by 45 to 80 ps where run 43 had a few within 15 ps. The ECO
stage's first round moved 3,833 cells to SLVT and hung 157 registers on skew
buffers, its own estimate ended at -178.8 ps (TNS -45.2 ns), and the
incremental route left 14 nets open, so extraction stopped the stage.
Run 45, without the window change, left global routing with five gcell
edges over capacity near (190, 313) um, between the order buffer and the
TU regfiles, and its detailed route still had 602 violations at its 23rd
iteration, so it was stopped. The tree's repair reads better on both than
on run 43, so the loss comes in routing, as the record of run 35 saw for a
single port buffer. The size changes therefore wait for a layout that closes
with them.

On the merge of these commits for run 44 (288a735), the sign-off command's
function groups as CI runs them (``--only lock,design,bench,coverage,mutants``)
pass in 2,968 s: the bench with 16 of 16 items and the figures of main
(1.7948 events a cycle, latency 11, mesh 2), coverage 8 of 8, and mutants
with 26 of 30 and 17 of 20 in control logic caught, as on main. The command
notes that it did not try the survivors for equivalence, since its Yosys runs
for that were ended by the out-of-memory killer, the last at 42.6 GB with
nothing else of weight running.

Open
----

The whole sign-off and the gate-level simulation have not run on these
commits, and the sign-off bench has not run on the three commits before
4c2fb3a. The k-induction proof for ec25389 ran on a copy with
assertions that is not kept in the repository, so it cannot be repeated from
it.
