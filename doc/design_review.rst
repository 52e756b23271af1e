Design review
=============

The plan of Goosefish-VSE was reviewed before any design work by reviewers
who had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported only faults that they could
show. The table keeps each finding with its failing case, its severity, the
fix that went into the specification, and the test or run that covers it.
Bench runs are named by their ``+test`` argument. DR-11 to DR-15 cover the
plan of release 1.2, the history weight put into the routed layouts by a
functional ECO, DR-16 to DR-21 the plan of release 1.3, the two-lane
derivative ``vse_2lane``, and DR-22 to DR-25 the plan of release 1.4, the
derivative's power and area recovery by clock gating. Runs of the derivative's extra testbench
(``tests/bench_2lane``) are named with the prefix ``2lane:``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With a 600-cycle skew and no blanking, camera L's ``sof`` of frame
       f+1 arrives while camera R still lands row 2047 of frame f, so the
       end of that row is warped, gathered and reprojected with the next
       frame's coefficients.
     - serious
     - Each warp takes its gains at its own camera's ``sof``, the gather
       takes its set when row 0's gather starts, and the requester keeps the
       set of the row that it asks for.
     - bench run ``test=sets_follow_rows``: a commit every frame, skewed cameras and no
       blanking rows, compared row by row with the model, row 0 and the last
       row included
   * - DR-2
     - A compute reset in mid-stream leaves beats that start the next row, a
       short history row deadlocks the gather, ``hist_req_valid`` stays high
       after ``rst_n`` falls, and eye R may start on a row still streaming.
     - serious
     - ``hist_sol`` frames each row, one request is outstanding at a time,
       stray beats are dropped, each eye waits for its own row, a short,
       long or late row is absent with a sticky flag, and both valids fall
       with ``rst_n``.
     - bench runs ``test=history_stream`` (short, long, unrequested and late
       rows) and ``test=compute_reset`` (reset in mid-stream, then a request
       in the first cycle after it)
   * - DR-3
     - A second commit before the first is taken undoes a toggle, and a ring
       reset after an odd number of commits makes the compute side copy a
       bank that was never committed.
     - serious
     - A four-phase level handshake resting at 0, a pending set in the
       ``clk`` domain filled at once, commits and writes refused and flagged
       while busy, and no reset on the shadow set.
     - bench runs ``test=commits`` (two commits in quick succession, a write
       while busy), ``test=ring_reset`` and ``test=compute_reset`` (each
       reset alone mid-handshake, then a commit in the first cycles after
       it)
   * - DR-4
     - With ``g[R][L] = -0.5`` every eye entry starts at code 255, which wins
       a nearer-wins compare, so camera R never places a pixel on eye L.
     - serious
     - A write wins when the entry is empty or the new code is larger, and a
       code of 255 is never placed.
     - bench run ``test=negative_gains`` (negative cross gains and the ends
       of every range) and its directed collision against the scan
   * - DR-5
     - A ring reset during byte 2 of a write makes the node take byte 3 as a
       header and pass a cut packet on.
     - serious
     - Packets are unbroken bursts with an idle cycle after each, the node
       drops bytes after a reset until an idle cycle, and a burst whose
       length disagrees with its header is dropped and counted.
     - bench run ``test=ring_reset`` (reset in mid-packet, then a packet in
       the first cycle after it)
   * - DR-6
     - With one lane the two pixels of a beat have different latencies, and
       both eyes take 4,128 cycles, so a large skew overruns a buffer.
     - serious if one lane is chosen
     - Both pixels' codes are read in one cycle, the skew is limited to 512
       cycles, and one lane would restate the throughput bound before RTL
       freeze.
     - bench run ``test=shortest_period`` (shortest row period, 512 cycles of
       skew) and the latency script on the chosen ``LANES``
   * - DR-7
     - At stage 2 the hole at pixel 100 needs merged codes up to pixel 116,
       which reach stage 1 only 8 cycles later.
     - minor
     - A look-ahead merge reads both disparity windows 8 cycles ahead of the
       lanes.
     - bench run ``test=holes`` (right-hand pixel 1, 8 and 16 away, and none
       within 16)
   * - DR-8
     - A stage that only saturates has about 720 ps of slack against about
       170 ps for a full stage, far outside 141 ps.
     - serious
     - The temporal blend sum and rounding share stage 8, and every stage is
       planned to within about 130 ps of the others.
     - the stage-balance script on the placed design and on the signed-off
       layout
   * - DR-9
     - An LVT scan flop launches into a macro input in 43 to 45 ps at FF,
       against 55 ps of derated hold and 8 ps of uncertainty, so about 2,150
       inputs need hold cells.
     - minor
     - The macros' clock pins take taps about 25 ps ahead of their launching
       registers.
     - the hold report at FF after clock tree synthesis, with the count of
       hold cells at macro inputs
   * - DR-10
     - Macro columns can be crossed on M6 only, and M4 edge pins beside the
       edge columns would crowd the 4 um gap.
     - minor
     - Crossings and the west and east edge pins use M6, and the south edge
       pins M5.
     - the floorplan check in CI (pin layers and sides) and the global-route
       overflow on the crossings
   * - Edge test
     - The plan first filled from the background at a large disparity step,
       against section 3.2.2 of "An Advanced Video and Depth Depacking
       Architecture for 3D Applications".
     - minor
     - A step above ``edge_threshold`` fills from the foreground and a
       smaller one from the background.
     - bench run ``test=holes`` (steps above and below the threshold)

