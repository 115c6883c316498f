==========================
Partition scan port budgets
==========================

Flat timing across both levels showed the top's func-mode scan paths through
the partitions missing by about 365 ps, for example ``scan_in[24..30]`` into a
partition's scan inputs and ``u_bank6`` to ``scan_out[24]``. The top's scan
pins keep 50% of the period outside, and the partition's own scan ports had
been given the same 50%. A partition could therefore use the half that the
top needs for its 100 to 500 um of wire from the south-edge pins. In the
partition of commit 41dbc8d it used about 240 ps of it, because the chains
started and ended wherever their strips of rows did, up to 190 um from the
scan pins.

Fix
===

The scan ports now take the channels' budget, 85% of the period outside, in
func and in shift (section Partition port budgets of the specification). The
top keeps 35% (318 ps) for its wire and repeaters in func and 45% in shift.
The placement stage restitches each chain so that it starts and ends on the
input port register nearest its own scan pins (1.8 to 9.2 um away at the first
placement). The tail keeps the input registers' early clock, since the clock
tree no longer counts ``scan_out`` as the port of an output register.

With a minimum of 0 the first flop's input could not meet both corners. The
sign-off run on the first layout read::

    fail setup/func/SS: -0.005397 ns (at least 0), scan_in[0] to dsp_seq_q[2]$_DFF_P_/SI
    fail hold/func/FF: -0.006162 ns (at least 0), scan_in[3] to dsp_seq_q[8]$_DFF_P_/SI

Hold at FF needs about 31 ps from the pin, and the same buffers take about
twice that at SS, where 55 ps is left after the capture clock's early arrival.
A scan input now has the channels' minimum of 20 ps outside, which the top's
port buffer and at least 100 um of wire give (section Partition port budgets).

.. list-table::
   :header-rows: 1

   * - Sign-off item, ps
     - 41dbc8d, 50% budget
     - 41dbc8d, new budget
     - this run
   * - scan_in setup, func SS
     - +173.0
     - -145.1
     - +4.2
   * - scan_in hold, func FF
     - +20.9
     - +40.9
     - +5.6
   * - scan_out setup, func SS
     - +101.1
     - -217.1
     - +24.8
   * - scan_out hold, func FF
     - +62.3
     - +62.3
     - +32.7
   * - worst setup / hold, all paths
     - +1.1 / +5.0
     -
     - +2.8 / +3.3

The middle column is the first one moved by the new budget (318.15 ps more
outside for setup, 20 ps more for the inputs' hold). The flat figures should gain by the difference between
the last two columns, about 149 ps on the inputs and 242 ps on the outputs.
What remains of the 365 ps is the top's own wire, which must now fit in 318 ps.
Flat timing was not run again.

The layout is of commit b72cb09, sign-off run ``map_bank-nodrc``, which the
machine's OOM killer ended before mutants, gatesim, rtl, routing, power, ir and
the SDC checks reported (``nodrc_signoff.txt``). The worst
setup item is ``rel_ps_line[84]`` at SS (+2.8 ps) and the worst hold item
``fill_beat[2]`` at FF (+3.3 ps), both channel inputs. In shift the scan ports
keep more than 1.36 ns. The scan flush passes on all four chains (2,621,
2,615, 2,621 and 2,620 flops).
