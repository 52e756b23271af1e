Goosefish-VSE integration
=========================

``vse`` is one flat ASAP7 block of 351.162 by 176.31 um with ten SRAM
macros, which you place at the SoC top as a hard macro. The two cameras
enter on the west edge, the history fabric and the eye output sit on the
east edge, and the clocks, resets, register ring and scan ports are on the
south edge. The compute clock ``clk`` runs at 943 ps and the register ring
on its own clock ``ring_clk``. The ports and registers are described in the
interface document and the processing in the specification.

The figures in this guide come from run 76, the sign-off run of release
1.7's layout from a clean checkout, whose build is signed off with
``--release`` in run 79, unless another run is named
(``runs/index.rst`` lists the runs).

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - You use it for
   * - ``vse.lef``
     - Abstract of macro ``vse`` (class ``BLOCK``): size, signal pins, the
       M9 supply pins, and obstructions over the whole block on M1 to M9,
       except M7, which is open over the five reserved bands and
       obstructed elsewhere
     - floorplan and routing of the top
   * - ``vse_ss.lib``, ``vse_ff.lib``
     - Timing models of cell ``vse`` in ``func`` at SS (0.63 V, 100 C) and
       FF, libraries ``vse_ss`` and ``vse_ff``, with clock tree insertion
       on ``clk`` and ``ring_clk``
     - timing of the top
   * - ``vse.v``
     - Gate-level netlist without fill, decap and tap cells
     - gate-level simulation, LVS and timing of the top with the SPEF
   * - ``vse_ss.spef``, ``vse_ff.spef``
     - Sign-off's extraction of each corner
     - flat timing of the block inside the top
   * - ``vse_func_ss.sdc``, ``vse_func_ff.sdc``, ``vse_shift_ss.sdc``,
       ``vse_shift_ff.sdc``
     - Constraints of each mode at each corner, each file complete on its
       own, with the port delays resolved to numbers against the built
       clock tree
     - timing the block flat, and the port budgets it was closed to
   * - ``vse.gds``
     - Merged GDS of the block
     - GDS merge, DRC and LVS of the top
   * - ``vse_views.txt``
     - The database the views come from, the parasitics each timing model
       read, and the SHA-256 sum of every file
     - checking that your copy is one consistent set

The timing models and the SPEF files carry sign-off's extraction of each
corner, which the ``Parasitics`` lines of ``vse_views.txt`` name. The kit
has one set of RC rules, so both SPEF files hold the same wires. Each
timing model was written in a session with only its own corner's libraries
loaded, and from constraints without the driving cells, so its arcs count
no driver of yours. The LEF and both timing models are also committed
under ``views/``, and every sign-off run checks that the committed copies
equal the ones it rebuilds.

``make views`` checks the LEF against the band list before it hands the
LEF off. It then reads both timing models back against the LEF, the
netlist and the port budgets below (``make liberty-check``), and fails if a
port has lost its arcs, ``clk`` has no insertion or a budget is missed.

The project's own mode files count the port budgets from the mean clock
arrival at the registers, through a procedure of the sign-off installation,
which you may not have. The hand-off constraints hold the same constraints
with each port delay counted from the clock source instead. The tree's
arrival at the register that the source constraints take as reference is
added to each input delay and subtracted from each output delay, late for
``-max`` values and early for ``-min`` values, so each file holds for its
own corner only, with propagated clocks. The header of each file names the
reference register and its arrivals. The files derate the row buffers by
their library cells (``fakeram7_256x256`` and ``fakeram_256x128``), so read
the kit's two macro libraries with them. ``make views`` times every port of
the routed block in OpenSTA with the source constraints and then with each
hand-off file alone, and fails if a port's setup or hold slack differs by
more than 0.05 ps (``make handoff-sdc``).

Pins
----

