Release history
===============

Goosefish-VSE is built in three configurations from one RTL: ``vse`` at
943 ps, the 1.15 GHz grade ``vse_1150`` at 870 ps in the same outline and
with the same pins, and the two-lane derivative ``vse_2lane`` in a wider
outline. Each release below gives the runs that signed it off, for every
configuration a ``make signoff`` run followed by ``signoff run --release``
on the same build. Every run is listed in ``index.rst``, with a record for each
group of runs.

Release 1.7
-----------

Release 1.7 repairs the sequencer for frames in which one camera sends a
row more than the other before its next ``sof``. The other camera's
``sof`` left that row in its camera's list and open, which cost the next
frame its row 0 or delayed its first left eye beyond the bound. Every
``sof`` now ends the frame for both cameras. Every configuration is
placed and routed again from the repaired RTL with its outline, pins, M7
bands, clocks, limits and latency, and ``vse`` now bounds its stages 1, 3,
4, 5 and 8 during the repairs. The inputs of all three layouts are those
of commit ``418a09e``.

* ``vse``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
  ``418a09e`` (run 76) gave SIGNOFF PASS, 30 passed, with every own check
  passing, and ``signoff run signoff/vse.toml --release`` on its build
  SIGNOFF PASS, 31 passed (run 79).
* ``vse_1150``: run 77 from a clean checkout of ``418a09e`` gave SIGNOFF
  PASS with every own check passing, and run 80 ``--release`` on its build
  SIGNOFF PASS, 31 passed.
* ``vse_2lane``: run 78 from a clean checkout of ``418a09e`` gave SIGNOFF
  PASS, 30 passed, with every own check passing, ``equiv-units`` 8 of 8
  included, and run 81 ``--release`` on its build SIGNOFF PASS, 31 passed.

In runs 76 and 77 the first ``make signoff`` lost its sign-off command to
the kernel's out-of-memory killer while three sign-off runs shared the
machine. Every own check of those invocations passed, and ``make signoff``
was run again in the same checkouts and builds, which remade no layout
step.

The record of this release is ``13_frame_end.rst``.

Release 1.6
-----------

Release 1.6 repairs the sequencer's lists of unmatched rows after a camera
restarts its provisional frame with a second ``sof``, which left the next
frame's row 0 ungathered. Every configuration is placed and routed again
from the repaired RTL with its outline, pins, M7 bands, clocks, limits and
latency. ``vse`` now bounds its stages 3, 5 and 8 during the repairs to
keep its stages within the balance band. The inputs of the one-lane
layouts are those of commit ``a1aa2fd``, and those of ``vse_2lane`` of
``cfcdd06``, where its sequencer's list gate also opens at a ``sof``.

* ``vse``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
  of ``a1aa2fd`` (run 67) gave SIGNOFF PASS, 30 passed, with every own
  check passing, and ``signoff run signoff/vse.toml --release`` on its
  build SIGNOFF PASS, 31 passed (run 70).
* ``vse_1150``: run 68 from a clean checkout of ``a1aa2fd`` gave SIGNOFF
  PASS with every own check passing, and run 71 ``--release`` on its build
  SIGNOFF PASS, 31 passed.
* ``vse_2lane``: run 69 from ``a1aa2fd`` was killed for lack of memory, and
  its unit equivalence proof of the gated sequencer failed. With the list
  gate opened at a ``sof``, run 73 from a clean checkout of ``cfcdd06``
  gave SIGNOFF PASS, 30 passed, with every own check passing, and
  ``signoff run signoff/vse_2lane.toml --release`` on its build SIGNOFF
  PASS, 31 passed (run 74).

The record of this release is ``12_restart.rst``.

Open at release 1.6:

* The sequencer's claim guard (``!abandon_here``) never decides a claim:
  ``tests/formal/run.sh`` proves by induction, at the camera fronts and the
  sequencer with free inputs, that the guard never changes ``claim_now``,
  so a mutant that removes it changes no output and no testbench can catch
  it. The proof covers the RTL with one lane, not the netlist.
