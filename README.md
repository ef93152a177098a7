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

Run closure (RTL `8d50505`, flow `c63f520`) is the routed block: routed to
0 violations, then, in run closure-vt, given the default timing ECO by
threshold-voltage swaps (flow of commit `864cfa4`, whole sign-off run
`build/signoff/eco_vt3`). It passes routing, DRC, LVS, electrical, IR drop
(VDD 2.09%, VSS 2.04%, estimates), rtl, sdc, power (96.4 mW, an estimate),
goals and 17 further checks, and meets setup at SS, TT and FF (+13.2 ps at
SS). Open (`signoff/pending`): hold at TT (-1.7 ps, 1 endpoint) and FF
(-7.2 ps, 10 endpoints, the worst two at scan input ports), 5 clock pins
over 60 ps of slew at TT (worst 70.3 ps), and the record. Those misses need
the routing ECO (a hold buffer, stronger clock buffers), whose detailed
router passes the whole block in each iteration and has not yet run to its
end (runs/closure, sections 4 to 6).

## Targets and results

Bench figures come from the RTL of commit `8d50505` and the bench of commit
`48ed347` (`make test`). Layout and sign-off figures come from run
closure-vt (the routed database of run closure after `make final` with the
default `ECO=vt`, whole sign-off run `build/signoff/eco_vt3`) unless another
run is named; run closure is the same block without the ECO
(`build/signoff/closure`). Figures that rest on the typical-only abstract SRAM
views, power and IR drop among them, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | met in func and shift: SS +13.2 ps (FP32 accumulation of lane 0), TT +187.5 ps, FF +269.7 ps | closure-vt |
| Hold, 8 ps | >= 0 | TT -1.7 ps (1 endpoint, `scan_in[1]`), FF -7.2 ps (10 endpoints), SS +3.0 ps; without the ECO TT -3.3 ps (4), FF -12.7 ps (319) | closure-vt, closure |
| Clock pin slew at TT | <= 60 ps | 70.3 ps, 5 of 18,799 pins over; without the ECO 74.2 ps, 10 over | closure-vt, closure |
| Signal slew at SS | <= 320 ps | 0 pins over (sign-off `electrical`); without the ECO 39 over, worst 374.8 ps at the scan-out buffer of chain 3 | closure-vt, closure |
| Port-register clock skew at SS | 5% of the period (58.8 ps) | at most 31.9 ps (sign-off `clocks`); own check at most 16.6 ps on closure | closure-vt |
| Ring clock | 10 ns | met | closure |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max); routed setup slack of the three read cycles +864.8, +751.8 and +669.9 ps at SS | `make opbuf`, `make report-routed-paths` on closure |
| Outline | 1.2:1, fixed at RTL freeze; die at most 40,292.2 um2 | core 215.136 x 179.280 um, die 219.456 x 183.600 um (40,292.1 um2) | `flow/floorplan.py`, sign-off `goals` |
| Starting utilization (cells, scan growth and macros over the core) | 56% | 56.73% | `scripts/check_floorplan.py`, closure |
| SLVT share of cells | <= 28% | 14.85% (14.84% without the ECO) | `scripts/vt_share.py`, closure-vt |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7, 0 nets above M7 | sign-off `routing` |
| Global route overflow | 0 | 0 after 1 extra iteration, 1,015,056 um; highest 20 um square 33.5% of the tracks (figure 43%) | closure |
| Detailed-routing violations | 0 | 0 after iteration 8 (2 h 47 min at 12 threads, 46.6 GB) | closure |
| DRC and LVS | clean | pass (sign-off `drc`, `lvs`) | closure-vt, closure |
| Static IR drop per rail at SS (estimate) | <= 3% (18.9 mV) | VDD 2.09% (13.2 mV), VSS 2.04% (12.8 mV) | closure-vt |
| Power at SS, sustained workload (estimate) | | 96.39 mW | closure-vt |
| Scan flush and four-state reset, final netlist | pass | 16 of 16 chains, 3 reset scenarios | `make scan-flush reset-x` on the closure-vt netlist |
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
- In the whole sign-off run of closure-vt (`build/signoff/eco_vt3`,
  excerpt in `runs/closure/signoff_closure_vt.txt`): lock, size, bench,
  design, mutants, coverage, equivalence, rtl, crossings, gate-level
  simulation, structure, placement, macros, grid, routing, drc, lvs,
  parasitics, electrical, power, ir, corners, sdc, exceptions, constrained
  and goals pass; antenna is not applicable, since the kit has no antenna
  rules. That run ended SIGNOFF FAIL on the open rows and on the pending
  row of electrical, whose items it passed; that row has been removed.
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
  corner, netlists, SPEF and standalone SDC, written from the closure-vt
  database; each Liberty view matches the block without its derates
  (runs/views).
- Timing ECO by threshold-voltage swaps, the default of `make final`: the
  parasitics come from a session that saves no database, since the
  extractor rewrites every routed wire of the database it reads (the cause
  of the earlier ECO's routing, DRC and LVS failures), and the build stops
  if the swaps change any routed wire (`scripts/wire_signature.py`,
  runs/closure, section 5).

Open (the sign-off command's misses are listed in `signoff/pending`):

- Hold: -1.7 ps at TT (1 endpoint) and -7.2 ps at FF (10 endpoints) after
  the default swap ECO (run closure-vt). The worst two are the scan inputs
  `scan_in[1]` and `scan_in[0]`, whose paths hold only the port's buffer,
  already in the slowest flavor; they need a routed hold buffer. The flow's
  SDC now gives the scan inputs 20 ps of hold margin for the next full run.
- Clock pin slew: 5 pins over 60 ps at TT (70.3 ps) on three leaf nets of
  the register tree whose buffers the ECO made SL; a stronger buffer needs
  the routing ECO.
- The routing ECO (`ECO=route`: stronger clock leaves, slower input
  buffers, then the swaps) has not run to its end: the detailed router
  passes the whole block in each iteration (about 45 minutes), whatever the
  size of the change (runs/closure, section 6).
- Record: `runs/signoff.csv` is written once the block signs off.
- Release 1.0 has not been made: `make signoff` from a clean checkout has
  not been run since these changes (it takes about five hours, three of them
  in detailed routing), and `signoff run --release` would fail while rows
  are open.
- The standalone SDCs of the hand-off views were read back only for the
  first-signoff views, and the views carry no OCV derate and no shift-mode
  model (runs/views).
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
routed database, after the timing ECO by threshold-voltage swaps
(`flow/eco_vt.tcl`, `ECO=vt`, the default). `ECO=route` puts the ECO with
new cells and routing (`flow/eco.tcl`) first, and `ECO=0` takes the routed
database as it is. `make report-routed-paths` reports the read cycles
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
| `scripts/` | Kit set-up, floorplan, threshold-voltage, port clock, IR feed point and wire signature scripts |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records, layout picture |
