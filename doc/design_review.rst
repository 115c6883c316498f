=============
Design review
=============

Each finding below is a failing case that was worked step by step, with the
fix that followed. The first two rounds went through the architecture plan
before design work, and the third through the specification and the interface
specification of the changed architecture. High severity means a wrong result,
lost function or a missed target, and medium means a bounded cost or a risk to
a margin. Runs written as ``+test=NAME`` are runs of the top-level testbench
(``tb/runs.txt``). The pipeline model is the Murphi model of the bank and the
order buffer, and the protocol model the one of the map protocol, both in
``model/`` (the specification, section Model checking). Runs marked planned
belong to the flow and do not exist yet.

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
     - global route of the top with the partition abstracts (runs 10 and
       14): congestion summed over the die fell from 445,696 to 24 after the
       order buffer lost its region, and the 24 are over adjusted capacity
       with free tracks; the top then routed with no violation. The split by
       layer is over the whole die, not the spine alone; the spots left are
       in the spine at the regfile pin edges.
   * - B3
     - The proposal leg (regfile clock to output with its 10% derate, a
       24-bit increment, 250 um of wire) closes with about 12 ps to spare at
       SS.
     - medium
     - TU data goes only to the order buffer beside it, and decisions are
       taken there. The first placement of the top showed the
       decide-and-release path as the tighter leg, about 1.7 ns short before
       repair, and the spare cycle went to it as the release register.
     - routed timing at SS with extracted wires: the dispatch and release
       legs meet setup, so the spare cycle stays with the release register.
       The decision cycle does not: on the current layout (run 54) it misses
       by 16.3 ps in sign-off and 21.4 ps in the layout tool, in a loop of
       two cycles whose legs both miss, from the window through the go logic
       into the forward and count copies, and from those through the
       entries and the window mux back into the window. The order buffer is
       placed by field along the spine, so both legs cross it; placement
       regions for the loop did not close it (run records, runs 55 to 71).
       Open.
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
     - counts after synthesis and in the final databases (specification,
       section Sizes): partition 36,522 and 44,044, top 90,994 and 153,113
       with 7,542 hold buffers (2.87% of the cell area, run 54). The planned
       size of the top is corrected; its ceiling is missed.
   * - B5
     - 14 mW of SRAM in an 88 x 84 um row (1.9 W/mm2), fed from one point a
       bump, uses up the top's whole share of the static drop.
     - medium
     - The drop is split 0.5% to the partition and 2.0% to the top, the IR
       analysis feeds from points along the straps under each bump pad, and
       bumps lie over every SRAM row.
     - sign-off IR at both levels with 3.5 mW per SRAM and the workload's
       activity, fed at points along the M9 straps under each bump pad (the
       top's configuration lists them). The partition passes within its 0.5%
       (run 29's whole sign-off run). The top passes at 1.87% on VDD and 1.95%
       on VSS (run 54, 463.6 mW, each partition at its own run's 43.17 mW),
       worst at the TU regfiles, which take their current from M4 stripes and
       need M5 straps and an M7 pair of their own (specification, section IR
       drop). This closes the top's share.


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
     - read-back rule of the metadata engine (``tpf_md_engine``), which the
       testbench's reference model follows in ``+test=metadata`` and
       ``+test=evict_fill``
   * - S5
     - fixed
     - eviction of an absent page in the metadata engine (``tpf_md_engine``)
   * - S6
     - fixed
     - busy bits and PS release queue of the bank (``map_bank_filter``,
       ``map_bank_release_queue``)


Review of the changed architecture
==================================

The third round read only the specification and the interface
specification, after the release register, the split release queues and
the read-back rule had been added. Its 13 cases are below. It also
rechecked the 11-cycle latency edge by edge, TU forwarding against the
write-queue search, deadlock freedom, the average load, the fill-lane
mapping, the notice cases, both reset lengths, the spine cut, the hold and
IR figures and the mesh legs, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - C1
     - An SP write and a younger SP invalidate of one SP set pop from the SP
       queue in the same cycle. The invalidate's clear is taken from the
       filter flip-flops before the write has set its way, so the reverse
       entry that sequential order removes survives, and a later lookup
       prefetches a line that no longer holds the SA. In the other order the
       clear can remove the entry just written.
     - high
     - The partition's release queue applies operations of one SP set in
       queue order, so the second pop of a cycle sees the first one's valid
       bit, partial tag and tree update.
     - tested in the partition bench
   * - C2
     - The lane buses were defined by origin (lane 0 for event port 0,
       lane 1 for port 1, lane 2 for the metadata lane), while the banks
       take lane order as age order. A remove released beside the next
       cycle's port-0 event would be queued behind it, and two port-0
       entries released together would both need lane 0.
     - medium
     - Documentation. The lanes of a cycle are in sequence order, lane k
       of the release bus being the k-th oldest entry released, whatever its
       origin. The order buffer already filled its lanes from its head, and
       the dispatcher sends only its head row, with the metadata operation
       last.
     - existing runs, none aimed at it
   * - C3
     - The top's outputs are not budgeted against clock insertion delay.
       From the ``clk`` pin edge, after the 25 ps uncertainty, the external
       delay and 67 ps clock to output, the register's insertion delay and
       wire get 497 ps on ``ev0_ready`` and ``ev1_ready``, 457 ps on
       ``pf*``, 407 ps on ``md_*``, 367 ps on ``mesh_out`` and 317 ps on
       ``tlb_ready``. At the 640 ps insertion limit, ``mesh_out`` from MS2
       fails by about 330 ps.
     - medium
     - Open for the top's clock tree. The output registers and MS2 must be
       clocked early from the trunk, within the 120 ps skew target, which
       puts the working insertion limit near 430 ps.
     - placed timing of the top at SS after its clock tree (planned)
   * - C4
     - The partition's port budgets left out the 25 ps setup uncertainty
       (69 ps in and 44 ps out, not 94 and 69). Counted from the ``clk``
       pin, an output register also launches one partition insertion delay
       late, about 100 ps, so every output would fail the partition's
       sign-off after its clock tree.
     - medium
     - The partition's constraints take their port delays against the
       registers' mean clock arrival after the tree, which removes the
       insertion-delay term, and the figures are corrected (the
       specification, section Partition port budgets). The minimum input
       delay is derived in the flow and stays open until the partition's
       sign-off passes.
     - partition sign-off after its clock tree (open)
   * - C5
     - Splitting the release queue raised the partition to about 36,600
       cells, about 7,375 um2 placed, or 66% of the room beside the SRAMs
       before clock tree and hold repair against a 62% target. The block
       comes to about 368,000 to 383,000 cells.
     - medium
     - Open. The outline grows with the cell count and is re-derived by
       the flow (about 140.0 x 131.2 um at 62%). Eight banks stay, because
       four would carry only one event a cycle.
     - next placement of the partition (planned)
   * - C6
     - ``hresetn`` asserted just after the AHB side raises an
       ``MD_COMMIT`` or ``CTRL`` request. Read from the specification, the
       reset clears the data that the ``clk`` side samples while it may
       still be sampling it, so ``md_base`` could take zero or a mix of
       old and new bits.
     - medium
     - Not a fault in the design as built. The ``clk`` side samples the
       request payload register (``req_data`` in ``tpf_ahb_slave``), which
       is loaded only when the request is raised and has no reset, so
       ``hresetn`` leaves it alone. The staging words that ``hresetn``
       clears are copied into it at the raise and never read by the
       ``clk`` side. A cut commit leaves the old or the whole staged value,
       and the text now says so.
     - ``+test=reset_fabric``, which cuts accesses in flight
   * - C7
     - A master reset by the same ``hresetn`` starts a transfer at the
       first edge after the release, while the synchronized reset holds the
       slave for two more edges. The transfer is answered OKAY without
       having been performed.
     - medium
     - ``hresetn`` is released in step with ``hclk`` and used by the slave
       directly. ``ahb_hreadyout`` is low in every cycle of the reset, and
       a transfer at the first edge after the release is taken and
       answered. The slave's registered ready (``ready_q``) still resets
       low, which holds ``ahb_hreadyout`` low for that first edge, and it
       must reset high for this to hold.
     - ``+test=reset_fabric``
   * - C8
     - The release information to the metadata engine and the release
       count to the dispatcher appeared to be loaded in cycle 5 with their
       receivers 230 to 290 um away in the south band.
     - medium
     - No change. The RTL loads both into the release register at the
       order buffer (``relmd_*`` and ``ob_release_count`` in
       ``tpf_order_buffer``). They cross to the south band in cycle 6,
       where the engine's remove queue and page table and the dispatcher's
       count of free entries take them at the end of the cycle. The
       pipeline table now shows this.
     - ``+test=metadata``, placed timing of the top (planned)
   * - C9
     - Events on one line or one PS set. The set takes one lookup every six
       cycles, eight waiting lookups fill the bank's dispatch credits, and
       the in-order event queue then holds the whole block to two events
       every six cycles. A single stream at two events a cycle also fills
       its regfile's TU write queue.
     - medium
     - The bound is stated in the specification, section Throughput. A TU
       write that replaces a queued write of the same index is being added
       to the write queue.
     - ``+test=review`` (hot lines), which checks results and not the rate
   * - C10
     - The prefetch filter text, read literally, drops both of two equal
       lines at the head, which gives no prefetch.
     - low
     - Wording fixed. The younger of two equal head lines is dropped, as
       ``tpf_prefetch_queue`` does.
     - text only
   * - C11
     - The partition step of 135.77 um is not a whole number of M4 pitches
       (48 nm), and the outline is off the row (0.27 um) and site
       (0.054 um) grids.
     - low
     - Open. The flow snaps the step and the outline to the grids, for
       example a step of 135.744 um with 9.944 um channels.
     - next placement of the top (planned)
   * - C12
     - An install with an invalid record leaves its line unmapped, so the
       remove of every untrained line misses, and nearly every write-back
       reads its page back first.
     - low
     - Accepted. An eviction moves 14 beats instead of 7 and waits one
       more memory round trip. A mask of valid fill records per resident
       page would avoid most read-backs, but it costs 2,048 flip-flops in a
       top that is already over its cell ceiling.
     - ``+test=metadata``
   * - C13
     - The metadata region is not given as an integration rule: its size
       and wrap, its content before ``md_enable``, the alignment of
       ``md_base`` and the reserved bit 24 of records kept from memory.
     - low
     - Rules added to the interface specification, section Integration
       rules, and to the integration notes, section Metadata region.
     - rule for the chip, no run