* The equivalence checker proves the placed netlist only with each register
  copy merged into its original (``scripts/merge_clones.py`` checks each
  copy against its original first). It found no relation for the copies
  themselves. Sign-off's own equivalence check passes on the routed netlist
  with the copies.
* Paths through the macros, the power and the IR drop rest on the macros'
  typical-only views and estimated power.
* The scan shift simulation has no delays, so shift timing rests on
  sign-off's ``shift`` mode.
* The top-level testbench accepts either outcome, a dropped new row or a
  lost claimed row, for a ``sol`` up to 23 cycles after the later camera's
  last beat of the claimed row, and demands only that the outcome is
  consistent. The 17-cycle boundary of the specification is checked in the
  sweep of run ``camera_errors`` (14 to 16 cycles overwrite, 17 drops) and
  at the sequencer in its unit bench, and the earlier boundary with
  negative gains is read from the warp's timing, not simulated.
* The extra two-lane bench checks the clear of ``hist_req_valid`` at the
  first edge of a reset only while it is low, and each reset falls at one
  phase of its clock.
* The unit equivalence proof of the camera front rests on a ``-share``
  rewrite of each eye's ``pos_shift``, whose soundness is argued in
  ``tests/equiv/README.rst`` and not proved separately.
* The sequencer retires the open rows of a frame that a restarting ``sof``
  ends (``restart_seen`` in ``abandon_here``). At the ports this term is
  redundant: such a row is still landing, and the camera front reports it
  failed with the restarting ``sof``, which retires it already. No test
  can tell the term apart.
* After a restart the block can request the history of row 0 of the ended
  frame and then again for the new frame, which the specification allows.
  It costs about 1,030 cycles of history bandwidth.
* Mutant draws 2 and 3 (``--seed 2`` and ``--seed 3``) were last run on
  release 1.5's RTL, and their survivors (``runs/11_repairs.rst``) have no
  new test.

Release 1.5
-----------

Release 1.5 repairs six defects of the RTL that all configurations share:
row events charged to a later row of the same number, a ``sol`` accepted
into a pair that is claimed a cycle later, a commit lost to a compute reset
after its acknowledge, a gather set taken from the wrong frame, the status
copies stopped by a compute reset, and port valids that fell with their
resets through a gate. Every configuration is placed and routed again from
the repaired RTL with its outline, pins, M7 bands, clocks, limits and
latency. The inputs of all three layouts are those of commit ``467474c``.

* ``vse``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
  ``b1ca8e7`` (run 57) passed every check but the faults, whose three
  placed-design faults still looked for release 1.2's base, and every own
  check. With the faults aimed at the layout's own folder, ``signoff run
  --only faults`` on the same build passed 12 of 12, and ``signoff run
  signoff/vse.toml --release`` on it gave SIGNOFF PASS, 31 passed (run 61).
* ``vse_1150``: run 58 from a clean checkout of ``8e7b064`` gave SIGNOFF
  PASS with every own check passing, and run 60 ``--release`` on its build
  SIGNOFF PASS, 31 passed.
* ``vse_2lane``: run 59 from a clean checkout of ``b1ca8e7`` failed the
  stage balance (stage 7 +30.1 ps, stage 6 +176.9 ps, 146.8 ps apart
  against 141). With stage 7 bounded 40 ps tighter in the repairs, run 62
  from a clean checkout of ``467474c`` gave SIGNOFF PASS (30 passed) with every own check passing, ``equiv-units`` 8 of 8 included, and run 63 ``--release`` on
  its build gave SIGNOFF PASS, 31 passed.

The record of this release is ``11_repairs.rst``.

Open at release 1.5:

* The sequencer's claim guard (``!abandon_here``) never decides a claim:
  ``tests/formal/run.sh`` proves by induction, at the camera fronts and the
  sequencer with free inputs, that the guard never changes ``claim_now``,
  so a mutant that removes it changes no output and no testbench can catch
  it. The proof covers the RTL with one lane, not the netlist.
* The equivalence checker proves the placed netlist only with each register
  copy merged into its original (``scripts/merge_clones.py`` checks each
  copy against its original first). It found no relation for the copies
  themselves. Sign-off's own equivalence check passes on the routed netlist
  with the copies.
