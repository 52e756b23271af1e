The 1.15 GHz grade
==================

The 1.15 GHz grade runs release 1.0's RTL (frozen at ``eed936e``) with
``clk`` at 870 ps in place of 943 ps, in release 1.0's outline, with its
pins, M7 bands and supply pins. Every other limit of the specification
holds as before, and the port delays keep their values in ps, so each port
loses the whole 73 ps on the inside. This record covers the plan from
release 1.0's layout and the grade's runs.

Release 1.0 at 870 ps
---------------------

Release 1.0's routed design (run 18, commit ``7b10551``) was timed at
870 ps in OpenSTA with sign-off's SS extraction of that layout and the
func constraints with ``VSE_CLK_PERIOD=870``
(``scripts/routed_endpoints.tcl`` with ``ENDPOINTS_FAILING``). Each
failing path was then sorted by ``scripts/endpoint_classes.py``, which takes
the first class that holds: a port at either end, a row buffer at either
end, clock skew that is larger than the shortfall once the common path's
pessimism is given back, wires above 30% of the data path, and logic depth
for the rest::

   75 failing setup endpoints of clk at 870 ps, TNS -1390.6 ps, worst -38.9 ps

.. list-table:: Failing setup endpoints of release 1.0's layout at 870 ps (SS)
   :header-rows: 1

   * - Stage
     - Class
     - Endpoints
     - Worst (ps)
     - TNS (ps)
   * - 1
     - logic depth
     - 4
     - -17.7
     - -48.5
   * - 1
     - clock skew
     - 1
     - -11.3
     - -11.3
   * - 3
     - logic depth
     - 28
     - -38.9
     - -790.9
   * - 3
     - clock skew
     - 22
     - -16.1
     - -173.9
   * - 4
     - clock skew
     - 2
     - -6.5
     - -8.4
   * - 5
     - logic depth
     - 7
     - -37.9
     - -194.2
   * - 5
     - clock skew
     - 2
     - -10.3
     - -12.5
   * - 7
     - logic depth
     - 2
     - -36.8
     - -61.1
   * - outside the chain (warp window)
     - logic depth
     - 3
     - -24.6
     - -68.8
   * - outside the chain (``hist_req_ready``)
     - port
     - 4
     - -7.9
     - -21.0

By class: logic depth 44 endpoints (worst -38.9 ps, TNS -1,163.5 ps),
clock skew 27 (-16.1 ps, -206.1 ps), port 4 (-7.9 ps, -21.0 ps), and no
wire or macro path. Stages 2, 6 and 8 have no failing endpoint. Hold does
not depend on the period, and stays at release 1.0's +8.9 ps at FF.

Plan by class
-------------

Logic depth
   The failing paths hold 20 to 25 cells in 660 to 750 ps with under 9 ps
   of wire. Of their cells 37% are SLVT, 55% LVT and 8% RVT, and the LVT
   cells carry 59% of the cell delay. At SS an SLVT cell is 15 to 20%
   faster than its LVT twin (NAND2x1 49.0 to 41.8 ps, AO32x1 60.3 to 49.4 ps,
   BUFx2 54.6 to 44.8 ps at the middle of the tables), so moving the LVT
   cells of a path to SLVT gains about 10% of it, some 70 ps, against the
   39 ps that the worst path lacks. The design uses 2.8% SLVT against a cap
   of 32%. The fix is to build the grade at 870 ps from synthesis on, so that
   every repair of the flow (after placement, after the tree and after
   global route) sees the real period and picks SLVT on the critical cones.
   Synthesis at high effort was tried on the synthesis step alone: the
   synthesis tool rated it 0.8% worse than medium by its own estimate and
   kept the medium build, so the grade synthesizes at medium effort as
   release 1.0 does. Judged at placement
   and global route of run 20.

Clock skew
   Each of these paths also has 660 to 750 ps of logic, and lacks at most
   16.1 ps against 8 to 18 ps of skew. The logic-depth fix covers them; the
   tree is built again for the grade, and no useful skew is planned unless
   they remain.

