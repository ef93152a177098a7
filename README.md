# Fushun-SGE

Fushun-SGE is the sparse tile-product engine of an on-device training NPU. It
computes one 16x16 by 16x16 product of bitmap-compressed BF16 tiles at a time,
accumulates each element in FP32, and serves the forward pass and both gradient
passes, reading one operand in transposed order in each gradient pass. The
block `sge` is closed flat on ASAP7 at 850 MHz with eight `fakeram_256x64`
operand banks and two `fakeregfile_64x64` transpose macros.

![Routed block](runs/closure/layout.png)

The block is **not signed off**. The RTL was frozen at commit `b3c93de`;
commit `8d50505` then split each picker's value select into one module per
window row and column register and made the picker's tag registers hold the
row group, with run first-signoff and the sign-off command's `rtl` check as
the reasons (runs/select-trees, design review section 2). Function, registers
and cycles are unchanged, and the outline stays as frozen.

Run closure (RTL `8d50505`, flow `c63f520`, `build/signoff/closure`) is the
best routed block: routed to 0 violations, it passes routing, DRC, LVS, IR
drop (VDD 2.03%, VSS 2.04%, estimates), rtl, sdc, power (96.4 mW, an
estimate), goals and 13 further checks, and meets setup at SS, TT and FF
(+13.2 ps at SS). Open (`signoff/pending`): hold at TT (-3.3 ps, 4
endpoints) and FF (-12.7 ps, 319 endpoints), 10 clock pins over 60 ps of
slew at TT (worst 74.2 ps), 39 slew pins at SS, and the record. The timing
ECO by threshold-voltage swaps (`make final ECO=vt`, flow `1e2ed1f`) brought
hold to -1.7 ps at TT and -7.2 ps at FF, met the slew limit and left 5 clock
pins over (70.3 ps), but its database failed the routing, DRC and LVS checks,
so it is not the default; the ECO with hold buffers did not converge in
detailed routing (runs/closure, section 4).

## Targets and results

Bench figures come from the RTL of commit `8d50505` and the bench of commit
`48ed347` (`make test`). Layout and sign-off figures come from run closure
(`make final ECO=0`, whole sign-off run `build/signoff/closure`) unless
another run is named. Figures that rest on the typical-only abstract SRAM
views, power and IR drop among them, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | met in func and shift: SS +13.2 ps (FP32 accumulation of lane 0), TT +185.8 ps, FF +271.4 ps | closure |
| Hold, 8 ps | >= 0 | TT -3.3 ps (4 endpoints), FF -12.7 ps (319 endpoints), SS +2.8 ps; with the swap ECO TT -1.7 ps (1), FF -7.2 ps (18) | closure, closure ECO=vt |
| Clock pin slew at TT | <= 60 ps | 74.2 ps, 10 of 18,799 pins over; with the swap ECO 70.3 ps, 5 over | closure, closure ECO=vt |
| Signal slew at SS | <= 320 ps | 374.8 ps at the scan-out buffer of chain 3, 39 pins over; with the swap ECO 0 over | closure, closure ECO=vt |
| Port-register clock skew at SS | 5% of the period (58.8 ps) | at most 32.0 ps (sign-off `clocks`); own check at most 16.6 ps | closure |
| Ring clock | 10 ns | met | closure |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max); routed setup slack of the three read cycles +864.8, +751.8 and +669.9 ps at SS | `make opbuf`, `make report-routed-paths` on closure |
| Outline | 1.2:1, fixed at RTL freeze; die at most 40,292.2 um2 | core 215.136 x 179.280 um, die 219.456 x 183.600 um (40,292.1 um2) | `flow/floorplan.py`, sign-off `goals` |
| Starting utilization (cells, scan growth and macros over the core) | 56% | 56.73% | `scripts/check_floorplan.py`, closure |
| SLVT share of cells | <= 28% | 14.84% | `scripts/vt_share.py`, closure |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7, 0 nets above M7 | sign-off `routing` |
| Global route overflow | 0 | 0 after 1 extra iteration, 1,015,056 um; highest 20 um square 33.5% of the tracks (figure 43%) | closure |
| Detailed-routing violations | 0 | 0 after iteration 8 (2 h 47 min at 12 threads, 46.6 GB) | closure |
| DRC and LVS | clean | pass (258 rules; 0 shorts, 0 opens) | closure |
| Static IR drop per rail at SS (estimate) | <= 3% (18.9 mV) | VDD 2.03% (12.8 mV), VSS 2.04% (12.8 mV) | closure |
| Power at SS, sustained workload (estimate) | | 96.39 mW | closure |
| Scan flush and four-state reset, final netlist | pass | 16 of 16 chains, 3 reset scenarios | `make targets`, closure ECO=vt netlist (the own check was run on that netlist only, see Status) |
| Synthesized cells | ceiling 1.5 x 96,000 | 113,592 (synthesis report) | closure |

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
- In the whole sign-off run of closure (`build/signoff/closure`): lock,
  size, bench, design, mutants, coverage, equivalence, rtl, crossings,
  gate-level simulation, structure, placement, macros, grid, routing, drc,
  lvs, parasitics, power, ir, corners, sdc, exceptions, constrained and goals
  pass; antenna is not applicable, since the kit has no antenna rules. That
  run ended SIGNOFF FAIL only on pending rows whose items it passed (rtl,
  routing, drc, lvs, ir, sdc); those rows have been removed.
