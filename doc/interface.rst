.. ----------------------------------------------------------------------------
.. interface.rst  Fushun-SGE ports, formats and registers
.. ----------------------------------------------------------------------------

==========================================
Fushun-SGE interface specification
==========================================

1 Overview
==========

The block ``sge`` computes the product C = P x Q of two 16x16 tiles of
bitmap-compressed BF16 values and returns C as FP32 values. Tiles arrive on
an AXI4-Stream input and are stored in two operand buffers, A and B. Pass
descriptors on a valid/ready port load tiles into the buffers and start
products. Results leave on an AXI4-Stream output. Configuration and counters
are reached over the register ring. The arithmetic and the cycle budget are
defined in the specification, sections 2 and 6. This document gives what is
seen at the ports and registers.

Every transfer on ``tile_*``, ``desc_*`` and ``res_*`` takes place on a rising
edge of ``clk`` on which valid and ready are both 1. The ring transfers one
packet on each rising edge of ``ring_clk`` on which its valid is 1.

2 Ports
=======

The ports of ``sge`` are listed in the table below. Directions are seen from
the block.

.. table:: Ports

   ====================  =====  ======  ===========  ==========================================
   Port                  Dir    Width   Clock        Function
   ====================  =====  ======  ===========  ==========================================
   clk                   in     1                    Core clock, 850 MHz
   rst_n                 in     1       async        Core reset, active low
   tile_tdata            in     256     clk          Tile beat
   tile_tvalid           in     1       clk          Tile beat valid
   tile_tlast            in     1       clk          Last beat of a tile (checked only)
   tile_tready           out    1       clk          Tile beat accepted
   desc_data             in     64      clk          Descriptor
   desc_valid            in     1       clk          Descriptor valid
   desc_ready            out    1       clk          Descriptor accepted
   res_tdata             out    256     clk          Result beat
   res_tuser             out    21      clk          Tag, column and half of the beat
   res_tvalid            out    1       clk          Result beat valid
   res_tlast             out    1       clk          Last beat of a product
   res_tready            in     1       clk          Result beat accepted
   ring_clk              in     1                    Register ring clock, 100 MHz
   ring_rst_n            in     1       async        Ring reset, active low
   ring_in_data          in     32      ring_clk     Ring packet in
   ring_in_valid         in     1       ring_clk     Ring packet in valid
   ring_out_data         out    32      ring_clk     Ring packet out
   ring_out_valid        out    1       ring_clk     Ring packet out valid
   test_mode             in     1       static       Test mode, 0 in functional use
   scan_en               in     1       clk          Scan shift enable, 0 in functional use
   scan_in               in     16      clk          Scan chain inputs
   scan_out              out    16      clk          Scan chain outputs
   ====================  =====  ======  ===========  ==========================================

In functional use ``test_mode`` and ``scan_en`` are 0. Chain 15 is clocked by
``ring_clk`` and chains 0 to 14 by ``clk``. ``clk`` and ``ring_clk`` are
asynchronous to each other.

3 Descriptors
=============

3.1 Format
----------

A descriptor is one 64-bit word on ``desc_data``. Its opcode selects the
fields in the table below. Bits that no field names are ignored.

.. table:: Descriptor fields

   ========  ========  ===========  =================================================
   Opcode    Bits      Field        Meaning
   ========  ========  ===========  =================================================
   any       63:60     opcode       1 = LOAD, 2 = PRODUCT, every other value unknown
   LOAD      56        buffer       0 = buffer A, 1 = buffer B
   LOAD      7:0       address      First word of the tile in the buffer
   PRODUCT   57:56     pass         0 = FWD, 1 = IGRAD, 2 = WGRAD, 3 unknown
   PRODUCT   47:32     tag          Returned in ``res_tuser`` with every result beat
   PRODUCT   15:8      b_address    First word of the B tile in buffer B
   PRODUCT   7:0       a_address    First word of the A tile in buffer A
   ========  ========  ===========  =================================================

The passes are listed in the table below. A and B are the tiles named by the
PRODUCT.

.. table:: Passes

   ======  =====  ==============  ================================
   Pass    Code   Result          Element C[i][j]
   ======  =====  ==============  ================================
   FWD     0      C = A x B       sum over k of A[i][k] B[k][j]
   IGRAD   1      C = A x B^T     sum over k of A[i][k] B[j][k]
   WGRAD   2      C = A^T x B     sum over k of A[k][i] B[k][j]
   ======  =====  ==============  ================================

A descriptor with an unknown opcode, or a PRODUCT with pass 3, is dropped as
it is accepted and takes no queue entry. It increments DROPPED and sets
STATUS.UNKNOWN_OPCODE or STATUS.UNKNOWN_PASS.