* Paths through the macros, the power and the IR drop rest on the macros'
  typical-only views and estimated power.
* The scan shift simulation has no delays, so shift timing rests on
  sign-off's ``shift`` mode.
* The top-level testbench accepts either outcome, a dropped new row or a
  lost claimed row, for a ``sol`` up to 23 cycles after the later camera's
  last beat of the claimed row, and demands only that the outcome is
  consistent. The 17-cycle boundary of the specification is checked in the
  sweep of run ``camera_errors`` (14 to 16 cycles overwrite, 17 drops) and
  at the sequencer in its unit bench, and the earlier boundary with
  negative gains is read from the warp's timing, not simulated.
* The extra two-lane bench checks the clear of ``hist_req_valid`` at the
  first edge of a reset only while it is low, and each reset falls at one
  phase of its clock.
* The unit equivalence proof of the camera front rests on a ``-share``
  rewrite of each eye's ``pos_shift``, whose soundness is argued in
  ``tests/equiv/README.rst`` and not proved separately.

Release 1.4
-----------

Release 1.4 is the two-lane derivative ``vse_2lane`` with clock gates on
its ten macros and on its idle register groups, and without release 1.3's
whole-design repair margin. Its function, outline, pins, clocks, limits
and 8-cycle latency are release 1.3's. It is commit ``171d7db``. From one
clean checkout with an empty build folder, ``make signoff GRADE=2lane
SIGNOFF_ARGS=--record`` gave SIGNOFF PASS at ``vse_2lane`` (30 passed) (run 54), and ``signoff run
signoff/vse_2lane.toml --release`` on the same checkout and build gave
SIGNOFF PASS with the record's 16 figures within their bars (run 55). Every one of the project's own checks passed except ``equiv-units``,
whose proof of the camera front against release 1.3 stays undecided, so
release 1.4 is not signed off in full.

The power at TT fell from 111.2 to 65.8 mW in the gather window and from
92.4 to 55.5 mW averaged over the row period, and the cells after routing
from 84,670 to 76,976 (cell area from 13,000.3 to 12,244.5 um2). The record
of this release is ``10_power_recovery.rst``. Run 45 rebuilt release 1.3
from a clean checkout of ``3cce102`` with every figure equal to run 43's.

Open at release 1.4:

* The camera front's equivalence with release 1.3 (``vse_cam_front``) is
  undecided within 600 s, and stands in ``signoff/pending``.
* Mutant draws 2 and 3 catch 25 of 30 mutants (83.3%), under the 85% bar
  that binds the default draw.
* The repairs still resize about 16,600 cells without the whole-design
  margin, and no power recovery step changed a cell.

Release 1.3
-----------

Release 1.3, the two-lane derivative ``vse_2lane``, is commit
``3cce102``. From one clean checkout with an empty build folder, ``make
signoff GRADE=2lane SIGNOFF_ARGS=--record`` gave SIGNOFF PASS at
``vse_2lane`` with every one of the project's own checks passing (run 43),
and ``signoff run signoff/vse_2lane.toml --release`` on the same checkout
and build gave SIGNOFF PASS with the record's 16 figures within their bars
(run 44). The checkout was made at ``f45c855`` and moved to ``3cce102``
before the sign-off command ran. The second commit adds only the timing
models that the run's own ``make views`` had written (see the open items
of release 1.3 below).

The derivative is release 1.2's RTL with ``LANES`` = 2, synthesized,
placed and routed in its own outline of 375.516 by 176.31 um with release
1.0's pins, clocks, modes, port budgets and grid. It takes both eyes of a
camera row in 2,071 cycles against the one-lane block's 4,120. Its RTL
freeze, outline and history answer budget are in the specification, its
differences for the SoC top in the integration document, and its runs in
``09_two_lane_derivative.rst``. CI holds both grades' one-lane netlists to
release 1.2's by their digests, so releases 1.0 to 1.2 build as before.

Release 1.2
-----------

