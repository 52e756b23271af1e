Goosefish-VSE interface
=======================

This document lists what you see at the ports and registers of ``vse``. The
formats and the processing behind them are defined in the specification.

Ports
-----

Every port on ``clk`` is sampled or driven by a register at the port.
``LANES`` changes no port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - compute clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - compute reset, low active, asserts asynchronously
   * - ``cam_l_valid``, ``cam_r_valid``
     - in
     - 1
     - ``clk``
     - west
     - a camera beat in this cycle
   * - ``cam_l_sof``, ``cam_r_sof``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a frame (also the first of a row)
   * - ``cam_l_sol``, ``cam_r_sol``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a row
   * - ``cam_l_rgb``, ``cam_r_rgb``
     - in
     - 30
     - ``clk``
     - west
     - pixel, red in [29:20], green in [19:10], blue in [9:0]
   * - ``cam_l_conf``, ``cam_r_conf``
     - in
     - 2
     - ``clk``
     - west
     - confidence class, 0 (lowest) to 3
   * - ``cam_l_disp``, ``cam_r_disp``
     - in
     - 8
     - ``clk``
     - west
     - disparity in unsigned 6.2, 255 for none
   * - ``hist_valid``
     - in
     - 1
     - ``clk``
     - east
     - a history beat in this cycle
   * - ``hist_sol``
     - in
     - 1
     - ``clk``
     - east
     - first beat of a history row
   * - ``hist_eye``
     - in
     - 1
     - ``clk``
     - east
     - eye of the history row, read with ``hist_sol``
   * - ``hist_row``
     - in
     - 11
     - ``clk``
     - east
     - row of the history row, read with ``hist_sol``
   * - ``hist_data``
     - in
     - 60
     - ``clk``
     - east
     - pixels ``2k`` in [29:0] and ``2k + 1`` in [59:30]
   * - ``hist_req_valid``
     - out
     - 1
     - ``clk``
     - east
     - a history row request, held until taken
   * - ``hist_req_ready``
     - in
     - 1
     - ``clk``
     - east
     - the fabric takes the request in this cycle
   * - ``hist_req_eye``
     - out
     - 1
     - ``clk``
     - east
     - 0 for the left eye, 1 for the right
   * - ``hist_req_row``
     - out
     - 11
     - ``clk``
     - east
     - row of the previous output frame
   * - ``eye_valid``
     - out
     - 1
     - ``clk``
     - east
     - an output beat in this cycle
   * - ``eye_right``
     - out
     - 1
     - ``clk``
     - east
     - the beat belongs to the right eye
   * - ``eye_sol``
     - out
     - 1
     - ``clk``
     - east
     - first beat of an eye row
   * - ``eye_sof``
     - out
     - 1
     - ``clk``
     - east
     - first beat of the left eye row of camera row 0
   * - ``eye_row``
     - out
     - 11
     - ``clk``
     - east
     - camera row of the eye row, on every beat
   * - ``eye_data``
     - out
     - 60
     - ``clk``
     - east
     - pixels ``2k`` in [29:0] and ``2k + 1`` in [59:30]
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, low active, asserts asynchronously
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - a ring byte from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - the byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - a ring byte to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - the byte
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - chain inputs, chain 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - chain outputs, 0 until the chains are stitched

Between beats ``eye_data`` and ``eye_row`` hold the last beat's values, so it changes only
in cycles where ``eye_valid`` is 1. It is undefined until the first beat
after a compute reset.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Left inside, of 943 ps
   * - ``cam_*``
     - input 470 ps
     - 473 ps
   * - ``hist_valid``, ``hist_sol``, ``hist_eye``, ``hist_row``,
       ``hist_data``, ``hist_req_ready``
     - input 380 ps
     - 563 ps
   * - ``hist_req_valid``, ``hist_req_eye``, ``hist_req_row``
     - output 380 ps
     - 563 ps
   * - ``eye_*``
     - output 425 ps
     - 518 ps
   * - ``ring_*``
     - 4.0 ns of the 10 ns ring clock
     - 6.0 ns
   * - ``scan_*`` in ``shift``
     - 4.0 ns of 10 ns
     - 6.0 ns

