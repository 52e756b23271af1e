Release 1.7: frames ended by the other camera
=============================================

Release 1.7 repairs one defect of row sequencing that simulation at the
ports found in the RTL of release 1.6 (commit ``2acdd6c``), which all three
configurations share, and places and routes ``vse``, ``vse_1150`` and
``vse_2lane`` again from the repaired RTL. The outlines, pins, M7 bands,
clocks, limits and latencies (9 cycles with one lane, 8 with two) are
those of release 1.6.

Defect and repair
-----------------

When one camera sends a row more than the other before its next ``sof``,
the other camera's ``sof`` ends the frame of that extra row, which can then
never be claimed. Release 1.6 dropped a frame's rows only at its own
camera's second ``sof``. The extra row stayed in its camera's list of
unmatched rows and, where it was open, as an open row, and the sequencer
matched it by number against the next frame:

* When the camera with the extra row sent its ``sof`` first, its list held
  the extra row ahead of the new row 0. The other camera's ``sof`` missed
  that entry (``sol_match_r``), marked the list stale (``sol_stale``) and
  started a row 0 of its own, whose ``start_here`` retired the first
  camera's open row 0. Row 0 of the new frame was never gathered.
* When the other camera's ``sof`` came first and the extra row started
  after it, the extra row's ``sol`` missed the other camera's list, which
  held only its new row 0, marked it stale and started a row. The late
  camera's ``sof`` then found that list empty and started a row 0 that
  retired the other's. Row 0 was never gathered, and with history on eye
  L's history row of row 0 was requested twice.
* A whole extra row that both ``sof`` beats had ended stayed open until
  row 0's claim overtook it (``overtaken``). Its dead-row report
  (``dead_scan``) then held the requester and the gather, and eye L of
  row 0 left 49 to 58 cycles after its row landed, against the bound of
  46 cycles (43 with two lanes).

Every ``sof`` now ends the frame for both cameras. It empties both lists,
except that a ``sof`` which confirms the other camera's provisional frame
keeps that camera's list, which holds the new frame's rows, so the lists
no longer wrap across a frame. A ``sol`` of a camera whose frame the other
camera's ``sof`` has ended (``sol_dead``) starts no row, matches and stales
no list and joins no open row. At each ``sof`` an open row is retired
(``frame_end_here``) unless both cameras have joined it and the ``sof``'s
camera has landed it, while a row of the other camera's provisional frame
is kept for the frame that the ``sof`` confirms. The same rule ends the
rows of a restarted provisional frame, so ``abandon_here`` keeps the
abandon alone, and the two-lane sequencer's list gate opens at a ``sol``
only. The specification's Row sequencing section now states that a
``sof`` ends the frame for both cameras.

Tests
-----

Seven phases were added to run ``sets_follow_rows`` of the top-level
testbench, each after a compute reset, at a row period of ``P + 100``
(``tb/README.rst``). They sit in a run of the list because sign-off takes
twelve runs at most. The results are from ``tb/run.sh
sets_follow_rows`` with the sequencer of ``2acdd6c`` and of ``01aea69``:

.. list-table::
   :header-rows: 1

   * - Phase
     - ``2acdd6c``, one lane
     - ``2acdd6c``, two lanes
     - ``01aea69``
   * - Camera L sends 15 beats of a row 3 of its own, then its ``sof``
       178 cycles first
     - FAIL: ``frame 12 row 0 never left, although both cameras landed
       it``, and row 1's eye L 52 cycles after the later camera's last
       beat, over the bound of 46
     - FAIL: row 0 never left
     - pass
   * - The same with a whole row 3
     - FAIL: row 0 never left, row 1's eye L 51 cycles late
     - FAIL: row 0 never left, row 1's eye L 56 cycles late (bound 43)
     - pass
   * - Camera R's ``sof`` first, camera L then 15 beats of a row 3, history
       on
     - FAIL: row 0 never left, ``history row 0 of eye L requested 2 times
       for frame 16 row 0, expected 1``
     - FAIL: the same
     - pass
   * - Camera R's ``sof`` first, during camera L's whole row 3
     - FAIL: row 0's eye L 50 cycles late
     - FAIL: 51 cycles
     - pass
   * - Camera R sends a whole row 1 of its own, both ``sof`` beats in one
       cycle
     - FAIL: 58 cycles
     - FAIL: 51 cycles
     - pass
   * - Camera R sends 15 beats of a row 1 of its own, camera L's ``sof``
       200 cycles first
     - pass
     - pass
     - pass
   * - Camera R sends a whole row 1 of its own, camera L's ``sof`` 200
       cycles first
     - FAIL: 49 cycles
     - pass
     - pass

With the repaired sequencer the default list passes 12 of 12 with one
lane and two, ``sets_follow_rows`` ends at 246 us with one lane (95 us
before). The twelve runs also pass with seeds 2 to 20 on the bench
without the seven phases (456 runs) and with seeds 2 to 10 on the bench
with them (216 runs), one lane and two. The sequencer's unit bench (405,243
checks), the proof of the claim guard (``tests/formal/run.sh``) and the
unit equivalence proofs (8 of 8, ``vse_sequencer`` in 10 s) pass on the
repaired RTL.

