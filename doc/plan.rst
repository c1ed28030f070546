=======================
Ernakulam-KPD: the plan
=======================

Ernakulam-KPD finds difference-of-Gaussian keypoints in a luma image that arrives as
overlapping 64x64 tiles, and sends one 64-bit record for each keypoint. It is one flat block,
``kpd``, in IHP SG13G2. The core runs on ``clk`` at 127.5 MHz (7.843 ns) and the registers on
``pclk`` at 40 MHz. The parameter ``LANES`` (1 or 2, built at 2) sets the number of pixel
lanes. This document is the specification: the RTL, the reference model in ``model/`` and the
testbench in ``tb/`` follow it, and ``doc/interface.rst`` gives the ports and registers.

Data flow
=========

Pixels enter on the west edge, two per beat. The ingress packs four beats into a 64-bit word
and writes it into one of two tile buffers, while the tile scheduler reads the other buffer out
in raster order, one pixel pair per cycle. Column ``x`` of a tile goes to lane ``x mod LANES``.
Each lane keeps the last eight rows of its columns, forms the nine-pixel column of every new
pixel and runs five vertical filters on it. The horizontal filters need the vertical results of
the neighbouring columns, so the lanes exchange them every cycle. Adjacent Gaussians are
subtracted into four DoG layers, and the detector tests every pixel of layers 1 and 2 against
its 26 neighbours and two thresholds. The compactor puts the survivors into the candidate queue
in raster order, between a start-of-tile and an end-of-tile entry. The merger turns queue
entries into keypoint records, keeps the bottom band of each tile in the band store for the
tile below, drops the duplicates found there, and ends every frame with an end-of-frame record.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 8 52

   * - Unit
     - Module
     - Clock
     - Contents
   * - Ingress
     - ``kpd_pix_ingress``
     - clk
     - skid buffer, beat packing into words, word FIFO, framing checks
   * - Tile scheduler
     - ``kpd_tile_sched``
     - clk
     - two tile buffers, ping-pong control, geometry and octave count, credit, issue
   * - Lane (``LANES`` copies)
     - ``kpd_lane``
     - clk
     - ``kpd_row_hist``, five ``kpd_vfilt``, five ``kpd_hfilt``, ``kpd_dog`` with the DoG
       history, ``kpd_detect``
   * - Compactor
     - ``kpd_compact``
     - clk
     - 120-entry register FIFO, tile entries, credit return
   * - Candidate queue
     - ``kpd_cand_queue``
     - clk
     - FIFO on one 256x32 two-port macro, head prefetch
   * - Merger
     - ``kpd_merge``
     - clk
     - band store on the 512x32 two-port macro, one-cycle merge, record format
   * - Egress
     - ``kpd_kp_egress``
     - clk
     - skid buffer, frame and keypoint counters
   * - Registers
     - ``kpd_apb_regs``
     - pclk
     - APB slave, shadow configuration, snapshot registers, interrupt
   * - Configuration crossing
     - ``kpd_cfg_cdc``
     - both
     - commit and snapshot handshakes, staging copy of the configuration
   * - Wrappers
     - ``kpd_sram_sp512x64``, ``kpd_sram_dp256x32``, ``kpd_sram_dp512x32``,
       ``kpd_clock_gate``, ``kpd_sync``, ``kpd_reset_sync``
     -
     - kit macros and cells

Frames, octaves and tiles
=========================

A *frame* is one octave of one camera image. ``pix_tuser`` marks its first beat. A camera image
is sent as ``OCTAVES`` frames in a row, octave 0 (full size) first. The scheduler counts the
octave itself: the first frame after ``rst_n`` is octave 0, and the octave steps by one after the
last tile of every frame and returns to 0 after octave ``OCTAVES - 1``. An ``OCTAVES`` value of 0
is taken as 1.

Octave ``o`` of an image whose base size is ``WIDTH`` x ``HEIGHT`` pixels is
``W = WIDTH >> o`` pixels wide and ``H = HEIGHT >> o`` high. Software must keep ``W`` and ``H`` at
16 or more in every octave it configures.

A tile is a 48x48 core with an 8-pixel halo on every side. Tile ``(tx, ty)`` holds frame columns
``48 tx`` to ``48 tx + 63`` and rows ``48 ty`` to ``48 ty + 63``, so local ``(lx, ly)`` is frame
``(48 tx + lx, 48 ty + ly)``. Tiles arrive in raster order. Tile ``tx`` is the last of its row when
``48 tx + 64 >= W``, and tile row ``ty`` is the last row when ``48 ty + 64 >= H``. The ISP sends
whole tiles, padding beyond the frame as it likes. For the camera's 2,048 x 1,536 base image and
six octaves this gives 43 x 32, 21 x 16, 11 x 8, 5 x 4, 3 x 2 and 1 x 1 tiles, 1,827 in all.

A beat carries two pixels: ``pix_tdata[7:0]`` is the even column and ``pix_tdata[15:8]`` the odd
one. Beat ``b`` of a tile (0 to 2,047) holds row ``b / 32`` and columns ``2 (b mod 32)`` and
``2 (b mod 32) + 1``. ``pix_tlast`` marks beat 2,047 of every tile.

Framing is by count. The ingress counts beats and the scheduler counts tiles, and neither ever
re-aligns to the sideband bits. A beat whose ``pix_tlast`` differs from the count sets the sticky
flag ``TILE_ERR``, and a beat whose ``pix_tuser`` differs from "first beat of a frame" sets
``FRAME_ERR``. The beats are used as counted in both cases. ``TILE_ERR`` is set when the ingress
packs the offending beat, at the third ``clk`` edge after the beat is accepted unless the ingress
is full. ``FRAME_ERR`` is set when the scheduler starts to read out the tile that holds the beat,
which comes after the tile's last beat, and thousands of cycles later under back-pressure. A
snapshot taken before then misses the flag, and the next snapshot reports it. Software recovers
from a framing fault with ``rst_n``.

Ownership
---------

With nine-tap kernels a Gaussian is valid from local coordinate 4 to 59, and the 3x3x3 test
from 5 to 58, so the detector tests local rows and columns 5 to 58 of every tile. Neighbouring
tiles overlap by 16 pixels, and the merger makes each keypoint belong to exactly one tile.

* Columns: a tile reports local columns 8 to 55, widened to 5 when ``tx = 0`` and to 58 when
  the tile is the last of its row.
* Frame edge: a candidate is dropped when its frame ``x > W - 6`` or frame ``y > H - 6``,
  because the pixels beyond the frame are padding.
* Rows: a tile reports local rows 5 to 58. Rows 53 to 58 (the *bottom band*) are rows 5 to 10
  of the tile below. Unless the tile is in the last row, its bottom band goes to the band store
  instead of the output, and the tile below merges it with its own rows 5 to 10, dropping each
  band entry whose frame ``x``, ``y`` and layer equal a candidate's. Both tiles see the same
  pixels there, so in normal operation every band entry finds its duplicate. The band store
  keeps the order and the result free of any assumption about the ISP's padding.

Throughput
----------

A tile is 4,096 pixels, so two lanes take 2,048 cycles and one lane 4,096. The base image needs
1,827 tiles, or 3.74 million cycles, which is 112 million of the 127.5 million cycles in a second
at 30 images/s. That leaves 13.6%, so in steady state the pipeline adds no bubble at a tile or
frame boundary: with a continuous input, ``pix_tready`` stays high and a tile is accepted every
2,048 cycles. The testbench measures this as ``FIGURE tile_cycles`` (cycles per tile over the
sustained workload) and the locked goal bounds ``tile_cycles x LANES`` at 4,096.

Arithmetic
==========

Every pixel of a frame is filtered and tested with the configuration of its own frame, in every
pipeline stage.

Kernels
-------

There are five kernels, ``k = 0`` to 4. Each is symmetric with nine taps and is given by five
11-bit unsigned coefficients ``c[k][0]`` (centre) to ``c[k][4]`` (outermost pair). Software keeps
``c[k][0] + 2 (c[k][1] + c[k][2] + c[k][3] + c[k][4]) = 1024``. The hardware does not check this,
and saturates as below.

Vertical filter
---------------

For the pixel arriving at local ``(x, y)`` the lane holds ``p[0]`` to ``p[8]``, the pixels of
column ``x`` in rows ``y - 8`` to ``y``. Its vertical results are centred on row ``y - 4``::

    s[k] = c[k][0] p[4] + c[k][1] (p[3] + p[5]) + c[k][2] (p[2] + p[6])
         + c[k][3] (p[1] + p[7]) + c[k][4] (p[0] + p[8])
    v[k] = min(4095, (s[k] + 32) >> 6)

