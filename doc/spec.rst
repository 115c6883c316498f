===========================
Keakiwood-TPF specification
===========================

Keakiwood-TPF is the temporal prefetcher of one LLC slice, built in ASAP7 for
a 1.1 GHz clock (period 909 ps). It watches the slice's access events, learns
for each load stream the order in which physical lines are touched, and
prefetches the line that came after the current one the last time. Every line
of a stream is given a structural address (SA), so that a stream scattered
over physical memory becomes a run of consecutive SAs. A trigger line is
mapped to its SA, and the line that owns the next SA is prefetched.

Two maps hold the mappings. The PS map takes a physical line to its SA and is
hashed by line. The SP map takes an SA back to its line and is hashed by SA.
Both are spread over eight map banks, each a hardened partition (``map_bank``,
instances ``u_bank0`` to ``u_bank7``) with four ``fakeram_256x128`` SRAMs. The
top level (``tpf_top``) holds the training unit, the dispatcher, the order
buffer, the metadata engine, the prefetch queue, the AHB-Lite registers and
two stations of the mesh bus. When the TLB evicts a page, the metadata engine
writes the page's 64 mappings to memory, and when the page is filled again it
loads them back.

The ports and registers are specified in the interface specification. The
sizes in section Sizes and margins are those of the first synthesis and the
first placement, which replaced the estimates of the architecture plan.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Unit
     - Module
     - Place
     - Work
   * - Event queue and dispatcher
     - ``tpf_dispatch``
     - south band
     - takes events from both ports, numbers them and sends them over three
       broadcast lanes to the banks
   * - Training unit (TU)
     - ``tpf_training_unit``, ``tu_regfile``
     - spine centre
     - last line and its SA for each stream, in four ``fakeregfile_128x64``
   * - Order buffer
     - ``tpf_order_buffer``
     - spine centre
     - collects lookup results, decides and releases in sequence order
   * - Map bank
     - ``map_bank``, ``map_way_sram``
     - partition
     - one slice of both maps, dispatch buffer, PS and SP release queues,
       filter flip-flops, page fill buffers
   * - Metadata engine
     - ``tpf_md_engine``
     - south band
     - TLB notices, resident-page table, page fill, read-back and
       write-back
   * - Prefetch queue
     - ``tpf_prefetch_queue``
     - south band
     - duplicate filter, queue and the two prefetch ports
   * - Configuration
     - ``tpf_ahb_config``
     - north band
     - AHB-Lite slave on ``hclk``, configuration and counters on ``clk``
   * - Mesh stations
     - ``tpf_mesh_station`` (``u_ms1``, ``u_ms2``)
     - spine
     - two register stages of the 576-bit mesh bus

Every SRAM sits behind a wrapper (``map_way_sram``, ``tu_regfile``), and
every synchronizer behind ``tpf_sync`` or ``tpf_reset_sync``. Clock gates are
inserted by synthesis from register enables (section Clocks).


Formats
=======

A physical line is 34 bits (a 40-bit address and 64-byte lines). A page is
4 KB, so it holds 64 lines, and its 28-bit number is ``line[33:6]``
(``line_page``), with the line's index in the page in ``line[5:0]``
(``line_index``). An SA is 24 bits, and SA arithmetic wraps at 2^24.

An access event is 64 bits, ``{kind[1:0], core[4:0], pc[22:0], line[33:0]}``,
and the fields are taken apart by ``event_kind``, ``event_core``,
``event_pc`` and ``event_line``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Kind
     - Code
     - Effect
   * - ACCESS
     - 0
     - trains the stream and predicts
   * - TRAIN
     - 1
     - trains the stream and never predicts
   * - PREDICT
     - 2
     - predicts from the PS map, changes nothing
   * - IGNORE
     - 3
     - taken and counted, then dropped before dispatch

A mapping record in memory is 28 bits: valid in bit 27, the confidence in bits
26:25, a reserved bit 24 and the SA in bits 23:0. Bit 24 is ignored when read
and is 0 in every record the block forms. A record that a write-back keeps
from memory is written as it was read, bit 24 included. A page's 64 records
pack into 1792 bits, exactly seven 256-bit beats. Record k sits at bits
``[28k +: 28]`` of the page and beat j carries bits ``[256j +: 256]``. Page
P's records start at byte address ``md_base + P * 256``, taken modulo 2^40.

.. list-table:: Memory rows
   :header-rows: 1
   :widths: 26 22 52

   * - Memory
     - Row address
     - Content
   * - map way SRAM, PS row
     - ``{0, ps_set(line)}``
     - ``{line[33:0], sa[23:0], conf[1:0]}`` in bits 59:0, the rest 0
   * - map way SRAM, SP row
     - ``{1, sp_set(sa)}``
     - ``{sa[23:0], line[33:0]}`` in bits 57:0, the rest 0
   * - TU regfile ``index[1:0]``
     - ``index[8:2]``
     - ``{tag[5:0], last_line[33:0], next_sa[23:0]}``, where ``next_sa`` is
       the last SA + 1, the stream's next proposal

Each map bank has four ways, one SRAM each, and one entry a row. The valid
bits of every map and TU entry, the replacement state of both maps (a 3-bit
tree per set) and an 8-bit partial tag of every SP way are kept in
flip-flops. A reset therefore empties every table at once, and no SRAM needs
an initialising sweep.


Hashes
======

The hash functions are defined once, in ``tpf_pkg``, and the reference model
uses the same functions.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Function
     - Value
     - Use
   * - ``tu_index``
     - ``pc[8:0] ^ pc[17:9] ^ {pc[22:18], core[3:0]}``
     - 9-bit TU index of a stream
   * - ``tu_tag``
     - ``pc[14:9] ^ pc[22:17] ^ {core[4], core[4:0]}``
     - 6-bit TU tag, so one PC on two cores makes two streams
   * - ``ps_bank``
     - ``line[2:0] ^ line[8:6]``
     - PS bank, which puts exactly eight lines of every page in each bank
   * - ``ps_set``
     - ``line[15:9] ^ line[22:16] ^ line[29:23] ^ {line[33:30], line[5:3]}``
     - 7-bit PS set, with ``line[5:3]`` unfolded so that the eight lines of
       a page in one bank take eight different sets
   * - ``sp_bank``
     - ``sa[2:0] ^ sa[10:8] ^ sa[18:16]``
     - SP bank
   * - ``sp_set``
     - ``sa[9:3] ^ sa[16:10] ^ sa[23:17]``
     - 7-bit SP set
   * - ``sp_ptag``
     - ``sa[23:16] ^ {sa[6:3], sa[13:10]}``
     - 8-bit partial tag of an SP way

Two streams with the same index and tag alias, which costs accuracy and
nothing else. Because ``sp_bank`` folds in ``sa[2:0]``, the successor of an
SA is usually held in another bank than the SA itself.

Every set of both maps has a 3-bit replacement tree. Bit 0 picks the half (1
for ways 2 and 3), bit 1 the way within ways 0 and 1, and bit 2 the way
within ways 2 and 3 (1 for the odd way). A hit or a write in a way touches
the tree, pointing bit 0 and the bit of the way's own half away from that
way. Every tree is 0 after reset.


Training and prediction
=======================

For an event of stream S on line L, the TU gives the last line P of S and
P's SA, written s_P, when S hits (valid entry, equal tag). On a TU hit the
proposal for L is s_P + 1. The PS lookup of L gives L's SA and confidence on
a hit, and on a miss a victim way (the first invalid way, else the tree's
choice) with the victim's line and SA when it is valid. The order buffer then
decides by the table below, whose rows are tried from the top. A fresh SA
from the stream allocator is used only when both the TU and the PS lookup
miss. The allocator starts at 0 after reset and advances by 256
(``STREAM_STEP``) at each use, so new streams start 256 SAs apart.

