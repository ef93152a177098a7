.. ----------------------------------------------------------------------------
.. design_review.rst  Fushun-SGE design review findings
.. ----------------------------------------------------------------------------

==========================================
Fushun-SGE design review
==========================================

1 Failing cases
===============

The plan was reviewed against the requirements by readers who had no part in
it. They worked concrete cases through the plan step by step, recomputed its
budgets and reported only faults that they could show. Rows DR-12 to DR-15
are further cases found on the plan and since settled. A serious case
would break a requirement or give wrong results, and a minor one affects
error handling, estimates or constraints. Each row of the table below gives
the failing case, its severity, the fix or the reason for none, the test or
run that covers it, and its status (fixed in plan, test pending or covered).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 32 16 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - In WGRAD a P row is a column of A, with about eight values in as many
       granules, and each P row is fetched once per column group. Reading one
       granule per cycle costs 511 cycles per product, and even whole-window
       reads give 327, above the limit of 320. The first estimate had charged
       one cycle per row fetch in every pass.
     - Serious
     - Transposed rows and columns are gathered with each bank reading its own
       granule in the same cycle, about 3.4 cycles a row. The cycle model
       charges the operand supply of each pass, and a 16-row window is the
       fallback (specification, sections 4.4 and 6.1).
     - Cycle model per pass, WGRAD part of the sustained workload run
     - covered
   * - DR-2
     - In back-to-back WGRAD products with lanes drifting across the product
       boundary, rows 8 to 15 of the last group of product t-1 are still
       gathered through the macro into which the metadata of product t+1 is
       being written.
     - Serious
     - Each transpose macro has a free flag, set once its product's last P row
       has entered the window and its last Q column is built. A write waits
       for the flag, and an RTL assertion checks it (specification,
       section 4.3).
     - Lane drift run, RTL assertion
     - covered
   * - DR-3
     - A core reset inside a tile leaves the source mid-tile, so each later
       LOAD takes the wrong beats and the queue hangs. A product cut
       mid-result never sends ``res_tlast``. The ready outputs could also stay
       high on the edge at which the asynchronous reset arrives.
     - Serious
     - The stream partners share ``rst_n``, and ``tile_tready``,
       ``desc_ready`` and ``res_tvalid`` are gated by the asynchronously
       asserted reset (interface specification, section 8.1).
     - Core reset runs mid-tile, mid-result and mid-product with the stream
       models reset too
     - covered
   * - DR-4
     - The ring has no back-pressure, and the ring node leaves reset some
       ``ring_clk`` edges after ``ring_rst_n`` rises. A packet in that window
       is lost for every node behind.
     - Serious
     - The ring reset ends at a stated edge (R4), packets up to it are lost
       and a packet taken at R5 is served (interface specification,
       section 8.2).
     - Ring reset run with a packet during the reset and one at R5
     - covered
   * - DR-5
     - CONFIG writes can arrive 10 ns apart while a capture takes about 34 to
       67 ns, so the core could capture a mix of old and new bits.
     - Serious
     - A ring-side holding register stays stable from request to
       acknowledge, and a write during a capture sets a pending flag that
       starts one more capture. The delay until a written value is in use is
       bounded (interface specification, section 7.3).
     - Ring writes run, in consecutive ring cycles at random core phase
     - covered
   * - DR-6
     - The throughput figure assumed free tile slots. If the tiles of each
       product reuse one address per buffer, each LOAD waits for the running
       product, adding 55 to 100 cycles per product.
     - Serious
     - The sustained workload loads two alternating 17-word slots per buffer,
       and the figure is defined on it (specification, section 6.2).
     - Sustained workload run
     - covered
   * - DR-7
     - After a missing ``tile_tlast``, discarding beats up to the next tlast
       dropped a good tile.
     - Minor
     - Tiles are framed by the popcount of the bitmap, and a tlast mismatch is
       only flagged and counted (interface specification, section 4.2).
     - Malformed-tile run, each case followed by a good tile
     - covered
   * - DR-8
     - A core reset during a snapshot could clear the core-side holding
       register while the ring side copies it, tearing the snapshot.
     - Minor
     - The holding register is not reset, only the request and acknowledge
       are (specification, section 7.4).
     - Core reset run during a snapshot
     - covered
   * - DR-9
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports had
       no driver or load in ``func``.
     - Minor
     - The specification's port limits give each remaining port the BUFx2
       driver and a 5 fF load in ``func``.
     - Sign-off constraint checks
     - covered
   * - DR-10
     - A lane's two contexts read different window rows, so the P select is
       128:1 per lane and the intersection unit is about 15,000 cells rather
       than 11,000.
     - Minor
     - The estimate was raised to 15,000 cells. The first synthesis gives
       61,658 cells for the unit (of 109,238 for the block), so the planned
       size is corrected in the specification, section 6.3, and the centre
       of the floorplan is sized from the synthesis.
     - Per-module cell count of the first synthesis, placed congestion map
     - covered
   * - DR-11
     - The cell limit of 96,000 is twice the planned 48,000 and was read as
       relaxing it.
     - None
     - Not changed. The instance count is an estimate, not a target, and
       synthesis settings alone move it by half, so the limit is a ceiling
       against an oversized netlist. The size is steered toward 48,000 by
       LANES (specification, section 6.3).
     - Cell count in the run record of the first synthesis
     - covered
   * - DR-12
     - Two sections of the plan gave opposite tile boundaries after an early
       ``tile_tlast``. One framed the tile by its popcount, the other ended it
       early and filled the missing words with zeros.
     - Minor
     - Settled. An early tlast only sets STATUS.EARLY_TLAST and counts, and
       the loader continues to the popcount length (specification,
       section 4.2).
     - Malformed-tile run
     - covered
   * - DR-13
     - Resets asserted asynchronously and wired to synchronous reset logic
       could reset only some flops on the first edge. A ring reset near the
       edge that raises a capture request could let the core capture a mixed
       configuration.
     - Serious
     - Settled. Two further plain flops after each synchronizer drive every
       synchronous reset, and the asynchronous signal gates only the output
       handshakes. No capture starts during a ring reset, and after a core
       reset the core uses only a capture that takes CONFIG at E4 or later.
       The minimum reset lengths include these cycles (specification,
       sections 7.2 and 7.4).
     - Reset runs at the minimum length and at each cycle of a handshake
     - covered
   * - DR-14
     - After a reset of the core alone, the core's configuration could
       differ from the ring registers.
     - Serious
     - Settled. The core's copy is reset, every end of a core reset starts a
       capture, and ``desc_ready`` stays low until it completes (interface
       specification, section 8.1).
     - Core reset run with a non-default configuration
     - covered
   * - DR-15
     - A core reset that arrives just after the core raised the snapshot
       acknowledge lets the core load its holding register again after the
       reset, while the ring side may still be copying the old contents, so
       the snapshot could be torn.
     - Minor
     - The minimum low time of ``rst_n`` is 4 ``ring_clk`` cycles with both
       clocks running, which covers the ring side's copy, and the core loads
       the register only on a request that it synchronizes after its reset
       ends (interface specification, section 8.1).
     - Core reset run during a snapshot, at the minimum length
     - covered

