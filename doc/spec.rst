Goosefish-VSE specification
===========================

Goosefish-VSE renders the left and right eye views of a passthrough headset
from two 2,048 x 2,048 cameras at 90 Hz. It is one flat ASAP7 block, named
``vse``, clocked by ``clk`` at 1.06 GHz (943 ps). Each camera row is written
into row buffers as it arrives and warped onto both eye grids. While the next
camera row arrives, the row is gathered, merged, hole-filled and blended into
two output rows, one for each eye. The method follows "An Advanced Video and
Depth Depacking Architecture for 3D Applications" (section 3.2), with the
changes given below. Ports and registers are listed in the interface
document.

This document fixes every format, range and rounding rule. The reference
model (``model/vse_model_pkg.sv``) follows it bit for bit, and the testbench
compares the block with the model.

Notation
--------

All arithmetic is on integers. ``>>`` is an arithmetic shift, so it rounds
towards minus infinity. ``rnd7(v)`` means ``(v + 64) >> 7`` and rounds half
up, ``rnd4(v)`` means ``(v + 8) >> 4`` and ``rnd2(v)`` means ``(v + 2) >> 2``.
``sat10(v)`` clamps ``v`` to 0..1023 and ``clamp(v)`` clamps a pixel position
to 0..2047. Every filter and blend is applied to red, green and blue alike.

Pixels and beats
----------------

A pixel is 30 bits with red in [29:20], green in [19:10] and blue in [9:0].
A camera beat carries one pixel, a 2-bit confidence class and a disparity
``D`` in unsigned 6.2 format (``D / 4`` pixels). Code 255 means that the
pixel has no disparity. ``sof`` marks the first beat of a frame and also
counts as ``sol``. ``sol`` marks the first beat of a row. A row is exactly
2,048 valid beats at ``x`` = 0..2047. ``cam_l_valid`` and ``cam_r_valid``
may be low between the beats of a row. The two cameras are frame-locked,
with a skew of at most 512 cycles either way. At least 16 cycles must pass
between the last beat of a row and the first beat of the next, which any
supported row period leaves.

Coefficients
------------

.. list-table::
   :header-rows: 1

   * - Name
     - Format
     - Value
   * - ``g[c][e]`` (4)
     - signed 8 bits, -128..127
     - warp gain from camera ``c`` to eye ``e``, ``g / 128``
   * - ``K[e]`` (2)
     - signed 6 bits, -32..31
     - history parallax scale, ``K / 128``
   * - ``H[e]`` (2)
     - signed 12 bits
     - history offset in pixels
   * - ``V[e]`` (2)
     - signed 12 bits
     - history offset in rows
   * - ``edge_threshold``
     - unsigned 8 bits
     - disparity step in 6.2 codes
   * - ``merge_threshold``
     - unsigned 8 bits
     - disparity difference in 6.2 codes
   * - ``history_enable``
     - 1 bit
     - use history for holes and the temporal blend
   * - ``history_weight``
     - unsigned 2 bits, 0..3
     - weight ``w`` of history in the temporal blend, from the table in
       Temporal blend (release 1.2)

The requirements limit ``|g|`` to below 1 and ``|K|`` to below 1/4. The
block accepts the whole format, so ``g = -128`` and ``K = -32`` behave as
written. Every product stays within the windows below for any code.

Coefficient sets
~~~~~~~~~~~~~~~~

Coefficients are written over the register ring into the shadow set, which
lives in the ``ring_clk`` domain and has no reset. A commit copies the shadow
set into the pending set in the ``clk`` domain (see Register ring). From
there each set follows the rows that use it:

* The frame set loads from the pending set at the first ``sof`` of a frame,
  the one that arrives while the other camera has no unmatched ``sof``.
  When both arrive in one cycle it loads once.
* Each warp takes its two gains from the frame set at its own camera's
  ``sof``. The first camera takes the values that the frame set loads in
  that cycle.
* The history requester takes ``V[e]`` and ``history_enable`` from the frame
  set at the first ``sol`` of each row, and keeps them with the row.
* The gather takes ``g``, ``K``, ``H``, both thresholds and
  ``history_weight`` of the set that the frame's warps took, when the
  gather of the frame's first gathered row starts, and keeps them for the
  whole frame, so every pixel of a frame is blended with one weight even
  while the next frame's set is loading.
  Whether an eye row uses history follows from its history row alone.

A row near the end of a frame is therefore warped, gathered and reprojected
with one set, even when the next frame's ``sof`` has already arrived on the
other camera. After a compute reset every set holds its reset value (all
fields 0, so history is off) until the next commit.

Row buffers
-----------

Each camera has two color buffers and two disparity buffers. Row ``y`` uses
buffer A when ``y`` is even and buffer B when it is odd. Row numbers count
from 0 at ``sof`` and step at every ``sol``.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Word
     - Address
   * - color (256 x 256)
     - 8 pixels, pixel ``j`` in [32j+31:32j] as ``{conf, rgb}``
     - ``x >> 3``
   * - disparity (256 x 128)
     - 16 codes, entry ``j`` in [8j+7:8j]
     - ``128 * e + (x >> 4)``, eye L (``e`` = 0) in words 0 to 127
   * - history (256 x 256)
     - 8 pixels, pixel ``j`` in [30j+29:30j], bits [255:240] zero
     - ``x >> 3``

History buffer A holds the left eye's history row and buffer B the right
eye's.

Warp
----

Each camera ``c`` warps its row onto both eye grids with the gains that it
took at its ``sof``. For a pixel at ``x_c`` with code ``D != 255`` and gain
``G = g[c][e]``:

::

   s   = (G * D + 256) >> 9          shift in pixels, -63..63
   x_e = x_c - s                     placed only when 0 <= x_e <= 2047

A pixel with ``D = 255`` is never placed. Every eye entry starts empty
(code 255). The two occlusion rules are:

