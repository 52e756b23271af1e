Power and area recovery of the two-lane derivative
==================================================

Release 1.4 is the two-lane derivative ``vse_2lane`` with release 1.3's
function, outline, pins, clocks, limits and 8-cycle latency, with clock
gates on its macros and idle register groups and without the whole-design
80 ps repair margin. This record covers the rebuild of release 1.3 and its
power breakdown, the clock gates, the trial layouts, the stage balance,
repair and hold, the register copies, the equivalence proofs, and the
sign-off runs. Runs 45, 54 and 55 were made from clean
checkouts with empty build folders. Runs 46 to 50 were trial layouts built
from working copies whose scripts were then committed in the form that run
53 used, and their build folders are not kept.

Baseline: release 1.3 rebuilt
-----------------------------

Run 45 ran ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
checkout of ``3cce102`` with an empty build folder, in one run with
nothing changed during it. Sign-off ended with::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  faults       15 of 15 items passed, 470 s
   SIGNOFF FAIL vse_2lane (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, record

The lock check fails because the locked limits now hold the derivative's
outline as a goal on ``die_area_um2``, which the checkout of ``3cce102``
predates. Every other check passed. The figures equal run 43's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43
     - Run 45
   * - Cells at synthesis (sign-off's count)
     - 74,326
     - 74,326
   * - Cells placed and routed
     - 84,670
     - 84,670
   * - Cell area
     - 13,000.3 um2
     - 13,000.3 um2
   * - Setup WNS, ``func`` at SS
     - +98.6 ps
     - +98.6 ps
   * - Hold WNS, ``func`` at FF
     - +12.0 ps
     - +12.0 ps
   * - Wire length
     - 799,301 um
     - 799,301 um
   * - Power at TT, gather window
     - 111.24 mW
     - 111.24 mW
   * - Timing models
     - committed in ``3cce102``
     - equal to the committed ones (``rebuilt``, 3 of 3)

So a checkout of ``3cce102`` rebuilds run 43's layout, as the release
record states.

Baseline power breakdown
------------------------

``scripts/power_breakdown.py`` splits sign-off's instance power of run 45
(equal to run 43's) by class and by unit, for the gather window of camera
row 1 (2,071 cycles from 12,312.280 ns) and for the 5,120-cycle row period
that starts at the same time (``make GRADE=2lane power-row``). The rest of
the row (3,049 cycles) is derived from the two spans' energies. Cells that
synthesis flattened are given to units by their loads. The macros' clock-pin
energy is the 1.345 pJ of their Liberty's ``clk`` pin at the rate that
sign-off set on that pin.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Window
     - Row
     - Rest of the row
   * - Macros, Liberty clock-pin energy
     - 28.526
     - 28.526
     - 28.526
   * - Macros, other Liberty internal and switching
     - 0.561
     - 0.402
     - 0.294
   * - Macros, Liberty leakage
     - 1.289
     - 1.289
     - 1.289
   * - Macros, sign-off's estimate
     - 34.000
     - 34.000
     - 34.000
   * - Clock network
     - 10.206
     - 6.576
     - 4.110
   * - Registers
     - 24.698
     - 15.059
     - 8.511
   * - Combinational logic
     - 11.896
     - 6.472
     - 2.789
   * - Standard-cell leakage
     - 0.064
     - 0.070
     - 0.075
   * - Total
     - 111.240
     - 92.395
     - 79.594

By unit, the fronts (ingress and warp) drew 7.9 mW in the window and 7.3 mW
in the rest of the row, with 2.9 mW more in their clock branches, while
idle through the gather. The gathers drew 18.9 mW in the window and 0.6 mW
in the rest, behind release 1.0's gates. Of the 16,101 register clock pins
on ``clk``, 10,091 (62.7%) were behind a gate: 99.1% of the gathers',
99.5% of the merge's and 97.4% of the history lanes', window's and
output's, and none of the fronts', the history stream's and requester's,
the sequencer's, the ring's or the synchronizers'. No macro was behind a
gate. The eight gates of release 1.3 were enabled in all 2,071 cycles of the
window and gave 28 edges in the rest of the row.

Run 45's 2,802 hold buffers by class (``scripts/hold_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
   * - Before a macro input
     - 801
   * - Scan path, ending at a scan input
     - 1,228
   * - Other, at a register's D
     - 595
   * - Other, at a logic input
     - 178

The expected savings, from this breakdown, were about 20 of the macros'
28.5 mW of clock-pin power in both figures if each macro sees an edge only
when accessed (a color macro is accessed in about 12% of the window's
cycles, a disparity macro in 6%, a history macro in 6 to 9%), and about 11
to 19 mW of the window and 6 to 10 mW of the row average from gating the
fronts, the history stream and the color windows' 2,560-bit holds (their
clock branches and registers' clock pins).

Clock gates
-----------

The gates and their enables sit behind ``CLOCK_GATING``, which the
derivative's design description sets (``VSE_CLOCK_GATING=1``). Synthesis
keeps each gate as the kit's integrated clock gate. The specification's
section on clock gating lists the gates, their enables and the registers
below them. Release 1.4 adds 18 gates to release 1.3's 8:

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Below them
   * - one beside each of the ten macros
     - the macro's access, ``wr_en | rd_en``
     - the macro
   * - camera row gates (2)
     - a beat, a busy row, an abandoned frame, reset or a set color write
       enable
     - the ingress row state, the color write launchers and the warp
   * - color window gates (2), below the gather gates
     - ``load``
     - the 2,560-bit color windows
   * - history stream gate
     - a request outstanding or accepted, a write or reset
     - the stream's count, timer, packing register and write launchers
   * - requester row table gate
     - a row start
     - the requester's row table
   * - sequencer row list and open-row gates (2)
     - a camera ``sol``; an open row, a row start or a confirm
     - the sequencer's row lists and open-row fields

``scripts/gate_activity.py`` takes each gate's rising edges from the pin
activity of run 54's power run (the gather window) and of ``make
GRADE=2lane power-row`` (the row period), as the rate on the gate's output
times the span:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Window (2,071 cycles)
     - Rest of the row (3,049)
     - Specification
   * - camera row gates, L and R
     - 2,166 and 2,170
     - 0%
     - 67.4% and 67.6%
     - 0% and about 67%
   * - color window gates, L and R
     - 2,560 each
     - 24.2%
     - 0.3% and 0.4%
     - about 24% and 0%
   * - color macros, the buffer read and the buffer written
     - (macro)
     - 24.2% and 0%
     - 0% and 8.7%
     - about 12% and 4% averaged over the pair
   * - disparity macros, read and written
     - (macro)
     - 12.2% and 0%
     - 0% and 8.5%
     - about 6% and 4% averaged over the pair
   * - history macros ``u_hist_a`` and ``u_hist_b``
     - (macro)
     - 12.0% and 12.4%
     - 8.6% and 8.4%
     - about 9% and 6%
   * - history stream gate
     - 274
     - 0%
     - 67.4%
     - 0% and about 52%
   * - requester row table gate
     - 224
     - 0 edges
     - 1 edge
     - one cycle a row
   * - sequencer row list gate
     - 68
     - 0 edges
     - 2 edges
     - two cycles a row
   * - sequencer open-row gate
     - 64
     - 0%
     - 84.4%
     - while a row is open
   * - release 1.0's eight gates (gathers, merge, history lanes, window
       and output)
     - 4,971
     - 100%
     - 0.9%
     - 100% and 0%

Every figure agrees with the specification's estimate except three: the
history macros are accessed in 12% of the window's cycles, not 9% and 6%
(the cause was not traced), the
stream works in 67% of the rest, not 52% (its gate stays open while a
request is outstanding, including the wait for the answer), and the
sequencer's open-row gate is open whenever a row is open, 84% of the rest.
The 26 gates hold 15,057 of the 16,103 register clock pins on ``clk``
(93.5%, against 62.7% in release 1.3) and all ten macros. The 211
registers on ``ring_clk`` and the synchronizers are not gated. The
smallest group has 64 registers.

Each enable comes from a register or one level of logic. ``make
gate-setup`` takes the setup slack at every gate's enable from the stage
balance's endpoint report (the routed design at SS with sign-off's
extraction): the worst of the 26 enables
has +181.4 ps (``u_color_l_a``'s gate), and every gate passes::

   gate setup: 26 clock gates in the netlist, 26 enables timed
   u_color_l_a.g_gate.u_clock_gate.u_icg                                181.4
   u_color_r_a.g_gate.u_clock_gate.u_icg                                194.8
   gate setup: PASS, worst enable slack 181.4 ps

The macros' gates sit beside their clock pins, and the others where the
placer put them among their registers (the black squares in the placed
picture below). The port registers keep their clock within 24.5 ps of the
mean arrival (sign-off's port skew, 16.9 ps in release 1.3), inside the
47.2 ps that the specification allows.

Trial layouts
-------------

Runs 46 to 50 placed and routed the derivative with the changes of this
release one group at a time, in working copies. Their figures are the
flow's (the ECO step's timing with the platform's extraction), with the
window power and stage balance of run 47 from sign-off's power and
extraction runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 46
     - release 1.3's RTL, the 80 ps margin withdrawn, stage 3 bounded
       80 ps tighter
     - window power 111.91 mW (+0.7 mW), setup +40 ps at SS, 2,693 hold
       buffers (834 at macro inputs, 1,174 on scan paths, 684 other): the
       repair margin alone saves no power
   * - 47
     - the clock gates without the sequencer's, each macro tapped three
       levels above its launchers' leaf
     - window power 66.17 mW (macros 38.32, clock 5.19, registers 14.11,
       logic 8.55, leakage 1.34), stage spread 127.5 ps (stage 1 +34.1,
       stage 5 +39.1, stage 6 +161.6 ps), gate enables +99.0 ps at SS,
       79,859 cells, 3,921 hold buffers (1,306 at macro inputs, 2,033 on
       scan paths, 580 other)
   * - 48
     - taps climbed from the earliest launcher, no scan order
     - routed, not analysed further
   * - 49
     - taps at a fixed lead over the earliest launcher, scan chains put in
       the order of their leaf clocks
     - 2,669 hold buffers (0 at macro inputs, 224 on scan paths, 2,445
       other: the cam_l color window 577, the history window's
       ``next_word`` 1,146), setup +22.0 ps, hold +13.2 ps
   * - 50
     - taps chosen for the most hold slack on both sides of the macro,
       stage margins of 40, 60 and 40 ps on stages 1, 3 and 5, the
       sequencer's gates, read enables registered a cycle early
     - 78,528 cells, 1,942 hold buffers (24 at macro inputs, 226 on scan
       paths, 1,692 other, 934 of them at the cam_l color window), setup
       +27.4 ps, hold +14.1 ps
   * - 51
     - run 50's scripts committed (``619525d``), release 1.3's read
       enables back
     - 77,756 cells, 1,453 hold buffers (60, 183, 1,210), setup +43.3 ps;
       the timing-model read-back failed on the insertion of ``clk``
       (185.7 to 369.8 ps at SS against a range of 120 to 320 ps), which
       the clock gates widen, and the range became 100 to 400 ps
   * - 52
     - the color window gates below the gather gates and the row gates open
       while a color write is set (``8968d82``, both from the equivalence
       proofs)
     - 76,651 cells, 880 hold buffers (0, 258, 622), setup +32.3 ps, hold
       +12.2 ps; sign-off's electrical check failed on the slew at the
       history macros' gates (347.5 ps at SS against 320 ps), which the
       taps had hung on the root net
   * - 53
     - taps limited to a slew of 200 ps at the macro's clock cell
       (``91eeabd``)
     - the layout of the release: 76,976 cells, 1,225 hold buffers (131,
       275, 819), setup +36.3 ps and hold +12.3 ps with the flow's
       extraction, the slowest edge at a macro gate 153.4 ps at SS; run 54
       rebuilt the same layout files

The registered read enables of runs 47 to 50 relied on the gather parity
changing only at ``eye_start``, which the gather unit's inputs do not
promise, so its equivalence with release 1.3 could not be proved, and they
went back to release 1.3's logic in run 51. The colour window's hold
buffers (934 in run 50 and 280 in run 51) went away in run 52, where the
window's gate hangs below the gather gate, as the window's clock then comes
down the same branch as the lanes and the read side of its macros. That
cause was read from the hold classes, not from the paths.

Equivalence with release 1.3
----------------------------

``make equiv-units`` (``tests/equiv/run.sh``) proves each clock-gated unit's
outputs equal to the same module of release 1.3 (``3cce102``), with every
gate modelled as an enable, and runs among ``make signoff``'s own checks.
The proofs found three differences on the way, each fixed where the gated
RTL had changed the function:

.. list-table::
   :header-rows: 1

   * - Unit
     - Difference found
     - Fix
   * - ``vse_cam_gather``
     - the color and disparity read enables registered a cycle early held
       only while the gather parity changed at ``eye_start``
     - release 1.3's read enables back (``ca4795b``)
   * - ``vse_cam_gather``
     - a ``load`` outside an eye row moved the gated color window, which
       release 1.3's select under the gather gate did not
     - the window's gate below the gather gate (``8968d82``)
   * - ``vse_cam_ingress``
     - a color write enable that was set when the row gate shut stayed
       set
     - the set write enable in the row gate's enable (``8968d82``)

The macros' write addresses and the history stream's write data are
compared only in cycles with their write enable, since the row buffer
wrappers pass them to the macro, which takes them only with that enable.
In run 54 the proofs gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Result
     - Seconds
   * - ``vse_sram_256x128``, ``vse_sram_256x256``
     - PROVED
     - 116, 311
   * - ``vse_sequencer``
     - PROVED
     - 12
   * - ``vse_history_requester``, ``vse_history_stream``
     - PROVED
     - 15, 7
   * - ``vse_cam_ingress``
     - PROVED
     - 2
   * - ``vse_cam_gather``
     - PROVED
     - 249
   * - ``vse_cam_front``
     - FAIL, proof not done in 600 s
     - 804

::

   equiv: FAIL (7 of 8 units proved, 841 s)

``vse_cam_front`` stays undecided: its warp runs under the camera row gate,
and release 1.3's warp takes its data registers in every cycle, while the
gated warp holds them, so the two agree only while each stage's valid bit
is set, which neither signal correspondence nor 600 s of PDR closed.
Auxiliary lemmas (the warp idle while the gate is shut, data equal while
valid) did not close it either. The unit stands in ``signoff/pending``, so
``make signoff`` ends with that one check failing. The camera front's unit
bench runs with and without the gates, and the ingress below it is proved.

The planted fault ``ingress_abandon_edge`` (a sign-off fault) takes
``frame_abandon`` out of the row gate's enable, and the ingress's proof
fails::

   equiv vse_cam_ingress: FAIL (6 s, outputs differ in cycle 12: ev_sol pixel_first pixel_parity pixel_x row_restart, ...)

``tests/faults/gate_drops_edge.patch`` takes ``rd_en`` out of a 256 x 128
macro's gate enable, and that wrapper's proof fails with ``rd_data``
differing in cycle 1.

Mutants
-------

Sign-off's mutant check on the default draw (run 54): 29 of 30 mutants
caught (96.7%, bar 85%) and 20 of 20 control mutants (bar 70%); the one
survivor is release 1.0's sequencer claim guard (``!abandon_here``), which
the claim-guard proof shows changes no output. Draws 2 and 3 (``signoff run
signoff/vse_2lane.toml --only mutants --seed N`` on the RTL of ``171d7db``)
caught 25 of 30 (83.3%) each, and 19 of 20 control mutants:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - New logic
   * - 2
     - ``vse_merge.sv:218``, ``left_code[1]`` stuck at 0
     - no
   * - 2
     - ``vse_sequencer.sv:152``, ``event_failed[c]`` stuck at 0
     - no
   * - 2
     - ``vse_sequencer_timer.sv:71``, the timer's reset stuck off
     - no
   * - 2
     - ``vse_ring.sv:124``, ``status_request`` clear stuck at 0
     - no
   * - 2
     - ``vse_sram_256x128.sv:25``, ``u_disp_r_a``'s gate enable with
       ``rd_en[0]`` stuck at 1
     - yes: the gate stays open
   * - 2, control
     - ``vse_sequencer.sv:331``, ``!fail_here[p]`` stuck at 1
     - no
   * - 3
     - ``vse_warp_eye.sv:168``, a window bit stuck at 1 in the accept compare
     - no
   * - 3
     - ``vse_sequencer.sv:60``, ``cam_sof[1]`` stuck at 0 in the sof match
     - no
   * - 3
     - ``vse_sequencer_timer.sv:80``, ``ahead_valid`` inverted
     - no
   * - 3
     - ``vse_clock_gate.sv:9``, ``u_disp_l_a``'s gate test enable stuck at 1
     - yes: the gate stays open
   * - 3
     - ``vse_cam_gather.sv:37``, the gather gate enable with ``rst`` stuck
       at 1
     - release 1.0's gate, now also above the color window's gate
   * - 3, control
     - ``vse_sequencer.sv:219``, the wrap condition inverted
     - no

The two survivors in the new logic keep a macro's clock gate open, which
changes no output of the block, so no test through the ports can catch
them. Their only effect is an enable share of 100% in the gate activity
table. The gather gate held open lets a color window load outside an eye
row, which the sequencer never asks for, and was not given a new test.
The draws were not used to change any test or RTL.

Stage balance and repair
------------------------

Release 1.3 repaired the whole design to an 80 ps setup margin after the
clock tree and at global routing. Release 1.4 repairs to release 1.0's
0 ps and bounds only the chain stages that fell short on sign-off's
extraction in run 47 (stage 1 at +34.1 ps, stage 5 at +39.1 ps, stage 3
at +104.3 ps with an 80 ps bound) by the period less their margin while
those repairs run: 40 ps for stages 1 and 5 and 60 ps for stage 3
(``flow/stage_margin.tcl``, ``VSE_STAGE_MARGINS``). The bounds come off
before any constraint file is written. Each stage's worst setup slack at
SS, placed (the flow's estimate, ideal clocks) and routed (sign-off's
extraction, ``make final-stage-balance``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed, run 45
     - Placed, run 54
     - Routed, run 45
     - Routed, run 54
   * - 1
     - +5.9
     - +31.0
     - +113.6
     - +86.2
   * - 2
     - +14.0
     - +36.6
     - +131.6
     - +116.0
   * - 3
     - -4.4
     - +2.1
     - +112.9
     - +90.3
   * - 4
     - -27.2
     - -7.7
     - +127.1
     - +41.1
   * - 5
     - +44.6
     - +1.4
     - +119.3
     - +85.1
   * - 6
     - +80.2
     - +31.9
     - +160.7
     - +126.3
   * - 7
     - +39.7
     - +72.8
     - +116.5
     - +112.2
   * - 8
     - +63.5
     - +57.1
     - +124.4
     - +83.9
   * - Worst and spread
     - -27.2, 107.4
     - -7.7, 80.5
     - +112.9, 47.8
     - +41.1, 85.2

The routed spread of 85.2 ps stays inside the 141 ps band with the worst
stage 4 at +41.1 ps, so the stage margins hold the chain together without
the whole-design margin. Stage 4, which has no margin of its own, is now
the worst; stages 1, 3 and 5, which have, stay 44 to 49 ps above it.

The repairs of run 54 against run 45's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 45 (80 ps everywhere)
     - Run 54 (0 ps, stage margins)
   * - Endpoints short of the margin after the clock tree
     - 728
     - 228
   * - Cells resized after the clock tree (to a faster Vt)
     - 17,158 (12,600)
     - 16,079 (11,976)
   * - Cells resized at global routing (to a faster Vt)
     - 2
     - 549 (428)
   * - SLVT cells
     - 5.4%
     - 3.8% (2,932 of 76,976)
   * - Worst placed path (flow's estimate, ideal clocks)
     - -80.8 ps, the color window's ``load`` select
     - -7.7 ps, a lane's stage 3 to stage 4
   * - Setup WNS at SS, sign-off
     - +98.6 ps
     - +41.1 ps

The repairs still resize nearly as many cells, most of them to a faster Vt,
although a third as many endpoints fall short. The stage bounds cover 870
endpoints, and the repair works on every failing path's total slack. Which
cells it resized, and why, was not traced. Downsizing of paths with slack to
spare was tried in runs 46 and 49 with the router's power recovery, which
changed no cell, and the flow's own power recovery step stopped with a
timer error on the two-corner setup, so no downsizing step is in the flow.
At TT the faster Vt costs little: the standard cells' leakage is 0.05 mW.

Hold buffers
------------

``scripts/hold_classes.py`` on the final netlists of runs 45 and 54:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 45
     - Run 54
   * - Before a macro input
     - 801
     - 131
   * - Scan path, ending at a scan input
     - 1,228
     - 275
   * - Other, at a register's D
     - 595
     - 755
   * - Other, at a logic input
     - 178
     - 64
   * - Total
     - 2,802
     - 1,225

Before each macro's inputs (a buffer that feeds two macros counts for
each):

.. list-table::
   :header-rows: 1

   * - Macro
     - Run 45
     - Run 54
   * - ``u_color_l_a``, ``u_color_l_b``
     - 83, 1
     - 0, 0
   * - ``u_color_r_a``, ``u_color_r_b``
     - 260, 122
     - 0, 0
   * - ``u_disp_l_a``, ``u_disp_l_b``
     - 100, 71
     - 0, 0
   * - ``u_disp_r_a``, ``u_disp_r_b``
     - 13, 13
     - 0, 0
   * - ``u_hist_a``, ``u_hist_b``
     - 141, 48
     - 131, 0

Two classes had their cause in the layout and were fixed there. The
macros' taps now sit on their earliest launcher's clock path at the level
that leaves most hold slack on both sides of the macro (DR-24), and the
scan chains are put in the order of their flip-flops' leaf clock nets
after the tree (``flow/scan_order.tcl``), which lengthens the scan wire by
about 1%. ``u_hist_a`` keeps 131 buffers because the slew bound at its
gate holds its tap two levels lower than the hold balance chose in run 52,
where it had none (the tap line: hold slack 17.0 ps at its inputs). The
other buffers stand mostly after the input ports whose minimum input delay
is short: ``hist_data`` (``u_history.beat_data``, 399), ``cam_l_rgb``
(94), ``hist_row`` (82) and ``cam_r_rgb`` (31). They depend on the port
constraints and the insertion at the port registers, not on an order or a
tap, and were left.

Register copies
---------------

Cloning follows release 1.0's rule from placed timing (a register with
32 loads or more whose worst path is within the stage band of the worst
endpoint gets copies near its loads, ``flow/clone_registers.tcl``). Run 54
made 58 copies of 56 registers, against release 1.3's 60 copies of 55:
the gather lanes' ``stage2_inner`` words, the warps' ``mul_code`` and eye
gains, and the gathers' ``gain[7]``. ``make GRADE=2lane clone-table`` gives
each register with its fanout, each copy's fanout, and the worst slack at
SS of the register and its copies: at cloning (the placement's timing when
the copies were made), placed and routed with sign-off's extraction, in
``runs/10_clone_table.rst``. The worst copy's slack is +2.1 ps placed and
+66.3 ps routed. No layout without copies was built for this release, so
the table has no "before" slack from such a layout.

Power and area against the targets
----------------------------------

Run 54's power at TT, by class, against run 45's (mW). The row figures
come from ``make GRADE=2lane power-row`` on run 53's build, whose layout
files (``3_place.def``, ``6_final.def``, ``6_final.v``) equal run 54's;
``scripts/power_breakdown.py`` produced both tables
(``runs/10_power_tables.rst`` holds its whole output for both runs):

.. list-table::
   :header-rows: 1

   * - Class
     - Window, run 45
     - Window, run 54
     - Row, run 45
     - Row, run 54
   * - Macros, Liberty clock-pin energy
     - 28.526
     - 2.773
     - 28.526
     - 1.997
   * - Macros, other Liberty internal and switching
     - 0.561
     - 0.278
     - 0.402
     - 0.212
   * - Macros, leakage and sign-off's estimate
     - 35.289
     - 35.289
     - 35.289
     - 35.289
   * - Clock network
     - 10.206
     - 5.186
     - 6.576
     - 3.940
   * - Registers
     - 24.698
     - 13.896
     - 15.059
     - 9.318
   * - Combinational logic
     - 11.896
     - 8.343
     - 6.472
     - 4.706
   * - Standard-cell leakage
     - 0.064
     - 0.050
     - 0.070
     - 0.053
   * - Total
     - 111.240
     - 65.816
     - 92.395
     - 55.515

Each lever against its expected saving:

.. list-table::
   :header-rows: 1

   * - Lever
     - Expected (window, row)
     - Measured (window, row)
   * - Macro clock gates (the macros' clock-pin and other Liberty power)
     - about 20 mW, 20 mW
     - 26.0 mW, 26.7 mW
   * - Unit and window gates (clock network, registers and logic of the
       standard cells)
     - 11 to 19 mW, 6 to 10 mW
     - 19.4 mW, 10.1 mW
   * - Repair margin withdrawn (run 46 against run 45, release 1.3's RTL)
     - under 0.3 mW of leakage
     - none (window +0.7 mW)

The macros gain more than expected because their access rates are close to
the low end of the plan's (a macro is clocked in 0 to 24% of the window's
cycles). The logic's saving also holds the smaller repair and the
removed hold select of the color windows, which the breakdown cannot part
from the gates. By unit, the fronts (ingress and warp) fell from 7.9 to
0.7 mW in the window, and the history stream from 0.4 to 0.05 mW, while
the gathers, the merge and the history lanes, which work through the
window, kept most of theirs. The macros' estimate (34 mW) and leakage
(1.3 mW) now make up 54% of the window's power.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.3 (run 43)
     - Release 1.4 (run 54)
   * - Power at TT averaged over the 5,120-cycle row
     - at most 73.9 mW
     - 92.4 mW
     - 55.5 mW (met)
   * - Power at TT in the gather window
     - at most 94.5 mW
     - 111.2 mW
     - 65.8 mW (met)
   * - Cells after routing
     - at most 84,670
     - 84,670
     - 76,976 (met)
   * - Cell area after routing
     - at most 13,000.3 um2
     - 13,000.3 um2
     - 12,244.5 um2 (met)
   * - Die
     - at most 66,207.3 um2
     - 66,207.2 um2
     - 66,207.2 um2 (met)
   * - SLVT share
     - at most 32% of cells
     - 5.4%
     - 3.8% (2,932 cells)
   * - Static drop, gather window of the workload
     - at most 3% a rail
     - 2.43% (17.0 mV)
     - 1.56% (10.9 mV)
   * - Static drop, gather window at the shortest row period
     - at most 3% a rail
     - not taken
     - 1.73% (12.1 mV), 77.2 mW

The second window (DR-25) is camera row 1's gather in the locked bench's
``shortest_period`` run (rows every 2,600 cycles, camera R 512 cycles
ahead, 9,935.920 to 11,888.873 ns), where row 2 lands and streams through
the gather (``make GRADE=2lane power-short``, ``signoff/vse_2lane_short.toml``,
on run 53's build). It draws 77.2 mW (macros 40.3 mW, clock network 7.6,
registers 19.2, logic 10.1), 11.4 mW more than the workload's window, and
its drop of 1.73% stays under the limit. The bench has no run at exactly
2,592 cycles a row.

Sign-off
--------

Run 54 ran ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
checkout of ``171d7db`` with an empty build folder, at 8 threads, once and
without a pause. Its layout files equal run 53's. The sign-off command
ended with::

   PASS  electrical   13 of 13 items passed, 644 s
   PASS  slack        42 of 42 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  power        4 of 4 items passed, 1790 s
   PASS  ir           2 of 2 items passed, 2106 s
   PASS  faults       16 of 16 items passed, 418 s
   figures: bench_row_cycles=2071 synth_cells=69503 die_area_um2=66207 core_area_um2=51360 cell_area_um2=12245 wire_length_um=7.4685e+05 power_mw=65.816 period_ns=0.943 setup_slack_ns=0.041073 hold_slack_ns=0.012059 timed_endpoints=86050 exceptions=11 excepted_endpoints=33292 max_delays_ns=6.943
   SIGNOFF PASS vse_2lane: 30 passed; not applicable: frozen, antenna, levels, record

Its own checks, run by the same make::

   == netlist-digests: PASS
   == check-floorplan: PASS
   == scan-shift: PASS
   == reset-sim: PASS
   == clock-report: PASS
   == layout-check: PASS
   == hold-cells: PASS
   == final-latency: PASS
   == final-stage-balance: PASS
   == gate-setup: PASS
   == equiv-units: FAIL
   == lef-check: PASS
   == liberty-check: PASS
   make signoff: some step failed, see above

Every own check passed but ``equiv-units``, whose camera front is
undecided and listed in ``signoff/pending``. The scan shift passed through
all 16 chains (the longest 1,074 flip-flops) and the four-state reset
simulation found no unknown control output, both with the gates in. The
timing-model read-back passed with the committed views equal to the built
ones (sign-off's ``rebuilt``, 3 of 3).

Run 55 ran ``signoff run signoff/vse_2lane.toml --release`` on the same
checkout and build::

   PASS  faults       16 of 16 items passed, 401 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vse_2lane: 31 passed; not applicable: frozen, antenna, levels

Figures of run 54:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - Setup WNS at SS, TT, FF
     - +41.1, +205.3, +282.9 ps
     - +626.2, +737.4, +797.4 ps
   * - Hold WNS at SS, TT, FF
     - +31.4, +18.7, +12.1 ps
     - +31.4, +18.7, +12.1 ps

TNS is 0 in every mode and corner. The stage spread is 85.2 ps with stage 4
worst at +41.1 ps, ``row_cycles`` 2,071, the latency 8 cycles for every
pixel, 69,503 cells at synthesis (sign-off's count; release 1.3 74,326) and
76,976 placed and routed, 12,244.5 um2 of cell area, 3.8% SLVT, 54.6%
utilization routed, wire length 746,855 um (799,301), DRC 0 and LVS 0
opens and 0 shorts, global routing with no gcell edge short of tracks,
coverage 100% of lines and 99.8% of branches, ``clk`` at the registers
314.3 to 364.5 ps at SS with a port skew of 24.5 ps.

.. image:: vse_2lane_gated_placed.png
   :width: 600

Run 54's placement (drawn by ``scripts/layout_image.py`` from run 53's DEF,
which equals run 54's): the camera units (blue and green), the merge (red),
the history (orange), the sequencer and ring (brown) and the 26 clock gates
(black squares), with the ten macros in purple.

.. image:: vse_2lane_gated_routed.png
   :width: 600

The routed layout, with its M6 (light blue) and M7 (orange) wires and the
clock gates in black. The macros' gates sit at the top of each macro
column, beside the macros' clock pins.

What failed or went unchecked
-----------------------------

* The camera front's equivalence with release 1.3 is undecided (see
  above), so ``make signoff`` ends with ``equiv-units`` failing, and the
  item stands in ``signoff/pending``.
* Mutant draws 2 and 3 stay at 83.3%, and two of their survivors, gates
  held open, can only be seen in the gate activity, which no check bounds.
* The repair without the whole-design margin still resizes about 16,600
  cells, and no downsizing step runs. Why the repair resizes so many was
  not traced.
* ``u_hist_a`` has 131 hold buffers at its inputs, the price of the slew
  bound on its tap.
* The row-average and short-period power and drop were taken on run 53's
  build, not run 54's. Their layout files are equal.
* Runs 46 to 50 were made in working copies whose build folders are not
  kept. Their figures come from those runs' logs as read at the time.
* The power, the drop and every path through a macro rest on the macros'
  typical-only views and sign-off's fixed macro estimate. The activity
  comes from a run without cell delays, so glitch power is left out.
* The locked bench has no run at exactly 2,592 cycles a row. The second
  power window uses its ``shortest_period`` run at 2,600.



