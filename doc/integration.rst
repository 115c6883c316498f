==================
Integration notes
==================

Keakiwood-TPF is delivered as one hard block for one LLC slice, 390.0 um
wide and 573.2 um tall after its first placement. The outline is fixed at
RTL freeze. These notes say what the chip around it must provide. They are a
first version and will be completed with the hand-off.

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
Resets. Either may be asserted alone. ``rst_n`` resets the whole main
domain, including the configuration, and ``hresetn`` only the AHB-Lite
slave.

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
cross between the clocks. ``ahb_hreadyout`` is low during ``hresetn`` and
for a few ``hclk`` cycles after it, and the master must not start a
transfer until it is high.

Hand-off views
==============

Each level is handed over with its GDS, LEF, Liberty views per corner,
netlist, SPEF and SDC, and the partition's port budgets. The clock tree
report gives the insertion delay at each partition tap and at each SRAM
clock pin. The figures measured at hand-off are kept in the README's table
of targets.