Release 1.2 adds the history weight (``CONTROL`` [2:1]) to the temporal
blend of both grades, by a functional ECO on each release's routed layout.
It is commit ``6a4393c``. From one clean checkout of that commit with an
empty build folder, ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF
PASS at ``vse`` (run 29), with the frozen check passing against release
1.0's rebuilt routed layout and every one of the project's own checks
passing, and ``make signoff GRADE=1150 SIGNOFF_ARGS=--record`` gave SIGNOFF
PASS at ``vse_1150`` (run 30) against release 1.1's. ``signoff run
signoff/vse.toml --release`` on the same checkout and build gave SIGNOFF
PASS (run 31), and ``signoff run signoff/vse_1150.toml --release`` gave
SIGNOFF PASS (run 32).

Neither layout was placed or routed again. Each base is rebuilt from its
release commit and gives its release's cells, slack and wire length. The
ECO changes only the cones of the 82 registers whose next state the new RTL
changes, and every other cell of the base stays where it is. At 943 ps the
layout keeps every cell of release 1.0 in place but the 217 gates of the
replaced cones, and adds 980 cells. The grade's base has release 1.0's pins
and outline, and its LEF is still ``views/vse.lef``. The bases, the trial
timing, the changed registers and cells, the sign-off runs and pictures of
both grades' ECO layouts with the new cells marked are in
``08_history_weight_eco.rst``.

Release 1.1
-----------

Release 1.1, the 1.15 GHz grade, is commit ``849f057``. It shares release
1.0's RTL, outline and pins. ``make signoff GRADE=1150
SIGNOFF_ARGS=--record`` from a clean checkout of that commit (run 22) gave
SIGNOFF PASS at ``vse_1150`` with every one of the project's own checks
passing, and ``signoff run signoff/vse_1150.toml --release`` on the same
commit and build (run 23) gave SIGNOFF PASS.

From the same checkout, release 1.0's ``make signoff`` (run 21) still gave
SIGNOFF PASS, its record within its bars. Eight of its nine own checks
passed there. The scan shift check stopped on a clash of stamp files with
the grade's make, started in the same clone, and passed with the other
eight when the own checks ran again alone (run 24).

The grade's sign-off holds its pins and outline to release 1.0's routed
layout, and its LEF is release 1.0's ``views/vse.lef``. Its plan, closure
and figures are in ``07_grade_1150.rst``, and its differences for the SoC
top in the integration document.

Release 1.0
-----------

Release 1.0 is commit ``7b10551``. ``make signoff`` from a clean checkout
of that commit (run 18) gave SIGNOFF PASS, with every one of the project's
own checks passing, and ``signoff run signoff/vse.toml --release`` on the
same commit and build (run 19) gave SIGNOFF PASS. The same layout had
passed both runs on commit ``1fcced4`` (runs 16 and 17), which lacked three
of the planted faults.

The RTL is frozen at commit ``eed936e`` (see "RTL freeze" in the
specification): one lane (``LANES`` = 1), 9 cycles of latency, 58,689 cells
at synthesis, a die of 351.162 by 176.31 um with a core of 346.842 by
171.99 um, and 52% starting utilization. The hand-off views are described
in the integration document, and the LEF and both timing models are committed
under ``views/``.

Since the first full pass (run 10), the layout clones 36 high-fanout
registers from placed timing (52 copies, ``05_register_cloning.rst``), the
timing ECO times the routed design with its extracted wires, the stage
balance is measured with sign-off's extraction, and the surviving mutant of
the sequencer is proved to change no output (``tests/formal``).

Figures
-------

