The history weight ECO
======================

Release 1.2 adds ``history_weight`` (``CONTROL`` [2:1]) to the temporal
blend and puts the change into the routed layouts of release 1.0 (943 ps)
and release 1.1 (the 1.15 GHz grade, 870 ps) by a functional ECO, without
placing or routing either layout again. The RTL change is commit
``56ea6b1``. This record covers the rebuilt bases, the trial timing of the
patched cones, the ECO of each grade and the sign-off runs.

Bases
-----

``make base`` and ``make base GRADE=1150`` take the files of commits
``7b10551`` and ``849f057`` from the repository's history and run each
commit's own flow at 8 threads, then sign-off's extraction and slack checks
from the commit's own configuration (runs 25 and 26). The rebuilt routed
DEFs are equal, byte for byte, to those of run 21's build (release 1.0's
layout, built at ``849f057``) and run 22's, and ``make base-check`` holds
the figures to the releases':

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 18)
     - Base at 943 ps (run 25)
     - Release 1.1 (run 22)
     - Base at 870 ps (run 26)
   * - Cells without macros, fill and taps
     - 65,757
     - 65,757
     - 66,995
     - 66,995
   * - Setup WNS at SS
     - +34.1 ps
     - +34.1 ps
     - +27.8 ps
     - +27.8 ps
   * - Hold WNS at FF
     - +8.9 ps
     - +8.9 ps
     - +12.7 ps
     - +12.7 ps
   * - Routed wire length
     - 629,897.3 um
     - 629,897.3 um
     - 626,245.6 um
     - 626,245.6 um

Changed registers
-----------------

``make eco-changed`` proves release 1.0's synthesized netlist (with a
partner for each new register) against the new one. The checker listed 94
compare points that differ and none undecided, which name 82 registers.
The grade's proof, against its own new netlist, gave the same 82:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why they change
   * - ``u_ring.u_node.shadow[109:110]``
     - 2 (added)
     - the field in the shadow set
   * - ``u_ring.pending[109:110]``, ``u_ring.frame_set[109:110]``,
       ``u_sequencer.gather_set[109:110]``
     - 6 (added)
     - the field in the pending, frame and gather sets
   * - ``u_history.g_lane[0].u_lane.weight_select[0:2][0:3]``
     - 12 (added)
     - the one-hot copies, one for each color
   * - ``u_history.u_output.stage8_data[30:59]``
     - 30
     - the blend of the odd pixel, which goes straight into the beat
   * - ``u_history.u_output.g_one.even_pixel[0:29]``
     - 30
     - the even pixel, held a cycle before the beat (DR-11)
   * - ``u_ring.u_node.store_data[2][1:2]``
     - 2
     - the ring node's read data, which now returns the field (DR-12)

``stage8_data[0:29]`` load from ``even_pixel`` and did not change.

Trial timing and the form of the sum
------------------------------------

The cones were placed into each base, tapped and stitched (steps 3 to 5)
and timed with the base's sign-off extraction on every net that the ECO
left alone and placement estimates on the others (``make eco-trial``). With
the period alone, synthesis mapped the candidate sums to ripple-carry
chains of ``FAx1``, and stage 8 missed by 153.3 ps at 943 ps. The cells
cannot be sized up (``FAx1`` is the only full adder), and the layout's
repair does not rebuild adders, so synthesis now bounds the paths from the
lanes' stage 7 and the weight registers to the output registers by the
period less 293 ps. The stage balance also bounds stage 8 from above: its
worst slack must stay within 141 ps (130.5 ps) of the worst stage's.

.. list-table:: Stage 8 in the trial (SS, placed, not routed)
   :header-rows: 1

   * - Synthesis bound of the blend
     - Cells in the cones
     - Stage 8 at 943 ps
   * - none (period only)
     - 712
     - -153.3 ps
   * - 750 ps
     - 827
     - -16.4 ps
   * - 650 ps, the period less 293 ps
     - 948
     - +107.3 ps
   * - 550 ps
     - 988
     - +208.4 ps, over the stage balance band
   * - 450 ps
     - 1,049
     - +238.8 ps, over the band

At 870 ps the same rule (577 ps) gave 973 cells and stage 8 +123.8 ps in
the trial. The latency stays 9 cycles.

The ECO
-------

Each step of ``tools/eco.mk`` saves a database. In both grades the cones
start at 261 register outputs of the base, and no port, macro or tie feeds
them.

.. list-table::
   :header-rows: 1

   * - Step
     - 943 ps
     - 870 ps
   * - 3, cones: cells added, old cells swept, old cells kept for other loads
     - 968, 217, 178
     - 993, 200, 196
   * - 4, placement: mean and largest move from the start point
     - 2.02 um, 22.31 um
     - 2.76 um, 17.46 um
   * - 5, clock taps: leaves used (lane gate, ``clk``, ``ring_clk``)
     - 3, 2, 2
     - 2, 4, 1
   * - 5, chains: new flip-flops on ``clk`` and ``ring_clk`` chains
     - 18, 2
     - 18, 2
   * - 6, hold buffers on the changed nets, worst hold after the route
     - 12, +10.4 ps
     - 10, +13.1 ps

