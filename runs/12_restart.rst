Release 1.6: restarted provisional frames
==========================================

Release 1.6 repairs one defect of row sequencing that simulation at the
ports found in the RTL of release 1.5 (commit ``b339b39``), which all three
configurations share, and places and routes ``vse``, ``vse_1150`` and
``vse_2lane`` again from the repaired RTL. The outlines, pins, M7 bands,
clocks, limits and latencies (9 cycles with one lane, 8 with two) are
those of release 1.5.

Defect and repair
-----------------

A camera whose ``sof`` is unmatched can send a second ``sof``, which ends
its provisional frame and starts the next. The sequencer keeps, for each
camera, a list of the rows that it has started and the other camera has not
reached. The second ``sof`` left the ended frame's row 0 in the list and
appended the new row 0 behind it as a frame wrap. The other camera's
``sof`` then matched the ended frame's entry and left the new row 0 in the
list, and the next frame's ``sof`` of that camera matched the stale entry.
It started no row and joined none, so the next frame's row 0 was opened
by the other camera alone, never claimed and never gathered, and its
history requests were not made at the row's first ``sol``.

The second ``sof`` now drops the rows of the ended frame from its camera's
list: the rows after the wrap, or the whole list when it has not wrapped.
The other camera's ``sol`` in the same cycle is matched against what is
left. The same ``sof`` retires the open rows that the ended frame started,
as an abandon does (``abandon_here``). The specification's paragraph on
provisional frames now states both cases: a ``sof`` on each camera in one
cycle starts one frame and ends a frame that either camera started without
a match, and a second ``sof`` of the waiting camera ends its frame.

Tests
-----

The phases below were added to run ``camera_errors`` of the top-level
testbench, each after a compute reset and with history on every row. The
results are from ``tb/run.sh camera_errors`` with the sequencer of
``b339b39`` and of ``36b5f5f``, one lane and two lanes alike:

.. list-table::
   :header-rows: 1

   * - Phase
     - ``b339b39``
     - ``36b5f5f``
   * - Camera R restarts after 252 beats of row 0, camera L's ``sof`` 390
       cycles later
     - FAIL: ``eye_sof is 0 on frame 13 row 0`` (row 0 of the next frame
       never leaves)
     - pass
   * - The same with camera L's ``sof`` in the cycle of camera R's second
     - FAIL, the same error on frame 16
     - pass
   * - Camera L restarts, camera R's ``sof`` 390 cycles later
     - FAIL, the same error on frame 19
     - pass
   * - Camera L restarts, camera R's ``sof`` in the same cycle
     - pass
     - pass
   * - Camera R restarts during row 1, camera L's ``sof`` 390 cycles later,
       camera R's new row 1 100 cycles after camera L's
     - FAIL: ``1 landed camera row(s) never left the block, the first
       frame 24 row 1``
     - pass
   * - Camera L restarts during row 1, camera R's ``sof`` in the same cycle
     - FAIL, the same error on frame 27
     - pass
   * - Camera R restarts while camera L still sends row 3 of the frame
       before
     - pass
     - pass
   * - Camera R restarts before camera L's row 3 of the frame before
     - FAIL: ``eye_sof is 0 on frame 34 row 0``
     - pass

The bench's frame model now ends a frame at a second ``sof`` of the waiting
camera and at two ``sof`` beats in one cycle, and every run checks that a
history request follows its row's first ``sol``. A request for a row of a
frame that has just ended is allowed, since such a row need not be
requested, and is told apart from the live row's request for the same
history row. The watchdog is now 500 us: ``camera_errors`` ends at 394,357
cycles with one lane. The whole default list passes, 12 of 12 runs, with
one lane and two. The sequencer's unit bench (405,243 checks) and the proof
of the claim guard (``tests/formal/run.sh``) pass on the repaired RTL.

Layouts
-------

Run 64 was the trial: the three flows from the repaired RTL in a working
build at 8 threads (about 2 minutes each), the stage balance of each on
sign-off's extraction, and sign-off's slack, electrical and clock checks on
``vse``. ``vse_1150`` (spread 75.0 ps against 130.5 ps) and ``vse_2lane``
(91.6 ps against 141 ps) passed. ``vse`` failed:

.. code-block:: text

   Worst stage slack 54.4 ps, spread 150.2 ps, limit 141.0 ps above the worst
   7             64     204.6     150.2  u_history.g_lane[0].u_lane.stage7_now[0][8]$_DFF_P_  outside
   8             76      54.4       0.0  u_history.u_output.stage8_data[58]$_DFFE_PP_

