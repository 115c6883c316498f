=====================================
Surviving control mutants of the top
=====================================

The sign-off mutant check of the top (``make bench`` on 2335a1a) caught 13
of its 20 control-logic mutants, against a bar of 14. The draw depends only on
the text of each expression, and the RTL has not changed since, so the same
seven mutants come back in the next run. Five of them, as the mutant list
describes them, change what the ports show, and the bench now has a directed
case for each. In the sign-off's own mutant model one of the five (107) has
no effect after all, and two more (99 and 109) cannot be seen at any port.
The reasons are given below.

Why the five survived
=====================

Each of the five acts in one partition instance and, for the filter's
mutants, in one SP set and way. The bench's SP cases so far picked their sets
at random, and no case put two frees in one bank's PS queue together.

* 92, 94 and 106 write a partial tag that the RTL leaves alone: 92 on any
  SP filter operation of set 0x28 of ``u_bank1`` whose way 0 is the victim,
  94 into way 1 of set 0x51 of ``u_bank6`` on every SP write to that set,
  and 106 into way 0 of set 0x10 of ``u_bank2`` on every SP write of the bank
  that fills its own way 0. A wrong tag changes nothing until an invalidate
  or an SP write compares against it.
* 107, read as the RTL reads, clears the SP valid bits of set 0x27 of
  ``u_bank3`` in every cycle, so only a prediction through that set would
  show it.
* 97 marks two PS frees at the heads of ``u_bank3``'s PS queue as a write.
  The second free is then written into the SRAM with its line, way, SA and
  confidence. After a hit this rewrites the entry as it was, so only a free
  after a miss with a valid victim (a prediction, an empty install or a
  missed remove) changes the map. Frees normally leave the queue one a
  cycle, as soon as they arrive.

The new cases
=============

The SP tag case runs at the end of the metadata run, from a main reset. In
every bank it fills one SP set (0x28, 0x10, 0x27 and 0x51 in banks 1, 2, 3
and 6, and a fixed set in the others) from installs. A first page writes
ways 0 to 2, and a second page writes way 3 and then one SA into an empty set
of the same bank, which fills way 0 of that set. After the second page the
set is full and its tree points at way 0. The second page is evicted first,
then the first, and after each eviction a probe of every pointer line
(member SA - 1) must give exactly the prefetches of the members that the
model still holds. Every SA of a bank has its own partial tag, so only a tag
that was written where the RTL writes none can change the outcome.

The paired-free case runs at the end of the review run, from a main reset.
In every bank one stream trains four lines of an empty PS set, so the set is
full with way 0 as its victim. Two predictions of one unmapped line in
another bank come next, and in the following cycle a prediction of an
unmapped line and a prediction of a new line of the full set. The second
lookup of the first pair waits for the first one's free, so the three are
released in one cycle and the two frees reach the bank together. A probe of
each new line must predict nothing, and a probe of each victim must still
predict its successor. The new lines are probed first, because a written
free makes the new line predict exactly the victim's successor, which the
scoreboard would otherwise take as the victim's own prefetch.

.. list-table:: Survivors of the 2335a1a draw
   :header-rows: 1
   :widths: 10 30 20 40

   * - Mutant
     - Place
     - Caught by
     - Seen on the hand-applied copy
   * - 92
     - filter, ``u_bank1``, set 0x28 way 0
     - metadata, SP tag case
     - ``unexpected prefetch of line 10b4e9684`` at cycle 17151, after the
       first page's eviction left way 0 mapped
   * - 94
     - filter, ``u_bank6``, set 0x51 way 1
     - metadata, SP tag case
     - ``prefetch 10b4e969a ... overtook 10b4e9699 ... from SP bank 6`` at
       cycle 16950, since way 1 was cleared with way 3
   * - 106
     - filter, ``u_bank2``, set 0x10 way 0
     - metadata, SP tag case
     - ``unexpected prefetch of line 10b4e9688`` at cycle 17155
   * - 107
     - filter, ``u_bank3``, set 0x27
     - none in the sign-off's model, which it does not change
     - ``no prefetch of line 10b4e968c`` and two more at cycle 19925, for
       the probes after the second page's eviction
   * - 97
     - release queue, ``u_bank3``
     - review, paired-free case
     - ``unexpected prefetch of line 3fd88d80b`` at cycle 83322
   * - 99
     - order-buffer entry 1
     - none, no effect at the ports
     - all twelve runs pass
   * - 109
     - metadata engine
     - none, no effect at the ports
     - all twelve runs pass

Each mutation was applied by hand to a copy of the RTL outside the
repository. The filter's mutants take the bank number through an added port,
so that each acts in its own instance and set as the sign-off's does. Each
mutant was switched on alone by a plusarg, the run named in the table was
simulated, and it failed with the line shown. The same build without a
plusarg, which is the RTL, passed both runs, and so did the partition bench
(``make tb-bank``, seeds 1 to 3). Mutants 99 and 109 were run on all twelve
runs of the hand-applied copy and passed every one.

