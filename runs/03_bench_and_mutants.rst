Testbench and mutants
=====================

The sign-off command's ``bench`` and ``mutants`` checks run the twelve
testbench runs on the RTL, and then on RTL mutants drawn by the command
(``signoff run signoff/vse.toml --only bench,mutants``).

The RTL as Yosys reads it
-------------------------

The first mutant run stopped before drawing any mutant, because the bench
failed on the RTL as Yosys reads it, with no mutant on::

   error run: with no mutant on, run test=workload of vse_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL, after: [    4727] ERROR frame 0
   row 0 eye L: 1966 of 2048 pixels differ

Each unit's Yosys netlist was run in the top-level bench in place of its RTL,
which narrowed the fault to the camera ingress. Its color word was packed
with a variable part-select (``color_word[32*pixel_x[2:0] +: 32]``). Yosys
turns that into a shift whose netlist form starts at a negative index, and
the simulator takes that index as 0, so slots 1 to 7 of every color word
were wrong in the netlist simulation. Commit ``89a75f0`` writes each of the
eight slots with a fixed select and its own enable, which behaves the same.

Survivors and better tests
--------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench missed it
     - Better test
   * - ``stage8_data[51]`` of the output register forced low between beats
     - nothing checked ``eye_data`` while ``eye_valid`` is low
     - the interface now states that ``eye_data`` holds between beats, and
       every run checks it
   * - the extra beat of a long history row also counted as stray
     - the bench accepted ``hist_stray`` with ``hist_long``
     - ``test=history_stream`` reads ``STATUS`` right after the long row and
       requires ``hist_long`` alone
   * - bit 9 of the camera row number in the history row request
     - no run reached camera row 512
     - ``test=camera_errors`` ends with a frame of 514 rows, 510 of them cut
       short, and checks the requests of rows 512 and 513
   * - the merge's ``stage1_valid`` stuck at 1
     - not found: it changes no eye row of any run
     - ``test=holes`` adds rows that start with holes after rows that end on
       solid pixels; the mutant still passes them
   * - one macro's chip enable stuck at 1
     - set aside by the command's rule (only a RAM's idle pins change)
     -

.. list-table::
   :header-rows: 1

   * - Bench
     - All mutants
     - Control mutants
   * - before the better tests (commit ``89a75f0``)
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - after them (commit ``00c9e05``, a draw that moved with commit
       ``bffac9c``)
     - 30 of 30
     - 20 of 20
   * - after the sequencer fix (commit ``1931b98``)
     - 29 of 30 (97%)
     - 20 of 20
   * - with frames of abandoned rows led by camera R (commit ``6b0225c``)
     - 30 of 30
     - 20 of 20

The draw changed with the RTL change of commit ``bffac9c``, so the merge's
``stage1_valid`` mutant is no longer drawn. It was tried by hand on the
command's mutated netlist and still passes every run, so it stays a known
weakness. It may change nothing at the ports, but no proof of that was
decided.

Closely spaced abandoned rows
-----------------------------

When the better test for the row-number survivor first ran, abandoned camera
rows whose ``sol`` came less than 64 cycles apart made the next full row go
ungathered, although the specification allows rows 20 cycles apart (4 beats
and 16 idle cycles). The trigger was a camera skew of at least twice the
spacing. The sequencer held one unmatched row for each camera, so when the
leading camera ran several short rows ahead, the lagging camera's ``sol``
for rows already started matched nothing and started false rows, which
retired the next full row. Commit ``b0bf0a9`` keeps the range of rows that
each camera has started ahead of the other, including the last row of the
old frame when a ``sof`` falls inside it. In a scratch sweep of both leading
cameras, skews of 0 to 512 cycles and spacings of 17 to 80 cycles, 129 of 210
runs failed before the fix and none after it, with one lane and with two.
``test=camera_errors`` now spaces its short rows 20 cycles apart, with a few
at 24, 48 and 62, and fails on the old sequencer.

The sequencer fix brought a new survivor: the step that advances the oldest
row that a camera has started ahead of the other was drawn with no step, and
no run saw it. ``test=shortest_period`` now ends with a frame of 98 rows in
which camera R runs 512 cycles ahead through 95 abandoned rows, and
``test=camera_errors`` adds a frame that ends in abandoned rows with camera R
256 cycles ahead, followed by a frame of two full rows with history on.
``test=shortest_period`` catches the survivor.

Weaknesses left
---------------

* No run has camera L more than 128 cycles ahead through abandoned rows.
* ``hist_req_row``, ``hist_req_eye`` and ``ring_out_data`` are not checked
  while their valids are low.
* A two-lane design that sends a beat in every second cycle would pass as a
  one-lane design, since no port shows the lane count.
