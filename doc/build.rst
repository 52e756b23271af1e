Building and checking
=====================

The block is built by ``make`` from the repository's root. You need the
machine's sign-off command (``signoff``), the simulator (Verilator), Yosys,
OpenROAD with OpenROAD-flow-scripts in ``$FLOW_HOME``, KLayout, and the
synthesis, layout and equivalence tools named in ``tools/README.rst``.
Build folders go under ``build/``.

Configurations
--------------

Every target builds the 943 ps block (``vse``) in ``build/flow``. With
``GRADE=1150`` it builds the 1.15 GHz grade in ``build/flow_1150`` instead,
and ``make signoff GRADE=1150`` signs it off with
``signoff/vse_1150.toml``. With ``GRADE=2lane`` it builds the two-lane
derivative in ``build/flow_2lane`` from the RTL with ``LANES`` = 2 and the
clock gates of release 1.4 (``CLOCK_GATING`` = 1, which the derivative's
design description sets with the define ``VSE_CLOCK_GATING``). There is no
base and no ECO for the derivative: ``make final`` runs the stock flow with
the timing ECO, and ``make signoff GRADE=2lane`` signs it off with
``signoff/vse_2lane.toml``. Its own checks add the floorplan check, whose
pins it holds to ``flow/pins_release10.txt``, and the one-lane netlist
digests.

Only one make runs at a time in a build folder. A second one stops with a
message, since both would write the same stamps.

Tests
-----

The test command, which CI runs, is ``make test`` (``scripts/test.sh``). It
runs the reference model's self-test, the unit tests, the latency test, the
claim guard proof, the sign-off command's lock, design, bench, coverage and
mutant checks, and the flow through placement with register cloning, the
equivalence proof, the floorplan and scan check and the early sign-off run.
It also places the 1.15 GHz grade and runs its floorplan check, its early
sign-off and its lock and design checks (``make ci-grade``), places the
two-lane derivative with its floorplan check and early sign-off and runs its
extra testbench and its lock and design checks (``make ci-2lane``), and
holds both grades' one-lane netlists to release 1.2's digests (``make
netlist-digests``).

Release 1.2's ECO
-----------------

Release 1.2's layouts of ``vse`` and ``vse_1150`` come from a functional
ECO on each release's routed layout, its base. ``make final`` (and so
``make signoff``) rebuilds the base first where it is missing. ``make
base`` takes the files of the release commit (``7b10551``, or ``849f057``
with ``GRADE=1150``) from the repository's history into
``build/base/NAME/src``, runs that commit's own flow into
``build/base/NAME/flow`` at 8 threads and sign-off's extraction and slack
checks into ``build/base/NAME/signoff``, and ``make base-check`` holds the
base's cells, setup and hold slack and wire length to its release's. The
bases are never committed. The ECO's steps:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-changed``
     - the registers whose next state the new RTL changes, by equivalence
       of the release's synthesized netlist with the new one
   * - ``make eco-trial``
     - the patched cones placed, tapped and stitched into the base, timed
       at SS and FF with the base's sign-off extraction
   * - ``make eco-timing``
     - stage 8 and the other changed registers before the ECO, in the
       trial and after the route
   * - ``make final``
     - the ECO's steps (cones, placement, clock taps and chains, route and
       repair, in ``build/flow/results/asap7/vse/base/eco_*.odb``), the
       final report and the GDS

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - synthesis of ``LANES`` (1 by default)
   * - ``make place``
     - floorplan, power grid, scan swap and stitch, placement
   * - ``make count``
     - synthesis with one and two lanes, with both cell counts
   * - ``make stage-balance``
     - worst setup slack of each chain stage on the placed design
   * - ``make check-floorplan``
     - the placed design against the floorplan and scan targets
   * - ``make early``
     - ``signoff run --early`` on the placed DEF
   * - ``make cts``, ``grt``, ``route``, ``eco``
     - the stock flow from the new RTL: the clock tree, global routing,
       detailed routing and fill, and the timing ECO on the routed design.
       Release 1.2 is not built this way.
   * - ``make views``
     - the hand-off views in ``build/flow/views``: LEF, Liberty at SS and
       FF, netlist, SPEF, standalone SDC of each mode and corner and GDS
   * - ``make handoff-sdc``
     - the standalone hand-off constraints, with every port's slack
       compared against the source constraints in OpenSTA
   * - ``make signoff``
     - the layout to GDS, the views, the whole sign-off run and the
       project's own checks (``SIGNOFF_ARGS=--record`` renews
       ``runs/signoff.csv``)
   * - ``make signoff-own``
     - the project's own checks below, one after another, each reported
       as PASS or FAIL
   * - ``make base-check``, ``scan-shift``, ``reset-sim``,
       ``clock-report``, ``layout-check``, ``hold-cells``,
       ``final-latency``, ``final-stage-balance``, ``lef-check``,
       ``liberty-check``
     - the project's own checks one by one: the base against its release,
       scan shift through every chain, the four-state reset simulation,
       clock insertion and skew, the M7 bands with utilization and SLVT
       share, the hold cells, the latency, the stage balance with
       sign-off's extraction, the LEF against the bands, and the timing
       models against the ports and their budgets (``CHECK_ONLY=1`` runs a
       check on the files already built)
   * - ``make clone-table``, ``correlation``, ``exception-cover``,
       ``worst-paths``
     - reports on the routed design: the register copies, the flow's slack
       against sign-off's, the endpoints each timing exception covers, and
       the worst paths at SS and FF
   * - ``bash tests/formal/run.sh``
     - the proof that the sequencer's claim guard changes no output
   * - ``make count-units``
     - the synthesized cells of each unit, from a synthesis that keeps the
       module borders
   * - ``make netlist-digests``
     - both grades' one-lane netlists, synthesized, against release 1.2's
       recorded digests (``tests/netlists/release_1.2.sha256``)
   * - ``make GRADE=2lane clone-before``
     - the "before" slack of the clone table, on a layout built with
       ``STAGE_BAND=-1`` (no copies) in ``CLONE_FREE_BUILD``
   * - ``make GRADE=2lane power-window``, ``power-row``
     - the times of the workload's output rows, which set the power
       windows, and the power averaged over a row period
       (``signoff/vse_2lane_row.toml``)
   * - ``make GRADE=2lane power-short``
     - the power and drop in a gather window at the shortest row period
       (``signoff/vse_2lane_short.toml``)
   * - ``bash tests/bench_2lane/run.sh``
     - the derivative's extra testbench (history answer budget, shortest
       row period, short and late right-eye rows, each reset alone in
       mid-traffic)

``tb/run.sh`` builds and runs the top-level testbench alone, and
``runs/index.rst`` lists the runs with their figures.