The new bench was also built on the sign-off's mutant model of 2335a1a
(``mutants/mutated.v`` with its 150 switchable mutants, whose RTL is that of
this commit) and the seven survivors were replayed. Mutants 92, 94, 106 and
97 failed with exactly the lines of the table above. Mutants 99, 107 and 109
passed all twelve runs, and the model with no mutant on passed the metadata
and review runs. The 37 mutants of the draw that the sign-off run had caught
(25 over all modules and 12 in control logic) were replayed on the run that
caught them, and every one still fails there. The cases were added at the
ends of their runs and draw no numbers before them, so the traffic ahead of
them is as it was. This is a replay, not a sign-off
verdict.

The two without an effect
=========================

Mutant 99 holds ``alloc_op == OP_EVENT`` at 1 where entry 1 sets its TU part
present at allocation, so the entry would wait for a TU answer when an
install or a remove with its train bit set is allocated. No such request
exists. The dispatcher drives ``OP_EVENT`` on both event lanes, and the order
buffer sets the train bit only for events of those lanes (kinds ACCESS and
TRAIN). The metadata lane never sets it. The lanes of one cycle take
consecutive sequence numbers, so each allocation group has at most one lane,
and the train bit and the operation always come from the same lane. The
changed expression is therefore 1 exactly when the original is.

Mutant 109 resets ``write_acked`` to 1 instead of 0. The register loads
``md_bvalid`` at every edge out of reset, and only the sequencer's
WRITE_ACK state reads it. The sequencer is reset to IDLE with it by the same
reset and is still in IDLE in the first cycle after the reset, the only
cycle in which the changed value is seen. From the next edge on, the two
designs hold the same value.

Mutant 107 is written in the RTL as a reset branch. Yosys splits the
``if (!rst_n) ... else`` of the SP valid bits into two assignments in one
process, the reset one first with the enable ``!reset_n`` and the normal one
after it with ``reset_n``. The mutant holds ``reset_n`` at 0 in the first
enable alone, so the reset assignment happens in every cycle, but the normal
assignment comes later in the same process and wins whenever ``reset_n`` is
high. With ``reset_n`` low the two designs both clear the bits. The model
therefore behaves exactly as the RTL does, which the replay confirms on all
twelve runs. The SP tag case catches the change that the mutant's
description names, should a later draw model it that way.

The sign-off command's proof gives up on these three within its time limit
on a design of this size, so they stay counted as survivors. With 92, 94, 106
and 97 caught, the replay gives 17 of 20 control mutants against the bar of
14.

Bench time
==========

The two cases add about 1,070 cycles to the metadata run and 520 to the
review run, with a main reset each. The bench check of the sign-off command
(``--only lock,design,bench`` on 0b9d382) passed all twelve runs, and their
simulator wall times add up to 34.5 s against the 40 s they may take, on a
machine that was running other jobs at the time (load about 10 on 15 cores).
The longest runs are review (11.5 s), evict_fill (7.0 s) and reset_main
(5.6 s). The workload run is unchanged and still gives 1.7948 events a cycle
over its 10,000-cycle window. The coverage check of the same commit
(``--only coverage``) passed with 100% of lines and of branches, the listed
exclusions aside, and the partition bench passed its three seeds.

What was not run
================

The top's mutant check itself was not run on this bench, because its
synthesis needs about 42 GB. The figures above come from hand-applied
copies. The sign-off command's next mutant run is the verdict.

On the bench of 0f4ffce
=======================

The sign-off command's mutant run on run 54's inputs (the RTL of fb70d6d and
the bench of 0f4ffce, ``runs/tpf_top/signoff_run54.txt``) draws the same
mutants and catches 26 of 30, and 16 of 20 in control logic. Mutants 92 and
94 are caught by the metadata run, 97 by the review run and 106 by the mixed
run of seed 3; 99, 107 and 109 survive, as explained above. Mutant 95, which holds the SP tag write of one set and way
of ``u_bank7``'s filter at 0 and was caught on the bench of 2335a1a, now
survives: the bench of 0f4ffce restores the reset checks, which change the
traffic that the random runs draw, and the metadata run's SP tag case
filled set 0x19 of bank 7, while the mutant changes set 0x3e, way 1. The
bench of 7ed249f fills set 0x3e there. On the command's mutant model of
this RTL, rebuilt with that bench, the metadata run fails with mutant 95
on (``unexpected prefetch of line 10b4e969d`` at cycle 17176) and passes
with none on, and the command's own mutant run on it catches 95 by the
metadata run: 26 of 30 and 17 of 20 in control logic.
