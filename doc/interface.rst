Maputo-CTA interface specification
==================================

Maputo-CTA (top module ``maputo_cta``) tracks the LED blobs of four
cameras, decodes each track's blink history into an LED ID, and scores
pose hypotheses by reprojecting the controllers' LED model. This document
specifies what is seen at the ports and in the registers, fully enough to
verify the block from. The plan (Maputo-CTA specification) gives the
architecture, floorplan and budgets.

All numbers are unsigned unless marked signed. Signed values are two's
complement. A field ``[h:l]`` names bits h down to l of a word. Pixel
coordinates are Q11.4 (15 bits, 1/16 pixel). "Wraps" means modulo
2\ :sup:`15` for positions.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 800 MHz
   * - ``aclk``
     - in
     - AXI4-Lite clock, 400 MHz, divided from ``clk`` outside the block;
       every rising edge of ``aclk`` coincides with a rising edge of
       ``clk`` at the pins, within 50 ps
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``aresetn``
     - in
     - AXI reset, active low, asserted and released on ``aclk`` rising
       edges

``rst_n`` passes a two-stage synchronizer and one more register. The
synchronizer's output resets the port handshake registers (``blob_ready``,
``dsp_pose_ready``, ``dsp_result_valid``); the register after it resets the
rest of the core one cycle later. ``aresetn`` is the synchronous reset of
the AXI slave's handshake, response and interrupt registers.

Minimum reset lengths: ``rst_n`` low for at least 8 ``clk`` cycles;
``aresetn`` low for at least 4 ``aclk`` cycles. Both cover the synchronizer,
the handshake registers on both sides of the clock boundary and every
pipeline that the reset clears.

Core reset alone (``rst_n`` low, ``aresetn`` high)
   Within 3 ``clk`` cycles of ``rst_n`` falling, ``blob_ready``,
   ``dsp_pose_ready`` and ``dsp_result_valid`` are low, and stay low until
   the initialization pass ends. All core state is cleared: queued poses,
   pending frames and records are dropped, registers return to their reset
   values, and the codebook and LED model must be loaded again.
   ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low within
   6 ``clk`` cycles of ``rst_n`` falling and stay low until the
   initialization pass has ended. An AXI access that is answered
   (``s_axi_bvalid`` or ``s_axi_rvalid`` rising) within 4 ``clk`` cycles of
   ``rst_n`` falling ends with OKAY. Every access taken before the readies
   fall and answered later ends with SLVERR.

AXI reset alone (``aresetn`` low, ``rst_n`` high)
   ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the first ``aclk``
   edge that samples ``aresetn`` low, and ``irq`` is low. The request and
   answer registers on both sides of the clock boundary are cleared, so no
   access is repeated or invented after the release. A register write that
   the core had already performed stays performed; its response is lost.
   Core state, the data ports and processing are not affected.

Both resets
   As for the core reset, and the AXI slave as for the AXI reset.

Initialization pass
   After every core reset, the core writes every track-table word with
   zero (no live track) and every LED model word with zero geometry and
   track reference 127 in every camera field, one address a cycle in all
   memories at once. Its timing is counted in ``clk`` edges from edge 0,
   the first rising edge that samples ``rst_n`` high. ``STATUS.init_done``
   becomes 1 at edge 132. ``blob_ready`` and ``dsp_pose_ready`` rise at
   edge 133, so a record or a pose can first be taken at edge 134.
   With ``aresetn`` high and no response or half of a write waiting,
   ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low up to
   the first ``aclk`` edge from edge 134 on and rise at that edge, so an
   access can first be taken at the next ``aclk`` edge, and it reads
   ``STATUS.init_done`` as 1. If only the address or only the data of a
   write was taken before the reset, the ready of that half stays low, and
   the write ends with SLVERR once its other half is taken.

Blob stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``blob_valid``
     - in
     - 1
     - a record is offered
   * - ``blob_ready``
     - out
     - 1
     - the block takes the record at this edge
   * - ``blob_camera``
     - in
     - 2
     - camera tag
   * - ``blob_data``
     - in
     - 64
     - the record