Every input is driven by a BUFx4 of the LVT library and every output drives
10 fF.

Registers
---------

Registers are 16 bits wide and addressed by the second byte of a ring packet.
The coefficient registers form the shadow set, which has no reset: read one
only after writing it. Unused bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``G_LL``
     - RW
     - [7:0] ``g[L][L]``, camera L to eye L
   * - 0x01
     - ``G_LR``
     - RW
     - [7:0] ``g[L][R]``, camera L to eye R
   * - 0x02
     - ``G_RL``
     - RW
     - [7:0] ``g[R][L]``, camera R to eye L
   * - 0x03
     - ``G_RR``
     - RW
     - [7:0] ``g[R][R]``, camera R to eye R
   * - 0x04
     - ``K_L``
     - RW
     - [5:0] ``K[L]``
   * - 0x05
     - ``K_R``
     - RW
     - [5:0] ``K[R]``
   * - 0x06
     - ``H_L``
     - RW
     - [11:0] ``H[L]``
   * - 0x07
     - ``H_R``
     - RW
     - [11:0] ``H[R]``
   * - 0x08
     - ``V_L``
     - RW
     - [11:0] ``V[L]``
   * - 0x09
     - ``V_R``
     - RW
     - [11:0] ``V[R]``
   * - 0x0A
     - ``THRESHOLD``
     - RW
     - [15:8] ``edge_threshold``, [7:0] ``merge_threshold``
   * - 0x0B
     - ``CONTROL``
     - RW
     - [0] ``history_enable``, [2:1] ``history_weight`` (release 1.2);
       [15:3] must be written as 0
   * - 0x10
     - ``STATUS``
     - RO
     - [0] ``hist_short``, [1] ``hist_long``, [2] ``hist_late``,
       [3] ``hist_stray``, [4] ``row_drop_l``, [5] ``row_drop_r``,
       [6] ``cam_length_l``, [7] ``cam_length_r``, [8] ``commit_refused``,
       [9] commit handshake busy
   * - 0x11
     - ``FRAME_COUNT``
     - RO
     - [15:0] frames started since the compute reset, wrapping
   * - 0x12
     - ``RING_ERRORS``
     - RO
     - [7:0] ``length_errors``

``STATUS`` [7:0] and ``FRAME_COUNT`` are copies that the status handshake
renews every few ring cycles, so they lag the compute domain by at most 10
ring cycles. They read 0 after a ring reset until the first copy arrives,
and while ``rst_n`` is low they read 0 from at most 10 ring cycles after its
fall.

``CONTROL`` [2:1], ``history_weight``, selects the weight ``w`` of
history in the temporal blend ``out = rnd4((16 - w) * P + w * h)`` from
release 1.2 on. The field reads back at 0x0B with ``history_enable``:

.. list-table::
   :header-rows: 1

   * - ``history_weight``
     - ``w``
     - Blend of a pixel that is not a hole, with history on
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
     - ``P``, no temporal blend

A hole outputs ``h`` at every weight, and with history off the field has no
effect. ``CONTROL`` [15:3] must be written as 0. Release 1.0 ignored
``CONTROL`` [15:1], so a driver that wrote ones there (0x00FF, say) got
``w`` = 4; from release 1.2 on the same write selects ``w`` = 0, the blend
without history. Such a driver must clear the bits above [0] unless it
means to select a weight.

