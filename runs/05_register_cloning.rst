Register cloning
================

Registers that drive many loads spread over the block are cloned in the
layout, from placed timing, and not in the RTL. The stage runs after global
placement and ahead of scan stitching (``flow/clone_registers.tcl``, from
the hook ``flow/global_place_post.tcl``), so every copy joins a chain.

Selection
---------

A scan register is a candidate when both of these hold at global
placement, with ideal clocks at SS:

* Its output reaches 32 loads or more through buffers and inverters. That is
  more than one buffer can drive, so the net needs a tree, and its loads
  spread beyond one region. 185 of the 15,021 scan registers have 16 loads
  or more and 65 have 32 or more.
* The worst setup slack through its output lies within 141 ps of the
  design's worst slack. That is the stage-balance band (15% of 943 ps), so
  a candidate sits on a path that can set a stage's timing.

Registers that a crossing entry of the sign-off configuration names (the
ring's handshake levels, its pending set and the status copies) are left
out, and so are the synchronizers, which are no scan registers. The stage
takes the buffers out of a candidate's tree, splits its own loads into
groups by location (k-means with farthest-point seeds, one group for every
32 loads, two to four groups), keeps the group nearest the register and
gives every other group a copy at the centroid of its loads. Placement
repair then buffers each copy's net again. Each copy is the original's cell
and shares its D, CLK and SE nets.

In run 13 the worst slack at global placement was +26.2 ps, so the limit
was +167.2 ps. 40 registers passed, 36 of them were cloned, and 52 copies
were made. Four candidates had one load left after their buffers came out
and were not split. 38 buffers came out of the trees. The copies are the
per-frame gains of the warp (``gain[7]``), the warp's window code, the
sequencer's gather phase (``gather_parity``), the gather lanes' filter taps
of stage 2 (``stage2_inner``, ``stage2_outer``), the eye pipeline's
``pending_valid``, the disparity gather's ``first_load`` and one blend
weight of the merge (``stage4_blend[0]``). The sequencer's row registers
and the eye select did not pass the slack band.

Copies
------

Fanout counts the loads through buffers and inverters, the original's first
and then each copy's. Slack is the worst setup slack through the register's
output at SS, in ps, the worst over the original and its copies. "Placed" is
the flow's estimate after detailed placement, "routed" the routed design
timed in ``func`` with sign-off's SS extraction. "Before" is the layout
without copies (run 11, the flow of commit ``5a8ace4``), "after" the layout
of run 16, which rebuilt run 14's layout from a clean checkout and gave the
same figures. The chains are numbered 0 to 15, the original's first.
``make clone-table`` writes the table (``scripts/clone_table.py``); the
"before" columns come from ``scripts/clone_slack.tcl`` with
``CLONE_ORIGINALS_ONLY`` set, on the run 11 layout.

.. include:: 05_clone_table.rst

Over the 36 registers the routed slack moved by -1.5 ps on average, 17
improved and 19 lost. The worst of them went from +29.9 ps
(``stage2_inner[1][2]`` of camera L) to +35.1 ps. At placement 30 of the 36
gained, by up to 76 ps, and ``gather_parity`` (-41.8 ps) and
``stage4_blend[0]`` (-36.7 ps) lost most. The original of
``stage4_blend[0]`` kept 14 loads on an x1 cell, which only the repair after
the clock tree resizes, and routed it still lost 25.6 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup WNS SS
     - Hold WNS FF
     - Cells
     - Hold cells
   * - 11
     - no copies, the ECO timed without wires
     - +29.9 ps
     - +7.3 ps
     - 66,085
     - 1,091 after the tree, 1,905 final (run 10)
   * - 13
     - copies, the ECO timed without wires
     - +17.0 ps
     - +9.7 ps
     -
     -
   * - 14
     - copies, the ECO timed with the extracted wires
     - +34.1 ps
     - +8.9 ps
     - 65,757
     - 888 after the tree, 1,800 final

TNS was 0 in every run. Hold cells are those that ``make hold-cells``
counts; in front of macro inputs they were 381 and 634 in run 10, and 164
and 189 in run 14. The cloning alone (run 11 to run 13) cost 12.9 ps of
setup WNS. The worst path of run 13 runs from ``stage2_pixels`` to
``stage3_left`` in the camera R gather lane, through no copy, and its
capture clock arrived 46 ps ahead of its launch clock. The tree builder had
moved its leaves when the copies changed the placement. The ECO then showed
the larger cause. It had measured the routed design with no wire load at
all (hold -28.8 ps in run 11), because the timer keeps its estimates until
an extraction is read back as SPEF. Its repair then ran against the
placement estimate, found no violation, but rebuilt two logic cones and
routed 1,750 nets again. Timed with the extracted wires (run 14), the ECO
had nothing to repair (+21.6 ps setup and +10.6 ps hold against the flow's
10 ps margin), and sign-off's setup WNS rose to +34.1 ps.

Checks
------

* The floorplan and scan check (``make check-floorplan``) counts the copies
  against the clone record and finds each one in a chain: "52 copies of 36
  registers placed, 52 in the record, 0 without their original, 0 outside a
  chain". It failed with one register left out of the record.
* The equivalence checker found no relation between a register and its
  copies. RTL against the placed netlist, and the placed netlist without
  copies against the one with them, both ended INCONCLUSIVE in modes
  settled, replace (with and without the resets) and reset. CI therefore
  checks each copy against its original first (``scripts/merge_clones.py``:
  the same cell, and the same sources of D, CLK and SE through buffers),
  merges every copy into its original, and proves the merged netlist equal
  to the RTL: EQUIVALENT in about two minutes. The merge check failed on a
  netlist whose copy of ``stage4_blend[0]`` had its D pin moved.
* Sign-off's equiv check passed on the routed netlist with the copies.
* Run 12, the first cloned layout, failed sign-off's electrical check,
  because the copies' scan enable pins were on the ``scan_en`` port's own
  net, ahead of its input buffer. The copies now take their original's SE
  net.
