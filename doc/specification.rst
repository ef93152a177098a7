.. ----------------------------------------------------------------------------
.. specification.rst  Fushun-SGE block plan and specification
.. ----------------------------------------------------------------------------

==========================================
Fushun-SGE block specification
==========================================

1 Design
========

Fushun-SGE is a sparse tile-product engine. It computes C = P x Q for two
16x16 tiles of bitmap-compressed BF16 values and accumulates each element of C
in FP32. One datapath serves the forward pass and both gradient passes. The
block is hardened flat on ASAP7 as ``sge``, with a core clock of 850 MHz,
eight ``fakeram_256x64`` operand banks and two ``fakeregfile_64x64`` transpose
macros. The withdrawn ``fakeram7_256x256`` is never instanced.

Tiles are stored in the operand buffers exactly as they arrive, in row-major
order. Element C[i][j] pairs row i of P with column j of Q, and the pass
decides whether each operand is read by rows or by columns. The operand order
of each pass is given in the table below. A and B are the tiles named by the
PRODUCT descriptor.

.. table:: Operand order per pass

   =====  ==============  ==================================  ==================================
   Pass   Result          P rows come from                    Q columns come from
   =====  ==============  ==================================  ==================================
   FWD    C = A x B       rows of A, read directly            columns of B, through the metadata
   IGRAD  C = A x B^T     rows of A, read directly            rows of B, read directly
   WGRAD  C = A^T x B     columns of A, through the metadata  columns of B, through the metadata
   =====  ==============  ==================================  ==================================

A product passes through the units in the order of the data flow. The
scheduler takes descriptors and issues them in order. A LOAD makes the loader
take the next tile from the tile stream and write it into buffer A or B. A
PRODUCT first goes to the transpose unit, which writes the column metadata of
each operand read by columns into one of the two transpose macros. The
intersection unit then fetches P rows into a shared window and Q columns into
the column registers of the lanes, finds the matched index pairs and issues
them to the lanes. Each lane multiplies and accumulates one pair per cycle,
and the packer collects the finished elements into result beats. The ring
node holds the configuration and the counter snapshots in the ``ring_clk``
domain.

The block is sized at about 48,000 cells with four lanes, an estimate that the
first synthesis replaces (section 6.3). A product takes at most 320 cycles on
average on the sustained workload (section 6.2).

2 Arithmetic
============

This section is the only statement of the arithmetic. The reference model and
the RTL must agree with it bit for bit.

2.1 Sum
-------

Inputs are BF16 (1 sign, 8 exponent and 7 fraction bits) and results are
binary32. Index k is matched for element C[i][j] when the bitmaps mark both
P[i][k] and Q[k][j]. A matched value that is zero still forms a pair.

C[i][j] is the sum of P[i][k] x Q[k][j] over the matched k, taken
sequentially in ascending k. The accumulator starts at +0.0 for each element.
An element with no matched pair is +0.0 (0x00000000).

2.2 Inputs
----------

A BF16 input whose exponent field is 0 (zero or subnormal) is taken as zero
with its sign kept.

2.3 Products
------------

The exact product of two normal BF16 values has at most 16 significant bits,
so it is exact in binary32 unless its exponent leaves the normal range. The
product of each pair is formed as a binary32 value by the rules in the table
below, and only then added. A product flushed to zero therefore never
contributes its magnitude to the sum.

.. table:: Product rules

   ======================================  ==========================================
   Operands                                Product
   ======================================  ==========================================
   Either operand NaN                      NaN
   Infinity x zero                         NaN
   Infinity x non-zero (finite or not)     Infinity, sign is the XOR of the signs
   Zero x finite                           Zero, sign is the XOR of the signs
   Normal x normal, magnitude >= 2^128     Infinity with the product's sign
   Normal x normal, magnitude < 2^-126     Zero with the product's sign
   Normal x normal, otherwise              The exact product
   ======================================  ==========================================

2.4 Accumulation
----------------

For each matched pair in ascending k the accumulator becomes the binary32 sum
of the accumulator and the product, rounded to nearest even. The special
cases are listed below.

* A NaN addend, or the sum of +Inf and -Inf, gives NaN.
* A sum that overflows under round to nearest even becomes an infinity with
  its sign.
* A non-zero exact sum below 2^-126 in magnitude becomes zero with the sign of
  the sum. Such a sum is always exact, because both addends are multiples of
  2^-149, so no rounding takes place before the flush.
* An exact zero sum is +0.0, except that (-0) + (-0) is -0. Since the
  accumulator starts at +0.0, an element whose products are all -0 gives +0.0.

Every NaN result is the quiet NaN 0x7FC00000, whatever the NaN inputs were.
Adding in numpy float32 and then flushing subnormal results to zero with
their sign gives the same sums, which makes a convenient cross-check of the
reference model.

3 Tile and result formats
=========================

A tile is one 256-bit bitmap beat followed by ceil(n/16) value beats, n being
the number of set bits. Values are packed in row-major order, sixteen per
beat, so a tile occupies 1 to 17 words of a buffer. The loader frames each
tile by the popcount of its bitmap, and ``tile_tlast`` is only checked. A
product returns 32 result beats, each holding one half column of C as eight
FP32 values, with the tag, column and half in ``res_tuser``. The order of the
beats within a product is free, and products leave in descriptor order.

The bit-level formats are given in the interface specification. Descriptors
are in section 3, tiles and their framing errors in section 4, result beats
in section 5, and the register ring in section 7.

4 Units and pipeline
====================