.. list-table:: Decision for ACCESS and TRAIN events
   :header-rows: 1
   :widths: 24 22 28 10 16

   * - Case
     - PS operation
     - SP operations, in order
     - Predicts
     - TU write
   * - TU hit, L equal to P
     - free
     - lookup sa+1 if PS hit
     - if PS hit
     - none
   * - TU miss, PS hit
     - free
     - write sa to L, lookup sa+1
     - yes
     - (L, sa)
   * - PS hit, sa equal to the proposal, confidence below 3
     - write with confidence + 1
     - lookup sa+1
     - yes
     - (L, sa)
   * - PS hit, sa equal to the proposal, confidence 3
     - free
     - write sa to L, lookup sa+1
     - yes
     - (L, sa)
   * - PS hit, sa differs, confidence above 0
     - write with confidence - 1
     - lookup sa+1
     - yes
     - (L, sa)
   * - PS hit, sa differs, confidence 0
     - write (proposal, 1) into the hit way
     - invalidate sa, write proposal to L
     - no
     - (L, proposal)
   * - PS miss
     - write (proposal, 1) into the victim way
     - invalidate the victim's SA if it was valid, write proposal to L
     - no
     - (L, proposal)

A "free" PS operation releases the set without an SRAM write. The SP lookup
of a row is sent only when the row predicts, ``cfg_pf_enable`` is set and the
kind is ACCESS. A PREDICT event trains nothing and writes no TU entry. Its PS
operation is always free, and on a PS hit (with ``cfg_pf_enable`` set) it
sends the SP lookup of sa+1. The TU write stores ``{tag, L, final SA}`` and
sets the entry valid, where the final SA is the one L holds after the
decision. The next line of the stream is therefore trained against the SA
that L really has.

An SP write chooses its way from the filter flip-flops (the first invalid way
of ``sp_set(sa)``, else the tree's choice), writes ``{sa, line}`` without
reading the SRAM, stores ``sp_ptag(sa)`` and clears every other valid way of
the set with the same partial tag. An SP invalidate clears every valid way of
``sp_set(sa)`` whose partial tag equals ``sp_ptag(sa)`` and touches no SRAM.
A false partial-tag match can only drop an unrelated reverse entry, which
costs a prefetch and never leaves a stale one. An SP lookup reads the set and
hits on a valid way with an equal SA, and a hit sends the stored line to the
prefetch queue.

A reverse entry can be lost to SP replacement, to a false partial-tag match
or to the move of another line. The two rows that keep a PS entry as it is
rewrite its reverse entry, so a lost one comes back the next time the line is
met without a TU entry or confirmed at confidence 3. The confirm rows that
write the PS entry cannot also write SP, because that would be a fourth SRAM
access.

As an example, take a stream that touches lines A, B and C, and whose TU
entry is replaced by other streams before each pass. On the first pass A
misses in the TU and in the PS map, takes a fresh SA (0x000100, say) with
confidence 1, and the SP map gets 0x000100 to A. B hits in the TU with P = A,
misses in the PS map and goes to 0x000101, and C goes to 0x000102. On the
second pass A misses in the TU but hits in the PS map. It keeps 0x000100,
rewrites its SP entry and looks up 0x000101, which prefetches B. B's proposal
is 0x000101, equal to its SA, so its confidence rises to 2 and it prefetches
C.

Installs and removes come from the metadata engine and carry no stream.

.. list-table:: Decision for installs and removes
   :header-rows: 1
   :widths: 30 26 26 18

   * - Operation and PS result
     - PS operation
     - SP operations, in order
     - Record to the metadata engine
   * - INSTALL, PS hit
     - free
     - none
     - none
   * - INSTALL, PS miss, record valid
     - write (record SA, record confidence) into the victim way
     - invalidate the victim's SA if it was valid, write record SA to L
     - none
   * - INSTALL, PS miss, record invalid
     - free
     - none
     - none
   * - REMOVE, PS hit
     - clear the hit way's valid bit, no SRAM write
     - invalidate sa
     - record ``{1, conf, 0, sa}``
   * - REMOVE, PS miss
     - free
     - none
     - none, with the miss flagged

Every released install and remove is reported to the metadata engine with
its line and PS hit. A line that an event or an install pushes out of the PS
map is not reported. The metadata engine finds such lines at write-back,
because their removes miss (section Metadata engine).


Pipeline
========

The table follows one event that meets no full queue and no busy set. Cycle n
ends at the clock edge that loads the named register, and the event is taken
at the edge that ends cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Cycle
     - Work
     - Register loaded
   * - 0
     - event taken at the south edge
     - event queue row
   * - 1
     - dispatch decision, dispatch leg up the spine
     - bank dispatch port register, order-buffer entry
   * - 2
     - bank arbiter, busy-set check, SRAM address, TU read choice
     - SRAM input latch, TU regfile address
   * - 3
     - SRAM read, four-way compare, victim choice, TU hit check
     - bank result port register, TU answer register
   * - 4
     - result leg to the spine centre, TU answer to the entries
     - PS part and TU part of the order-buffer entry
   * - 5
     - decision of up to three head entries
     - release register at the order buffer, which also holds the release
       information for the metadata engine and the release count for the
       dispatcher
   * - 6
     - release leg along the spine, the same register's release
       information and count to the south band, TU write and forwarding
     - bank release port register, the metadata engine's remove queue and
       page table, the dispatcher's count of free order-buffer entries, TU
       write queue, TU part of younger entries
   * - 7
     - SP lookup takes the SRAM port
     - SRAM input latch
   * - 8
     - SRAM read, compare
     - bank prefetch port register
   * - 9
     - prefetch leg to the south band
     - prefetch queue port register
   * - 10
     - duplicate filter, queue bypass
     - ``pf0`` or ``pf1`` output register

The receiver takes the prefetch at the edge that ends cycle 11, so trigger to
prefetch is 11 cycles, which is the limit in the requirements. The figure is
counted in clock edges from the edge at which the event is taken to the edge
at which the prefetch is taken, with ``pf0_ready`` and ``pf1_ready`` held
high. It holds for every uncontended trigger, including two events of one
stream taken in one cycle or in consecutive cycles, because no event waits
for an older one of its stream (rule 5). A second TU read of one regfile in a
cycle delays the TU data by a cycle, which the order buffer does not need
until cycle 5.

The TU answer (hit, L == P and the proposal) is held for a cycle in an
answer register of each regfile before it reaches the entries, because the
32 entries are spread over some 400 um of the spine and the answer would
otherwise cross that distance in the cycle of the regfile read. The entry
counts its TU part as present at the edge of the answer, so its ready bit is
not delayed. Only the decision window takes an answer in the cycle it is
read, and in the next cycle it takes it from the answer register, while the
entry's own TU fields are still loading. This keeps the second read of a
regfile in time for the decision of a same-cycle pair of one stream.

Cycle 6 is the spare cycle of the architecture plan. We gave it to the
release leg, because the first placement of the top showed the decision
with its 250 um leg into the banks as the tighter of the two long legs
(section Partition port budgets). The SP lookup reaches the SRAM in cycle 7
only because the bank takes SP lookups ahead of its PS work (rule 4).

Throughput
----------

Each bank does at most one SRAM operation a cycle. An event needs at most
three SRAM accesses (PS lookup, PS write or SP write, SP lookup) and one SP
invalidate, which works on the filter flip-flops beside the SRAM access of
its cycle. Eight banks therefore carry two events a cycle at no more than 75%
SRAM occupancy, and the requirements' figure of one event a cycle per four
banks has the rest as room for hashing imbalance and page traffic.

In practice the order buffer binds before the banks do. Every request holds
an entry from its dispatch until the dispatcher has counted its release, and
entries are released in sequence order, so each one waits for the slowest
lookup ahead of it. By Little's law the buffer carries about 32 / (L + 2)
requests a cycle, where L is the time from dispatch to release and the two
cycles are the release count's way back to the dispatcher. L is at least 4.
Two events a cycle and the page traffic of the workload run (0.32 installs
and removes a cycle) need L below about 11.8 cycles. The time a PS lookup
waits in its bank goes straight into L, which is why a bank's writes give
way to its PS lookups (section Map bank). The workload run takes 1.7762
events a cycle (0.888 per four banks), against the limit of 0.99, and
1.8020 on the mean of eight seeds. What remains is mostly page traffic
(1.9541 events a cycle without notices, on the mean), busy sets and the size
of the order buffer. The run record of the top's throughput gives the
measurement, made with ``make tb-probe``, and the attempts.

The workload run has 96 streams on distinct TU indices over 160 pages drawn
from 4,096 consecutive ones. Each stream replays a sequence of 8 to 48
random lines of those pages, and at its end replays it again with
probability 0.75 or draws a new one. Each port takes an event of a random
stream in every cycle (90% ACCESS, 4% TRAIN, 4% PREDICT and 2% IGNORE).
Every 200 cycles, while fewer than two notices wait, the TLB port gets a
fill or an eviction, at even odds, of a random one of the pages. The
prefetch ports are always ready and memory answers within a few cycles. The
figure is the events taken a cycle over 10,000 cycles after 3,000 of
warm-up, and without notices over 3,000 cycles after 1,000 from a reset. It
is given for seed 1, and ``make tb-probe-seeds`` gives the mean of seeds 1
to 8, since one seed's figure moves by about 0.02 between designs that
change nothing on average.

The 75% figure assumes events spread over the PS sets. Because a PS set takes
one lookup at a time (rule 2), events on one line, or on one set, are bound
to one lookup every seven cycles. The lookup issues in cycle 2, and its
release reaches the bank's release port register at the end of cycle 6 and
the head registers of its queue at the end of cycle 7. The free is performed
in cycle 8, the registered busy bit clears at that edge, and the next lookup
of the set issues in cycle 9. A release that writes the set takes a cycle
more when an SP lookup holds the port in cycle 8. The waiting lookups fill
the bank's eight dispatch credits, and then the event queue stops, since its
rows leave in order. When port 0 carries one hot line in every cycle (a line
that many cores miss on at once, say) and port 1 carries other lines, the
whole block falls to one row, two events, every seven cycles until the
lookups of that line have drained. A burst of 16 such rows takes about 112
cycles instead of 16.

A single stream offered on both ports in every cycle writes its TU entry
twice a cycle. The two writes of one index in a cycle take one place in the
write queue, and a write that finds its row already queued replaces it, so
the queue does not fill. The release check counts one place for each TU
index of the cycle, without the replacement (rule 3).

The release check counts what an entry may send before its SA compare is
known. A training event with a PS hit at confidence 0 counts the SP
invalidate and SP write of a move and the SP lookup of a confirm, and a
training event with a PS hit counts an SP write at its SA when its TU view
misses. An entry can therefore wait for room that it does not use. An exact
count was measured to gain about 1% on seed 1 of the workload run and
nothing on the mean of eight seeds.


Ordering rules
==============

Decisions are taken in one place, in sequence order, so an event whose stream
has an older event in flight needs no wait. The rules below keep that order
at every point where requests meet, and the testbench and the models cite
them by number.

1. **Sequence order.** The dispatcher numbers requests in the order the
   events were taken, by cycle and port 0 before port 1 within a cycle, with
   the metadata lane's operation after the events of its cycle. The sequence
   number is the order-buffer index (5 bits, wrapping). The dispatch lanes of
   a cycle are in sequence order, because the dispatcher sends only the head
   row of its queue, port 0 on lane 0 and port 1 on lane 1, and the metadata
   operation on lane 2. A row's port-1 event
   never goes ahead of its port-0 event, and a row leaves the queue only when
   both its events have gone. An event of kind IGNORE is dropped when it is
   taken, so it has no slot and no sequence number.

2. **Busy set.** A PS set is busy from the cycle its lookup (event, install
   or remove) is issued to the SRAM until its release operation has been
   performed, that is, until a write has won the SRAM port or a free or clear
   has been applied to the valid bits. A lookup of a busy set waits, and
   lookups of other sets may pass it. There is no forwarding, so a set has one
   decision in flight at a time.

3. **In-order release.** The order buffer (32 entries) decides and releases
   entries strictly in sequence order, up to three a cycle, once an entry has
   its PS result and, for a training event, its TU data. Release stops at the
   first entry that is not ready, whose operations might bring one bank more
   than four operations in the cycle or exceed a bank's release credits (16
   each), or whose TU write might find no room in its regfile's write queue.
   The check counts what an entry may send before its SA compare is known,
   and credits are then taken back for what was not sent. Lane k
   of the release register carries the k-th oldest entry released in the
   cycle, whatever its origin, so a remove may be on lane 0 and the event
   after it on lane 1. All of an entry's map operations leave at its release,
   in the order PS operation, SP invalidate, SP write, SP lookup. The release
   is decided into the release register in cycle 5, and in cycle 6 it crosses
   to the banks, writes the TU and is forwarded. Release credits and the
   stream allocator count it in cycle 5.