Stages 3, 5 and 8 lay between +54.4 and +62.0 ps, so the flow of ``vse``
now bounds those three stages to the period less 60 ps while the repairs
after the clock tree and at global routing run, as the derivative's flow
does for its short stages. The bound comes off before any SDC is written.
With it the stages span +54.5 to +128.2 ps (spread 73.7 ps), and sign-off's
checks gave setup +36.4 ps at SS, hold +8.1 ps at FF and a port skew of
35.1 ps (all passing). ``vse_1150`` keeps no bound, and its layout is
unchanged by the new settings (equal ``6_final.def``).

Sign-off
--------

Each sign-off run below is ``make signoff ... SIGNOFF_ARGS=--record`` from a
clean clone with an empty build folder, followed by ``signoff run
signoff/NAME.toml --release --out build/signoff/NAME_release`` on the same
build after the record was committed. The release run's checkout moved only
by commits that change no input of that configuration's layout (records
and documents).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration, commit
     - Result
   * - 65, 66
     - ``vse`` and ``vse_1150``, ``36b5f5f``
     - SIGNOFF FAIL, 28 passed, failed: rebuilt (the new layouts' timing
       models were not yet committed); lock not compared, since the clones
       lay outside the project's folder; own checks all PASS. The models
       of these builds were committed (``70362c1``, ``eacf758``).
   * - 67
     - ``vse``, ``a1aa2fd``
     - SIGNOFF PASS, 30 passed; own checks all PASS; 45 min beside run 68
   * - 68
     - ``vse_1150``, ``a1aa2fd``
     - SIGNOFF PASS, 30 passed; own checks all PASS; 48 min beside runs 67
       and 69
   * - 70
     - ``vse``, ``f557d6b``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16, faults 12 of 12; 24 min
   * - 71
     - ``vse_1150``, ``42b6aa6``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16; 20 min
   * - 69
     - ``vse_2lane``, ``a1aa2fd``
     - not finished: the sign-off command was killed by the kernel's
       out-of-memory killer while run 71 ran beside it; own check
       ``equiv-units`` FAIL, 7 of 8 units proved, ``vse_sequencer`` with a
       counterexample in cycle 16 (``row_start_y``); every other own check
       PASS
   * - 73
     - ``vse_2lane``, ``cfcdd06``
     - SIGNOFF PASS, 30 passed, faults 16 of 16; own checks all PASS,
       ``equiv-units`` 8 of 8; 50 min (run 74 beside it at the end)
   * - 74
     - ``vse_2lane``, ``62519e4``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16, faults 16 of 16; 20 min

.. code-block:: text

   run 67: SIGNOFF PASS vse: 30 passed; not applicable: frozen, antenna, levels, record
   run 68: SIGNOFF PASS vse_1150: 30 passed; not applicable: frozen, antenna, levels, record
   run 73: SIGNOFF PASS vse_2lane: 30 passed; not applicable: frozen, antenna, levels, record
   run 73: equiv: PROVED (8 of 8 units, 132 s)
   run 74: SIGNOFF PASS vse_2lane: 31 passed; not applicable: frozen, antenna, levels

Run 69's counterexample is a ``sof`` without a ``sol`` at the sequencer's
inputs. The restart now drops rows from the lists at an ``event_sof``,
while the derivative's clock gate of the lists opened only at an
``event_sol``, so the gated lists kept a value that the ungated reference
replaced. The camera front always sends a ``sof`` with a ``sol``, so no
input of the block reaches this, but the gate now opens at a ``sof`` too
(``6043df4``), and the proof passes (``vse_sequencer`` PROVED in 11 s). The
gate sits in a generate branch that only ``vse_2lane`` builds, so the
one-lane netlists and layouts are unchanged, and only the derivative was
placed and routed again (run 72, a working build, with its timing models
committed in ``cfcdd06``).

Figures
-------

Against release 1.5 (runs 57, 58 and 62):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vse``
     - ``vse_1150``
     - ``vse_2lane``
   * - Setup WNS at SS, release 1.5 and 1.6
     - +45.9, +36.4 ps
     - +29.8, +39.4 ps
     - +36.0, +41.3 ps
   * - Hold WNS at FF
     - +12.7, +8.1 ps
     - +11.8, +12.5 ps
     - +12.1, +9.7 ps
   * - Cells at synthesis
     - 60,483, 60,944
     - 61,037, 61,025
     - 70,328, 70,329
   * - Stage spread
     - 135.1, 73.7 ps
     - 101.3, 75.0 ps
     - 86.6, 48.6 ps