The units are listed in data-flow order in the table below, with their main
storage and the first cell estimate. The estimates are those of the plan
before synthesis.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 16 32 22 8 8

   * - Unit
     - Instance
     - Job
     - Main storage
     - Cells (plan)
     - Cells (synthesis)
   * - Scheduler
     - ``u_sched``
     - Descriptor queue, decode and drop, in-order issue, address interlocks
     - 4-entry queue, tracker of 4 products still reading
     - 1,500
     - 1,441
   * - Loader
     - ``u_loader``
     - Tile framing by popcount, buffer writes, tlast checks
     - 256-bit input register, word counter
     - 2,000
     - 2,939
   * - Operand buffers
     - ``u_opbuf_a``, ``u_opbuf_b``
     - Tile storage, read and write arbitration, three-cycle reads
     - Four ``fakeram_256x64`` each, bank address, slice capture and gather
       registers, two-entry write buffer
     - 4,000 (both)
     - 11,340
   * - Transpose unit
     - ``u_transpose``
     - Column metadata of operands read by columns
     - Two ``fakeregfile_64x64``, bitmap register, free flags
     - 3,000
     - 5,074
   * - Intersection unit
     - ``u_intersect``
     - P window, Q column gather, match pickers, issue to the lanes
     - Eight 272-bit window rows, double-buffered column registers per lane
     - 15,000
     - 61,658
   * - Lanes
     - ``gen_lane[l].u_lane``
     - BF16 multiply and FP32 accumulate
     - Multiplier, two-stage adder, two accumulation contexts
     - 4,000 each
     - 3,654 each
   * - Packer
     - ``u_packer``
     - Result beats, product order, output hold
     - Half-column registers per lane, 4-beat output FIFO
     - 4,500
     - 10,043
   * - Ring node
     - ``u_ring``
     - Ring stage, registers, clock-domain crossings
     - CONFIG, snapshot registers, holding registers, synchronizers
     - 1,500
     - 1,641

With four lanes the plan's estimates add up to 47,500 cells before scan,
clock tree and repair. The first synthesis gives 109,238 cells (19,887 um2),
and the per-unit counts of that synthesis are given in the last column
(section 6.3). All core logic is clocked by ``clk`` and reset synchronously by
the output of ``u_core_reset``, and the ring logic by ``ring_clk`` and
``u_ring_reset`` (section 7.2). Only control flops (valid bits, states,
counters and pointers) have a reset. Datapath registers have none.

4.1 Scheduler
-------------

The scheduler decodes each descriptor as it is accepted. A descriptor with an
unknown opcode or pass is dropped as it is accepted and takes no queue entry,
and its event pulse for the ring node follows on the next edge. The queue
holds up to four descriptors that have not issued. A LOAD issues when the
loader is ready and its 17-word range, taken modulo 256 in the same buffer,
overlaps the A or B range of no issued product whose reads are still
running. The scheduler tracks
up to four such products and stalls PRODUCT issue while the tracker is full. A
PRODUCT issues when every issued LOAD has completed. These rules give the
execution order of the interface specification, section 3.2.

4.2 Loader
----------

The loader registers each input beat, counts the set bits of the bitmap beat
and stores beat m of the tile at word (address + m) mod 256 of the named
buffer. ``tile_tready`` is low while no LOAD runs or while the buffer's write
buffer is full. A LOAD completes once its last word is accepted and the
target buffer reports that its write buffer is empty. An early ``tile_tlast``
only sets STATUS.EARLY_TLAST and counts, and the loader continues to the
popcount length. A missing ``tile_tlast`` sets STATUS.MISSING_TLAST and counts,
and the next beat is taken as the next bitmap.

4.3 Transpose unit
------------------

For each operand read by columns (B in FWD, A and B in WGRAD, none in IGRAD)
the transpose unit reads the tile's bitmap word through read port 1 of its
buffer, as one window read at the tile address with rotation 0. It then writes
22 words of metadata, one word per cycle, into one transpose macro. The
metadata of the Q operand (B) starts at word 0 and that of the P operand in
WGRAD (A) at word 32, so both operands of a WGRAD product fit one macro. The
layout of the 22 words is given in the table below, offsets counted from the
operand's base.

.. table:: Metadata layout of one operand

   ======  ==================================================================
   Word    Contents
   ======  ==================================================================
   0..15   Word j, nibble k (bits 4k+3..4k) holding the set bits of row k
           below column j
   16      Row bases of rows 0..7, row k in bits 8k+7..8k
   17      Row bases of rows 8..15, row k in bits 8(k-8)+7..8(k-8)
   18..21  Column bitmaps, column j in bits 16(j mod 4)+15..16(j mod 4) of
           word 18 + j/4, bit k marking element (k, j)
   ======  ==================================================================

The base of row k is the number of set bits in rows 0 to k-1. The offset of
element (k, j) in the packed values is the base of row k plus nibble k of
word j. A full tile's last row base is 240, so eight bits suffice.

Product t, counting every accepted product of any pass, uses macro t mod 2, so
the metadata of product t+1 is written while product t is in the lanes. Lanes
can still be reading product t-1 from the same macro when product t+1 is due
there. Each macro therefore has a free flag, cleared when a metadata write
starts and set by the intersection unit's release of that macro. A write
waits for the flag, and an RTL assertion checks that no write reaches a busy
macro. A read of the metadata returns its word two cycles after the request.

4.4 Intersection unit
---------------------

Columns are dealt to the lanes in groups of LANES in ascending order. In group
g lane l takes column g x LANES + l, and the last group is partial for LANES =
5 and 6. The P window holds eight rows of 272 bits (a 16-bit row bitmap and up
to 16 values) shared by all lanes. Rows are fetched in the sequence product,
column group, row 0 to 15, so each P row is fetched once per column group.

P and Q values come through read port 0 of buffers A and B. The sources of
the rows and columns are listed below.

* A direct P row (FWD and IGRAD) takes its bitmap from the A bitmap word, read
  once per product, and its values from one window read, or two when they
  spread over five granules.
* A transposed P row (WGRAD) is gathered through the metadata at base 32. Each
  bank reads its own granule in the same cycle, which takes about 3.4 cycles
  for a row of eight values.
* A Q column is read directly in IGRAD and gathered through the metadata at
  base 0 in FWD and WGRAD. It goes into the lane's double-buffered column
  register, and the next column is loaded while the current one is in use.

