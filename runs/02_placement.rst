Placement of the trial netlist
==============================

These runs take the full RTL through synthesis, the floorplan, the power
grid, the scan swap, the first global placement with chain stitching, and
detailed placement (``make place``), then prove the placed netlist equal to
the RTL and check the floorplan (``make ci``). The target is a placed WNS of
-47 ps or better at SS with ideal clocks. The flow does no timing repair
before the clock tree, so the figures show the RTL's logic and the
placement, not sizing.

Two lanes against one lane
--------------------------

Run 02 placed the two-lane netlist in a core of 367.2 um, the width that 52%
utilization gave for it, and missed by 5 ps::

   worst slack max -52.0
   tns max -496.5
   PASS  utilization              54.9% of 63155 um2 (at most 65%)

Its worst paths were in the pixel-group select of camera R's lanes (stage 2)
and the merge's blend products (stage 5). Run 03 placed the one-lane netlist,
which run 01 chose, in the same core and met the target with 2.2 ps to
spare, at 51.8% utilization.

The core for one lane
---------------------

The core width must follow 52% utilization at the first synthesis of the
chosen netlist, so it was derived again for one lane: (8,643 um2 of cells +
22,376 um2 of macros) / 0.52 / 171.99 um = 346.8 um. In that core, run 04
missed by 96 ps. All eight failing endpoints were in one place, the warp
window of camera R::

   Startpoint: u_cam_r.u_front.u_warp.u_eye_r.window[3][97]$_DFFE_PP_
   Endpoint: u_cam_r.u_front.u_warp.u_eye_r.window[2][53]$_DFFE_PP_
   ...
     24   29.1   83.6   34.1  609.5 ^ rebuffer2188/Y (INVx4_ASAP7_75t_SL)
      9   10.9  170.4  117.6  727.0 ^ _085112_/Y (AO21x1_ASAP7_75t_R)
      8   11.1  150.8  123.2  850.3 v _085113_/Y (INVx1_ASAP7_75t_R)
                             -96.1   slack (VIOLATED)

The warp replaces an entry against the scan only when the new code is larger
or the entry is empty. The RTL read the addressed entry out of all 80
entries, compared it once and sent the result to every entry's write enable,
so one read-compare-write spanned the whole window. In the narrower core the
window's registers spread further apart and the path grew by about 100 ps.
The fix (commit ``bffac9c``) lets each entry compare its own code with the
new one, so the write enable of an entry depends on that entry alone. It
costs about 1,700 cells (57,538 after synthesis), and run 05 placed the
block at -25.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Core width
     - WNS
     - TNS
     - Utilization
     - SLVT share
   * - 03, one lane, before the core was derived for it
     - 367.2 um
     - +2.2 ps
     - 0
     - 51.8%
     - 2.3%
   * - 04, one lane
     - 346.8 um
     - -96.1 ps
     - -459.5 ps
     - 54.8%
     - 2.3%
   * - 05, after the warp fix
     - 346.8 um
     - -25.5 ps
     - -28.7 ps
     - 55.3%
     - 2.3%
   * - 06, after the sequencer fix of commit ``b0bf0a9``
     - 346.8 um
     - -9.4 ps
     - -9.4 ps
     - 55.4%
     - 2.5%

Run 06 is the landed state (commit ``1931b98``, 58,353 cells after
synthesis). Its sequencer change moved the placement, and its worst path is
now the pixel-group select of camera R's lane (stage 2) at -9.4 ps, the only
failing endpoint. The worst path of run 05 ran from the warp's new-code register to
the window entries, through an inverter of the smallest size that drives
eight loads. The flow sizes no cell for timing before the clock tree, so this
path is left to timing repair after it.

Stage balance of run 06, from ``make stage-balance``::

   Worst stage slack -9.4 ps, limit 141.0 ps above it
   stage  endpoints     slack     above
   1             61      36.5      45.9
   2            538      -9.4       0.0
   3            252      12.0      21.4
   4             79      66.0      75.4
   5            133      18.4      27.8
   6            101      83.5      92.9
   7             64     106.2     115.6
   8             65      72.8      82.2

Every stage lies within 141 ps of the worst, with a spread of 115.6 ps (107.5
ps in run 05). Stage 7 (the history lanes' linear-tap sum, hole select and
blend products) carries the least logic.

In every run the placed netlist was proved equal to the RTL, all 16 chains
were whole (203 to 981 flip-flops), and the floorplan check passed.

Not checked
-----------

Hold, the clock tree, routing and IR drop are not part of these runs. The
early sign-off run (``make early``) judged the constraints and taps of runs
04 and 05 only. The placed WNS moves by about 20 ps between netlists that
differ little, so a figure near the target needs a margin.