A record is transferred at a rising ``clk`` edge where ``blob_valid`` and
``blob_ready`` are both high. Once offered, a record and its camera tag must
stay on the pins until taken. ``blob_ready`` can fall in any cycle. The
block can take one record a cycle.

.. list-table:: Blob record
   :header-rows: 1

   * - Bits
     - Field
   * - ``[14:0]``
     - x, Q11.4
   * - ``[29:15]``
     - y, Q11.4
   * - ``[62:30]``
     - ignored
   * - ``[63]``
     - 0

.. list-table:: End-of-frame record
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - number of the frame that ends
   * - ``[62:16]``
     - ignored
   * - ``[63]``
     - 1

Each camera has two blob banks of 256 records. Blobs of a frame are written
into the camera's fill bank in arrival order, at addresses 0 up. A blob that
arrives when the fill bank already holds 256 blobs of the frame is taken and
discarded, and sets ``EVENTS.blob_overflow[c]``.

An end-of-frame record swaps the camera's banks: the fill bank becomes the
settled bank of that frame, with its blob count and frame number, and the
other bank becomes the fill bank, empty. The swap needs the other bank to
be free, that is, its frame has been associated. Until it is, the
end-of-frame record waits in the input registers, and ``blob_ready`` falls
after at most one further record, which holds back the records of every
camera. Records of one camera are processed in arrival order; there is no
ordering between cameras.

Frame processing
----------------

Each camera's frames pass three steps in turn: association, ID decoding
and observation output. The association of a frame starts once the last
observation beat of the camera's previous frame is presented at the result
port (it need not have been taken), so only that beat can still wait on
the port while the next frame is processed. Different cameras proceed
independently, and the order in which their records leave the result port
is free.

Track row
~~~~~~~~~

Each camera has a track table of 128 rows. Rows 0 to 126 hold tracks. Row
127 is never allocated; after the initialization pass it reads zero.

