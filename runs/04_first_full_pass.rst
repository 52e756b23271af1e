First full pass
===============

These runs take the block from the netlist to a routed GDS and the whole
sign-off (``make signoff``). The flow after placement is the clock tree with
the macros' clock pins on taps of the register tree, timing repair with the
SDC read again, global and detailed routing with antenna repair, fill, a
timing ECO on the routed design, the final report and the GDS merge. Each
step saves its database. A whole flow from the netlist takes about five
minutes at eight threads, and a whole sign-off run about 35 minutes.

Macro clock taps (run 07)
-------------------------

Run 07 took the landed RTL of the trial netlist (``2a1719e``) through the
new steps. The first tap put each macro's clock pin straight on the input
net of the leaf buffer that clocks most of its launching registers. At FF
the tree then clocked the macros about 110 ps after those registers,
because the wire from that net to the macro's clock pin added 104 ps::

   152.66 ^ clkbuf_leaf_71_clk/Y            (launching register's leaf)
   158.14 ^ clkbuf_5_11__f_clk/Y            (the tap)
   262.34 ^ u_color_r_a.u_ram/clk           (macro clock pin)

Hold repair after the tree found 1,618 failing endpoints, the worst at
-70.1 ps on ``u_color_r_a.u_ram/wd_in[41]``, and inserted 4,088 hold
cells. The tap now drives a buffer of the macro's own, placed beside its
clock pin and fed two tree levels above the leaf buffer. The worst hold
before repair became -34.2 ps and the repair inserted 1,228 cells.

Global routing ended with no gcell edge short of tracks, and detailed
routing with no violation. On the routed design, extracted with the
platform's rules, the ECO stage found setup at +51.9 ps and hold at
-10.4 ps, and left +16.5 ps and +10.2 ps. The sign-off run on that layout
was stopped once the frozen RTL was ready. By then it had failed three
checks, each mended before run 08:

* crossings: the commit and status handshakes had no ``[[crossing]]``
  entries. They are now listed as synchronizers, with the shadow set and
  the status copies as qualified data.
* electrical: the 32 scan ports met flip-flops with no buffer, because the
  chains are stitched after the ports are buffered. The clock tree step now
  buffers them first.
* slack in ``shift``: hold from ``scan_in[14]`` to the first flip-flop of
  its chain missed by 58.9 ps at SS, on 16 endpoints. The flow times only
  ``func``, where the scan ports' hold is left to ``shift``, so the flow now
  gives them the input and output delays of ``shift`` for hold
  (``flow/scan_hold.tcl``).

First whole sign-off run (run 08)
---------------------------------

Run 08 is the first ``make signoff`` on the frozen RTL (``eed936e``). The
verdict was FAIL, on two checks, with the throughput goal open::

   FAIL  ir           0 of 2 items passed, 1980 s
           fail drop/VDD: 3.3351 % (at most 3), 23.3 mV at u_hist_a.u_ram (332.377, 132.048)
           fail drop/VSS: 3.4073 % (at most 3), 23.9 mV at u_hist_a.u_ram (332.377, 132.048)
   OPEN  goals        0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vse: run once with --record, and commit it
   SIGNOFF FAIL vse (not signed off): 26 passed; failed: ir, record; open: goals

Every other check passed, slack in both modes at every corner included:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - TNS
   * - ``func`` SS
     - +28.7 ps
     - +22.3 ps
     - 0
   * - ``func`` TT
     - +211.6 ps
     - +15.0 ps
     - 0
   * - ``func`` FF
     - +296.8 ps
     - +8.7 ps
     - 0
   * - ``shift`` SS, TT, FF
     - +622.1, +732.4, +791.8 ps
     - +22.3, +15.0, +8.7 ps
     - 0

The other figures of run 08: DRC 0 (the deck ran on 130 of 648 windows, and
71,913 markers in 14 rules that stock blocks also break are not judged),
LVS with 0 opens and 0 shorts of 69,370 nets, 0 router violations, 93.6 mW
at TT on the workload run (64.2 mW of it in the macros, an estimate), clock
skew 35.2 ps and port skew 17.1 ps. Mutants: 29 of 30 caught and 20 of 20
control mutants. The one survivor holds ``!abandon_here[p]`` at 1 in the
sequencer's claim, which only matters when a row of a provisional frame
lands within its 512-cycle wait. A row takes 2,048 beats, so no input can
make that happen, but the prover did not decide it and it stays listed.

The project's own checks on run 08:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, routed netlist
     - 16 of 16 chains, 15,021 scan flip-flops, none outside a chain,
       longest chain 988
   * - Four-state reset, netlist and RTL
     - 0 unknown samples on 7 control outputs after reset
   * - Clock insertion, ``clk`` at SS and FF
     - 253.5 to 294.2 ps (skew 40.7 ps), 157.2 to 180.5 ps (skew 23.3 ps)
   * - Macro clock lead over the launching registers, SS and FF
     - -0.4 to 28.7 ps, -0.4 to 25.2 ps
   * - Hold at FF after the tree, before repair (flow estimate)
     - worst -30.1 ps, 591 failing endpoints
   * - Hold cells after the tree, and in the final layout
     - 1,161 (431 at macro inputs), 2,149 (586 at macro inputs)
   * - Latency
     - 9 cycles for every pixel
   * - Stage balance, flow extraction at SS
     - worst stage 3 at +21.8 ps, spread 93.2 ps (limit 141)
   * - Layout check
     - failed to run: the final DEF has no M7 blockages, and a ``TAPER``
       wire stopped the parser. Both are mended, and on the layout of run 09
       it passes: no wire in a band, utilization 55.9%, SLVT 2.7%

The drop was at the history macros on the east edge. The M7 band over their
column leaves M6 no way up to the M8 and M9 mesh there, so their current
ran west on M5 and M6 to the history channel's M7 straps, and the channel
itself already stood 11 mV down. The power grid now has M7 straps at a
5.4 um pitch in the channels, twice as many as before, and one strap pair
in the strip between each outer band and the core's edge, so that the edge
columns are fed from both sides.

Power grid (run 09)
-------------------

Run 09 is the same RTL and flow with the new grid, checked with
``signoff run --only ir``::

   PASS  ir           2 of 2 items passed, 1189 s
   drop/VDD 1.3497 % (at most 3), 9.45 mV at u_hist_a.u_ram (332.377, 132.048)
   drop/VSS 1.3876 % (at most 3), 9.71 mV at u_hist_a.u_ram (332.377, 132.048)

.. list-table::
   :header-rows: 1

   * - Run
     - Worst static drop
     - Place
   * - 08
     - 3.41% (23.9 mV, VSS)
     - ``u_hist_a.u_ram``
   * - 09
     - 1.39% (9.7 mV, VSS)
     - ``u_hist_a.u_ram``

The macros' power is the specification's estimate (4 mW a 256 x 256 macro
and 2.5 mW a 256 x 128 macro), so the drop is an estimate too.

Whole run with the new grid (run 10)
------------------------------------

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of run 09,
which wrote ``runs/signoff.csv``. Every check of the sign-off command
passed, and only the throughput goal stands open::

   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_row_cycles: 4120 (at most 2300) [open: ...]
   SIGNOFF OPEN vse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - Setup WNS, ``func`` at SS, TT, FF
     - +28.7, +211.6, +296.8 ps
     - +29.9, +247.2, +309.5 ps
   * - Hold WNS, ``func`` at SS, TT, FF
     - +22.3, +15.0, +8.7 ps
     - +23.5, +11.9, +7.3 ps
   * - Setup WNS, ``shift`` at SS, TT, FF
     - +622.1, +732.4, +791.8 ps
     - +593.5, +712.9, +778.6 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Static IR drop
     - 3.41% (fail)
     - 1.39%
   * - Power at TT, workload run
     - 93.6 mW
     - 93.7 mW
   * - DRC, LVS
     - 0, 0 opens and 0 shorts
     - 0, 0 opens and 0 shorts
   * - Cells placed and routed
     - 66,179
     - 66,085
   * - Clock skew, port skew
     - 35.2 ps, 17.1 ps
     - 41.0 ps, 23.3 ps
   * - ``clk`` insertion at SS and FF (own clock report)
     - 253.5 to 294.2 ps, 157.2 to 180.5 ps
     - 248.4 to 294.6 ps, 151.1 to 182.3 ps
   * - Macro clock lead at SS and FF
     - -0.4 to 28.7 ps, -0.4 to 25.2 ps
     - -3.2 to 32.5 ps, -5.3 to 26.7 ps
   * - Hold cells after the tree, in the final layout
     - 1,161 (431 at macros), 2,149 (586 at macros)
     - 1,091 (381 at macros), 1,905 (634 at macros)
   * - Stage balance, worst stage and spread
     - +21.8 ps, 93.2 ps
     - +25.4 ps, 98.1 ps

The project's own checks all passed in run 10: 16 of 16 chains shift
through, no control output is unknown after reset in the netlist or the
RTL, no wire lies in an M7 band, utilization is 55.9%, SLVT is 2.7% of
cells, and the latency is 9 cycles.

Not checked
-----------

The timing of the macros rests on their typical-only views with a 10%
derate, so every path through a macro is an estimate. The scan shift
simulation is zero-delay, so shift timing rests on sign-off's ``shift``
mode alone. The ECO stage repaired with the flow's own extraction, not
with sign-off's SPEF.