The signal pins sit on the die edge, west and east on M6 and south on M5.
Each edge lists its pins in the order of ``flow/io_pins.tcl``, with buses
in bit order from bit 0. The coordinates are pin centres in um, read from
the LEF in ``views/``.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins, in order
     - From
     - To
   * - West, M6, north to south, about 2.0 um apart
     - ``cam_l_valid``, ``cam_l_sof``, ``cam_l_sol``, ``cam_l_conf``,
       ``cam_l_disp``, ``cam_l_rgb`` (43 pins)
     - y 173.136
     - y 89.168
   * -
     - ``cam_r_valid``, ``cam_r_sof``, ``cam_r_sol``, ``cam_r_conf``,
       ``cam_r_disp``, ``cam_r_rgb`` (43 pins)
     - y 87.184
     - y 3.152
   * - East, M6, north to south, about 1.05 um apart
     - ``hist_req_valid``, ``hist_req_ready``, ``hist_req_eye``,
       ``hist_req_row`` (14 pins)
     - y 173.648
     - y 159.888
   * -
     - ``hist_valid``, ``hist_sol``, ``hist_eye``, ``hist_row``,
       ``hist_data`` (74 pins)
     - y 158.864
     - y 81.808
   * -
     - ``eye_valid``, ``eye_right``, ``eye_sol``, ``eye_sof``,
       ``eye_row``, ``eye_data`` (75 pins)
     - y 80.784
     - y 2.704
   * - South, M5, west to east, about 1.0 um apart, in the centre channel
     - ``clk``, ``rst_n``, ``scan_en``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``scan_in[15]``, ``scan_out[15]`` (25 pins)
     - x 116.844
     - x 140.844
   * - South, M5, west to east, spread over the logic channels
     - ``scan_in[k]`` then ``scan_out[k]`` for chains 0 to 14 (30 pins),
       clear of the centre group
     - x 41.964
     - x 309.228

The M6 pins are 0.07 by 0.032 um and the M5 pins 0.024 by 0.084 um. The
buses are ``cam_*_conf`` [1:0], ``cam_*_disp`` [7:0], ``cam_*_rgb``
[29:0], ``hist_req_row``, ``hist_row`` and ``eye_row`` [10:0],
``hist_data`` and ``eye_data`` [59:0], ``ring_in_data`` and
``ring_out_data`` [7:0], and ``scan_in`` and ``scan_out`` [15:0].

Reserved M7 bands
-----------------

M7 is reserved for the top's camera and display buses over a third of the
core's width. The reserve is split among the five macro columns in
proportion to their widths, and each band is centred on its column and runs
the full height of the die (y 0 to 176.31 um). No wire of the block lies in
a band (layout check of run 76), and the LEF leaves the bands free of M7
obstructions, so your router can cross the block on M7 there and nowhere
else. The bands are:

.. list-table::
   :header-rows: 1

   * - Column
     - x from (um)
     - x to (um)
     - Width (um)
   * - color L
     - 4.354
     - 33.216
     - 28.862
   * - disparity L
     - 91.296
     - 105.809
     - 14.513
   * - disparity R
     - 151.842
     - 166.355
     - 14.513
   * - color R
     - 224.435
     - 253.297
     - 28.862
   * - history
     - 317.946
     - 346.808
     - 28.862

The same list is written to ``build/flow/views-work/m7_bands.txt`` by
``make views``.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only. Each net has 16 vertical straps
1.6 um wide at a pitch of 21.6 um, running from y 2.151 to 174.159 um.
The ``VDD`` straps start at x 9.36 um and the ``VSS`` straps at x 6.76 um,
so each ``VSS`` strap lies 1.0 um west of its ``VDD`` strap. Drop your
grid onto these straps. M8 and M9 are obstructed over the rest of the
block.

Inside the block the grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um
pitch, M7 straps at a 5.4 um pitch in the logic channels and in the strips
beside the two outer bands, and an M8 and M9 mesh at 21.6 um. No M7 strap
lies in a reserved band.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Insertion at SS
     - Insertion at FF
   * - ``clk``
     - 943 ps
     - 10 ns
     - 282.5 to 329.0 ps
     - 167.4 to 203.1 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 116.9 to 124.4 ps
     - 71.4 to 79.6 ps