.. list-table:: Track row (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[14:0]``
     - ``px``
     - predicted x for the next frame, Q11.4: measured x plus ``vx``,
       wrapped
   * - ``[29:15]``
     - ``py``
     - predicted y, likewise
   * - ``[38:30]``
     - ``vx``
     - velocity in x, signed, Q5.4 pixels a frame
   * - ``[47:39]``
     - ``vy``
     - velocity in y, signed
   * - ``[54:48]``
     - ``led_id``
     - LED ID (0 to 63 controller 0, 64 to 127 controller 1)
   * - ``[55]``
     - ``id_valid``
     - ``led_id`` is valid
   * - ``[56]``
     - ``live``
     - the row holds a track
   * - ``[57]``
     - ``matched``
     - a blob was matched to the track in the frame of ``stamp``
   * - ``[61:58]``
     - ``stamp``
     - low four bits of the number of the frame of the last update
   * - ``[63:62]``
     - ``miss``
     - frames in a row without a match

The measured position of a row is ``px - vx`` and ``py - vy``, wrapped.
Subtraction undoes the addition exactly because neither saturates.

Association
~~~~~~~~~~~

Let F be the frame number of the settled frame, n its blob count, and
``GATE`` the register of that name. For a blob b and a row r, with
``dx = b.x - r.px`` and ``dy = b.y - r.py`` taken as signed 16-bit
differences, the distance is ``sat(dx)^2 + sat(dy)^2`` where ``sat`` limits
the magnitude to 4095. The distance fits 25 bits.

The camera keeps a frame delta d: 1 for the first frame after a core reset,
otherwise ``F - F_prev`` modulo 2\ :sup:`16` with F_prev the previous
associated frame; a delta of 0 counts as 1 and a delta above 32 as 32.

1. Update. For each row r from 0 to 126 that is live: among the blobs not
   yet claimed in this frame whose distance to r is below ``GATE``, the one
   with the least distance is matched (the lowest blob index wins a tie).

   * Matched blob b: it becomes claimed. With the measured position
     ``m = r.p - r.v`` (wrapped to 15 bits), the new velocity is
     ``sat9(b - m)`` per axis, the difference taken as a signed 16-bit
     value and saturated to -256 to 255, the new ``p`` is ``b + v_new`` wrapped,
     ``matched`` = 1, ``miss`` = 0.
   * No match: ``p`` becomes ``p + v`` wrapped, ``v`` is kept,
     ``matched`` = 0, and ``miss`` is incremented. When it reaches 3, the
     row is freed: ``live`` = 0 and ``id_valid`` = 0.

   In both cases ``stamp`` = F[3:0], and ``led_id`` and ``id_valid`` are
   kept (unless freed). A freed row keeps its other fields as updated; none
   of them is visible until the row is allocated again. The history word of the row becomes
   ``(h >> d) | (matched << 31)``, 32 bits, with h its previous history,
   so bit 31 is frame F and bit 31 - i is frame F - i.

2. New tracks. Every blob not claimed, in blob index order, takes the
   lowest row from 0 to 126 that is not live after step 1: ``p`` = the
   blob's position, ``v`` = 0, ``led_id`` = 0, ``id_valid`` = 0,
   ``live`` = 1, ``matched`` = 1, ``stamp`` = F[3:0], ``miss`` = 0, and
   history ``0x80000000``. A blob that finds no free row is dropped and sets
   ``EVENTS.track_full[c]``.

ID decoding
~~~~~~~~~~~

After association, every live row r of the camera is decoded in row order.
Its history h (bit 31 - i is frame F - i) is turned into the controllers'
phase: the word w with ``w[(F - i) mod 32] = h[31 - i]``, which is h rotated
left by ``(F + 1) mod 32``. The controllers show code C\ :sub:`L` of LED L
so that the LED is lit in frame f when ``C_L[f mod 32]`` is 1. The distance
to LED L is the population count of ``w XOR C_L``. Only LEDs with
``L mod 64`` below the LED count of controller ``L / 64`` take part.

The best LED has the least distance (lowest L on a tie), and the second
distance is the least over the other LEDs taking part (33 when there is
none). The row is identified as the best LED when the best distance is at
most ``ID_DECODE.max_distance`` and the second distance less the best
distance is at least ``ID_DECODE.min_margin``; then ``led_id`` = L and
``id_valid`` = 1. Otherwise, and when no LED takes part, ``id_valid`` = 0
and ``led_id`` is kept. When identified, the
track reference of camera c in LED L's model word becomes r. References are
never cleared. If two rows are identified as the same LED in one frame,
the reference names the higher row.

Observation output
~~~~~~~~~~~~~~~~~~

After decoding, the result port sends the camera's observation records:
every row that is live, matched and identified, in row order, with its LED
ID and measured position. They are packed six to a beat in row order, and
only a frame's last beat holds fewer. A frame with no such row still sends
one beat, with count 0.

Pose scoring
------------

.. list-table:: DSP pose port (north edge)
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``dsp_pose_valid``
     - in
     - 1
   * - ``dsp_pose_ready``
     - out
     - 1
   * - ``dsp_pose_data``
     - in
     - 256

The handshake is the blob stream's. The block holds up to 64 poses in its
queue and scores them in arrival order.

.. list-table:: Pose word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[16k+15:16k]``, k = 0 to 8
     - rotation ``R[k/3][k mod 3]``, signed Q1.14, row by row
   * - ``[163:144]``
     - ``tx``, signed, model units
   * - ``[183:164]``
     - ``ty``, signed
   * - ``[203:184]``
     - ``tz``, signed
   * - ``[205:204]``
     - camera
   * - ``[206]``
     - controller
   * - ``[207]``
     - refinement pass: send residuals
   * - ``[223:208]``
     - frame number that the pose was solved from
   * - ``[239:224]``
     - tag, returned in the score record
   * - ``[255:240]``
     - ignored

.. list-table:: LED model word (internal, one per LED, loaded through registers)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[11:0]``, ``[23:12]``, ``[35:24]``
     - x, y, z, signed, model units
   * - ``[42:36]``, ``[49:43]``, ``[56:50]``, ``[63:57]``
     - track reference of cameras 0 to 3

For pose P (camera c, controller k, frame F\ :sub:`P`), every LED i from 0
to ``LED_COUNT[k] - 1`` is scored, with L = 64k + i and model word M\
:sub:`L`. Lane j of N takes LEDs j, j + N, j + 2N and so on. The row r read
is track row ``M_L.ref[c]`` of camera c.

* ``known`` = r.live and r.id_valid and r.led_id = L.
* ``stale`` = known and r.stamp differs from F\ :sub:`P`\ [3:0].
* ``late`` = F\ :sub:`P` differs from the frame number of the camera's
  association at the time of the read (the frame whose association started
  last; late is also set if no association has started since reset).
* ``candidate`` = known and r.matched and not stale and Z > 0.
* ``inlier`` = candidate and the squared residual is at most
  ``INLIER_THRESH``.

The pose's late flag is the OR over its reads. A pose of a controller
whose LED count is 0 makes no read: its score beat reports 0 inliers, 0
stale rows and late 0, and it sends no residual beat.

The stamp holds four bits, so a pose exactly a multiple of 16 frames old
compares equal to the rows' stamps: its inliers are counted, it reports no
stale rows, and only its late flag shows its age.

Projection arithmetic (every step exact integer arithmetic; ``>>`` on a
signed value rounds toward minus infinity):

1. Camera coordinates: ``X = (R[0][0]*x + R[0][1]*y + R[0][2]*z + (tx << 14)) >> 14``,
   likewise Y with row 1 and ``ty``, Z with row 2 and ``tz``. They fit 22
   bits signed.
2. For Z > 0, let s be the index of Z's highest set bit (0 to 21) and m the
   16-bit normalized depth: ``Z >> (s - 15)`` for s >= 15, else
   ``Z << (15 - s)``. Let ``i = m[14:9]``, seed ``y0 = floor(2^23 / (129 + 2i))``,
   ``e = 2^32 - m*y0`` and ``y1 = (y0 * e) >> 31``. (``y1 / 2^16`` is the
   reciprocal of ``m / 2^15`` to about 14 bits.)
3. Normalized coordinates: ``xn = sat18((X * y1) >> (s + 2))`` and
   ``yn = sat18((Y * y1) >> (s + 2))``, signed Q3.14, ``sat18`` limiting to
   -131072 to 131071.
4. Projection: ``u = CX[c] + ((FX[c] * xn) >> 14)`` and
   ``v = CY[c] + ((FY[c] * yn) >> 14)``, signed, Q.4 pixels.
5. Residual: ``ru = u - mx`` and ``rv = v - my``, where ``mx`` and ``my``
   are the row's measured position (``px - vx`` and ``py - vy`` wrapped to
   15 bits, unsigned). The squared residual is ``sat(ru)^2 + sat(rv)^2``
   with ``sat`` limiting the magnitude to 4095.