The table gives the figures of release 1.2 at both periods and of release
1.3. Those of releases 1.0 and 1.1 are in ``index.rst`` and the records of
runs 18 and 22.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification (943 ps; 1.15 GHz grade)
     - Release 1.2 at 943 ps, run 29
     - Release 1.2 at 870 ps, run 30
     - Release 1.3, two lanes, run 43
   * - Compute clock, setup at SS
     - 943 ps; 870 ps, no negative slack
     - WNS +29.9 ps, TNS 0 (``func``); +597.7 ps in ``shift``
     - WNS +27.8 ps, TNS 0 (``func``); +591.1 ps in ``shift``
     - WNS +98.6 ps, TNS 0 (``func``); +628.5 ps in ``shift``
   * - Hold at FF
     - no negative slack
     - WNS +9.6 ps, TNS 0 (``func`` and ``shift``)
     - WNS +13.1 ps, TNS 0 (``func`` and ``shift``)
     - WNS +12.0 ps, TNS 0 (``func`` and ``shift``)
   * - Cells
     - about 52,000
     - 58,974 at synthesis, 66,520 placed and routed (base 65,757, 980
       added, 217 removed)
     - 59,732 at synthesis, 67,798 placed and routed (base 66,995, 1,003
       added, 200 removed)
     - 73,315 at the first synthesis, 74,336 at the freeze, 84,670 placed
       and routed
   * - Utilization and die
     - 52% at the first synthesis, die at most 61,913.4 um2
     - 56.0% routed, die 61,913.4 um2
     - 56.2% routed, die 61,913.4 um2, pins and outline of release 1.0
     - 55.7% routed, die 66,207.2 um2 (375.516 by 176.31 um)
   * - Stage balance
     - every stage within 141 ps; 130.5 ps of the worst
     - spread 100.8 ps, worst stage 7 at +29.9 ps, with sign-off's
       extraction; stage 8 +128.5 ps (release 1.0 +120.3 ps)
     - spread 84.6 ps, worst stage 3 at +27.8 ps, with sign-off's
       extraction; stage 8 +102.2 ps (release 1.1 +99.0 ps)
     - spread 47.8 ps, worst stage 3 at +112.9 ps, with sign-off's
       extraction
   * - Port budgets inside the block at SS
     - period less the outside budget less 28 ps
     - ``hist_req_ready`` 57.7 ps of slack (477.3 of 535 ps), cameras
       161.2 ps
     - ``hist_req_ready`` 51.2 ps of slack (410.8 of 462 ps), cameras
       73.2 ps (298.8 of 372 ps)
     - ``hist_req_ready`` 98.4 ps of slack (436.6 of 535 ps), cameras
       121.9 ps
   * - SLVT share
     - at most 32% of cells
     - 3.0%
     - 4.3%
     - 5.4%
   * - Static IR drop
     - at most 3% a rail
     - 1.39% (VSS, 9.7 mV), from the macros' estimated power
     - 1.44% (VSS, 10.1 mV), from the macros' estimated power
     - 2.43% (17.0 mV) in the gather window, from the macros' estimated
       power
   * - Power
     - none
     - 94.0 mW at TT on the workload run, an estimate
     - 99.7 mW at TT on the workload run, an estimate
     - 111.2 mW at TT in the gather window, 92.4 mW averaged over a row
       period, estimates
   * - DRC and LVS
     - no class of error beyond a stock block's
     - DRC 0, LVS 0 opens and 0 shorts
     - DRC 0, LVS 0 opens and 0 shorts
     - DRC 0, LVS 0 opens and 0 shorts
   * - Clock tree
     - registers at port paths within 5% of the period of the mean arrival
     - ``clk`` 252.2 to 300.9 ps at SS, port skew 32.6 ps
     - ``clk`` 253.4 to 289.4 ps at SS, port skew 16.8 ps
     - ``clk`` 265.2 to 305.9 ps at SS, port skew 16.9 ps
   * - Both eyes of a camera row
     - 4,400 cycles with one lane (2,300 with two)
     - 4,120 cycles (bench run ``workload``)
     - 4,120 cycles (bench run ``workload``)
     - 2,071 cycles (bench run ``workload``), bound 2,300
   * - Testbench, coverage and mutants
     - 12 runs pass, 90% of lines and branches, mutant bars 85% and 70%
     - 12 of 12 runs, 100% of lines and branches, mutants 29 of 30 and 20
       of 20
     - the same bench and RTL: 12 of 12 runs, 100%, mutants 29 of 30 and
       20 of 20
     - 12 of 12 runs and the extra testbench's 4, 100% of lines and
       branches, mutants 29 of 30 and 20 of 20
   * - Latency from the disparity read to the output
     - at most 20 cycles, the same for every pixel
     - 9 cycles for every pixel
     - 9 cycles for every pixel
     - 8 cycles for every pixel
   * - Scan chains
     - 16 chains, every scan flip-flop in one
     - 16 of 16 shift through, 15,093 flip-flops, longest 1,003
     - 16 of 16 shift through, 15,075 flip-flops, longest 1,001
     - 16 of 16 shift through, 16,300 flip-flops, longest 1,073
   * - ECO (frozen check against the base)
     - every base cell in place but the replaced cones
     - 980 cells added, 217 removed, 0 resized, 0 moved, 1,756 nets
       rerouted
     - 1,003 cells added, 200 removed, 0 resized, 0 moved, 1,765 nets
       rerouted
     - none: placed and routed from the RTL

