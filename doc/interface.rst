=======================
Keakiwood-TPF interface
=======================

This document gives what is seen at the ports of ``tpf_top`` and of the
map-bank partition ``map_bank``, and in the AHB-Lite registers. The behaviour
behind the ports, and the ordering rules cited here by number, are in the
Keakiwood-TPF specification.

Every handshake is valid and ready, and a transfer takes place at a rising
edge of its clock where both are high. The block keeps an output payload
stable, and its valid high, until the transfer, except that ``rst_n`` clears
every valid it drives. It samples an input payload only at a transfer, so a
sender may change or withdraw an offer that has not been taken.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 7 60

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - main clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - main reset, active low, asserted asynchronously and released in step
       with ``clk``
   * - ``ev0_valid``, ``ev1_valid``
     - in
     - 1
     - south
     - an access event is offered
   * - ``ev0_ready``, ``ev1_ready``
     - out
     - 1
     - south
     - one signal driven on both pins, high when the event queue has room
       for a row, low in reset
   * - ``ev0_data``, ``ev1_data``
     - in
     - 64
     - south
     - access event ``{kind, core, pc, line}``
   * - ``pf0_valid``, ``pf1_valid``
     - out
     - 1
     - south
     - a prefetch line is offered
   * - ``pf0_ready``, ``pf1_ready``
     - in
     - 1
     - south
     - the receiver takes the line
   * - ``pf0_line``, ``pf1_line``
     - out
     - 34
     - south
     - physical line to prefetch
   * - ``md_req_valid``
     - out
     - 1
     - south
     - a metadata memory request is offered
   * - ``md_req_ready``
     - in
     - 1
     - south
     - the far end takes the request
   * - ``md_req_write``
     - out
     - 1
     - south
     - 1 for a write of seven beats, 0 for a read of seven beats
   * - ``md_req_addr``
     - out
     - 40
     - south
     - byte address of the page's records, ``md_base + page * 256``
   * - ``md_wvalid``, ``md_wready``
     - out, in
     - 1
     - south
     - write beat handshake
   * - ``md_wdata``
     - out
     - 256
     - south
     - write beat j, page bits ``[256j +: 256]``
   * - ``md_wlast``
     - out
     - 1
     - south
     - high with the seventh write beat
   * - ``md_rvalid``, ``md_rready``
     - in, out
     - 1
     - south
     - read beat handshake
   * - ``md_rdata``
     - in
     - 256
     - south
     - read beat j, page bits ``[256j +: 256]``
   * - ``md_rlast``
     - in
     - 1
     - south
     - high with the seventh read beat
   * - ``md_bvalid``
     - in
     - 1
     - south
     - one-cycle pulse, the open write is complete
   * - ``mesh_in``
     - in
     - 576
     - south
     - mesh bus in
   * - ``mesh_out``
     - out
     - 576
     - north
     - mesh bus out, ``mesh_in`` delayed by exactly two ``clk`` cycles
   * - ``tlb_valid``, ``tlb_ready``
     - in, out
     - 1
     - north
     - TLB notice handshake, ``tlb_ready`` high when the notice queue has
       room, low in reset
   * - ``tlb_evict``
     - in
     - 1
     - north
     - 1 for an eviction, 0 for a fill
   * - ``tlb_page``
     - in
     - 28
     - north
     - page number
   * - ``hclk``
     - in
     - 1
     - north
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - AHB-Lite reset, active low, released in step with ``hclk`` and used
       by the slave without a synchronizer
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``
     - in
     - 1, 2, 1
     - north
     - transfer select, type and bus ready
   * - ``ahb_haddr``
     - in
     - 32
     - north
     - address, bits 11:0 decoded
   * - ``ahb_hwrite``, ``ahb_hsize``
     - in
     - 1, 3
     - north
     - direction and size, only 32-bit transfers are accepted
   * - ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 4
     - north
     - not used
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - north
     - transfer done and ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - read data, valid with an OKAY read answer
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable and test mode, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - south
     - scan chains, bits 4b to 4b+3 for bank b, 32 to 38 for the top's
       ``clk`` chains and 39 for its ``hclk`` chain

