============================================
Top level: equivalence of the routed netlist
============================================

The top's equivalence check compares the RTL of ``tpf_top`` with its last netlist. The
eight partitions and the four TU regfiles are compared at their pins only, since each
partition is proved at its own level. Both clocks (``clk``, ``hclk``) are listed, both
resets are applied, ``scan_en`` and ``test_mode`` are held at 0, and only ``scan_out``
is taken off both sides. These runs are on commit 2be5531, with the top laid out again
in this worktree from its clock tree to the final stage on main's placement (17.5
minutes on 4 threads).

Why the check gave no answer
============================

The equivalence checker can follow the synthesis stages, which lead from the RTL to
the mapped netlist register by register. Synthesis reads the partition from its slow
timing view, so every stage holds ``u_bank0`` to ``u_bank7`` as library cells. The
reference, however, declared the partition as a black box of its own, and the
checker, which reads the stages without the reference's list of boxes, found no definition of
the partition in any of them. It dropped all stages and searched for a relation
between the registers on its own. On the placed netlist that search used up its share
of the 600 s budget at 519 s and ended with no answer (exit 2).

The same run listed 1,999 registers without a partner. They are the 1,894 clock
gates, which hold a latch each, and 105 register bits that synthesis removed as unread
(84 of ``u_order_buffer.relmd_line`` and 21 of ``u_order_buffer.window``). None was
merged or retimed. Every other register is kept under its RTL name with its own
polarity, and its cell only gives the value out on ``QN``. Once the stages are read,
neither these nor the scan flip-flops and their stitched chains stop the match, so
synthesis is unchanged and its cell count with it.

Fix
===

The reference now reads the partition from the same slow timing view as synthesis
does, in place of its RTL, and the job gives that view to the checker among the
libraries. The stages are then read, and the proof takes under a minute on every
netlist of the flow.

The flow writes a netlist only after placement and in the final stage, and CI stops
at the ECO stage, so CI had been checking the placed netlist. The check now takes the
newest of the level's netlists and of its clock tree, route and ECO databases, and
writes the netlist of a database into its own folder. In CI that is the ECO database.
A run is also held to 12 GB.

Results
=======

Wall times are the checker's own, on 4 threads unless noted.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
     - Peak memory
   * - placed, before the fix
     - no answer (exit 2)
     - 522 s
     - 4.2 GB
   * - placed (2 threads)
     - equivalent
     - 48 s
     - 2.8 GB
   * - clock tree database
     - equivalent
     - 38 s
     -
   * - ECO database
     - equivalent
     - 26 s
     -
   * - final netlist
     - equivalent
     - 27 s
     - 3.6 GB
   * - final netlist, one AND2 made an OR2
     - not equivalent (exit 1)
     - 145 s
     - 3.5 GB
   * - partition, final netlist
     - equivalent
     - 13 to 20 s
     -

``make equiv`` with ``THREADS=4`` took 41 s for both levels. On the final netlist the
checker compared 984 outputs and 8,096 pins of the 12 boxes, and left out 2,039,790
instances of the netlist, which are exactly its fill and tap cells. The planted fault
(cell ``_094022_``) was found at the partition pin ``u_bank0.dsp_seq[11]``, in a trace
of 56 frames.

Resets
======

With one clock the checker holds the reset for 16 ticks. With two it counts no tick
of the reset and compares the netlist from any power-up state, which asks more of it,
and the top passes so. Counting 16 rounds of both clocks also passes, but then the
checker does not compare what happens during those rounds, so that setting is not
used.

Not checked
===========

- Glitches on clocks and resets and the crossings between ``clk`` and ``hclk`` are not
  looked at, as always with two clocks in this check.
- The reference holds two x values (an index and a constant in ``tpf_top``), which the
  netlist may fill either way.
- Scan mode is not compared, since ``scan_en`` and ``test_mode`` are held at 0.
- A proof unit by unit was not needed and was not tried.
