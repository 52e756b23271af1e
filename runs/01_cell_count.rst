Cell count and the lane count
=============================

The first synthesis of the full RTL (commit ``01d4082``, every unit at full
size, ten macros) was run once with each lane count, with the flow's
synthesis settings and the slow-corner libraries of all three Vt flavours.
``make count`` repeats it.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Cell area
     - Distance from 52,000
   * - 2
     - 69,809
     - 32,426 um2
     - 17,809
   * - 1
     - 55,647
     - 30,655 um2
     - 3,647

The areas include the ten macros (22,376 um2). One lane is nearest the
planned 52,000 cells, so ``LANES`` is set to 1. The two-lane build is larger
than planned mainly in the camera groups: each camera's windows and
candidates took about 16,500 cells against 10,000 planned, most of them in
the 20:1 pixel-group select of each lane.

Consequences of one lane
------------------------

An eye row now takes 2,048 cycles, and both eyes of a camera row take about
4,140 cycles, so the requirements' 40% of an unblanked camera row (2,300
cycles) cannot be met. The specification restates the bound for one lane as
4,400 cycles, which still keeps pace with a camera row period of 5,120
cycles at 90 Hz, and the shortest supported row period becomes about 4,700
cycles with 512 cycles of skew (review finding DR-6). The locked goal
``bench_row_cycles`` of 2,300 cycles stays as it is and is listed as open in
``signoff/pending``.

The one-lane look-ahead needed a schedule change. The first disparity word
cannot be read before the eye start, so the look-ahead stream and the lane
now start two cycles later than planned (18 cycles of priming). Before the
change the look-ahead codes of pixels 0 and 1 were stale, and the bench did
not see it because its hole rows all start with long runs of holes.