Every port except ``hclk``, ``hresetn`` and the ``ahb_*`` ports is
synchronous to ``clk``. The AHB-Lite ports are synchronous to ``hclk``. The
east and west edges carry no pins.

.. list-table:: External delays at the top, from the requirements
   :header-rows: 1
   :widths: 50 20 30

   * - Ports
     - Delay
     - Clock
   * - ``ev0_*``, ``ev1_*``
     - 320 ps
     - ``clk``
   * - ``pf0_*``, ``pf1_*``
     - 360 ps
     - ``clk``
   * - ``md_*``
     - 410 ps
     - ``clk``
   * - ``mesh_in``, ``mesh_out``
     - 450 ps
     - ``clk``
   * - ``tlb_*``
     - 500 ps
     - ``clk``
   * - ``ahb_*``
     - 1.1 ns
     - ``hclk``

Event ports
-----------

Both ports share one ready. In a cycle with ready high, the events present on
the two ports are written as one row of the event queue, which has two rows.
Ready is a register and is high when a row will be free. An event of kind
IGNORE is taken and counted but takes no slot.

Prefetch ports
--------------

The two ports are outputs of one queue. A free port (no line held, or its
line taken in this cycle) is loaded with the oldest line, and when both are
free port 0 gets the older line. A line stays offered until taken, however
long ``pfN_ready`` stays low, and the queue behind it goes on filling. Lines
taken on the two ports in one cycle have no order the receiver may rely on.

Metadata port
-------------

The block has at most one request open, from the cycle it is offered until
the last read beat is taken or ``md_bvalid`` arrives. For a read it raises
``md_rready`` in the cycle after the request is taken and keeps it high
until the seventh beat, marked by ``md_rlast``, has been taken. The far end
must send exactly seven beats and none before the request is taken. For a
write the block offers the first beat in the cycle after the request is
taken, and the seventh carries ``md_wlast``. All seven beats are buffered
before the request is made. The far end pulses ``md_bvalid`` for one cycle
after it has taken the seventh beat, and the block makes no other request
until then. ``md_req_addr`` uses the value of ``md_base`` in the cycle
before the request is first offered.

TLB port
--------

A notice is taken into a queue of four in any cycle with ``tlb_ready`` high,
whatever the state of its page. Notices are then handled in order (rule 7).
A notice leaves the queue when the engine takes it up, so five can be held
while one is in hand.

Mesh bus
--------

``mesh_out`` in cycle t + 2 equals ``mesh_in`` in cycle t, in every cycle,
in reset or not. MS1 and MS2 have no reset and no enable, and the block
never looks at the bus.


Map-bank ports
==============