The new phases time every left eye against the bound of the specification
at the ports. With seed 1 the repaired design leaves 39, 42 or 46 cycles
(one lane) and 36, 39 or 43 cycles (two lanes), so it meets the bound with
no cycle to spare on 4 of the 26 left eyes in each configuration.

Layouts
-------

Run 75 was the trial: the three flows from the repaired RTL in a working
build at 8 threads (about 2 minutes each) and the stage balance of each on
sign-off's extraction. ``vse_1150`` (spread 66.7 ps against 130.5 ps) and
``vse_2lane`` (60.7 ps against 141 ps) passed with their settings of
release 1.6. ``vse`` failed twice:

.. code-block:: text

   bounds on stages 3, 5 and 8 (release 1.6):
   Worst stage slack 42.3 ps, spread 144.2 ps, limit 141.0 ps above the worst
   1             61      42.3       0.0  u_cam_l.u_gather.lane[0].u_lane.stage1_position[7]$_DFF_P_
   7             64     186.5     144.2  u_history.g_lane[0].u_lane.stage7_now[0][9]$_DFF_P_  outside

   bounds on stages 1, 3, 5 and 8:
   Worst stage slack 67.6 ps, spread 142.5 ps, limit 141.0 ps above the worst
   4             80      67.6       0.0  u_cam_l.u_gather.lane[0].u_lane.stage4_color[11]$_DFF_P_
   6            101     210.1     142.5  u_merge.stage6_color[29]$_DFF_P_  outside

The merge's stage 6 and the history lanes' stage 7 come out 170 to 210 ps
above the period in these layouts, so each short stage needs about +70 ps
to stay within the band, and the short stage that placement leaves
slowest changes from one layout to the next. The flow of ``vse`` now
bounds stages 1, 3, 4, 5 and 8 to the period less 75 ps while the repairs
after the clock tree and at global routing run. With these bounds the
stages span +115.4 to +144.6 ps (spread 29.2 ps) and the worst setup
slack on sign-off's extraction is +46.1 ps, in the warp's ``pos_shift``
registers, which belong to no stage. ``vse_1150`` and ``vse_2lane`` keep
their own bounds. Their stage tables in the sign-off runs equal those of
the trial, whose flows ran before the new setting, and the final DEF of
every sign-off run equals that of the working build from which the
timing models were committed.

Sign-off
--------

Each sign-off run below is ``make signoff ... SIGNOFF_ARGS=--record`` from a
clean clone with an empty build folder, followed by ``signoff run
signoff/NAME.toml --release --out build/signoff/NAME_release`` on the same
build after the record was committed. The release run's checkout moved only
by commits that change no input of the layouts (records). Where runs shared
the machine, a watcher script outside the project paused the newest run
while memory ran short and resumed it afterwards.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration, commit
     - Result
   * - 76
     - ``vse``, ``418a09e``
     - SIGNOFF PASS, 30 passed; own checks all PASS. The first ``make
       signoff`` ran beside runs 77 and 78, and its sign-off command was
       killed by the kernel's out-of-memory killer after 10 of its checks
       had passed, while every own check after it passed. ``make signoff`` was
       then run again in the same checkout and build (29 minutes, beside
       run 78), which remade no layout step and gave the result above.
   * - 77
     - ``vse_1150``, ``418a09e``
     - SIGNOFF PASS, 30 passed; own checks all PASS, in a second ``make
       signoff`` as for run 76 (24 minutes), whose first sign-off command
       was killed in the same way after 8 checks had passed
   * - 78
     - ``vse_2lane``, ``418a09e``
     - SIGNOFF PASS, 30 passed, faults 16 of 16; own checks all PASS,
       ``equiv-units`` 8 of 8; 63 minutes beside runs 76 and 77
   * - 79
     - ``vse``, ``41c6baf``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16, faults 12 of 12; 33
       minutes beside runs 77 and 80, paused by a memory guard for about 8 of
       them
   * - 80
     - ``vse_1150``, ``f8c405c``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16; 32 minutes beside runs
       79 and 81
   * - 81
     - ``vse_2lane``, ``f8c405c``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16, faults 16 of 16; 38
       minutes beside run 80 and CI, paused by the memory guard for about 11
       of them

.. code-block:: text

   run 76: SIGNOFF PASS vse: 30 passed; not applicable: frozen, antenna, levels, record
   run 77: SIGNOFF PASS vse_1150: 30 passed; not applicable: frozen, antenna, levels, record
   run 78: SIGNOFF PASS vse_2lane: 30 passed; not applicable: frozen, antenna, levels, record
   run 78: equiv: PROVED (8 of 8 units, 137 s)
   run 79: SIGNOFF PASS vse: 31 passed; not applicable: frozen, antenna, levels
   run 80: SIGNOFF PASS vse_1150: 31 passed; not applicable: frozen, antenna, levels
   run 81: SIGNOFF PASS vse_2lane: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

