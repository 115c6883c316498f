=============
Design review
=============

Each finding below is a failing case that was worked step by step through
the architecture plan before design work, in two rounds, with the fix that
followed. High severity means a wrong result, lost function or a missed
target, and medium means a bounded cost or a risk to a margin. Runs written
as ``+test=NAME`` are runs of the top-level testbench (``tb/runs.txt``).
The pipeline model is the Murphi model of the bank and the order buffer,
and the protocol model the one of the map protocol, both in ``model/``
(the specification, section Model checking). Runs marked planned belong to
the flow and do not exist yet.


First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two events of different streams on line L, at confidence 0, in one
       cycle. Both lookups read the same row and both move L, which leaves
       two reverse entries for L, and one of them is never invalidated.
     - high
     - Decisions are taken in sequence order in the order buffer, and a PS
       set stays busy from its lookup until its release has been performed
       (rules 2 and 3).
     - ``+test=review``, pipeline model
   * - O2
     - Traffic of new streams needs four bank slots an event, eight a cycle
       on eight banks, so the queues never drain. A fill into a full table
       adds 128 operations while release was two wide.
     - high
     - SP invalidates work on the filter flip-flops beside the SRAM access,
       so an event needs at most three SRAM accesses (75% occupancy).
       Release is three wide, and the metadata lane takes a bank only below
       half full.
     - ``+test=workload`` (``FIGURE events_per_cycle``),
       ``+test=metadata``
   * - O3
     - Two events whose TU indices fall in one regfile in one cycle need two
       reads of its single read port, and two releases need two writes.
     - high
     - A write queue of four per regfile, searched by reads. A second read
       takes the next cycle, and the order buffer waits only for TU data
       still missing at decision (rule 5).
     - ``+test=review``, ``+test=workload``
   * - O4
     - Page P is evicted and filled again before its write has finished.
       The fill reads the old records, or is ignored and P runs unmapped.
     - medium
     - Page states, a notice for a busy page waits at the head, and a page
       is free only at ``md_bvalid`` (rules 7 and 8).
     - ``+test=evict_fill``
   * - O5
     - Two events of one stream back to back. The younger waits for the
       older's result, which gives 12 or 13 cycles from trigger to
       prefetch.
     - high
     - The order buffer decides in order and forwards each TU write into
       younger entries of the same index. The younger of a pair released in
       one cycle is decided from the older's outcome in that cycle, so no
       event waits for its stream. The spare cycle became the release
       register, and every uncontended trigger takes 11 cycles.
     - ``+test=latency`` (``FIGURE prefetch_latency_cycles``)
   * - L1
     - A line of resident page P is replaced under set pressure. At P's
       eviction its remove misses, and the write puts an invalid record over
       the valid one in memory.
     - high
     - Memory is read back before the write whenever any remove of the page
       missed, and a missed remove keeps memory's record. A first fix with a
       lost flag per page missed lines pushed out while the page was in
       REMOVE (found by the protocol model) and was dropped.
     - ``+test=metadata``
   * - L2
     - An evict notice for P arrives while P's fill waits for memory. The
       removes miss, invalid records are written, and then the old records
       are installed for a page that is gone. The reverse order loads stale
       records or ignores the fill.
     - high
     - As O4.
     - ``+test=evict_fill``
   * - L3
     - ``rst_n`` alone during a metadata read. Beats of the old read arrive
       after the reset and are taken as the next fill's. A write cut after
       its third beat hangs or lands at the wrong address. Mesh flits
       crossing during the reset are zeroed.
     - high
     - The far end is reset with ``rst_n``, reads have ``md_rready``, a write
       is requested only with its seven beats buffered, and MS1 and MS2
       have no reset.
     - ``+test=reset_main``, ``+test=mesh``
   * - L4
     - The configuration is kept on ``hclk`` and copied to ``clk``. After
       ``rst_n`` alone the main domain runs on reset values while AHB reads
       the programmed ones, and ``md_base`` crosses in two halves.
     - high
     - One copy of the configuration, in the ``clk`` domain, reached by a
       handshake. ``md_base`` is committed from a staging register in one
       handshake. Each request gets one answer, ERROR while the main domain
       is in reset.
     - ``+test=registers``, ``+test=reset_main``, ``+test=reset_fabric``
   * - L5
     - A synchronous reset does not reach valid bits behind a closed clock
       gate, so a stale SP entry or a phantom order-buffer entry survives
       the reset.
     - medium
     - Every clock gate opens while its domain's reset is asserted
       (rule 10), and the minimum reset length covers the gate's latch.
     - four-state simulation from all X at the minimum reset length
       (planned), ``+test=reset_main``
   * - B1
     - O5 counted edge by edge gives 12 and 13 cycles.
     - high
     - As O5.
     - ``+test=latency``
   * - B2
     - A 70 um spine has about 2,550 tracks on M5 and M7 against about
       2,370 wires at its busiest cut, before straps and the clock trunk.
       M7 over a partition cannot help.
     - high
     - A 110 um spine (about 4,000 tracks), broadcast dispatch and release
       lanes, the mesh on M7 inside the spine, and a top of
       390.0 x 573.2 um after the first placement. Our count at the busiest
       cut is now 2,387 wires, about 60% of the tracks.
     - global route of the top with the partition abstracts, overflow per
       layer in the spine (planned)
   * - B3
     - The proposal leg (regfile clock to output with its 10% derate, a
       24-bit increment, 250 um of wire) closes with about 12 ps to spare at
       SS.
     - medium
     - TU data goes only to the order buffer beside it, and decisions are
       taken there. The first placement of the top showed the
       decide-and-release path as the tighter leg, about 1.7 ns short before
       repair, and the spare cycle went to it as the release register.
     - placed timing at SS of the dispatch leg and the decide-and-release
       paths (planned)
   * - B4
     - The top's own units (stations, order buffer, page table, write-back
       records, port and repeater buffers, regfile hold buffers) count to
       about 45,000 cells against 30,000 planned.
     - medium
     - The ceiling of 60,000 synthesized cells stays. The first synthesis
       sets the planned size, and hold buffers count against their 7%
       budget. The first synthesis gave about 75,000 to 90,000 cells for the
       top's own logic, most of it in the order buffer, which is being
       reduced. The planned size is corrected to that figure, and the
       ceiling is not met yet and is listed as a miss.
     - first synthesis of both levels (done), placement, clock tree and
       hold repair of ``tpf_top`` (planned)
   * - B5
     - 14 mW of SRAM in an 88 x 84 um row (1.9 W/mm2), fed from one point a
       bump, uses up the top's whole share of the static drop.
     - medium
     - The drop is split 0.5% to the partition and 2.0% to the top, the IR
       analysis feeds from points along the straps under each bump pad, and
       bumps lie over every SRAM row.
     - sign-off IR at both levels with 3.5 mW per SRAM and the workload's
       activity (planned)