Port
   ``hist_req_ready`` reaches the requester's ``entry_valid`` and
   ``walk_seq`` registers through 10 cells in 403 ps. Of that, 70.6 ps are
   two hold buffers (``hold8431``, ``hold8432``) that hold repair put right
   behind the input buffer, where they delay every branch of the input for
   the sake of a short one, and 48.1 ps is the input buffer (BUFx2, RVT).
   The registers' clock arrives 32.5 ps before the mean, inside the port-skew
   limit of 43.5 ps (5% of 870 ps). At 870 ps the repair after the tree sees
   the port path's setup slack, and hold repair then has no room for buffers
   on the shared net. Judged on ``hist_req_ready``'s slack and its hold
   cells in run 20.

Register cloning
   The band is 15% of the period, 130.5 ps (141 ps in release 1.0), passed
   to the cloning step by make.

Hold
   More SLVT makes short paths faster too, so hold repair at FF is watched
   by the count of hold cells after the tree and at the end.

Run 20
------

Run 20 built the grade from synthesis to GDS with the settings above
(``make GRADE=1150 final``, eight threads) and judged it at each stage. At
placement the flow's worst setup slack, with ideal clocks, was -19.4 ps
(release 1.0: -11.0 ps at 943 ps). After the tree and its repair it was
+17.1 ps, with hold at +10.0 ps (release 1.0: +17.6 ps and +10.0 ps). At
global route the repair found no setup violation (+16.8 ps) and padded 215
hold endpoints with 860 buffers to +10.2 ps, with no overflow left. The
router then ran, and the ECO found +23.8 ps of setup and +6.2 ps of hold on
the flow's extraction, and padded hold to +13.5 ps.

.. image:: vse_1150_routed.png
   :width: 600

The picture shows run 20's routed layout (``scripts/layout_image.py`` on
its DEF, M6 and M7 drawn): the same five macro columns and M7 bands as
release 1.0, with the grade's own cells and wires in the channels.

Sign-off's extraction of the routed design, timed at 870 ps in OpenSTA
(``make GRADE=1150 final-stage-balance``)::

   Worst stage slack 27.8 ps, spread 85.1 ps, limit 130.5 ps above the worst
   stage balance: PASS, stages 1, 2, 3, 4, 5, 6, 7, 8 within 130.5 ps of the worst

Every class of the plan closed in this first run:

.. list-table:: Release 1.0's layout at 870 ps against run 20 (setup at SS, sign-off's extraction)
   :header-rows: 1

   * - Class or figure
     - Release 1.0 at 870 ps
     - Run 20
   * - Logic depth, worst stage (stage 3)
     - -38.9 ps
     - +27.8 ps
   * - Clock skew, worst
     - -16.1 ps
     - none failing
   * - ``hist_req_ready`` (port)
     - -7.9 ps
     - +51.6 ps (``u_history.u_requester``)
   * - Failing endpoints, TNS
     - 75, -1,390.6 ps
     - 0, 0
   * - Stage spread (limit 130.5 ps)
     - 96.7 ps
     - 85.1 ps
   * - SLVT share
     - 2.8%
     - 3.8%
   * - Hold at FF
     - +8.9 ps
     - +12.7 ps
   * - Hold cells after the tree and at the end (at macro inputs)
     - 888 (164) and 1,800 (189)
     - 1,158 (418) and 2,439 (644)

The repair at 870 ps moved the critical cones to faster cells. The SLVT
share rose only from 2.8% to 3.8%, because most of the gain came from RVT
to LVT and from sizing.

The plan's guess for ``hist_req_ready`` was wrong. Hold repair again put
two buffers in front of the input buffer (BUFx4, RVT, 84.8 ps together,
against 70.6 ps in release 1.0), so every branch of the input still
carries them. The path closed for another reason: after the input buffer,
now a BUFx3 SLVT of 26.0 ps (48.1 ps before), the cone to the requester's
``entry_valid`` registers takes 6 cells in 224 ps, against 7 cells in
319 ps in release 1.0. Its slack is +51.6 ps at SS, and the timing model
gives 410.9 ps of the 462 ps left inside (477.7 ps in release 1.0's
model). The hold buffers are a margin that a later change can win back.
No useful skew was needed, and none was added: the ports' registers lie
within 16.8 ps of the mean clock arrival at SS, against a limit of
43.5 ps. Hold took 639 more cells than in release 1.0, 455 of them at the
macro inputs. The macros' clock taps came out later than planned: at SS
``u_color_r_a.u_ram`` is clocked 2.0 ps after the mean of its 275
launching registers and ``u_color_r_b.u_ram`` 2.2 ps before it, where every
macro of release 1.0 was clocked at least 11.8 ps ahead. The other levers
of the plan (useful skew, the placement of the port registers) were not
needed, so neither was tried.