All pins are on the partition's spine edge. Lane l of a lane bus occupies bits
``[l*W +: W]``, and the lanes of a cycle are in sequence order, lane 0 the
oldest. On the dispatch lanes, lane 0 carries the port-0 event of the
dispatcher's head row, lane 1 its port-1 event and lane 2 the metadata
operation. On the release lanes, lane k carries the k-th oldest entry released
in the cycle, whatever its origin. Every input is registered at the pin and
every output is driven from a register. The dispatch and release lanes are
broadcast to all eight banks, and each bank takes the operations whose bank
field equals its ``bank_id``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, registered once more at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains, outputs tied low in the RTL
   * - ``bank_id``
     - in
     - 3
     - instance number, strapped at the top
   * - ``dsp_valid``
     - in
     - 3
     - dispatch lane valid
   * - ``dsp_bank``
     - in
     - 3 x 3
     - target bank, ``ps_bank(line)``
   * - ``dsp_op``
     - in
     - 3 x 2
     - ``OP_EVENT``, ``OP_INSTALL`` or ``OP_REMOVE``
   * - ``dsp_seq``
     - in
     - 3 x 5
     - sequence number, returned with the result
   * - ``dsp_line``
     - in
     - 3 x 34
     - line to look up
   * - ``dsp_slot``
     - in
     - 3
     - page fill buffer slot of an install
   * - ``rel_ps_valid``, ``rel_ps_bank``
     - in
     - 3, 3 x 3
     - PS operation of a released entry, and its bank
   * - ``rel_ps_op``
     - in
     - 3 x 2
     - ``PSREL_FREE`` (free the set only), ``PSREL_WRITE`` (write
       ``{line, sa, conf}`` into the way and set it valid) or
       ``PSREL_CLEAR`` (clear the way's valid bit, no SRAM write)
   * - ``rel_ps_way``, ``rel_ps_line``
     - in
     - 3 x 2, 3 x 34
     - way, and the line that gives the set and the stored tag
   * - ``rel_ps_sa``, ``rel_ps_conf``
     - in
     - 3 x 24, 3 x 2
     - SA and confidence to write
   * - ``rel_spi_valid``, ``rel_spi_bank``, ``rel_spi_sa``
     - in
     - 3, 3 x 3, 3 x 24
     - SP invalidate of an SA
   * - ``rel_spw_valid``, ``rel_spw_bank``, ``rel_spw_sa``,
       ``rel_spw_line``
     - in
     - 3, 3 x 3, 3 x 24, 3 x 34
     - SP write of SA to line
   * - ``rel_spl_valid``, ``rel_spl_bank``, ``rel_spl_sa``
     - in
     - 3, 3 x 3, 3 x 24
     - SP lookup of an SA, a prediction
   * - ``fill_valid``, ``fill_slot``, ``fill_beat``
     - in
     - 1, 1, 3
     - page fill beat j (0 to 7) for a slot
   * - ``fill_page``
     - in
     - 3
     - ``page[2:0]`` of the page being broadcast, valid with ``fill_valid``
   * - ``fill_data``
     - in
     - 8 x 28
     - lane k is the record of page index ``8j+k``. The bank stores lane
       ``bank_id ^ fill_page`` at position j of the slot
   * - ``res_valid``, ``res_seq``
     - out
     - 1, 5
     - PS lookup result, at most one a cycle, and its sequence number
   * - ``res_hit``, ``res_way``
     - out
     - 1, 2
     - line found, and the hit way or else the victim way
   * - ``res_victim_valid``
     - out
     - 1
     - on a miss, the victim way holds a valid entry
   * - ``res_sa``, ``res_conf``
     - out
     - 24, 2
     - SA and confidence of the hit entry, or of the victim on a miss, 0 for
       an invalid victim
   * - ``res_record``
     - out
     - 28
     - for an install, the record at position ``line[5:3]`` of its slot,
       otherwise 0
   * - ``pfr_valid``, ``pfr_line``
     - out
     - 1, 34
     - SP lookup hit and the predicted line, no pulse on a miss
   * - ``crd_dsp``
     - out
     - 1
     - one dispatch buffer entry freed
   * - ``crd_rel``
     - out
     - 2
     - release queue entries freed this cycle, 0 to 3

The top must never send a bank more lookups than its dispatch credits (8 after
reset) or more release operations than its release credits (16 after reset),
nor more than four release operations in one cycle. The bank keeps PS
operations and SP operations in two queues that share the 16 credits. Within a
cycle each queue takes its operations in lane order, and SP operations within
a lane as SP invalidate, SP write, SP lookup. An SP lookup whose port register
is loaded at edge t reaches ``pfr_*`` at edge t+2 when no older SP lookup
waits and no older SP operation of its SP set is queued or arrives with it. A
PS lookup that meets no busy set, no older lookup and no release work reaches
``res_*`` at edge t+2 in the same way. The external delay at every channel pin
is 773 ps, which gives the partition side of each leg 15% of the period.
``bank_id`` must not change while ``rst_n`` is high.


Registers
=========

The registers are reached over AHB-Lite at word addresses in a 4 KB window.
Only ``haddr[11:0]`` is decoded, so the window repeats through the address
space. Reads of unused bits return 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``pf_enable`` (prediction), bit 1 ``md_enable`` (metadata
       engine)
   * - 0x04
     - ``MD_BASE_LO``
     - RW
     - 0
     - a write sets the low staging word, a read returns the committed
       ``md_base[31:0]``
   * - 0x08
     - ``MD_BASE_HI``
     - RW
     - 0
     - a write sets the high staging byte from ``hwdata[7:0]``, a read
       returns the committed ``md_base[39:32]`` in bits 7:0
   * - 0x0C
     - ``MD_COMMIT``
     - WO
     - none
     - a write of any value commits the staging value to ``md_base``, a
       read returns 0
   * - 0x10
     - ``EVENTS``
     - RO
     - 0
     - events taken on both ports, IGNORE included
   * - 0x14
     - ``PREFETCHES``
     - RO
     - 0
     - lines taken on ``pf0`` and ``pf1``
   * - 0x18
     - ``PF_DROPPED``
     - RO
     - 0
     - predicted lines dropped because the prefetch queue was full
   * - 0x1C
     - ``NOTICES_IGNORED``
     - RO
     - 0
     - notices that left the head of the notice queue while ``md_enable``
       was clear, and fill notices for a RESIDENT page
   * - 0x20
     - ``PAGES``
     - RO
     - 0
     - bits 5:0 the number of RESIDENT pages, bit 8 the metadata engine is
       busy (a notice queued or in hand, or a fill slot in use)

The counters are 32 bits and wrap. A read returns the count at the ``clk``
edge at which it is acted on, which lies between the read's address phase
and its answer, and the count follows the ports two cycles late. The staging
registers are on the ``hclk`` side and reset with ``hresetn``. Every other
value is in the ``clk`` domain and resets with ``rst_n``. Duplicate
predictions are dropped without a count.

AHB-Lite transfers
------------------

A transfer is a cycle with ``ahb_hsel``, ``ahb_hready`` and a NONSEQ or SEQ
``ahb_htrans``. IDLE and BUSY transfers, and cycles without ``ahb_hsel``,
get a zero-wait OKAY and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Answer
   * - ``ahb_hsize`` other than 32 bits, an address not aligned to a word,
       an offset above 0x20 in the window, or a write to 0x10 to 0x20
     - two-cycle ERROR
   * - write to ``MD_BASE_LO`` or ``MD_BASE_HI``, read of ``MD_COMMIT``
     - zero-wait OKAY, answered on the ``hclk`` side
   * - any other access, while the main domain is out of reset
     - OKAY after the handshake to the ``clk`` domain, with
       ``ahb_hreadyout`` low for at most 12 ``hclk`` cycles. When the
       handshake sees the main reset, a two-cycle ERROR takes the place of
       the OKAY, within those 12 cycles.
   * - any other access, while the main domain is in reset as seen on the
       ``hclk`` side
     - two-cycle ERROR at once

A two-cycle ERROR drives ``ahb_hresp`` high with ``ahb_hreadyout`` low in the
first cycle and high in the second. A write through the handshake takes
effect at one ``clk`` edge before its OKAY.

The slave takes ``hresetn`` without a synchronizer. It ignores the bus while
``hresetn`` is low, ``ahb_hreadyout`` is low in every cycle in which
``hresetn`` is low, and ``ahb_hresp`` is low from the first edge of the
reset. A transfer offered at the first ``hclk`` edge after ``hresetn`` rises
is taken and answered as any other, so a master reset by the same
``hresetn`` can start at once.


Where requests meet
===================

The outcome of requests that meet on one line, set, page or resource is
given below. Where it says "sequential", the result at the ports and in the
maps equals that of handling the requests one at a time in sequence order
(rule 1).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Meeting
     - Outcome
   * - Two events on one line, in one cycle or any cycles apart
     - Sequential. The younger lookup waits until the older's release has
       been performed (rule 2). Port 0 is older within a cycle.
   * - Two events on different lines in one PS set
     - Sequential, the younger lookup waiting as above.
   * - Two events on different sets of one bank
     - The lookups may reach the SRAM in either order. The decisions and the
       maps are sequential.
   * - Two events of one stream (one TU index and tag)
     - Sequential. The younger is trained against the older's final SA
       (rule 5), also when both are released in one cycle. Neither waits,
       and each prefetch takes 11 cycles.
   * - Two events of different streams on one TU index
     - Sequential, as for one stream. The tag tells the streams apart.
   * - SP operations of different events on one SP set
     - Performed in release order (rule 4). An SP lookup released after an
       invalidate of its SA never sees the invalidated entry. One released
       before it may still prefetch through it.
   * - Equal predicted lines
     - One prefetch when a later copy reaches the head of the prefetch
       queue within 16 issued lines of the first, or beside it, in which
       case the younger of the two is dropped. Within a cycle the copy from
       the lowest-numbered bank is the older. Copies further apart are each
       issued.
   * - An event on a line whose install has not been dispatched (page in
       FETCH or INSTALL)
     - Sequential. The event trains as usual, and the install then finds a
       PS hit and leaves the line as the event set it. An event dispatched
       after the install sees the installed mapping.
   * - An event on a line whose remove has not been dispatched (page in
       REMOVE)
     - Sequential. The remove returns the record the event left, and it is
       written back.
   * - An event on a line after its remove (page in REMOVE or WRITE)
     - The event misses and inserts the line. The new mapping is not in
       this write-back, and it is written at the page's next eviction.
   * - An event or install that replaces the PS entry of a line of a page in
       INSTALL, RESIDENT or REMOVE
     - The line's remove misses at the page's eviction, so memory's records
       are read back and memory's record is kept for that line.
   * - A fill or evict notice for a page in FETCH, INSTALL, REMOVE or WRITE
     - Waits at the head of the notice queue until the page is RESIDENT or
       FREE, and the notices behind it wait too (rule 7). ``tlb_ready``
       stays high while the queue has room.
   * - A fill notice for a RESIDENT page
     - Ignored and counted.
   * - An evict notice for a page not in the table
     - The page is allocated, its 64 removes are dispatched, memory's
       records are read back, and the merged records are written.
   * - A fill notice, or an evict notice for a page not in the table, with
       the table full
     - The oldest RESIDENT page is written back first, as for an eviction.
       While no page is RESIDENT, the notice waits.
   * - A fill notice with both fill-buffer slots in use
     - Waits until a slot is free (rule 8).
   * - Installs or removes against events to one busy bank
     - After the operation has waited 16 cycles, events to that bank stop,
       and events leave three order-buffer entries free, until it has been
       dispatched (rule 6).
   * - An AHB access during the main reset
     - ERROR for every access that needs the main domain, as in the table
       of transfers. Writes to the staging registers and reads of
       ``MD_COMMIT`` answer OKAY. The ``hclk`` side sees the main domain in
       reset from at most five ``hclk`` cycles after ``rst_n`` asserts until
       at most four after it is released.
   * - The main reset during an AHB handshake
     - ERROR if the ``hclk`` side sees the reset before the acknowledge.
       Otherwise OKAY, and a write it made is undone by the reset. Either
       way the access gets exactly one answer.
   * - ``hresetn`` during an AHB access
     - The access is abandoned without an answer. A write already passed to
       the ``clk`` domain may or may not take effect. A cut ``MD_COMMIT``
       leaves ``md_base`` at either its old value or the whole staged value.
   * - A write to ``CTRL`` or ``MD_COMMIT`` while traffic is in flight
     - The new value applies from one ``clk`` edge on. Which events in
       flight see it is free. A memory request uses ``md_base`` as it was
       when the request was first offered.
   * - Two AHB accesses
     - In bus order, each finished before the next is taken.


Integration rules
=================

The far end of the metadata port must be reset with ``rst_n``, so that a
read or write cut by the main reset is dropped there and no beat of it
reaches the block after the reset. ``hresetn`` must not reset the far end.

MS1 and MS2 are not reset, because the mesh is not ours and its traffic must
pass through our reset. A mesh flit taken on ``mesh_in`` during ``rst_n``
leaves on ``mesh_out`` two cycles later, unchanged.

Either reset may be asserted alone, for at least the minimum length given
in the specification, section Resets. ``hresetn`` must be released in step
with ``hclk`` and meet the input delay of the AHB-Lite ports (1.1 ns).

The metadata region starts at ``md_base`` and holds 2^28 pages of 256 bytes
(64 GiB). Page P's records are the first 224 bytes at
``md_base + P * 256``, and addresses wrap at 2^40. ``md_base`` must be a
multiple of 256, so that every page and every beat is aligned. The block
adds ``P * 256`` to all 40 bits as written and does not clear the low ones.
Before ``md_enable`` is set, every page that the TLB may fill must read as
invalid records (bit 27 clear, zero fill is enough), since a fill installs
every valid record it reads. Reserved bit 24 of a record that a write-back
keeps from memory is written back as it was read.