Each lane walks the 16 rows of its column in order, with two accumulation
contexts on alternate cycles. For each element the picker ANDs the row bitmap
with the column bitmap and takes the matched k in ascending order. The P value
is selected by the popcount of the row bitmap below k and the Q value by the
popcount of the column bitmap below k. Because the two contexts of a lane work
on different window rows, the P select is 128:1 per lane. It is built as one
16:1 select for each window row, held in a module of its own
(``sge_intersect_select``) so that synthesis reduces it within the row, and an
eight-input OR of the row results. The Q select is built the same way from one
16:1 select for each of the two column registers. An element with no match is
issued as one pair with first and last set and both values +0.0.

The issue tag carries the P id, the column and the row. Only the row group is
stored in the picker's context, select and issue registers, and the column
(group x LANES + lane) is formed at the tag output, so that no register holds
the lane index as a constant. The group fits two bits for every lane count
from 4 to 6.

A window row is released once every lane that needs it has finished it, so
lanes can drift up to eight rows apart, across group and product boundaries.
A transpose macro is released once the last P row of its product has entered
the window and its last Q column is built. The scheduler is told when every
operand read of a product has returned, in product order.

4.5 Lanes
---------

A lane takes one pair per cycle. The BF16 multiplier forms the binary32
product of section 2.3, and the FP32 adder has two pipeline stages, so the
accumulation loop spans two cycles. Two accumulation contexts, each on a
different row of the lane's column, issue on alternate cycles, and pairs of
one context are always at least two cycles apart. A context that finishes an
element hands the value to the packer and takes the next row.

4.6 Packer
----------

The packer collects the elements of each lane in half-column registers and
moves each complete half column into a 4-beat output FIFO. Beats of one
product leave in completion order and products in descriptor order.
``res_tlast`` is set on the 32nd beat. A beat once offered is held until it is
accepted, and the packer returns a credit to the intersection unit for each
half-column register that it empties.

4.7 Ring node
-------------

The ring node forwards each packet after one ``ring_clk`` cycle and serves the
registers of the interface specification, section 7. The counters and STATUS
live in the core domain and are reached through the snapshot. The core's
configuration is a copy taken by a capture. Both exchanges are described in
section 7.4.

5 Operand buffers
=================

5.1 Bank maps
-------------

The old and new bank maps of one buffer are compared in the table below. A
granule is one 64-bit slice of a 256-bit word.

.. table:: Bank maps

   ===============  ===========================  ====================================
   Map              Macros per buffer            Location of word w
   ===============  ===========================  ====================================
   Old, withdrawn   one ``fakeram7_256x256``     word w at address w
   New              four ``fakeram_256x64``      bits 64s+63..64s at address w of
                                                 bank s, s = 0 to 3
   ===============  ===========================  ====================================

Bank s of buffer A is ``u_opbuf_a.gen_bank[s].u_bank.u_macro``, and likewise
for buffer B. Value v of a tile lies in bank ((v mod 16) div 4).

5.2 Window reads
----------------

Each bank has its own address register, so a read is a 256-bit window that
can start at any granule. A window that starts at granule g of word w takes
granules g to 3 of word w and granules 0 to g-1 of word w+1 (mod 256). Bank b
reads address w+1 when b is below g, and address w otherwise. The slice select
rotates the four slices into order, so that bits 64i+63..64i of the read data
come from bank (g + i) mod 4. The table below gives the window that starts at
granule 2 of word w.

.. table:: Window starting at granule 2 of word w

   ======  ========  ==================
   Bank    Address   Read data bits
   ======  ========  ==================
   0       w+1       191..128
   1       w+1       255..192
   2       w         63..0
   3       w         127..64
   ======  ========  ==================

A gather uses the same registers with four unrelated addresses, each bank
reading the granule that holds its value. Banks that a read does not enable
return undefined data in their slices.

5.3 Arbitration and writes
--------------------------

Each buffer has two read ports. Port 0 serves the intersection unit and has
priority. Port 1 serves the transpose unit and is granted in the same cycle
when its banks are disjoint from those of port 0. A read is granted whole or
not at all. Reads always win over writes, so a read sees contention only from
the other read port. A write of a 256-bit word writes all four banks at the
same address, each bank in its first cycle free of reads, through a two-entry
write buffer. Contention with writes never delays a read.

5.4 Read path
-------------

The operand read is fixed at three cycles without bank contention, counted
from the bank address register to the gather register. The registers of the
path are listed in the table below. A request granted on edge T loads the
bank address registers (edge 0), and the read data is valid in the cycle
after edge T+3. The RTL asserts this latency, and the operand buffer bench
measures it.

.. list-table:: Read path
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Register
     - Path into it
   * - 0
     - Bank address register, beside its macro
     - Grant and per-bank address from the requester
   * - 1
     - Macro address and enable latch
     - About 10 um of wire
   * - 2
     - Slice capture register, in the macro's pin channel
     - 218 ps access (240 ps with the 10% typical-view derate) and under 10 um
       of wire
   * - 3
     - Gather register, at the row's inner edge
     - Up to 70 um of wire and the 4:1 slice select

5.5 Read path timing budget
---------------------------

Each cycle of the read path has 1,176 ps. The budget of each cycle at the
slow corner is given in the table below. The macro figures come from the
typical-only views with the 10% derate, and the standard-cell figures are
allowances, so all of them are estimates until the first timing run at the
slow corner replaces them.

.. table:: Read path budget (ps, estimates)

   ================================  =======  =======  =======
   Item                              Edge 1   Edge 2   Edge 3
   ================================  =======  =======  =======
   Register clock to output          70                70
   Macro access (derated)                     240
   Wire with buffers                 20       20       90
   Slice select                                        60
   Setup (macro pin derated, flop)   55       40       40
   Setup uncertainty                 35       35       35
   Total                             180      335      295
   Margin in 1,176 ps                996      841      881
   ================================  =======  =======  =======

