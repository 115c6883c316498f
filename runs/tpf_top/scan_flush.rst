============================
Scan flush of the routed top
============================

The top has 40 scan chains. Ports 4b to 4b+3 run through bank b's four
partition chains, ports 32 to 38 through the top's own flops on ``clk`` and
port 39 through its flops on ``hclk``. The partition is a black box in the
top's netlist, so the floorplan check could not follow a chain through it,
and the chains of the routed top had not been checked before this run.

``make tpf_top-scan-flush`` traces every chain of ``build/tpf_top/final.v``
from its ``scan_in`` port to its ``scan_out`` port through buffers,
inverters, scan flops and bank instances. A bank's chain is counted with the
length and inversion that the partition's own trace found. The trace fails
when a chain ends on another port, a bank's chain sits on a port other than
4b+k, or a scan flop or bank chain is left out. The simulation then puts the
routed partition netlist under all eight instances, with the kit's cell
models and the regfile and SRAM models, and shifts a pseudo-random stream
through every chain with ``scan_en`` and ``test_mode`` high and both clocks
at the same edges. The flops start unknown, so an X that comes out after the
chain's length counts as a mismatch.

The full netlists were fast enough, so no shift-register stand-in for the
partition was needed. ``make tpf_top-scan-faults`` writes two faulty copies
of the top netlist and passes only when the flush fails on both.

Result
======

The run used a development build of both routed levels. Its top was built
from the RTL and constraints of main. Its partition came from before the
scan-port budgets of run 16, so the partition chains did not yet start and
end beside the scan pins. The figures should be taken again on main's build.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells simulated (top and eight partitions, without fillers and taps)
     - 168,545 + 8 x 43,551 = 516,953
   * - Scan flops, top and partitions
     - 17,219 + 8 x 10,477 = 101,035
   * - Chain lengths, ports 0 to 31
     - 2,619 (ports 4b to 4b+2) and 2,620 (port 4b+3)
   * - Chain lengths, ports 32 to 38 and 39
     - 2,441 each, and 132
   * - Trace of the top
     - 5 s, 0.8 GB
   * - Simulation, 5,256 shift cycles
     - 13 s, 2.0 GB, two threads
   * - Whole target
     - 17 s
   * - Both faulty copies
     - 28 s

The trace and the end of the simulation read::

    tpf_top: 40 of 40 chains traced, 17219 of 17219 scan flops, 32 of 32 block chains
    chain  flops    own inverted  through      output
        0   2619      0        1  u_bank0/0    scan_out[0]
        3   2620      0        0  u_bank0/3    scan_out[3]
       32   2441   2441        1  -            scan_out[32]
       39    132    132        0  -            scan_out[39]

    chain  flops inverted compared mismatches
       31   2620        0     2637          0
       32   2441        1     2816          0
       39    132        0     5125          0
    40 passed, 0 failed
    SCAN FLUSH PASS

Faulty copies
=============

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Flush
   * - ``cut``
     - scan input of ``u_md_engine.md_req_valid`` left open
     - fails, chain 32 shifts X from edge 2440 on, 39 of 40 pass
   * - ``swap``
     - ``scan_in[32]`` and ``scan_in[33]`` exchanged at their two buffers
     - fails, chains 32 and 33 mismatch from edge 2440 on, 38 of 40 pass

The swapped chains have the same length and inversion, so only the stream
itself tells them apart. Each chain's stream starts from its own seed for
that reason.

Not checked
===========

The flush shows that every chain shifts, not that capture works. Capture
mode, a bank chain broken inside the partition at the top (the partition's
own flush covers that netlist) and the shift timing are not checked here.
