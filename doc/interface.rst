=====================
Ernakulam-KPD: ports
=====================

``kpd`` has two streams on the core clock ``clk``, an APB slave on ``pclk``, and scan. The two
clocks are asynchronous. Everything a port sees follows from the rules below and from the
arithmetic, entry formats and merge rules in ``doc/plan.rst``. The ECO of the late kit update
changed cells and wires only, so the frozen block and the ECO have the same ports, registers and
behaviour, as the equivalence check of each netlist with the RTL shows (``make equiv``, ``make
eco_equiv``), and so do 1.1 and 2.0. Release 2.1 changes one thing a port sees: when
``COMMIT_DONE``, ``SNAP_DONE`` and ``irq`` are set (below).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 127.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 100 ns
   * - ``pix_tdata``
     - in
     - 16
     - clk
     - two pixels, even column in bits 7:0
   * - ``pix_tvalid``
     - in
     - 1
     - clk
     - AXI4-Stream valid
   * - ``pix_tlast``
     - in
     - 1
     - clk
     - last beat of a tile
   * - ``pix_tuser``
     - in
     - 1
     - clk
     - first beat of a frame (one octave)
   * - ``pix_tready``
     - out
     - 1
     - clk
     - AXI4-Stream ready, from a register
   * - ``kp_tdata``
     - out
     - 64
     - clk
     - keypoint or end-of-frame record, from a register
   * - ``kp_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream valid, from a register
   * - ``kp_tlast``
     - out
     - 1
     - clk
     - 1 on end-of-frame records
   * - ``kp_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``pclk``
     - in
     - 1
     -
     - register clock, 40 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - register reset, active low, at least 100 ns
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, from a register
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - from a register
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - from a register
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, active high, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs (chains 0 to 14 on ``clk``, 15 on ``pclk``)
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, 0 in the RTL

Pixel stream
============

A beat is transferred when ``pix_tvalid`` and ``pix_tready`` are both 1 at a rising edge of
``clk``. ``pix_tready`` is 0 from the assertion of ``rst_n`` until the third ``clk`` edge after
its release, so the first beat can be transferred at the fourth edge. Otherwise it falls only
when the ingress has no room, which happens when both tile buffers are taken and the word FIFO
is full. The stream is a sequence of frames, a frame a sequence of tiles and a tile 2,048
beats. ``pix_tlast`` and ``pix_tuser`` are checked against the count and set ``TILE_ERR`` and
``FRAME_ERR`` when they differ, and the beats are used as counted.

Keypoint stream
===============

``kp_tvalid`` rises with a record and stays until ``kp_tready`` takes it, and ``kp_tdata`` and
``kp_tlast`` are stable meanwhile. Records leave in this order: the tiles in the order they
arrived, and in each tile the keypoints in increasing frame ``y``, then ``x``, then layer. Band
entries from the tile above are merged into that order. A frame's end-of-frame record follows
its last keypoint, even when the frame has none. ``kp_tvalid`` is 0 from the assertion of
``rst_n``, and a record that was waiting is lost.

Registers
=========

Every APB transfer takes a setup cycle and one access cycle: ``apb_pready`` rises in the first
access cycle, with ``apb_prdata`` and ``apb_pslverr``. APB is never held waiting on the core.
Offsets are byte addresses. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B50_440\ *L*
     - bits 3:0 hold ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0 (0x3 in the first two cycles after ``presetn``, below)
     - write: bit 0 ``COMMIT``, bit 1 ``SNAPSHOT`` (1 starts, 0 does nothing);
       read: bit 0 ``COMMIT_BUSY``, bit 1 ``SNAP_BUSY``
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``COMMIT_DONE``, bit 1 ``SNAP_DONE``, set when the handshake completes (below)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 1:0, one per ``IRQ_STATUS`` bit
   * - 0x010
     - ``FRAME_SIZE``
     - shadow
     - none
     - bits 11:0 ``WIDTH``, bits 27:16 ``HEIGHT`` (octave-0 size in pixels)
   * - 0x014
     - ``OCTAVES``
     - shadow
     - none
     - bits 2:0, octaves per camera image (0 acts as 1)
   * - 0x018
     - ``CONTRAST``
     - shadow
     - none
     - bits 10:0, DoG magnitude threshold
   * - 0x01C
     - ``EDGE_LIMIT``
     - shadow
     - none
     - bits 11:0, edge-ratio limit, 8.4 fixed point
   * - 0x040 + 0x14 k + 4 i
     - ``KERNEL``\ *k*\ ``_C``\ *i*
     - shadow
     - none
     - bits 10:0, coefficient ``i`` (0 to 4) of kernel ``k`` (0 to 4), 0x040 to 0x0A0
   * - 0x100
     - ``SNAP_FRAMES``
     - RO
     - none
     - end-of-frame records sent since ``rst_n``, modulo 2^32
   * - 0x104
     - ``SNAP_KEYPOINTS``
     - RO
     - none
     - keypoint records sent since ``rst_n``, modulo 2^32
   * - 0x108
     - ``SNAP_FLAGS``
     - RO
     - none
     - bit 0 ``FRAME_ERR``, bit 1 ``TILE_ERR``, bit 2 ``BAND_OVF``, each set at least once
       since the previous snapshot