The path into edge 0, from the requester's address logic and the grant to
the register beside the macro, lies in the requester's own cycle and is not
one of the three. It carries the longest wire of the read, from the centre of
the core to the macro rows.

6 Throughput
============

6.1 Derivation
--------------

At 50% density each bitmap bit is set with probability 1/2, so index k is
matched for an element with probability 1/4. An element then has 4 matched
pairs on average and a product has 256 x 4 = 1,024. A lane takes one pair per
cycle, so four lanes need at least 256 cycles per product. The overheads
above that bound are listed below.

* Elements with no match still take one issue slot. At 50% density this is
  (3/4)^16 of the elements, under three per product.
* A context issues at most every second cycle, so a lane loses cycles when one
  of its contexts waits for a window row or a column.
* Lanes of one group receive different numbers of pairs, and the eight-row
  window bounds how far they drift apart.
* Operand supply. Each P row is fetched once per column group, 64 times per
  product at LANES = 4. A transposed row costs about 3.4 read cycles, so WGRAD
  spends about 218 read cycles on port 0 of buffer A. Reading one granule per
  cycle would cost 8 cycles a row and 511 a product.
* The metadata of the next product (up to 44 words) is written while the
  current one runs and costs no cycles as long as its macro is free.

A first estimate of this scheme, charging each P row and Q column for the bank
reads that fetch it, gave about 285 cycles per product in FWD and IGRAD and
288 in WGRAD at LANES = 4. With a four-row window FWD gave 314, so the window
depth is a budgeted item. The cycle model includes the operand supply and must
confirm at most 300 cycles in each pass before the RTL is fixed, which leaves
6% for effects that the model leaves out. If WGRAD misses, the window grows to
hold all 16 P rows of a product, so that each transposed row is gathered once.

6.2 Figures
-----------

The sustained workload runs at least 48 back-to-back products of each pass on
random 50% tiles. The tiles are loaded into two alternating 17-word slots per
buffer and the streams are never stalled. The figure of a pass is the average
interval between the last result beats of consecutive products, after the
first four. The bench prints ``FIGURE tile_cycles N``, N being the largest of
the three passes, and the limit is 320 cycles. The figures of the cycle model
and of the sustained workload run at LANES = 4 are given in the table below.

.. table:: Cycles per product

   =====  ===========  ==========================  =======
   Pass   Cycle model  Sustained workload run      Limit
   =====  ===========  ==========================  =======
   FWD    287.7        287.3                       320
   IGRAD  289.5        285.8                       320
   WGRAD  292.0        290.7                       320
   =====  ===========  ==========================  =======

The cycle model figures are from ``python3 -m model.sge_cycles --lanes 4
--window 8 --products 48`` (seed 1), and the run figures from the testbench
run ``+test=workload +seed=1`` on the RTL. Both stay under the 300 cycles
that the plan required of the model, which leaves 6% for effects that the
model leaves out. The figure grows with the number of matched pairs, so a
random draw that is denser than 50% gives more. Four other seeds of the
workload run gave 292.6 to 305.0 cycles, all under the limit.

6.3 Lane count
--------------

LANES is a parameter of ``sge`` with a default of 4. Three lanes cannot reach
320 cycles, because 1,024 / 3 = 341, so LANES is 4, 5 or 6. At the first
synthesis it is set to the value whose synthesized cell count lies nearest
48,000. If the design is still far from 48,000, the planned size is corrected
here, and nothing is padded or removed to reach it. The candidates are
compared in the table below.

.. table:: Lane count

   =====  ==========================  ============================
   LANES  Lower bound (1,024/LANES)   Cells
   =====  ==========================  ============================
   4      256                         109,238 (synthesized)
   5      205                         about 118,300 (estimate)
   6      171                         about 127,400 (estimate)
   =====  ==========================  ============================

The count for four lanes is that of the first synthesis of the whole block.
Each further lane adds a lane (3,654 cells), a match picker (about 3,130), a
column register pair (1,174) and a packer half-column register (1,172), so
the counts for five and six lanes are estimated from the per-module counts of
that synthesis and were not synthesized. LANES is therefore 4, the value
nearest 48,000. The design is still far from 48,000, so the planned size is
corrected to about 110,000 cells. The intersection unit holds 61,658 of them,
because its two gather engines (12,858 cells each) and row preparation
(6,570 each) unpack every row and column by element index, and each lane's
128:1 P select sits in its match picker. The synthesized netlist is within
the sign-off ceiling of 1.5 times 96,000 logic cells.

The sign-off limit of 96,000 cells is a ceiling against an oversized netlist,
not a size target.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks of each mode are listed in the table below. Setup uncertainty is
35 ps and hold uncertainty 8 ps in both modes. Setup is closed at SS, 0.63 V,
100 C with 5% OCV, and hold at SS and FF.

.. table:: Clocks

   ==========  =====  =========  =========  ==============================================
   Clock       Mode   Period     Frequency  Source
   ==========  =====  =========  =========  ==============================================
   clk         func   1.176 ns   850 MHz    LPDDR5X DFI clock at 6,800 MT/s and 1:4
   ring_clk    func   10 ns      100 MHz    SoC register ring, asynchronous to clk
   clk         shift  10 ns      100 MHz    Scan shift
   ring_clk    shift  10 ns      100 MHz    Scan shift
   ==========  =====  =========  =========  ==============================================

The core clock equals the memory controller's DFI clock, so the engine keeps
pace with its share of memory bandwidth.

7.2 Reset structure
-------------------

