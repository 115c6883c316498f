=====================================================
Top level: the flat check against the top's own timing
=====================================================

Run 41 (commit 5fcc7cc). Flat timing of both levels (``make flat-timing``)
misses setup at SS in func mode by 4.0 ps on two endpoints, both reached from
``u_order_buffer.held_forward_copy[2][2]`` (``window[0][71]`` and
``window[0][66]``), while the layout tool's timing of the top on the same
final database and SPEF, with the partitions as their timing views, reads
the first path at +9.3 ps, and sign-off's slack group passes (worst setup
+2.3 ps).

What was compared
=================

Both readings were made in the layout tool from the run's files
(``build/tpf_top/6_final.odb`` or ``final.v`` with ``final_slow.spef``, and
for the flat reading the partition's ``final.v`` and ``final_slow.spef`` at
each instance), reporting the path with caps, slews, input pins and nets,
and ``report_dcalc`` on the last two gates.

- Launch clock (523.6 ps), capture clock (416.7 ps after the edge), the
  reconvergence credit (43.0 ps), uncertainty and setup time are equal.
- Every cell, input pin, net, load and slew on the data path is equal.
- The delays are equal up to ``rebuffer37039``. At the last two gates the
  flat reading is slower:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Gate (arc)
     - top with views (ps)
     - flat (ps)
     - difference
   * - ``_162474_`` AO32x1, B2 falling to Y
     - 41.7
     - 50.3
     - 8.6
   * - ``_162593_`` OR5x1, E falling to Y
     - 42.6
     - 47.2
     - 4.6

``report_dcalc`` shows the same table value in both sessions (39.741 ps for
the AO32x1 arc) and, in the flat session only, an added delay for inputs
that switch together (8.206 ps on the AO32x1 arc, before the 5% late
derate). Of the 16 arcs that ``report_dcalc`` printed for the two gates,
each carries that term in the flat session and none in the session with the
partitions as timing views. That session's log warns that a timing model
cannot know which of its pins switch as one, and the flat
session, which has no hardened block, prints no such warning. We take from
this that the layout tool leaves the term out wherever a block is present;
the tool's documentation was not found to say so in as many words.

Consequence
===========

The top's ECO stage times the top with the partitions as views, so it
cannot see this term and closes these paths to +9.3 ps where the flat
reading, which has it, gives -4.0 ps. The flat check keeps the term, since
it is the stricter reading. Closing the two paths would need the closure to
leave them the margin that the flat reading asks, or to time them flat; that
is not done, and the miss stays listed in ``signoff/pending``
(``flat_timing``).
