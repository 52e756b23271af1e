Closure and release 1.0
=======================

The layout of release 1.0 is the cloned layout of run 14, rebuilt from a
clean checkout. This record covers the whole sign-off runs 15 to 19, the
stage balance with sign-off's extraction, the correlation of the flow's
slack with sign-off's, the timing exceptions and the worst paths. The
register cloning and runs 11 to 14 are in ``05_register_cloning.rst``.

Whole runs
----------

Run 15 ran ``make signoff`` on the layout of run 14, built outside the
checkout (``BUILD`` on make's command line). Every check of the sign-off
command passed but two::

   FAIL  faults       1 of 9 items passed, 357 s
           error scan_enable_tied_low: the command fails without the fault: make[3]: *** [...] do-1_synth] Error 1
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 30788, recorded as 30684 (within 0.02)

The faults failed because make passed ``BUILD`` to the sign-off run through
``MAKEFLAGS``, and from there to the make commands of the planted faults,
which then pointed at this build with the copy's paths and tried to
rebuild it. The sign-off runs now start without make's variables. The
record failed on the exception count, which the register copies raised by
52 scan enable endpoints. The run's figures went into
``runs/signoff.csv``. The project's own checks ran on a rebuild of the same
layout, because the faults' make commands had rewritten the build's stamps,
and all passed.

Run 16 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``1fcced4`` with an empty build folder. It rebuilt the layout from
synthesis (the same cloning, 52 copies, and the same ECO figures as run
14), extracted it with sign-off, wrote the views and ran the sign-off
command and the own checks::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  drc          3 of 3 items passed, 1031 s
           note: 93769 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 227 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_row_cycles=4120 synth_cells=58689 die_area_um2=61913 core_area_um2=47171 cell_area_um2=10786
     wire_length_um=6.299e+05 power_mw=93.76 period_ns=0.943 setup_slack_ns=0.034096 hold_slack_ns=0.008861
     timed_endpoints=79860 exceptions=11 excepted_endpoints=30788 max_delays_ns=6.943
   SIGNOFF PASS vse: 29 passed; not applicable: lock, frozen, antenna, levels, record
   == scan-shift: PASS
   == reset-sim: PASS
   == clock-report: PASS
   == layout-check: PASS
   == hold-cells: PASS
   == final-latency: PASS
   == final-stage-balance: PASS
   make signoff: every step passed

The lock was not applicable there, because the clone stood in a folder
without the locked limits beside it. The figures it recorded equal those
of run 15 to the digits that ``runs/signoff.csv`` keeps, so the file did
not change and the release run could go on the same commit. The own checks
gave: 16 of 16 chains shifted through (15,073 flip-flops, longest 992), no
unknown control output after reset, ``clk`` arriving at 252.0 to 300.7 ps
at SS and 147.9 to 181.2 ps at FF, no wire in an M7 band, utilization 55.9%
and SLVT 2.8%, 888 hold cells after the tree and 1,800 in the final layout,
latency 9 cycles, and a stage spread of 96.7 ps.

Run 17 ran ``signoff run signoff/vse.toml --release`` on the same commit
and build::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 374 s
   PASS  rtl          7 of 7 items passed, 1088 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  faults       9 of 9 items passed, 236 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vse: 31 passed; not applicable: frozen, antenna, levels

It ran from a second clone of ``1fcced4`` beside the locked limits, with
its build folder linked to run 16's, so it also compared the lock and the
record.

