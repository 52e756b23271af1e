The two-lane derivative
=======================

Release 1.3 adds ``vse_2lane``, the block with two gather lanes, placed and
routed from the RTL in its own outline (``make GRADE=2lane``). This record
covers the first synthesis and the outline, the floorplan and the first
placements, what was fixed in synthesis, the RTL, the scan stitch and the
repair margin, the register copies, and the sign-off runs. Runs 33 to 40
and 42 were made in the working build folder, runs 41, 43 and 44 from
clean checkouts.

First synthesis and the outline
-------------------------------

Run 33 synthesized release 1.2's RTL with ``LANES`` = 2 and release 1.2's
synthesis script (the blend's bound of stage 8 included): 73,315 cells,
16,252 of them registers, 32,833.7 um2 of area in synthesis's Liberty
areas. The plan expected about 73,000 cells, so the planned size stands.
``make GRADE=2lane count-units`` repeats the count with the module borders
kept (74,426 cells, 1.5% more than the flat run, which optimises the
borders away):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Of which
   * - Camera L (``u_cam_l``)
     - 26,723
     - warp 8,320, ingress 727, color window 7,831, disparity window 722,
       lane 0 4,506, lane 1 4,512
   * - Camera R (``u_cam_r``)
     - 26,812
     - warp 8,268, ingress 729, color window 7,936, disparity window 724,
       lane 0 4,477, lane 1 4,540
   * - History (``u_history``)
     - 13,612
     - window 5,531, lanes 2,376 and 2,324, requester 1,143, output
       1,261, stream 748
   * - Merge (``u_merge``)
     - 2,029
     -
   * - Sequencer (``u_sequencer``)
     - 1,851
     - timer 171
   * - Register ring (``u_ring``)
     - 1,520
     - node 662
   * - Row buffer wrappers, resets and top-level logic
     - 1,879
     - ten macros with 11 to 13 cells of wrapper each

The ten macros hold 22,015.1 um2 of the synthesized area, so the standard
cells hold 10,818.6 um2, and 52% utilization over a core 171.99 um tall
gives (10,818.6 + 22,376) / 0.52 / 171.99 = 371.16 um, rounded up to 6,874
sites: a core of 371.196 by 171.99 um and a die of 375.516 by 176.31 um
(66,207.2 um2). The derivation is in the specification.

Floorplan
---------

The five macro columns keep release 1.0's order, orientations and pin
sides. The center and history channels keep their release 1.0 widths
(43.8 and 60.3 um) and the camera channels share the rest, 67.0 um each.
A third of the wider core (123.7 um of M7) is reserved over the macro
columns; the color L band would have left 1.2 um of M7 at the core's west
edge, where the power grid needs a strap pair, so a band at the core's
edge now keeps 1.8 um there. The pins come from a table of release 1.0's
routed pins (``flow/pins_release10.txt``), and the floorplan check holds
all 304 signal pins to it within 1 nm.

.. image:: vse_2lane_floorplan.png
   :width: 600

The macro columns (purple) and the M7 straps (orange) in the four logic
channels and the two edge strips.

First placement
---------------

Run 34 placed the netlist of run 33. The worst setup slack at SS (scan
flip-flops, clock gates, derates and 28 ps of uncertainty in, ideal clocks)
was -100.2 ps with a TNS of -1,138.1 ps, and five stages lay outside the
141 ps band. The table gives each stage's worst slack in ps, placed with
ideal clocks, and for run 43 also routed with sign-off's SS extraction
(the worst and TNS there are the whole design's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 34
     - Run 35
     - Run 39
     - Run 43, placed
     - Run 43, routed
   * - 1
     - -12.6
     - +15.0
     - +18.9
     - +5.9
     - +113.6
   * - 2
     - +41.0
     - +15.6
     - -2.9
     - +14.0
     - +131.6
   * - 3
     - -100.2
     - -17.2
     - -38.8
     - -4.4
     - +112.9
   * - 4
     - +48.1
     - -8.4
     - +46.9
     - -27.2
     - +127.1
   * - 5
     - -70.4
     - +1.7
     - -14.7
     - +44.6
     - +119.3
   * - 6
     - +92.1
     - +33.8
     - +53.7
     - +80.2
     - +160.7
   * - 7
     - +95.8
     - +79.4
     - +14.7
     - +39.7
     - +116.5
   * - 8
     - +66.4
     - +28.8
     - +69.6
     - +63.5
     - +124.4
   * - Spread (limit 141)
     - 196.0
     - 96.6
     - 108.4
     - 107.4
     - 47.8
   * - Worst, TNS
     - -100.2, -1,138.1
     - -18.7, -137.8
     - -49.9, -473.2
     - -80.8, -622.5
     - +98.6, 0

The plan expected the misses of the project's run 02 in stages 2 and 5.
They came in stages 3 and 5. Stage 3 (the lanes' pixel select and first
Lanczos levels) ran through six full adders of ``FAx1``, one of them driving
5.9 fF with a 211 ps slew::

   u_cam_l.u_gather.lane[0].u_lane.stage2_pixels[104] -> stage3_right[0][14]
     _118526_/SN (FAx1_ASAP7_75t_L)  1  5.9  211.0  172.6  628.2
     slack -100.2

Stage 5 (the merge's blend products) started at camera L's lane 1, whose
``stage4_color`` drove 17.3 fF with a 277 ps slew: the merge had been
placed in the camera R channel, a macro column and a channel away from
camera L's lanes (picture below).

.. image:: vse_2lane_placed_first.png
   :width: 600

Run 34's placement: camera L (blue), camera R (green), merge (red), history
and output (orange), sequencer and ring (brown); gates without a unit name
are grey.

Fixes
-----

Synthesis now bounds, with two lanes only, the camera lanes' paths from
stage 2 to stage 3 and the lanes' and merge's paths from stage 4 to stage 5
by the period less 150 ps (``LANE_MARGIN``, ``tools/synth.tcl``), as
release 1.2 bounds the blend. It maps the adders there for delay: 74,714
cells (+1,399). Run 35 placed that netlist at -18.7 ps, 2.0% of the period,
with the merge back in the center channel and the spread at 96.6 ps. Run
36 tried a placement density of 0.60 on the same netlist and gave
-69.5 ps, so the density stays at 0.50. The one-lane netlists are untouched
by the bound, and ``make netlist-digests`` still finds both equal to
release 1.2's.

Run 37 routed run 35's layout: the flow's timing ECO ended at +44.2 ps of
setup and +13.0 ps of hold, and sign-off's extraction and slack checks gave
+55.2 and +12.8 ps.

Two later changes came from failing checks and moved the placement by the
netlist's usual noise, to -49.9 ps in run 38 and 39. The worst placed path
there is the color window's address to its read flag, a long wire that the
repair after the clock tree buffers; stage 3 sits at -38.8 ps, 4.1% of the
period, and the spread at 108.4 ps.

* The extra testbench's run ``hist_budget`` failed on the RTL of run 37:
  with the history answer at the fabric's budget (L = 528 cycles) and every
  gain negative, the right eye of row 0 started 33 cycles after the left
  eye ended, one over 32. The requester raised the right request only once
  the stream had gone idle, three cycles after the left row's 1,024th
  beat. With two lanes it now raises it in the closing cycle (commit
  ``02db806``), and the run passes with a gap of 32. At L = 638 the pair
  takes exactly 2,300 cycles (run ``hist_beyond``).
* Run 38's SS timing model failed the read-back: ``eye_data[59]`` used
  540.9 of its 490 ps. Chain 13 ended on
  ``u_history.u_output.stage8_data[59]``, which also drives the port, and
  the model gave the port's late arc the scan output's largest load
  (773.8 ps from ``clk`` against the block's own 518.4 ps). Each scan
  output now has a buffer of its own (commit ``4566199``), and run 39's
  models pass with ``eye_valid`` the worst eye output at 208.3 ps of slack.
* Run 39's layout passed every check of a sign-off run without its
  coverage, mutant, fault and record checks (setup +28.9 ps, hold
  +12.0 ps), but failed the stage balance on sign-off's extraction: the
  lanes' stage 3 at +28.9 ps and the history lanes' stage 7 at +209.6 ps,
  180.7 ps apart against 141. The repairs had stopped at 0 ps, so every
  stage that placement left short ended just above it, while stage 7 kept
  the slack of its short paths. The derivative's repairs now aim at 80 ps
  (``SETUP_SLACK_MARGIN``, commit ``f45c855``): after the clock tree they
  resized 21,068 cells (15,181 of them to a faster Vt) and moved 1,138
  buffers. Run 42 routed at +104.0 ps of setup and +12.4 ps of hold with
  the flow's extraction, with the worst stage at +105.5 ps and the spread
  at 84.1 ps. The SLVT share is 5.4% in run 43, about 3.3% in run 39.
  The clean checkout of run 41, started on run 39's layout, was stopped.

.. image:: vse_2lane_placed.png
   :width: 600

Run 43's placement, the release's. The repair margin also steers
placement, so it differs from runs 39 and 42.

Congestion
----------

Global routing of run 43 left no gcell edge short of tracks (6 tracks over
the router's adjusted capacity at the end, the tightest area 105% of what
detailed routing can fill, at 27.4, 83.2 um beside the color L stack's
gap), and detailed routing ended with no violation. The map
below is run 43's placed wire density (each net's half perimeter spread over
its bounding box, ``scripts/congestion_map.py``), scaled to its 99.9th
percentile. The densest strip is the history channel's east edge, where
the history and eye ports' nets reach the history macros' pins. The camera
channels are filled evenly, and the center channel keeps room beside the
merge.

.. image:: vse_2lane_density.png
   :width: 600

With stages 2 and 5 placed at +14.0 and +44.6 ps in run 43, and +15.6 and
+1.7 ps in run 35, the split of the channels stands.

Register copies
---------------

Cloning follows release 1.0's rule (32 loads, within 141 ps of the worst
slack at global placement). In run 43 63 registers passed, 60 copies were
made for 55 of them, and 87 buffers came out of their trees. 45 of the 55
are the lanes' ``stage2_inner`` filter taps, three ``stage2_outer``, two
warp window codes, the two gathers' ``gain[7]``, camera R's color window
``load`` flag, the sequencer's ``gather_parity`` and one blend weight of
the merge. ``make
clone-table`` gives each copy with its fanout and slack. "Before" is run
40, the same netlist and flow built with ``STAGE_BAND=-1`` so that no
register is cloned, placed with the flow's estimate and routed with its own
sign-off extraction (``make clone-before``). 48 of the 55 gained at
placement and 47 at routing, and the worst routed slack among them went
from +109.8 to +131.7 ps. The worst placed one, the ``load`` flag with
5,316 loads, went from +1.6 to -80.8 ps placed (its copies took 1,675, 464
and 3 of them) and from +268.2 to +302.0 ps routed, once the repair after
the clock tree had buffered its nets. Run 40 was built at 4
threads, so its placement also differs from run 43's by more than the
copies.

.. include:: 09_clone_table.rst

Closure
-------

Run 43 built the release's layout from a clean checkout of ``f45c855``.
Because the repair margin also steers placement (the repair after global
placement aims at it too, which run 42, given the margin from the clock
tree on, had not done), its placement differs from runs 39 and 42: -80.8 ps worst and -622.5 ps TNS placed, on the color
window's ``load`` flag fanning out to the 240 window bits, with the chain's
worst stage 4 at -27.2 ps and a spread of 107.4 ps. Every step's figures:

.. list-table::
   :header-rows: 1

   * - Step of run 43
     - Setup WNS
     - Hold WNS
     - What the step did
   * - Placed, ideal clocks
     - -80.8 ps
     -
     - 63 registers passed the cloning rule, 60 copies
   * - Clock tree, before repair
     - -137.6 ps
     - -36.7 ps
     -
   * - Repair to 80 ps after the tree
     - +96.3 ps
     - +10.0 ps
     - 17,158 cells resized (12,600 to a faster Vt), 1,151 buffers removed
       and 1,108 inserted, 1,321 hold buffers
   * - Global route
     -
     -
     - no gcell edge short of tracks, 1,075 hold buffers
   * - Detailed route, timing ECO
     - +101.8 ps
     - +12.5 ps
     - 0 router violations; 406 hold buffers and 213 cells resized by the
       ECO
   * - Sign-off, ``func`` (SS setup, FF hold)
     - +98.6 ps
     - +12.0 ps
     -

By class, what missed on the way and what closed it:

.. list-table::
   :header-rows: 1

   * - Class
     - Where
     - Closed by
   * - Logic depth
     - the lanes' stage 3 (ripple chains of full adders), run 34
     - synthesis bound of stages 3 and 5 (150 ps under the period)
   * - Wire
     - the merge's stage 5 from camera L's lanes, run 34
     - the same bound; the merge then placed in the center channel
   * - Stage balance
     - stage 7 180.7 ps above stage 3, run 39
     - repair margin of 80 ps
   * - Port, timing model
     - ``eye_data[59]`` sharing chain 13's scan output, run 38
     - a buffer for each scan output
   * - Function
     - the gap between the eyes at L = 528, extra testbench
     - the next history request raised as a row closes
   * - Hold
     - the paths into the macros and the scan chains
     - the flow's repairs with a 10 ps margin and the timing ECO

Sign-off
--------

Run 43 ran ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a
clean checkout with an empty build folder, at 8 threads. Its layout, views
and sign-off are the release's. The make was paused once after ``make
views`` had read the timing models back, and the checkout moved from
``f45c855`` to ``3cce102``, which commits those models; nothing that the
build reads differs between the two. Run 44 ran ``signoff run
signoff/vse_2lane.toml --release`` on the same checkout and build.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 110 s
   PASS  size         2 of 2 items passed, 143 s
   PASS  placement    4 of 4 items passed, 145 s
   PASS  structure    6 of 6 items passed, 171 s
   PASS  bench        16 of 16 items passed, 173 s
   PASS  grid         7 of 7 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  macros       11 of 11 items passed, 302 s
   PASS  crossings    7 of 7 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  parasitics   3 of 3 items passed, 965 s
   PASS  electrical   13 of 13 items passed, 966 s
   PASS  slack        42 of 42 items passed, 991 s
   PASS  corners      11 of 11 items passed, 1012 s
   PASS  equiv        6 of 6 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 1112 s
   PASS  lvs          7 of 7 items passed, 1262 s
   PASS  routing      6 of 6 items passed, 1927 s
   PASS  power        4 of 4 items passed, 2148 s
   PASS  drc          3 of 3 items passed, 2284 s
   PASS  exceptions   3 of 3 items passed, 2297 s
   PASS  clocks       16 of 16 items passed, 2297 s
   PASS  sdc          21 of 21 items passed, 2298 s
   PASS  constrained  19 of 19 items passed, 2378 s
   PASS  ir           2 of 2 items passed, 2475 s
   PASS  rtl          7 of 7 items passed, 2589 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       15 of 15 items passed, 444 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vse_2lane: 30 passed; not applicable: frozen, antenna, levels, record
   
   == netlist-digests: PASS
   == check-floorplan: PASS
   == scan-shift: PASS
   == reset-sim: PASS
   == clock-report: PASS
   == layout-check: PASS
   == hold-cells: PASS
   == final-latency: PASS
   == final-stage-balance: PASS
   == lef-check: PASS
   == liberty-check: PASS
   make signoff: every step passed

Run 44 (``--release``)::

   PASS  faults       15 of 15 items passed, 489 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vse_2lane: 31 passed; not applicable: frozen, antenna, levels

Figures of run 43, from sign-off's report and the project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, ``func``
     - +98.6 ps
     - +227.5 ps
     - +288.5 ps
   * - Setup WNS, ``shift``
     - +628.5 ps
     - +739.6 ps
     - +799.0 ps
   * - Hold WNS, ``func`` and ``shift``
     - +31.0 ps
     - +19.7 ps
     - +12.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43
   * - Stage balance at SS, sign-off's extraction (limit 141 ps)
     - spread 47.8 ps, worst stage 3 at +112.9 ps, with sign-off's extraction
   * - ``row_cycles`` (goal at most 2,300)
     - 2,071
   * - Latency
     - 8 cycles for every pixel
   * - Cells
     - 74,336 at synthesis, 84,670 placed and routed
   * - SLVT share, utilization
     - 5.4%, 55.7% routed (fill left out)
   * - Die
     - 375.516 by 176.31 um, 66,207.2 um2
   * - Static drop, gather window (limit 3%)
     - 2.43% (17.0 mV)
   * - Power at TT, gather window of camera row 1 (2,071 cycles)
     - 111.2 mW
   * - Power at TT, averaged over the row period (5,120 cycles)
     - 92.4 mW (``make GRADE=2lane power-row``)
   * - ``clk`` insertion at the registers, skew at the ports
     - 265.2 to 305.9 ps at SS, 16.9 ps
   * - Scan
     - 16 of 16 shift through, 16,300 flip-flops, longest 1,073
   * - Register copies
     - 60 copies of 55 registers
   * - DRC, LVS
     - 0, 0 opens and 0 shorts
   * - Coverage, mutants
     - 100% of lines and branches, 29 of 30 and 20 of 20

.. image:: vse_2lane_routed.png
   :width: 600

The routed derivative: the macro columns (purple), the M6 wires that cross
them (light blue) and the M7 wires and straps of the logic channels
(orange), with the five bands free.

What failed or went unchecked
-----------------------------

* Run 41, a clean checkout of run 39's layout, was stopped once run 39
  had failed the stage balance; its layout was byte-equal to run 39's.
* Run 43's make was paused after its views to commit its own timing
  models, as said above. A checkout of ``3cce102`` rebuilds the same
  layout and models.
* The placed worst slack of the release's layout is -80.8 ps, 8.6% of the
  period, on a path outside the latency chain; the chain's stages placed
  within 27.2 ps of 0.
* The history answer budget and the bound hold with no cycle to spare (a
  gap of exactly 32 cycles at L = 528, a pair of exactly 2,300 cycles at
  L = 638).
* The clone table's "before" layout (run 40) was built at 4 threads, the
  release at 8, so the two placements differ by more than the copies.
  Some copies carry only a few loads (one of ``gain[7]``'s copies one,
  one of the ``load`` flag's three), where placement repair buffered the
  original's group and left the copy nearly idle.
* Mutant draws other than the default were not tried. The claim guard
  proof covers the RTL with one lane.
* Paths through the macros, the power and the drop rest on the macros'
  typical-only views and estimated power.