Each new flip-flop took the nearest leaf below the clock gate or port that
the RTL gives it (``build/flow/eco/clock_and_scan.txt``): the weight
copies a leaf of the lane's gate, the pending, frame and gather bits a leaf
of ``clk`` that feeds no macro, and the shadow bits a leaf of ``ring_clk``.
A first version also took ``clknet_macro_3``, the net of a row buffer's
clock tap, for two ``frame_set`` bits; leaves that drive a macro are now
left out.

Frozen figures
--------------

From sign-off's frozen check against each base's routed DEF, with
placement, pins, pin order and outline kept and the swept cells listed
under ``except``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 943 ps (run 29)
     - 870 ps (run 30)
   * - ``cells_added``
     - 980
     - 1,003
   * - ``cells_removed``
     - 217
     - 200
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,756
     - 1,765

The added cells are the 948 (973) cells and 20 flip-flops of the cones and
12 (10) hold buffers of the route step. The rerouted nets are the cones'
own nets, the register outputs that feed them, the nets of the removed
gates' inputs, and the clock, scan enable and scan chain nets of the new
flip-flops.

Stage 8 before and after
------------------------

Stage 8 ends at the output registers of both pixels. Setup at SS comes from
the stage balance on sign-off's SS extraction (``final-stage-balance``, on
each base and on each ECO layout), and the worst stage 8 endpoint's setup at
SS and hold at FF from ``make eco-timing``, which times with sign-off's
extraction of the base on the nets that the ECO left alone and the flow's
extraction on the others:

