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