Results and latency: a lane issues one model read every 4 cycles, so a
hypothesis of n LEDs takes ``4 * ceil(n / N)`` cycles of model reads, and
the next pose's reads follow without a gap when it is queued and the result
port has room. The result port counts its room four edges late: a pose
starts only while fewer than four poses are between their start and the
fourth edge after the presentation of their score beat, and a refinement
pass of n LEDs only while ``ceil(n / 5)`` of the 14 residual rows are free.
A started refinement pass holds ``ceil(n / 5)`` rows while earlier poses
take their lane results. From its own first result it holds one row for
each closed row of its inliers' entries (five, or fewer in its last row)
and ``ceil(m / 5)`` rows for the m LEDs that are undecided or are entries
of its open row. A row is free from the fourth edge after the presentation
of its residual beat, or after the outlier decision that freed it.

A pose taken at the edge at which another pose starts delays the next
start: the queue writes the taken pose before it reads the next head, so
the next pose starts no earlier than 8 cycles after that start, which is 4
cycles later than its reads allow when the starting pose makes one read a
lane. For poses that are not refinement passes, with ``dsp_result_ready``
high: the score beat of a pose of at most N LEDs (one read a lane) is
presented 21, 22 or 23 cycles after its start at one, two or three lanes,
so pose i + 4 of a stream of them starts 28 cycles after pose i at the
earliest. Once a burst of such poses has been taken, each starts 4 cycles
after the one before or 28 cycles after the fourth before, whichever is
later. From the first start that is 28 cycles after the fourth before,
every later start is too, so any four successive spacings add up to 28
cycles, which is 7 cycles a pose in a long burst at one to three lanes.
Which spacings repeat, such as 8, 8, 8 and 4 or 4, 4, 4 and 16, depends on
the burst's length and slot phase. From two reads a lane up, poses start
``4 * ceil(n / N)`` cycles apart.