Each domain has one reset synchronizer (``u_core_reset`` on ``clk``,
``u_ring_reset`` on ``ring_clk``). It contains two flops with an asynchronous
reset, asserted at once and released synchronously, followed by two plain
flops. The inverted output of the fourth flop is the domain's synchronous,
active-high reset, and it drives all reset logic of the domain, which takes
the reset at the third rising edge of its clock after the assertion. The
output of the second flop, ANDed with the inverse of the synchronous reset,
is the domain's active signal. It falls at the instant of assertion and rises
after the reset has ended. The active signal gates only the output
handshakes (``tile_tready``, ``desc_ready`` and ``res_tvalid`` in the core,
``ring_out_valid`` in the ring), so that no port shows a transfer once a
reset has arrived. The inputs ``tile_tvalid``, ``desc_valid``,
``res_tready`` and ``ring_in_valid`` reach the units ungated.

An asynchronous reset wired straight to the synchronous reset logic would
reach the flops at different times relative to a clock edge. A reset arriving
near an edge could then reset only some of them, and a core capture of a
half-reset configuration could follow. The two plain flops turn the reset
into a clocked signal that static timing checks, so the whole domain enters
and leaves reset on the same edge. The active signal is asynchronous as well,
so it gates no input. A unit can therefore take a transfer at the first two
edges after the assertion that its port does not show. The core reset clears
it, and a ring packet taken there is still served.

7.3 Each reset alone
--------------------

A core reset clears the scheduler, the loader, the transpose unit, the
intersection unit, the lanes, the packer, the counters, STATUS and the core's
copy of the configuration. It leaves the ring registers unchanged, and the
operand buffers except the words that a LOAD in flight was to write, which
are undefined. A ring reset sets CONFIG to 0x0001, clears the snapshot
registers, SNAP_STATUS and the ring stage, and ends any capture or snapshot
in progress. The core keeps running with its captured configuration.

The minimum low time of ``rst_n`` is 4 ``ring_clk`` cycles (40 ns, or 34
``clk`` cycles) with both clocks running. The core side needs only two edges
to carry the asserted level into the two plain flops, but a core reset that
arrives just after the core raised the snapshot acknowledge must outlast the
ring side's copy of the core-side holding register, or the core could load
that register again during the copy. The minimum low time of ``ring_rst_n``
is 2 ``ring_clk`` cycles (20 ns, or 17 ``clk`` cycles), of which the core
side needs 5 ``clk`` cycles to see a request fall and drop its acknowledge.
A core reset ends at E4, the fourth rising edge of ``clk`` counted from the
first at which ``rst_n`` is sampled high, and the first transfer can be
taken at E5. A ring reset ends at R4, counted in the same way on
``ring_clk``, and the first packet is taken at R5. The interface
specification, section 8, gives the cycle-exact rule and the outcome of
overlapping resets.

7.4 Clock-domain crossings
--------------------------

Configuration is held in the ring domain and the core works with a copy. A
capture is started by each write to CONFIG and by the end of each core reset.
At the start of a capture the ring side loads CONFIG into a holding register,
which is not reset and stays stable until the acknowledge returns. A
four-phase request and acknowledge then carries the value across. A write to
CONFIG during a capture sets a pending flag, which starts one more capture
when the current one ends. No capture or snapshot starts during a ring reset.

The core keeps a capture need, set by its reset and met when a capture lands
in the core after the reset. The core raises the need to the ring only after
the reset has ended (from E5), through a two-stage synchronizer on
``ring_clk``. The configuration request crosses to the core through a
synchronizer that the core reset does not clear, so the core sees at E4
whether a request is already open. Such a request carries a holding register
loaded before E4, and it is acknowledged but not used. The need is therefore
met only by a capture started after E4, or at the last ``ring_clk`` edge
before E4, which holds CONFIG as it stands at E4. ``desc_ready`` stays low
after a core reset until the need is met.

A snapshot uses a four-phase request and acknowledge as well. On the
synchronized request the core loads a core-side holding register in one cycle
with STATUS, its configuration and the four counters, and clears STATUS and
the counters in the same cycle when CLEAR is set. The ring side copies the
holding register into the snapshot registers when the synchronized
acknowledge arrives. The holding register is not reset, only the request and
acknowledge are, so a core reset does not clear a copy in transit. The core
loads it again only on a request that it synchronizes after its reset has
ended, and the minimum length of ``rst_n`` covers the ring side's copy
(section 7.3).

The signals that cross are listed in the table below.

.. table:: Crossings

   ================================  =========  ======  =========================================
   Signal                            Direction  Bits    Crossing
   ================================  =========  ======  =========================================
   Configuration request             to core    1       ``sge_sync`` without reset
   Configuration acknowledge         to ring    1       ``sge_sync``
   Capture need, raised after reset  to ring    1       ``sge_sync``
   Configuration holding register    to core    2       Qualified by the synchronized request
   Snapshot request                  to core    1       ``sge_sync``, reset by the core reset
   Snapshot clear flag               to core    1       Held with the request
   Snapshot acknowledge              to ring    1       ``sge_sync``
   Snapshot holding register         to ring    134     Qualified by the synchronized acknowledge
   ================================  =========  ======  =========================================

Each crossing path is constrained by set_max_delay of one core period
(1.176 ns) in place of a false path. A holding register bit then settles well
before the synchronized request or acknowledge that qualifies it can be seen,
which takes at least one full cycle of the receiving clock.

7.5 Modes, scan and clock gates
-------------------------------

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and both clocks run at 10 ns. Full scan uses 16 chains,
chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``. No chain crosses a
domain and none ends on the first stage of a synchronizer. Only the two
asynchronously reset stages of each reset synchronizer stay off the chains.
The scan flops are swapped in after the floorplan and stitched after global
placement (``flow/scan_stitch.tcl``), and ``scan_out`` is tied low in the RTL
until then.

The stitch keeps the flops behind one clock gate together, because the tree
clocks a gate's registers up to about 70 ps ahead of the ungated ones and a
shift path from one group to the other then misses hold. The groups follow a
serpentine of bands eight rows high by their centres, the flops of each group
follow the same serpentine, and the order is cut into chains of equal length
(about 1,240 flops on ``clk`` and 183 on ``ring_clk``). The second stage of each synchronizer
follows its first stage directly, so a first stage feeds one flip-flop only.
Each chain stays within one clock tree, and the flow times the shift paths
with ``scan_en`` free, so their hold is repaired like any other path and no
lockup latch is needed. Every scan flop (``SDFH``) has only an inverted
output, so a chain of length L inverts the shifted data L times. The chain
list is written to ``scan_chains.json`` beside the layout for the scan flush
simulation.