The figures below come from each record run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vse``, run 67
     - ``vse_1150``, run 68
     - ``vse_2lane``, run 73
   * - Setup WNS, ``func`` SS / TT / FF
     - +36.4 / +234.4 / +303.9 ps
     - +39.4 / +163.2 / +223.6 ps
     - +41.3 / +247.6 / +294.1 ps
   * - Setup WNS, ``shift`` SS
     - +596.1 ps
     - +478.0 ps
     - +600.9 ps
   * - Hold WNS, SS / TT / FF (both modes)
     - +33.9 / +21.6 / +8.1 ps
     - +32.2 / +19.3 / +12.5 ps
     - +26.1 / +15.2 / +9.7 ps
   * - Cells at synthesis, placed and routed
     - 60,944, 67,762
     - 61,025, 67,662
     - 70,329, 79,595
   * - Cell area, utilization routed
     - 10,946.6 um2, 56.2%
     - 10,967.5 um2, 56.2%
     - 12,533.8 um2, 55.0%
   * - Wire length
     - 655,176 um
     - 656,580 um
     - 789,450 um
   * - Stage balance on sign-off's SS extraction
     - spread 73.7 ps, worst stage +54.5 ps
     - spread 75.0 ps, worst stage +52.1 ps
     - spread 48.6 ps, worst stage +53.8 ps
   * - Static IR drop, worst rail
     - 1.41% (9.8 mV)
     - 1.44% (10.1 mV)
     - 1.55% (10.9 mV)
   * - Power at TT, sign-off's window
     - 94.1 mW
     - 99.7 mW
     - 65.9 mW
   * - Port skew of ``clk``
     - 35.1 ps
     - 22.0 ps
     - 19.3 ps
   * - Coverage (lines, branches), mutants (default draw)
     - 100.0% and 100.0%, 100% and 100%
     - 100.0% and 100.0%, 100% and 100%
     - 100.0% and 99.8%, 100% and 100%

.. image:: vse_release16_routed.png
   :width: 400

.. image:: vse_1150_release16_routed.png
   :width: 400

.. image:: vse_2lane_release16_routed.png
   :width: 400

The pictures show the routed layouts of runs 67, 68 and 72 (run 73's
final DEF equals run 72's), drawn by ``scripts/layout_image.py`` with the
M6 and M7 wires from each final DEF.

On run 73's build, ``make GRADE=2lane power-row`` gave 55.9 mW averaged
over the row period (release 1.5: 55.3 mW) and ``power-short`` 77.9 mW with
a drop of 1.72% (12.1 mV) in the short-period gather window (76.7 mW,
1.73%). The workload's window times are unchanged (``make GRADE=2lane
power-window``: row 1's eye L from 12,312.280 ns, row 2's from
17,140.440 ns).

CI
--

``.ci/run`` with an empty HOME on a clean clone of ``6043df4`` (the
sequencer's gate fix) gave 13 passed, 0 failed in 12 minutes, beside run
72's views, with both one-lane netlists equal to their digests. The
commits after it change the derivative's timing models, the read-back's
insertion range, documents and records, and CI was not run again on them.

Not done or open
----------------

* The restart term of ``abandon_here`` is redundant at the ports: a
  provisional frame's row can only be open at a restart while it is still
  landing, and the camera front reports it failed with the restarting
  ``sof``, which retires it already. No test can tell the term apart.
* The repaired RTL requests the history of row 0 of a frame that has just
  ended and again for the new frame, which the specification allows. It
  costs about 1,030 cycles of history bandwidth after such a restart.
* Mutant draws 2 and 3 (``--seed 2`` and ``--seed 3``) were not run again on
  the repaired RTL. Their survivors on release 1.5's RTL
  (``11_repairs.rst``) have no new test.
* The one-lane layouts and their sign-off runs (67, 68, 70, 71) are at
  commits before ``6043df4``, which changes ``vse_sequencer.sv`` in the
  clock-gated branch alone. CI on a clean clone of ``6043df4`` found both
  one-lane netlists equal to their digests, but no one-lane sign-off ran
  at that commit.
* The timing-model read-back now takes the ``clk`` insertion as valid from
  70 ps (it was 80 ps), because the derivative's new model starts at
  78.6 ps at FF.
* ``vse``'s hold slack at FF is +8.1 ps (release 1.5: +12.7 ps).
* The camera front's equivalence proof rests on a ``-share`` rewrite whose
  soundness is argued, not proved.
* Power and IR rest on the macros' typical-only views and estimated power.