Open items of earlier releases
------------------------------

These items were open when each release was signed off. The items that
still apply to the current releases are in the README.

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

* The two-lane derivative's history answer budget holds with no cycle to
  spare: at L = 528 with every gain negative the gap between the eyes is
  exactly 32 cycles, and at L = 638 the row pair takes exactly 2,300 cycles
  (extra testbench, runs ``hist_budget`` and ``hist_beyond``). The first
  RTL missed the first by one cycle (see ``09_two_lane_derivative.rst``).
* The derivative's repair margin of 80 ps also steers its placement. The
  release's placement (run 43) has -80.8 ps worst setup slack with ideal
  clocks, 8.6% of the period, on the color window's ``load`` flag, which
  fans out to the 240 window bits. The chain's worst stage there is
  -27.2 ps (2.9%). Runs 35 and 39, without the margin, placed at -18.7 and
  -49.9 ps.
* Run 43's ``make signoff`` was paused once its views were read back, and
  its checkout moved from ``f45c855`` to ``3cce102``, which commits that
  build's own timing models (the margin had moved the layout away from the
  working build whose models ``f45c855`` held). The two commits differ only
  in those models and a fault's header, which the build does not read.
* The row-averaged power comes from a second configuration,
  ``signoff/vse_2lane_row.toml``, run with ``--only power``, because
  sign-off takes one power window a configuration.
* The claim guard proof (``tests/formal``) covers the RTL with one lane.
  The derivative's fault ``row_ends_early`` runs that proof.
* Mutant draws other than sign-off's default were not tried on the
  derivative.
* CI took 35 minutes beside a sign-off run (13 steps, run on ``140ee87``).

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* Release 1.2's new flip-flops were tapped onto the nearest leaves of their
  clocks, and the tree was not rebuilt. At 943 ps the weight copies loaded
  two leaves of the lane's clock gate, and stages 6 and 7 lost 5.4 and
  6.3 ps. Stage 7 is now the worst stage (+29.9 ps, against release 1.0's
  worst stage 3 at +34.1 ps).
* The ECO's synthesis bounds the blend's paths by the period less 293 ps
  (``tools/synth.tcl``). The value was set from four trial bounds at
  943 ps, and it serves the 870 ps grade by the same rule. A later change
  of the blend needs a new trial.
* Sign-off's mutant check passes on its default draw (29 of 30 and 20 of
  20). Two other draws, tried as a probe with ``--seed 2`` and
  ``--seed 3``, left 5 and 6 survivors (25 and 24 of 30, under the 85%
  bar), all in logic that release 1.2 did not change, and release 1.1's
  bench leaves the same survivors. Among them are the scan enable of the
  lane's clock gate, ``status_request``'s reset value, the sequencer's
  ``event_failed`` and ``sof_confirmed`` terms and bits of the warp's
  window and the history row number. They need better tests.
* The bench list holds twelve runs, the most that sign-off takes, so the
  two frames of ``row_ends`` run inside ``negative_gains``.
  ``tb/run.sh row_ends`` still runs them alone.
* ``make clone-table`` reads the clone record of the build's own
  placement, which the ECO build does not make, so it first places the new
  RTL with the stock flow. Its table describes that placement, not release
  1.2's layout, whose register copies are the bases'.
* The grade's hold repair still puts two buffers (84.8 ps at SS) in front
  of ``hist_req_ready``'s input buffer, on the net that every branch of the
  input shares. The port meets its budget with 51.1 ps to spare, so they
  were left in place.
* The grade plants one fault of its own (the history input's budget in its
  SS timing model). The other planted faults run in release 1.0's
  configuration, on the same check scripts.
