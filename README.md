# Fushun-SGE

Fushun-SGE is the sparse tile-product engine of an on-device training NPU. It
computes one 16x16 by 16x16 product of bitmap-compressed BF16 tiles at a time,
accumulates each element in FP32, and serves the forward pass and both gradient
passes, reading one operand in transposed order in each gradient pass. The
block `sge` is closed flat on ASAP7 at 850 MHz with eight `fakeram_256x64`
operand banks and two `fakeregfile_64x64` transpose macros.

![Routed block, run release-1.0](runs/release/layout.png)

The block is **not signed off**. The RTL was frozen at commit `b3c93de`;
commit `8d50505` then split each picker's value select into one module per
window row and column register and made the picker's tag registers hold the
row group, with run first-signoff and the sign-off command's `rtl` check as
the reasons (runs/select-trees, design review section 2). Function, registers
and cycles are unchanged, and the outline stays as frozen.

Release 1.0 is run release-1.0: `make signoff` from an empty build at commit
`b53e0f9` (runs/release), every level from the RTL to the GDS, the own target
checks, the hand-off views and the whole sign-off run, in 3 h 44 min. The
router converged to 0 violations, and the sign-off run passes routing, DRC,
LVS, IR drop (VDD 2.37%, VSS 2.02%, estimates), power (96.4 mW, an
estimate), rtl, sdc, goals and 17 further checks, meets every clock item
(clock pin slew 48.7 ps at worst at TT; the check failed only on its
pending row, which has been removed), and meets setup at SS, TT and FF
(+6.9 ps at SS) and hold at SS and TT. Open (`signoff/pending`): hold at FF (-6.7 ps at 7
endpoints, which need a routed hold buffer), signal slew at SS at 2 clock
gate SE pins (322.5 ps against 320), and the record.

## Targets and results

Bench figures come from the RTL of commit `8d50505` and the bench of commit
`48ed347` (`make test`). Layout and sign-off figures come from run
release-1.0 (`make signoff` at commit `b53e0f9`, sign-off run
`build/signoff/full`) unless another run is named. Figures that rest on the
typical-only abstract SRAM views, power and IR drop among them, are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | met in func and shift: SS +6.9 ps (FP32 accumulation of lane 0), TT +182.0 ps, FF +224.7 ps | release-1.0 |
| Hold, 8 ps | >= 0 | SS +7.8 ps, TT +4.9 ps, FF -6.7 ps (7 of 38,692 endpoints, 23.7 ps in all) | release-1.0 |
| Clock pin slew at TT | <= 60 ps | 48.7 ps, 0 of 18,799 pins over (closure-vt 70.3 ps, 5 over) | release-1.0 |
| Signal slew at SS | <= 320 ps | 2 pins over, 322.5 and 321.5 ps (clock gate SE pins in operand buffer B) | release-1.0 |
| Port-register clock skew at SS | 5% of the period (58.8 ps) | at most 37.4 ps (sign-off `clocks`); own check at most 17.1 ps | release-1.0 |
| Ring clock | 10 ns | met | release-1.0 |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max); routed setup slack of the three read cycles +871.0, +759.5 and +671.6 ps at SS | `make opbuf`, `flow/report_paths.tcl` on release-1.0 |
| Outline | 1.2:1, fixed at RTL freeze; die at most 40,292.2 um2 | core 215.136 x 179.280 um, die 219.456 x 183.600 um (40,292.1 um2) | `flow/floorplan.py`, sign-off `goals` |
| Starting utilization (cells, scan growth and macros over the core) | 56% | 56.73% | `scripts/check_floorplan.py`, release-1.0 |
| SLVT share of cells | <= 28% | 14.88% | `scripts/vt_share.py`, release-1.0 |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7, 0 nets above M7 | sign-off `routing` |
| Global route overflow | 0 | 0 after 2 extra iterations, 1,014,867 um | release-1.0 |
| Detailed-routing violations | 0 | 0 after iteration 5 (2 h 9 min at 12 threads, 45.4 GB) | release-1.0 |
| DRC and LVS | clean | pass (sign-off `drc`, `lvs`) | release-1.0 |
| Static IR drop per rail at SS (estimate) | <= 3% (18.9 mV) | VDD 2.37% (14.9 mV), VSS 2.02% (12.7 mV) | release-1.0 |
| Power at SS, sustained workload (estimate) | | 96.43 mW | release-1.0 |
| Scan flush and four-state reset, final netlist | pass | 16 of 16 chains, 3 reset scenarios | `make targets` in release-1.0 |
| Synthesized cells | ceiling 1.5 x 96,000 | 113,581 (sign-off `size`) | release-1.0 |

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
- In the whole sign-off run of release-1.0 (`build/signoff/full`, excerpt
  in `runs/release/signoff_release.txt`): lock, size, bench, design,
  mutants, coverage, equivalence, rtl, crossings, gate-level simulation,
  structure, placement, macros, grid, routing, drc, lvs, parasitics, power,
  ir, corners, sdc, exceptions, constrained and goals pass; antenna is not
  applicable, since the kit has no antenna rules. Every clock item passes;
  the clocks check failed only on its stale pending row, which has been
  removed. The verdict line is `SIGNOFF FAIL sge (not signed off): 25
  passed; failed: clocks, electrical; open: slack, record`.