The insertion is the spread of the register arrivals in the clock report
of run 76, with sign-off's extraction, the 5% late derate and the BUFx4
that the constraints put in front of each clock pin. The ten macros are
clocked 167.9 to 243.8 ps after ``clk`` at SS. The timing models give the
tree from the pin without derate (``min_clock_tree_path`` and
``max_clock_tree_path``), which a clock tree tool at the top reads as the
block's insertion. Read at a 20 ps clock transition, they give 153.9 to
310.2 ps at SS and 98.2 to 193.0 ps at FF for ``clk``, and 100.1 to
112.7 ps and 63.5 to 74.2 ps for ``ring_clk``.

The block has two modes:

* ``func``: hold ``scan_en`` at 0, run ``clk`` at 943 ps and ``ring_clk``
  at 10 ns from any source.
* ``shift``: hold ``scan_en`` at 1 and run both clocks at 10 ns. Every
  scan flip-flop then takes its scan input, and the clock gates stay open
  because ``scan_en`` drives their test enable.

In ``func`` treat ``scan_en`` as a constant at the top. The block bounds
its paths by a 6 ns maximum delay, and the setup arc from ``scan_en`` to
``clk`` in the model is longer than a period.

Both resets are low active. Each asserts asynchronously and is released
through a two-flop synchronizer on its own clock, so you can drive it from
any domain. Assert both at power-up. The valids are driven by registers,
which clear at the first edge of their clock after their reset falls, so
every output changes only at an edge of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - Released
     - In the first cycle after the release
   * - ``rst_n``
     - ``eye_valid`` and ``hist_req_valid`` are low from the first rising
       edge of ``clk`` after it falls, and no camera, history or request
       transfer is accepted or made. The ring keeps running, and
       ``STATUS`` [7:0] and ``FRAME_COUNT`` read 0 within 10 ring cycles.
     - at the second rising edge of ``clk`` that samples it high
     - a camera beat is ignored unless it carries ``sof``, a beat with
       ``hist_sol`` is stray, every coefficient set holds its reset value
       (history off) until the next commit, and the flags and frame count
       are 0
   * - ``ring_rst_n``
     - ``ring_out_valid`` is low from the first rising edge of
       ``ring_clk`` after it falls. The compute domain keeps running with
       its sets.
     - at the second rising edge of ``ring_clk`` that samples it high
     - a ring byte is dropped, because the node waits for an idle cycle
       before it takes a packet. The shadow set keeps its contents.

A commit in flight when either reset falls is applied whole or not at all,
and after a compute reset it completes once the reset ends.

Register ring
-------------

The block is one node of a daisy-chained ring on ``ring_clk``. Connect
``ring_in_valid`` and ``ring_in_data`` to the previous node's outputs and
``ring_out_valid`` and ``ring_out_data`` to the next node's inputs. A
packet is a burst of bytes whose header carries a command and a hop count,
and a packet with hop count 0 is for this node. The packet format and the
forwarding rules are given in the specification, section Register ring, and
the register map and the sequence for committing a new coefficient set in
the interface document, section Registers.

From release 1.2 on, ``CONTROL`` (0x0B) holds ``history_weight`` in [2:1]
beside ``history_enable`` in [0], and ``CONTROL`` [15:3] must be written as
0. A driver written for release 1.0, which ignored [15:1], must write 0 into
[2:1] to keep release 1.0's temporal blend: a write of 0x00FF, say, now
selects the blend without history (``w`` = 0). The field reads back with
the rest of ``CONTROL``.

Port budgets
------------