* ``G >= 0``: the shift runs with the scan, so a later pixel overwrites an
  earlier one. Two pixels that land on one entry have ``s2 > s1``, so the
  later one has the larger disparity and is nearer.
* ``G < 0``: the shift runs against the scan, so a write replaces the entry
  only when the entry is empty or the new code is larger.

Both rules keep the larger code wherever two pixels collide, and the model
applies them as written. The warp keeps a window of five 16-entry words (80
entries) for each eye and writes each of the 128 words of an eye row exactly
once, in address order, with every entry that no pixel reached still at
255. A word is written once no later pixel can reach it: below ``x_c - 63``
for ``G >= 0`` and below ``x_c`` for ``G < 0``. The rest are written after
the row's last beat. A row has landed when both its color words and all 256
disparity words are written.

Gather
------

The gather renders eye L and then eye R of a landed row. Each eye row takes
1,024 pairs of pixels ``x = 2k`` and ``2k + 1``. For each eye pixel ``x`` and
camera ``c``, with ``D_c`` the code in camera ``c``'s warped row for this eye:

Candidates
~~~~~~~~~~

A camera gives a candidate when ``D_c != 255``. Its source position in
quarter pixels is

::

   Q = 4 * x + ((g[c][e] * D_c + 64) >> 7)
   i = Q >> 2        integer part
   p = Q & 3         Lanczos phase

The candidate color is the Lanczos-2 sum of the four pixels at
``clamp(i - 1)``, ``clamp(i)``, ``clamp(i + 1)`` and ``clamp(i + 2)`` of
camera ``c``'s row, with the taps of phase ``p``:

::

   C = sat10(rnd7(w0 * s[i-1] + w1 * s[i] + w2 * s[i+1] + w3 * s[i+2]))

Its confidence class is that of the pixel at ``clamp(i)``.

Lanczos-2 taps
~~~~~~~~~~~~~~

Section 3.1.1 of the reference document gives the kernel
``L(x) = 2 sin(pi x) sin(pi x / 2) / (pi^2 x^2)`` and approximates its
weights by sums of two or three powers of two. Those weights sum to 0.977,
0.930 and 0.977, so the filter loses gain. The taps here are derived in
1/128 steps so that each phase sums to exactly 128:

1. Take ``L(1 + f)``, ``L(f)``, ``L(1 - f)`` and ``L(2 - f)`` for the
   fraction ``f = p / 4``.
2. Divide each by their sum, which is 1.01007 for phases 1 and 3 and
   1.01895 for phase 2.
3. Multiply by 128 and round to the nearest integer. The rounded weights sum
   to 128 in every phase, so no weight needs adjusting.

.. list-table::
   :header-rows: 1

   * - Phase
     - Kernel values
     - Normalised x 128
     - ``w0, w1, w2, w3``
     - Shift-and-add form
   * - 0
     - 0, 1, 0, 0
     - 0, 128, 0, 0
     - 0, 128, 0, 0
     - ``s1 << 7``
   * - 1
     - -0.08472, 0.87735, 0.23535, -0.01791
     - -10.74, 111.18, 29.82, -2.27
     - -11, 111, 30, -2
     - ``-(2^3 + 2^1 + 2^0)``, ``2^7 - 2^4 - 2^0``, ``2^5 - 2^1``, ``-2^1``
   * - 2
     - -0.06368, 0.57316, 0.57316, -0.06368
     - -8.00, 72.00, 72.00, -8.00
     - -8, 72, 72, -8
     - ``-2^3``, ``2^6 + 2^3``, ``2^6 + 2^3``, ``-2^3``
   * - 3
     - -0.01791, 0.23535, 0.87735, -0.08472
     - -2.27, 29.82, 111.18, -10.74
     - -2, 30, 111, -11
     - mirror of phase 1

No weight needs more than three powers of two, as in the reference document.

Merge
~~~~~

The merged disparity ``M`` and color ``P`` of an eye pixel follow from the
two candidates:

.. list-table::
   :header-rows: 1

   * - Case
     - ``M``
     - ``P``
   * - no candidate
     - none (hole)
     - from history, see below
   * - one candidate
     - its code
     - its color
   * - both, ``|D_L - D_R| > merge_threshold``
     - the larger code
     - the color of that candidate
   * - both, ``|D_L - D_R| <= merge_threshold``
     - the larger code
     - ``rnd4(wL * C_L + (16 - wL) * C_R)``

``wL`` comes from the fixed confidence weight table, indexed by the
confidence classes of the two candidates. It is ``16 * qL / (qL + qR)``
rounded to the nearest integer, with class weights ``q`` = 1, 2, 4 and 8 for
classes 0 to 3.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - ``wL``
     - R class 0
     - R class 1
     - R class 2
     - R class 3
   * - L class 0
     - 8
     - 5
     - 3
     - 2
   * - L class 1
     - 11
     - 8
     - 5
     - 3
   * - L class 2
     - 13
     - 11
     - 8
     - 5
   * - L class 3
     - 14
     - 13
     - 11
     - 8

The blend is a convex sum, so it needs no saturation.

Edge test and fill disparity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hole gets a fill disparity ``F`` for its history address. ``dl`` is the
merged code of the nearest pixel to its left, at any distance in the eye
row, that is not a hole. ``dr`` is the merged code of the first pixel that is
not a hole among the 16 pixels to its right (``x + 1`` to ``x + 16``, within
the row). Following section 3.2.2 of the reference document, a large step
marks an object edge and is filled from the foreground, and a small step
from the background:

.. list-table::
   :header-rows: 1

   * - Case
     - ``F``
   * - both, ``|dr - dl| > edge_threshold``
     - ``max(dl, dr)`` (foreground)
   * - both, ``|dr - dl| <= edge_threshold``
     - ``min(dl, dr)`` (background)
   * - only one
     - that one
   * - neither
     - 0

History reprojection
~~~~~~~~~~~~~~~~~~~~