Second round
============

All six cases held for the plan as it then stood, and the fixes below are
in the RTL. The table after them says where each is handled.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Page P is in INSTALL and its next install goes to bank 3, while many
       cores keep hitting one line there. The line's set stays busy, the
       bank's queue never falls below half, and the install never goes. P
       stays in INSTALL, later notices wait, and ``tlb_ready`` stays low
       while the traffic lasts.
     - high
     - Once the install has waited 16 cycles, events to its bank stop, and
       events leave three order-buffer entries free, until it has gone
       (rule 6).
     - ``+test=review``
   * - S2
     - Lines A, B, C hold SAs 100, 101, 102, and the stream's TU entry is
       displaced between passes. A's TU miss gives a fresh proposal, which
       differs from 100 and costs A its confidence. On the next pass A moves,
       B's proposal no longer matches, and the damage runs down the stream.
     - high
     - A TU miss with a PS hit keeps the SA and confidence, rewrites the
       reverse entry and predicts. A fresh SA is taken only when the PS
       lookup misses too.
     - ``+test=review``
   * - S3
     - D is inserted at SA 101 while B still holds 101. When B later moves,
       its invalidate of 101 deletes D's live reverse entry, and D's
       confirms write no SP entry, so the prefetch of D is lost for as long
       as D stays mapped. SP replacement and false partial-tag matches have
       the same lasting effect.
     - medium
     - The rows that leave a PS entry unchanged (TU miss with a PS hit,
       confirm at confidence 3) rewrite its reverse entry. A confirm that
       raises the confidence cannot, because that would be a fourth SRAM
       access, so the entry comes back at the latest on the third confirm.
     - ``+test=review``
   * - S4
     - Memory holds SA 100 for line L. L's PS entry is replaced, then L is
       learned again at 700. At eviction the remove returns 700, but the
       lost mask keeps memory's 100, and the next fill puts L back at 100
       over the reverse entry of the line that now owns it.
     - high
     - Each record is chosen by its remove. A hit writes the returned
       record and a miss keeps memory's, which is read back whenever any
       remove of the page missed. No lost marks are kept.
     - ``+test=metadata``
   * - S5
     - Page P is written back early to make room in a full table, and its
       lines are trained again while the TLB still holds it. Its eviction
       finds P absent and is ignored, so the new mappings never reach
       memory and the next fill loads the old ones.
     - medium
     - The eviction of an absent page allocates an entry, dispatches the 64
       removes, reads memory back and merges the results.
     - ``+test=metadata``
   * - S6
     - L misses in set 5, and a second lookup of L waits for the set. L's
       write-back reaches the bank with an SP write that wins the SRAM port.
       The set is freed on arrival, so the waiting lookup reads the old row,
       misses and inserts L a second time, leaving two PS entries and two
       reverse entries.
     - high
     - A set stays busy until its release operation has been performed, a
       write having won the SRAM port (rule 2). In the split release queues
       a PS write pops only when it wins the port.
     - ``+test=review``, both models

.. list-table:: Handling of the second round in the design as built
   :header-rows: 1
   :widths: 5 12 83

   * - ID
     - Status
     - Where
   * - S1
     - fixed
     - bounded wait of the metadata lane in the dispatcher (``tpf_dispatch``)
   * - S2
     - fixed
     - decision rows of the order buffer (``tpf_ob_decide``)
   * - S3
     - fixed
     - decision rows of the order buffer (``tpf_ob_decide``)
   * - S4
     - fixed
     - read-back rule of the metadata engine (``tpf_md_engine``). The
       testbench's reference model predates the rule and still expects no
       read-back for a page without lost lines, so four runs report the
       read-back and are listed as pending.
   * - S5
     - fixed
     - eviction of an absent page in the metadata engine (``tpf_md_engine``)
   * - S6
     - fixed
     - busy bits and PS release queue of the bank (``map_bank_filter``,
       ``map_bank_release_queue``)