Run 20 then ran ``make GRADE=1150 signoff`` on the working tree. Every
check of the sign-off command passed but ``record``, because
``runs/signoff.csv`` had no rows for the grade yet, and ``faults`` was not
applicable, because the grade's planted fault was added to the
configuration after the run had started. Of the project's own checks,
``layout-check`` failed while it rebuilt the views: the new hand-off
constraints named the timer through a variable that make had not yet set.
With that fixed, it passed on the same layout.

.. list-table:: Stage balance of run 20 at SS with sign-off's extraction
   :header-rows: 1

   * - Stage
     - Endpoints
     - Worst slack (ps)
     - Above the worst stage (ps)
   * - 1
     - 61
     - 43.9
     - 16.1
   * - 2
     - 562
     - 90.1
     - 62.3
   * - 3
     - 252
     - 27.8
     - 0.0
   * - 4
     - 80
     - 72.4
     - 44.6
   * - 5
     - 133
     - 36.8
     - 9.0
   * - 6
     - 101
     - 112.9
     - 85.1
   * - 7
     - 64
     - 102.0
     - 74.2
   * - 8
     - 76
     - 99.0
     - 71.2

Register cloning at the band of 130.5 ps made 34 copies of 29 registers
(release 1.0: 52 of 36), all in scan chains. The 16 chains hold 15,055
flip-flops: chains 0 to 6 and 8 to 13 have 990, chains 7 and 14 have 991
(inverted), and chain 15 on ``ring_clk`` has 203 (inverted). All 16 shift
through in the gate-level simulation.

The sign-off command's figures of run 20:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - TNS
   * - ``func``
     - SS
     - +27.8 ps
     - +31.9 ps
     - 0
   * - ``func``
     - TT
     - +171.0 ps
     - +19.5 ps
     - 0
   * - ``func``
     - FF
     - +229.0 ps
     - +12.7 ps
     - 0
   * - ``shift``
     - SS
     - +592.7 ps
     - +31.9 ps
     - 0
   * - ``shift``
     - TT
     - +693.0 ps
     - +19.5 ps
     - 0
   * - ``shift``
     - FF
     - +746.5 ps
     - +12.7 ps
     - 0

Power at TT on the workload was 99.4 mW (release 1.0: 93.8 mW), and the
static drop 1.40% on ``VDD`` and 1.44% on ``VSS`` (9.8 and 10.1 mV, at
``u_hist_a.u_ram``). The die is 61,913.4 um2, the outline of release 1.0,
with 56.1% utilization routed. DRC found 0 violations and LVS 0 opens and
0 shorts. The frozen check found 0 changes in the pins, their order and
the outline against release 1.0's routed layout.

Hand-off constraints
--------------------

The project's mode files take the port budgets from the mean clock arrival
through a procedure of the sign-off installation, which an integrator does not
have. ``make handoff-sdc`` (run by ``make views``) writes each mode and
corner as one standalone file, with each port delay counted from the clock
source: the tree's arrival at the reference register is added to input
delays and subtracted from output delays, late for ``-max`` and early for
``-min``. It then times every port in OpenSTA with the source constraints
and with each standalone file alone, and compares setup and hold slack. On
run 20's layout::

   func SS: 302 ports (302 timed) and 15267 endpoints compared, worst port slack setup 51.645 ps hold 44.376 ps, largest difference 0.0005 ps
   func FF: 302 ports (302 timed) and 15267 endpoints compared, worst port slack setup 228.372 ps hold 16.402 ps, largest difference 0.0002 ps
   shift SS: 302 ports (208 timed) and 192 endpoints compared, worst port slack setup 640.138 ps hold 44.376 ps, largest difference 0.0010 ps
   shift FF: 302 ports (208 timed) and 192 endpoints compared, worst port slack setup 749.221 ps hold 16.402 ps, largest difference 0.0005 ps
   handoff sdc: PASS