.. list-table::
   :header-rows: 1

   * - Stage 8
     - 943 ps before
     - 943 ps after
     - 870 ps before
     - 870 ps after
   * - Setup at SS, stage balance (sign-off's extraction)
     - +120.3 ps
     - +128.5 ps
     - +99.0 ps
     - +102.2 ps
   * - Setup at SS, ``make eco-timing``
     - +116.2 ps
     - +111.7 ps
     - +84.6 ps
     - +79.8 ps
   * - Hold at FF, ``make eco-timing``
     - +36.0 ps
     - +53.1 ps
     - +36.1 ps
     - +40.1 ps
   * - Worst stage and spread (sign-off's extraction)
     - stage 3 +34.1 ps, 96.7 ps
     - stage 7 +29.9 ps, 100.8 ps
     - stage 3 +27.8 ps, 85.1 ps
     - stage 3 +27.8 ps, 84.6 ps

At 943 ps the worst stage moved from stage 3 (+34.1 ps) to stage 7
(+29.9 ps). Six and five weight copies went onto two leaves of the lane's
clock gate (``clknet_leaf_5__017071_`` and ``clknet_leaf_6__017071_``),
which also clock stages 6 and 7, and the extra load moved their edges:
stage 7 lost 6.3 ps and stage 6 5.4 ps. Stages 1 to 5 moved by 0.3 ps at
most. At 870 ps the weight copies went onto two other leaves of the gate,
and stage 7 lost 5.5 ps (+102.0 to +96.5 ps), still far from the worst
stage.

Sign-off
--------

Runs 29 and 30 ran ``make signoff SIGNOFF_ARGS=--record`` and
``make signoff GRADE=1150 SIGNOFF_ARGS=--record`` from one clean checkout
of commit ``6a4393c`` with an empty build folder, which rebuilt both bases
and both ECO layouts from the committed files. Their routed DEFs are equal,
byte for byte, to those of runs 27 and 28, made in the working build. Runs 31 and 32 ran
``signoff run signoff/vse.toml --release`` and
``signoff run signoff/vse_1150.toml --release`` on the same checkout and
build. From run 29::

   PASS  frozen       5 of 5 items passed, 786 s
           note: placement: frozen.except allows 217 changes
   PASS  slack        42 of 42 items passed, 854 s
   PASS  equiv        6 of 6 items passed, 1205 s
   PASS  lvs          7 of 7 items passed, 1245 s
   PASS  faults       14 of 14 items passed, 324 s
   N/A   antenna      the kit has no antenna rules
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vse: 31 passed; not applicable: antenna, levels, record
   base figures: PASS, 4 figures equal to the release's
   stage balance: PASS, stages 1, 2, 3, 4, 5, 6, 7, 8 within 141.0 ps of the worst
   make signoff: every step passed

From run 31, at ``--release``::

   PASS  frozen       5 of 5 items passed, 589 s
   PASS  faults       14 of 14 items passed, 414 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vse: 32 passed; not applicable: antenna, levels

From run 30::

   PASS  frozen       5 of 5 items passed, 719 s
   PASS  slack        42 of 42 items passed, 660 s
   SIGNOFF PASS vse_1150: 31 passed; not applicable: antenna, levels, record
   base figures: PASS, 4 figures equal to the release's
   stage balance: PASS, stages 1, 2, 3, 4, 5, 6, 7, 8 within 130.5 ps of the worst
   make signoff: every step passed

From run 32, at ``--release``::

   PASS  frozen       5 of 5 items passed, 691 s
   PASS  faults       1 of 1 items passed, 5 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vse_1150: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - 943 ps (run 29)
     - 870 ps (run 30)
   * - Setup WNS, ``func`` at SS, TT, FF
     - +29.9, +223.4, +305.2 ps
     - +27.8, +170.9, +228.3 ps
   * - Setup WNS, ``shift`` at SS, TT, FF
     - +597.7, +716.1, +781.3 ps
     - +591.1, +692.0, +744.7 ps
   * - Hold WNS, ``func`` and ``shift`` at SS, TT, FF
     - +16.9, +10.5, +9.6 ps
     - +31.9, +19.5, +13.1 ps
   * - Stage spread, worst stage, stage 8
     - 100.8 ps, stage 7 +29.9 ps, stage 8 +128.5 ps (limit 141 ps)
     - 84.6 ps, stage 3 +27.8 ps, stage 8 +102.2 ps (limit 130.5 ps)
   * - Cells at synthesis, placed and routed
     - 58,974, 66,520
     - 59,732, 67,798
   * - SLVT share, utilization
     - 3.0%, 56.0%
     - 4.3%, 56.2%
   * - Static IR drop, power at TT
     - 1.35% VDD and 1.39% VSS (9.7 mV), 94.0 mW (estimates)
     - 1.40% VDD and 1.44% VSS (10.1 mV), 99.7 mW (estimates)
   * - Hold cells, at macro inputs
     - 1,812 (888 after the base's clock tree), 189
     - 2,449 (1,158 after the base's clock tree), 644
   * - Scan chains
     - 16 of 16, 15,093 flip-flops, longest 1,003
     - 16 of 16, 15,075 flip-flops, longest 1,001
   * - Wire length
     - 637,936.7 um (base 629,897.3 um)
     - 634,846.6 um (base 626,245.6 um)
   * - Bench, coverage, mutants
     - 12 of 12, 100% and 100%, 29 of 30 and 20 of 20
     - the same

Pictures
--------

.. image:: vse_eco_routed.png
   :width: 600

.. image:: vse_1150_eco_routed.png
   :width: 600

The pictures show the routed layouts of release 1.2 at 943 ps (top) and
870 ps, cells colored by unit and the ECO's new cells in black, drawn at
least 1.5 um wide so that they show. The blend's cells lie in the history
column east of the center. The cells of the ring node and the sets lie
along the band at mid-height where the ring and the sequencer are, and
beside the macro column west of the center
(``scripts/layout_image.py`` with ``-rd marked``, on runs 29 and 30's
DEFs).

What failed or went unchecked
-----------------------------

* With the period alone, synthesis mapped the blend to ripple chains that
  missed stage 8 by 153.3 ps in the trial at 943 ps. The synthesis bound
  of the blend's paths came from four trial bounds at 943 ps, and the
  870 ps grade takes it by the same rule, untried at other values.
* A first clock tap step took the net of a row buffer's clock tap
  (``clknet_macro_3``) as a leaf for two ``frame_set`` bits. Leaves that
  drive a macro are now left out.
* The hold cell check built the stock flow from the new RTL up to the
  clock tree, to count against, since the ECO build has none. It now
  counts against the base's clock tree database, before runs 29 and 30.
* The planted faults of the placed-design checks ran with a relative
  ``BUILD``, under which make took the check's inputs for its own targets
  and rebuilt the base's synthesis and placement in the working build (the
  routed layout stayed equal). ``BUILD`` is now made absolute, before runs
  29 and 30, and the faults were tried again on the working build: 13 of
  14 caught, and the fourteenth failed on a base whose synthesized netlist
  that rebuild had replaced. Runs 29 and 30 started from a clean checkout.
* Two makes that rebuilt one base at the same time from other build
  folders removed each other's stamp files. The base's make now holds a
  lock, and every make holds one on its own build folder.
* A fault script run by mistake in the project's root, not in a copy, cut
  one wire from the working build's base DEF. The file was restored from
  run 21's build, which is equal, and its SHA-256 checked against the
  base's stamp.
* The views step extracts the routed layout twice and writes the
  standalone constraints twice, since the hand-off step's own make decides
  the extraction before its parent does. It costs about ten minutes.
* Not checked: the ECO does not cure antennas of its own (sign-off's
  antenna check is not applicable to this kit), and the scan shift
  simulation has no delays, so the new chain links rest on sign-off's
  ``shift`` mode. The trial's estimate of the untouched nets is sign-off's
  extraction of the base, which the ECO's route can move slightly where it
  shifts a neighbouring wire.