"Sent" means transferred on the keypoint port. ``irq`` is 1 while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is 1, one ``pclk`` cycle after the cause.

A commit or snapshot completes in ``pclk`` when the core's acknowledge is seen (edge 0 below).
When the done bit is set depends on the release:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event, in ``pclk`` edges
     - 2.0 and earlier
     - 2.1
   * - ``SNAP_*`` registers hold the new snapshot
     - from edge 0
     - from edge 0
   * - ``COMMIT_DONE`` or ``SNAP_DONE`` set, ``irq`` rises
     - at edge 0
     - at the first edge at which the busy bit reads 0, edge 3 (4 where a synchronizer resolves
       late)
   * - Busy bit reads 0, a new request or shadow write is accepted
     - in a setup cycle that ends at edge 3 (4) or later
     - in any setup cycle after ``irq`` rises

So in 2.1 a driver may write the next configuration, or start the next snapshot, from its
interrupt handler without reading ``CTRL`` first. The shadow registers read
back what was last written. Before the first write after power-up their value is unknown, so
software writes all of them before its first commit.

``COMMIT_BUSY`` and ``SNAP_BUSY`` come through synchronizers that reset to 1, so that the core
counts as busy until it shows that it is idle. The register file leaves reset at the second
``pclk`` edge after ``presetn`` is released and the synchronizers pass the idle level at the
fourth. A transfer whose setup cycle ends at the first or second edge is held with
``apb_pready`` at 0 and decided at the third edge, like one whose setup cycle ends there. A
transfer whose setup cycle ends at the third or fourth edge therefore reads ``CTRL`` as 0x3,
and a shadow write, commit or snapshot in it is refused with ``PSLVERR``. Every transfer
takes two cycles, so only the first transfer can fall there, and only when it starts at once.
From the fifth edge on, ``CTRL`` reads 0 while the core is idle. After ``presetn`` software reads
``CTRL`` until it reads 0 before its first shadow write, commit or snapshot (the second read
does), or it retries a write that was refused.

Responses
---------

``apb_pslverr`` is 1, and the transfer has no effect, in these cases. A read never changes state.
A transfer that meets ``presetn`` is the exception (the last row of "Requests that meet").

* An address that the table does not list (the read returns 0).
* A write to ``ID`` or to a snapshot register.
* A write to a shadow register while ``COMMIT_BUSY`` is 1.
* A ``CTRL`` write that sets ``COMMIT`` while ``COMMIT_BUSY`` is 1, or ``SNAPSHOT`` while
  ``SNAP_BUSY`` is 1. The two bits act on their own, so a write that sets both starts the one
  that is idle and still returns ``PSLVERR`` for the other.

Requests that meet
==================