``v`` is 12 bits unsigned, 8.4 fixed point. It is valid when ``y >= 8``.

Horizontal filter
-----------------

For centre column ``x`` and the vertical results ``v[k]`` of columns ``x - 4`` to ``x + 4``
(``u[0]`` to ``u[8]``, same row)::

    t[k] = c[k][0] u[4] + c[k][1] (u[3] + u[5]) + c[k][2] (u[2] + u[6])
         + c[k][3] (u[1] + u[7]) + c[k][4] (u[0] + u[8])
    g[k] = min(4095, (t[k] + 512) >> 10)

``g[k]`` at local ``(x, y)`` is valid for ``x`` and ``y`` from 4 to 59.

DoG layers
----------

``d[i] = sat12(g[i + 1] - g[i])`` for ``i = 0`` to 3, where ``sat12`` clamps to -2,048 .. 2,047.

Detector
--------

For each local position ``(x, y)`` with ``x`` and ``y`` from 5 to 58 and each layer ``L`` in {1, 2},
let ``d = d[L](x, y)``. The position is a candidate when all three tests hold.

* Extremum: ``d`` is strictly greater than all 26 neighbours in layers ``L - 1``, ``L`` and
  ``L + 1`` at ``x - 1 .. x + 1``, ``y - 1 .. y + 1`` (a maximum, polarity 1), or strictly less
  than all of them (a minimum, polarity 0). Equal values never pass.
* Contrast: ``|d| > CONTRAST``.
* Edge ratio, with the second differences of layer ``L``::

      A = d(x+1, y) + d(x-1, y) - 2 d
      B = d(x, y+1) + d(x, y-1) - 2 d
      C = d(x+1, y+1) - d(x+1, y-1) - d(x-1, y+1) + d(x-1, y-1)
      det16 = 16 A B - C C
      pass when det16 > 0 and 256 (A + B)^2 < EDGE_LIMIT x det16

  ``EDGE_LIMIT`` is ``(r + 1)^2 / r`` in 8.4 fixed point; the reset value 194 is ``r = 10``.
  The products are exact (``A`` and ``B`` need 15 bits, ``det16`` 33 bits and the right side
  45 bits, all signed).

The four positions tested in one cycle with two lanes (two columns, two layers) are mutual
neighbours, and so are the two layers at one position with one lane. With strict comparisons at
most one of them is a maximum and one a minimum, so one issue slot yields at most two
candidates.

Pipeline and flow control
=========================

Issue and lanes
---------------

The scheduler issues one *slot* per cycle: a pixel pair (``x`` even, ``x + 1``) with two lanes,
one pixel with one lane. A slot carries a valid bit, the start-of-tile and end-of-tile markers,
the frame-start marker and the commit bit (below). The lane pipeline never stalls. It carries
these bits alongside the data, every stage has a fixed latency, and a slot reaches the
compactor exactly ``D`` cycles after its issue, where ``D`` is the issue-to-compactor depth.
For a slot holding pixel ``(x, y)`` the detector tests position ``(x - 5, y - 5)``, one column
and one row behind the last Gaussian it needs. The positions that the detector tests when a slot arrives
are fixed by the pipeline, and the candidates of a tile reach the compactor after that tile's
start-of-tile slot and no later than its end-of-tile slot.

The row history of a lane holds one 32-bit word per lane column in each of two macros (four rows
of 8 bits a word). A column's word is read when the column's new pixel arrives and written back
a fixed number of cycles later, under 32. The next read of that word is a full row later (32
cycles with two lanes, 64 with one), so a word is never read and written in the same cycle. The
DoG history (three macros a lane, 96 bits: two rows of four 12-bit layers) works the same way.

Compactor and credit
--------------------

The compactor receives, per slot, at most two candidates and at most one tile entry, and writes
them into a register FIFO of 120 entries in this order: a start-of-tile entry, then the
candidates in raster order (lane 0 before lane 1, layer 1 before layer 2), then an end-of-tile
entry. It moves one entry a cycle from its FIFO into the candidate queue while the queue has room.

The scheduler keeps a credit count ``C``, 120 after reset. A slot costs
``k = 2 + sot + eot`` (``sot`` and ``eot`` are its tile markers) and is issued only when
``C >= k``, which then drops by ``k``. When the slot reaches the compactor and writes ``n``
entries, ``k - n`` comes back, and each entry that leaves the FIFO returns one more. The returns
reach the count ``R - D`` cycles after the compactor, where ``R`` is the round trip from issue
back into the count. The delay only holds issue back, so the FIFO never overflows. At full rate
``2 R + 2`` credits are out, so sparse tiles never wait as long as the FIFO holds fewer than
``118 - 2 R`` entries.

.. list-table:: Pipeline depths (``LANES`` = 1 or 2)
   :header-rows: 1
   :widths: 50 15 35

   * - Path
     - Cycles
     - Note
   * - issue decision to the lane inputs
     - 1
     - registered at the lane
   * - lane, slot in to result out
     - 21
     - row history 4, vertical filters 3, exchange 2, horizontal filters 4, DoG 1, exchange 2,
       detector 5
   * - lane result to the compactor input
     - 1
     -
   * - ``D``, issue to compactor
     - 23
     -
   * - ``R``, issue to the credit back in the count
     - 27
     - two registers on the way back across the die

With ``R`` = 27 the FIFO may hold up to 63 entries before a sparse tile waits, and one tile
contributes at most two entries a slot. The tile fields of a start-of-tile entry reach the
compactor through a side FIFO, and they may be formed some cycles after the tile's first slot,
because a commit taken at that slot changes the geometry they depend on.

Candidate queue and merger
--------------------------

The candidate queue is a 256-entry FIFO on a two-port macro. It prefetches its head into
registers so that the merger can take one entry a cycle. The merger stalls on ``kp_tready``
through the egress skid buffer, and the queue absorbs the stall. When the queue is full the
compactor stops moving entries, the credit runs out and the scheduler stops issuing. Dense
tiles therefore back-pressure the filters, and no candidate is ever lost.

Entry formats
=============