A coefficient set is used as described under "Coefficient sets" in the
specification. The gather takes ``history_weight`` with the thresholds of
the set that the frame's warps took, so a frame is blended with one weight. The sequence for a new frame's coefficients is: write the
registers, send a commit, and wait until ``STATUS`` [9] reads 0 before the
next write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a camera row arrives for a buffer pair that the gather has claimed
     - the row is dropped whole and ``row_drop`` is set, the gather finishes
       undisturbed
   * - a camera row arrives for a buffer that holds an unmatched row
     - the new row overwrites it
   * - eye R's history row streams while eye L is gathered
     - allowed, the two eyes use different history buffers
   * - a history request for a buffer that the gather still reads
     - held until the gather of that eye row ends
   * - a history beat and the request's deadline in one cycle
     - the beat is taken first, so the 1,024th beat in the deadline cycle
       still completes the row
   * - a ``hist_sol`` while a row streams
     - the streaming row is short and absent, and the request is closed
   * - a ``hist_sol`` for another eye or row than the outstanding request's
     - its row is stray, and the request keeps waiting until its deadline
   * - the other camera's ``sof`` more than 512 cycles after a provisional
       frame start
     - the first camera's frame is abandoned, and the block waits for the
       next ``sof`` on each camera
   * - a camera row that one camera drops and the other lands
     - neither is gathered, and the row's eye rows are missing from the
       output, whose ``eye_row`` tells the rows apart
   * - a ring write or commit while the commit handshake is busy, which it
       is from the commit until the acknowledge is seen low, also during a
       compute reset
     - refused, ``commit_refused`` is set, the shadow set is unchanged
   * - a ring write during a compute reset with no commit in flight
     - performed
   * - a commit completes while a camera ``sof`` arrives
     - the order is free: the frame set takes the old or the new pending set
       whole, never a mix
   * - a ring read of a register written by the packet just before
     - returns the new value
   * - ``rst_n`` falls during a camera row, a history row, a request or an
       output row
     - ``eye_valid`` and ``hist_req_valid`` fall at the next rising edge of
       ``clk``, the rows are lost, and nothing is accepted until the reset
       ends
   * - ``ring_rst_n`` falls during a packet
     - ``ring_out_valid`` falls at the next rising edge of ``ring_clk``, the
       packet is lost, and the node drops bytes after the reset until an
       idle cycle
   * - either reset during the commit handshake
     - the commit is applied whole or not at all; after a compute reset it
       completes once the reset ends
   * - a camera beat in the first cycle after the compute reset
     - ignored unless it carries ``sof``
   * - a history beat with ``hist_sol`` in the first cycle after the compute
       reset
     - stray, since no request can be outstanding yet
   * - a ring byte in the first cycle after the ring reset
     - dropped, since no idle cycle has been seen yet

The two-lane derivative
-----------------------

The derivative ``vse_2lane`` has every port, register and rule above, with
these differences at the ports:

.. list-table::
   :header-rows: 1

   * - Item
     - One lane (releases 1.0 to 1.2)
     - Two lanes (release 1.3)
   * - Output beats of an eye row
     - in every second cycle, 2,048 cycles a row
     - in consecutive cycles, 1,024 cycles a row
   * - Latency from the disparity read to the output
     - 9 cycles
     - 8 cycles
   * - Both eyes of a camera row, workload
     - 4,120 cycles, bound 4,400
     - 2,071 cycles, bound 2,300
   * - Next history request after a complete row, once the eye's buffer
       is free
     - valid at the port 4 cycles after the cycle of the row's 1,024th beat
     - valid at the port 3 cycles after the cycle of the row's 1,024th
       beat, so each request holds the port for L + 1,026 cycles
   * - History answer latency plus stalls, L
     - not binding: an eye row takes 2,048 cycles to gather, longer than
       the port needs for the next row
     - up to 528 cycles keeps the right eye of row 0 within 33 cycles of
       the left eye's last beat, up to 638 the 2,300-cycle bound
   * - Shortest camera row period, with 512 cycles of skew
     - about 4,700 cycles
     - the larger of 2,592 and 2 (1,026 + L) cycles, 3,108 cycles at
       L = 528
   * - Die
     - 351.162 by 176.31 um
     - 375.516 by 176.31 um, the same pin heights west and east and the
       same south pin offsets

One request is still outstanding at a time, and a request is still closed
by its row's completion, a short or long row or its deadline 2,048 cycles
after acceptance. The timing of the next request holds while the camera row
of the completed history row can still be gathered. The timing budgets at
the ports are those above.

Release 1.4 of the derivative changes nothing at the ports. Its clock gates
change only when registers and macros inside the block see an edge, and
every port, register, reset rule and latency above holds. ``scan_en`` also
opens every clock gate, so that each scan flip-flop shifts in every
``shift`` cycle.
