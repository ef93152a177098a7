# Fushun-SGE

Fushun-SGE is the sparse tile-product engine of an on-device training NPU. It
computes one 16x16 by 16x16 product of bitmap-compressed BF16 tiles at a time,
accumulates each element in FP32, and serves the forward pass and both gradient
passes, reading one operand in transposed order in each gradient pass. The
block `sge` is closed flat on ASAP7 at 850 MHz with eight `fakeram_256x64`
operand banks and two `fakeregfile_64x64` transpose macros.

![Routed block of the RTL before commit e96d5dd, run release-1.0](runs/release/layout.png)

The block is **not signed off**. Commits `e96d5dd` and `604be15` changed the
ring node and the reset gating (interface specification, sections 7.3 and
8): every flop of a domain now takes its reset on one clocked edge, with the
asynchronous active signal gating only the output handshakes, and the
capture that the end of a core reset starts takes CONFIG as it stands at E4
or later. The testbench passes on this RTL, with five new runs, of which
four fail on the RTL before it, as does the changed ring reset run. Its
layout run (run reset-capture, `make signoff` from an empty build at commit
`604be15`) routed to 0 violations (iteration 6, 3 h 24 min at 12 threads)
and read setup +15.3 ps at the slow corner and hold -14.4 ps at the fast one
before its timing ECO, which was running when this README was written, so
the current RTL has no final database or sign-off figure yet. Every layout and sign-off figure below is of the RTL before commit
`e96d5dd`.

For that RTL, run eco-incremental took the routed block of a rebuild
(commit `c497823`) through the routing ECO in mode incremental, with the
non-default rules taken off and the scan enable net that DRT-1231 named
routed again (the flow change that commit `e96d5dd` carries; runs/closure,
section 16). The router converged in 4 iterations (39 min), and the whole
sign-off run passed routing, drc, lvs, clocks, ir, power, gatesim, rtl and
the other checks but slack, electrical and record, and met setup (+6.9 ps at
SS), hold (0.0 ps at FF) and slew (318.9 ps at SS). Slack and electrical
failed only on the pending rows of the earlier build, under which nothing
failed, and record because `runs/signoff.csv` is not written. The build
folder of that run was not kept, so it has no record file, picture or
excerpt. Release 1.0 (run release-1.0, `make signoff` at commit `b53e0f9`
with the swaps alone) missed hold at FF by 6.7 ps and slew at SS by 2.5 ps.

## Targets and results

Bench figures come from the RTL and bench of this commit (`make test`).
Layout and sign-off figures are of the RTL before commit `e96d5dd`, from
run release-1.0 (`make signoff` at commit `b53e0f9`, sign-off run
`build/signoff/full`) or run eco-incremental (routing ECO, runs/closure,
section 16) where named. Figures that rest on the typical-only abstract
SRAM views, power and IR drop among them, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | met in func and shift: SS +6.9 ps, TT +182.9 ps, FF +225.1 ps | eco-incremental |
| Hold, 8 ps | >= 0 | SS +8.0 ps, TT +4.8 ps, FF 0.0 ps (met); release-1.0 with the swaps alone: FF -6.7 ps (7 of 38,692 endpoints) | eco-incremental |
| Clock pin slew at TT | <= 60 ps | 48.7 ps, 0 of 18,799 pins over | release-1.0 |
| Signal slew at SS | <= 320 ps | 318.9 ps at worst, met; release-1.0: 2 pins over, 322.5 and 321.5 ps | eco-incremental |
| Port-register clock skew at SS | 5% of the period (58.8 ps) | at most 37.4 ps (sign-off `clocks`); own check at most 17.1 ps | release-1.0 |
| Ring clock | 10 ns | met | release-1.0 |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max); routed setup slack of the three read cycles +871.0, +759.5 and +671.6 ps at SS | `make opbuf`, `flow/report_paths.tcl` on release-1.0 |
| Outline | 1.2:1, fixed at RTL freeze; die at most 40,292.2 um2 | core 215.136 x 179.280 um, die 219.456 x 183.600 um (40,292.1 um2) | `flow/floorplan.py`, sign-off `goals` |
| Starting utilization (cells, scan growth and macros over the core) | 56% | 56.73% | `scripts/check_floorplan.py`, release-1.0 |
| SLVT share of cells | <= 28% | 14.88% | `scripts/vt_share.py`, eco-incremental |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7, 0 nets above M7 | sign-off `routing` |
| Global route overflow | 0 | 0 after 2 extra iterations, 1,014,867 um | release-1.0 |
| Detailed-routing violations | 0 | 0 after iteration 5 (2 h 9 min at 12 threads, 45.4 GB); routing ECO 0 after iteration 3 | release-1.0, eco-incremental |
| DRC and LVS | clean | pass (sign-off `drc`, `lvs`) | release-1.0, eco-incremental |
| Static IR drop per rail at SS (estimate) | <= 3% (18.9 mV) | VDD 2.37% (14.9 mV), VSS 2.02% (12.7 mV) | release-1.0 |
| Power at SS, sustained workload (estimate) | | 96.43 mW | release-1.0 |
| Scan flush and four-state reset, final netlist | pass | 16 of 16 chains, 3 reset scenarios | `make targets` in release-1.0 and eco-incremental |
| Synthesized cells | ceiling 1.5 x 96,000 | 113,581 (sign-off `size`) | release-1.0 |