The history row of eye row ``y`` is row ``y + V[e]`` of the previous output
frame of the same eye. When that row lies outside 0..2047, or
``history_enable`` is 0, no request is made and the eye row is rendered with
history off. An eye row is also rendered with history off when its history
row is short, long or late (see History stream). A column outside 0..2047
is clamped to the nearest edge pixel of the history row, as the formula
below gives, so every pixel of an eye row with history on has a history
value.

Every pixel, hole or not, fetches a history value ``h`` with ``d = M`` (or
``F`` for a hole):

::

   R  = 4 * (x + H[e]) + ((K[e] * d + 64) >> 7)     quarter pixels
   j  = R >> 2
   f  = R & 3
   h  = rnd2((4 - f) * hist[clamp(j)] + f * hist[clamp(j + 1)])

Temporal blend
~~~~~~~~~~~~~~

With history on, the current value ``P`` is the merged color, or ``h`` for a
hole, and the output is

::

   out = rnd4((16 - w) * P + w * h)

where the weight ``w`` of history follows from the frame's
``history_weight`` field (``CONTROL`` [2:1], release 1.2):

.. list-table::
   :header-rows: 1

   * - ``history_weight``
     - ``w``
     - Output of a pixel that is not a hole
   * - 0
     - 4
     - ``rnd4(12 * P + 4 * h)``, the blend of releases 1.0 and 1.1
   * - 1
     - 8
     - ``rnd4(8 * P + 8 * h)``
   * - 2
     - 2
     - ``rnd4(14 * P + 2 * h)``
   * - 3
     - 0
     - ``P``: no temporal blend

The sum is convex, so it needs no saturation, and a hole outputs ``h``
exactly, since ``P`` = ``h`` there, whatever the weight. With history off, a
pixel that is not a hole outputs ``P`` and a hole outputs 0, and the field
has no effect. Value 0 keeps release 1.0's blend, so a driver that writes 0
into ``CONTROL`` [15:1], as release 1.0's interface asks, sees no change.

The weight changes only between frames, so the blend holds it as one-hot
registers beside the adders, one copy for each color, loaded with the
gather's set when the gather of row 0 starts. The candidate sums of the four
weights are formed in parallel (``w`` = 0 is ``P`` itself and ``w`` = 8 a
two-input sum), and one level of selection follows the adders, so the blend
stays in stage 8 and the latency stays 9 cycles.

Output
------

