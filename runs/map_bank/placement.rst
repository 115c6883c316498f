==============================================
Partition placement on a changed netlist
==============================================

The partition placed only on the netlist that its port strip had been cut
for. Every changed netlist failed detailed placement, as did the netlist of
13a16e4, which changes only the bank RTL::

    [INFO DPL-0034] Detailed placement failed on the following 236 instances:
    [INFO DPL-0035]  rel_ps_line_q\[16\]$_DFF_P_
    ...
    [ERROR DPL-0036] Detailed placement failed.

Cause
=====

The port registers are held to a strip of 12 um along the spine edge, one
slice for each channel, with the cuts halfway between neighbouring channels.
The slices were built from fixed lists of pins (``dsp_*`` with ``rst_n``,
``rel_spw_*`` with ``bank_id*`` and ``crd_*``), on the assumption that those
pins lie next to each other. The pin placer keeps each channel's group
together but orders the groups anew for every netlist, and it puts the
ungrouped pins wherever it likes. On 13a16e4 it put ``rst_n`` 22 um beyond the
``dsp`` pins, and ``bank_id*`` and ``crd_*`` 36 and 16 um short of ``rel_spw``,
so the spans of those two slices took in their neighbours' pins. Cuts taken from overlapping spans gave
overlapping and inverted boxes, and ``rel_ps`` was left with 7.3 um of edge for
73 um2 of registers. Cells outside a region cannot use it either, so nothing
else gave way:

.. list-table::
   :header-rows: 1

   * - Slice, 13a16e4 netlist, old cuts
     - y um
     - Registers
     - Fill
   * - ``dsp``
     - 0.00 to 35.91
     - 136
     - 12%
   * - ``pfr``
     - 28.35 to 35.91 (inside ``dsp``)
     - 35
     - 14%
   * - ``res``
     - 28.35 to 41.31 (overlaps ``dsp``)
     - 64
     - 15%
   * - ``rel_spw``
     - 71.82 to 100.17
     - 189
     - 20%
   * - ``rel_ps``
     - 92.88 to 100.17 (inside ``rel_spw``)
     - 201
     - 84%

Nothing held a slice to the area of its registers either, so a channel whose
pins came out short could be squeezed the same way without any overlap.

Fix
===

Commit 5875a41 (after a first try in 9e4a6ba) cuts the strip from the channel
groups alone, in the order the pin placer gave them, and stops if two groups
interleave. The credit, bank and reset pins join the channel nearest to them.
Each slice must then hold its registers in at most half its sites
(``port_fill`` in the settings), so its height is at least the registers' area
over half the strip width. The cuts move off the midpoints only as far as
that needs, and the strip widens only when the whole edge cannot hold every
slice so. The specification derives the sizes (section Floorplan).

On main's netlist the new cuts are exactly the old ones, with the same
registers in each slice, and the flow rebuilds the same layout (the DEFs
differ only in the region names). On 13a16e4 the fullest slice is at 31%.
With ``port_fill`` set to 0.3 in a scratch copy, four cuts of the 13a16e4
netlist moved by one to three rows and no slice went over 29%. At 0.2 the
edge could not hold the slices, and the strip widened to 14.3 um with every
slice at 20%.

The first try, 9e4a6ba, gave the three credit pins a slice of their own. That
placed both netlists, but on main's it moved the credit registers and the
chain ends, and the routed ECO stage read -21.8 ps on the credit and scan
outputs. Sign-off on that layout (``--only slack,electrical``) missed setup at
SS by 1.4 ps (``fill_page[1]``) and hold at FF by 0.9 ps (``fill_data[82]``),
which is why 5875a41 returns to joining the few pins to a channel.

ECO stage
=========