The block was closed to the budgets below. Each budget is the part of the
cycle that your side of the interface takes, counted from the mean clock
arrival at the block's registers, so balance the registers of your side to
that arrival. The rest of the period, less 28 ps of setup uncertainty, is
left inside the block. Every budget has a minimum of 0 ps, so a signal may
change at the mean clock arrival. The budgets assume that a BUFx4 of the
LVT library drives every input and that every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Your budget
     - Left inside, less uncertainty
     - Slack at SS
     - Slack at FF
   * - ``cam_*``
     - input 470 ps
     - 445 ps
     - 166.2 ps (``cam_r_rgb[3]``)
     - 282.0 ps
   * - ``hist_valid``, ``hist_sol``, ``hist_eye``, ``hist_row``,
       ``hist_data``, ``hist_req_ready``
     - input 380 ps
     - 535 ps
     - 93.9 ps (``hist_req_ready``)
     - 296.5 ps
   * - ``hist_req_valid``, ``hist_req_eye``, ``hist_req_row``
     - output 380 ps
     - 535 ps
     - 81.0 ps (``hist_req_row[2]``)
     - 308.4 ps
   * - ``eye_*``
     - output 425 ps
     - 490 ps
     - 68.2 ps (``eye_data[29]``)
     - 274.7 ps
   * - ``ring_in_*``
     - input 4.0 ns of 10 ns
     - 5,972 ps
     - 5,833.2 ps
     - 5,896.3 ps
   * - ``ring_out_*``
     - output 4.0 ns of 10 ns
     - 5,972 ps
     - 5,728.1 ps
     - 5,860.5 ps
   * - ``scan_*`` in ``shift``
     - 4.0 ns of 10 ns
     - 5,972 ps
     -
     -

The slack is that of ``make liberty-check`` on the timing models of run 76.
The check adds the late end of the model's insertion to an input's setup
arc, and subtracts the early end from an output's clock-to-output arc, at a
20 ps transition and a 10 fF load. The worst port of each group is named.

Run 76 timed the block flat with sign-off's extraction at SS, TT and FF in
both modes. Setup had +46.1 ps at SS and hold +12.7 ps at FF in ``func``,
with no negative slack in any mode or corner.

``rst_n`` and ``ring_rst_n`` have setup arcs and no hold arcs in the
models, because the constraints bound them by one compute period to their
synchronizers and cut their hold. ``scan_en`` and ``scan_in`` have setup
arcs only, because their hold is timed in ``shift``, which the models do
not describe.

Static IR drop
--------------

The static drop inside the block, from its M9 pins to the cells, was
measured by sign-off's IR check in run 76. The limit of 3% holds for each rail from the supply to the
cells, and the drop in your grid and package adds to the block's, so the
remainder is yours:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst place
     - Left for the levels above
   * - ``VDD``
     - 1.35% (9.44 mV)
     - ``u_hist_a.u_ram``
     - 1.65% (about 11.6 mV)
   * - ``VSS``
     - 1.39% (9.70 mV)
     - ``u_hist_a.u_ram``
     - 1.61% (about 11.3 mV)

The worst drop of both rails is at the history macros on the east edge.

Latency and stage balance
-------------------------

An output beat leaves the output register 9 cycles after its pixel's
disparities were read from the warped disparity row, the same for every
pixel (run 76, ``tests/latency/run.sh``). The delay from a camera row to
its eye rows is not fixed, because a row is gathered only once both cameras
have landed it. Both eyes of one camera row take 4,120 cycles on the bench
workload (run 76).