Clock gates are ``sge_clock_gate``, a wrapper of ``ICGx1_ASAP7_75t_R`` whose
SE pin is driven by ``test_mode`` or ``scan_en``. They are used for large
register banks that load rarely (window rows, column registers, half-column
registers and holding registers), each gate covering at least 16 flops.

7.6 Clock tree
--------------

Each clock has one tree from its port. The root buffer is ``BUFx24`` and the
tree below it uses ``BUFx12f`` only, in LVT like the flops. The tree is
estimated with M5's resistance (19 ohm/um) in place of the platform's
51 ohm/um, and its nets route on M2 to M7 like the signals. The platform's
lowest clock layer of M4 gave every clock pin its own M4 segment, which the
flop-dense window and select areas could not hold. The tree builder would put the macros on a tree of their
own, balanced only coarsely against the registers, so their twelve clock pins
are taken off ``clk`` before the tree is built. Afterwards each macro gets a
clock buffer of its own at its clock pins, of the same cell as the nearest
ungated leaf buffer of the register tree and fed by that buffer's input net
(``flow/macro_clocks.tcl``). The macros are then clocked at the depth of the
register leaves around them, which the three-cycle read path and the macros'
hold requirement both need. Joined to a leaf net directly, as in run
closure-vt, a macro's pins lengthened that leaf net, and its registers had
the slowest clock pins of the block (70.3 ps at TT against the limit of 60).

The 402 clock gates are sinks of the root tree, and the tree builder builds a
subtree below each gate and balances it with the ungated registers. The SDC
is read again once the tree is built, so that the port budgets count from the
mean clock arrival, and then setup and hold are repaired at the slow and fast
corners with a hold margin of 5 ps on top of the 8 ps hold uncertainty.

8 Floorplan
===========

8.1 Outline
-----------

The core is a rectangle at 1.2:1, sized for 56% starting utilization counting
standard cells and macros over the core area. The macro area is
8 x 16.72 x 42.0 + 2 x 8.36 x 28.0 = 5,617.9 + 468.2 = 6,086.1 um2. With the
plan's estimate of about 7,400 um2 of cells, the core area is
(7,400 + 6,086) / 0.56 = 24,082 um2, that is about 170.0 x 141.7 um. The
outline is derived from the synthesis of the frozen RTL and stays fixed from
RTL freeze on (``flow/floorplan.py`` writes it for every later netlist). That synthesis has 14,003.3 um2 of standard
cells, and swapping its 19,017 flip-flops for scan flip-flops adds 1,386.3 um2,
so the core needs (14,003.3 + 1,386.3 + 6,086.1) / 0.56 = 38,349 um2. At 1.2:1
that is 215.1 x 179.3 um. The width is rounded to the placement site and the
height to the row, which gives 215.136 x 179.280 um and 55.7% utilization. The
die adds a 2.16 um margin on each side for the pins and measures
219.456 x 183.600 um, 0.0403 mm2. The first estimate and the frozen outline
are compared in the table below.

.. table:: Outline

   ==========================  ===============  ===========================
   Item                        First estimate   From the frozen synthesis
   ==========================  ===============  ===========================
   Standard cell area (um2)    7,400            15,389.6 (with scan)
   Macro area (um2)            6,086            6,086.1
   Core area at 56% (um2)      24,082           38,349
   Core width (um)             170.0            215.136
   Core height (um)            141.7            179.280
   Die (um)                    not derived      219.456 x 183.600
   ==========================  ===============  ===========================

8.2 Placement
-------------

Data flows from west to east. The bank row of buffer A lies along the north
core edge and that of buffer B along the south edge, both in the western
95 um. Each row is ordered S0 (MY), channel, S1 (R0), S2 (MY), channel, S3
(R0) from west to east. The macro pins are on the left edge in R0, so the pins
of two banks face each 14 um channel, and the row measures
4 x 16.72 + 2 x 14 = 94.9 um. The bank address and slice capture registers are
placed in the channels, and the gather register at the row's inner edge
between them. The loader and scheduler sit in the band between the rows, next
to the west pins.

The transpose macros stand east of the rows near the middle of the core,
beside the transpose unit and the Q column gather. The intersection unit
occupies the centre, the lanes a column further east with lane 0 to the north,
and the packer lies along the east edge. The ring node sits in the south-east
corner by the ring pins. The intersection unit's wiring, popcount trees and
value selects congest, so the placement target density is kept close to the
core's average and the unit does not pack above it. Each picker's row selects
are modules of their own, which the placer puts beside the window rows that
they read (run select-trees). Every cell is placed with one site of padding on each side, which
leaves room on M1 and M2 for the router to reach its pins; with the padding
counted the target density is 0.62, about 0.52 without it. The placer's
routability mode is off: it stopped short of its target and left the window
and the pickers at up to 88% cell area in 10 um squares, where without it the
densest square holds 61%. A density guide over the centre sized for the unit alone made
it spill into the corners at up to 84% and overflow global routing there. The
bank channels keep a density guide of 50%, so that the bank address and slice
capture registers find room beside the macro pins.

The pins are placed by side as listed in the table below.

.. table:: Pins by side

   ======  ==============================================  =====  ===============================
   Side    Ports                                           Pins   Extent
   ======  ==============================================  =====  ===============================
   West    ``clk``, ``rst_n``, ``tile_*``, ``desc_*``      327    Between the two macro rows
   East    ``res_*``                                       280    Whole edge
   South   ``ring_*``, ``test_mode``, ``scan_en``,         102    East of the buffer B row
           ``scan_in``, ``scan_out``
   ======  ==============================================  =====  ===============================

