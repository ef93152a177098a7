# Fushun-SGE

Fushun-SGE is the sparse tile-product engine of an on-device training NPU. It
computes one 16x16 by 16x16 product of bitmap-compressed BF16 tiles at a time,
accumulates each element in FP32, and serves the forward pass and both gradient
passes, reading one operand in transposed order in each gradient pass. The
block `sge` is closed flat on ASAP7 at 850 MHz with eight `fakeram_256x64`
operand banks and two `fakeregfile_64x64` transpose macros.

![Placed block after the clock tree](runs/first-route/layout.png)

The block is **not signed off**. The RTL is frozen at commit `b3c93de`. The
flow runs from synthesis through scan stitching and the clock tree to global
routing without overflow. No detailed routing has completed yet: the latest
run (runs/first-pass, on the global route of setting G of runs/first-route)
left 70,411, 30,388 and 29,448 violations after the detailed router's
iterations 0 to 2 and was stopped in iteration 3 of five (26,045 at 30%),
since it could not end in the working time. So there is no routed database,
no GDS and no whole sign-off run yet (see Status).
The window's clock gates and their BUFx24 buffers gather in a knot at its
middle, but rebuilding their trees did not ease global routing, so the
window's data nets are the likelier cause of its congestion (runs/first-pass,
section 5).

## Targets and results

Bench figures come from the RTL of commit `b3c93de` (`make test`). Layout
figures name their run in `runs/`. Figures that rest on the typical-only
abstract SRAM views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | +48.4 ps placed (ideal clocks), +7.0 ps after the tree (placement parasitics), settings C to G; -446.3 ps (TNS -50.0 ns) at global route without repair, setting G | first-route |
| Hold at SS and FF, 8 ps | >= 0 | +3.8 ps after the tree (placement parasitics), settings C to G; -362.4 ps at global route without repair, setting G | first-route |
| Ring clock | 10 ns | met at placement | trial-route |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max) | `make opbuf` |
| Outline | 1.2:1, fixed at RTL freeze | core 215.136 x 179.280 um, die 219.456 x 183.600 um (0.0403 mm2) | `flow/floorplan.py` on the frozen synthesis |
| Starting utilization (cells, scan growth and macros over the core) | 56% | 55.7% | `flow/floorplan.py` |
| SLVT share of cells | <= 28% | 13.6% of 113,981 cells after the clock tree (trial-route); 13.9% of 106,274 placed cells (first-route, setting A) | `scripts/vt_share.py`; `scripts/check_floorplan.py` |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7 set in the flow | |
| Global route overflow | 0 | 0 with 40%/30% M2/M3 reserves and 100 extra iterations (setting G); 0 with 25% (A); 64 with 45%/35% (D), 3 with 35%/30% (E), 1 with 40%/30% (F) after 30 | first-route |
| Static IR drop per rail | <= 3% (18.9 mV) | not measured yet | |
| Synthesized cells | ceiling 1.5 x 96,000 | 109,697 cells (100,541 logic cells) at the RTL of ffde50a, one AND gate before the freeze | signoff `size` on the placed netlist |

## Status

Closed:

- Specification, interface specification and design review table (`doc/`).
- Bit-exact reference model and cycle model (`model/`), 65 tests.
- Full RTL (`rtl/`) and the self-checking testbench (`tb/`), ten runs passing
  under the sign-off command, with mutants caught at the bars (two survivors:
  a leading-zero count node that only a zero sum reaches, and a reset value
  that is already 0). Coverage of lines 99.6% and branches 99.4%, in `make test`.
- Lane and operand buffer unit benches (`tests/lane`, `tests/opbuf`).
- Scan: 16 chains (15 on `clk`, one on `ring_clk`) stitched after global
  placement by `flow/scan_stitch.tcl`; the scan flush of every chain and the
  four-state reset simulation in Icarus (`tests/netlist`) pass on the
  stitched netlist and run in CI; both were seen to fail on broken copies.
- Crossings (synchronizers, resets, held registers) and netlist equivalence
  with the synthesized netlist pass on the placed netlist.
- Constraints for `func` and `shift`, a flow SDC that leaves the scan
  controls free for repair, floorplan, power grid to M9, clock tree with the
  macro clock pins on the register tree.