4. **In-order banks.** A bank keeps its released PS operations and its
   released SP operations in two queues, each in the order they leave the
   order buffer (lane 0, the oldest, first, and within a lane PS operation, SP
   invalidate, SP write, SP lookup). PS operations act only on the PS map and
   SP operations only on the SP map, so the two queues need no order between
   them. SP operations of one SP set are performed in release order, and SP
   lookups keep their order among themselves. A lookup may pass an SP
   operation of another set, which cannot change its result. An SP lookup
   takes the SRAM port ahead of everything else. PS and SP writes take it
   ahead of PS lookups, except in the cycles given in section Map bank, in
   which they give way to a PS lookup. That cannot change a result, because a
   PS lookup never reads a set whose write is still queued (rule 2) and the
   SP map is apart. With rule 3, an SP invalidate or write therefore reaches
   its bank ahead of every younger SP lookup, wherever the move was decided.

5. **Training order.** TU writes and the stream allocator follow sequence
   order. When an entry with a TU write is released, every younger entry with
   the same TU index takes the written value as its TU part, including entries
   allocated in the same cycle. A younger entry of that index decided in the
   same cycle as the older, or in the next cycle while the older's write is
   still in the release register, is decided from the older's outcome. It hits
   when the tags are equal, P is the older's line and the proposal is the
   older's final SA + 1. No event waits for an older one of its stream. A
   forwarded value is final, and regfile data for that entry that arrives at
   the same edge or later is dropped, because it was read before the write
   reached the write queue. Each regfile has a write queue of four, which
   drains one write a cycle, and a TU read searches it, the youngest match
   winning.

6. **Metadata lane.** An install or remove is dispatched to a bank only
   while fewer than four of the bank's eight dispatch credits are in use and
   at least three order-buffer entries are free, so it never depends on the
   event lanes of its cycle. Once the offered operation has waited 16 cycles,
   no event is dispatched to its bank, and events leave three order-buffer
   entries free, until the operation has gone. The engine's offers enter a
   queue of two at the dispatcher, whose ready is a register, and the lane
   takes the operation at the head of that queue.

7. **Notices in order.** TLB notices are handled in the order they were
   taken. A notice for a page in FETCH, INSTALL, REMOVE or WRITE waits at the
   head of the notice queue until the page is RESIDENT or FREE.

8. **Page completion.** A page becomes RESIDENT when all 64 of its installs
   have been released, and FREE when ``md_bvalid`` acknowledges its write.
   A page's fill-buffer slot is free again when the page is RESIDENT.