The west pins have about 57.7 um between the macro rows, about 0.18 um per
pin, which is between three and four M4 tracks.

8.3 Routing and ECO
-------------------

Global routing reserves 40% of M2, 30% of M3 and 15% of M4 to M7 for the
detailed router (``flow/pre_global_route.tcl``) and routes clock and signal
nets on M2 to M7. M2 and M3 carry the cells' pin access, so they keep the
larger reserve, which moves long wires up to M4 to M7; a larger reserve still
leaves overflow over the window and the pickers. The router may take up to
100 extra iterations to remove the overflow. Timing is not repaired at
global route but on the routed block.

The detailed router runs to convergence, up to its default of 64 iterations
(``make route``). ``make final`` then takes the routed database through the
timing ECO that ``ECO`` selects, and makes the final reports, the netlist and
the GDS from its result. The ECOs are listed in the table below.

.. list-table:: Timing ECO of make final
   :header-rows: 1
   :widths: 16 84

   * - ``ECO``
     - Steps
   * - ``vt``
     - Threshold-voltage swaps (``flow/eco_vt.tcl``). The routed wires are
       extracted in a session that saves no database, then clock slew, slew
       and hold with the 5 ps hold margin are repaired at the slow and fast
       corners by swapping cells between the R, L and SL flavors of the same
       cell. No cell moves, and the stage stops if a routed wire changes.
   * - ``route`` (default)
     - The swaps, then ``flow/eco.tcl``, which puts hold cells in front of the
       endpoints that the swaps leave, slows input buffers with short hold
       paths and strengthens the drivers of nets over the slew limit and the
       clock buffers whose register pins see too much slew. The changed
       nets are then routed by ``flow/eco_route.tcl`` while every other net
       keeps its wire, and the swaps run again.
   * - ``0``
     - None. The routed database goes to the final stage as it is.

9 Power and layers
==================

9.1 Grid
--------

Signals are routed on M2 to M7, and M8 and M9 carry only power. The power grid
is listed by layer in the table below, with widths and pitches in um. The
pitch is that of one rail, and the VDD and VSS straps of a layer alternate.

.. table:: Power grid

   ======  ======  =====  =====  ==================================================
   Layer   Grid    Width  Pitch  Use
   ======  ======  =====  =====  ==================================================
   M1, M2  Core    0.018  0.54   Followpins along the standard cell rows
   M5      Core    0.120  10.8   Via stack to every M2 rail it crosses
   M6      Core    0.288  10.8   Straps
   M7      Core    0.544  10.8   Straps
   M5      Macro   0.120  2.7    Vias to the macros' M4 supply pins
   M6      Macro   0.288  5.4    Straps
   M7      Macro   0.544  5.4    Vias to M8
   M8      Core    1.600  5.4    Straps
   M9      Core    1.600  5.4    Straps, the block's supply pins
   ======  ======  =====  =====  ==================================================

The macro grid covers each macro and a 1 um halo around it, where it replaces
the core grid's M5 to M7. Each M5 strap of the core grid reaches every M2 rail
that it crosses through a via stack on M3 and M4. The core M5 and M6 straps
share the M7 pitch, since at half that pitch the stacks took enough of M3 and
M4 to leave cut-spacing and spacing violations there in detailed routing. M2
to M4 carry no straps, and outside the macros M5 to M7 hold the same straps as
the grid of run first-signoff (the first grid), so the congested east half
loses no signal tracks. M8 and M9 take no signal tracks, so each of them is
59% metal. The via arrays from M6 to M8 use a cut pitch of 0.078 um and those
from M8 to M9 0.114 um, which the sign-off deck accepts.

Two offsets avoid partial via arrays. The M8 straps are placed so that their
edges lie at least 0.8 um from the ends of the M7 straps at the macro halos,
and the macro M6 straps lie wholly inside the 28 um register files.

9.2 Supply current
------------------

The static IR analysis uses the sustained workload's activity at the slow
corner (SS, 0.63 V). Each macro is counted at the figure of its typical view
in the power analysis plus an allowance for its array, 5 mW for each
``fakeram_256x64`` and 3 mW for each ``fakeregfile_64x64``. The loads are
listed in the table below. These power figures are estimates.

.. table:: Supply current at SS

   =====================  =====  ==========  ==========  ============
   Load                   Count  Each (mW)   Total (mW)  Current (mA)
   =====================  =====  ==========  ==========  ============
   ``fakeram_256x64``     8      7.42        59.4        94.3
   ``fakeregfile_64x64``  2      7.71        15.4        24.5
   Standard cells                            22.0        34.9
   Total                                     96.8        153.6
   =====================  =====  ==========  ==========  ============

A bank's 11.8 mA enters the grid over its 16.72 x 42.0 um footprint, and a
register file's 12.2 mA over 8.36 x 28.0 um, so the macros are the densest
loads of the block, at 15 to 50 times the average power density of the
standard cell area.

9.3 Static IR drop
------------------

The static IR drop limit is 3% per rail, 18.9 mV at 0.63 V, and it belongs
wholly to the block because the block is hardened flat with no level below
it. The chip's grid is taken to feed each rail from a bump every 43.2 um in
both directions, the VSS bumps offset by half a pitch from the VDD bumps, each
bump a 16 um pad over the M9 straps of its rail. Feeding the whole grid from
every top strap would hide most of the drop. Inside the core there are 15 VDD
and 16 VSS bumps, about 10 mA each, and each pad covers three M9 straps of its
rail. The feed points are generated from the floorplan by
``scripts/power_sources.py``, five along each strap under a pad.

The grid is sized before routing by a placed estimate
(``scripts/ir_placed.tcl``), which aims at 2.2% (13.9 mV) per rail. The margin
to the limit covers two effects. On the routed database of run first-signoff
the sign-off analysis reads about 8% above the estimate, and a placed database
lacks the clock tree and the repair buffers (6.3 mW), which added 0.8 mV to the
VDD estimate there.

