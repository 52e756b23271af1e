Runs
====

Each run that decided something has a record beside this table. For runs
01 to 06, timing is setup at SS (0.63 V, 100 C) with the scan flip-flops,
the clock gates, 5% derates, 28 ps of uncertainty and ideal clocks, as the
flow reports it after detailed placement, and hold, overflow and DRC are not
measured. From run 07 on, the figures are the sign-off command's on the
routed layout: setup at SS and hold at FF in ``func``, the global-route
overflow and the DRC deck's count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - ``LANES``
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - 01
     - ``01d4082``
     - 2 and 1
     - synthesis
     -
     -
     -
     -
     -
     - 69,809 and 55,647
     -
   * - 02
     - ``89a75f0``
     - 2
     - detailed placement, core 367.2 um
     - -52.0
     - -496.5
     -
     -
     -
     - 76,108
     - 54.9%
   * - 03
     - ``89a75f0``
     - 1
     - detailed placement, core 367.2 um
     - +2.2
     - 0.0
     -
     -
     -
     - 60,291
     - 51.8%
   * - 04
     - ``89a75f0``
     - 1
     - detailed placement, core 346.8 um
     - -96.1
     - -459.5
     -
     -
     -
     - 60,603
     - 54.8%
   * - 05
     - ``bffac9c``
     - 1
     - detailed placement, core 346.8 um
     - -25.5
     - -28.7
     -
     -
     -
     - 62,751
     - 55.3%
   * - 06
     - ``1931b98``
     - 1
     - detailed placement, core 346.8 um
     - -9.4
     - -9.4
     -
     -
     -
     - 63,392
     - 55.4%
   * - 07
     - ``2a1719e``
     - 1
     - routed, sign-off stopped early
     - +16.5 (flow)
     - 0.0
     - +10.2 (flow)
     - 0
     - not run
     - 65,933
     - 55.9%
   * - 08
     - ``eed936e``
     - 1
     - whole sign-off, FAIL on IR drop
     - +28.7
     - 0.0
     - +8.7
     - not kept
     - 0
     - 66,179
     - 55.9%
   * - 09
     - ``eed936e``
     - 1
     - routed with the new grid, IR drop 1.39%
     - +25.1 (flow)
     - 0.0
     - +10.1 (flow)
     - 0
     - not run
     -
     -
   * - 10
     - ``eed936e``
     - 1
     - whole sign-off, OPEN on the throughput goal only
     - +29.9
     - 0.0
     - +7.3
     - 0
     - 0
     - 66,085
     - 55.9%
   * - 11
     - ``eed936e``
     - 1
     - run 10's layout rebuilt (flow of ``5a8ace4``), sign-off's slack
       and electrical checks
     - +29.9
     - 0.0
     - +7.3
     - 0
     - not run
     - 66,085
     - 55.9%
   * - 12
     - ``eed936e``
     - 1
     - 52 register copies, FAIL on a port without a buffer (``scan_en``)
     - +22.4
     - 0.0
     - +7.6
     - 0
     - not run
     -
     -
   * - 13
     - ``eed936e``
     - 1
     - register copies on their originals' scan enable
     - +17.0
     - 0.0
     - +9.7
     - 0
     - not run
     -
     -
   * - 14
     - ``eed936e``
     - 1
     - the ECO timed with the extracted wires, nothing to repair
     - +34.1
     - 0.0
     - +8.9
     - 0
     - not run
     - 65,757
     - 55.9%
   * - 15
     - ``eed936e``
     - 1
     - whole sign-off of run 14's layout, FAIL on the faults and the record
     - +34.1
     - 0.0
     - +8.9
     - 0
     - 0
     - 65,757
     - 55.9%
   * - 16
     - ``eed936e``
     - 1
     - whole sign-off from a clean checkout of ``1fcced4``, SIGNOFF PASS and
       every own check passed
     - +34.1
     - 0.0
     - +8.9
     - 0
     - 0
     - 65,757
     - 55.9%
   * - 17
     - ``eed936e``
     - 1
     - ``signoff run --release`` on run 16's commit and build, SIGNOFF PASS
     - +34.1
     - 0.0
     - +8.9
     - 0
     - 0
     - 65,757
     - 55.9%
   * - 18
     - ``eed936e``
     - 1
     - whole sign-off from a clean checkout of ``7b10551``, release 1.0,
       SIGNOFF PASS and every own check passed
     - +34.1
     - 0.0
     - +8.9
     - 0
     - 0
     - 65,757
     - 55.9%
   * - 19
     - ``eed936e``
     - 1
     - ``signoff run --release`` on run 18's commit and build, SIGNOFF PASS
     - +34.1
     - 0.0
     - +8.9
     - 0
     - 0
     - 65,757
     - 55.9%
   * - 20
     - ``eed936e``
     - 1
     - 1.15 GHz grade at 870 ps, whole layout and sign-off run on the
       working tree; only ``record`` failed (no rows yet)
     - +27.8
     - 0.0
     - +12.7
     - 0
     - 0
     - 66,995
     - 56.1%
   * - 21
     - ``eed936e``
     - 1
     - release 1.0's ``make signoff`` from a clean checkout of
       ``849f057``, SIGNOFF PASS; scan shift stopped on a stamp clash
       with run 22's make, the other own checks passed
     - +34.1
     - 0.0
     - +8.9
     - 0
     - 0
     - 65,757
     - 55.9%
   * - 22
     - ``eed936e``
     - 1
     - the grade's ``make signoff GRADE=1150`` with ``--record`` from the
       same checkout, release 1.1
     - +27.8
     - 0.0
     - +12.7
     - 0
     - 0
     - 66,995
     - 56.1%
   * - 23
     - ``eed936e``
     - 1
     - ``signoff run signoff/vse_1150.toml --release`` on run 22's commit
       and build
     - +27.8
     - 0.0
     - +12.7
     - 0
     - 0
     - 66,995
     - 56.1%
   * - 24
     - ``eed936e``
     - 1
     - release 1.0's own checks (``make signoff-own``) again on run 21's
       build, all nine passed
     - +34.1
     - 0.0
     - +8.9
     - 0
     - 0
     - 65,757
     - 55.9%
   * - 25
     - ``eed936e``
     - 1
     - release 1.0's routed layout rebuilt from commit ``7b10551``
       (``make base``), with sign-off's extraction and slack
     - +34.1
     - 0.0
     - +8.9
     -
     -
     - 65,757
     - 55.9%
   * - 26
     - ``eed936e``
     - 1
     - release 1.1's routed layout rebuilt from commit ``849f057``
       (``make base GRADE=1150``), with sign-off's extraction and slack
     - +27.8
     - 0.0
     - +12.7
     -
     -
     - 66,995
     - 56.1%
   * - 27
     - ``56ea6b1``
     - 1
     - history weight ECO on run 25's base: cones, placement, clock taps,
       chains, route and repair (stage 8 +107.3 ps in the trial)
     - +30.1 flow
     -
     - +10.4 flow
     -
     -
     - 66,520
     -
   * - 28
     - ``56ea6b1``
     - 1
     - the same ECO on run 26's base (stage 8 +123.8 ps in the trial)
     - +27.8 flow
     -
     - +13.1 flow
     -
     -
     - 67,798
     -
   * - 29
     - ``56ea6b1``
     - 1
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
       ``6a4393c``: SIGNOFF PASS at ``vse`` on the ECO layout, frozen
       against run 25's base, every own check passing
     - +29.9
     - 0.0
     - +9.6
     -
     - 0
     - 66,520
     - 56.0%
   * - 30
     - ``56ea6b1``
     - 1
     - ``make signoff GRADE=1150 SIGNOFF_ARGS=--record`` on the same
       checkout: SIGNOFF PASS at ``vse_1150``, frozen against run 26's
       base, every own check passing
     - +27.8
     - 0.0
     - +13.1
     -
     - 0
     - 67,798
     - 56.2%
   * - 31
     - ``56ea6b1``
     - 1
     - ``signoff run signoff/vse.toml --release`` on run 29's checkout and
       build: SIGNOFF PASS, record 16 of 16
     - +29.9
     - 0.0
     - +9.6
     -
     - 0
     - 66,520
     - 56.0%
   * - 32
     - ``56ea6b1``
     - 1
     - ``signoff run signoff/vse_1150.toml --release`` on run 30's
       checkout and build: SIGNOFF PASS, record 16 of 16
     - +27.8
     - 0.0
     - +13.1
     -
     - 0
     - 67,798
     - 56.2%
   * - 33
     - ``6b9a203``
     - 2
     - first synthesis of the derivative
     -
     -
     -
     -
     -
     - 73,315 (synthesis)
     - 52% (sets the outline)
   * - 34
     - ``6b9a203``
     - 2
     - placement, first outline and channels
     - -100.2
     - -1,138.1
     -
     -
     -
     -
     - 55%
   * - 35
     - ``6b9a203``
     - 2
     - placement, stages 3 and 5 bounded in synthesis
     - -18.7
     - -137.8
     -
     -
     -
     -
     - 55%
   * - 36
     - ``6b9a203``
     - 2
     - placement as run 35 with a density of 0.60 (rejected)
     - -69.5
     - -306.7
     -
     -
     -
     -
     -
   * - 37
     - ``6b9a203``
     - 2
     - run 35 routed; sign-off's parasitics and slack only
     - +55.2
     - 0.0
     - +12.8
     - 0
     -
     -
     -
   * - 38
     - ``02db806``
     - 2
     - routed (flow), views: timing model read-back failed
     - +25.2 (flow)
     - 0.0
     - +12.5 (flow)
     - 0
     -
     -
     -
   * - 39
     - ``02db806``
     - 2
     - routed with scan output buffers; sign-off without coverage,
       mutants, faults and record: PASS; stage balance failed (180.7 ps)
     - +28.9
     - 0.0
     - +12.0
     - 0
     - 0
     - 83,368
     -
   * - 40
     - ``02db806``
     - 2
     - layout without register copies (``STAGE_BAND=-1``, 80 ps margin,
       4 threads), for the clone table
     - +98.8 (flow)
     - 0.0
     -
     -
     -
     -
     -
   * - 41
     - ``02db806``
     - 2
     - clean checkout of ``83fc27a``, run 39's layout; stopped
     -
     -
     -
     -
     -
     -
     -
   * - 42
     - ``02db806``
     - 2
     - routed with an 80 ps repair margin (flow)
     - +104.0 (flow)
     - 0.0
     - +12.4 (flow)
     - 0
     -
     -
     -
   * - 43
     - ``02db806``
     - 2
     - ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
       checkout (``f45c855``, views of ``3cce102``): SIGNOFF PASS, every own check passed
     - +98.6
     - 0.0
     - +12.0
     - 0
     - 0
     - 84,670
     - 55.7%
   * - 44
     - ``02db806``
     - 2
     - ``signoff run signoff/vse_2lane.toml --release`` on run 43's
       checkout and build: SIGNOFF PASS, record 16 of 16
     - +98.6
     - 0.0
     - +12.0
     - 0
     - 0
     - 84,670
     - 55.7%
   * - 45
     - ``3cce102``
     - 2
     - ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
       checkout of ``3cce102``: every check but the new lock passed, figures
       equal to run 43's
     - +98.6
     - 0.0
     - +12.0
     - 0
     - 0
     - 84,670
     - 55.7%
   * - 46
     - ``9ee72c2``
     - 2
     - trial layout: release 1.3's RTL without the 80 ps margin, stage 3
       bounded 80 ps tighter (flow)
     - +40
     - 0.0
     - -
     - -
     - -
     - -
     - -
   * - 47
     - working copy
     - 2
     - trial layout: clock gates without the sequencer's, taps three levels
       above the launchers; sign-off's power and extraction
     - +30 (flow)
     - 0.0
     - +10 (flow)
     - -
     - -
     - 79,859
     - -
   * - 48
     - working copy
     - 2
     - trial layout: taps climbed from the earliest launcher, not analysed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 49
     - working copy
     - 2
     - trial layout: taps at a fixed lead, scan chains by leaf clock (flow)
     - +22.0
     - 0.0
     - +13.2
     - -
     - -
     - -
     - -
   * - 50
     - working copy
     - 2
     - trial layout: hold-balanced taps, stage margins 1:40 3:60 5:40,
       sequencer gates (flow)
     - +27.4
     - 0.0
     - +14.1
     - -
     - -
     - 78,528
     - -
   * - 51
     - ``619525d``
     - 2
     - clean clone, ``make signoff GRADE=2lane``: the timing-model read-back
       failed on the insertion range (flow)
     - +43.3
     - 0.0
     - +10.3
     - 0
     - -
     - 77,756
     - -
   * - 52
     - ``8968d82``
     - 2
     - the same checkout moved on, ``make signoff GRADE=2lane``: electrical
       failed on the history macros' gate slew, a fault's build failed
     - +36.0
     - 0.0
     - +12.1
     - 0
     - 0
     - 76,651
     - 54.5%
   * - 53
     - ``91eeabd``
     - 2
     - clean clone, ``make final`` and ``make views``: slew-bounded taps,
       the release's layout and timing models; ``power-row`` and
       ``power-short`` (flow)
     - +36.3
     - 0.0
     - +12.3
     - 0
     - -
     - 76,976
     - 54.6%
   * - 54
     - ``171d7db``
     - 2
     - ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
       checkout: SIGNOFF PASS, own checks all passing but
       ``equiv-units`` (the camera front undecided)
     - +41.1
     - 0.0
     - +12.1
     - 0
     - 0
     - 76,976
     - 54.6%
   * - 55
     - ``171d7db``
     - 2
     - ``signoff run signoff/vse_2lane.toml --release`` on run 54's
       checkout and build: SIGNOFF PASS, record 16 of 16
     - +41.1
     - 0.0
     - +12.1
     - 0
     - 0
     - 76,976
     - 54.6%
   * - 56
     - ``7a279d3`` to ``dd98eef``
     - 1 and 2
     - release 1.5's trial: the three flows and views in a working build,
       sign-off's slack and electrical checks on each (``vse`` failed
       ``port_buffers`` on ``ring_rst_n``, mended twice in the flow)
     - +39.2, +29.8, +30.1
     - 0.0
     - +12.6, +11.8, +12.1
     - 0
     - 0
     - -
     - -
   * - 57
     - ``b1ca8e7``
     - 1
     - ``make signoff SIGNOFF_ARGS=--record`` of ``vse`` from a clean
       checkout: SIGNOFF FAIL on faults alone (three fault builds aimed at
       the old base), own checks all passing
     - +45.9
     - 0.0
     - +12.7
     - 0
     - 0
     - 67,558
     - 56.1%
   * - 58
     - ``8e7b064``
     - 1
     - ``make signoff GRADE=1150 SIGNOFF_ARGS=--record`` from a clean
       checkout: SIGNOFF PASS, own checks all passing (870 ps)
     - +29.8
     - 0.0
     - +11.8
     - 0
     - 0
     - 67,988
     - 56.2%
   * - 59
     - ``b1ca8e7``
     - 2
     - ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
       checkout: SIGNOFF FAIL, stage balance 146.8 ps against 141 (and the
       stage-7 fault's clean run with it)
     - +30.1
     - 0.0
     - +12.1
     - 0
     - 0
     - 78,240
     - 54.7%
   * - 60
     - ``e8b4939``
     - 1
     - ``signoff run signoff/vse_1150.toml --release`` on run 58's build:
       SIGNOFF PASS, record 16 of 16
     - +29.8
     - 0.0
     - +11.8
     - 0
     - 0
     - 67,988
     - 56.2%
   * - 61
     - ``2ea34f0``
     - 1
     - ``signoff run signoff/vse.toml --release`` on run 57's build:
       SIGNOFF PASS, record 16 of 16
     - +45.9
     - 0.0
     - +12.7
     - 0
     - 0
     - 67,558
     - 56.1%
   * - 62
     - ``467474c``
     - 2
     - ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
       checkout, stage 7 bounded 40 ps tighter: SIGNOFF PASS, own checks
       all passing
     - +36.0
     - 0.0
     - +12.1
     - 0
     - 0
     - 78,247
     - 54.8%
   * - 63
     - ``f87e716``
     - 2
     - ``signoff run signoff/vse_2lane.toml --release`` on run 62's
       build: SIGNOFF PASS, record 16 of 16
     - +36.0
     - 0.0
     - +12.1
     - 0
     - 0
     - 78,247
     - 54.8%
   * - 64
     - ``093caf9`` to ``67acafb``
     - 1 and 2
     - release 1.6's trial: the three flows in a working build, the stage
       balance of each (``vse`` failed, spread 150.2 ps, then passed with
       stages 3, 5 and 8 bounded), sign-off's slack, electrical and clock
       checks on ``vse``
     - +36.4
     - 0.0
     - +8.1
     - 0
     - 0
     - -
     - -
   * - 65
     - ``36b5f5f``
     - 1
     - ``make signoff SIGNOFF_ARGS=--record`` of ``vse`` from a clean
       checkout outside the project's folder: SIGNOFF FAIL on rebuilt
       alone (timing models not yet committed), lock not compared, own
       checks all passing
     - +36.4
     - 0.0
     - +8.1
     - 0
     - 0
     - 67,762
     - 56.2%
   * - 66
     - ``36b5f5f``
     - 1
     - the same for ``vse_1150``: SIGNOFF FAIL on rebuilt alone, own checks
       all passing (870 ps)
     - +39.4
     - 0.0
     - +12.5
     - 0
     - 0
     - 67,662
     - 56.2%
   * - 67
     - ``a1aa2fd``
     - 1
     - ``make signoff SIGNOFF_ARGS=--record`` of ``vse`` from a clean
       checkout: SIGNOFF PASS, own checks all passing
     - +36.4
     - 0.0
     - +8.1
     - 0
     - 0
     - 67,762
     - 56.2%
   * - 68
     - ``a1aa2fd``
     - 1
     - ``make signoff GRADE=1150 SIGNOFF_ARGS=--record`` from a clean
       checkout: SIGNOFF PASS, own checks all passing (870 ps)
     - +39.4
     - 0.0
     - +12.5
     - 0
     - 0
     - 67,662
     - 56.2%
   * - 69
     - ``a1aa2fd``
     - 2
     - ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
       checkout: the sign-off command killed for lack of memory beside run
       71; own check ``equiv-units`` FAIL (``vse_sequencer``)
     - -
     - 0.0
     - -
     - 0
     - 0
     - -
     - -
   * - 70
     - ``f557d6b``
     - 1
     - ``signoff run signoff/vse.toml --release`` on run 67's build:
       SIGNOFF PASS, record 16 of 16
     - +36.4
     - 0.0
     - +8.1
     - 0
     - 0
     - 67,762
     - 56.2%
   * - 71
     - ``42b6aa6``
     - 1
     - ``signoff run signoff/vse_1150.toml --release`` on run 68's build:
       SIGNOFF PASS, record 16 of 16
     - +39.4
     - 0.0
     - +12.5
     - 0
     - 0
     - 67,662
     - 56.2%
   * - 72
     - ``6043df4``
     - 2
     - the derivative's flow and views in a working build with the list
       gate opened at a ``sof``; timing models committed
     - +30.1 (flow)
     - 0.0
     - -
     - 0
     - 0
     - -
     - -
   * - 73
     - ``cfcdd06``
     - 2
     - ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
       checkout: SIGNOFF PASS, own checks all passing
     - +41.3
     - 0.0
     - +9.7
     - 0
     - 0
     - 79,595
     - 55.0%
   * - 74
     - ``62519e4``
     - 2
     - ``signoff run signoff/vse_2lane.toml --release`` on run 73's
       build: SIGNOFF PASS, record 16 of 16
     - +41.3
     - 0.0
     - +9.7
     - 0
     - 0
     - 79,595
     - 55.0%
   * - 75
     - ``01aea69`` to ``9fd8e45``
     - 1 and 2
     - release 1.7's trial: the three flows in a working build and the
       stage balance of each (``vse`` failed twice, spread 144.2 and 142.5
       ps, then passed with stages 1, 3, 4, 5 and 8 bounded by 75 ps);
       timing models committed
     - +46.1 (SS, stage balance)
     - 0.0
     - -
     - -
     - -
     - -
     - -
   * - 76
     - ``418a09e``
     - 1
     - ``make signoff SIGNOFF_ARGS=--record`` of ``vse`` from a clean
       checkout: SIGNOFF PASS, own checks all passing (the sign-off command
       ran in a second ``make signoff`` after the first was killed for lack
       of memory)
     - +46.1
     - 0.0
     - +12.7
     - 0
     - 0
     - 67,789
     - 56.2%
   * - 77
     - ``418a09e``
     - 1
     - the same for ``vse_1150`` (``GRADE=1150``, 870 ps): SIGNOFF PASS,
       own checks all passing, also in a second ``make signoff``
     - +39.8
     - 0.0
     - +9.8
     - 0
     - 0
     - 67,569
     - 56.2%
   * - 78
     - ``418a09e``
     - 2
     - ``make signoff GRADE=2lane SIGNOFF_ARGS=--record`` from a clean
       checkout: SIGNOFF PASS, own checks all passing
     - +39.5
     - 0.0
     - +12.1
     - 0
     - 0
     - 76,862
     - 54.7%
   * - 79
     - ``41c6baf``
     - 1
     - ``signoff run signoff/vse.toml --release`` on run 76's build:
       SIGNOFF PASS, record 16 of 16
     - +46.1
     - 0.0
     - +12.7
     - 0
     - 0
     - 67,789
     - 56.2%
   * - 80
     - ``f8c405c``
     - 1
     - ``signoff run signoff/vse_1150.toml --release`` on run 77's build:
       SIGNOFF PASS, record 16 of 16
     - +39.8
     - 0.0
     - +9.8
     - 0
     - 0
     - 67,569
     - 56.2%
   * - 81
     - ``f8c405c``
     - 2
     - ``signoff run signoff/vse_2lane.toml --release`` on run 78's build:
       SIGNOFF PASS, record 16 of 16
     - +39.5
     - 0.0
     - +12.1
     - 0
     - 0
     - 76,862
     - 54.7%

Cells after placement include the taps and the buffers that placement adds,
and from run 07 on the clock tree, hold cells and repair buffers as well.
Overflow counts gcell edges short of tracks after global routing. Runs 07
and 09 had none, with 5 and 11 edges over the router's adjusted capacity
that still had free tracks. The global-route log of run 08 was overwritten
by run 09. Figures marked "flow" are the flow's own extraction after the
ECO stage, where no sign-off run timed the layout. Runs 11 to 14 were
timed by sign-off's slack and electrical checks alone.

Records: ``01_cell_count.rst`` (run 01), ``02_placement.rst`` (runs 02 to
06), ``03_bench_and_mutants.rst`` (the testbench and mutant runs of the
sign-off command), ``04_first_full_pass.rst`` (runs 07 to 10),
``05_register_cloning.rst`` (runs 11 to 14), ``06_closure.rst`` (runs
15 to 19), ``07_grade_1150.rst`` (the 1.15 GHz grade, runs 20 to 24) and
``08_history_weight_eco.rst`` (release 1.2, runs 25 to 32) and
``09_two_lane_derivative.rst`` (release 1.3, the two-lane derivative, runs
33 to 44) and ``10_power_recovery.rst`` (release 1.4, the derivative's
clock gating, runs 45 to 55, with its tables in ``10_power_tables.rst``) and
``11_repairs.rst`` (release 1.5, the repairs and the new layouts of all
three configurations, runs 56 to 63) and ``12_restart.rst`` (release 1.6,
the restart repair and the new layouts, runs 64 to 74) and
``13_frame_end.rst`` (release 1.7, the frame-end repair and the new
layouts, runs 75 to 81). Runs 20, 22, 23,
26, 28, 30, 32, 58, 60, 66, 68, 71, 77 and 80 time the grade at 870 ps.

The release history (``releases.rst``) gives each release from 1.0 to 1.7
with the runs that signed it off, the figures of releases 1.2 and 1.3 and
the items that were open at each release.