Latencies are counted in ``clk`` edges. A model read is at the edge at
which the lane's model copy samples it, and an inlier decision at the edge
at which the result port takes the lane's result. A model LED's inlier
decision comes at most 20 cycles after its model read. The path around the
lanes has two fixed latencies:

.. list-table:: Fixed latencies of the pose path
   :header-rows: 1
   :widths: 40 45 15

   * - From
     - To
     - Cycles
   * - the edge that takes a pose, with the queue empty, every lane idle
       and room in the result port
     - lane 0's first model read, when the pose needs no wait for its slot
     - 7
   * - the last inlier decision of a pose
     - the edge that transfers its score beat, with ``dsp_result_ready``
       high, no other group on the port and no residual beat of the pose
       left to send
     - 4

A pose starts only in every fourth cycle, in step with the track-table
slots, so its first read comes 7 to 10 cycles after the pose is taken.
Lane j reads j cycles after lane 0.

The same holds for the first pose of a burst. The queue's write of a taken
pose goes ahead of its head read, so ``dsp_pose_ready`` is low in the cycle
after a pose is taken into an empty queue, and the second pose's write
cannot delay the first pose's head read. The first three poses of a burst
into an empty queue are taken at edges T, T + 3 and T + 4. Later takes are
free, because ready also falls in the cycle before each head read. No pose
starts later for these two cycles without ready: a second pose can start no
earlier than 4 cycles after the first, by which time it is in the queue
either way. A burst that is still being offered when the first pose starts
has a pose taken at that edge, so its second pose starts no earlier than 8
cycles after the first.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``dsp_result_valid``
     - out
     - 1
   * - ``dsp_result_ready``
     - in
     - 1
   * - ``dsp_result_data``
     - out
     - 256

A beat is transferred at a rising ``clk`` edge where valid and ready are
both high. ``dsp_result_valid`` and ``dsp_result_data`` come straight from
registers and hold while ready is low. A beat is presented at the edge at
which these registers take it, and transferred at a later edge. Records of
one group (a frame's observation beats, or a pose's residual beats and
score beat) are sent together, never interleaved with another group. Pose
groups leave in pose order. A camera's frames leave in frame order. The
order between observation groups of different cameras, and between
observation groups and pose groups, is free. Under back-pressure no record
is lost: the lanes wait between poses.

.. list-table:: Beat type 1, observations
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - 1
   * - ``[5:4]``
     - camera
   * - ``[21:6]``
     - frame number
   * - ``[22]``
     - last beat of the frame
   * - ``[25:23]``
     - entries in this beat, 0 to 6
   * - ``[26+37k+36:26+37k]``, k = 0 to 5
     - entry k: ``led_id [6:0]``, x ``[21:7]``, y ``[36:22]`` (measured, Q11.4)
   * - ``[255:248]``
     - 0

Unused entry fields are zero.

.. list-table:: Beat type 2, score (the last beat of a pose group)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - 2
   * - ``[5:4]``
     - camera
   * - ``[6]``
     - controller
   * - ``[22:7]``
     - frame number of the pose
   * - ``[38:23]``
     - tag
   * - ``[46:39]``
     - inlier count
   * - ``[54:47]``
     - stale count
   * - ``[55]``
     - late
   * - ``[56]``
     - refinement pass
   * - ``[255:57]``
     - 0

.. list-table:: Beat type 3, residuals (ahead of the score beat of a refinement pass)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - 3
   * - ``[19:4]``
     - tag
   * - ``[22:20]``
     - entries in this beat, 1 to 5
   * - ``[23+39k+38:23+39k]``, k = 0 to 4
     - entry k: ``led_id [6:0]``, ``ru [22:7]``, ``rv [38:23]``, signed,
       saturated to 16 bits
   * - ``[255:218]``
     - 0

Residual entries are those of the pose's inliers, in increasing LED index,
packed five to a beat. Unused entry fields are zero.

AXI4-Lite slave
---------------

