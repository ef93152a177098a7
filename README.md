# Fushun-SGE

Fushun-SGE is the sparse tile-product engine of an on-device training NPU. It
computes one 16x16 by 16x16 product of bitmap-compressed BF16 tiles at a time,
accumulates each element in FP32, and serves the forward pass and both gradient
passes, reading one operand in transposed order in each gradient pass. The
block `sge` is closed flat on ASAP7 at 850 MHz with eight `fakeram_256x64`
operand banks and two `fakeregfile_64x64` transpose macros.

![Routed block](runs/first-signoff/layout.png)

The block is **not signed off**. The RTL was frozen at commit `b3c93de`;
commit `8d50505` then split each picker's value select into one module per
window row and column register and made the picker's tag registers hold the
row group, with run first-signoff and the sign-off command's `rtl` check as
the reasons (runs/select-trees, design review section 2). Function, registers
and cycles are unchanged, and the outline stays as frozen.

Run closure (new netlist, new power grid, flow of commit `c63f520`) was
routed to 0 violations and run through the whole sign-off without the timing
ECO (`build/signoff/closure`): setup, routing, DRC, LVS, IR drop (VDD 2.03%,
VSS 2.04%), rtl, sdc, power (96.4 mW, an estimate) and goals pass. Open:
hold at TT (-3.3 ps, 4 endpoints) and FF (-12.7 ps, 319 endpoints), 10 clock
pins over 60 ps of slew at TT (worst 74.2 ps), 39 slew pins at scan-out
buffers, and the record (`signoff/pending`). The timing ECO repaired setup
and hold in the flow, and its routing stopped when the machine ran out of
memory (runs/closure).

## Targets and results

Bench figures come from the RTL of commit `8d50505` and the bench of commit
`48ed347` (`make test`); they equal those of the frozen RTL. Layout figures
come from run first-signoff unless another run is named; the sign-off
figures of the new netlist are not yet measured. Figures that rest on the
typical-only abstract SRAM views, power and IR drop among them, are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | routed without the ECO, func: SS -674.9 ps (TNS -90.3 ns, 489 endpoints), TT -349.0 ps, FF -158.4 ps (first-signoff); new netlist +12.4 ps after the tree, -22.7 ps at global route before repair (closure) | first-signoff, closure |
| Hold, 8 ps | >= 0 | routed without the ECO: func SS -342.9 ps, TT -344.2 ps, FF -338.2 ps (671 endpoints); shift SS -345.9 ps, TT -347.1 ps, FF -340.0 ps | first-signoff |
| Clock pin slew at TT | <= 60 ps | routed: 1,142.8 ps at a window register, 925 of 18,799 pins over (first-signoff); new netlist at the slowest corner with estimated wires: 99.8 ps, 52 of 19,201 pins over (closure, global route) | first-signoff, closure |
| Port-register clock arrival at SS | 5% of the period or 30 ps of the mean | tile 405.3 to 421.2 ps (mean 413.6), desc 411.3 to 420.2 (415.7), res 420.2 to 435.7 (432.0), ring 187.5 to 189.1 (188.2) | `make targets`, first-signoff |
| Ring clock | 10 ns | met at placement | trial-route |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max) | `make opbuf` |
| Outline | 1.2:1, fixed at RTL freeze; die at most 40,292.2 um2 | core 215.136 x 179.280 um, die 219.456 x 183.600 um (40,292.1 um2) | `flow/floorplan.py`, every netlist |
| Starting utilization (cells, scan growth and macros over the core) | 56% | 55.8% frozen netlist, 56.6% new netlist | `scripts/check_floorplan.py`, `flow/floorplan.py` in closure |
| SLVT share of cells | <= 28% | 13.6% of 114,079 cells in the final database | `scripts/vt_share.py`, first-signoff |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7 set in the flow | |
| Global route overflow | 0 | 0 after 1 extra iteration, 1,015,056 um; highest 20 um square 33.5% of the tracks (figure 43%) | closure |
| Detailed-routing violations | 0 | 4 after iteration 7, router still running (first-signoff: 30,388 after iterations 0 and 1) | closure |
| Static IR drop per rail at SS (estimate) | <= 3% (18.9 mV) | routed, first grid: VDD 8.56% (54 mV), VSS 6.28%; placed estimate of the new grid: VDD 1.37% (8.7 mV), VSS 1.67% (10.5 mV) | first-signoff, power-grid |
| Power at SS, sustained workload (estimate) | | 96.8 mW | first-signoff |
| Synthesized cells | ceiling 1.5 x 96,000 | 109,697 cells frozen netlist (signoff `size`); 113,592 new netlist (synthesis report) | first-signoff, closure |

## Status

Closed:

- Specification, interface specification, integration notes and design
  review table (`doc/`).