Three own checks still had no planted fault: the read-back of the timing
models, the copy check ahead of equivalence and the claim guard proof.
Commit ``7b10551`` adds one for each: a model without the arcs of
``hist_valid`` (``make liberty-check``: "hist_valid has no setup arc to
clk"), a register copy with its D pin tied to 0 (``make clone-check``:
"merge clones: FAIL") and camera rows that end after 512 pixels (the proof:
"formal: FAIL"). A faults-only run on run 16's build caught 12 of 12. Run
18 then ran ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
that commit beside the locked limits, and run 19 ``signoff run
signoff/vse.toml --release`` on the same commit and build. Both rebuilt or
read the same layout as run 16, with the same figures::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 380 s
   PASS  equiv        6 of 6 items passed, 721 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1178 s
   PASS  rtl          7 of 7 items passed, 1310 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 303 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vse: 30 passed; not applicable: frozen, antenna, levels, record
   == scan-shift: PASS
   == reset-sim: PASS
   == clock-report: PASS
   == layout-check: PASS
   == hold-cells: PASS
   == final-latency: PASS
   == final-stage-balance: PASS
   make signoff: every step passed

Run 19::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 421 s
   PASS  equiv        6 of 6 items passed, 623 s
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  rtl          7 of 7 items passed, 1231 s
   PASS  ir           2 of 2 items passed, 1292 s
   PASS  faults       12 of 12 items passed, 265 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vse: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - TNS
   * - ``func``
     - SS
     - +34.1 ps
     - +16.7 ps
     - 0
   * - ``func``
     - TT
     - +223.4 ps
     - +10.5 ps
     - 0
   * - ``func``
     - FF
     - +304.8 ps
     - +8.9 ps
     - 0
   * - ``shift``
     - SS
     - +600.9 ps
     - +16.7 ps
     - 0
   * - ``shift``
     - TT
     - +718.1 ps
     - +10.5 ps
     - 0
   * - ``shift``
     - FF
     - +782.6 ps
     - +8.9 ps
     - 0

Stage balance at sign-off
-------------------------