12-bit byte addresses, 32-bit data, no PROT. The slave handles one access
at a time: it takes a write when both AW and W have been presented (in
either order or together) and a read on AR. If a complete write and a read
are waiting in the same cycle, the write goes first. A write honours
``s_axi_wstrb`` byte by byte; unmapped addresses read 0 and ignore writes,
with response OKAY. Address bits [1:0] are ignored. RW registers store
and read back only their defined fields; WO registers read 0. ``EVENTS``
clears only bits in strobed bytes, and ``MODEL_WRITE`` and ``BIST_CTRL``
act only when byte 0 is strobed. An access cut by a core reset answers
SLVERR (``2'b10``).
Every access passes to the core, which answers within a bounded time;
a write to ``MODEL_WRITE`` answers once the LED model writer has taken it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x43540100
     - constant
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] init_done, [1] bist_busy, [2] bist_done, [3] bist_fail,
       [5:4] projection lanes, [9:6] camera busy (a frame between its
       swap and the presentation of its last observation beat), [10]
       queue empty (no pose waits to start; started poses do not count);
       0x401 + 16 x lanes once the initialization pass has ended, when
       idle
   * - 0x008
     - ``EVENTS``
     - W1C
     - 0
     - [3:0] blob_overflow per camera, [7:4] track_full per camera,
       [8] bist_done
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [8:0], one bit for each ``EVENTS`` bit
   * - 0x010
     - ``GATE``
     - RW
     - 102400
     - [24:0] association gate, squared Q.4 units (102400 is 20 pixels)
   * - 0x014
     - ``INLIER_THRESH``
     - RW
     - 2304
     - [24:0] inlier bound, squared Q.4 units (2304 is 3 pixels)
   * - 0x018
     - ``ID_DECODE``
     - RW
     - 0x0404
     - [5:0] max_distance, [13:8] min_margin
   * - 0x01C
     - ``LED_COUNT``
     - RW
     - 0
     - [6:0] controller 0, [14:8] controller 1 (0 to 64; larger values
       read as written and count as 64)
   * - 0x020
     - ``MODEL_XY``
     - RW
     - 0
     - [11:0] x, [23:12] y of the next LED model write
   * - 0x024
     - ``MODEL_Z``
     - RW
     - 0
     - [11:0] z
   * - 0x028
     - ``MODEL_WRITE``
     - WO
     -
     - [6:0] LED index; the write stores ``MODEL_XY`` and ``MODEL_Z`` into
       that LED's word of every model copy, keeping its track references.
       The write has landed in every copy 16 ``clk`` cycles after
       ``s_axi_bvalid`` rises; a pose accepted later sees it
   * - 0x02C
     - ``BIST_CTRL``
     - WO
     -
     - [0] start; taken only while ``bist_mode`` is high
   * - 0x030
     - ``BIST_FAIL``
     - RO
     - 0
     - one bit a macro, in the order of the memory map
   * - 0x040 + 8c
     - ``FOCAL[c]``
     - RW
     - 0
     - [15:0] FX, [31:16] FY, Q12.4 pixels
   * - 0x044 + 8c
     - ``CENTRE[c]``
     - RW
     - 0
     - [14:0] CX, [30:16] CY, Q11.4 pixels
   * - 0x060 + 4c
     - ``FRAME[c]``
     - RO
     - 0
     - [15:0] number of the camera's last association, [16] one has
       started since reset
   * - 0x100 + 4L
     - ``CODE[L]``
     - RW
     - 0
     - blink code of LED L, L = 0 to 127

``irq`` is the OR of ``EVENTS & IRQ_ENABLE``, from a register on ``aclk``.
``bist_done`` and ``bist_fail`` follow ``STATUS`` bits 2 and 3 through
registers on ``aclk`` that ``aresetn`` does not reset. A core reset clears
them within 6 ``clk`` cycles of ``rst_n`` falling.

Register fields follow the core within the bounds below. A bound of n
cycles from an edge means that the field has changed at that edge or at
one of the n edges after it.