With the new cuts the netlist of 13a16e4 routed within a picosecond of
main's, but its ECO stage left the input ``dsp_line[70]`` at -4.2 ps with an
RVT register. An SLVT register would have met both setup and hold, and the
swaps did not take it. Each mix was judged by its worst watched pin, and here
that was the scan-chain neighbour ``u_compare.pfr_line[0]``, whose QN also
drives an output port that the stage reads 29 ps low. No swap could move
that pin, so every mix tied and the register kept its flavour. Since 9a6fc75
the margins of all watched pins are compared worst first, and where the
worst lie within 0.5 ps the next ones decide. The register took SLVT, and
the sign-off hold of that path is now the partition's worst, at +0.06 ps.

Results
=======

Flow figures are the layout tool's, at SS with extracted wires after routing,
and at FF for hold after the ECO stage. The ECO stage leaves output ports
out of its own targets, since its timer reads them 29 ps worse at SS and
14 ps worse at FF than sign-off does. Main's netlist with 5875a41 gives the
layout of main, so its sign-off figures are those of the partition's whole
sign-off run on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 262d7a2 netlist, flow of 262d7a2 or 5875a41
     - 262d7a2 netlist, flow of 9a6fc75
     - 13a16e4 netlist, flow of 262d7a2
     - 13a16e4 netlist, flow of 9a6fc75
   * - Fullest slice
     - 33% (``pfr``)
     - 33% (``pfr``)
     - 84% (``rel_ps``), overlaps
     - 31% (``rel_spi``)
   * - Detailed placement
     - passes
     - passes
     - fails, 236 cells
     - passes
   * - Placement setup
     - 0.0 ps
     - 0.0 ps
     -
     - -3.5 ps
   * - Routed setup, TNS, hold
     - -3.1 ps, -48.1 ps, -6.2 ps
     - the same
     -
     - -4.3 ps, -53.8 ps, -6.0 ps
   * - ECO stage, registers: setup, hold
     - -1.4 ps, +3.9 ps
     - -2.2 ps, +3.6 ps
     -
     - +0.1 ps, +0.8 ps
   * - ECO stage, outputs: setup, hold
     - -0.1 ps, +1.1 ps
     - -0.1 ps, +1.1 ps
     -
     - -5.3 ps, -1.0 ps
   * - Router violations
     - 0
     - 0
     -
     - 0
   * - Sign-off setup, hold
     - +0.75 ps, +3.0 ps
     - -0.75 ps (``rel_spw_line[69]``, 1 endpoint), +3.8 ps
     -
     - +0.7 ps (``rel_spi_sa[41]``), +0.06 ps (``dsp_line[70]`` at FF)
   * - Sign-off electrical
     - passes
     - passes
     -
     - passes

The sign-off run on the 13a16e4 layout (``--only slack,electrical,equiv,rtl``)
reads::

    PASS  equiv        6 of 6 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 601 s
    PASS  electrical   13 of 13 items passed, 634 s
    PASS  slack        36 of 36 items passed, 634 s
    figures: period_ns=0.909 setup_slack_ns=0.000714 hold_slack_ns=5.7e-05

Its output ports keep +25.6 ps of setup and +16.5 ps of hold at their worst
corners. The sign-off figures of main's layout are from the whole sign-off
run of the partition on 262d7a2's build (setup +0.75 ps on
``rel_spw_line[69]``, hold +3.0 ps at FF).

Open
====

No one flow yet passes sign-off on both netlists. The flow of 5875a41 passes
main's netlist (its layout is main's) and leaves 13a16e4's input
``dsp_line[70]`` at -4.2 ps in the ECO stage (not run through sign-off). The flow of 9a6fc75 passes 13a16e4's
netlist, and on main's it misses setup at SS by 0.75 ps on one input,
``rel_spw_line[69]``, whose register and port buffer are already SLVT. That
path is set by its port wire and clock arrival, which moved by about 1 ps
with the other swaps and the ECO's reroute. In every case the worst input
has less than a picosecond either way. The input ports' window between setup
at SS and hold at FF is a few picoseconds wide on some paths, and each
netlist moves the clock tree and the port wires by about as much. The pins are still placed anew for every netlist, so the
top sees a different pin order each time. The third netlist of the
throughput record (0deacba with one reset value changed) was not rerun.