A second review of the plan worked six more cases through it. Each held
for the plan as it stood, and each has a fix in the specification and a
test or check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - An answer for eye L row 100 misses its deadline, eye R row 100 is
       requested, and the late left row arrives. It passes every check of
       an untagged stream and is blended into the right eye, and every
       later answer is one request behind.
     - serious
     - ``hist_sol`` carries ``hist_eye`` and ``hist_row``. A row for
       another eye or row is stray, and the request keeps waiting for its
       own row until its deadline.
     - bench run ``test=history_stream`` (three wrongly tagged rows, then a
       whole late row while the next request is outstanding) and the
       history unit test
   * - SR-2
     - The plan put the reserved M7 bands into the block's LEF as
       obstructions, which would close them to the top's router.
     - serious
     - The LEF leaves the bands free of M7 obstructions and obstructs M7
       everywhere else in the block.
     - the LEF check of ``make views``, which fails on the abstract as the
       router writes it and passes on the edited one
   * - SR-3
     - Camera L's ``sof`` comes before a compute reset ends and camera R's
       400 cycles later, after it. Camera R starts a frame that camera L
       never joins, and the frame set and warp gains are then taken at the
       wrong ``sof``.
     - serious
     - A ``sof`` starts a frame provisionally. If the other camera's ``sof``
       does not follow within 512 cycles, the frame is abandoned without a
       flag and the camera waits for its next ``sof``.
     - bench run ``test=compute_reset`` (resets that end between the two
       ``sof`` beats, partners in the 512th cycle either way) and the
       sequencer unit test
   * - SR-4
     - Camera L drops row 12 while camera R lands it. Without row numbers
       on the eye port, a lost row moves every later row of the frame up
       by one line at the compositor.
     - serious
     - The gather pairs only rows of equal number, and a row that either
       camera drops is gathered by neither. Every output beat carries its
       camera row on ``eye_row``.
     - bench run ``test=camera_errors`` (camera L 512 cycles ahead drops a
       row that camera R lands) and the ``eye_row`` check on every beat of
       every run
   * - SR-5
     - With ``rst_n`` low, set A is committed and set B written. If writes
       were taken while the handshake waits, the compute domain would copy
       a mix of both when the reset ends.
     - serious
     - Writes as well as commits are refused while the commit handshake is
       busy, which the specification already required.
     - bench run ``test=commits`` (set A committed in compute reset, five
       writes of set B and a commit refused, the next frame uses set A)
   * - SR-6
     - With ``V[e] = -10`` eye row 0 needs history row -10, and with
       ``H[e] = -20`` pixel 0 needs column -20. The plan gave neither a
       result, nor a color to a hole with no history.
     - minor
     - A history row outside 0..2047 is not requested and the eye row is
       rendered with history off, where a hole is 0. A column outside the
       row is clamped to its edge pixel.
     - bench run ``test=holes`` (``V`` of -10 and 2037, ``H`` of -20)
   * - DR-11
     - With one lane the output stage holds each even pixel a cycle before
       the beat. With ``history_weight`` at 1 (``w`` = 8), history on, and a
       pair of pixels with ``P`` = 800 and ``h`` = 0, the new RTL gives 400
       for both, while a layout patched only at the beat register keeps the
       old blend for the even pixel and gives 600.
     - serious
     - The ECO finds the changed registers by equivalence between release
       1.0's synthesized netlist and the new one (``make eco-changed``),
       not from a list made by hand.
     - the changed registers in the history weight ECO's run record (the
       30 even-pixel registers among the 82); sign-off's equivalence of
       both ECO layouts with the new netlist (runs 29 and 30); bench run
       ``test=history_weight`` (probe rows with ``P`` = 800 over ``h`` = 0 in
       both pixels of a beat at every weight, and holes)
   * - DR-12
     - Write ``CONTROL`` = 0x0003, commit and read 0x0B. The new RTL answers
       0x0003, and a layout that patched only the write side answers
       0x0001.
     - serious
     - As DR-11. The ring node's read data store (``store_data[2]`` bits 1
       and 2) is among the changed registers.
     - the changed registers in the run record; sign-off's equivalence
       (runs 29 and 30); bench run ``test=history_weight`` (writes 0x0000
       to 0x0007, commits and reads each back)
   * - DR-13
     - A new gather-set bit placed beside the blend and tapped onto a leaf
       of the output stage's clock gate gets no edge in the cycle that row
       0's gather starts from idle, so it never loads. A new shadow bit
       stitched into a ``clk`` chain makes a mixed chain.
     - serious
     - Each new flip-flop takes the nearest leaf below the clock port or
       clock gate that the RTL gives it and joins a chain of its own clock
       (``flow/eco_scan.tcl``, taps listed in the run record).
     - sign-off's equivalence (clocks and edges of every register) and
       clocks checks (runs 29 and 30); the scan shift simulation through
       all 16 chains of both ECO layouts; bench run
       ``test=history_weight`` (a weight committed with the gather idle
       between frames, and one committed while the last row of the frame
       before leaves)
   * - DR-14
     - A binary weight decoded in stage 8 and fanned out to about 110
       selecting cells ahead of the adder costs about 160 ps at SS, against
       120.3 ps of slack at 943 ps and 99.0 ps at 870 ps (estimate).
     - serious
     - One-hot copies of the weight beside the blend, one for each color,
       loaded at the gather's eye start. The candidate sums are formed in
       parallel with one level of selection after them, and synthesis
       bounds the blend's paths by the period less 293 ps, since ripple
       chains missed stage 8 by 153 ps in the trial.
     - the trial timing of the patched cones on both bases (run record:
       +107.3 ps at 943 ps, +123.8 ps at 870 ps); stage 8 in the stage
       balance of both layouts (runs 29 and 30)
   * - DR-15
     - Release 1.0 ignored ``CONTROL`` [15:1], so a driver writing 0x00FF
       got ``w`` = 4. With the field the same write gives ``w`` = 0 and turns
       the temporal blend off.
     - minor
     - The field stays in ``CONTROL``, since the shadow set has no reset and
       a new register would never be written by an old driver. The
       interface and the integration notes say that ``CONTROL`` [15:3] must
       be written as 0.
     - the register table and the ``history_weight`` table of the interface
       document, and the register ring section of the integration notes;
       bench run ``test=commits`` writes 0x0006 and reads it back
   * - DR-16
     - One history request is outstanding at a time, and two lanes consume
       an eye row in 1,024 cycles. With the fabric's answer latency plus
       stalls L at 700 cycles, row 0's right row is complete 3,448 cycles
       after ``sof``, the row pair takes 2,424 cycles, over 2,300, and at a
       row period of 2,592 cycles the port needs 3,448 cycles a camera row.
     - serious
     - The one-request protocol stays. The specification and the
       integration notes give L's budget (528 cycles for a gap of 33 cycles
       after the left eye's last beat at row 0, 638 for the bound) and the
       shortest row period as the larger of 2,592 and 2 (1,026 + L) cycles. A slower answer only delays the
       gather until the deadline. With two lanes the next request is raised
       in the cycle that the row closes, which takes a cycle off the gap at
       L = 528 when every gain is negative.
     - ``2lane:hist_budget`` (L = 528 at row 0, gap at most 32 cycles, pair
       within 2,300), ``2lane:hist_beyond`` (L = 600, 700 and 1,000, taken
       until the deadline), ``2lane:shortest_period`` (2,592 cycles, 512
       cycles of skew each way, no ``row_drop``)
   * - DR-17
     - Two lanes do a row's work in about 2,080 of 5,120 cycles. A drop
       taken on the row-averaged activity understates the gather's load,
       which the grid sees as steady for about 2 us.
     - serious
     - The static drop is taken with the activity of the gather window
       only, from the first to the last output beat of a camera row of the
       workload, and the row average is reported for the thermal budget.
     - the derivative's sign-off power and IR drop on camera row 1's gather
       window (``signoff/vse_2lane.toml``, window from ``make
       power-window``), and the row-averaged power of ``make GRADE=2lane
       power-row`` beside them (run 43, run record
       ``runs/09_two_lane_derivative.rst``)
   * - DR-18
     - The locked testbench never runs rows every 2,592 cycles or a history
       answer near the two-lane budget, so the fix of DR-16 would have no
       test.
     - serious
     - An extra testbench of the derivative's configuration, written from
       the specification, with the testbench and the model left locked.
     - ``tests/bench_2lane`` with its four runs, in the derivative's
       sign-off (coverage and mutants) and in CI (``make ci-2lane``)
   * - DR-19
     - A split of the channels by cell area leaves about 72 um for the
       center and history channels together, against about 95 um in
       release 1.0, although they also carry the history macros' buses and
       the east edge's nets.
     - minor
     - The center and history channels keep release 1.0's widths (43.8 and
       60.3 um) and the camera channels share the rest (67.0 um each).
     - the floorplan in the specification; the placed wire density map and
       the stage slack at placement in the run record (stages 2 and 5 at
       +15.6 and +1.7 ps in run 35, +14.0 and +44.6 ps in the release's
       placement, run 43; no gcell edge short of tracks)
   * - DR-20
     - A stage-2 fix that moves the word select into stage 1 for any lane
       count changes every candidate's stage registers, so the next build
       of release 1.2 would replace large cones in its frozen layouts.
     - minor
     - Every two-lane change sits behind a ``LANES`` generate branch (the
       history request raised at the row's close) or a synthesis bound that
       applies with two lanes only (stages 3 and 5), and CI holds both
       one-lane netlists to release 1.2's digests.
     - ``make netlist-digests`` in CI, seen to fail on a changed netlist
       (planted fault ``one_lane_netlist_changed``)
   * - DR-21
     - The plan reads the requirements' 40% both as 2,048 of 5,120 cycles
       and as 2,300 of 5,751 cycles. 2,300 cycles are 45% of a 5,120-cycle
       row.
     - minor
     - The specification states the bound in cycles with its basis, the
       frame time at 90 Hz divided by 2,048 rows (5,751 cycles), and the
       integration notes give both percentages.
     - the specification's section on the derivative's throughput, and
       ``bench_row_cycles`` (2,071 cycles) against the locked goal of
       2,300 in the derivative's sign-off
   * - DR-22
     - The first power plan counted the macros at their 34 mW estimate, but
       sign-off adds that estimate to the macros' Liberty power, which
       charges 1.345 pJ at every clock edge whether a macro is accessed or
       not (2.85 mW a macro on the free clock, 28.5 mW for ten). The
       macros drew 64.4 of release 1.3's 111.2 mW, and cutting the row
       average by a tenth would have needed a third of the logic's power.
     - serious
     - Each macro's clock is gated by its access, the targets are restated
       with their basis (73.9 mW averaged over the row, 94.5 mW in the
       gather window), and the baseline breakdown keeps the macros'
       estimate apart from their clock-edge power.
     - the baseline breakdown of run 45 and the release's breakdown, with
       each lever's expected and measured saving, in the run record of
       release 1.4 (``scripts/power_breakdown.py``)
   * - DR-23
     - A bench cannot count the gated edges inside the block, and sign-off's
       equivalence compares the netlist with the gated RTL itself. With the
       ingress row state gated by ``beat_valid | row_busy | rst``, an
       abandoned provisional frame whose row 0 was dropped leaves
       ``in_frame`` set, and the ingress then takes ``sol`` beats that
       release 1.3 ignores. The locked bench never drives that case.
     - serious
     - Each gated unit's outputs are proved equal to release 1.3's RTL by
       sequential equivalence, unit by unit, with each clock gate modelled
       as an enable, and each gate's activity is taken from the power run's
       pin activity and compared with the specification.
     - ``make equiv-units`` (``tests/equiv/run.sh``) in ``make signoff``,
       seen to fail on the planted faults ``ingress_abandon_edge`` and
       ``gate_drops_edge``; ``scripts/gate_activity.py`` in the run record
   * - DR-24
     - A launcher reaches a macro input in 43 to 45 ps at FF against 63 ps
       of hold, so a macro tap 25 ps ahead of its launchers leaves 5 to
       7 ps. The color, disparity and history macros are written by one
       unit and read by another, and with one of them gated, a write
       branch that arrives more than about 6 ps early makes up to 266 pins
       of a 256 x 256 macro miss hold.
     - minor
     - Each macro's clock passes through its own gate beside the macro,
       tapped on the clock path of its earliest launcher at FF, above any
       gate, at the level that leaves most hold slack at the macro's inputs
       and at the registers behind its outputs. A macro's write launchers
       stay under one gate.
     - the ``Clock tree:`` lines of the clock tree step, and the hold cells
       at macro inputs per macro against release 1.3's, in the run record
       of release 1.4
   * - DR-25
     - With the units gated, the workload's gather window no longer holds
       the warps, ingress and history stream. At the shortest row period
       (2,592 cycles with 512 cycles of skew) the next row lands and its
       history rows stream through the whole gather, so the workload's
       window understates the drop of ordinary operation.
     - minor
     - The static drop and the power are also taken in a gather window of
       the locked bench's ``shortest_period`` run (rows every 2,600 cycles,
       camera R 512 cycles ahead), in a second power configuration.
     - ``make GRADE=2lane power-short`` (``signoff/vse_2lane_short.toml``,
       power and drop) in the run record of release 1.4


Every bench run named above passes in the bench's runs on the RTL, with one
lane. The stage-balance script and the floorplan check ran on the placed
design (record ``runs/02_placement.rst``) and on the routed layout, and the
hold report at FF, the global-route overflow and the LEF check ran with the
first full pass (record ``runs/04_first_full_pass.rst``). With the macros'
clock pins on their own buffers, fed two tree levels above the leaf buffers
of their launching registers, 431 hold cells stood at macro inputs after
the clock tree (DR-9). Global routing left no gcell edge short of tracks
(DR-10). On the routed design the worst stage had +21.8 ps and the spread
was 93.2 ps, inside the 141 ps limit (DR-8).