9. **One memory request.** The metadata engine has one memory request open
   at a time, and a write request is made only when all seven beats are
   buffered.

10. **Clock gates in reset.** The clock gate of every register group that
    has a reset opens while its domain's reset is asserted, so a synchronous
    reset reaches gated valid bits. Synthesis gives this by itself, because
    the reset is part of such a register's enable.

Installs and removes use the same lanes as events, so a page's fill and
write-back are ordered with the events around them (rules 1 to 4).


Model checking
==============

Two Murphi models check the ordering rules at the smallest size at which
requests collide (``make model``, outside CI). The map protocol model holds
the rules as messages without timing, with the decision tables, the bank
queues, the page states and the read-back rule, and treats a message that
its receiver does not expect as an error. The bank pipeline model holds one
bank and the order buffer cycle by cycle, with the filter state, the
dispatch buffer, the PS and SP sides of the release queue, the TU regfile
with its write queue and forwarding, and the stream allocator. Both check
ownership (one decision in flight for a PS set), data (an SP lookup returns
only a line that owned its SA at the lookup's release, the maps equal a
sequential map when idle, and a write-back stores the removed record on a
hit and memory's on a miss), order (the PS operations of a bank in release
order, and likewise its SP operations) and deadlock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Model, with a fault switched in
     - Result
   * - map protocol
     - no error, 1,102,144 states
   * - map protocol, busy bit cleared when the write-back arrives
     - two decisions in flight for one PS set
   * - map protocol, release queue performed out of order
     - SP operations out of release order
   * - map protocol, lookups of one set issued in any order
     - deadlock
   * - map protocol, no read-back when a remove missed
     - write-back drops a record that memory held
   * - bank pipeline
     - no error, 17,663,125 states
   * - bank pipeline, busy bit cleared when the write-back arrives
     - two decisions in flight for one PS set
   * - bank pipeline, late TU read data overwrites a forwarded value
     - TU part differs from sequential order

Each fault run must fail, which shows that its property can fail. Each
counterexample is kept as an event sequence in ``tests/cases/`` for the
top-level testbench.

The models found two rules that had not been written down. First, a
write-back cannot rely on knowing which lines of its page were pushed out of
the PS map. An event dispatched before an eviction can push a line out after
the page has entered REMOVE but before that line's remove, so the remove
misses although nothing was lost while the page was resident. An earlier
engine marked lost lines, and it would have written an invalid record over
memory's valid one on this sequence. The engine now keeps no such marks and
reads memory back whenever any remove of the page missed, which settles the
case. Second, a TU value forwarded into an entry is final. Regfile data that
lands at the same edge as the forward, or later, was read before the TU
write reached the write queue and is dropped (rule 5).

The other faults confirm rules the design already had. The busy bit must
stay set until the release operation is performed (rule 2). Clearing it on
arrival fails as soon as a write-back is released in the same cycle as a
clear of another set in the same bank. The write-back waits behind the
clear, and in the cycle in which the clear and an SP invalidate pop, the
SRAM is unused and a waiting lookup of the busy set takes it. It reads the
set before the write, misses, and inserts the line a second time. Lookups of
one set must issue in age order for deadlock freedom, not only for fairness,
because a younger lookup that takes the set blocks the release of the older
entry it waits behind.

The models fix these choices:

* The release queues get the SRAM first. A lookup may use the SRAM only in a
  cycle in which neither queue has an SRAM operation to do, or in which the
  PS write at the head gives way to a lookup of a free set. The model leaves
  that choice free in every such cycle, which covers the bank's rule
  (section Map bank). SP writes give way in the bank too, which the model
  leaves out, because an SP write and a PS lookup touch different maps.
* A free or clear lets a lookup of its set issue in the cycle in which it is
  performed. The bank's busy bits are registered, so the model is one cycle
  more eager than the bank here.
* Each queue pops at most one entry a cycle in the model, and when both
  heads need the SRAM either may go first. The bank pops up to two entries
  of a queue, in queue order, and alternates the two writes.
* The TU write queue is searched in the cycle of the read address, including
  the write that drains at the end of that cycle. A write that enters the
  queue at the end of the read cycle is not seen, and forwarding covers it.
* Release credits are the queue's free space without the return delay of
  ``crd_rel``, and the dispatch buffer is as deep as the window, so neither
  stalls. In the protocol model the TU gives the sequential value at each
  decision, and forwarding is checked only in the pipeline model.

The models leave out timing in the protocol model and more than one PS bank
in the pipeline model, the metadata lane's half-full rule and its bounded
wait, the TRAIN kind, confidence 2 and 3, invalid install records, sequence
number wrap, the full depth of the order buffer and of the release credits,
the fill beats and slots, the table-full eviction, and reset. The pipeline
model also keeps two parts of the plan that the design has since changed.
It releases in cycle 5 without the release register and holds back an entry
whose TU index an older entry writes in the same cycle, where the design
decides it from the older's outcome. Its SP side never lets a lookup pass
an older SP operation, where the bank lets it pass operations of other SP
sets, which cannot change its result. The testbench covers these changes and
the parts left out.


Map bank
========

A bank takes the dispatch, release and fill lanes into port registers at its
spine edge, keeps the operations whose bank field equals its ``bank_id``, and
drives every output from a port register.

Lookups wait in a dispatch buffer of eight entries (``DSP_DEPTH``), in age
order, and up to three enter in a cycle. Released operations wait in two
queues, one for PS operations and one for SP operations, which share the
bank's 16 release credits (``REL_DEPTH``). Up to four operations enter in a
cycle. The two oldest entries of each queue are held in registers, so the
filter flip-flops are read from registers.

Each cycle one operation takes the SRAM port, in this order:

* an SP lookup, either one at the head of the SP queue or one arriving from
  the port register when no older lookup waits and no older SP operation of
  its set is queued
* a PS write or an SP write, the two taking turns when both wait, unless the
  writes give way this cycle
* the oldest buffered PS lookup whose set is not busy, which can be one
  arriving from the port register

The order buffer waits for PS lookups and never for a write, so the writes
give way to PS lookups in two cases. They hold back for one cycle after a
cycle in which a buffered lookup of a free set, or an arriving lookup, was
left without the port. They also give way in a cycle in which a lookup
arrives from the port register. Neither applies after a cycle in which a
buffered lookup waited for a busy set, since the write it needs may be in the
queue, nor while the two release queues hold 12 or more entries
(``WRITE_WATERMARK``), which keeps room in the 16 release credits. The choice
is made from three registers and the arrival flags, so the SRAM select and
the pops do not wait for the busy bits. A lookup whose set turns out busy in
a cycle in which the writes gave way leaves the port idle for that cycle.

A PS lookup gets the port only in a cycle in which the release queues claim
nothing, and each issued lookup returns a credit on ``crd_dsp``. An SP write
waits a cycle behind an SP lookup of its set, because the lookup's
replacement update lands at the end of the cycle in which the write would
choose its way. Frees, clears and SP invalidates need no SRAM and pop beside
the SRAM operation of their cycle. At most three entries leave the queues in
a cycle, and ``crd_rel`` reports them.

The PS lookup reads all four ways of row ``{0, set}`` and hits on a valid
way whose stored line equals the line. On a miss the victim is the first
invalid way, else the way the set's tree points at. The tree of the set is
touched on a hit and on every PS write. An install's lookup also returns the
record at position ``line[5:3]`` of its page fill buffer slot. The bank has
two slots of eight records. Fill beat j writes position j of its slot with
lane ``bank_id ^ fill_page`` of the beat, which holds page index
``{j, bank_id ^ page[2:0]}``, one of the eight lines of the page that
``ps_bank`` puts in this bank.

An SP lookup reads row ``{1, set}`` and hits on a valid way whose stored SA
equals the SA. An SP invalidate that pops in front of a lookup in the same
cycle clears its ways before the lookup compares.