2 Row selects and the row-group tag
===================================

The change of the pickers' selects to one module per window row and column
register, and of their tag registers to the row group (specification,
section 4.4), was read against the requirements and the specification by a
reader who had no part in it, before it was built into a layout. The findings
are listed in the table below with the same columns as above.

.. list-table:: Findings on the row selects and the tag
   :header-rows: 1
   :widths: 6 30 8 32 16 8

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-16
     - A check that refused every lane count but four contradicted the lane
       counts of 4 to 6 in the specification.
     - Serious
     - The tag's column is formed as group x LANES + lane for any lane
       count, and elaboration refuses only fewer than four lanes, where a
       row group needs more than two bits.
     - Elaboration with LANES = 3 fails and with LANES = 5 passes
       (Verilator)
     - covered
   * - DR-17
     - The tag layout could change: the packer reads the P id, column and
       row fields of the tag.
     - Minor
     - None needed. The bits equal the former {pid, column, row} for four
       lanes, and the group is at most 3 whenever a row has a column.
     - Bench, every run checks the column of each result beat
     - covered
   * - DR-18
     - The constant lane bits must now agree between the RTL and the netlist
       from the first cycle, or the rtl check still differs.
     - Minor
     - None needed: no register holds them.
     - The sign-off command's rtl check on the closure run: passes
     - covered
   * - DR-19
     - The select stage crosses the window twice, out on the pick and slot
       selects and back on 8 x 16 row results, on the path that missed
       setup by 674.9 ps in run first-signoff.
     - Serious
     - The row selects now sit by their rows, which took the pickers off
       the worst paths at global route (run select-trees).
     - Routed timing of the closure run: setup met at SS, TT and FF before
       the ECO (+13.2 ps at SS, on the FP32 accumulation of lane 0, no
       picker path among the worst)
     - covered
   * - DR-20
     - The two column-register selects may stand far from the window and
       pull the pick select register both ways.
     - Minor
     - Duplicate the pick register for the Q side if placed timing shows
       it; not needed at global route of run select-trees.
     - Routed timing of the closure run: setup met in both modes at every
       corner before the ECO
     - covered
   * - DR-21
     - The new module adds mutation sites and 40 instances for coverage.
     - Minor
     - None needed.
     - Mutant and coverage checks in ``make test`` and in the whole sign-off
       run of the closure run: both pass
     - covered
   * - DR-22
     - The placement text and the flow comment said the density target
       spreads the selects over the core.
     - Minor
     - Both reworded.
     - Specification, sections 4.4 and 8.2
     - covered