An output beat carries pixels ``2k`` in [29:0] and ``2k + 1`` in [59:30] of
one eye row. ``eye_right`` is 1 for the right eye, ``eye_row`` is the camera
row, ``eye_sol`` marks the first beat of each eye row, and ``eye_sof`` marks
the first beat of the left eye row of camera row 0. The compositor takes every beat. An eye row is 1,024
beats. With ``LANES`` = 2 they come in consecutive cycles, and with one lane
in every second cycle. The right eye starts at most 32 cycles after the left
eye ends, once its history row is complete or absent by then (see "History
answer budget" for two lanes).

Throughput
~~~~~~~~~~

Both eyes of one camera row take about 2,080 cycles with two lanes and about
4,140 with one. The bound from the first beat of the left eye to the last
beat of the right eye depends on the lane count. With one lane, the
configuration of this block, it is 4,400 cycles: one eye row every 2,048
cycles, both within 4,400, so that a camera row of 5,120 cycles at 90 Hz
with 512 cycles of camera skew is kept up with. With two lanes it is 2,300
cycles, 40% of an unblanked camera row of 5,751 cycles. The block works with
any row period down to the gather time plus the skew, about 2,600 cycles
with two lanes and 4,700 with one. With two lanes the history answer time
can set a longer limit (see "History answer budget").

Row sequencing
--------------

A camera row is accepted from its ``sol``. After a compute reset each camera
ignores beats until its next ``sof``. A ``sof`` may come after any number of
rows. It ends that frame for both cameras and starts the next, so the rows
that the other camera starts before its own ``sof`` are never gathered. A
row that both cameras started before the first of the two ``sof`` beats is
still gathered when both land it.

A ``sof`` that arrives while the other camera has no unmatched ``sof``
starts the frame provisionally. A ``sof`` on each camera in the same cycle
starts one frame, and ends a frame that either camera started before
without a match. A second ``sof`` from the camera whose ``sof`` is
unmatched also ends that frame and starts the next one provisionally. The
rows of a frame ended without a match are not gathered. The other camera's
``sof`` must follow within 512 cycles of the last ``sof`` (the one in the
512th cycle after still counts). If it does not, the first camera's frame
is abandoned. Its rows are discarded without a flag, any row of it that is
open or claimed is never gathered, and the camera ignores beats until its
next ``sof``. This happens after a compute reset that ends between the two
cameras' ``sof`` beats, and it keeps rows of different frames from being
gathered together. The frame set keeps what it loaded and ``FRAME_COUNT``
keeps the abandoned frame's count.

* Row length: beats after the 2,048th and before the next ``sol`` are dropped
  and set ``cam_length``. A ``sol`` before the 2,048th beat abandons the row,
  sets ``cam_length`` and starts the new row.
* Row drop: a row whose buffer pair is claimed by the gather at its ``sol``
  is dropped whole and sets ``row_drop``.
* A buffer pair is claimed when both cameras have landed the same row ``y``
  in it, each camera after its own ``sol`` of that row, and released when
  the last beat of its right eye row has left the block. A ``sol`` in the
  cycle of that beat or later finds the pair free.
* A ``sol`` for the same buffer pair finds the pair claimed when it comes
  17 cycles or more after the later camera's last beat of the row, and is
  then dropped. A ``sol`` that comes before the claim overwrites the row in
  its camera's buffer, so the row is not gathered. With negative gains the
  row lands sooner, and a ``sol`` can find the pair claimed from 10 cycles
  after that beat.
* A row that either camera drops or abandons is never gathered, even when
  the other camera lands it. The gather only pairs rows with equal numbers,
  counted from ``sof``, and a landing or failure counts only for the row
  that its camera's last ``sol`` started.

A row that is not gathered produces no eye rows. Every output beat carries
its camera row number on ``eye_row``, so a lost row costs the compositor
that row alone, and the rows after it keep their places.

The gather takes claimed rows in order. Eye L starts when its history row is
ready or absent, and eye R when the left eye has ended and its own history
row is ready or absent. Before each eye row the gather spends 16 cycles
priming its windows (18 with one lane). The first beat of eye L leaves at
most 46 cycles (one lane) or 43 cycles (two lanes) after the last of three
events: the later camera's last beat of the row, the completion of eye L's
history row, and the last beat of the previous right eye row.

History stream
--------------

The requester asks for one eye row at a time, in the order (row ``y``,
eye L), (``y``, eye R), (``y + 1``, eye L) and so on. A request for row
``y`` is made after the first ``sol`` of row ``y`` and once the eye's buffer
is free, that is, once the gather has finished the row that it holds or that
row can no longer be gathered. An eye row rendered with history off holds
its eye's buffer too, until its gather ends or its row can no longer be
gathered. A row that can no longer be gathered need not be requested.

Only one request is outstanding at a time. ``hist_req_valid`` stays high
until ``hist_req_ready``, and the request is outstanding from that cycle
until its row is complete or absent. After a complete row the next request
is valid at the port 4 cycles (one lane) or 3 cycles (two lanes) after the
cycle of the row's 1,024th beat, once the eye's buffer is free. This holds
while the camera row of the completed history row can still be gathered.

The answer is 1,024 beats of two pixels (pixel ``2k`` in [29:0]), with
``hist_sol`` on the first. The beat with ``hist_sol`` also carries the eye
(``hist_eye``) and the row (``hist_row``) of the answer. The rules are:

* Beats while no request is outstanding, and beats of an outstanding
  request before its ``hist_sol``, are dropped and set ``hist_stray``.
* A ``hist_sol`` whose eye or row differs from the outstanding request's
  starts no row. That beat and the rest of its row are stray, and the
  request keeps waiting for its own row until its deadline. A late answer
  to an earlier request is therefore never taken for a later one, and an
  answer still in flight across a compute reset can only be taken for a
  request of the same eye and row, whose history it holds.
* A row is complete in the cycle after its 1,024th beat, unless that cycle
  carries a further beat without ``hist_sol``. Such a beat makes the row
  long: it is absent and sets ``hist_long``. That beat does not set
  ``hist_stray``, and any beat after it does.
* A ``hist_sol`` before the 1,024th beat makes the row short: it is absent,
  sets ``hist_short``, and the request is closed. That ``hist_sol`` beat is
  not stray, and the beats after it are.
* A row whose 1,024th beat comes more than 2,048 cycles after the cycle in
  which its request was accepted is late: it is absent and sets
  ``hist_late``. Its remaining beats are stray.

The gather of an eye waits for its own row. An absent row renders its eye row
with history off.

Register ring
-------------

The ring carries packets of bytes on ``ring_clk``. A packet is an unbroken
burst of valid bytes with at least one idle cycle after it. Its first byte is
the header: ``[7:6]`` the command and ``[5:0]`` a hop count.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes
     - Meaning
   * - 0, write
     - 4: header, address, data [15:8], data [7:0]
     - write a register
   * - 1, read
     - 4: header, address, two bytes of any value
     - read a register
   * - 2, commit
     - 1: header
     - commit the shadow set
   * - 3, response
     - 4: header, address, data [15:8], data [7:0]
     - answer to a read, never consumed

The node stores each packet whole and checks its length at the idle cycle
that ends it. A packet whose length disagrees with its command is dropped and
counts in ``length_errors``. Every byte that is sent leaves on ``ring_out``
6 ring cycles after it came in on ``ring_in``, so packets keep their order
and spacing. A good packet is handled as follows:

* a write, read or commit with hop count 0 is for this node. A write or a
  commit is performed and not forwarded. A read is answered by a response
  packet with hop count 0, the same address and the register's data.
* any other write, read or commit is forwarded with its hop count less one.
* a response is forwarded unchanged.

After a ring reset the node drops bytes until it has seen one idle cycle, so
a packet that starts in the first cycle after the reset is dropped without
being counted.

Commit handshake
~~~~~~~~~~~~~~~~

A commit raises a request level in the ``ring_clk`` domain. It reaches
``clk`` through a two-flop synchronizer. The compute domain copies the shadow
set into the pending set in the cycle that it sees the level high, and raises
an acknowledge level, which returns through a two-flop synchronizer. The
request then falls, and the acknowledge follows it. The handshake is busy
from the commit until the acknowledge is seen low again. A commit or a
register write that arrives while it is busy is refused, the write whatever
its address, and sets ``commit_refused``. The shadow set is therefore
stable while it is copied.

Status crosses back by the same kind of handshake, repeated without pause:
the compute domain captures its flags and frame count, raises a request, and
the ring domain copies them into its status registers.

Registers
~~~~~~~~~

Registers are 16 bits wide. The map, with every field, is in the interface
document. Writes to read-only or unmapped addresses are ignored, and reads
of unmapped addresses return 0.

Errors
------

Every error sets a sticky flag, which only a reset of its domain clears.

.. list-table::
   :header-rows: 1

   * - Flag
     - Domain
     - Cause
   * - ``hist_short``
     - ``clk``
     - a history row with a ``hist_sol`` before its 1,024th beat
   * - ``hist_long``
     - ``clk``
     - a further beat right after a history row's 1,024th
   * - ``hist_late``
     - ``clk``
     - a history row whose 1,024th beat comes more than 2,048 cycles after
       its request was accepted
   * - ``hist_stray``
     - ``clk``
     - a history beat outside an outstanding request's row
   * - ``row_drop_l``, ``row_drop_r``
     - ``clk``
     - a camera row whose buffer pair was claimed at its ``sol``
   * - ``cam_length_l``, ``cam_length_r``
     - ``clk``
     - a camera row of other than 2,048 beats
   * - ``commit_refused``
     - ``ring_clk``
     - a commit or write while the commit handshake is busy
   * - ``length_errors``
     - ``ring_clk``
     - count of packets dropped for their length, saturating at 255

Resets
------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own domain. Every other flip-flop has a synchronous
reset or none, because no ASAP7 scan flip-flop has an asynchronous reset.

Assert both resets at power-up.

A compute reset (``rst_n`` low) leaves the ring running. ``eye_valid`` and
``hist_req_valid`` are registers, which clear at the first rising edge of
``clk`` after ``rst_n`` falls and stay low while it is low. From that edge no
camera, history or request transfer is accepted or made. Afterwards the
cameras wait for their next ``sof``, history beats are stray until a request
is outstanding and its ``hist_sol`` arrives, the coefficient sets hold their
reset values, the flags and the frame count are 0, and row buffers count as
empty. The status handshake keeps running, so ``STATUS`` [7:0] and
``FRAME_COUNT`` read 0 within 10 ring cycles of the fall. A commit whose
handshake is in flight completes after the reset ends: a set that was
copied before the reset is kept through it, and a request that was not yet
copied is copied once the reset ends.

A ring reset (``ring_rst_n`` low) leaves the compute domain running with its
sets. ``ring_out_valid`` clears at the first rising edge of ``ring_clk``
after ``ring_rst_n`` falls. The node, its counters and its copy of the
status are cleared, and the shadow set keeps its contents. A commit in
flight is either applied whole or not at all. The node then waits for an
idle cycle.

Pipeline and latency
--------------------

``LANES`` (1 or 2) sets the number of lanes. With two lanes, lane ``i``
takes pixel ``2k + i`` and a pair enters the lanes in every cycle of an eye
row. With one lane, the disparities of both pixels of a pair are read in one
cycle, pixel ``2k`` enters the lane in that cycle and pixel ``2k + 1`` a
cycle later from a holding register, and pixel ``2k`` waits a cycle at the
output. An eye row then takes 2,048 cycles.

The latency chain starts in the cycle in which a lane takes its pixel's
disparities from the disparity windows and ends at the output register. Its
registers are named ``stage<N>_<signal>``, where ``stage<N>`` is loaded at
the end of stage ``N``. The chain has 8 stages. With two lanes an output beat
leaves 8 cycles after its disparities were read, and with one lane 9 cycles,
for every pixel.

.. list-table::
   :header-rows: 1

   * - Stage
     - Camera groups
     - Merge
     - History
   * - 1
     - disparity read, ``g * D``
     - merged code and hole flag
     -
   * - 2
     - source position, word select
     - edge test, fill disparity
     -
   * - 3
     - pixel select, first Lanczos levels
     -
     - ``K * d``
   * - 4
     - Lanczos sum, rounding, saturation
     -
     - history address
   * - 5
     -
     - merge decision, blend products
     - history window select
   * - 6
     -
     - blend sum
     - linear-tap products
   * - 7
     -
     -
     - linear-tap sum, hole select, blend products
   * - 8
     -
     -
     - blend sum, rounding, output register

Windows
~~~~~~~

Every macro is single-ported, so each is read in address order into a window
of registers, and the selects work on the windows.

.. list-table::
   :header-rows: 1

   * - Window
     - Size
     - Covers, for the pair at ``2k``
   * - color, per camera
     - 10 words (80 pixels)
     - pixels ``2k - 1`` to ``2k + 66`` for ``g >= 0``, ``2k - 65`` to
       ``2k + 3`` for ``g < 0``, clamped
   * - disparity, per camera
     - 18 codes at least
     - pixels ``2k`` to ``2k + 17`` (the look-ahead merge reads 8 cycles
       ahead)
   * - history
     - 6 words (48 pixels)
     - words from ``clamp((2k + H - 16) >> 3)`` to 5 words above, within
       0..255
   * - warp, per camera and eye
     - 5 words (80 entries)
     - ``x_c - 63`` to ``x_c`` for ``g >= 0``, ``x_c`` to ``x_c + 63`` for
       ``g < 0``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - everything but the ring node and the shadow set
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ring node, shadow set, status copy

In ``shift`` mode ``scan_en`` is 1 and both clocks shift the 16 scan chains,
15 in ``clk`` and one in ``ring_clk``. Clock gates sit behind
``vse_clock_gate`` with ``scan_en`` on their test enable. Synchronizers sit
behind ``vse_sync`` and ``vse_reset_sync`` and are kept out of the chains.

Timing budgets
~~~~~~~~~~~~~~

At SS (0.63 V, 100 C) the setup uncertainty is 28 ps and the derates are 5%,
so a stage has 943 - 28 = 915 ps, less about 45 ps of late derate on a
900 ps path and 40 to 60 ps for the clock-to-output and setup of the
registers. That leaves about 600 ps of logic and 200 ps of wire in each
stage. A macro read takes 218 ps at the typical corner (240 ps with the 10%
derate that its typical-only view gets), so a window register is loaded
straight from the macro with little logic in front of it.

Port budgets are counted from the mean clock arrival at the registers. A
camera input has 943 - 470 = 473 ps less uncertainty and setup, so each
camera input goes straight into a register. The history inputs have 563 ps
and the eye outputs 518 ps, so these too are registered at the port.

The stage-balance limit is 15% of the period, 141 ps: every chain stage's
worst setup slack must lie within 141 ps of the worst stage's.

The 1.15 GHz grade
~~~~~~~~~~~~~~~~~~

The 1.15 GHz grade is the same block with ``clk`` at 870 ps, pin-compatible
with release 1.0. It has the same RTL, outline, pins, M7 bands and supply
pins, and every requirement above holds with these changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - 1.15 GHz grade
   * - ``clk`` period in ``func``
     - 943 ps
     - 870 ps
   * - Camera inputs, inside the block (470 ps outside)
     - 445 ps
     - 372 ps
   * - History stream and row request, inside (380 ps outside)
     - 535 ps
     - 462 ps
   * - Eye outputs, inside (425 ps outside)
     - 490 ps
     - 417 ps
   * - Stage-balance limit and cloning band (15% of the period)
     - 141 ps
     - 130.5 ps
   * - Reset and crossing bound (one compute period)
     - 943 ps
     - 870 ps

The inside budget is the period less the outside budget and the 28 ps of
setup uncertainty. The port delays come from the SoC's wires and keep their
values in ps. Uncertainty, derates, the ring, scan shift at 100 MHz, the
SLVT cap of 32%, the 3% drop a rail and the die area are those of release
1.0. Power rises with the clock, so the drop is judged again.


The two-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds a derivative of the block with two gather lanes,
configuration ``vse_2lane``. It is the top module ``vse`` of release 1.2,
the history weight included, with ``LANES`` = 2: the define ``VSE_LANES``
gives the parameter its default, and the derivative's design description
sets it to 2, so that a bench instantiates the block unchanged. Everything
that this section does not change is release 1.0's: ``clk`` at 943 ps, the
ring and shift clocks, the constraints of both modes, the port budgets,
uncertainties and derates, the 16 scan chains, the cloning rule, the 141 ps
stage-balance band, the SLVT cap of 32%, the 3% drop a rail, the layers,
the M7 reservation (a third of the core's width, in bands over the macro
columns) and the structure of the power grid. Releases 1.0 to 1.2 stay as
they are, and a change made for two lanes sits behind a ``LANES`` generate
branch, so that the one-lane netlists of both grades stay those of release
1.2.

Throughput and its bound
^^^^^^^^^^^^^^^^^^^^^^^^

Two lanes take a pixel pair in every cycle of an eye row, so an eye row
takes 1,024 cycles after 16 cycles of priming, and both eyes of a camera
row take about 2,080 cycles. The bound from the first output beat of the
left eye to the last output beat of the right eye is 2,300 cycles. Its
basis is the frame time at 1.06 GHz and 90 Hz divided by the 2,048 rows of
a frame, 5,751 cycles, of which 2,300 cycles are 40%: the time of an
unblanked camera row. With the blanking rows of the 5,120-cycle row period
that the one-lane block is held to, the same 2,300 cycles are 45% of a row.
The bench's ``row_cycles`` figure is held to the bound.

History answer budget
^^^^^^^^^^^^^^^^^^^^^

The derivative keeps one outstanding history request (see "History
stream"). Two lanes consume an eye row in 1,024 cycles, as fast as the
fabric streams it, so the fabric's answer time sets the throughput. Let L
be the answer latency, from the cycle in which the request is accepted to
the answer's ``hist_sol``, plus the cycles without ``hist_valid`` between
``hist_sol`` and the row's 1,024th beat (its stalls). A row then completes
L + 1,024 cycles after its request is accepted.

* Row 0 of a frame. The left request waits for the frame set at ``sof``,
  and the right request for the left row, so the right row is complete
  about 2 L + 2,048 cycles after ``sof``. The left eye starts once camera
  row 0 has landed, about 2,048 cycles after ``sof``, and ends about 1,040
  cycles later. The right eye starts at most 33 cycles after the left
  eye's last beat while L is at most 528 cycles, and the row pair takes
  about 2 L + 1,024 cycles from the left eye's first beat, within the bound
  of 2,300 while L is at most 638 cycles.
* Every row. With two lanes the next request is valid at the port 3 cycles
  after the cycle of a row's 1,024th beat (see History stream), so each
  request holds the history port for L + 1,026 cycles, and the two eye rows
  of a camera row take 2 (1,026 + L) cycles of it. The shortest row period
  is therefore the larger of 2,592 cycles (the gather time plus 512 cycles
  of camera skew) and 2 (1,026 + L) cycles, 3,108 cycles at L = 528. A
  shorter period makes the gather fall behind, and rows are then dropped at
  the cameras (``row_drop``).

The fabric's budget for L is 528 cycles. An answer slower than that is
still taken until the deadline, 2,048 cycles after the request was
accepted, and only delays the gather; a row that misses the deadline is
late and renders its eye row with history off.

Latency
^^^^^^^

With two lanes the latency chain has 8 stages and an output beat leaves 8
cycles after its disparities were read, the same for every pixel (at most
20, see "Pipeline and latency").

Outline, floorplan and pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core keeps release 1.0's height, 637 rows (171.99 um), set by the macro
stacks. Its width gives 52% utilization at the derivative's first
synthesis (commit of release 1.3's configuration, 73,315 cells): the
synthesized area of 32,833.7 um2 holds 22,015.1 um2 of macro Liberty area,
which leaves 10,818.6 um2 of standard cells, and

   (10,818.6 + 22,376 um2 of macro outlines) / 0.52 / 171.99 um = 371.16 um,

rounded up to 6,874 sites (371.196 um). With 2.16 um on every side the die
is 375.516 um wide and 176.31 um tall, 66,207.2 um2, about 2.1 times as
wide as it is tall. Release 1.0's core width was derived with the macro
outlines taken out of the synthesized area in place of their Liberty area,
which made its core about 4 um narrower than the same rule gives; the
derivative uses the Liberty area.

The five macro columns keep their order, orientations and pin sides. The
center and history channels keep their widths in release 1.0 (43.8 and
60.3 um), and the two camera channels share the rest, 67.0 um each against
54.8 um in release 1.0, since each lane's 20:1 pixel-group select reads the
240-bit color window there. The M7 bands take a third of the wider core's
width (123.7 um against 115.6 um), each centred on its column, except that
a band keeps 1.8 um of M7 free at the core's edge for the strap pair there.

The die is as tall as release 1.0's. The west and east pins keep release
1.0's heights, and the south pins keep release 1.0's order and offsets from
the die's south-west corner: the derivative's pins are placed from a table
of release 1.0's routed pins, and the floorplan check holds every pin to it
within 1 nm.

Power
^^^^^

Two lanes do a row's work in about 2,080 of 5,120 cycles, and while they
gather they draw about twice release 1.0's lane current for about 2 us,
which the grid sees as a steady load. The static drop is therefore taken
with the activity of the gather window only, from the first to the last
output beat of a camera row of the workload, and the average over the
whole row is reported beside it for the thermal budget.

Release 1.4 takes the drop and the power also on a gather window of the
locked testbench's ``shortest_period`` run (rows every 2,600 cycles, camera
R 512 cycles ahead), in which the next camera row lands and its history
rows stream through the whole window. With the units clock gated, the
workload's window no longer holds the ingress, warps and stream, and that
second window bounds the drop of ordinary operation.

Clock gating
^^^^^^^^^^^^

Release 1.4 recovers power and area in the derivative with the same
function, outline, pins, clocks, limits and latency. The macros and the
register groups that hold their value while the unit is idle get clock
gates. The gates and their enables sit behind the parameter
``CLOCK_GATING`` of ``vse``, whose default comes from the define
``VSE_CLOCK_GATING``. The derivative's design description sets it to 1, so
that the one-lane netlists stay release 1.2's. Every gate is a
``vse_clock_gate`` (the kit's integrated clock gate) with ``scan_en`` on its
test enable, so that every register shifts in ``shift`` mode.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Clocks
     - Enabled in the workload's gather window / in the rest of the row
   * - each of the ten macros (``u_color_*``, ``u_disp_*``, ``u_hist_*``)
     - the macro's access, ``wr_en | rd_en``
     - the macro
     - a buffer pair's read buffer reads 512 color or 256 disparity words
       in the gather of its row, the written buffer takes 256 words of the
       landing row: about 12% (color) and 6% (disparity) of the window and
       4% of the rest for each macro, averaged over the pair; the history
       buffers about 9% and 6%
   * - camera row gate (``u_cam_*.u_front.u_ingress``)
     - ``beat_valid | row_busy | frame_abandon | rst``, and a set
       ``color_wr_en``
     - the ingress row state, the color write launchers and the whole warp,
       2,166 registers a camera
     - 0% / about 67% (a row lands and is warped in about 2,060 cycles)
   * - color window gate (``u_cam_*.u_gather.u_color``), below the
       camera's gather gate
     - ``load``
     - the 2,560-bit color window, which loses its hold select
     - about 24% / 0%
   * - stream gate (``u_history.u_stream``)
     - ``outstanding | accepted | buf_wr_en | rst``
     - the stream's count, timer, packing register and write launchers,
       274 registers
     - 0% / about 52%
   * - row table gate (``u_history.u_requester``)
     - ``row_start``
     - the requester's row table, 224 registers
     - one cycle a row
   * - row list and open-row gates (``u_sequencer``)
     - a camera ``sol``; an open row, a row start or a confirm
     - the sequencer's row lists and start fields, and the open rows' fields
     - two cycles a row; while a row is open
   * - the eight gates of release 1.3 (gather, merge, history lanes, window
       and output)
     - ``gather_active | rst``
     - the lanes, windows, merge and output
     - 100% / 0%

An enable comes from a register or one level of logic, since the gate's
clock arrives ahead of its registers'. A register behind a gate that resets
synchronously sees clock edges during reset, and every event that changes a
register behind a gate (a ``sof``, a ``sol``, a row start or end, an
abandoned frame) is in that gate's enable. The write launchers of a macro
share one gate. The warp's disparity write enable, which was logic in
release 1.3, is formed a cycle early into a register. The color and
disparity reads keep release 1.3's enables, one level of logic on the read
flag and the gather parity, because a register a cycle early would rely on
the parity changing only at ``eye_start``, which the unit's own inputs do
not promise. The ``ring_clk`` domain and the synchronizers are not
gated. Each gated unit's outputs are proved equal to release 1.3's RTL by
sequential equivalence, with each gate modelled as an enable.

Each macro's gate sits beside the macro's clock pin and is fed from the
register tree once the tree is built. The tap is sought on the clock path
of the macro's launcher whose clock arrives first at FF, above any clock
gate on it, and it is the level that leaves the most hold slack both at the
macro's inputs and at the registers that take its read data. After the
tree, each scan chain is put in the order of its flip-flops' leaf clock
nets, so that no scan neighbor is clocked much later than the flip-flop
ahead of it.

Power targets and repair
^^^^^^^^^^^^^^^^^^^^^^^^

The derivative's power targets, at TT on the workload and with release
1.3's window definitions:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Basis
   * - Power averaged over the 5,120-cycle row period
     - at most 73.9 mW
     - 20% below release 1.3's 92.4 mW
   * - Power in the gather window
     - at most 94.5 mW
     - 15% below release 1.3's 111.2 mW
   * - Cells and cell area after routing
     - at most 84,670 cells and 13,000.3 um2
     - release 1.3's
   * - Every other limit of ``vse_2lane``
     - as locked, with the stage band (141 ps on sign-off's SS extraction),
       the SLVT cap and the static drop
     - release 1.3's

Of release 1.3's power, about 64 mW are the macros': sign-off adds each
macro's estimate (4 mW or 2.5 mW, 34 mW in all) to its Liberty power, and
the Liberty charges 1.345 pJ at every clock edge whether the macro is
accessed or not, about 2.85 mW a macro on the free clock. Gating the macros
by access saves about 20 of those 29.8 mW in both figures, and gating the
free-clock units and the color windows another 6 to 10 mW of the row
average and 11 to 19 mW of the window (estimates from the plan). A slower
Vt saves almost nothing at TT, since the leakage of the standard cells is
under 0.1 mW there.

Release 1.3 closed its stage balance by repairing the whole design to an
80 ps setup margin. Release 1.4 repairs to release 1.0's 0 ps, and only the
chain stages that end short of the band get a margin of their own, as a
bound of the period less the margin on their endpoints while the repairs
after the clock tree and at global routing run: stages 1, 5 and 7 get
40 ps and stage 3 60 ps. The one-lane block at 943 ps bounds its stages 3,
5 and 8 by 60 ps in the same way. The bounds come off before any constraint
file or view is written.

Floorplan
---------

Each buffer pair is stacked in one column, A flush with the north edge of the
core and B flush with the south edge, with a 4 um gap between them that holds
no rows. The core is therefore 2 x 84 + 4 = 172 um tall, which snaps to 637
rows of 0.27 um (171.99 um). Its width follows from 52% utilization at the
first synthesis with one lane: 8,643 um2 of cells and 22,376 um2 of macros
give (8,643 + 22,376) / 0.52 / 171.99 = 346.8 um, rounded up to 6,423 sites
(346.842 um). The die adds 2.16 um on every side for the pins, so it is
351.162 um by 176.31 um, about twice as wide as it is tall. The columns and
channels run from west to east in the order of the data flow, and the
channels share the width that the macros leave in proportion to the planned
widths below:

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Pins face
   * - color L (MY)
     - 33.25 um
     - east
   * - camera L channel: ingress, warp, windows, candidates
     - about 50 um
     -
   * - disparity L (R0)
     - 16.72 um
     - west
   * - center channel: merge, sequencer, ring node
     - about 40 um
     -
   * - disparity R (MY)
     - 16.72 um
     - east
   * - camera R channel
     - about 50 um
     -
   * - color R (R0)
     - 33.25 um
     - west
   * - history channel: history lanes, window, output registers
     - about 55 um
     -
   * - history (R0)
     - 33.25 um
     - west

The macros' pins are on M4 along one vertical edge. The macros block M1 to
M4, and a third of the M7 tracks are reserved over the macro columns for the
top's camera and display buses, so signals cross a column on M6. The block's
LEF leaves these bands free of M7 obstructions and obstructs M7 everywhere
else, so that the top's router can use the bands and only them. West and
east edge pins are on M6 and south edge pins on M5. Signals use M1 to M7.
Power uses M1 and M2 rails, M5 and M6 straps, M7 straps in the logic
channels and beside the two outer bands, and an M8 and M9 mesh with the
supply pins on M9. It stays out of the reserved M7 bands.

The ``clk`` tree is rooted at the south edge. The macros' clock pins are
moved onto the register tree after it is built, on taps about 25 ps ahead of
the registers that launch into them, because a macro input needs 50 ps of
hold (55 ps derated) at FF.

Registers that fan out over the block are cloned in the layout from placed
timing, never in the RTL. After global placement, a scan register whose
output reaches 32 loads or more through buffers and inverters, and whose
worst setup slack lies within the stage-balance limit of the design's
worst (141 ps, or 130.5 ps in the 1.15 GHz grade), gets one copy
for every 32 loads, two to four in all. Each copy takes the loads nearest
it, stands at their centroid, shares its original's D, clock and scan
enable nets, and joins a scan chain. Registers that a crossing entry of the
sign-off configuration names are never cloned.

RTL freeze
----------

The RTL is frozen at commit ``eed936e``, with ``LANES`` = 1. At the freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Latency from the warped-disparity read to the output register
     - 9 cycles, the same for every pixel
   * - Cells at synthesis
     - 58,699, of which 15,033 are flip-flops
   * - Die
     - 351.162 um by 176.31 um
   * - Core
     - 346.842 um by 171.99 um
   * - Starting utilization
     - 52% at the first synthesis with one lane, macros included, which set
       the core width (see Floorplan). The frozen netlist fills 52.0% of
       the core (30,999.6 um2 of cells and macros).

From the freeze on, every change of the RTL needs a reason from a report, a
review or a failing test, given in its commit message.

Release 1.2 changes the RTL after the freeze, once: the history weight
(``CONTROL`` [2:1], see Temporal blend). The plan's section "Release 1.2: a
selectable history weight, by a functional ECO" in the Goosefish-VSE
architecture adds it as a function of the coefficient set. The change adds
the field to the shadow, pending, frame and gather sets, the one-hot copies
beside the blend, the blend's candidate sums and selection, and the field in
the read data of ``CONTROL``. Field value 0 gives release 1.0's outputs, the
latency stays 9 cycles, and the ports, outline and pins do not change. The
change goes into the routed layouts of releases 1.0 and 1.1 by a functional
ECO that keeps every unchanged cell in place (see the README and the run
record of the history weight ECO).

The two-lane derivative (see The two-lane derivative) has an RTL freeze of
its own, at commit ``02db806``, with ``LANES`` = 2 set by the design
description:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Latency from the warped-disparity read to the output register
     - 8 cycles, the same for every pixel
   * - Cells at synthesis
     - 73,315 at the first synthesis (run 33), which set the outline;
       74,336 at the freeze, with the bound of stages 3 and 5, of which
       16,252 are flip-flops
   * - Die
     - 375.516 um by 176.31 um (66,207.2 um2)
   * - Core
     - 371.196 um by 171.99 um
   * - Starting utilization
     - 52% at the first synthesis, macros included. The frozen netlist
       fills 52.1% of the core (10,891.8 um2 of standard cells and
       22,376 um2 of macros).

The derivative changes one thing in the RTL for two lanes, behind a
``LANES`` generate branch: the history requester raises the next request
in the cycle that a row closes (see History answer budget), from the
extra testbench's failing run at L = 528. Its synthesis bounds the lanes'
stage 3 and the merge's stage 5 by the period less 150 ps, from the first
placement. Neither touches the one-lane netlists.