Against release 1.6 (runs 67, 68 and 73):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vse``
     - ``vse_1150``
     - ``vse_2lane``
   * - Setup WNS at SS, release 1.6 and 1.7
     - +36.4, +46.1 ps
     - +39.4, +39.8 ps
     - +41.3, +39.5 ps
   * - Hold WNS at FF
     - +8.1, +12.7 ps
     - +12.5, +9.8 ps
     - +9.7, +12.1 ps
   * - Cells at synthesis
     - 60,944, 60,605
     - 61,025, 60,828
     - 70,329, 68,401
   * - Stage spread
     - 73.7, 29.2 ps
     - 75.0, 66.7 ps
     - 48.6, 60.7 ps

The one-lane netlists lose the lists' frame wrap (about 330 cells). The
derivative's synthesis maps to 1,928 fewer cells for 61 um2 less area
(32,358.8 against 32,419.7 um2), so most of its drop in the count is a
different mapping to larger cells. The figures below come from each
record run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vse``, run 76
     - ``vse_1150``, run 77
     - ``vse_2lane``, run 78
   * - Setup WNS, ``func`` SS / TT / FF
     - +46.1 / +230.5 / +283.4 ps
     - +39.8 / +173.7 / +234.2 ps
     - +39.5 / +203.2 / +286.9 ps
   * - Setup WNS, ``shift`` SS
     - +607.8 ps
     - +560.3 ps
     - +628.1 ps
   * - Hold WNS, SS / TT / FF (both modes)
     - +36.9 / +23.0 / +12.7 ps
     - +25.8 / +15.4 / +9.8 ps
     - +30.5 / +18.0 / +12.1 ps
   * - Cells at synthesis, placed and routed
     - 60,605, 67,789
     - 60,828, 67,569
     - 68,401, 76,862
   * - Cell area, utilization routed
     - 10,960.9 um2, 56.2%
     - 10,967.5 um2, 56.2%
     - 12,355.4 um2, 54.7%
   * - Wire length
     - 650,917 um
     - 660,045 um
     - 772,657 um
   * - Stage balance on sign-off's SS extraction
     - spread 29.2 ps, worst stage +115.4 ps
     - spread 66.7 ps, worst stage +48.7 ps
     - spread 60.7 ps, worst stage +68.9 ps
   * - Static IR drop, worst rail
     - 1.39% (9.7 mV)
     - 1.44% (10.1 mV)
     - 1.55% (10.9 mV)
   * - Power at TT, sign-off's window
     - 94.8 mW
     - 100.1 mW
     - 65.7 mW
   * - Port skew of ``clk``
     - 23.1 ps
     - 23.7 ps
     - 32.5 ps
   * - Coverage (lines, branches), mutants (default draw)
     - 100.0% and 100.0%, 100% and 100%
     - 100.0% and 100.0%, 100% and 100%
     - 100.0% and 99.8%, 100% and 100%

.. image:: vse_release17_routed.png
   :width: 400

.. image:: vse_1150_release17_routed.png
   :width: 400

.. image:: vse_2lane_release17_routed.png
   :width: 400

The pictures show the routed layouts of runs 76, 77 and 78, drawn by
``scripts/layout_image.py`` with the M6 and M7 wires from each final DEF.

On run 78's build, ``make GRADE=2lane power-row`` gave 55.6 mW averaged
over the row period (release 1.6: 55.9 mW) and ``power-short`` 77.3 mW with
a drop of 1.72% (12.1 mV) in the short-period gather window (77.9 mW,
1.72%).

CI
--

``.ci/run`` with an empty HOME on a clean clone of ``0cbac2f`` gave 13
passed, 0 failed in 14 minutes, beside run 81, with both one-lane netlists
equal to their new digests (``tests/netlists/release_1.7.sha256``). The
commits after it change records alone.

Not done or open
----------------

* In runs 76 and 77 the sign-off command ran in a second ``make signoff``
  in the same checkout and build, after the first was killed for lack of
  memory. The second invocation remade no layout step, and the record
  rows come from it.
* The first beat of eye L meets the bound of 46 cycles (43 with two lanes)
  with no cycle to spare on 4 of the 26 left eyes that the new phases
  time. The bench times the bound in those phases alone.
* A dead ``sol`` still holds the claims of its buffer pair for the two
  cycles in which it is on its way (``sol_pending``), as a live one does.
  Nothing at the ports depends on this beyond those two cycles, and no
  test looks at it.
* After a provisional frame is abandoned, the other camera's ``sol`` beats
  are live again, although the abandoning camera ignores beats until its
  next ``sof``. The rows they start cannot be claimed, and they are
  retired at the next ``sof`` at the latest. Their history can be
  requested, which the specification allows.
* After a restart the block can still request the history of row 0 of the
  ended frame and again for the new frame (about 1,030 cycles of history
  bandwidth).
* Mutant draws 2 and 3 (``--seed 2`` and ``--seed 3``) were not run on the
  repaired RTL. Their survivors on release 1.5's RTL (``11_repairs.rst``)
  have no new test.
* The camera front's equivalence proof rests on a ``-share`` rewrite whose
  soundness is argued, not proved.
* Power and IR rest on the macros' typical-only views and estimated power.
