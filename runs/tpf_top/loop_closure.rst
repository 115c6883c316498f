=========================================================
Top level: the order buffer's decision loop, runs 51 to 54
=========================================================

Run 48 left the top's ECO stage at -35.1 ps (TNS -0.25 ns) on the order
buffer's go chain. These runs keep run 48's placement, clock tree and
routing (commit 188667a's flow up to the routed database) and change only
the clock stage (run 51) or the ECO stage's setup closure (runs 52 to 54).
The figures are the layout tool's, at SS, at the constraints' own port
reference.

Where run 48 stood
==================

The worst path ran from ``held_forward_lane[0]`` (y = 384 um, tap 2) to
the four ``held_forward_copy[*][2]`` registers (y = 239 to 246 um, tap 1)::

    launch clock (late)          492.8 ps, tap 2
    data path                    865.5 ps, 26 cells
    capture clock (early)        440.2 ps, tap 1
    reconvergence credit          17.8 ps (common only down to clock_centre)
    slack                        -35.1 ps

Two things kept the closure from moving the launch earlier, which its data
input had room for (+86.5 ps):

- Its room was bounded by its hold slack at FF, +9.9 ps, and that hold path
  was the scan chain's own, ``held_forward_lane[0]/QN`` into
  ``window[2][133]/SI``, with 803.5 ps of setup to spare.
- The leaves within the move's reach of 45 um were at most 27.8 ps earlier.

Of the 46 endpoints under 10 ps, 38 ran between taps 1 and 2. The two taps
share the clock only down to the centre buffer, so the derates on the
branches below it (about 340 ps of insertion) cost each such path about 34
ps of setup; two registers on one tap's leaves get a credit of about 42 ps.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Run
     - Change
     - ECO WNS, TNS
     - Result
   * - 51
     - A fifth tap, hung from its own branch buffer at the centre, takes
       the order buffer's sinks of the two middle pairs (3,213 sinks)
     - -60.1 ps, -0.52 ns in round 7 (routed -72.0 ps, -3.97 ns)
     - Stopped. The tap's tree spans about 280 um and its stages came out
       slow (77 and 64 ps); the loop's paths now crossed from the new tap
       into taps 0 and 3 (``window[2][1]`` into ``rel_spw_valid[0]``,
       routed -72.0 ps). The clock stage is back to four taps.
   * - 52
     - The closure leaves scan-in pins out of a register's hold room (the
       hold repair after each round buffers them), and may move a launch
       up the tree to a branch net, at most two registers a net and no
       earlier than the earliest register at the start of the closure;
       nine rounds
     - -18.1 ps, -0.11 ns
     - Not taken: two leaf nets end over the closure's clock slew bound of
       72 ps at SS (91.8 and 105.2 ps).
   * - 53
     - Four registers a branch net
     - -13.3 ps, -0.06 ns
     - Not taken: ``clkbuf_leaf_101_clock_tap_2_out`` drives 82.0 ps of
       slew at ``window[3][12]/CLK``. A skew buffer stood at the centre of
       registers 42 um from that leaf's driver, and the leaf net's wire to
       it (168.9 ps of slew at the buffer's input) slowed the whole net.
   * - 54
     - A clock move (to another leaf or branch net, or behind a skew
       buffer) is undone when a sink of the net it changes ends over the
       slew bound or over that net's worst slew before (commit 4815ab1)
     - -21.4 ps, -0.11 ns, hold +7.3 ps
     - Taken: no clock slew left and no router violation.

The routed result of a round moves by tens of picoseconds from its
estimate, both ways: run 53 read -19.6, -27.7, -27.7, -40.7 and -13.3 ps
before rounds 5 to 9, and run 54 -19.7, -36.9, -21.3, -21.3 and -21.4 ps.
Each round reroutes the clock pins that it moved, whose wires the
estimate does not know.

What is left on run 54
======================

The layout tool's worst path now launches and captures on tap 1 (credit
42.2 ps)::

    window[1][7]  (y = 193 um)  -> held_forward_copy[3][2]  (y = 239 um)   -21.4 ps
      launch clock (late)  484.5 ps;  capture clock (early) 441.8 ps
      data path            885.5 ps, of which 244.1 ps in six buffers:
        three after the window register (138.6 ps) to the go logic at
        y = 380 to 411 um, and three (105.2 ps) back to the copies

Sign-off's slack group reads -16.3 ps at func SS on 6 endpoints, hold +7.0
ps. Its worst path is ``held_forward_lane[0]``, which the closure moved to
an earlier leaf of tap 2 (arrival 478.1 ps), into
``held_forward_copy[3][2]`` on tap 1, so it still crosses taps.

The decision loop's registers sit in a band of about 250 um of the spine
(the window rows, ``select_shift``, ``held_forward_copy`` at y = 190 to
250 um; ``held_forward_lane`` and the go logic at 380 to 411 um), and the
loop crosses that band twice in each cycle. Eleven endpoints miss, all in
this loop but ``scan_out[27]`` (-6.7 ps, from ``u_bank6``), by at most
21.4 ps. What would close it is a placement that keeps the loop's cells
together (a region for the go logic, the window and the forward copies)
or an RTL change that cuts the loop; neither has been tried.
