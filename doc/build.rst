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
derivative in ``build/flow_2lane`` with ``LANES`` = 2 and the clock gates
of release 1.4 (``CLOCK_GATING`` = 1, which the derivative's design
description sets with the define ``VSE_CLOCK_GATING``). Every configuration
is placed and routed from the RTL: ``make final`` runs the stock flow with
the timing ECO at 8 threads (``THREADS``), and ``make signoff`` signs the
layout off. The own checks of every configuration include the floorplan
check and the one-lane netlist digests, and the derivative's floorplan
check holds its pins to ``flow/pins_release10.txt``.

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
holds both grades' one-lane netlists to release 1.7's digests (``make
netlist-digests``).

Release 1.2's ECO
-----------------

Release 1.2 put the history weight into the routed layouts of releases 1.0
and 1.1 by a functional ECO on each, its base. From release 1.5 on every
configuration is placed and routed from the RTL, and no target of the build
or of CI reaches the ECO. Its rules (``make base``, ``base-check``,
``eco-changed``, ``eco-trial``, ``eco-timing`` in ``Makefile`` and
``tools/eco.mk``), scripts (``flow/eco*.tcl``, ``scripts/eco_*.py``,
``scripts/frozen_except.py``) and faults stay in the tree for the record,
and they run at commit ``4a49d73``, where ``make final`` still builds
release 1.2's layouts of ``vse`` and ``vse_1150`` that way.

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