As an example, take an event on line L that confirms its SA below
confidence 3. Its release carries a PS write of L with the raised confidence
to L's bank and an SP lookup of sa+1, usually to another bank. Say both go to
one bank, behind two older PS writes. The lookup still reads the SRAM in the
cycle after its port register is loaded, because no older lookup waits. The
three PS writes follow in the next free cycles, and L's set stays busy until
its own write has taken the port.


Metadata engine
===============

The metadata engine takes TLB notices into a queue of four and handles them
in order, one at a time. It keeps a resident-page table of 32 entries, each
with the page number and its state, in the order the entries were allocated.
``cfg_md_enable`` is checked when a notice leaves the head of the queue.
While it is clear, the notice is dropped and counted as ignored. A notice
that waits at the head for its page (rule 7) or for a fill slot is therefore
dropped if ``md_enable`` is cleared meanwhile.

.. list-table:: Page states
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning
   * - FREE
     - entry unused
   * - FETCH
     - reading the page's seven beats from memory and broadcasting eight fill
       beats to the banks
   * - INSTALL
     - offering 64 installs and waiting for their release
   * - RESIDENT
     - the page's mappings are in the maps
   * - REMOVE
     - offering 64 removes and collecting the records they return
   * - WRITE
     - reading memory's records back when they are needed, writing the seven
       beats and waiting for ``md_bvalid``

A fill notice for a page that is not in the table allocates an entry and a
fill-buffer slot (of two), and waits at the head while both slots are in use.
The engine reads the page's seven beats and broadcasts eight fill beats on
``fill_*`` in natural order. Beat j carries the records of page indices
``8j`` to ``8j+7``, with index ``8j+k`` in lane k, and ``fill_page`` gives
``page[2:0]`` so that each bank can pick its own lane. The engine then offers
the 64 installs of lines ``{page, index}`` on the metadata lane in index
order, and takes the next notice once the dispatcher has taken the last of
them into its queue. A fill
notice for a RESIDENT page is counted as ignored. A notice that finds the
table full first writes back the oldest RESIDENT page, as if it had been
evicted, and waits while no page is RESIDENT.

An evict notice for a RESIDENT page moves it to REMOVE and offers its 64
removes in index order. An evict notice for a page that is not in the table
allocates an entry and does the same, because the page may have been written
back early to make room and then trained again. An eviction is in hand until
``md_bvalid`` acknowledges its write, and the next notice is taken up only
then.

Each record of the write-back is chosen by its remove. A remove that hits
writes the record it returned, and a remove that misses keeps memory's
record. Memory's records are read back before the write whenever any of the
64 removes missed, or when the page was not in the table at its eviction. A
page whose removes all hit is written without a read-back. The engine keeps
no record of lines pushed out of the PS map, because a line that was pushed
out always misses its remove.

The read-back has a cost in memory bandwidth. An install with an invalid
record leaves its line unmapped, so any line of the page that was never
trained misses its remove, and nearly every write-back reads the page first.
An eviction then moves 14 beats of 256 bits (448 bytes) instead of seven,
and takes one more memory round trip while the engine holds its single
request. We accept this. A mask of the
valid fill records of each resident page would avoid most read-backs, but it
costs 2,048 flip-flops in a top that is already over its cell ceiling.

The returned records arrive in index order, up to three a cycle, through a
queue of eight that gives one a cycle. The engine holds back its remove
offers so that the removes not yet through this queue never exceed eight.
One page buffer holds the page for the fill, the collected records and the
read-back. A read-back beat keeps the returned record wherever its remove hit
and takes memory's record elsewhere, and the merged page is written with the
seven beats of one request.


Prefetch queue
==============

The prefetch queue takes the banks' predicted lines from its port registers,
up to eight a cycle, in bank order (bank 0 first), into a queue of 16
entries. A line that finds the queue full is dropped and counted. Nothing is
compared when a line enters.

The two oldest lines are examined at the head each cycle. A line equal to one
of the last 16 lines issued is dropped there without a count, and so is the
younger of the two when both are equal. Any other line goes to a free output
register, port 0 first when both are free. A line is issued when it is loaded
into an output register. A line that meets an empty queue is examined and can
reach an output register in the same cycle. An output register holds its line
with ``pfN_valid`` high until ``pfN_ready``.

Note that a line may therefore sit in the queue twice. The second copy is
dropped at the head when the first has been issued within the last 16 lines.


Configuration
=============

The configuration registers exist once, in the ``clk`` domain, and reset
with ``rst_n``, so prediction and the metadata engine come up disabled. Every
AHB-Lite access to a ``clk``-domain register crosses by a four-phase request
and acknowledge handshake through ``tpf_sync`` on both sides, and each
request gets exactly one answer. The 40-bit ``md_base`` is written into a
staging register on the ``hclk`` side and committed in one handshake, so the
main domain never sees half of it. The ``clk`` side reads a request's data
from the request payload register, which is loaded from the staging register
or the write data when the request is raised and has no reset. ``hresetn``
therefore cannot change the data of a request that the ``clk`` side may still
be sampling, and a commit cut by ``hresetn`` leaves ``md_base`` at either its
old value or the whole staged value. The register map is in the interface
specification.


Resets
======

Both resets are synchronous and active low inside the block, and the scan
flip-flops have no asynchronous reset. ``rst_n`` is asserted asynchronously
at its pin, released in step with ``clk`` and passed through a two-stage
synchronizer (``tpf_reset_sync``). ``hresetn`` is released in step with
``hclk``, as AHB-Lite resets are, and the ``hclk`` registers use it directly
without a synchronizer. It is timed as an input on ``hclk`` with the budget of
the AHB-Lite ports. Every ``hclk`` register is reset from the first ``hclk``
edge at which ``hresetn`` is low.

``rst_n`` resets the whole ``clk`` domain: the event queue, the dispatcher's
credits and counters, the order buffer, the TU valid bits, the metadata
engine, the prefetch queue, the configuration and the counters, and every
bank. The top drives each partition's ``rst_n`` pin from a register, and the
partition registers it again at its pin, so a bank enters and leaves reset
two cycles after the top's units. An event taken in the first cycle that
``ev0_ready`` is high reaches a bank's dispatch port register at the bank's
first edge out of reset, so the two extra stages cost nothing. MS1 and MS2
are not reset.

``hresetn`` resets only the AHB-Lite slave and its half of the handshakes,
including the ``md_base`` staging register. The configuration keeps its
values. ``ahb_hreadyout`` is gated by ``hresetn``, so it is low in every
cycle in which ``hresetn`` is low, and a transfer offered at the first
``hclk`` edge after ``hresetn`` rises is taken and answered as usual. A
master reset by the same ``hresetn`` therefore needs no extra wait.

No port takes a transfer while the logic behind it is in reset. The ready
outputs (``ev0_ready``, ``ev1_ready``, ``tlb_ready``, ``md_rready``) and the
valid outputs (``pf0_valid``, ``pf1_valid``, ``md_req_valid``,
``md_wvalid``) are registers reset by the synchronized ``rst_n`` and gated by
the ``rst_n`` pin itself, so each is low at every ``clk`` edge at which
``rst_n`` is low, from power-up on. Their release follows the synchronized
``rst_n``. The AHB-Lite slave answers as the interface specification
says.

Minimum lengths
---------------

