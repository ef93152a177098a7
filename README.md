# Fushun-SGE

Fushun-SGE is the sparse tile-product engine of an on-device training NPU. It
computes one 16x16 by 16x16 product of bitmap-compressed BF16 tiles at a time,
accumulates each element in FP32, and serves the forward pass and both gradient
passes, reading one operand in transposed order in each gradient pass. The
block `sge` is closed flat on ASAP7 at 850 MHz with eight `fakeram_256x64`
operand banks and two `fakeregfile_64x64` transpose macros.

![Placed block](runs/trial-place/layout.png)

The block is **not signed off**. It has been synthesized and placed on its
designed floorplan with scan flip-flops; clock tree, routing and the sign-off
run are open (see Status).

## Targets and results

The bench and placement figures come from the RTL of commit `1bda8be`. The placement
figures are from the run recorded in `runs/trial-place/record.rst`. Figures
that rest on the typical-only abstract SRAM views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | WNS 0.000 ns, TNS 0, worst slack +3.4 ps (placed, ideal clocks, estimate) | trial-place |
| Hold at SS and FF, 8 ps | >= 0 | not measured (no clock tree yet) | |
| Ring clock | 10 ns | met, +4.5 ns (placed, estimate) | trial-place |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max) | `make opbuf` |
| Outline | 1.2:1 | core 214.5 x 178.7 um (1.20:1), die 218.8 x 183.1 um | trial-place |
| Starting utilization (cells and macros over the core) | 56% | 56.1% at the floorplan, with scan growth | trial-place |
| SLVT share of cells | <= 28% | 13.7% of 107,073 logic cells | trial-place |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7 set in the flow; not routed yet | |
| Static IR drop per rail | <= 3% (18.9 mV) | not measured | |
| Synthesized cells | ceiling 1.5 x 96,000 | 109,368 cells at four lanes (planned size corrected, see below) | trial-place |

## Status

Closed:

- Specification, interface specification and design review table (`doc/`).
- Bit-exact reference model and cycle model (`model/`), 65 tests.
- Full RTL (`rtl/`) and the self-checking testbench (`tb/`), ten runs passing
  under the sign-off command, with mutants caught at the bars (two survivors,
  listed in the run record).
- Lane and operand buffer unit benches (`tests/lane`, `tests/opbuf`).
- Constraints for `func` and `shift` (`constraints/`) and the flow through
  detailed placement with scan flip-flops swapped in (`flow/`).

Open (the sign-off command's misses are listed in `signoff/pending`):

- Scan chain stitching, scan flush simulation and the four-state reset
  simulation.
- Clock tree, routing, GDS, power grid analysis and the whole sign-off run in
  both modes.
- Coverage of lines and branches (not yet in CI).
- The synthesized size is about 2.3 times the planned 48,000 cells (see the
  specification, section 6.3), mostly in the intersection unit.
- `desc_ready` is formed by logic after the STATUS and queue flip-flops and
  is the worst placed path (+3.4 ps); it is to be registered.
- The RTL does not yet build in Icarus (an `inside` in the logic behind two assertions),
  so the four-state reset simulation cannot run yet.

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
rules, the testbench and its mutants. `make ci-flow` runs synthesis, the
floorplan and global placement with their checks, `make place` continues to
detailed placement, and `make signoff-early` holds the placed block's
constraints and taps to the limits. Results go to `build/`.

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
| `tests/` | Model tests, lane and operand buffer benches, test inputs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan generator and Tcl hooks |
| `scripts/` | Kit set-up and floorplan checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records, layout picture |