The eight stages of that chain are balanced to within 141 ps (15% of the
period) of the worst stage. At setup on SS with sign-off's extraction
(run 76, ``make final-stage-balance``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Worst slack (ps)
     - Above the worst stage (ps)
   * - 1
     - 61
     - 137.3
     - 21.9
   * - 2
     - 563
     - 140.5
     - 25.1
   * - 3
     - 252
     - 115.4
     - 0.0
   * - 4
     - 80
     - 127.7
     - 12.3
   * - 5
     - 133
     - 121.7
     - 6.3
   * - 6
     - 101
     - 144.6
     - 29.2
   * - 7
     - 64
     - 125.3
     - 9.9
   * - 8
     - 76
     - 135.6
     - 20.2

Scan
----

The block has 16 scan chains with 15,238 scan flip-flops, the 37 register
copies of the layout included. Chain ``k``
runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``ring_clk``, and ``scan_en`` enables all of them.
The synchronizers are kept out of the chains. On an inverted chain,
``scan_out[k]`` gives the complement of the bit shifted in. The lengths and
polarities of the netlist of run 76 are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Polarity
   * - 0 to 6 and 8 to 13
     - ``clk``
     - 1,002
     - true
   * - 7 and 14
     - ``clk``
     - 1,003
     - inverted
   * - 15
     - ``ring_clk``
     - 206
     - true

All 16 chains shift through in the gate-level simulation of run 76. That
simulation has no delays, so the shift timing rests on sign-off's
``shift`` mode alone.

The 1.15 GHz grade
------------------

The 1.15 GHz grade is the same block with ``clk`` at 870 ps, for a slot
that the block fills at 943 ps. Build its views with ``make views
GRADE=1150``, which writes the same files as above to
``build/flow_1150/views``. The grade has its own layout, built from the same
RTL with the period of 870 ps from synthesis on, so its netlist, SPEF, GDS
and timing models are its own. Its timing models are committed as
``views/vse_1150_ss.lib`` and ``views/vse_1150_ff.lib``. They name the same
libraries (``vse_ss``, ``vse_ff``) and cell (``vse``) as the 943 ps
block's, so read one grade's models at a time.

Nothing that your floorplan sees has changed. The grade's LEF equals
``views/vse.lef`` byte for byte, which its sign-off checks on every run,
so the pins' shapes, their order along each edge and the die and core
outline are those of the 943 ps block. The pins, the five M7 bands, the M9
supply pins and the strap pitch above therefore hold as they are, and so
do the modes, resets, ring, scan ports and port budgets outside the block.

What differs is timing, power and drop. The figures are from run 77, a
whole sign-off run of the grade from a clean checkout, beside run 76's at
943 ps:

.. list-table::
   :header-rows: 1

   * - Item
     - 943 ps (run 76)
     - 1.15 GHz grade (run 77)
   * - ``clk`` in ``func``
     - 943 ps
     - 870 ps
   * - ``clk`` insertion at the registers, SS
     - 282.5 to 329.0 ps
     - 289.8 to 340.6 ps
   * - ``clk`` insertion at the registers, FF
     - 167.4 to 203.1 ps
     - 167.9 to 214.8 ps
   * - ``clk`` insertion in the timing models, SS and FF
     - 153.9 to 310.2 ps and 98.2 to 193.0 ps
     - 178.7 to 320.6 ps and 112.9 to 203.8 ps
   * - Macros' clock at SS
     - 167.9 to 243.8 ps
     - 195.1 to 308.9 ps
   * - Camera inputs, slack at SS (left inside)
     - 166.2 ps, ``cam_r_rgb[3]`` (445 ps)
     - 74.8 ps, ``cam_l_disp[0]`` (372 ps)
   * - History inputs, slack at SS (left inside)
     - 93.9 ps, ``hist_req_ready`` (535 ps)
     - 39.3 ps, ``hist_req_ready`` (462 ps)
   * - History requests, slack at SS (left inside)
     - 81.0 ps, ``hist_req_row[2]`` (535 ps)
     - 104.0 ps, ``hist_req_row[5]`` (462 ps)
   * - Eye outputs, slack at SS (left inside)
     - 68.2 ps, ``eye_data[29]`` (490 ps)
     - 99.0 ps, ``eye_data[50]`` (417 ps)
   * - Setup at SS and hold at FF, flat, ``func``
     - +46.1 ps and +12.7 ps
     - +39.8 ps and +9.8 ps
   * - Power at TT on the workload
     - 94.8 mW
     - 100.1 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.35% (9.4 mV) and 1.39% (9.7 mV), at ``u_hist_a.u_ram``
     - 1.40% (9.8 mV) and 1.44% (10.1 mV), at ``u_hist_a.u_ram``
   * - Stage balance at SS (limit)
     - spread 29.2 ps (141 ps), worst stage 3 at +115.4 ps
     - spread 66.7 ps (130.5 ps), worst stage 5 at +48.7 ps
   * - Cells placed and routed, SLVT share
     - 67,789, 4.4%
     - 67,569, 4.6%
   * - Scan chains
     - 15,238 flip-flops, longest 1,003
     - 15,245 flip-flops, longest 1,003

The port slack is that of ``make GRADE=1150 liberty-check`` in run 77. The
drop leaves 1.60% of ``VDD`` and 1.56% of ``VSS`` for the levels above. Its
worse rail leaves a little less than the 943 ps block's, because the grade
draws more power. The latency is 9 cycles as at 943 ps, and the grade's stage table is in
``runs/11_repairs.rst``. Balance the registers of
your side to the grade's mean clock arrival, which the hand-off constraints
of the grade name in their headers.

Release 1.2
-----------

Release 1.2 adds ``history_weight`` (``CONTROL`` [2:1], see Register ring)
to both grades. From release 1.5 on every configuration is placed and
routed from the RTL, so the field is in both grades' layouts from synthesis
on. Release 1.2's functional ECO on the routed layouts of releases 1.0 and
1.1 is kept for the record and runs at commit ``4a49d73``. The pins, their
order, the outline, the M7 bands and the supply pins are unchanged, and
``views/vse.lef`` is the LEF of both grades as before. The timing models of
both grades are written from the new layouts and committed. The figures
below come from runs 76 (943 ps) and 77 (870 ps):

.. list-table::
   :header-rows: 1

   * - Item
     - 943 ps
     - 870 ps
   * - ``clk`` insertion at the registers, SS
     - 282.5 to 329.0 ps
     - 289.8 to 340.6 ps
   * - Camera inputs, slack at SS
     - 166.2 ps, ``cam_r_rgb[3]``
     - 74.8 ps, ``cam_l_disp[0]``
   * - History inputs, slack at SS
     - 93.9 ps, ``hist_req_ready``
     - 39.3 ps, ``hist_req_ready``
   * - Setup at SS and hold at FF, flat, ``func``
     - +46.1 ps and +12.7 ps
     - +39.8 ps and +9.8 ps
   * - Power at TT on the workload
     - 94.8 mW
     - 100.1 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.35% and 1.39%
     - 1.40% and 1.44%

The two-lane derivative
-----------------------

Release 1.3 adds ``vse_2lane``, the block with two gather lanes, for a slot
that needs both eyes of a camera row within 2,300 cycles, which the
one-lane block cannot give. It has the same ports, clocks, modes, register
ring, scan ports, port budgets and function as release 1.2, and the cell
in its views is ``vse`` too, so read one configuration's views at a time.
Build them with ``make views GRADE=2lane``, which writes the files of the
Views section to ``build/flow_2lane/views``. The LEF and the timing models
are committed as ``views/vse_2lane.lef``, ``views/vse_2lane_ss.lib`` and
``views/vse_2lane_ff.lib``.

What your floorplan sees:

.. list-table::
   :header-rows: 1

   * - Item
     - One-lane block
     - Two-lane derivative
   * - Die
     - 351.162 by 176.31 um (61,913.4 um2)
     - 375.516 by 176.31 um (66,207.2 um2)
   * - Core
     - 346.842 by 171.99 um
     - 371.196 by 171.99 um
   * - West and east pins
     - as in Pins
     - the same heights, west at x 0 and east on the wider die's east
       edge
   * - South pins
     - as in Pins
     - the same order and offsets from the die's south-west corner
   * - M7 bands (x from and to, um)
     - as in Reserved M7 bands, 115.6 um in all
     - 3.960 to 34.849, 102.963 to 118.496, 163.509 to 179.042, 247.776
       to 278.665 and 340.667 to 371.556, 123.7 um in all (a third of the
       wider core)
   * - M9 supply straps, 1.6 um wide at a 21.6 um pitch
     - 16 a net, ``VDD`` from x 9.36 um, ``VSS`` from x 6.76 um
     - 17 a net, ``VDD`` from x 9.36 to 354.96 um, ``VSS`` from x 6.76 to
       352.36 um

The color L band keeps 1.8 um of M7 free at the core's west edge for the
strap pair that feeds its macros, so it is not centred on its column. The
bands run the die's full height as before.

Timing, power and drop come from run 78, a whole sign-off run of the
derivative from a clean checkout:

.. list-table::
   :header-rows: 1

   * - Item
     - One lane at 943 ps (run 76)
     - Two-lane derivative (run 78)
   * - ``clk`` insertion at the registers, SS
     - 282.5 to 329.0 ps
     - 299.1 to 368.2 ps
   * - ``clk`` insertion at the registers, FF
     - 167.4 to 203.1 ps
     - 185.0 to 231.4 ps
   * - Macros' clock at SS
     - 167.9 to 243.8 ps
     - 196.1 to 304.0 ps
   * - Camera inputs, slack at SS (left inside)
     - 166.2 ps, ``cam_r_rgb[3]`` (445 ps)
     - 151.9 ps, ``cam_r_rgb[23]`` (445 ps)
   * - History inputs, slack at SS (left inside)
     - 93.9 ps, ``hist_req_ready`` (535 ps)
     - 39.8 ps, ``hist_req_ready`` (535 ps)
   * - Eye outputs, slack at SS (left inside)
     - 68.2 ps, ``eye_data[29]`` (490 ps)
     - 86.4 ps, ``eye_data[1]`` (490 ps)
   * - Setup at SS and hold at FF, flat, ``func``
     - +46.1 ps and +12.7 ps
     - +39.5 ps and +12.1 ps
   * - Power at TT
     - 94.8 mW on the workload
     - 65.7 mW in the gather window of a camera row, 55.6 mW averaged
       over the row period
   * - Static drop, worst rail
     - 1.39% (9.7 mV), on the workload
     - 1.55% (10.9 mV), in the gather window
   * - Latency
     - 9 cycles
     - 8 cycles

The drop leaves 1.45% of the supply for the levels above, against 1.61%
beside the one-lane block, because both lanes gather for about 2 us at a
time.
Take the gather window's current, not the row average, for your grid's
static analysis under the derivative. Balance the registers of your side
to the derivative's mean clock arrival, which its hand-off constraints name
in their headers.

Release 1.4 of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 gates the clocks of the derivative's macros and idle register
groups. Its outline, pins, M7 bands, supply straps, ports, port budgets,
modes and function are release 1.3's, and its LEF is unchanged. The
timing models and the power change:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (run 43)
     - With the clock gates, release 1.7 (run 78)
   * - ``clk`` insertion at the registers, SS
     - 265.2 to 305.9 ps
     - 299.1 to 368.2 ps
   * - ``clk`` insertion at the registers, FF
     - 159.0 to 186.1 ps
     - 185.0 to 231.4 ps
   * - ``clk`` insertion in the timing models, SS and FF
     - within 120 to 320 ps
     - 177.2 to 346.0 ps and 105.4 to 219.2 ps
   * - Macros' clock at SS
     - 270.8 to 305.1 ps
     - 196.1 to 304.0 ps, each through its own gate
   * - Port skew at SS
     - 16.9 ps
     - 32.5 ps
   * - Camera inputs, slack at SS (left inside)
     - 121.9 ps (445 ps)
     - 151.9 ps, ``cam_r_rgb[23]`` (445 ps)
   * - History inputs, slack at SS (left inside)
     - 98.4 ps, ``hist_req_ready`` (535 ps)
     - 39.8 ps, ``hist_req_ready`` (535 ps)
   * - Eye outputs, slack at SS (left inside)
     - 235.1 ps, ``eye_data[0]`` (490 ps)
     - 86.4 ps, ``eye_data[1]`` (490 ps)
   * - Setup at SS and hold at FF, flat, ``func``
     - +98.6 ps and +12.0 ps
     - +39.5 ps and +12.1 ps
   * - Power at TT, gather window and row average
     - 111.2 mW and 92.4 mW
     - 65.7 mW and 55.6 mW
   * - Static drop, worst rail, workload's gather window
     - 2.43% (17.0 mV)
     - 1.55% (10.9 mV)
   * - Static drop, worst rail, gather window at the shortest row period
     - not taken
     - 1.72% (12.1 mV), at 77.3 mW
   * - Latency
     - 8 cycles
     - 8 cycles

The clock gates add insertion below the tree's branches, so the models'
range of ``clk`` insertion is wider than release 1.3's, while the registers
at the ports keep their spread within the port skew above. The history
inputs keep 39.8 ps of their budget at SS (495.2 of 535 ps), against
98.4 ps in release 1.3, and ``hist_req_ready`` is the tightest port at SS.
An input's use counts from the late end of the models' insertion, which is
346.0 ps at SS. Read the
models again before you balance your side's registers, and take the mean
arrival from the hand-off constraints' headers as before. In ``shift``
mode ``scan_en`` opens every gate, so scan shifts as in release 1.3.

The power falls by about 45 mW (41%) in the gather window and by
37 mW (40%) averaged over the row, mostly because the macros no longer
see a clock edge in every cycle. The gather window of the locked bench's
shortest row period (rows every 2,600 cycles, camera R 512 cycles ahead),
in which the next row lands and streams through the gather, draws
77.3 mW with a static drop of 1.72% on the worst rail (run 78). Take that
window's current for your grid's static analysis under the derivative.

Throughput and the history fabric
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An eye row takes 1,024 cycles with two lanes, and both eyes of a camera row
take 2,071 cycles on the workload (run 78), against 4,120 with one lane.
The bound is 2,300 cycles: 40% of 5,751 cycles, the frame time at 1.06 GHz
and 90 Hz divided by 2,048 rows, and 45% of a 5,120-cycle row period with
blanking rows.

The derivative still keeps one history request outstanding, and it now
takes a history row as fast as the fabric can stream it, so the fabric's
answer time sets the throughput. Let L be the cycles from the accepted
request to the answer's ``hist_sol`` plus the cycles without ``hist_valid``
inside the row. The next request is valid at the port 3 cycles after the
cycle of a row's 1,024th beat, so each request holds the port for
L + 1,026 cycles. Your fabric must keep L within 528 cycles:

.. list-table::
   :header-rows: 1

   * - L
     - Effect
   * - up to 528 cycles
     - the right eye of row 0 starts within 33 cycles of the left eye's
       last beat, and a row pair takes at most about 2,080 cycles
   * - up to 638 cycles
     - row 0's pair stays within 2,300 cycles (2 L + 1,024)
   * - above 638 cycles
     - row 0's pair takes longer than 2,300 cycles; the answer is still
       taken until 2,048 cycles after the request and only delays the
       gather
   * - any
     - the shortest camera row period is the larger of 2,592 cycles (the
       gather time plus 512 cycles of skew) and 2 (1,026 + L) cycles,
       3,108 cycles at L = 528

A shorter row period makes the gather fall behind, and rows are then
dropped at the cameras with ``row_drop``. The latency is 8 cycles from the
disparity read to the output, for every pixel (run 78).

Estimates
---------

The row buffers have typical-only timing views, which serve both corners
with a 10% derate. Every path through a macro, in the block and in its
timing models, is therefore an estimate. The macros' power is the
specification's estimate (4 mW a 256 x 256 macro and 2.5 mW a 256 x 128
macro), so the power of 94.8 mW at TT on the workload (run 76), the
grade's 100.1 mW (run 77) and the static IR drop of both are estimates too.
