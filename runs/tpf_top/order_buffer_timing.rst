============================================
Top level: setup of the order buffer, run 28
============================================

On 64f4682 (run 24) the routed top ends the ECO stage at -65.8 ps and
-6.0 ns of TNS at SS, every endpoint of it in the order buffer. The paths
fall into two families of about equal weight: the TU answer into the
entries, and the go chain into its copied registers.

TU answer into the entries
==========================

A TU read is chosen in cycle 2 and answered in cycle 3, where the regfile
word, the write queue and the last drained write are compared with the
held row, tag and line, and the hit, L == P and proposal go straight into
the entry. The worst path of run 24 is that cycle::

    u_training_unit.g_bank[3].held_line[13] -> g_entry[9].stored_same_line  -65.8
    u_training_unit.g_bank[0].held_row[6]   -> g_entry[6].stored_proposal   -34.2

On the routed database the held registers sit near the entries' line
registers at about y = 175 um, the queue registers of every regfile at
about y = 480 um, 150 um north of the regfiles, and the entries' TU fields
spread from y = 120 to 520 um. The answer crosses the spine twice in one
cycle: 300 ps of the worst path are buffered wire from the held line to the
queue compare, and another 290 ps take the picked answer back to the
entries. At the tree stage the same path read +10 ps, since most of that
wire came with routing.

The answer is now held for a cycle in an answer register of each regfile
(hit, L == P and proposal, 26 bits) before it reaches the entries. An entry
still counts its TU part as present at the edge of the answer, so its ready
bit and every decision keep their cycle. The window is the only reader of
the answer in the cycle of the read, as before, and in the next cycle it
takes it from the answer register through a second flag bit in each
entry's window word, while the entry's own fields load. That is what keeps
the younger of a same-cycle pair of one stream in time, whose read comes a
cycle after the older's.

The change adds 104 answer flip-flops, one flag flip-flop in each entry and
one window bit in each of the six places. Synthesis counts 93,883 cells
(17,213 registers) against 93,271 (17,077) on 64f4682, 612 cells more.
The placed top has 11,500 fewer cells, most of them hold and repair
buffers, since the answer no longer needs them.

Go chain
========

The go chain runs from the window registers through the release check into
the one-hot copies of the release count (``window_shift``, ``select_shift``,
``place_shift``, ``go_shift``, ``head_shift``) in cycle 5. Its logic is the
same before and after this change, about 800 ps, and what it misses by comes
from the clock. In run 24 the window launched from tap 2 at 602 ps and the
count copies captured on tap 1 at 467 ps, so 116 ps of skew (after
reconvergence) went against the path. The tree stage had 70 ps there. The
order buffer's decision logic lies across the centre line of the die, where
the sinks of taps 1 and 2 meet, and the trims of the ECO stage made tap 2
later. After this change the worst go path is::

    go_shift[2][2] -> head_shift[2]     -62.4   (launch 524.0 ps, capture 476.0 ps)

Its data path holds about 280 ps of buffered wire at the two ends, where
the count copies fan out. At the tree stage of the same build it read
-42.8 ps with 97 ps between the taps, so the go chain moves by some 60 ps
from one placement to the next, with no change in its logic.

Trials not taken
================

Each was a layout trial on the answer register above, judged at the tree
stage, and none is in the scripts or the RTL.

A placement region for each regfile's queue, valid bits and held registers,
30 um wide in front of its pin edge, took every TU path off the list at the
tree stage, but it pushed the decision logic apart (window registers from
y = 98 to 512 um) and the go chain fell to -85.7 ps.

A band 60 um tall just north of the centre line for the 1,371 decision
registers (window, count copies, release and stream state) put them all on
tap 2 and took the go chain off the list at the tree stage. It moved the
result decode of the entries away from their clock gates (-92.8 ps from
``u_bank6/res_valid`` into a clock gate enable) and the global router then
stopped with congestion along the east partitions' pin edge.

A third trial split the lanes' copy of the release count in two, one for
the release check's inputs and one for the TU view and banks, to halve the
load at the start of the go chain (12 flip-flops more). The bench passed,
but the placement changed around it and the go chain read -103.3 ps at the
tree stage, against -42.8 ps without the split, so it was not routed.

Results
=======

All figures are the layout tool's own, at SS with the routed and extracted
wires, on the build of 3e7b35e from synthesis in its own folder, with the
partition of 64f4682.

.. list-table::
   :header-rows: 1

   * - Top after the ECO stage
     - run 24 (64f4682)
     - run 28 (3e7b35e)
   * - WNS / TNS at SS
     - -65.8 ps / -6.0 ns
     - -62.4 ps / -2.0 ns
   * - endpoints below zero in ``clk``, one report at SS
     - 259
     - 100
   * - worst TU answer path into an entry
     - -65.8 ps
     - above zero
   * - worst go-chain path
     - -52.8 ps
     - -62.4 ps
   * - hold, worst
     - +1.5 ps
     - +9.2 ps
   * - router violations
     - 0
     - 0
   * - synthesized cells
     - 93,271
     - 93,883

The bench's twelve runs pass on the RTL of 3e7b35e, with
``prefetch_latency_cycles`` 11 and ``mesh_latency_cycles`` 2. The
equivalence check proves the routed netlist of run 28 equal to its RTL.

In the bench built with Verilator, the workload run of 3e7b35e reads
``events_per_cycle`` 1.6040 against 1.6214 before, and the two reset runs
take other traffic. We compared the order buffer's ports cycle by cycle in
the workload run: inputs and outputs are the same up to cycle 424, where the
metadata lane offers another page. So the difference starts outside the
order buffer, in a build of the same design that orders its evaluation
differently. The four-state simulator gives the same log for both RTLs,
with ``events_per_cycle`` 1.6226, and is the one we take as the design's.

Spare cycle
===========

The spare cycle of the plan went to the release register, and it stays
there. On run 28 the dispatch leg (into ``u_bank1/dsp_line[91]``) has
+28.6 ps and the release leg (``u_bank1/rel_spi_valid[0]``) +35.3 ps, so
neither leg needs it, while the decision cycle behind the release register
is the one that misses. A stage more anywhere would take trigger to
prefetch to 12 cycles, over the limit of 11.

Open
====

The go chain still misses by 62 ps, and nothing in it changed. It needs the
order buffer's decision registers on one clock tap, or the taps of pairs 1
and 2 balanced at the centre line, or a shorter release check. The flat
checks, the final stage and sign-off were not run on this build.