``rst_n`` must be asserted for at least 16 ``clk`` cycles, and ``hresetn``
for at least 8 ``hclk`` cycles. Both are set by the handshake between the
domains, which is the longest thing either reset must clear. Pipelines need
less. A group behind a clock gate needs two edges under reset (one for the
gate's latch, one for the registers), and the reset stages in front of the
partitions delay a bank's reset without shortening it.

A ``clk`` cycle is 0.909 ns and an ``hclk`` cycle 2.5 ns, or 2.75 ``clk``
cycles. A signal crossing a two-stage synchronizer is seen within three
cycles of the receiving clock, counting one for the asynchronous sampling.
The ``rst_n`` synchronizer, and the ``hclk`` registers for ``hresetn``, may
take an assertion that comes close to an edge one edge late, so a domain's
reset can be one cycle shorter than its pin's.

The ``clk`` side acts on the rising edge of the synchronized request, and a
request whose edge falls inside the main reset is never acted on. The AHB
side, which sees the main reset only through its synchronizer, may raise a
request up to the edge at which it sees the reset, and answers that request
with ERROR. The main reset must last until such a request has crossed, or the
``clk`` side would carry out an access that had already been answered with
ERROR.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Length
   * - assertion taken one edge late
     - 1 ``clk``
   * - the AHB side sees the main reset, and may raise a request until then
     - 3 ``hclk``
   * - that request crosses into ``clk``
     - 3 ``clk``
   * - the ``clk`` side is still in reset in the cycle after the request
       arrives, so its edge is swallowed
     - 1 ``clk``
   * - total
     - 3 ``hclk`` + 5 ``clk`` = 13.3 ``clk``

We round this up to 14 and set the minimum at 16 cycles, which leaves two
cycles for a synchronizer that resolves late. It also covers the two
``hclk`` cycles the AHB side needs to sample the reset at all.

``hresetn`` clears the AHB side's request, and the ``clk`` side lowers its
acknowledge once it sees the request low. The AHB side raises a new request
only while its synchronized acknowledge is low, but an acknowledge of the
abandoned request may still be on its way through the synchronizer. The
fabric reset must last until that acknowledge has risen and fallen, or the
AHB side would take it as the answer to its first request after the reset.

.. list-table:: ``hresetn``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Length
   * - assertion taken one edge late
     - 1 ``hclk``
   * - the request clears at the first reset edge, crosses into ``clk``
       (3 cycles), and the acknowledge falls (1 cycle), 3.6 ns in all
     - 2 ``hclk``
   * - the fallen acknowledge crosses into ``hclk``
     - 3 ``hclk``
   * - total
     - 6 ``hclk``

The minimum of 8 ``hclk`` cycles leaves two cycles of margin.

Reset in mid-transfer
---------------------

.. list-table:: ``rst_n`` alone
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Effect
   * - events
     - Events in the queue and in flight are dropped without a prefetch.
   * - prefetch
     - A line offered on ``pf0`` or ``pf1`` is withdrawn without being taken.
   * - metadata
     - The far end is reset with ``rst_n``, so a read in flight delivers no
       beat after the reset, and a write in flight is completed or dropped
       there. Since a write request is made only with all seven beats
       buffered, the far end never waits for a beat that will not come.
       Memory holds either the old or the new records of that page.
   * - TLB
     - Queued notices are dropped and the resident-page table is emptied. A
       later eviction of a page that was resident before the reset is handled
       as the eviction of a page not in the table.
   * - mesh
     - Traffic passes MS1 and MS2 unchanged, two cycles from ``mesh_in`` to
       ``mesh_out``.
   * - AHB-Lite
     - An access that needs the main domain gets ERROR, including one whose
       request was still in flight when the AHB side saw the reset. An access
       answered just before that keeps its OKAY, and a write it made is undone
       by the reset. Writes to the staging registers still complete.

After ``rst_n`` every map and the TU are empty, because their valid bits are
in flip-flops. The SRAM contents stay but cannot be reached.

.. list-table:: ``hresetn`` alone
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Effect
   * - AHB-Lite
     - An access in flight is abandoned without a response, and
       ``ahb_hreadyout`` is low while ``hresetn`` is low, so no transfer is
       taken in that time. A transfer offered at the first edge after the
       release is taken. If the abandoned access had already raised its
       request, a write to a ``clk``-domain register may still take effect,
       with the data it was raised with. The staging registers are
       cleared.
   * - all others
     - No effect. The configuration keeps its values and traffic continues.


Floorplan
=========

The partition is one hard macro of 144.6 x 129.6 um, placed four times in
R0 in the west column and four times in MY in the east column, so every copy
faces the spine. Pair p holds ``u_bank(2p)`` in the west and ``u_bank(2p+1)``
in the east, with pair 0 at the south. All of a partition's pins are on its
spine edge (east in R0). The four SRAMs stand side by side along the
partition's outer edge, centred in the height, each turned so that its pin
edge (the 84 um side) faces the spine, with 8 um between them for pin escape
and their input registers. The filter flip-flops and the bank pipeline sit
between the SRAMs and the port registers, which line the spine edge in a
strip of 12 um.

The strip is cut into one slice for each channel, halfway between the
channels' pin groups wherever the pin placer put them, since their order
changes with the netlist. The credit, bank and reset pins are too few for a
slice of their own and join the nearest channel. A slice must hold its
registers in at most half of its sites, which leaves the legaliser room and
lets timing repair size the registers up. The ``fill`` channel, for example,
has 231 registers of 84 um2, so its slice must be at least
84 / (12 x 0.5) = 14 um tall, and all slices together need 62 um of the
129.6 um edge. When a channel's pins take less of the edge than that, the
cuts next to it move off the midpoints, and the strip is widened only if the
whole edge cannot give every slice its height.

The top is 399.2 x 588.3 um, 1.47 times as tall as it is wide. From south to
north it holds a band of 20 um, the four partition pairs, stepped by
139.584 um with channels of 9.98 um between them, and a north band. The spine
between the two columns is 110 um wide. The south band holds the event,
prefetch and metadata port registers, the dispatcher, the metadata engine, the
prefetch queue and the ``clk`` pin at its centre. The north band holds the TLB
port, the AHB-Lite slave, the configuration and the ``hclk`` domain. The mesh
bus runs on M7 inside the spine, through MS1 at 26% of the height (in the
channel between pairs 0 and 1) and MS2 at 74% (between pairs 2 and 3), so its
legs are about 153, 282 and 153 um.

The training unit's four regfiles stand at the die's centre in two rows
40 um apart. Each row holds two regfiles back to back, the west one in R0 and
the east one mirrored, so that both pin edges face outward into the order
buffer. The regfiles block M1 to M4, and the wires that cross the spine pass
between the rows. Their pins are 24 nm squares on M4 at the pin edge, and the
regfiles are placed so that every pin lies on an M4 track. A via from M5 onto
such a pin would have an M4 pad that reaches into the macro and onto its
supply strap, so an M5 blockage covers each pin column and the router reaches
the pins on M4 from outside. The order buffer has no placement region. A
region of its own piled its cells along the region's edges, where global route
overflowed, and the placer now keeps the order buffer round the regfiles by
itself, with two free sites on either side of each of its cells.

Some strips are kept free of logic by soft blockages, which taps and legalized
buffers may still use:

- a corridor of 12 um along each partition column's pin edge, so that the
  tracks beside the partition pins carry the buses that tap into them,
- a strip of 3 um in front of each regfile column's pins, for their escape,
- the channels between pairs, which no wire needs, since the partition pins
  face the spine.

Pins are on the south and north edges only, as the interface specification
lists them, and the east and west edges carry none. They stay 0.2 um clear
of the M5 strap pairs, which the power grid lays after the pins. Partitions
use M1 to M6 and the top M1 to M7, with power on M8 and M9.

Every leg along the spine goes from a port register of one level to a port
register of the other. No leg has a stage of its own beyond those in the
pipeline table.


Clocks
======

``clk`` enters at the south edge centre. A trunk of large buffers, one every
100 um, runs up the spine to the die centre and splits as an H-tree to four
taps, one at each partition pair. The trunk and the H-tree are routed 160 nm
wide on M6 and M7, mostly on M7, since these layers take no width between 32
and 160 nm. At each tap one buffer drives the spine flip-flops around it
through a tree that the tree builder adds below the tap, and a second buffer
beside it drives both partitions of the pair, which are equally far from it.
The registers behind each clock gate get their own small tree first, so that
the taps' trees count its delay. A gate whose registers lie more than 60 um
apart is copied, one gate for each cluster of them. Each partition has its own
tree, which reaches its four SRAM clock pins. The partition pins lead the top's
registers by the depth of the tap's tree, and buffers ahead of each tap and
each partition pin bring the middle of the partition's internal clock paths
(about 180 ps, from its timing view) to the tap's median register arrival.
The ECO stage takes buffers out of taps that routing makes late.

The eight clock pins of the four TU regfiles (separate read and write
clocks, both on ``clk``) are on the top tree, so the tree has 40 SRAM clock
pins on 36 macros. Each regfile's pair of pins hangs on its own buffer
beside the pins. Of the top tree's leaves within 40 um, the one whose
registers are clocked nearest the median of the top's registers is chosen,
and the buffer that drives that leaf is copied, so that the regfile pins (25
fF each) are a stage ahead of the leaf's registers. The targets are flat
over every register and SRAM clock pin of both levels: skew within 120 ps
and insertion delay at most 640 ps.

``hclk`` enters at the north edge and clocks only the AHB-Lite slave and its
half of the handshakes. It is asynchronous to ``clk``. Signals cross only
through ``tpf_sync`` and ``tpf_reset_sync``, and paths between the domains
are timed to a maximum delay of one ``clk`` period.

Clock gates are inserted by synthesis from register enables, and the RTL
instantiates none. A register with a synchronous reset has the reset in its
enable, so its gate opens during the reset (rule 10). The flow drives the
test enable of every gate from ``scan_en`` or ``test_mode``.


Power
=====

The top's grid is an M8 and M9 mesh fed from flip-chip bumps on a 50 um
pitch, placed so that bumps lie over every SRAM row. The IR analysis feeds
it from points along the M9 straps under each bump pad rather than from one
point a bump. The top also has M5 and M6 straps in the spine and the bands.
Each partition has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6, and the top reaches them through M7. The TU regfiles take their
supply from M4 stripes across the macro, and they get M5 straps of their own
every 2.16 um that tap those stripes and meet the core's M6 straps above
them (section IR drop). The SRAM power used for the IR analysis is an
estimate (section IR drop) until a measured figure exists.


Test
====

The design is full scan with the kit's scan flip-flop, shifted at 100 MHz on
both clocks with ``scan_en`` and ``test_mode`` high. The flow swaps the
flip-flops for scan flip-flops after the floorplan. Each partition has four
chains, and the top has forty scan ports. Ports 4b to 4b+3 carry bank b's
chains, ports 32 to 38 the top's seven chains on ``clk`` and port 39 its
chain on ``hclk``. Chains are stitched by location after the first global
placement, and no chain ends on a synchronizer's first stage. In the RTL the
partition's chain outputs and the top's own chain outputs are tied low, and
their chain inputs are unread. Clock gates pass the clock whenever
``scan_en`` or ``test_mode`` is high.


Sizes and margins
=================

The planned and first figures come from the first synthesis and placement of
each level, and they replace the plan's estimates; the measured figures are
those of the current layouts (run 29 for the partition, run 54 for the top).

Cell counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - Level or unit
     - Planned cells
     - After first synthesis
     - Measured
   * - ``map_bank``
     - 32,000
     - about 33,300 (9,274 registers, 5,508 um2)
     - 36,522 after synthesis, 44,044 in the final database
   * - ``tpf_top``, own logic
     - 92,800 (corrected; 30,000 at first)
     - about 75,000 to 90,000
     - 90,994 after synthesis, 153,113 in the final database
   * - order buffer with the TU
     -
     - about 55,000
     - about 53,000 of the top's synthesized cells
   * - metadata engine
     -
     - about 14,000
     -
   * - prefetch queue
     -
     - about 8,500
     -

The final counts leave out fill, decap and tap cells and include the clock
tree, repair and hold buffers (705 hold buffers in the partition, 7,542 at the
top). The partition is close to its plan; splitting its release queue into PS
and SP queues (rule 4) raised it above 36,000 cells in synthesis. The top's own
logic is three times its first plan, mostly in the order buffer, whose timing
work (registered counts, a six-place window with its request fields, copies
of high-fanout selects) added about 6,700 cells. The planned size of the top
is corrected to the synthesized figure. The specification's ceiling of 60,000
synthesized cells for the top's own logic is not met and is listed as a
miss. With eight banks the block comes to about 386,000 synthesized cells
against the 290,000 of the requirements' estimate. Eight banks stay, because
four would carry only one event a cycle.

Partition outline
-----------------

After the first placement, with scan flip-flops, tap cells and repair, the
partition's cells take 6,710 um2. The four SRAMs take
4 x 16.72 x 84.0 = 5,620 um2, or 6,440 um2 with a 1 um halo around each. An
outline of 140.0 x 125.8 um (17,620 um2) leaves about 11,180 um2 for cells,
and the placed utilization is 59.7%. The clock tree and hold repair are
expected to bring it near the 62% target. At about 36,600 cells, the
partition's cells need about 7,375 um2 at the same area a cell, or 66% of the
room beside the SRAMs before the clock tree, so the outline must grow (about
140.0 x 131.2 um for 62%). It is re-derived from the next placement, and the
top's height grows with it. The plan's outline of
131 x 122 um was derived from 5,900 um2 of cells and is too small. The row
of SRAMs is about 91 um wide and 84 um tall, and centred in the height it
leaves bands of about 21 um above and below it for logic, tall enough for
tap rows. The placed partition meets timing at the slow corner (worst setup
slack 0 ps).

Spine and top outline
---------------------

At the top's busiest cut, just south of the order buffer at the die's
centre, we count about 2,400 wires.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Crossing the cut
     - Wires
   * - mesh bus
     - 576
   * - release lanes, centre to banks 0 to 3 (3 x 186)
     - 558
   * - results of banks 0 to 3 (4 x 64) and their release credits
     - 264
   * - fill bus to banks 4 to 7
     - 232
   * - release information to the metadata engine (3 x 66)
     - 198
   * - allocation from the dispatcher and the release count
     - 189
   * - prefetch results of banks 4 to 7 (4 x 35) and their dispatch credits
     - 144
   * - dispatch lanes to banks 4 to 7 (3 x 46)
     - 138
   * - configuration, counters and TLB notices to the south band
     - 88
   * - total
     - 2,387

A spine 110 um wide has about 2,290 tracks on M5 (48 nm pitch) and 1,720 on
M7 (64 nm pitch), about 4,000 in all, so the cut uses about 60% of them
before the M5 straps and the clock trunk take their share. M7 over a
partition cannot help, because the top has no horizontal layer there to
bring wires back into the spine. This is why the dispatch and release lanes
are broadcast buses rather than one link per bank. The global route of the
top with the partition abstracts must confirm the spine, with overflow
reported per layer.

The top's width is two partitions and the spine, 2 x 140.0 + 110 = 390.0 um,
with no margin at the east and west edges, which carry no pins. The height
holds the two 20 um bands, four partitions and three 10 um channels,
40 + 4 x 125.8 + 30 = 573.2 um. The partitions must be stepped by a whole
number of M4 track pitches (48 nm), so that their pins stay on track, and the
outline must be a whole number of rows (0.27 um) and sites (0.054 um). The
step of 135.77 um in these figures is not, and the flow snaps the step and
the outline to those grids (for example a step of 135.744 um, 2,828 pitches,
with channels of 9.944 um). The aspect is 573.2 / 390.0 =
1.47, close to the 3:2 of the requirements.

Measured outlines
-----------------

The derivation above gave the first outlines. The current layout (run 54 in
the run records) has these:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Die
     - Cells
     - Utilization
   * - ``map_bank``
     - 144.6 x 129.6 um (18,740 um2)
     - 44,044 placed, 8,011 um2
     - 65.1% of the 12,302 um2 beside the SRAMs
   * - ``tpf_top``
     - 399.2 x 588.3 um (234,850 um2), aspect 1.474
     - 153,113 placed, 21,440 um2
     - channels 9.98 um

The partition grew by 4.6 x 3.8 um over the first outline, and the top
follows from two partitions, the 110 um spine, the bands and the channels.

Partition port budgets
----------------------

A partition input must reach its first register within 15% of the period
(136 ps), and an output must leave its last register within 15%. In the
partition's constraints each input and output therefore has an external delay
of 773 ps. With the 25 ps setup uncertainty, the kit scan flip-flop's setup of
about 42 ps and its clock to output of about 67 ps at SS (read from the kit's
libraries at a light load), that leaves about 69 ps from an input pin to its
register and about 44 ps from a register to its output pin, enough for a
buffer and a few microns of wire. The partition's constraints take these
delays against the registers' mean clock arrival after the partition's own
tree, so its insertion delay, about 100 ps, does not count against them. The
minimum input delay is derived in the flow and stays open until the
partition's sign-off passes. The top gets the other 773 ps of each leg, less
the 25 ps setup uncertainty. On the dispatch leg (about 500 um from the south
band to pair 3) and the release leg (up to about 270 um from the centre), the
dispatch or decision logic and the wire share about 680 ps after the launching
register's clock to output. These two legs are the longest. The first
placement of the top found the decision and release path far short of that,
about 1.7 ns before repair, so the spare cycle went to it as the release
register (section Pipeline), and the release leg now starts from a register.

The scan ports pass through both levels. In func mode a scan pin of the top
keeps 50% of the period (455 ps) outside, and the other half is shared by the
top's wire between its south-edge pins and a partition (100 to 500 um) and
the partition's own path to its first or from its last scan flop. We give the
partition's scan ports the channels' budget, 85% (773 ps) outside, which
leaves the top 35% (318 ps) for that wire and its repeaters. A scan input of
the top that arrives at 455 ps must then reach the partition's pin by 773 ps,
and the partition's first flop has the 136 ps of a channel register. Every
chain therefore starts and ends on an input port register beside its scan
pins. In scan shift the top keeps 40% of 10 ns outside, and the partition
again keeps 15%, which leaves the top 45% (4.5 ns).

A scan input of the partition takes the channels' minimum of 20 ps outside,
although the top's scan pins have none. The top reaches a partition through
its port buffer and at least 100 um of wire (about 2 kohm and 19 fF on M4),
which take well over 20 ps at FF. With no minimum, the first flop's input
would need about 31 ps of buffering for hold at FF, which is more than setup
at SS allows, since the same buffers take about twice as long there.

Hold margins
------------

At the FF corner the kit scan flip-flop has a clock to output of about 31 ps
and a hold time of about -2 ps, and the hold uncertainty is 8 ps. A path
between two flip-flops therefore holds with no added delay while the capture
clock arrives less than about 25 ps after the launch clock, counting skew and
the 5% OCV on the uncommon part of the two clock paths. Inside a partition,
and inside a local cluster of the top, this holds by itself.

Three places need more. The SRAMs' inputs have a hold time of 50 ps (55 ps
with the 10% derate), so each of a partition's 552 SRAM input pins needs
about 32 ps beyond the local skew. That is about three of the kit's
``HB1xp67`` (14 ps and 0.058 um2 each at FF), some 100 um2 a partition, or
1.5% of its placed cell area of 6,710 um2 against the 7% budget. The TU
regfiles' 576 input pins cost the top about the same. The legs between
partition and top port registers carry about 8,250 bits. Buffering every one
for 40 ps would cost about 1,450 um2. Taking the partition's 0.165 um2 a cell
as an estimate for the top, the synthesized top of 75,000 to 90,000 cells
has a 7% budget of only about 870 to 1,040 um2. These legs must therefore
hold by clock balance, and the top tree is built so that the two port
registers of a leg see their clocks within 25 ps at FF. The mesh stations
sit at different taps, so MS1 to MS2 relies on the same balance plus its
275 um of wire.