3.2 Execution order
-------------------

Descriptors take effect exactly as if they were executed one at a time in the
order in which they were accepted. The queue holds up to four accepted
descriptors that have not issued, and descriptors issue in order. A LOAD
issues when the loader starts it. The rules that follow from this are listed
below.

* A LOAD takes the next tile from the tile stream. Tiles are taken in the
  order of the LOADs.
* A PRODUCT reads the words from each of its addresses upward as the earlier
  LOADs left them, whichever LOAD wrote each word. It waits for every earlier
  LOAD to complete.
* A LOAD that overlaps a tile read by an earlier PRODUCT that has not finished
  reading waits for that PRODUCT. Each tile is taken as 17 words for this
  check, from its address upwards, wrapping from word 255 to word 0.
* A PRODUCT never reads a word that a later LOAD writes.
* Products return their results in the order of their descriptors.

The operand buffers are not cleared by a reset. A PRODUCT that reads a range
that no LOAD has written since power-up gives undefined values, and is not
used by the testbench.

3.3 Flow control
----------------

``desc_ready`` is 1 when the queue has a free entry and all of the following
hold: the core is out of reset, the configuration has been captured since the
core reset ended (section 8.3), CONFIG.ENABLE is 1 in the core's configuration,
and not (CONFIG.HALT_ON_ERROR is 1 and any STATUS bit is set in the core).
``desc_ready`` does not depend on ``desc_valid``. It is driven from a register,
so it follows a change of the configuration or of STATUS one cycle later. The
queue count and a descriptor dropped with HALT_ON_ERROR set take effect in the
next cycle, as if the output were combinational.

4 Tile stream
=============

4.1 Tile format
---------------

A tile is one bitmap beat followed by ceil(n/16) value beats, where n is the
number of set bits in the bitmap. Bit 16r+c of the bitmap marks element
(r, c), row r and column c. The values of the set elements are packed in
row-major order. Value v is held in bits 16(v mod 16)+15 to 16(v mod 16) of
value beat v/16. An all-zero tile is one beat. Bits of the last value beat
beyond value n-1 are stored but never used.

4.2 Loading
-----------

``tile_tready`` is 1 only while a LOAD is being executed and the loader can
take a beat. Beats offered while no LOAD runs wait. The loader stores beat m
of the tile at word (address + m) mod 256 of the named buffer. A LOAD
completes when every word of its tile has been written, and then increments
TILES. Reads of the same buffer can delay the completion by over a hundred
cycles after the last beat.

The loader frames each tile by the popcount of its bitmap, and ``tile_tlast``
never moves a tile boundary. The two errors in the table below are flagged.
Each tile with one or both errors increments FORMAT_ERRORS once.

.. table:: Tile framing errors

   ===============================  ======================  =============================================
   Case                             Sticky bit              Outcome
   ===============================  ======================  =============================================
   tlast = 1 before the last beat   STATUS.EARLY_TLAST      The tile continues to its popcount length
   tlast = 0 on the last beat       STATUS.MISSING_TLAST    The next beat is the next tile's bitmap
   ===============================  ======================  =============================================

The errors are flagged when the LOAD completes, so with CONFIG.HALT_ON_ERROR
set, further descriptors can be accepted after the last beat of a bad tile.

5 Result stream
===============

A product returns 32 beats. Each beat carries one half column of C: rows 0 to
7 (half 0) or rows 8 to 15 (half 1) of one column j. The fields are listed in
the table below.

.. table:: Result beat

   ==========================  ==========================================
   Field                       Meaning
   ==========================  ==========================================
   res_tdata[32q+31:32q]       C[8h+q][j] as FP32, q = 0 to 7
   res_tuser[15:0]             Tag of the PRODUCT
   res_tuser[19:16]            Column j
   res_tuser[20]               Half h
   res_tlast                   1 on the 32nd beat of the product, else 0
   ==========================  ==========================================

Every (column, half) pair appears exactly once in a product. The order of the
32 beats within a product is free. All beats of a product leave before any
beat of the next product. Once ``res_tvalid`` is 1 the beat is held unchanged
until it is accepted, except that a core reset removes it (section 8). When a
product's 32nd beat is accepted, PRODUCTS is incremented.

6 Arithmetic
============

Each element of C is the sequential FP32 sum, in ascending k, of the products
of the matched pairs. The rule, bit for bit, is given in the specification,
section 2. The cases that the testbench must check are listed below.