- Clock tree: each macro has its own clock buffer beside its clock pins, fed
  at the depth of the register leaves (runs/closure, section 8); clock pin
  slew at TT went from 70.3 ps (closure-vt) to 48.7 ps.
- Congestion over the intersection unit (runs/select-trees, runs/closure):
  each picker's select tree reduces within its window row, the clock gates
  stand at their registers, the tree roots are BUFx12f and the scan chains no
  longer hop across the window. The highest 20 um square holds 33.5% of its
  tracks in guides (first-signoff 58.0%, figure 43%), and the router reached
  0 violations.
- Power grid with M6 and M7 straps over the macros and M8 and M9 at 5.4 um
  (runs/power-grid, specification section 9): routed IR drop 2.37% and 2.02%
  against 3% in run release-1.0.
- Hand-off views (`make views`): GDS, abstract LEF, a Liberty model per
  corner, netlists, SPEF and standalone SDC, written from the final
  database of run release-1.0; each Liberty view matches the block without
  its derates (runs/views).
- Timing ECO by threshold-voltage swaps, the default of `make final`: the
  parasitics come from a session that saves no database, since the
  extractor rewrites every routed wire of the database it reads (the cause
  of the earlier ECO's routing, DRC and LVS failures), and the build stops
  if the swaps change any routed wire (`scripts/wire_signature.py`,
  runs/closure, section 5). After the cell swaps it tries the clock leaf
  of each launching register that is left in a slower flavor, and keeps it
  only if hold improves and nothing else gets worse (runs/closure, section
  9; 3 leaves kept in run release-1.0).

Open (the sign-off command's misses are listed in `signoff/pending`):

- Hold at FF: -6.7 ps at 7 endpoints in run release-1.0 (four scan shift
  paths between gated register groups of the window, write data into two
  operand banks, and `scan_in[0]` into the core clock's ring synchronizer).
  Their cells are already in the slowest flavor, and the clock-leaf trials
  did not mend them; they need a routed hold buffer.
- Signal slew at SS: 2 pins over 320 ps (322.5 and 321.5 ps), the SE pins of
  two clock gates of operand buffer B, on a net whose driver the swap ECO
  already made SL; it needs a stronger or split driver, with routing.
- The routing ECO (`ECO=route`) has not yet run to its end on a full
  build. It runs the swaps, then puts a hold cell (HB1xp67_R to
  HB4xp67_R) in front of each endpoint that they leave under the margin,
  slows the input buffers whose hold path is short and gives the net over
  the slew limit a driver of twice the strength (runs/closure, section 12;
  its plan on release-1.0's swapped database: 6 hold cells, 7 input
  buffers slowed, `place13112` to BUFx10_SL, 28 changed nets). It then
  routes the changed nets while every other net is held as fixed shapes
  and gets its own wires back (runs/closure, section 13; tried so far only
  on the flow scripts' example design), and runs the swaps again. Routing
  the whole block again instead (`ECO_ROUTE_MODE = all`) costs as long as
  the routing stage, since the router, run on a routed block, stops with
  DRT-1231 on untouched pins (runs/closure, sections 6 and 11).
- A rebuild from an empty build on the current build machine (commit
  `c497823`, `make route` at 12 threads) took 6 h 8 min to the routed
  block, 5 h 25 min of it in the detailed router (peak 46.4 GB), whose
  iterations ran 59, 115, 75, 46, 18 and 8 min, against 29 and 41 min for
  the first two and 2 h 9 min in all in run release-1.0 on the earlier
  machine, with the same violation counts (38,710 to 0). At that speed `make signoff` from an
  empty build does not end within one working session; each stage is keyed
  by the content of its inputs, so a later run restarts from the last stage
  that finished.
- Record: `runs/signoff.csv` is written once the block signs off.
- The standalone SDCs of the hand-off views were read back only for the
  first-signoff views, and the views carry no OCV derate and no shift-mode
  model (runs/views).
- The synthesized size is about 2.4 times the planned 48,000 cells (see the
  specification, section 6.3), mostly in the intersection unit.

## Releases

| Release | Commit | Verdict | Open rows |
|---|---|---|---|
| 1.0 | `b53e0f9` | `make signoff` from an empty build: `SIGNOFF FAIL sge (not signed off): 25 passed; failed: clocks, electrical; open: slack, record` (clocks only on its stale pending row, since removed). `signoff run signoff/sge.toml --release` on the same results with the rows of commit `0991aec`: `SIGNOFF FAIL sge (not signed off): 26 passed; failed: slack, electrical, record` | `sge:slack` (hold at FF, -6.7 ps at 7 endpoints), `sge:electrical:slew/*/SS` (2 pins at 322.5 ps), `sge:record` |

Release 1.0 is therefore **not signed off**. Its figures are those of the
table above. After `b53e0f9`, commit `aa8f414` changed the routing ECO
(`ECO=route`, not the default); the RTL and the stages up to the routed
block are unchanged.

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
(`flow/eco_vt.tcl`, `ECO=vt`, the default). `ECO=route` adds the ECO with
hold cells and stronger drivers (`flow/eco.tcl`) and the routing of the
nets it changed while every other net keeps its wires
(`flow/eco_route.tcl`) between two rounds of swaps, each step a stage of
its own, and `ECO=0` takes the routed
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