.. list-table:: Queue entry, candidate (bit 31 = 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - 0
   * - 30:25
     - local x (5 to 58)
   * - 24:19
     - local y (5 to 58)
   * - 18
     - layer: 0 for DoG layer 1, 1 for layer 2
   * - 17
     - polarity: 1 for a maximum, 0 for a minimum
   * - 16:12
     - 0
   * - 11:0
     - DoG value, two's complement

.. list-table:: Queue entry, tile (bit 31 = 1)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - 1
   * - 30
     - 0 for start of tile, 1 for end of tile
   * - 29:23
     - tile x
   * - 22:16
     - tile y
   * - 15
     - last tile of its row
   * - 14
     - last tile row
   * - 13
     - first tile of the frame
   * - 12
     - commit: this frame takes the pending configuration
   * - 11:9
     - octave
   * - 8:0
     - 0

Start-of-tile and end-of-tile entries of one tile carry the same fields.

.. list-table:: Band entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:30
     - 0
   * - 29
     - tile-row parity: bit 0 of the tile row that wrote the entry
   * - 28:17
     - frame x
   * - 16:14
     - band row, local row minus 53 (0 to 5)
   * - 13
     - layer: 0 for layer 1, 1 for layer 2
   * - 12
     - polarity
   * - 11:0
     - DoG value

.. list-table:: Keypoint record (``kp_tdata``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - record type: 0 for a keypoint, 1 for end of frame
   * - 62:60
     - octave
   * - 59:48
     - frame y (0 in an end-of-frame record)
   * - 47:36
     - frame x (0 in an end-of-frame record)
   * - 35:34
     - layer, 1 or 2 (0 in an end-of-frame record)
   * - 33
     - polarity (0 in an end-of-frame record)
   * - 32:12
     - 0
   * - 11:0
     - DoG value (0 in an end-of-frame record)

``kp_tlast`` is 1 exactly on end-of-frame records.

Merge
=====

The merger holds the current tile (from its start-of-tile entry) and the heads of the candidate
queue (``Q``) and the band store (``B``). For the current tile at ``(tx, ty)`` the owned columns
run from ``lo = 48 tx + (tx = 0 ? 5 : 8)`` to ``hi = 48 tx + (last in row ? 58 : 55)``. A band
entry *belongs* to the current tile when ``ty > 0``, its parity equals bit 0 of ``ty - 1``, and
``lo <= x <= hi``. It is *stale* when ``ty > 0``, its parity equals bit 0 of ``ty - 1`` and
``x < lo``. Band entries of parity ``ty`` bit 0 were written by the current tile row and wait
for the next one. The keys compared are ``(y, x, layer)``, where a band entry's ``y`` is
``48 ty + 5 + band row``.

In each cycle the merger takes exactly one of these steps, the first that applies, and only when
``Q`` is present. A step that emits a record waits while the egress buffer is full.

1. ``Q`` is a start-of-tile entry: load the tile. If it is the first tile of a frame, empty the
   band store. If its commit bit is set, load the merger's configuration from the staging copy
   and finish the commit. Pop ``Q``.
2. ``B`` is stale: pop ``B``.
3. ``Q`` is a candidate that the tile does not own (column outside ``lo .. hi``) or that lies
   beyond the frame edge: pop ``Q``.
4. ``Q`` is an owned candidate and ``B`` belongs with a smaller key: emit ``B``, pop ``B``.
5. ``Q`` is an owned candidate and ``B`` belongs with an equal key: emit ``Q``, pop both.
6. ``Q`` is an owned candidate in rows 53 to 58 and the tile is not in the last row: write it
   to the band store with parity ``ty`` bit 0, pop ``Q``. If the band store is full, the entry
   is dropped and ``BAND_OVF`` is set. The tile below then reports the keypoint itself.
7. ``Q`` is an owned candidate: emit it, pop ``Q``.
8. ``Q`` is an end-of-tile entry and ``B`` belongs: emit ``B``, pop ``B``.
9. ``Q`` is an end-of-tile entry: if the tile is the last of its frame, emit an end-of-frame
   record. Pop ``Q``.

The decision is made in one cycle on heads held in registers. The band store is a FIFO of 512
entries in the 512x32 two-port macro, read ahead into its head register. Its write and read
never address the same word in one cycle, because the head is read only from words written in
earlier cycles.

Configuration
=============

Software writes shadow registers on ``pclk`` and then asks for a commit. The core applies a
commit at the start of a frame of octave 0, in every unit at that frame, and each unit changes
its settings exactly at the frame boundary as it passes.

.. list-table:: Which unit uses which setting
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Settings
   * - Scheduler
     - ``WIDTH``, ``HEIGHT``, ``OCTAVES``
   * - Vertical and horizontal filters
     - the kernels
   * - Detector
     - ``CONTRAST``, ``EDGE_LIMIT``
   * - Merger
     - ``WIDTH``, ``HEIGHT``

Commit
------

1. A write of 1 to ``CTRL.COMMIT`` while ``COMMIT_BUSY`` is 0 sets the request flag in
   ``pclk``. From then until the commit is done, ``COMMIT_BUSY`` reads 1, and shadow writes and
   further commits are refused with ``PSLVERR``.
2. The request crosses into ``clk`` through a two-flop synchronizer. The scheduler alone decides,
   when it starts a frame of octave 0 (it issues the first slot of the frame's first tile),
   whether the synchronized request is set while the core's busy level and acknowledge are both
   0. If so the frame *takes* the commit: the staging copy in ``clk`` loads the shadow registers
   in that cycle, the scheduler loads its own settings from it, the core's busy level is set,
   and the slot carries the commit bit.
3. The commit bit travels with the frame-start slot through the lanes and the compactor into the
   first start-of-tile entry of the frame. Each unit loads its own copy from the staging copy
   when the bit reaches it, stage by stage in pipelined units.
4. The merger loads at step 1 of the merge. The core then clears its busy level and raises its
   acknowledge. The acknowledge crosses into ``pclk``, where it clears the request, and
   ``COMMIT_DONE`` in ``IRQ_STATUS`` follows as "Done interrupts" gives for each release. The core
   drops its acknowledge once it sees the request low.

Frames that start without the request stay on their settings, whatever the state of the
handshake, so a commit that arrives while frames are in flight is taken by the next octave-0
frame that the scheduler starts, and by all units at that frame.

The synchronizers that carry the core's acknowledge and busy level into ``pclk`` reset to 1,
so that after ``presetn`` alone ``COMMIT_BUSY`` stays 1 until the core shows that it is idle.

Snapshot
--------

Status crosses the other way by a snapshot. A write of 1 to ``CTRL.SNAPSHOT`` while
``SNAP_BUSY`` is 0 sets the snapshot request. The core copies its frame and keypoint counters
and its sticky flags into a held snapshot register in one cycle, clears the sticky flags (a flag
set in that same cycle stays set for the next snapshot), and raises its acknowledge. ``pclk``
copies the held register into ``SNAP_FRAMES``, ``SNAP_KEYPOINTS`` and ``SNAP_FLAGS`` when it sees
the acknowledge, and clears the request. ``SNAP_DONE`` follows as "Done interrupts" gives for
each release. The snapshot registers change only at that copy, so a read during a snapshot
returns the previous snapshot whole. The acknowledge synchronizer in ``pclk`` resets to 1, as
for the commit.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both assert
asynchronously and release through ``kpd_reset_sync`` on the second edge of their own clock.
Each must stay asserted for at least 100 ns, which is four ``pclk`` periods and covers the
longest handshake that a reset must settle: a synchronizer of the other domain still passing
the old level (two periods of that clock) and the first edge that samples the new one.

``rst_n`` alone
  Every ``clk`` register with a reset returns to it: pipeline valid bits, tile buffer states,
  queue and band store pointers, credit, counters and sticky flags, the commit and snapshot
  handshake levels, and the staging and active configuration copies, which all return to the
  reset values together. Pixels and records in flight are lost. ``kp_tvalid`` is 0 from the
  assertion, and ``pix_tready`` until the edge that ``doc/interface.rst`` gives under "Pixel
  stream". The next beat accepted is beat 0 of tile (0, 0) of an octave-0 frame. A commit
  request still pending in ``pclk`` is taken by the first octave-0 frame after the reset (a
  commit that was already applied before the reset is then applied again, with the same
  values). A snapshot request still pending is answered with the counters as they are after
  the reset.

``presetn`` alone
  The request flags, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the APB response registers reset. The
  shadow registers and the snapshot registers have no reset and keep their values. A commit
  that the core has already taken completes in the core and is not reported. A commit that it
  has not taken is withdrawn, but the core still sees the request for a while: the cleared
  level has to pass the two synchronizer flops into ``clk`` and the scheduler's two request
  flops. A frame start up to the fourth ``clk`` edge after the assertion can therefore still
  take it, and the staging copy then loads at the fifth edge, four to five ``clk`` periods
  (31 to 39 ns) after the assertion. Such a commit completes like one taken before the reset,
  unreported. Shadow writes and commits are refused until the core shows it is idle.
  ``apb_pready`` is 0 from the assertion until two ``pclk`` edges after release.

Both together
  Each domain behaves as above. The shadow registers are left as they were, and the active
  configuration returns to the reset values.

.. list-table:: Reset values of the configuration (active and staging copies)
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Value
   * - ``WIDTH``, ``HEIGHT``
     - 2,048, 1,536
   * - ``OCTAVES``
     - 6
   * - ``CONTRAST``
     - 8
   * - ``EDGE_LIMIT``
     - 194
   * - kernel 0 (sigma 1.0)
     - 408, 248, 55, 5, 0
   * - kernel 1 (sigma 1.26)
     - 324, 237, 92, 19, 2
   * - kernel 2 (sigma 1.59)
     - 256, 212, 117, 44, 11
   * - kernel 3 (sigma 2.0)
     - 210, 184, 127, 68, 28
   * - kernel 4 (sigma 2.52)
     - 172, 162, 128, 86, 50

Modes
=====

In ``func`` both scan inputs are 0. In ``shift`` ``scan_en`` and ``scan_mode`` are 1 and the
tester drives both clock ports at 20 MHz. ``scan_en`` holds every clock gate open through its
test enable and forces the memory enables of all macros low, and ``scan_mode`` takes the reset
synchronizers out of the path of the reset pins. There are no clock multiplexers. The scan ports
stand in the RTL from the start with ``scan_out`` tied low, and the layout stitches the chains.

Floorplan
=========

The block is a rectangle, wider than tall, with the 14 macros in four rows along the north and
south edges and the logic in the centre band between them. The macro rows fix the width. The
height follows from the first synthesis (run r01 in ``runs/``): 1.822 mm2 of cells and
1.510 mm2 of macros, at a starting utilization of 62% of the core less the keep-out, give a
core of 2,761 x 1,992 um (die 2,776 x 2,007 um, a ratio of 1.38). Utilization here is always
cell plus macro area over the core area less the keep-out.

.. list-table:: Macro rows, north to south
   :header-rows: 1
   :widths: 12 12 76

   * - Row
     - Orientation
     - Macros, west to east
   * - N1
     - R0
     - lane 0 DoG history ``u_hist0`` to ``u_hist2``
   * - N2
     - R0
     - lane 0 row history ``u_bank0``, ``u_bank1``, then the candidate queue
   * - centre
     - R0 and MX
     - the two tile buffers face each other at the west end, with the ingress, the scheduler
       and the pixel pins between them
   * - S2
     - MX
     - lane 1 row history ``u_bank0``, ``u_bank1``, then the band store
   * - S1
     - MX
     - lane 1 DoG history ``u_hist0`` to ``u_hist2``

A macro's signal pins lie along one long edge on Metal2, so every macro is placed R0 (pins
south) or MX (pins north), with its pins towards the logic, and is never turned. Metal5 runs
horizontally and is free over the macros, so east-west nets cross them there. North-south nets
pass through the gaps at the east ends of the rows, under which the DoG and detector logic of
each lane sits. The register file and the APB, scan and clock pins are in the south-east gap.
The 350 x 350 um keep-out at the north-east corner, for the chip's process and temperature
monitor, blocks placement, routing and the power grid on every layer.

The channels between the outer and inner rows (100 um) hold only the registers at the outer
macros' pins and their buffers. Every macro read is captured by a register at the macro's pin
edge with no logic between DOUT and that register.

Pins: ``pix_*`` on the west edge between the tile buffers, ``kp_*`` on the east edge in the
middle, everything else on the south edge east of row S1. Signals route on Metal1 to Metal5. The
power grid has Metal1 rails, Metal5 straps across each macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on VDD), vertical TopMetal1 straps and horizontal
TopMetal2 straps. The TopMetal2 straps are the block's supply pins, where the chip connects.

Clocks
======

The ``clk`` tree starts at the south edge, with leaf clusters of at most eight sinks (the
kit's fanout limit). All 14 macros hang on an early branch, about 0.8 ns ahead of the registers
at the slow corner. The macros need about 1.0 ns of hold on DIN and ADDR at the slow corner and
0.4 ns at the fast one, against a register clock-to-Q of 0.37 ns, so the macro clock is made
early instead of padding some 600 input pins with hold buffers. The same advance adds to every
read budget. The registers at the ports stay within 300 ps of the mean arrival. ``pclk`` has a
tree of its own over the register file. Clock gates (``kpd_clock_gate``) hold groups of lane
datapath registers by their valid bits.

Timing budgets
==============

Budgets at the slow corner with 5% OCV and the setup uncertainty of each clock. Port delays
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - 512-word macro read to its register
     - 7.843 - 0.25 - 1.05 x (6.42 to 6.56) = 0.85 to 0.70 ns for wire, setup (about 0.3 ns)
       and skew, plus the early macro clock (about 0.8 ns)
   * - 256-word macro read to its register
     - 7.843 - 0.25 - 1.05 x 5.25 = 2.08 ns, plus the early macro clock
   * - register to macro DIN or ADDR, hold
     - about 1.0 ns at slow and 0.4 ns at fast, covered by the early macro clock
   * - ``pix_*`` input to its first register
     - 7.843 - 3.1 - 0.25 = 4.49 ns
   * - last register to ``kp_*`` output
     - 7.843 - 3.5 - 0.25 = 4.09 ns
   * - APB input or output
     - 25 - 11 - 0.8 = 13.2 ns. A pin-to-pin path would have 2.2 ns, so ``apb_prdata`` and
       ``apb_pready`` come from registers
   * - register to register across the die
     - about 1.5 mm of buffered wire a cycle, so a net longer than about 1 mm gets a pipeline
       register in the RTL (the lane exchange, the credit return, the configuration bus)
   * - clk to pclk crossings
     - bounded at one ``clk`` period with ``set_max_delay -ignore_clock_latency`` and no hold
       check, because each ends in a synchronizer or in data that one qualifies

Hold is checked at the slow and fast corners with 50 ps of uncertainty, and hold buffers stay
under 2% of the cell area.

Scan
====

Every flip-flop becomes a muxed-D scan flop (``sg13g2_sdfrbp_1``) after the floorplan. There are
16 chains, stitched by location after the first global placement: chains 0 to 14 hold the
``clk`` flops and chain 15 the ``pclk`` flops, so no chain crosses clocks and no lockup latch is
needed. No chain ends on a synchronizer's first stage. ``scan_en`` is buffered as a tree. The
macros are not scanned.

Late kit update
===============

After the first sign-off, the kit bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
and ``sg13g2_nor4_2``, and raises unit wire capacitance by 12% on Metal1 to Metal5 and by 8% on
the top metals. The frozen design therefore keeps setup margin on its long macro-to-macro nets,
room in the rows for upsizing and for splitting four-input gates, and no hold fix that depends
on delay cells. The update is applied by script to a run-time copy of the kit and closed as an
ECO on the frozen database, with macros, pins and outline unchanged.

The outline is that of the RTL freeze. The 62% starting utilization of the first synthesis gave
a die of 2,776 x 2,011 um, and the specification now bounds the die area at 5,600,000 um2 as a
goal, which the frozen block (5,583,070 um2) and the ECO, with the same outline, both meet.

``eco/kit_update.py`` writes the updated kit under ``build/eco/platform`` from the installed
platform: the banned cells join ``DONT_USE_CELLS``, and the unit capacitance is scaled in the
technology LEF (``CPERSQDIST`` and ``EDGECAPACITANCE``), in the layer RC that placement, repair
and the clock tree estimate with, and in the extraction rules of the flow and of every sign-off
corner (the coupling and fringe columns). Via and wire resistance stay as they are.
``eco/check_kit_update.py`` compares the copy with the kit and fails unless exactly those
factors and those cells changed.

The ECO (``eco/eco.tcl``) works in stages on the routed database and saves a database after
each:

* cells: each ``sg13g2_inv_1`` and ``sg13g2_buf_1`` becomes ``sg13g2_inv_2`` or ``sg13g2_buf_2`` in
  place. Each ``sg13g2_nand4_1`` becomes an ``sg13g2_and3_1`` into an ``sg13g2_nand2_1``, and each
  ``sg13g2_nor4_1`` or ``sg13g2_nor4_2`` an ``sg13g2_or3_1`` into an ``sg13g2_nor2_1`` or
  ``sg13g2_nor2_2``, with the input of least setup slack on the short way. The changed cells are
  legalized with every other cell locked, and their nets are routed again.
* repair: slew, capacitance and fanout repair, then setup and hold repair only where an end
  misses its margin, without moving other cells. Hold is fixed with buffers
  (``sg13g2_buf_2`` and up), because every delay gate is banned, and the hold buffers must stay
  under 2% of the cell area.
* route: detailed routing of the cleared nets, filler cells, and extracted timing on the
  updated rules.

Every stage records its count of banned cells, setup, hold, slew, capacitance, fanout, router
and antenna violations, and the GDS is streamed with the same fill and merge as the frozen
block's. The ECO has its own sign-off configuration, ``signoff/kpd_eco.toml``, with the same
limits, the updated parasitics at every corner, and a frozen start that keeps the ports, pins,
pin order, outline and clock tree.

Spare cells and decap
=====================

Release 1.1 adds spare cells and decoupling capacitance to the ECO layout, in its base layers,
before they are fixed for the chip. A late functional fix can then be made in the metal layers
alone, with spares taking the new logic. The stage (``eco/spares.tcl``, ``make spares``) starts
from the routed ECO database, which it only reads, and keeps every existing cell, macro, pin,
clock-tree cell and supply strap where it is.

Spare mix
---------

Late fixes in a block like this one are small and local: a wrong condition in the scheduler's,
merger's or compactor's control (a state bit's next-state term, an enable, a count compare),
an APB register field that decodes or resets wrongly, a bit of a lane's datapath, or one extra
register stage on a path that turns out too long. A cluster holds what one such fix needs:

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - For
   * - ``sg13g2_sdfrbp_1``
     - 1
     - an extra register stage or state bit (the design's own scan flop)
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 2, 1
     - polarity fixes, inverter pairs, a local driver
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1, 1
     - a buffer on a rerouted or longer net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 2
     - control terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1, 1
     - a gated enable or a clear inside a term
   * - ``sg13g2_xnor2_1``
     - 1
     - a datapath bit or a compare (an XOR with an inverter)
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold of a register
   * - ``sg13g2_tielo``
     - 4
     - the cluster's ties

Inverters and buffers are taken at the drives that the updated kit still allows, and no cell
of the mix is banned. A fix wider than one cluster draws on its neighbours, which stand 210 to
245 um apart.

Cluster pitch and count
-----------------------

Every logic cell must lie within 150 um of a cluster's centre. We plan the clusters on a
staggered grid of radius 140 um, which leaves 10 um for the spread of a cluster's own cells:
rows of points 1.5 radii (210 um) apart, each row shifted by half of its pitch of
sqrt(3) radii (242.5 um). Each point then covers 50,922 um2. The rows of the floorplan, with
the macros, their halos and the keep-out excluded, hold 3.812 mm2 of sites, which a solid area
would cover with 75 clusters.

The rows are not one area, though. They form the centre band, the four channels between the
macro rows (61 to 100 um high) and the gaps at the rows' east ends, and a band narrower than
the grid's row spacing needs its own line of clusters. ``eco/plan_spares.py`` therefore moves
each of the 143 grid points to the nearest row, drops each point whose logic cells all lie
within the radius of another point (25), and puts each cluster's cells into the free sites
(the ECO layout's fill) where they pack tightest within 30 um of the point. It then adds a
cluster at the farthest logic cell until every one is within 148 um of a placed centre
(9 added). This gives 121 clusters of 18 cells, 2,178 cells in all. A cluster's centre is that
of its gates and ties, which lie within 35 um of it. Its flop stands beside a clock leaf, as
below.

A cluster covers 226.8 um2 (197.7 um2 of spares and 29.0 um2 of ties), so the spares take
27,443 um2, or 1.15% of the cell area. The count is set by the reach and the mix by one fix, and
about 1% is the usual share at which a block's late fixes find spares near them without the
clusters crowding the rows. Since 38% of the core's sites were free, the cost is the leakage
and the short tie nets, not area.

Ties, clocks and scan
---------------------

Every spare input except a flop's clock is tied low. Each cluster has tie cells of its own, and
each ``sg13g2_tielo`` holds at most eight inputs (the kit's fanout limit), so a cluster of 28
tied inputs needs four. Ties are shared only within a cluster, because a metal change in one
cluster must never move another cluster's tie. Spare outputs stay open. Spares and ties are
``dont_touch`` in the database, so that a later repair step does not remove or resize them.

Each spare flop is clocked from the start. The sign-off requires every register to be clocked
in every mode, and a flop clocked in the base layers needs no clock-tree change for most fixes.
Its ``CLK`` joins a leaf of ``clk`` or ``pclk`` that drives fewer than eight registers (the
fanout limit), no macro, and only registers with 0.15 ns of hold and 1.0 ns of setup to spare.
Of those leaves, the stage takes the one nearest to the cluster's centre and moves the flop
beside it, so that the new clock wire is short (41 um at most). A first try that left the flops
in their clusters and ran the clock to them instead joined leaves up to 246 um away, and the
long wires slowed their leaves enough to take hold at the slow corner from 0.17 to 0.04 ns.
Another joined leaves of the macros' early branch, which put spare flops 0.8 ns ahead of the
registers. ``RESET_B``, ``D``, ``SCD`` and ``SCE`` are tied low, so the flop holds 0. The 121
spare flops are sinks of the 1.1 clock tree, and the 1.1 sign-off includes them in its skew and
slew.

The stage takes every load with a clock pin for a register, so 14 flops joined leaves that
clock a single clock gate and run 0.5 to 0.85 ns ahead of the registers. These flops time no
path, and the metal-only procedure moves a flop's clock to a leaf of registers alone before it
uses it (runs/r11).

Where the leaves near a cluster are full, its flop stands farther off: the median is 62 um from
the cluster's centre, the largest 283 um, and the farthest logic cell lies 345 um from a spare
flop. A fix that needs a register there takes a longer wire.

A metal-only change that uses a spare flop moves ``D`` to the new logic and ``RESET_B`` from the
tie to the reset net of the register that the new flop works beside, if that net drives fewer
than eight loads. If the fix needs the other clock, ``CLK`` moves to the nearest leaf of that
clock with room. That changes the load of two leaf buffers by one pin and a short wire each, a
few picoseconds of skew, and the change is timed again in its own sign-off.

Spare flops stay off the scan chains, with ``SCE`` and ``SCD`` tied low, so the chains keep
their length and order and the test patterns stay valid. A spare flop taken into a fix is not
scanned: its logic is tested only through the functional paths around it, until a later
base-layer revision stitches it into a chain.

Decap
-----

At the ECO's signed-off power of 252.2 mW (run r10), the workload draws
P / (V f) = 1.649 nC from the 1.2 V supply each 127.5 MHz cycle, which is the charge of a
switched capacitance of P / (V\ :sup:`2` f) = 1.374 nF. ``make decap_capacitance`` gives the
kit's decap cells between VDD and VSS at 1.2 V with the typical models: ``sg13g2_decap_8`` has
35.46 fF in 12.70 um2 (2.79 fF/um2), ``sg13g2_decap_4`` 17.92 fF in 7.26 um2.

The free sites left after the spares take about 0.81 mm2 of decap, or 2.22 nF, which is 1.6
times the switched capacitance. If one cycle's charge came from the decap alone, the supply
would sag by C\ :sub:`sw` / (C\ :sub:`sw` + C\ :sub:`decap`), about 38%. That is only a bound,
since the grid and package supply most of the charge within the cycle and the idle logic adds
its own capacitance, but it shows that the decap is far from oversized. We therefore put a decap
cell into every gap that takes one, widest first. ``insert_decap`` places them in the order of
the static drop that ``analyze_power_grid`` finds, and its target (3,000 pF) is more than the
gaps hold. The decap leaks 0.4 to 0.8 nW a cell at the typical corner (Liberty), some 50 uW in all.

Fill of what remains uses the widest fill cells first: ``sg13g2_fill_8``, ``sg13g2_fill_4``,
``sg13g2_fill_2`` and ``sg13g2_fill_1``. The kit has every view of ``fill_4`` and ``fill_8``
(LEF, GDS, CDL, Liberty and Verilog), but since decap takes every gap of four sites or more, only
gaps of one to three sites remain. The 1.0 layout carried some 304,000 filler cells, and 1.1
carries about 72,000 decap and 59,000 filler cells.

Decap cells added after routing can break Metal1 spacing against wires that already run over
the free sites. The stage inserts them ahead of its detailed routing, which then routes the new
tie and clock nets and mends any wire that a decap cell now breaks. A DRC run with the kit's
extra rules settles whether rule M1.b stays clean (``runs/``).

The order of the stage is: fill out, spares placed and tied, decap, routing of the new nets, fill
of what remains, extracted timing. A database is saved after each step.

Clock gating (release 2.0)
==========================

Release 2.0 is the same block with clock gates on its quiet registers, laid out anew on the
updated kit as a drop-in for 1.1. Its target is the workload's power, at most 225 mW against
1.1's 253.1 mW, with every limit of 1.1 kept, at least +0.25 ns of setup slack at the slow corner,
and no more cell area than 1.1.

Where the power goes
--------------------

In 1.1, flip-flops draw 112.7 mW, the SRAMs 74.3 mW and the clock tree 37.2 mW of the 253.1 mW
(the sign-off's power check of 1.1, split by ``make power_groups``, runs/r14). A register that
holds its value still draws nearly all of its power at its clock pin, about 5.0 uW at 127.5 MHz.
7,921 registers were clocked on every cycle while their output toggled on fewer than 2% of the
cycles, which cost 39.8 mW. Most of them are written under an enable in the RTL, so synthesis
can put a clock gate on that enable:

.. list-table::
   :header-rows: 1
   :widths: 34 34 10 14

   * - Registers
     - Enable in the RTL
     - Bits
     - Gate open (workload)
   * - Compactor FIFO, 120 rows of 32 bits
     - the row's write (``bank_write`` and ``bank_row``)
     - 3,840
     - under 0.1%
   * - Filter coefficients, ten filters a lane
     - ``coefficient_load``, as a commit passes the filter
     - 1,100
     - under 0.1%
   * - Configuration staging copy and held snapshot
     - ``commit_take`` (the scheduler takes a commit at a frame start of octave 0) and
       ``snapshot_take``
     - 392
     - under 0.1%
   * - Shadow registers (``pclk``)
     - the APB write of each register
     - 322
     - under 0.1% of ``pclk`` cycles
   * - Ingress FIFO, pack, skid and beat registers
     - the beat's write
     - 385
     - 0% to 100%
   * - Candidate queue, merger, scheduler, egress and the rest
     - their loads
     - 655
     - 0% to 100% (mean 26%)

The duty is the gate's output toggles against its clock's, from the sign-off's activity of the
workload on the 2.0 netlist (``scripts/power_groups.py --gates``). On this workload
``pix_tvalid`` is high on 90.3% of the cycles and ``kp_tready`` on all but 0.002%, so the
ingress and egress gates are open most of the time. A stream with more stalls or back-pressure
would close them more often and save a little more. The ``pclk`` snapshot registers
(``SNAP_*``, loaded on ``snapshot_load``) keep their multiplexers, and so do the staged copies
of kernel, contrast and edge limit in each lane (596 flops, 3.3 mW), which reload on every cycle
in the RTL, so that only an RTL change could gate them. The target is met without them, so
``rtl/`` stays as it is.

Which groups get a gate
-----------------------

Synthesis turns every register enable that at least 8 bits share into a gate
(``sg13g2_slgcp_1``), at most 8 bits behind one gate, and leaves alone the registers behind the
RTL's own gates (``flow/gated/config.mk``). On the workload an inferred gate draws 2.0 uW and a
quiet register on a free clock 5.0 uW (run ``gated-p1`` of r14), so a gate over n bits that is
open for a share d of the cycles saves about 5.0 n (1 - d) - 2.0 uW. That pays from
n (1 - d) = 0.4, which is a single bit open under 60% of the cycles. In area the gate
(30.8 um2) replaces the hold multiplexer of every bit (``sg13g2_mux2_1``, 18.1 um2), so it pays
from two bits. We still ask for 8 bits a set, because each gate drives its registers directly
as a leaf of at most 8 (the kit's fanout limit) and adds a sink to the upper tree. Without a
minimum, synthesis split the same sets into 1,430 gates of 4.7 bits on average, against 871
gates of 7.7 bits with it, for 18 more bits gated. 182 bits in sets under 8 keep their
multiplexers, and 322 of the gated sets keep a multiplexer beside the gate for a term of their
enable that the gate does not cover. Three groups turn out busy on this workload (the egress's
output registers and the ingress beat register, open on every cycle); they cost 21 gates, about
0.04 mW, and stay, since dropping them would need a per-register list in synthesis.

The budget against the target, from the power checks of 1.1 and 2.0:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Expected
     - Measured
   * - 1.1
     -
     - 253.1 mW
   * - Quiet ``clk`` groups gated (FIFO, coefficients, staging and snapshot), 5,332 bits
     - -26.6 mW
     -
   * - Shadow registers on ``pclk``, 322 bits at 40 MHz
     - -0.5 mW
     -
   * - Busy groups gated, 1,040 bits
     - -0.3 to +4.9 mW
     -
   * - 871 gates at 2.0 uW
     - +1.7 mW
     -
   * - Leaf nets and buffers of the tree behind closed gates
     - not estimated
     -
   * - Flip-flops, tree and gates in all (the groups of the power report)
     -
     - -36.9 mW: flip-flops -32.2, tree -7.1, gates +1.8, other logic +0.6
   * - 2.0
     - about 226 mW before the tree's share
     - 216.2 mW (r15)

Where the gates stand and how the tree runs through them
--------------------------------------------------------

The placer puts each inferred gate beside its registers, which it drives directly as a leaf
(at most 8). The tree builder takes the gate's clock pin as a sink of the ``clk`` tree and
balances the registers behind the gate with the free ones, so the gate's clock pin comes about
one gate delay before the registers it drives. The RTL's gates (``kpd_clock_gate``) drive larger
groups (``u_product_gate`` of a vertical filter, 99 flops) through a subtree of their own, as in
1.0. On the 2.0 layout the ``clk`` registers
arrive between 2.199 and 2.405 ns at the slow corner (mean 2.281 ns) and between 0.970 and 1.101
ns at the fast one, against 2.280 to 2.511 ns and 1.008 to 1.162 ns in 1.1 (run r15, the ECO's
tree that 1.1 kept). The ``pclk`` tree now runs through the shadow registers' gates and arrives
at 1.678 ns at the slow corner, against 1.015 ns in 1.1.

The gate's latch closes at the rising edge of its own clock pin, so the enable has the period
less that early clock and the gate's setup. The worst enable path has +2.03 ns at the slow corner
(``kp_tready`` into an egress gate), the worst one from a register +2.27 ns
(``u_compact.write_row[0]`` into a FIFO row gate), and the worst enable hold at the fast corner
is +0.14 ns (``pix_tvalid`` into an ingress gate) and +0.23 ns from a register (r15).

The worst setup path of 1.1, ``g_lane[1].u_lane.g_vertical[0].u_vfilt.coefficients[45]`` to
``product_pairs[3][19]`` (+0.555 ns), now launches from a gated branch, and its capture register
sits behind the RTL gate ``u_product_gate``. A launch that arrives later than in 1.1, against the
capture, takes that much from the path. It can give up its 0.555 ns less the 0.25 ns margin of
the target, so the launch may lag the capture by at most 0.3 ns more than in 1.1. On the 2.0 layout the launch
arrives at 2.252 ns and the capture at 2.338 ns at the slow corner, 86 ps later, and the path
has +1.271 ns. The worst path from any coefficient to a product has +0.849 ns (r15).
The sign-off's ``slack`` check times every path at both corners with the 5% OCV of the limits,
so no path is left to this estimate.

Scan, hold and port registers
-----------------------------

Every gate must pass the clock in shift, so that every chain flop shifts. Synthesis ties the
test pin of the gates it infers, and the floorplan hook (``flow/gated/scan_replace.tcl``) joins
each of them to ``scan_en``, as the RTL's gates are, and stops if any gate's test pin is still
tied (FLW-915) or open (FLW-914); ``make test_gated_gate_pins`` runs the hook on three small
netlists in ``tests/gate_pins/`` and expects it to join a tied-low pin and to stop on a tied-high
and on an open one. With the FLW-915 stop turned into a warning in a copy of the hook, that test
failed. ``sg13g2_lgcp_1`` has no test pin, so it stays barred. The chains are stitched after the
first global placement as in 1.0, by the clock that the timer sees behind the gates, so each
chain still has one clock. The spares are created later, after the first detailed placement,
so no spare flop is on a chain. The chains are new, so the chip's scan patterns must be made
again for 2.0.

A gate adds a cell to the clock path of its registers but not to their data paths, so hold
changes only by the skew between gated and free leaves. That matters where a free register
feeds a gated one with no logic between (the compactor's ``info_arrival`` into ``info_next``,
``write_data`` into the FIFO rows), where a gated register feeds an SRAM (``u_compact.entry_data``
into the candidate queue), and on scan hops between gated and free neighbours. Hold repair aims
at the margin of 1.0 (``HOLD_SLACK_MARGIN`` 0.05 ns) at both corners, and the macro branch stays
about 0.8 ns ahead of the registers. On the 2.0 layout the worst hold
slack is +0.221 ns at the slow corner and +0.048 ns at the fast one, on a scan hop between two
gated registers (``u_ingress.fifo_data`` into ``u_tile_sched.current_word``); the worst into an
SRAM is +0.082 ns at the fast corner, from the gated ingress FIFO into a tile buffer, and the
candidate queue's SRAM has +0.190 ns. Hold buffers take 0.49% of the cell area (1,231 cells,
``make check_gated_hold_share``), against 0.47% in 1.1 (r15).

The port registers must stay within 300 ps of the mean arrival at the registers, from which the
port budgets count (the constraints compute that mean from the built tree, so it follows the
tree). The egress's output registers and the ingress's input registers are gated in 2.0. On the 2.0 layout the
port registers lie within 118 ps of the mean at every corner (the sign-off's port skew, limit
300 ps), and the clock skew over all registers is 206 ps (r15).

Spares, outline and decap
-------------------------

The die is 1.1's (2,776.32 x 2,010.96 um), set in ``flow/gated/config.mk``: the gated netlist
has 65,000 um2 less cell area than 1.0's, and 1.0's rule, which sizes the die from the
synthesized area, would make it 42 um shorter. With the same die, the macro rows, the pins and
the grid land where 1.1 has them (``make check_gated_macros``, the sign-off's ``frozen``).

The spare clusters have the mix, ties and reach of 1.1 (``eco/spares.toml``). They are planned
and placed after the first detailed placement and before the clock tree
(``flow/gated/spares.tcl``), by 1.1's planner in the sites that no cell takes, so the legalizer
has nothing to move. A first try that planned them on the global placement and legalized them
at their grid points let the clusters' centres drift, and 16 cells ended up to 162 um from the
nearest (r14). Each spare flop goes to the free site nearest to a register that the root clock
drives directly, and after the tree it joins that register's leaf if the tree put it elsewhere
(``flow/gated/cts_repair.tcl``). Left at its cluster's centre, a flop often got a leaf of its own
and arrived up to 60 ps outside the range of the registers around it. ``make
check_gated_spare_clocks`` shows that no spare flop is behind a gate or on a leaf that clocks
anything but registers, and that each arrives within the range of the registers within 100 um
and on its own leaf. It fails on 1.1, where 14 flops share a leaf with a clock gate. The price is
distance: where every register around a cluster is gated (the compactor's FIFO), the flop stands
by the nearest free register, up to 312 um from its cluster (median 67 um), and the farthest
logic cell lies 351 um from a spare flop (1.1: 345 um). All 2.0 spare flops are on ``clk``, so a
fix that needs a ``pclk`` register moves the flop's clock as the 1.1 procedure does.

Decap goes in before detailed routing (``flow/gated/decap.tcl``), with the cells and target of
1.1, and fill after it, widest first.

What changes for the chip
-------------------------

The abstract is 1.1's: the same die, pins, pin order, keep-out, macros and supply straps, which
the sign-off's ``frozen`` table holds against 1.1's DEF. Everything inside changes: the netlist,
the SPEF, the GDS, the Liberty models (arcs and insertion delay), the scan chains and the power.
The integration notes give the figures.

Done interrupts (release 2.1)
=============================

Release 2.1 is 2.0 with one functional change, made in metal only, so that 2.0's base-layer
masks are reused. In 2.0, ``COMMIT_DONE`` and ``irq`` are set two to three ``pclk`` cycles
before ``COMMIT_BUSY`` reads 0 (review finding 24, directed group ``done_window``), so a driver
that writes the next configuration from its interrupt handler gets ``PSLVERR``. ``SNAP_DONE``
has the same shape: it is set on the rising acknowledge, while ``SNAP_BUSY`` falls only after
the acknowledge has fallen and crossed back. In 2.1 both bits, and ``irq`` with them, are set at
the first ``pclk`` edge at which the matching busy bit reads 0. The goals are 2.0's: power at
most 225 mW, setup slack at least +0.25 ns at the slow corner, cell area at most 2,382,000 um2.

The RTL change
--------------

The change is a patch, ``eco/irq_fix.patch``, on ``kpd_apb_regs.sv``. Make applies it to a copy of
``rtl/`` in ``build/irq_fix/rtl/`` (``make irq_fix_rtl``), and ``design_irq_fix.json`` names that
copy for 2.1's sign-off. ``rtl/`` stays as frozen, so 1.0, the ECO, 1.1 and 2.0 rebuild unchanged.

Each handshake gets one ``pclk`` flop, reset by the register file's reset. It is set by 2.0's
done pulse (``commit_done``, ``snapshot_load``), holds while the busy bit is 1, and clears in the
first cycle in which the busy bit is 0. That cycle sets the ``IRQ_STATUS`` bit in place of the
old pulse:

.. code-block:: systemverilog

   commit_ready = commit_wait & ~commit_busy;
   commit_wait <= commit_done | (commit_wait & commit_busy);

A commit then runs as follows, counting ``pclk`` edges from the one at which 2.0 sets
``COMMIT_DONE`` (edge 0):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - 2.0
     - 2.1
   * - 0
     - ``COMMIT_DONE`` and ``irq`` set, request cleared
     - request cleared, ``commit_wait`` set
   * - 1 to 2 (3 where a synchronizer resolves late)
     - ``COMMIT_BUSY`` still 1, a write refused
     - ``COMMIT_BUSY`` still 1, nothing set
   * - first edge after the cycle in which ``COMMIT_BUSY`` reads 0
     - a write accepted
     - ``COMMIT_DONE`` and ``irq`` set, ``commit_wait`` cleared; a write accepted

Everything else is as in 2.0. The request still clears on the old pulse, the snapshot registers
still load on ``snapshot_load``, so they hold the new snapshot before ``SNAP_DONE`` is set, and a
transfer whose setup cycle comes after ``irq`` rises finds the busy bit at 0, since nothing but a
new request sets it again.

A reset inside the new wait ends as in 2.0 for every case of the reset table (``Resets``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - 2.0
     - 2.1
   * - ``presetn`` before the core's acknowledge is seen
     - no ``COMMIT_DONE`` (``SNAP_DONE``)
     - no wait starts, no ``COMMIT_DONE`` (``SNAP_DONE``)
   * - ``presetn`` inside the wait
     - the bit was set at edge 0, and ``presetn`` clears it
     - ``presetn`` clears the wait before the bit is set; ``IRQ_STATUS`` is 0 after the reset in
       both
   * - ``rst_n`` before the acknowledge is seen
     - the commit is taken again, or completes, and ``COMMIT_DONE`` follows
     - the same, with ``COMMIT_DONE`` once ``COMMIT_BUSY`` reads 0
   * - ``rst_n`` inside the wait
     - the bit was set at edge 0
     - the core's acknowledge falls with ``rst_n``, the busy bit follows, and the bit is set

In 2.0 a ``presetn`` inside the wait came after an ``irq`` pulse of two to three cycles, and in
2.1 it comes before any, so ``IRQ_STATUS`` and ``irq`` are 0 after the reset in both. The
snapshot registers load at edge 0 in both releases, but in 2.1 they hold the new snapshot two to
three cycles before ``SNAP_DONE`` is set. A read of them in that window returns the new snapshot,
and a ``presetn`` in it leaves the new snapshot with no ``SNAP_DONE``, as it leaves it in 2.0
after a ``SNAP_DONE`` that the reset clears. The behaviour after ``presetn`` (``CTRL`` reads 0x3
on the first transfer, finding 23) stays.

The cells
---------

The change maps onto spare cells and 2.0's own nets as follows (names of the 2.0 database):

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Handshake
     - Spares
     - Function
   * - commit
     - ``spare_c044_g00`` (``sg13g2_sdfrbp_1``), ``g06`` and ``g07`` (``nand2``), ``g08``
       (``nor2``), ``g01`` (``inv_2``)
     - ``commit_wait`` = nand(``_030676_``, nand(wait, ``_015317_``)), where ``_030676_`` is
       2.0's inverted ``commit_done`` and ``_015317_`` its ``commit_busy``. The inverted ready,
       inv(nor(wait_n, ``_015317_``)), replaces ``_030676_`` on pin B of ``_167297_``, the
       ``nand2`` that sets ``IRQ_STATUS[0]``
   * - snapshot
     - ``spare_c045_g00`` (``sg13g2_sdfrbp_1``), ``g01`` and ``g02`` (``inv_2``), ``g10``
       (``a21oi``), ``g08`` (``nor2``)
     - busy = inv(``_015406_``), 2.0's inverted ``snapshot_busy``; ``snapshot_wait`` =
       inv(a21oi(wait, busy, ``_015408_``)), where ``_015408_`` is ``snapshot_load``; the ready,
       nor(wait_n, busy), replaces the buffered ``snapshot_load`` on pin B1 of ``_167275_``, the
       ``a21o`` that sets ``IRQ_STATUS[1]``

``irq`` needs no change of its own: its register takes the next state of ``IRQ_STATUS`` from the
outputs of ``_167297_`` and ``_167275_``. The table of changes, one pin a row, is
``eco/irq_fix.tsv``; ``eco/irq_fix.tcl`` applies it (``make irq_fix``).

The handshake flags sit around (2,010, 865) um. Cluster 044 is the nearest (centre 80 um away,
its flop 74 um), and it holds both handshakes' gates, but each cluster has one spare flop, so
the snapshot takes the next cluster, 045 (centre 195 um away, flop 168 um), with its own gates
beside its flop. After the change, the region keeps in cluster 044 one ``inv_2``, ``inv_4``,
``buf_2``, ``buf_4``, ``nor2``, ``a21oi``, ``o21ai``, ``xnor2`` and ``mux2``, and in cluster 045
one ``inv_4``, ``buf_2``, ``buf_4``, two ``nand2``, one ``nor2``, ``o21ai``, ``xnor2`` and
``mux2``. The nearest free spare flops are then those of clusters 059 and 035, about 200 and
230 um from the flags.

Clock, reset and scan of the two flops
--------------------------------------

Every 2.0 spare flop is on ``clk``. A wait flop needs ``pclk`` and the ``pclk`` domain's
synchronized reset, and the 1.1 procedure, which takes both from the nearest register of the
unit, would find an unreset shadow or snapshot register there (``RESET_B`` tied) or a gated one.
So the leaf and the reset net of each flop are named here, and the stage checks their drivers
and stops on any other:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Flop
     - Clock leaf (driver), loads
     - Reset net (driver)
     - Scan
   * - ``spare_c044_g00`` (commit)
     - ``clknet_leaf_19_pclk`` (``clkbuf_leaf_19_pclk``), which clocks the commit flags, 7 to 8
     - ``net25678`` (``rebuffer25678``), the reset of the commit flags
     - chain 15, between ``u_commit_busy_sync.data_out`` and ``commit_ack_seen``; enable
       ``net22812``
   * - ``spare_c045_g00`` (snapshot)
     - ``clknet_leaf_25_pclk`` (``clkbuf_leaf_25_pclk``), which clocks snapshot registers, 7 to 8
     - ``net25679`` (``rebuffer25679``), the reset of the snapshot flags and ``IRQ_STATUS``
     - chain 15, between ``snap_keypoints[8]`` and ``snap_frames[10]``; enable ``net22910``

The stage stops unless each leaf comes from the ``pclk`` port through buffers and inverters
only and clocks registers only, each reset net comes through buffers and the test-mode reset
multiplexer (its ``A0``) from ``u_apb_reset_sync.second_stage`` and reaches a handshake flag of
``u_cfg_cdc``, and each scan enable comes from ``scan_en`` through an even number of inverters.
It also stops if a net would exceed the fanout limit of 8, or if a flop's clock arrives outside
the range of the ``pclk`` registers on its leaf and within 100 um (those on ``pclk`` leaves, so
the shadow registers behind their gates are left out), widened by 1 ps as in 2.0's spare-clock
check. That widening is a deviation from the rule that the flop arrive within the range: each
flop is the farthest sink of its leaf (a ``buf_4``) and arrives 0.3 to 0.4 ps after the latest
register around it at both corners (1.6859 against 1.6855 ns and 1.6924 against 1.6920 ns at the
slow corner, 0.7724 against 0.7720 ns and 0.7735 against 0.7732 ns at the fast one). No leaf nearer
to the flops clocks registers alone, and the excess changes no slack. Each flop joins chain 15, the
``pclk`` chain, by metal next to the registers it sits beside, so chain 15 grows from 443 to 445
flops and the other 15 chains keep 1,090 or 1,091. This changes the rule of "Spare cells and
decap" for 2.1 on: a spare flop that a fix takes joins its clock's chain by metal, and the chip's
scan patterns must be made again (for 2.1 they must anyway). The scan check leaves out only the
free spare flops, those on 2.1's spare list (``eco/without_spare_flops.py --free``).

Nets and timing
---------------

The change creates 12 nets and rewires 20 of 2.0's: the five logic nets it taps
(``_015317_``, ``_030676_``, ``_015406_``, ``_015408_``, ``net31975``), the two ``pclk`` leaves
and two ``clk`` leaves that the flops leave, the two reset nets, the two scan enables, the two
scan hops (``_000191_``, ``snap_keypoints[8]``), and the tie nets of the two clusters. The new
paths run ``pclk`` to ``pclk`` through at most five gates, two to four of them new, with a period
of 25 ns, so they have over 20 ns of setup slack at the slow corner, and hold at the fast corner
is set by the clock-to-output and a few hundred um of wire, about +0.2 ns like the paths around
them. The stage times the ``func`` mode only, where ``scan_en`` is 0, so the four new scan hops
and the two scan enables are timed by the sign-off's ``shift`` mode alone; both ends of each hop
share a leaf. The
design's worst setup and hold paths are elsewhere and stay as in 2.0. Only the ``clk`` leaves
that lose a flop and the two ``pclk`` leaves that gain one change their delay, by a fraction of
a picosecond.

GDS layers
----------

No cell is added, moved or resized, so only the router's layers can change: Metal1 to Metal5
and Via1 to Via4 (``MIN_ROUTING_LAYER`` is Metal2, and pins on Metal1 are reached through
Via1). ``scripts/compare_gds_layers.py`` compares the GDS of 2.0 and 2.1 layer by layer and
fails if anything else differs, and the sign-off's ``frozen`` table holds ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline`` against 2.0's DEF.

Equivalence
-----------

The direct proof of 2.0's layout against the RTL left 247 points open after 30 minutes (r14), so
2.1 is proved in steps through synthesis netlists, as 2.0 is. A new synthesis of the patched copy
(``make irq_fix_resynth``) differs from 2.0's all over the block, since a two-register change
moves synthesis's choices everywhere (956 clock gates against 952, 130 fewer ``xnor2``), and
against the 2.1 layout, which is 2.0's layout, the checker finds 8,556 registers without a partner
and no relation between them. So the layout is proved against a synthesis netlist of its own
lineage: 2.0's, with the same change applied to it. ``eco/irq_fix_synth.v`` holds the cells of the
change table in synthesis's names (the flops named as synthesis names the new registers, with
``pclk`` and the register file's reset in place of their tree nets), and
``eco/irq_fix_netlist.py`` adds them and moves the same two pins. ``make irq_fix_equiv`` then
proves three steps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Mode
     - Bad input
   * - The patched RTL against the new synthesis, its stages as hints
     - any power-up
     -
   * - The new synthesis against 2.0's synthesis netlist with the change
     - from a reset of both domains, since the two syntheses merge and copy registers
       differently
     - 2.0's synthesis netlist: a difference at ``IRQ_STATUS[0]``, ``IRQ_STATUS[1]`` and ``irq``
   * - That netlist against the 2.1 layout netlist
     - any power-up
     - 2.0's layout netlist: the same three points

The middle step says less than the others: it holds for every run that starts with ``rst_n`` and
``presetn`` low together, which is how the chip starts the block. The patched RTL straight
against 2.0's synthesis netlist with the change, with 2.0's stages as hints, stays undecided (128
points after 30 minutes), since the change renumbers the reference's anonymous cells and 2.0's
stages no longer guide the proof. That netlist is ``files.synth`` of ``signoff/kpd_irq_fix.toml``,
so the sign-off's ``equiv`` proves the layout against it, and its ``rtl`` check compares the
layout with the patched copy.

Verification and hand-off
-------------------------

The locked testbench polls ``CTRL`` until the busy bit is 0 before it reads ``IRQ_STATUS``, so it
passes on 2.0 and 2.1 alike and says nothing of the new timing. The directed bench
(``tests/directed``) gets three groups for it: ``commit_ready`` (a commit request and a shadow
write one edge after ``irq`` are accepted, and ``CTRL`` reads 0 at the ``irq`` edge),
``snapshot_ready`` (a snapshot request one edge after ``SNAP_DONE`` is accepted, and the snapshot
registers hold the new values from ``SNAP_DONE`` on) and ``ready_resets`` (``presetn`` and
``rst_n`` inside both waits, against the reset table above). A port-level monitor checks in all
three that no ``CTRL`` read shows the busy bit at 1 while ``irq`` is high for it. The groups must
fail on the frozen RTL and on three broken copies of the fix (``make test_directed_irq_fix``),
pass on the patched copy (``make directed_irq_fix``), and pass on the 2.1 layout netlist (``make
directed_irq_fix_netlist``). ``done_window`` stays, on the 2.0 RTL. The locked testbench must pass
unchanged on the patched copy and, in the sign-off's ``gatesim``, on the 2.1 netlist.

Hand-off set 2.1 is set 2.0's with the 2.1 layout: GDS, abstract LEF, Liberty and SPEF for each
corner, netlist, SDC, the spare list less the spares taken, and the scan order
(``scripts/scan_order.py``, read back against the netlist). Its abstract must equal 2.0's byte for
byte. ``make signoff`` builds 2.1 and signs it off with ``--release``, and CI runs the stage, its
checks and their bad inputs on the 2.0 database that it builds.