* Inputs with a zero exponent field are zero with their sign kept.
* A product is exact, except that a magnitude of at least 2^128 gives an
  infinity and a magnitude below 2^-126 gives a zero with the product's sign.
* The sum starts at +0.0 and each addition rounds to nearest even. A non-zero
  sum below 2^-126 in magnitude becomes zero with its sign.
* Every NaN result is 0x7FC00000. An infinity times zero and the sum of
  opposite infinities give NaN.
* An element with no matched pair is +0.0 (0x00000000).

7 Register ring
===============

7.1 Packets
-----------

A packet is one 32-bit beat. Its fields are listed in the table below.

.. table:: Ring packet

   ======  ==========  ============================================================
   Bits    Field       Meaning
   ======  ==========  ============================================================
   31      served      1 once a node has served the packet
   30      write       1 = write, 0 = read
   29:24   hop         Number of nodes to pass before the target node
   23:16   address     Register address
   15:0    data        Write data, or the read data once served
   ======  ==========  ============================================================

The node passes every packet to ``ring_out`` one ``ring_clk`` cycle after it
arrives, changed as listed below.

* served = 1: passed unchanged.
* served = 0 and hop > 0: passed with hop decremented.
* served = 0 and hop = 0: served. A write updates the register and is passed
  with served = 1. A read is passed with served = 1 and data set to the
  register's value before any write in the same cycle. An address with no
  register reads 0 and ignores writes, and is still served.

``ring_out_valid`` is 0 on every cycle with no packet. The ring has no
back-pressure.

7.2 Registers
-------------

The registers are 16 bits wide. They are listed in the table below. Registers
marked snapshot hold the values copied from the core by the last completed
snapshot, and are 0 after a ring reset.

.. table:: Registers

   =======  ================  ======  ===========  ===============================================
   Address  Name              Access  Reset        Contents
   =======  ================  ======  ===========  ===============================================
   0x00     ID                RO      0x5347       Block identifier
   0x01     CONFIG            RW      0x0001       [0] ENABLE, [1] HALT_ON_ERROR, [15:2] read 0
   0x02     COMMAND           WO      0x0000       [0] SNAPSHOT, [1] CLEAR, reads 0
   0x03     SNAP_STATUS       RO      0x0000       [0] SNAP_BUSY, [1] CONFIG_BUSY
   0x04     STATUS            snap    0x0000       [0] UNKNOWN_OPCODE, [1] UNKNOWN_PASS,
                                                   [2] EARLY_TLAST, [3] MISSING_TLAST
   0x05     ACTIVE_CONFIG     snap    0x0000       Configuration in use by the core
   0x08     PRODUCTS_LO       snap    0x0000       Products completed, bits 15:0
   0x09     PRODUCTS_HI       snap    0x0000       Products completed, bits 31:16
   0x0A     TILES_LO          snap    0x0000       Tiles loaded, bits 15:0
   0x0B     TILES_HI          snap    0x0000       Tiles loaded, bits 31:16
   0x0C     DROPPED_LO        snap    0x0000       Descriptors dropped, bits 15:0
   0x0D     DROPPED_HI        snap    0x0000       Descriptors dropped, bits 31:16
   0x0E     FORMAT_ERRORS_LO  snap    0x0000       Tiles with a tlast error, bits 15:0
   0x0F     FORMAT_ERRORS_HI  snap    0x0000       Tiles with a tlast error, bits 31:16
   =======  ================  ======  ===========  ===============================================

The counters and the STATUS bits are kept in the core. The counters are 32
bits wide and wrap. The counters and STATUS are cleared by a core reset. Each
counter and STATUS bit takes its event within two ``clk`` cycles: PRODUCTS
of the accepted 32nd beat, TILES, FORMAT_ERRORS, EARLY_TLAST and
MISSING_TLAST of the LOAD's completion, and DROPPED, UNKNOWN_OPCODE and
UNKNOWN_PASS of the descriptor's acceptance. Bits that no field names read 0.

7.3 Configuration capture
-------------------------

The core works with its own copy of CONFIG, taken by a capture. A capture is
started by every write to CONFIG and by the end of every core reset. A write
to CONFIG during a capture is not lost: it starts one more capture when the
current one ends, which takes the value of CONFIG at that time. The core's
copy is always a value that CONFIG held, never a mix of two. The value of the
last write to CONFIG is in use in the core no later than 8 ``ring_clk``
cycles plus 9 ``clk`` cycles after the write packet is served. A capture that
a core reset meets waits for it and completes within the same bound after E4
(section 8.1). SNAP_STATUS.CONFIG_BUSY is 1 while a capture runs or waits.