``make final-stage-balance`` times the routed netlist in OpenSTA with
sign-off's SS extraction in ``func``, with the clock tree built, and fails
when a stage of the chain (stages 1 to 8 of the specification's pipeline)
has no endpoint or lies more than 141 ps above the worst stage. It failed
on a report without the stage 4 registers ("stage 4 of the chain has no
endpoint") and on one with stage 6 pushed up by 200 ps ("284.6 ps above
the worst stage"). Run 16:

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Worst slack (ps)
     - Above the worst (ps)
     - Worst endpoint
   * - 1
     - 61
     - 55.3
     - 21.2
     - ``u_cam_l...u_lane.stage1_position[7]``
   * - 2
     - 564
     - 130.8
     - 96.7
     - ``u_cam_r...u_lane.stage2_pixels[96]``
   * - 3
     - 252
     - 34.1
     - 0.0
     - ``u_cam_l...u_lane.stage3_left[1][14]``
   * - 4
     - 80
     - 66.5
     - 32.4
     - ``u_cam_l...u_lane.stage4_color[20]``
   * - 5
     - 133
     - 35.1
     - 1.0
     - ``u_merge.stage5_step_term[0][2][13]``
   * - 6
     - 101
     - 85.5
     - 51.4
     - ``u_history...u_lane.stage6_second[0][9]``
   * - 7
     - 64
     - 36.2
     - 2.1
     - ``u_history...u_lane.stage7_now[0][9]``
   * - 8
     - 76
     - 120.3
     - 86.2
     - ``u_history.u_output.stage8_data[58]``

The spread is 96.7 ps against 141 ps. On run 10's layout the same check
gave 109.7 ps, where the flow's own extraction had given 98.1 ps.

Correlation
-----------

``make correlation`` times the ECO's database (``5_4_eco.odb``) with the
flow's extraction, as the ECO reads it, and compares every endpoint with
sign-off's slack at SS (setup) and FF (hold) in ``func``. A positive
difference means that the flow is optimistic. Worst 20 endpoints of run 16,
in ps:

.. list-table::
   :header-rows: 1

   * - Setup at SS
     - Flow
     - Sign-off
     - Difference
   * - ``u_cam_l...u_lane.stage3_left[1][14]``
     - 25.0
     - 34.1
     - -9.1
   * - ``u_merge.stage5_step_term[0][2][13]``
     - 21.6
     - 35.1
     - -13.5
   * - ``u_history...u_lane.stage7_now[0][9]``
     - 31.1
     - 36.2
     - -5.1
   * - ``u_cam_l...u_lane.stage3_left[1][13]``
     - 27.7
     - 36.7
     - -9.0
   * - ``u_cam_l...u_lane.stage3_left[2][14]``
     - 26.3
     - 37.2
     - -10.9
   * - ``u_cam_r...u_lane.stage3_left[1][15]``
     - 24.6
     - 37.4
     - -12.8
   * - ``u_merge.stage5_step_term[0][0][13]``
     - 28.4
     - 38.8
     - -10.4
   * - ``u_cam_r...u_lane.stage3_left[1][14]``
     - 27.9
     - 40.1
     - -12.2
   * - ``u_cam_l...u_lane.stage3_left[1][16]``
     - 30.7
     - 40.2
     - -9.5
   * - ``u_cam_l...u_lane.stage3_left[2][13]``
     - 30.0
     - 40.8
     - -10.8
   * - ``u_cam_l...u_lane.stage3_right[1][13]``
     - 35.7
     - 41.0
     - -5.3
   * - ``u_cam_r...u_lane.stage3_left[0][16]``
     - 24.8
     - 41.4
     - -16.6
   * - ``u_cam_r...u_lane.stage3_left[0][13]``
     - 24.0
     - 41.4
     - -17.4
   * - ``u_cam_l...u_lane.stage3_left[1][12]``
     - 33.5
     - 42.5
     - -9.0
   * - ``u_cam_l...u_lane.stage3_right[1][14]``
     - 36.4
     - 42.6
     - -6.2
   * - ``u_cam_l...u_lane.stage3_left[2][15]``
     - 31.9
     - 42.8
     - -10.9
   * - ``u_cam_r...u_lane.stage3_left[1][13]``
     - 31.1
     - 43.6
     - -12.5
   * - ``u_cam_r...u_lane.stage3_left[0][15]``
     - 27.0
     - 43.6
     - -16.6
   * - ``u_cam_r...u_lane.stage3_left[0][14]``
     - 26.7
     - 44.1
     - -17.4
   * - ``u_cam_r...u_lane.stage3_left[1][16]``
     - 31.7
     - 44.2
     - -12.5

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - Flow
     - Sign-off
     - Difference
   * - ``u_cam_r.u_front.u_ingress.beat_rgb[22]/D`` (port)
     - 10.6
     - 8.9
     - 1.7
   * - ``u_ring.u_node.byte_data[6]/D`` (port)
     - 11.3
     - 10.1
     - 1.2
   * - ``u_cam_r.u_gather.u_color.read/SI``
     - 11.2
     - 10.9
     - 0.3
   * - ``u_cam_r.u_gather.u_color.window[999]/SI``
     - 12.0
     - 11.3
     - 0.7
   * - ``u_cam_l.u_gather.u_disp.codes[3][1]/SI``
     - 12.3
     - 11.5
     - 0.8
   * - ``u_cam_r...u_lane.stage2_pixels[74]/SI``
     - 11.7
     - 11.7
     - 0.0
   * - ``u_cam_r.u_front.u_ingress.beat_rgb[10]/D`` (port)
     - 15.6
     - 11.8
     - 3.8
   * - ``u_history.u_output.stage8_data[10]/SI``
     - 12.8
     - 11.9
     - 0.9
   * - ``u_cam_l.u_front.u_warp.u_eye_l.win_hit[57]/SI``
     - 12.1
     - 12.0
     - 0.1
   * - ``u_history.u_output.stage8_data[7]/SI``
     - 12.3
     - 12.0
     - 0.3
   * - ``u_sequencer.landed_seen_row[0][0]/SI``
     - 12.7
     - 12.1
     - 0.6
   * - ``u_cam_r.u_gather.u_color.window[869]/SI``
     - 12.7
     - 12.1
     - 0.6
   * - ``u_history.u_window.next_word[27]/SI``
     - 11.9
     - 12.2
     - -0.3
   * - ``u_cam_l.u_gather.u_disp.codes[2][2]/SI``
     - 12.7
     - 12.4
     - 0.3
   * - ``u_cam_r.u_gather.u_color.window[995]/SI``
     - 13.4
     - 12.5
     - 0.9
   * - ``u_cam_r...u_lane.stage4_color[12]/SI``
     - 13.0
     - 12.5
     - 0.5
   * - ``u_ring.u_node.byte_data[7]/D`` (port)
     - 12.9
     - 12.5
     - 0.4
   * - ``u_history.u_output.stage8_data[20]/SI``
     - 13.3
     - 12.6
     - 0.7
   * - ``u_cam_r.u_front.u_warp.pos_code[2]/SI``
     - 13.4
     - 12.9
     - 0.5
   * - ``u_history.u_window.next_word[213]/SI``
     - 13.2
     - 12.9
     - 0.3

By class, over all endpoints (``near`` means sign-off slack under 100 ps
for setup and 30 ps for hold):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup median, max, near max (ps)
     - Hold median, max, near max (ps)
   * - into macros
     - -4.2, +4.4, none near
     - +1.2, +7.6, +7.2 on 393
   * - from macros
     - +3.3, +14.5, none near
     - -1.5, +0.7, none near
   * - register to register
     - -5.5, +6.2, -3.4 on 135
     - -0.2, +7.7, +4.5 on 288
   * - ports
     - -2.5, +8.5, -4.4 on 8
     - +3.3, +8.7, +5.8 on 87
   * - scan
     - -4.1, +5.1, none near
     - +0.5, +5.2, +5.2 on 7,626

The flow is pessimistic on every near-critical setup class, so its setup
margin of 0 stands. It is optimistic on hold by up to 7.2 ps on the
near-critical paths into the macros, and by 8.7 ps at most on any port
path. Until run 13 the ECO repaired hold with a 2 ps margin and against
the placement estimate, because the extraction never reached its timer
(on run 10's layout the flow was optimistic by up to 8.7 ps into the
macros, over that margin on 394 endpoints). The ECO now reads its
extraction back as SPEF and repairs hold to the flow's 10 ps margin, which
covers every class; it did not read sign-off's SPEF (``ECO_SPEF_DIR``),
which would need a sign-off extraction ahead of every ECO. The report's
verdict: "the flow is optimistic by more than its margins on no
near-critical class".

Exceptions
----------

The exceptions check counted 30,788 excepted endpoints of 79,860 timed
(47,470 setup endpoints in ``func`` and 32,390 in ``shift``), summed over
the modes and over the exceptions, so an endpoint covered twice counts
twice. ``make exception-cover`` traces each exception of each mode in
OpenSTA on the routed netlist:

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Endpoints
     - What it covers
   * - both
     - ``set_max_delay 943`` from ``rst_n`` and ``ring_rst_n``
     - 4 + 4
     - RESETN pins of the two reset synchronizers
   * - both
     - ``set_false_path -hold`` from the resets
     - 4 + 4
     - the same pins
   * - both
     - ``set_max_delay 943`` from ``clk`` to ``ring_clk``
     - 26 + 26
     - D pins of the crossings into the ring
   * - both
     - ``set_max_delay 943`` from ``ring_clk`` to ``clk``
     - 111 + 111
     - D pins of the crossings out of the ring
   * - both
     - ``set_false_path -hold`` between the two clocks, each way
     - 137 + 137
     - the same D pins
   * - ``func``
     - ``set_max_delay 6000`` from ``scan_en`` and ``scan_in*``
     - 15,096
     - 15,080 SE pins and the 16 first SI pins of the chains
   * - ``func``
     - ``set_false_path -hold`` from ``scan_en`` and ``scan_in*``
     - 15,096
     - the same pins
   * - ``func``
     - ``set_max_delay 6000`` and ``set_false_path -hold`` to ``scan_out*``
     - 16 + 16
     - the 16 scan output ports

That is 30,506 in ``func`` and 282 in ``shift``. There is no multicycle
path, clock group or disabled timing arc. ``set_case_analysis 1`` on
``scan_en`` in ``shift`` takes no setup endpoint out of timing; constants
disable 144 arcs in ``func`` (tie cells) and 90,574 in ``shift``. No
exception of ``func`` covers a data path of ``clk`` ("exceptions: PASS, no
exception of func covers a data path of clk"); the table script failed on
an SDC that adds a false path from the ``stage2_inner`` registers. The 52
register copies added 52 SE pins to each scan exception of ``func``, which
is the rise from run 10's 30,684.

Worst paths
-----------

``make worst-paths`` times the routed netlist in OpenSTA with sign-off's
extraction, one corner a session, in ``func`` (run 16).

.. list-table::
   :header-rows: 1

   * - Setup at SS
     - Slack
     - From (stage)
     - To (stage)
     - What limits it
   * - 1
     - +34.1 ps
     - ``u_cam_l...u_lane.stage2_phase[0]`` (2)
     - ``stage3_left[1][14]`` (3)
     - logic depth: 20 cells in 750.8 ps, 8.6 ps of wire; capture clock
       40 ps ahead of launch
   * - 2
     - +35.1 ps
     - ``u_merge.stage4_blend[0]`` (4)
     - ``u_merge.stage5_step_term[0][2][13]`` (5)
     - logic depth: 25 cells in 745.3 ps
   * - 3
     - +36.2 ps
     - ``u_history...u_lane.stage6_second[0][2]`` (6)
     - ``stage7_now[0][9]`` (7)
     - logic depth: 14 cells in 728.9 ps after a 108.8 ps clock to output
   * - 4
     - +36.7 ps
     - ``u_cam_l...u_lane.stage2_phase[0]`` (2)
     - ``stage3_left[1][13]`` (3)
     - logic depth: 20 cells in 751.6 ps
   * - 5
     - +37.2 ps
     - ``u_cam_l...u_lane.stage2_pixels[180]`` (2)
     - ``stage3_left[2][14]`` (3)
     - logic depth: 24 cells in 715.9 ps

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - Slack
     - From
     - To
     - What limits it
   * - 1
     - +9.5 ps (sign-off +8.9 ps)
     - port ``cam_r_rgb[22]``
     - ``u_cam_r.u_front.u_ingress.beat_rgb[22]`` (camera input register)
     - port budget: input delay 0 at the mean clock arrival, capture clock
       10.3 ps after it, one input buffer
   * - 2
     - +10.9 ps
     - ``u_history.g_lane[0].u_lane.offset[2]``
     - ``u_cam_r.u_gather.u_color.read/SI``
     - scan wire from QN to SI against 19.4 ps of clock skew
   * - 3
     - +11.3 ps
     - ``u_cam_r.u_gather.u_color.window[142]``
     - ``window[999]/SI``
     - scan wire against 32.5 ps of clock skew
   * - 4
     - +11.5 ps
     - ``u_cam_l.u_gather.u_disp.codes[2][0]``
     - ``codes[3][1]/SI``
     - scan wire against 26.8 ps of clock skew
   * - 5
     - +11.7 ps
     - ``u_cam_r...u_lane.stage2_outer[0][6]`` (2)
     - ``stage2_pixels[74]/SI`` (2)
     - scan wire against 18.9 ps of clock skew

The worst hold endpoint reads 9.5 ps in this session and 8.9 ps in
sign-off's, which takes another reference pin for the port budget. None of
the five passes through a hold cell.

Not run or open
---------------

* The scan shift simulation has no delays.
* Paths through the macros, the power and the IR drop rest on the macros'
  typical-only views and estimated power.
* The mutant that removes the sequencer's claim guard still survives the
  mutant check. ``tests/formal/run.sh`` proves by induction on the RTL that
  it changes no output.