.. list-table:: Latencies seen in registers
   :header-rows: 1
   :widths: 45 40 15

   * - From
     - To
     - Cycles
   * - the edge that takes a blob that finds its fill bank full, with no
       end-of-frame record waiting ahead of it
     - ``EVENTS.blob_overflow[c]`` set
     - 3
   * - ``STATUS.bist_done`` rising
     - ``EVENTS.bist_done`` set
     - 1
   * - a change of ``EVENTS & IRQ_ENABLE``
     - ``irq`` follows
     - 3
   * - the edge that takes an end-of-frame record, with no end-of-frame
       record of another camera waiting ahead of it
     - ``STATUS`` camera busy 1 (it is 1 already while the record's own
       swap waits)
     - 2
   * - the presentation of a frame's last observation beat
     - ``STATUS`` camera busy 0, when the camera's next frame has not
       swapped
     - 2
   * - the presentation of a frame's last observation beat, when the
       camera's next frame has swapped
     - the next association starts (``FRAME[c]`` and the late flag follow
       it)
     - 3
   * - the edge that takes a pose
     - ``STATUS`` queue empty 0
     - 0
   * - a pose start, 2 cycles before lane 0's first model read of the pose
     - ``STATUS`` queue empty 1, when no other pose waits
     - 0

A next frame that swaps later starts its association 1 cycle after its
swap. ``EVENTS.track_full[c]`` is set before the first observation beat of
the frame whose new track found no free row is presented. A write to
``EVENTS`` or ``IRQ_ENABLE`` has acted on ``irq`` by the ``aclk`` edge at
which its response is presented. Every track-row write and LED model
reference update of a frame has landed before the frame's first
observation beat is presented, so every pose read from then on sees them.

Requests that meet
~~~~~~~~~~~~~~~~~~

* Track table: the projection lanes read in fixed slots (lane j in slot j of
  every four cycles); the association lane, its merging of decoded IDs and
  the result port's observation reads share the remaining slot, one camera
  step at a time, so they never meet. A projection read in the same cycle
  as an association write sees the old or the new row; the stamp tells the
  two apart.
* LED model copy: a ``MODEL_WRITE`` and a reference update from the ID
  decoder are applied one after the other, each as a read and write-back of
  the whole word, with the register write first when both arrive in the
  same cycle. Both updates land. The lane's own reads take their fixed
  cycle; a writer that needs it waits.
* Registers: a register write and a read of the same register by the core
  in the same cycle give the core the old value. A write during processing
  to ``GATE``, ``INLIER_THRESH``, ``ID_DECODE``, ``FOCAL``, ``CENTRE`` or
  ``CODE`` takes effect from the next cycle, and which rows of an
  association or a decode, or which LEDs of a hypothesis, see the new value
  is free. A pose takes ``LED_COUNT`` once, as it starts. In a decode, a
  ``LED_COUNT`` write acts like a ``CODE`` write.
* ``EVENTS``: an event in the same cycle as a write of 1 to its bit leaves
  the bit set.

Memory BIST
-----------

With ``bist_mode`` high, the memories' inputs come from the BIST
controller. A write of 1 to ``BIST_CTRL.start`` runs March C- with a solid
and a checkerboard background over every macro at once, in 5,120 operations
plus a short pipeline. ``STATUS.bist_busy`` is 1 meanwhile; then
``bist_done`` is 1 and ``BIST_FAIL`` gives a bit for each macro that read a
wrong word. A start written while a march runs is ignored, and the march
goes on to its own end and result. The memory contents are lost: a core
reset must follow before functional use. ``bist_mode`` is static: it
changes only while ``rst_n`` is low.

.. list-table:: Memory map (BIST_FAIL bit order)
   :header-rows: 1

   * - Bits
     - Macros
   * - 0 to 7
     - blob buffers, camera c bank b at bit 2c + b
   * - 8 to 11
     - track tables, cameras 0 to 3
   * - 12 to 15
     - histories, cameras 0 to 3
   * - 16
     - hypothesis queue
   * - 17 up
     - LED model copies, lanes 0 up

Scan
----

In ``scan_mode`` the chains shift on ``clk`` and ``aclk`` with ``scan_en``
high: ``scan_in[i]`` feeds chain i and ``scan_out[i]`` shows its last
register, ANDed with ``scan_mode``. Outside ``scan_mode``, ``scan_out`` is
0. Chain lengths and their order are in the scan pin map of the
integration notes.