- Congestion over the intersection unit (runs/select-trees, runs/closure):
  each picker's select tree reduces within its window row, the clock gates
  stand at their registers, the tree roots are BUFx12f and the scan chains no
  longer hop across the window. The highest 20 um square holds 33.5% of its
  tracks in guides (first-signoff 58.0%, figure 43%), and the router reached
  0 violations.
- Power grid with M6 and M7 straps over the macros and M8 and M9 at 5.4 um
  (runs/power-grid, specification section 9): routed IR drop 2.03% and 2.04%
  against 3%.
- Hand-off views (`make views`): GDS, abstract LEF, a Liberty model per
  corner, netlists, SPEF and standalone SDC; the committed record and the
  integration notes give those of the first-signoff database (runs/views).

Open (the sign-off command's misses are listed in `signoff/pending`):

- Hold: -3.3 ps at TT and -12.7 ps at FF on the default flow. Of four timing
  ECO attempts (runs/closure, section 4), the one with hold buffers stopped
  in detailed routing (1,521,386 violations at 30% of its first iteration,
  against 399 on the unchanged database; cause not found), and the one by
  threshold-voltage swaps (`ECO=vt`) reached -1.7 ps at TT and -7.2 ps at FF
  but failed routing, DRC and LVS, which the unswapped block passes (cause
  not found).
- Clock pin slew: 10 pins over 60 ps at TT on three leaf nets of the register
  tree; the SL flavor of their buffers leaves 5 over (70.3 ps), and a
  stronger buffer needs the routing ECO.
- Signal slew at SS: 39 pins over on the default flow (met with `ECO=vt`).
- Record: `runs/signoff.csv` is written once the block signs off.
- Release 1.0 has not been made: `make signoff` from a clean checkout has
  not been run since these changes, and `signoff run --release` would fail
  while rows are open.
- The scan flush and the four-state reset simulation of the final netlist
  ran on the `ECO=vt` netlist of run closure (16 of 16 chains, 3 scenarios):
  `make targets` had simulated the netlist of the default build folder
  whatever `FLOW_BUILD` was, which is now fixed; the closure netlist of the
  default flow was not simulated again.
- The hand-off views have not been rebuilt from the closure database, and
  carry no OCV derate and no shift-mode model (runs/views).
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
routed database. `make final ECO=vt` puts the timing ECO by
threshold-voltage swaps (`flow/eco_vt.tcl`) on the routed block first, and
`ECO=route` the ECO with new cells and routing (`flow/eco.tcl`); neither is
the default (see Status). `make report-routed-paths` reports the read cycles
and the accumulation loop on the final database. `make views` writes the
hand-off views of the final database.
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