## Status

Closed:

- Specification, interface specification, integration notes and design
  review table (`doc/`).
- Bit-exact reference model and cycle model (`model/`), 65 tests.
- Full RTL (`rtl/`) and the self-checking testbench (`tb/`), sixteen runs
  passing under the sign-off command, among them sums of exactly zero,
  CONFIG writes during a core reset and ring resets on the edges that serve
  packets and start captures, with mutants caught at the bars. The two
  survivors are equivalent: a reset value that is already 0, and a
  leading-zero count node that no sum reaches (specification, section
  10.3). Coverage of lines 99.6% and branches 99.4%, in `make test`.
- Lane and operand buffer unit benches (`tests/lane`, `tests/opbuf`).
- Scan: 16 chains (15 on `clk`, one on `ring_clk`) stitched after global
  placement by `flow/scan_stitch.tcl`, a buffer behind every scan input; the
  scan flush of every chain and the four-state reset simulation in Icarus
  (`tests/netlist`) pass on the stitched netlist in CI; both were seen to
  fail on broken copies.
- Clock tree: each macro has its own clock buffer beside its clock pins, fed
  at the depth of the register leaves (runs/closure, section 8).
- Congestion over the intersection unit (runs/select-trees, runs/closure):
  each picker's select tree reduces within its window row, and the router
  reaches 0 violations.
- Power grid with M6 and M7 straps over the macros and M8 and M9 at 5.4 um
  (runs/power-grid, specification section 9): routed IR drop 2.37% and 2.02%
  against 3% in run release-1.0 (estimates).
- Hand-off views (`make views`), written from the final database of run
  release-1.0, one session a corner; each Liberty view matches the block
  without its derates (runs/views).
- Timing ECO, `ECO=route` (the default of `make final`): threshold-voltage
  swaps that change no wire (`flow/eco_vt.tcl`), then hold cells, slower
  input buffers and stronger drivers (`flow/eco.tcl`), whose nets are routed
  while every other net keeps its wire (`flow/eco_route.tcl`, mode
  incremental, checked by `flow/eco_route_check.tcl` and
  `scripts/held_wires.py`), then the swaps again (runs/closure, sections 5
  to 16).

Open (the sign-off command's misses are listed in `signoff/pending`, which
now holds no row):

- Timing ECO, targets and whole sign-off run of the current RTL: run
  reset-capture was in the swaps on its routed block when this README was
  written (runs/reset-capture).
  Each stage is keyed by the content of its inputs, so a later `make signoff`
  restarts from the last stage that finished in the build folder. The layout
  figures above are of the earlier RTL.
- SIGNOFF PASS: no run of any RTL has given it. `runs/signoff.csv` is written
  by the first whole run that passes (`make signoff SIGNOFF_FLAGS=--record`).
- The standalone SDCs of the hand-off views were read back only for the
  first-signoff views, and the views carry no OCV derate and no shift-mode
  model (runs/views).
- The synthesized size is about 2.4 times the planned 48,000 cells (see the
  specification, section 6.3), mostly in the intersection unit.

## Releases

| Release | Commit | Verdict | Open rows |
|---|---|---|---|
| 1.0 | `b53e0f9` | `make signoff` from an empty build: `SIGNOFF FAIL sge (not signed off): 25 passed; failed: clocks, electrical; open: slack, record` (clocks only on its stale pending row, since removed). `signoff run signoff/sge.toml --release` on the same results with the rows of commit `0991aec`: `SIGNOFF FAIL sge (not signed off): 26 passed; failed: slack, electrical, record` | `sge:slack` (hold at FF, -6.7 ps at 7 endpoints), `sge:electrical:slew/*/SS` (2 pins at 322.5 ps), `sge:record` |

Release 1.0 is therefore **not signed off**. Its figures are those of run
release-1.0. Commit `e96d5dd` changed the RTL after it (ring node and reset
gating), and commits from `aa8f414` on changed the routing ECO, which is now
the default of `make final`.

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
routed database after the timing ECO that `ECO` selects: `ECO=route`, the
default, runs the threshold-voltage swaps (`flow/eco_vt.tcl`), the ECO with
hold cells and stronger drivers (`flow/eco.tcl`), the routing of the nets it
changed while every other net keeps its wire (`flow/eco_route.tcl`, checked
by `flow/eco_route_check.tcl`) and the swaps again, each step a stage of its
own; `ECO=vt` runs the swaps alone, and `ECO=0` takes the routed database as
it is. `make report-routed-paths` reports the read cycles
and the accumulation loop on the final database. `make views` writes the
hand-off views of the final database.
`make targets` runs the own checks of the targets that the sign-off command
does not measure, and `make signoff` rebuilds every level from a clean
checkout and runs them and the whole sign-off (`SIGNOFF_FLAGS=--record`
writes `runs/signoff.csv`). Results go to `build/`.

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
