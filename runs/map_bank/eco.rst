=====================================
Partition ECO on the input port paths
=====================================

The routed partition of commit d34a0a6 missed sign-off's slack check on its input
port paths only. Each input port (``dsp_*``, ``rel_*``, ``fill_*``) has a window of
about 30 ps between setup and hold at one corner, but setup binds at SS and hold at
FF, and there the window of a path was between -3 and +9 ps. A port buffer in RVT
with an RVT register spends about 28 ps more at SS than at FF, so the slow flavours
narrow the window while the fast ones widen it. The route stage's own repair works
on global-route estimates and left these paths alone.

Fix
===

The flow has a new stage after routing, ``flow/map_bank/eco.tcl``, which writes
``5_1_eco.odb`` for the final stage. It extracts the routed wires, reads them at SS,
TT and FF, and reads the SDC again so that the reference register for the port
budgets is picked with the wires (as sign-off does). Then, for every register input
below 2 ps of setup or 5.5 ps of hold, it tries each threshold voltage on the cells of
the worst setup and hold paths (port buffer, register and any gate between) and keeps
the mix that meets both with the fewest SLVT cells. An SLVT register was the main
lever: its setup time at SS is about 13 ps shorter than the RVT one, with no loss
of hold on the paths tried. Where hold still misses, a BUFx2 is put before the register, the swaps pick
its flavour, and it stays only if the path gained. An incremental route then wires
the new buffers, and a second pass takes out the ones that the router detoured into
a setup miss.

Output ports are left out of the session's own targets. The layout tool's timer counts their budget
from the reference register's early arrival and sign-off from its late one, so they
read 29 ps worse at SS and 14 ps worse at FF in the session than in sign-off.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - d34a0a6
     - f35eed4
   * - setup/func/SS
     - -8.6 ps, 132 endpoints
     - +1.1 ps
   * - hold/func SS / TT / FF
     - -6.9 / -3.3 / -1.9 ps
     - +6.2 / +5.0 / +5.1 ps
   * - output setup / hold, SS
     - +25.8 / +48.2 ps
     - +25.6 / +48.2 ps
   * - electrical
     - passes
     - passes
   * - router violations after the ECO
     -
     - 0

The stage swapped 763 cells in its first rounds and 19 more after the two routes,
and 341 hold buffers remain. Design area went from 13,519 to 13,544 um2.
The whole stage takes about two minutes with four threads. The final stage now
also writes ``final_slow.spef``, ``final_typical.spef`` and ``final_fast.spef``, one
extraction under three names, since the kit has one set of rules.

The excerpts ``slack_before.txt`` and ``slack_after.txt`` beside this file hold the
sign-off lines and the worst setup path of each run.
