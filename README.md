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
(+6.9 ps at SS) and hold at SS and TT. It missed hold at FF (-6.7 ps at 7
endpoints, which need a routed hold buffer) and signal slew at SS at 2 clock
gate SE pins (322.5 ps against 320).

Run eco-route (runs/eco-route) ran the routing ECO (`make signoff
ECO=route` at commit `aed27c7`) on the routed block of a rebuild of the same
RTL and stages: 6 hold cells, 7 slower input buffers and a stronger driver
for the slew net, routed with every other net held, then the swaps. Its
whole sign-off run met setup (+7.0 ps at SS), hold (0.0 ps at FF) and slew
(317.1 ps at SS); but routing failed on 21 markers and drc on 2 (spacing,
end-of-line and corner-to-corner spacing), every one between a
wire that the ECO routed and a held net, which the router had not reported.
Commits `8589823` and `2c9db51` add checks of the ECO's wires against the
held nets that release those nets for another attempt; on the full block
the releases did not converge (16, 44 and 140 corner-spacing pairs in
three attempts, closure record, section 15), so the routing ECO has no
result that passes routing and drc, and the default stays the swaps alone
(`ECO=vt`), with release-1.0's hold and slew misses. The verdict of run
eco-route is `SIGNOFF FAIL sge (not signed off): 24 passed; failed:
routing, drc, slack, electrical; open: record`, where slack and electrical
failed only on their pending rows (nothing failed under them); those rows
stay in `signoff/pending` for the default build.

## Targets and results

Bench figures come from the RTL of commit `8d50505` and the bench of commit
`48ed347` (`make test`). Layout and sign-off figures come from run
release-1.0 (`make signoff` at commit `b53e0f9`, sign-off run
`build/signoff/full`) unless another run is named. Figures that rest on the
typical-only abstract SRAM views, power and IR drop among them, are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | met in func and shift: SS +7.0 ps (FP32 accumulation of lane 0), TT +183.0 ps, FF +224.8 ps; release-1.0: SS +6.9 ps | eco-route |
| Hold, 8 ps | >= 0 | SS +7.8 ps, TT +4.9 ps, FF 0.0 ps (met); release-1.0: FF -6.7 ps (7 of 38,692 endpoints) | eco-route |
| Clock pin slew at TT | <= 60 ps | 48.7 ps, 0 of 18,799 pins over (closure-vt 70.3 ps, 5 over) | release-1.0 |
| Signal slew at SS | <= 320 ps | 317.1 ps at worst, met (clock gate SE pin in operand buffer B); release-1.0: 2 pins over, 322.5 and 321.5 ps | eco-route |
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
| DRC and LVS | clean | pass (sign-off `drc`, `lvs`) in release-1.0; in eco-route LVS passes, and drc finds 2 corner-to-corner markers (M2.S.6, M3.S.6) and the routing check 21, at the routing ECO's wires | release-1.0, eco-route |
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

- The routing ECO (`ECO=route`, not the default) on the full block: in run
  eco-route it met hold and slew (above), but left 21 routing-check markers
  and 2 DRC markers between its wires and held nets. It runs the swaps,
  then puts a hold cell (HB1xp67_R to HB4xp67_R) in front of each endpoint
  that they leave under the margin, slows the input buffers whose hold path
  is short and gives the net over the slew limit a driver of twice the
  strength (runs/closure, section 12), then routes the changed nets while
  every other net is held as special wiring and gets its own wire back
  (runs/closure, sections 13 and 14), and runs the swaps again. After run
  eco-route, the stage checks the new wires against the held nets in the
  routing session (corner-to-corner spacing) and with the router's own
  check in a session of its own, and releases the nets that a violation
  names for another attempt (commits `8589823`, `2c9db51`). On the full
  block the releases did not converge (16, 44 and 140 pairs in three
  attempts; runs/closure, section 15): the router keeps no corner spacing
  to held nets' special wiring, so each net routed again meets further
  held shapes. `ECO=route` now routes in mode incremental (commit
  `a18fee9`, runs/closure, section 16): every other net keeps its regular
  wire and the router, run to convergence with every rule between all
  wires, may reroute any net to mend a violation; DRT-1231 releases the net
  that it names for a new session. In its first run the router's first pass
  over the block stopped after 71 min with DRT-1231 on the pin of sections
  11 and 14, although the stored access points had been cleared; with that
  scan enable net released, the first pass took 79 min at 12 threads
  (43.1 GB) and left 1,180 violations, and the second pass (68 min) mended
  every type but metal spacing on M1 (235) and M2 (827), which it left
  unchanged (1,065 in all). That run had not converged when this was
  written, so mode incremental has no routed result and no sign-off run
  yet. The default build keeps the swaps alone
  (`ECO=vt`), which leave hold at FF 6.7 ps and slew at SS 2.5 ps short
  (release-1.0).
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
table above. After `b53e0f9`, commits `aa8f414` onwards changed the
routing ECO (`ECO=route`, not the default); the RTL and the stages up to
the routed block are unchanged.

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
(`flow/eco_vt.tcl`, `ECO=vt`, the default). `ECO=route` runs the swaps,
the ECO with hold cells and stronger drivers (`flow/eco.tcl`), the routing
of the nets it changed while every other net keeps its wires
(`flow/eco_route.tcl`, checked by `flow/eco_route_check.tcl`) and the
swaps again, each step a stage of its own, and `ECO=0` takes the routed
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
