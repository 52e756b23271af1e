Release 1.5: row sequencing, set and handshake repairs
======================================================

Release 1.5 repairs six defects that simulation at the ports found in the
RTL that all three configurations share (commit ``4a49d73``), and places
and routes ``vse``, ``vse_1150`` and ``vse_2lane`` again from the repaired
RTL. The outlines, pins, M7 bands, clocks, limits and latencies (9 cycles
with one lane, 8 with two) are those of releases 1.2 and 1.4.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Defect
     - Cause
     - Repair
   * - A landing or failure of an earlier row is charged to a new row
       with the same number (a one-row frame, a camera restarting row 0)
     - the sequencer matched landings and failures to the open row by
       row number alone, and the ingress reported an abandon a cycle after
       the ``sol`` that caused it
     - each camera joins an open row with its own ``sol``, and only the
       landings and failures of a joined camera count; the abandon is
       reported with the ``sol``; a ``sol`` that its list misses still
       joins an open row of its number
   * - A ``sol`` is accepted into a pair that the sequencer claims a cycle
       later
     - the front decides the drop from ``claimed`` at the ``sol``, and the
       sequencer saw the ``sol`` two cycles later
     - a ``sol`` at a front or on its way to the sequencer holds off the
       claim of its pair, so a ``sol`` 17 or more cycles after the later
       camera's last beat finds the pair claimed and an earlier one
       overwrites the row
   * - A compute reset after the commit's acknowledge loses the commit
     - the reset cleared the pending set and the acknowledge
     - the acknowledge follows the request through the reset, a copy is
       taken only outside it, and a set copied while the ring was still
       busy is kept through the reset; only a ring reset (both resets, as
       at power-up) clears it
   * - The gather does not use the set of its row's frame
     - the gather set loaded from the frame set at row 0's eye L only
     - each row keeps the frame set at its start, unless its pair is
       claimed, and eye L loads the row's own set
   * - A compute reset stops the status copies and can tear them
     - the reset held the status request low and reloaded the captured
       values a cycle later
     - the status handshake runs through the reset, so the copies read 0
       within 10 ring cycles and change only while no request is out
   * - The valids fall with the reset through a gate, outside the timing
       models
     - ``eye_valid``, ``hist_req_valid`` and ``ring_out_valid`` were ANDed
       with the synchronized resets
     - the three outputs come from their registers, which clear at the
       first rising edge of their clock after the reset falls

Tests
-----

Every case below fails on the RTL of ``4a49d73`` and passes on the
repaired RTL, with one lane (``tb/run.sh``) and two
(``tb/run.sh --design designs/vse_2lane.json``):

.. list-table::
   :header-rows: 1

   * - Run, phase
     - Failure on ``4a49d73``
   * - ``sets_follow_rows``, one-row frame with camera R 378 cycles behind
     - a left eye row of row 0 that no landed row pair explains
   * - ``camera_errors``, camera L restarts row 0 (1 and 400 beats)
     - row 0 never gathered, then a second history request for row 1
   * - ``camera_errors``, camera L's ``sof`` 14 to 17 cycles after
       camera R's last beat of row 2, camera R 1 to 3 cycles behind
     - at 15 and 16 cycles both rows accepted, 1,426 to 1,569 right-eye
       pixels wrong and ``row_drop_r`` alone
   * - ``compute_reset``, a commit 2.5, 4 and 5.5 ring cycles before a
       compute reset
     - the next frame rendered with the reset set
   * - ``sets_follow_rows``, row 0 lost and row 0 gathered after the next
       ``sof``, with sets of opposite gains
     - rows gathered with the previous or the next frame's set
   * - ``compute_reset``, four 300-ring-cycle resets at points of the
       status handshake
     - ``STATUS`` and ``FRAME_COUNT`` hold their old values in the reset
   * - ``compute_reset`` and ``ring_reset``, resets falling mid-cycle
     - a valid falls 0.283 ns after the edge of ``clk`` (2.0 ns after the
       edge of ``ring_clk``)

The first repair needed a second pass: on the first repaired RTL the
restart case still failed (camera R's ``sol`` of row 1 missed its list
after the abandoned row 0 and started row 1 a second time), and the commit
case failed at 5.5 ring cycles (the handshake ended inside the reset and
cleared the keep mark). Both were mended before any layout was signed off.

The sequencer's unit bench follows the new event timing (a drop reported a
cycle after its ``sol``, an abandon with the ``sol``) and the new set rule,
and adds the restart, landing, race and set cases: 405,243 checks pass,
and 92 a build fail on ``4a49d73``. Its sweep gives the claim boundary at
the sequencer: a ``sol`` finds ``claimed`` set from 3 cycles after the
later camera's landing. At the ports, the claim phases of ``camera_errors``
(gains 0) and ``negative_gains`` (gains -128) log each phase's outcome,
with the same result for one lane and two (``tb/run.sh negative_gains
camera_errors`` at commit ``893f14a``):