- Placement with one site of padding a cell and the placer's routability mode
  off, which spreads the window and the pickers to at most 61% cell area in
  10 um squares (they reached 88% with it).
- A scripted timing ECO stage on the routed block (`flow/eco.tcl`,
  `make eco`), which has not run yet because no routed database exists.

Open (the sign-off command's misses are listed in `signoff/pending`):

- Detailed routing: 70,411, 30,388 and 29,448 violations after iterations 0
  to 2 of setting G, stopped at 30% of iteration 3 with 26,045 (runs/first-pass),
  about 100 minutes an iteration at 14 threads and up to 48 GB of memory;
  then the ECO, the GDS, IR drop and the whole sign-off run in both modes.
- The window's clock gates (128 value gates and 8 row gates) and their
  BUFx24 roots and leaf drivers sit together in a 20 x 20 um knot, while each
  value's 16 registers spread over the whole window, so about 272 leaf clock
  nets cross the window from the knot. A density guide over the intersection
  unit (setting H) left the knot and made global routing worse (49 markers
  after 40 extra iterations). The tree builder puts a one-level H-tree over
  each gated net's registers, so every value's buffers land near the middle
  of the window; sink-clustering arguments did not change that, and trees
  rebuilt by script with leaf drivers at quarters of each value's registers
  did not ease global routing or timing (runs/first-pass, section 5); the
  window's data nets are the likelier cause.
- Timing at global route of setting G without repair: setup -446.3 ps on a
  picker net of 89.5 fF whose wire adds 699 ps, hold -362.4 ps at a window
  register whose clock pin sees 1,187.5 ps of slew on a gated leaf net
  (runs/first-pass, section 3).
- Timing at global route without repair (runs/first-route, setting A): a
  gather net from `u_intersect/u_gather_p` to eight window value registers
  (52.5 fF, 588 ps slew) gives a setup miss of 243.7 ps, shift paths between
  window registers on different gate subtrees give hold misses of 64.1 ps,
  and there are 2,235 slew violations, mostly on window registers' SI and D
  pins. In run trial-route the window's clock-gate leaf nets reached 576 ps
  of slew at global route.
- Global routing needs 32 extra iterations over the window and the pickers,
  whose slot values feed all four pickers.
- The synthesized size is about 2.3 times the planned 48,000 cells (see the
  specification, section 6.3), mostly in the intersection unit.

## Operand buffer bank maps

The previous map held word w of a buffer at address w of one 256x256 macro,
which the current memory release withdraws. The new map holds bits 64s+63 to
64s of word w at address w of bank macro s (`fakeram_256x64`, s = 0 to 3), with
an address register per bank, so that a read is a 256-bit window starting at
any 64-bit granule. The build stops if the withdrawn `fakeram7_256x256` is
instanced (`make kit-check`).

## SRAM power

The power and IR analysis uses 5 mW for each `fakeram_256x64` (40 mW for
eight) and 3 mW for each `fakeregfile_64x64` (6 mW for two). These figures are
estimates, because the macros have abstract, typical-only views.

## Use

The test command is

    make test

It runs the model tests (pytest), the lane and operand buffer benches, the
check for the withdrawn macro, and the sign-off command on the lock, the design
rules, the testbench, its mutants and coverage. `make ci-flow` runs synthesis,
the floorplan, placement and the scan stitch with their checks, then the scan
flush and the four-state reset simulation of the stitched netlist.
`make route` continues through detailed routing (five iterations of the
router), `make eco` runs the timing ECO on the routed block and `make final`
makes the final reports and the GDS (`make final ECO=0` without the ECO), `make targets` runs the own
checks of the targets that the sign-off command does not measure, and
`make signoff` rebuilds every level from a clean checkout and runs them and
the whole sign-off. Results go to `build/`.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3 with pytest and numpy, GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface specification, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Top-level testbench and behavioural macro models |
| `model/` | Reference model and cycle model |
| `tests/` | Model tests, lane and operand buffer benches, netlist simulations, test inputs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan generator and Tcl hooks |
| `scripts/` | Kit set-up, floorplan, threshold-voltage, port clock and IR feed point scripts |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records, layout picture |