IR drop
-------

The requirements allow a static drop of 2.5% per rail, or 15.8 mV at
0.63 V. The drops of the two levels add, because a partition's cells sit
below the drop of the top grid at the partition's M6 pins. We give 0.5%
(3.2 mV) to the partition and 2.0% (12.6 mV) to the top. A partition is fed
through M6 pins spread over its whole area, so its current travels only
between neighbouring straps. The top's M9 carries the current of the whole
block from the bumps. Its worst spot is over an SRAM row, where four SRAMs at
3.5 mW each put 14 mW into about 88 x 84 um (1.9 W/mm2), and that is why the
bumps are placed over every SRAM row. The 36 SRAMs alone draw 126 mW, about
200 mA at 0.63 V.

The TU regfiles are the worst spot, because of their own supply pins
rather than the mesh. A regfile is 8.36 x 33.6 um and takes its current
(13.7 mA in sign-off's current files) from 44 M4 stripes of each rail, one
every 0.768 um across the macro. The core's M5 straps, a pair every 5.4 um,
cross a regfile once or twice, so with the core grid alone each stripe is
tapped by one or two V4 vias, and each rail of the regfile climbs to M6 at
only 6 to 12 places, where those straps meet the core's M6 straps.

Each regfile therefore has M5 straps of its own, a pair every 2.16 um, with
V4 vias onto every stripe and V5 vias up to the core's M6 straps. A stripe
is then tapped about every 2 um, and each rail climbs to M6 at 24 to 30
places. The pitch comes from the layout tool's own analysis of a placed top
(run 36 in the run records, commit 2532a41), with the partitions at 43.17
mW and each regfile at 8.6 mW:

.. list-table::
   :header-rows: 1

   * - Regfile straps
     - VDD
     - VSS
   * - none (core grid only)
     - 4.11%
     - 3.42%
   * - M5 every 2.16 um
     - 2.36%
     - 2.25%
   * - M5 every 1.08 um
     - 2.23%
     - 2.05%
   * - M5 every 1.08 um and M6 every 2.7 um
     - 1.97%
     - 2.13%

In the layout tool the regfile node then lies within about 1 mV of the
cells beside it, so a denser pitch gains little there. No M6 straps are
added, because over a regfile M6 is the only horizontal routing layer and
global routing is crowded just west of the regfiles. Each regfile also has a
narrow M7 pair of its own (0.288 um wide, 2.6 um from its west edge, clear of
the core's M7 pairs and of the clock trunk), with V6 and V7 vias, so that
its current runs a shorter way along the M6 straps to the mesh. The straps
keep at least 0.6 um from a regfile's pin edge, where the router reaches the
pins on M4.

The M5 straps go in at the route stage, after placement and the clock tree
and ahead of global routing, so that routing over the regfiles, where M4 is
closed, counts them. The M7 pairs go in on the routed top, at the start of
the ECO stage, and the signal wires within 0.1 um of them are routed again.
On the current layout (run 54) sign-off reads 1.87% on VDD and 1.95% on VSS
at the regfiles, within the top's 2.0%.

Latency budget
--------------

The requirements fix trigger to prefetch at 11 cycles or fewer without
contention, ports and both SRAM reads included. The pipeline takes exactly
11, with the spare cycle of the plan spent on the release register. No other
leg may gain a stage, and no event may wait for an older one of its stream.
That is why the younger of a same-cycle pair is decided from the older's
outcome (rule 5) and why the bank takes SP lookups ahead of its PS work
(rule 4). The mesh bus crosses in exactly two cycles, as required.