In ``shift`` the ports that ``scan_en`` = 1 leaves without a path are
compared as unconstrained on both sides. The comparison failed as it should
on a standalone file with one camera input's ``-max`` delay raised by
2 ps. On release 1.0's layout (run 18's build) every port agreed within
0.0005 ps as well.

Runs 21 to 24
-------------

Runs 21 to 24 ran in one clean clone of commit ``849f057``, beside the
locked files, with an empty build folder. Each layout was rebuilt from
synthesis at eight threads. Release 1.0's layout gave run 18's figures, and
the grade's gave run 20's: the same cell counts, slack in every mode and
corner, power and drop, the grade's hand-off comparison printed run 20's
port slack to the last digit, and both configurations' ``rebuilt`` checks
found the timing models and LEF equal to the committed ones.

Run 21 ran release 1.0's ``make signoff``. The sign-off command passed with
run 18's figures (setup +34.1 ps at SS, hold +8.9 ps at FF, 65,757 cells,
93.8 mW, 1.39% drop), every planted fault was caught and the record held::

   PASS  faults       12 of 12 items passed, 328 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vse: 31 passed; not applicable: frozen, antenna, levels

Eight of its nine own checks passed. The scan shift check failed without
running: the grade's ``make signoff`` (run 22) had been started in the same
clone while run 21's own checks ran, its ``release-layout`` step checked
the stamps of release 1.0's layout at the same moment, and the two makes
removed each other's temporary stamp files::

   mv: cannot stat '.../2_1_floorplan.sha.new': No such file or directory
   make[2]: *** [tools/flow.mk:108: .../3_2_place_iop.sha] Error 1
   == scan-shift: FAIL
   make signoff: some step failed, see above

No stage was rebuilt (every database kept its time of writing). Run 24 ran
release 1.0's own checks again, ``make signoff-own``, in the same build
with no other make in the clone: all nine passed, the scan shift among
them::

   scan shift: 16 of 16 chains PASS
   == scan-shift: PASS
   == final-stage-balance: PASS
   == lef-check: PASS
   == liberty-check: PASS

Release 1.0's sign-off command (run 21) and all nine of its own checks
(runs 21 and 24) therefore pass on this commit and build.

A first start of the grade's sign-off, begun while run 21's sign-off
command ran, ran out of memory: with the two runs filling the machine's
47 GB, the kernel stopped its sign-off process, and the run was abandoned. Run
22 then ran the grade's ``make signoff GRADE=1150 SIGNOFF_ARGS=--record``
in the same clone, with its sign-off command alone on the machine. Its
layout gave run 20's figures, the frozen check held the pins, their order
and the outline to release 1.0's layout, and ``--record`` wrote the grade's
rows into ``runs/signoff.csv``::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  frozen       3 of 3 items passed, 629 s
   PASS  slack        42 of 42 items passed, 696 s
   PASS  lvs          7 of 7 items passed, 1088 s
   PASS  power        4 of 4 items passed, 1462 s
   PASS  ir           2 of 2 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 1829 s
   PASS  faults       1 of 1 items passed, 3 s
   SIGNOFF PASS vse_1150: 31 passed; not applicable: antenna, levels, record
   make signoff: every step passed

Every one of its nine own checks passed, among them::

   PASS  slvt share               2514 of 66995 cells, 3.8% (at most 32%)
   Worst stage slack 27.8 ps, spread 85.1 ps, limit 130.5 ps above the worst
   PASS  vse_ss camera inputs budget: cam_r_rgb[2] uses 298.6 of 372.0 ps, slack 73.4 ps
   PASS  vse_ss history inputs budget: hist_req_ready uses 410.9 of 462.0 ps, slack 51.1 ps
   handoff sdc: PASS

``record`` is not applicable in a run that writes the configuration's first
rows. Run 23 then ran ``signoff run signoff/vse_1150.toml --release -D
flow=build/flow_1150`` on the same commit and build, with those rows in the
working tree: it passed every check, the record among them, with
``release`` true in its report::

   PASS  frozen       3 of 3 items passed, 583 s
   PASS  faults       1 of 1 items passed, 4 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vse_1150: 32 passed; not applicable: antenna, levels

Runs 22 and 23 make commit ``849f057`` release 1.1. The grade's rows in
``runs/signoff.csv`` are the ones that run 22 wrote.