Each bank drains through the macro grid. Its six M5 straps per rail cross
eight M6 straps, so each of the 48 two-cut M5-M6 via arrays carries about
0.25 mA and drops about 1.5 mV, and no current runs more than 2.7 um along M6
before it reaches M7. On the first grid, where the core grid's M6 and M7 at
10.8 um crossed the macros, the same vias carried up to 1.2 mA and the bank's
current ran up to 5.4 um along M6. The top mesh spreads each bump's current over the block with
30% of each layer per rail against 7.4% at the first grid's 21.6 um pitch, and
each pad feeds 15 points instead of 5. On the placed database of run
first-signoff, making the M8 and M9 mesh and its vias ideal lowered the worst
VDD drop of the first grid from 49.3 to 31.1 mV, and making V5 to V7 ideal
lowered it to 16.2 mV.

The estimates and the sign-off figures are compared in the table below. This
grid was estimated on the placed database of run first-signoff with its grid
rebuilt. The first grid's worst drop is at the supply pins of bank 0 of operand buffer B.
With this grid, the worst VDD drop is at register file 0 of the transpose unit
and the worst VSS drop at bank 0 of operand buffer B, and no standard cell
drops more than 7.6 mV.

.. table:: Worst static IR drop per rail

   =======================================  ===========  ===========
   Analysis                                 VDD (mV)     VSS (mV)
   =======================================  ===========  ===========
   Limit (3%)                               18.9         18.9
   Target of the placed estimate (2.2%)     13.9         13.9
   First grid, sign-off, routed             54.0         39.6
   First grid, estimate, routed             50.1         36.5
   First grid, estimate, placed             49.3         35.8
   This grid, estimate, placed              8.7          10.5
   =======================================  ===========  ===========

9.4 Threshold voltages
----------------------

SLVT cells may make up at most 28% of the cells, and LVT is unrestricted.

10 Verification plan
====================

10.1 Models and unit benches
----------------------------

The Python reference model computes each product from the descriptors and
tiles by the rules of section 2 and the execution order of the interface
specification, section 3.2. The cycle model runs each pass on the sustained
workload with the operand supply of section 6.1 and gives the cycle model
column of section 6.2. The operand buffer bench checks the window rule, the
gathers, the arbitration and the write buffer, and measures the read latency
of three cycles. The lane bench checks the arithmetic of section 2 against the
reference model.

10.2 Top-level bench runs
-------------------------

The self-checking top-level bench ``sge_tb`` is written from the interface
specification and section 2, not from the RTL, and compares every result
beat with the reference model. Its runs are listed by purpose in the table
below.

.. list-table:: Top-level bench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Purpose
   * - Sustained workload
     - Throughput figure of each pass (section 6.2) and the activity for power
   * - Directed densities and wrap
     - Empty, full, single-element and single-row tiles in every pass, and
       tiles that wrap from word 255 to word 0
   * - Back-pressure and hazards
     - Random ``res_tready`` and source gaps, LOADs over tiles still being read,
       products on freshly loaded slots, a full queue
   * - FP specials
     - Flushed inputs, product overflow and underflow, NaN, infinity times
       zero, opposite infinities, signed zeros, elements with no match
   * - Malformed tiles
     - Early and missing ``tile_tlast``, each followed by a good tile
   * - Core reset alone
     - Mid-tile, mid-result, mid-product and during a snapshot, at the minimum
       length, with a non-default configuration, and a transfer at E5
   * - Ring reset alone
     - Mid-traffic, a packet during the reset, a packet at R5, at the minimum
       length
   * - Both resets
     - Overlapping in each order at the minimum length, from a random start
       state and at each cycle of a capture and a snapshot handshake
   * - Ring writes
     - CONFIG writes in consecutive ring cycles at random core phase
   * - Lane drift
     - Back-to-back WGRAD products with the largest lane drift
   * - Zero sums
     - Sums of exactly zero from a product and its negation and from a term
       lost in rounding, and cancellation residues whose leading one falls at
       every position of the adder's normalising shift, in every lane

10.3 Sign-off and own scripts
-----------------------------

Sign-off is the command ``signoff run signoff/sge.toml`` with the
specification's limits. It checks the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in both modes at both corners, the
port budgets, the layout, the power grid and static IR drop. Continuous
integration runs it with ``--only lock,design,bench`` and with ``--early`` on
the placed database. ``make signoff`` rebuilds the block from a clean checkout
and runs the full command and the scripts listed below. A target that is not
yet met stands in ``signoff/pending`` with its figure.

Two mutants survive the mutant check because they are equivalent to the
design. The stuck-at-0 mutant of the reset value of ``macro_select`` in
``u_transpose`` changes nothing, because that value is already 0. In the
leading-zero count of a lane's adder, clearing bit 1 of a nibble count whose
upper pair is zero is seen only at nibbles 2 to 7. The count is taken over the
25-bit stage value followed by seven zeros, so nibble 0 is always zero and is
read only for a zero sum, whose result the zero flag selects, and the upper
pair of nibble 1 is zero only when the whole nibble is. Nibble 2 is reached
only by a residue of 2^-24 of a power of two cancelled from the binade below.
The zero-sum run and the FP specials run catch the mutant at nibbles 2 to 7.

The project's own scripts cover the targets that the command does not measure.
They are listed in the table below.

.. table:: Own scripts

   ==========================  ==================================================
   Script                      Checks
   ==========================  ==================================================
   Scan flush                  A shift simulation through each of the 16 chains
   Four-state reset            Icarus simulation, no control output unknown
                               after each reset
   SLVT share                  At most 28% of the cells
   Floorplan and utilization   56% utilization, keep-outs, pin sides, macro
                               orientation, chains and routing layers
   Clock skew and insertion    Skew and insertion delay of both clock trees
   Read latency                Three cycles, from the operand buffer bench
   ==========================  ==================================================
