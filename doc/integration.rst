==================
Integration notes
==================

Keakiwood-TPF is delivered as one hard block for one LLC slice, 399.2 um
wide and 588.3 um tall. The outline was fixed at RTL freeze. These notes say
what the chip around it must provide.

Placement
=========

The block's pins sit on its south and north edges only. The south edge
carries ``clk``, ``rst_n``, the event, prefetch and metadata ports,
``mesh_in`` and the test ports. The north edge carries ``mesh_out``, the TLB
port, ``hclk``, ``hresetn`` and AHB-Lite. The east and west edges carry no
pins, so neighbours may abut there. Signals use M1 to M7 inside the block,
and M8 and M9 carry power. The block's grid is fed from flip-chip bumps on a
50 um pitch, with bumps over every SRAM row, and the static IR budget of the
block assumes that feed.

Clocks and resets
=================

``clk`` (1.1 GHz) enters at the middle of the south edge, and ``hclk``
(400 MHz) at the north edge. The two are asynchronous, and the block
synchronizes everything that crosses between them.

``rst_n`` and ``hresetn`` are active low. Each may be asserted
asynchronously, must be released in step with its own clock, and must be
held for at least the minimum length given in the specification, section
Resets. Either may be asserted alone. ``rst_n`` passes a synchronizer inside
the block. ``hresetn`` is used directly by the AHB-Lite slave, as AHB-Lite
resets usually are, so its release must meet the same 1.1 ns input delay on
``hclk`` as the AHB-Lite signals. ``rst_n`` resets the whole main domain,
including the configuration, and ``hresetn`` only the AHB-Lite slave.

The far end of the metadata port must be reset with ``rst_n`` and not with
``hresetn``. A read or write cut by the main reset is then dropped at both
ends, and no beat of it reaches the block after the reset. The far end must
answer a read with exactly seven beats and a write with one ``md_bvalid``
pulse, and the block keeps one request open at a time.

Prefetches
==========

A trigger event that meets no contention gives its prefetch 11 ``clk``
cycles after the event is taken, counted edge to edge with ``pf0_ready`` and
``pf1_ready`` held high. The two prefetch ports carry lines of one queue,
and lines taken on both in one cycle have no order among them.

Mesh bus
========

The block holds two stations of the mesh bus (MS1 and MS2), which delay it
by exactly two ``clk`` cycles from ``mesh_in`` to ``mesh_out``. The stations
have no reset and no enable, so mesh traffic passes unchanged while the
block is in reset. The mesh's own stations on either side must count these
two cycles in their timing.

AHB-Lite
========

The block is a single AHB-Lite slave with a 4 KB window, of which it decodes
``haddr[11:0]``. The master must accept a two-cycle ERROR response. One is
given for a transfer that is not 32 bits wide, an unaligned or unmapped
address, a write to a read-only register, and any access that needs the
main domain while it is in reset (the interface specification, section
AHB-Lite transfers). Accesses to the main domain add wait states while they
cross between the clocks.

``ahb_hreadyout`` is low in every cycle in which ``hresetn`` is low. Many
AHB-Lite slaves drive it high in reset, so an interconnect whose data-phase
select comes out of reset pointing at this block sees ``hready`` low until
``hresetn`` rises. A transfer offered at the first ``hclk`` edge after the
release is taken and answered, so a master reset by the same ``hresetn``
needs no extra wait.

Metadata region
===============

The block keeps the mappings of every page in a region of memory that
starts at ``md_base`` and holds 2^28 pages of 256 bytes, 64 GiB in all.
Page P's 64 records are the first 224 bytes at ``md_base + P * 256``, read
and written as seven 256-bit beats, and the last 32 bytes of each page are
never touched. Addresses wrap at 2^40. For example, with ``md_base`` at
``0x10_0000_0000`` the records of page ``0x123_4567`` start at
``0x11_2345_6700``. The chip must provide:

* a region that the far end of the metadata port serves for every page
  that the TLB may fill or evict
* ``md_base`` on a multiple of 256 bytes, because the block adds
  ``P * 256`` to all 40 bits as written
* invalid records (bit 27 clear) in every page before software sets
  ``md_enable``, which a zero fill gives, because a page fill installs every
  valid record it reads and garbage would install random SAs
* room in the port's bandwidth for the read-back, since nearly every
  eviction reads the page before writing it, 14 beats instead of 7
  (the specification, section Metadata engine)

A record that a write-back keeps from memory is written back as it was read,
including its reserved bit 24.

Hand-off views
==============

``make handoff`` gathers both levels under ``build/handoff``, one folder a
level, and ``SHA256SUMS`` there holds the checksum of every file.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - File
     - Content
   * - ``tpf_top``
     - ``tpf_top.gds``
     - layout, with the partitions' layout in it. The SRAM and regfile cells
       are empty, and the integrator merges the memory compiler's GDS in
       their place.
   * - ``tpf_top``
     - ``tpf_top.def``, ``tpf_top.odb``
     - routed design, and the routed database
   * - ``tpf_top``
     - ``tpf_top.v``
     - netlist
   * - ``tpf_top``
     - ``tpf_top_slow.spef``, ``tpf_top_fast.spef``
     - parasitics at the slow and fast corners
   * - ``tpf_top``
     - ``tpf_top_slow.lib``, ``tpf_top_typical.lib``, ``tpf_top_fast.lib``
     - timing views, one corner each
   * - ``tpf_top``
     - ``tpf_top.lef``
     - abstract
   * - ``tpf_top``
     - ``tpf_top_func.sdc``, ``tpf_top_shift.sdc``
     - constraints of the functional and scan shift modes as applied, in
       plain SDC
   * - ``tpf_top``
     - ``tpf_top_insertion.rpt``
     - ``clk`` insertion delay at the slow and fast corners, at each
       partition clock pin and at each of the 40 SRAM and regfile clock pins
       (the 32 SRAM ``clk`` pins in the partitions and the ``rclk`` and
       ``wclk`` of the four TU regfiles)
   * - ``map_bank``
     - ``map_bank.gds``
     - layout
   * - ``map_bank``
     - ``map_bank.def``, ``map_bank.odb``
     - routed design, and the routed database
   * - ``map_bank``
     - ``map_bank.v``
     - netlist
   * - ``map_bank``
     - ``map_bank_slow.spef``, ``map_bank_typical.spef``,
       ``map_bank_fast.spef``
     - parasitics, one corner each
   * - ``map_bank``
     - ``map_bank_slow.lib``, ``map_bank_typical.lib``,
       ``map_bank_fast.lib``
     - timing views, one corner each
   * - ``map_bank``
     - ``map_bank.lef``
     - abstract
   * - ``map_bank``
     - ``map_bank_func.sdc``, ``map_bank_shift.sdc``
     - the partition's port budgets and clocks in each mode as applied, in
       plain SDC