The capture that the end of a core reset starts takes CONFIG as it stands at
E4 or later. The ring side sees its need on the second rising edge of
``ring_clk`` after E5, or the third if a synchronizer resolves late.
CONFIG_BUSY is 1 from that edge until the capture completes, and the request
rises on the next edge. A capture that is already open at E4 is acknowledged
but not used, and this capture follows it, with CONFIG_BUSY 1 throughout.

7.4 Snapshot
------------

A write to COMMAND with bit 0 or bit 1 set starts a snapshot. The core copies
STATUS, its configuration and the four counters in one ``clk`` cycle, and the
copy then appears in the snapshot registers. If bit 1 (CLEAR) is set, STATUS
and the counters are cleared in the same cycle as the copy, so no event is
lost between two snapshots. SNAP_STATUS.SNAP_BUSY is 1 from the write until
the snapshot registers hold the copy, at most 8 ``ring_clk`` cycles plus 9
``clk`` cycles. A snapshot that a core reset meets waits for it and completes
within the same bound after E4. A COMMAND write while SNAP_BUSY is 1 is
ignored, and so is one served on the ``ring_clk`` edge at which the copy
lands.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` is asserted asynchronously. ``tile_tready``, ``desc_ready`` and
``res_tvalid`` are 0 from the instant of assertion until the reset ends. The
inputs ``tile_tvalid``, ``desc_valid`` and ``res_tready`` are not gated, and
the core takes the reset at the third rising edge of ``clk`` after the
assertion. A transfer that a unit takes at either of the first two edges is
not shown at the port, and the reset clears it. A core reset clears the
descriptor queue, the loader, the transpose unit, the lanes, the result path,
the counters and STATUS. Descriptors, tiles and results in flight are lost,
and the words that a LOAD in flight was to write are undefined. The ring
registers keep their values. The tile source, the descriptor source and the
result sink share ``rst_n`` with the block, so after a core reset each stream
starts again at a tile, descriptor and product boundary.

The minimum low time of ``rst_n`` is 4 ``ring_clk`` cycles (40 ns, which is
34 ``clk`` cycles), with both clocks running. The core side needs only 2
``clk`` cycles, but the ring side of a snapshot may still be copying the
core-side holding register when the reset arrives, and the core must not load
that register again until the copy is over.

Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high.
The core reset ends at E4. A transfer can be accepted at E5 at the earliest.
``desc_ready`` stays 0 after E4 until a capture that takes CONFIG as it
stands at E4 or later has landed in the core, at most 8 ``ring_clk`` cycles
plus 9 ``clk`` cycles after E4 while the ring is out of reset. During a ring
reset the capture waits for the ring reset to end. A CONFIG write served
during a core reset is the value in use after it.

8.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously. ``ring_out_valid`` is 0 from the
instant of assertion until the reset ends. A packet taken at either of the
first two rising edges of ``ring_clk`` after the assertion is still served,
though ``ring_out_valid`` does not show it. A write there updates its
register, a CONFIG write can start a capture and a COMMAND write a snapshot,
which the core may still complete. A ring reset sets CONFIG to 0x0001, clears
the snapshot registers, SNAP_STATUS and the ring stage, and ends any capture
or snapshot in progress. The core keeps running with the configuration that
it last captured, which is always a value that CONFIG held, and the end of a
ring reset starts no capture.

The minimum low time of ``ring_rst_n`` is 2 ``ring_clk`` cycles (20 ns, which
is 17 ``clk`` cycles), with both clocks running. The core side of each
handshake needs 5 ``clk`` cycles of it to see the request fall and drop its
acknowledge. Let R1 be the first rising edge of
``ring_clk`` at which ``ring_rst_n`` is sampled high. The ring reset ends at
R4. From the third edge after the assertion up to and including R4, packets
are lost and do not appear at ``ring_out``, CONFIG is 0x0001 and no capture
or snapshot starts. A packet presented in the cycle after R4 (taken at R5) is
served.

8.3 Both resets
---------------

The two resets are independent and can overlap in any way. The outcome of
each is as stated above. After both have ended, the core's configuration is
the value taken by the capture that the end of the core reset starts. It is
the ring's CONFIG value unless that capture started before the ring reset
set CONFIG to 0x0001.

9 Test modes
============

In scan shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. Every flip-flop except the two asynchronously reset stages of each
reset synchronizer is on one of the 16 chains, and no chain ends on the first
stage of a synchronizer. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``.
Chains 0 to 14 hold ``clk`` flip-flops and chain 15 holds ``ring_clk``
flip-flops.
Clock gates pass the clock while ``test_mode`` or ``scan_en`` is 1.