- Bit-exact reference model and cycle model (`model/`), 65 tests.
- Full RTL (`rtl/`) and the self-checking testbench (`tb/`), eleven runs
  passing under the sign-off command, among them sums of exactly zero, with
  mutants caught at the bars. The two survivors are equivalent: a reset value
  that is already 0, and a leading-zero count node that no sum reaches
  (specification, section 10.3). Coverage of lines 99.6% and branches 99.4%,
  in `make test`.
- Lane and operand buffer unit benches (`tests/lane`, `tests/opbuf`).
- Scan: 16 chains (15 on `clk`, one on `ring_clk`) stitched after global
  placement by `flow/scan_stitch.tcl`, a buffer behind every scan input; the
  scan flush of every chain and the four-state reset simulation in Icarus
  (`tests/netlist`) pass on the stitched netlist in CI; both were seen to
  fail on broken copies.
- In the whole sign-off run of first-signoff (SIGNOFF OPEN): lock, size,
  bench, design, mutants, coverage, equivalence with the synthesized netlist,
  crossings, gate-level simulation, structure, placement, macros, grid,
  parasitics, power, corners, exceptions, constrained and goals pass; antenna
  is not applicable, since the kit has no antenna rules. The `sdc` check
  passes on that database with the func budget now given to the scan ports.
- Congestion over the intersection unit, at global route (runs/select-trees,
  runs/closure): each picker's select tree reduces within its window row, the
  clock gates stand at their registers, the tree roots are BUFx12f and the
  scan chains no longer hop across the window. The highest 20 um square holds
  33.5% of its tracks in guides (first-signoff 58.0%, figure 43%).
- Power grid with M6 and M7 straps over the macros and M8 and M9 at 5.4 um,
  estimated before routing at 1.37% (VDD) and 1.67% (VSS) of static drop
  (runs/power-grid, specification section 9).
- Hand-off views (`make views`): GDS, abstract LEF, a Liberty model per
  corner, netlists, SPEF and standalone SDC, so far made from the
  first-signoff database (runs/views).

Open (the sign-off command's misses are listed in `signoff/pending`):

- The new netlist has no routed database yet: its detailed routing runs to
  convergence and stood at 4 violations after iteration 7. Its timing ECO,
  final stage, own target checks, views and sign-off run follow from that
  database. Until then the routing, DRC, LVS, slack, clock, electrical, IR,
  rtl and record rows of `signoff/pending` keep the first-signoff figures.
- Timing ECO: `flow/eco.tcl` (`make final ECO=1`) has not run to its end on a
  routed block, so `make final` takes the routed database as it is.
- Clock pin slew: 52 register clock pins of the new netlist exceed 60 ps at
  the flow's slowest corner with estimated wires, on three leaf buffers of the
  register tree at the prepare units; the TT figure that the limit takes is
  not yet measured.
- The mixed scan groups cost hold buffers: 9,831 after the tree, against
  4,339 in run first-signoff.
- The hand-off views carry no OCV derate and no shift-mode model
  (runs/views).
- The synthesized size is about 2.4 times the planned 48,000 cells (see the
  specification, section 6.3), mostly in the intersection unit.

## Operand buffer bank maps

The previous map held word w of a buffer at address w of one 256x256 macro,
which the current memory release withdraws. The new map holds bits 64s+63 to
64s of word w at address w of bank macro s (`fakeram_256x64`, s = 0 to 3), with
an address register per bank, so that a read is a 256-bit window starting at
any 64-bit granule. The build stops if the withdrawn `fakeram7_256x256` is
instanced (`make kit-check`).

## SRAM power

The power and IR analysis counts each `fakeram_256x64` at its typical view's
figure plus 5 mW for its array (7.42 mW a bank, 59.4 mW for eight) and each
`fakeregfile_64x64` at its view's figure plus 3 mW (7.71 mW each)
(specification, section 9.2). These figures are estimates, because the
macros have abstract, typical-only views.

## Use

The test command is

    make test

It runs the model tests (pytest), the lane and operand buffer benches, the
check for the withdrawn macro, and the sign-off command on the lock, the design
rules, the testbench, its mutants and coverage. `make ci-flow` runs synthesis,
the floorplan, placement and the scan stitch with their checks, then the scan
flush and the four-state reset simulation of the stitched netlist.
`make route` continues through detailed routing, which runs to
convergence, and `make final` makes the final reports and the GDS from the
routed database. `make final ECO=1` puts the timing ECO (`flow/eco.tcl`) on
the routed block first; it has not yet run to its end, so it is not the
default. `make views` writes the hand-off views of the final database.
`make targets` runs the own checks of the targets that the sign-off command
does not measure, and `make signoff` rebuilds every level from a clean
checkout and runs them and the whole sign-off. Results go to `build/`.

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