.. code-block:: text

   claim points, gains 0, as gap/lag: pair claimed first at 17/2 17/1, overwritten at 14/3 15/2 16/2 16/1
   claim points, gains -128, as gap/lag: pair claimed first at 10/7 10/8 11/6 11/7 12/5 12/6 14/3 15/2 16/1, overwritten at 7/10 7/11 8/9 8/10 9/8 9/9

The extra two-lane bench holds the valids to the
new reset rule (its reset runs fail on ``4a49d73``).

Layouts
-------

Every configuration is now placed and routed from the RTL by the stock
flow with the timing ECO at 8 threads. ``vse`` and ``vse_1150`` no longer
take release 1.2's functional ECO on the routed layouts of releases 1.0 and
1.1; that ECO stays in the tree and runs at ``4a49d73``. The flows took 2.5
to 3.3 minutes each, the views about 12 minutes.

Run 56 was the trial: the three flows and views in a working build, with
sign-off's slack and electrical checks on each layout (``signoff run
--only slack,electrical``). Setup and hold were met everywhere (``vse``
+39.2 and +12.6 ps, ``vse_1150`` +29.8 and +11.8 ps, ``vse_2lane`` +30.1 and
+12.1 ps at SS and FF), and three things were mended before the sign-off
runs:

* ``vse``'s electrical check failed ``port_buffers`` on ``ring_rst_n``:
  port buffering had left the port on the reset synchronizer's pins. The
  flow now buffers a bare reset port after global placement and keeps that
  buffer from the repairs, which took an unmarked one out again at the
  clock tree (a first sign-off of ``vse`` still failed on it). The branch
  acts only on ``vse``; the other layouts were unchanged by it (equal
  ``6_final`` files).
* The timing-model read-back took the clock insertion as valid from
  100 ps, and ``vse``'s model at FF starts at 98.8 ps (``vse_1150``'s at
  88.9 ps), with the macros tapped near the root of the tree. The range now
  starts at 80 ps.
* The equivalence proof of the clock-gated units now takes each unit's own
  RTL without gates as its reference (the repairs changed the units'
  function against release 1.3). It proves all eight units in 155 s, the
  camera front with 50 proved lemmas on the warp's stages.

Sign-off
--------

Each sign-off run below is ``make signoff ... SIGNOFF_ARGS=--record`` from a
clean clone with an empty build folder, followed by ``signoff run
signoff/NAME.toml --release`` on the same build after the record was
committed. The release run's checkout moved only by commits that change no
input of that configuration's layout (records, other configurations'
views and settings, the unit equivalence proof).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration, commit
     - Result
   * - 58
     - ``vse_1150``, ``8e7b064``
     - SIGNOFF PASS, 30 passed; own checks all PASS; 23.4 min
   * - 60
     - ``vse_1150``, ``e8b4939``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16; 22 min
   * - 57
     - ``vse``, ``b1ca8e7``
     - SIGNOFF FAIL, 29 passed, faults 9 of 12: three fault builds looked
       for release 1.2's base folder; own checks all PASS; 24.7 min. After
       the faults were aimed at ``build/flow`` and the register-copy fault
       took the layout's own copy, ``signoff run --only faults`` on the same
       build passed 12 of 12.
   * - 61
     - ``vse``, ``2ea34f0``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16; 19.9 min
   * - 59
     - ``vse_2lane``, ``b1ca8e7``
     - SIGNOFF FAIL, 29 passed, faults 15 of 16; own check
       ``final-stage-balance`` FAIL (stage 7 +30.1 ps, stage 6 +176.9 ps,
       spread 146.8 ps against 141), which also failed the stage-7 fault's
       clean run; every other own check PASS, ``equiv-units`` 8 of 8
   * - 62
     - ``vse_2lane``, ``467474c``, stage 7 bounded 40 ps tighter
     - SIGNOFF PASS, 30 passed; own checks all PASS, ``equiv-units`` 8 of
       8, stage spread 86.6 ps; 27.7 min
   * - 63
     - ``vse_2lane``, ``f87e716``, ``--release``
     - SIGNOFF PASS, 31 passed, record 16 of 16; 23.7 min

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vse``, run 57
     - ``vse_1150``, run 58
     - ``vse_2lane``, run 62
   * - Setup WNS, ``func`` SS / TT / FF
     - +45.9 / +221.7 / +300.1 ps
     - +29.8 / +165.8 / +231.1 ps
     - +36.0 / +206.5 / +276.4 ps
   * - Setup WNS, ``shift`` SS
     - +519.0 ps
     - +499.7 ps
     - +563.6 ps
   * - Hold WNS, SS / TT / FF (both modes)
     - +31.0 / +20.9 / +12.7 ps
     - +29.1 / +17.9 / +11.8 ps
     - +30.4 / +19.1 / +12.1 ps
   * - Cells at synthesis, placed and routed
     - 60,483, 67,558
     - 61,037, 67,988
     - 70,328, 78,247
   * - Cell area, utilization routed, SLVT
     - 10,903.3 um2, 56.1%, 3.3%
     - 10,983.0 um2, 56.2%, 3.9%
     - 12,365.2 um2, 54.8%, 4.2%
   * - Wire length
     - 660,054 um
     - 655,161 um
     - 764,328 um
   * - Stage balance on sign-off's SS extraction
     - spread 135.1 ps, worst stage 3 +45.9 ps
     - spread 101.3 ps, worst stage 3 +33.1 ps
     - spread 86.6 ps, worst stage 1 at +80.8 ps
   * - ``clk`` at the registers, SS
     - 289.6 to 331.1 ps, port skew 22.6 ps
     - 298.6 to 353.8 ps, port skew 25.5 ps
     - 311.4 to 370.6 ps, port skew 24.7 ps
   * - Static IR drop, worst rail
     - 1.39% (9.7 mV)
     - 1.44% (10.1 mV)
     - 1.56% (VSS, 10.9 mV)
   * - Power at TT, sign-off's window
     - 94.2 mW
     - 99.7 mW
     - 65.3 mW
   * - Bench, coverage, mutants
     - 16 of 16 items, 100% and 100%, 30 of 30 and 20 of 20
     - 16 of 16, 100% and 100%, 30 of 30 and 20 of 20
     - 12 of 12 runs and the extra bench's 6, 100% of lines and 99.8% of branches, mutants 30 of 30 and 20 of 20
   * - Scan
     - 16 of 16, 15,224 flip-flops, longest 1,002
     - 16 of 16, 15,259 flip-flops, longest 1,004
     - 16 of 16, longest 1,086, 16,486 flip-flops
   * - Register copies
     - 3 of 1 register
     - 38 of 33 registers
     - 62 of 62 registers