Where two requests meet on one register, resource or word, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Shadow write while a commit is pending
     - refused at once with ``PSLVERR``, the shadow keeps its value
   * - Shadow write or commit right after ``COMMIT_DONE``
     - 2.0 and earlier: refused with ``PSLVERR``. The edge that sets ``COMMIT_DONE`` (and
       ``irq``) clears the request, but the core's acknowledge has to fall and cross back before
       ``COMMIT_BUSY`` reads 0, so transfers whose setup cycle ends at the first or second
       ``pclk`` edge after it are still refused (a cycle more where a synchronizer resolves
       late). Software that acts on ``COMMIT_DONE`` or ``irq`` reads ``CTRL`` until
       ``COMMIT_BUSY`` is 0 before the next shadow write or commit, or retries a refused write.
       2.1: accepted, since ``COMMIT_DONE`` comes once ``COMMIT_BUSY`` reads 0
   * - Snapshot request right after ``SNAP_DONE``
     - 2.0 and earlier: refused with ``PSLVERR`` while ``SNAP_BUSY`` still reads 1, as above.
       2.1: accepted
   * - Commit while a commit is pending
     - refused at once with ``PSLVERR``
   * - Read of a snapshot register while a snapshot is pending
     - returns the previous snapshot, whole
   * - ``IRQ_STATUS`` write of 1 in the cycle in which the same bit is set by its event
     - the bit stays set
   * - Commit and snapshot in one ``CTRL`` write
     - both start, each on its own handshake
   * - Commit pending while frames of octave 1 or higher start
     - they keep their settings. The first octave-0 frame to start takes the commit in every unit.
       A frame starts when the scheduler begins to read out its first tile, at the sixth ``clk``
       edge after the last beat of that tile at the earliest, and later while the previous tile
       is still being read out. So a commit written while the first tile of a frame is still
       arriving is taken by that frame
   * - Equal frame x, y and layer at the queue head and the band head
     - one record, the queue's, is sent and the band entry is dropped
   * - Band store full when a band candidate arrives
     - the candidate is dropped, ``BAND_OVF`` is set, and the tile below reports the keypoint
       itself
   * - Read and write of one macro word in one cycle
     - never happens. History words are read back a row after they were written, and the FIFO
       heads are read only from words written in earlier cycles
   * - ``rst_n`` during a pixel or keypoint transfer
     - the transfer and everything in flight are lost. The first beat after the reset is beat 0
       of tile (0, 0) of an octave-0 frame
   * - ``rst_n`` during a commit
     - the core returns to the reset configuration in every unit. A request still set in
       ``pclk`` is taken by the first octave-0 frame after the reset
   * - ``presetn`` during a commit that the core has taken
     - the core completes it in every unit. ``COMMIT_BUSY`` reads 1 until then and
       ``COMMIT_DONE`` is not set
   * - ``presetn`` during a commit that the core has not taken
     - the commit is withdrawn and no unit changes, unless a frame starts within four ``clk``
       edges of the assertion: the core can still take the commit then, and it completes
       unreported, as one taken before the reset
   * - ``rst_n`` during a snapshot
     - the snapshot completes after the reset, with the counters after the reset, or, if
       ``pclk`` had already copied it, with the values before
   * - ``presetn`` during a snapshot
     - the snapshot is withdrawn, and the snapshot registers keep their values. A new snapshot
       can start once ``SNAP_BUSY`` reads 0
   * - ``presetn`` after the snapshot registers have loaded and before ``SNAP_DONE`` (2.1, edges
       1 to 3)
     - the registers keep the new snapshot and no ``SNAP_DONE`` follows, as in 2.0, where the
       reset clears the ``SNAP_DONE`` set at edge 0
   * - ``presetn`` after the core's commit acknowledge and before ``COMMIT_DONE`` (2.1)
     - the commit is in effect, ``IRQ_STATUS`` is 0 after the reset and no ``COMMIT_DONE``
       follows, as in 2.0, where the reset clears the ``COMMIT_DONE`` set at edge 0
   * - ``rst_n`` after the core's acknowledge and before the done bit (2.1)
     - the acknowledge falls with the reset, the busy bit follows, and the done bit is set. The
       core is then in its reset configuration, as in 2.0
   * - APB transfer during ``presetn``
     - ``apb_pready`` stays 0 until two ``pclk`` edges after the release. A transfer in progress
       at the assertion of ``presetn``, or started before its release, has no defined outcome: a
       write may have taken effect whatever its response. The master, which the same reset
       normally returns to idle, repeats it