The derivative's power on run 62's build, from the commands of ``make
GRADE=2lane power-row`` and ``power-short`` (``signoff run`` with
``--only power`` and ``--only power,ir`` on the two window configurations,
run beside run 63): 55.3 mW averaged over the row period (release 1.4:
55.5 mW), and 76.7 mW with a drop of 1.73% (VSS, 12.1 mV) in a gather
window at the shortest row period (77.2 mW). ``make GRADE=2lane
power-window`` and ``tests/power/run.sh shortest_period`` on the repaired
RTL give the same windows as before (12,312.280 to 14,265.233 ns,
17,140.440 ns for the row's end, 9,935.920 to 11,888.873 ns).

.. image:: vse_release15_routed.png
   :width: 400

.. image:: vse_1150_release15_routed.png
   :width: 400

.. image:: vse_2lane_release15_routed.png
   :width: 400

The pictures show the routed layouts of runs 57, 58 and 62, drawn by
``scripts/layout_image.py`` with the M6 and M7 wires from each run's
final DEF.

CI
--

``.ci/run`` with an empty HOME on a clean clone of ``5ac6508`` (the record
commit; the commit on top of it changes only this paragraph): 13 passed, 0
failed, 8.6 minutes at 8 threads. An earlier run on a clean clone of
``02c6d11``, before the derivative's new timing models, also gave 13 passed,
0 failed, 11.7 minutes.

Not done or open
----------------

* The top-level testbench accepts either outcome for a ``sol`` within 23
  cycles of the claimed row's last beat. The boundaries of 17 cycles
  (gains 0) and 10 cycles (gains -128) are seen in its logged claim phases,
  not asserted.
* The camera front's equivalence proof rests on a ``-share`` rewrite whose
  soundness is argued, not proved.
* Mutant draws 2 and 3 on the repaired RTL (``signoff run ... --only
  mutants --seed N`` at ``5ac6508``): ``vse`` 23 of 30 (76.7%, below the
  85% bar that binds the default draw) and 25 of 30 (83.3%), control 20
  and 19 of 20; ``vse_2lane`` 25 and 26 of 30, control 20 and 19 of 20.
  Survivors: ``left_code[1]`` stuck at 0 in the merge, ``event_failed``
  stuck at 0 and two memory write constants in the sequencer, the timer's
  reset and ``ahead_valid``, the ring reset synchronizer never reset, a
  window bit in the warp's accept compare, ``row_number[5]`` of the
  history, the wrap condition (control), and clock gates held open. No
  test has yet been added for them.
* Release runs 60, 61 and 63 ran at later commits than their record runs;
  the commits between them change no input of that layout.
