# Fushun-SGE

Fushun-SGE is the sparse tile-product engine of an on-device training NPU. It
computes one 16x16 by 16x16 product of bitmap-compressed BF16 tiles at a time,
accumulates each element in FP32, and serves the forward pass and both gradient
passes, reading one operand in transposed order in each gradient pass. The
block `sge` is closed flat on ASAP7 at 850 MHz with eight `fakeram_256x64`
operand banks and two `fakeregfile_64x64` transpose macros.

![Final block of run hold-round](runs/hold-round/layout.png)

The block is **signed off**: its whole sign-off run ended `SIGNOFF PASS
sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`, and `signoff/pending` has no row. The layout is that of run
hold-round: the routed block of run reset-capture (`make signoff` from an
empty build at commit `4e0876a`) through both rounds of the routing ECO
(`ECO=route`, the default of `make final`) and the final stage.

## Targets and results

Bench figures come from the RTL and bench of this commit (`make test`).
Layout and sign-off figures come from run hold-round: the routed block of
run reset-capture (commit `4e0876a`, whose RTL and constraints equal this
commit's), the first round of the routing ECO of run handoff (commit
`bb4af94`), then `make final NUM_CORES=12` at commit `587cb56`, `make
targets`, `make views` and `signoff run signoff/sge.toml -j 8 --record`
(runs/hold-round). The flow of `587cb56` differs from this commit's only in
comment lines. Figures that rest on the typical-only abstract SRAM views,
power and IR drop among them, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | met in func and shift: SS +18.8 ps, TT +185.8 ps, FF +269.4 ps | hold-round |
| Hold, 8 ps | >= 0 | met in func and shift: SS +9.3 ps, TT +5.1 ps, FF +0.19 ps | hold-round |
| Clock pin slew at TT | <= 60 ps | 54.0 ps, 0 of 18,801 pins over | hold-round |
| Signal slew at SS | <= 320 ps | 317.1 ps at worst, 0 pins over; TT 290.1 ps and FF 302.3 ps at worst | hold-round |
| Port-register clock skew at SS | 5% of the period (58.8 ps) | at most 45.5 ps (sign-off `clocks`); own check at most 15.1 ps | hold-round |
| Ring clock | 10 ns | met (ring_clk items of `slack` and `clocks`) | hold-round |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max) in `make opbuf`; routed setup slack of the three read cycles +875.4, +777.8 and +692.8 ps at SS | `make opbuf`, `make report-routed-paths`, hold-round |
| Outline | 1.2:1, fixed at RTL freeze; die at most 40,292.2 um2 | core 215.136 x 179.280 um, die 219.456 x 183.600 um (40,292.1 um2) | `flow/floorplan.py`, sign-off `goals` |
| Starting utilization (cells, scan growth and macros over the core) | 56% | 56.63% | `scripts/check_floorplan.py`, hold-round |
| SLVT share of cells | <= 28% | 14.92% of 121,781 cells | `scripts/vt_share.py`, hold-round |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7, 0 nets above M7 | sign-off `routing` |
| Global route overflow | 0 | 0 after 1 extra iteration, 1,004,705 um | reset-capture |
| Detailed-routing violations | 0 | 0 after iteration 6 (3 h 37 min at 12 threads, 45.1 GB), 0 after the first round of the routing ECO (145, 2, 1, 0 in 25 min) and 0 after the second (674, 12, 1, 0 in 17 min) | reset-capture, handoff, hold-round |
| DRC and LVS | clean | pass (sign-off `drc`, `lvs`, `routing`: 0 opens, 0 shorts) | hold-round |
| Static IR drop per rail at SS (estimate) | <= 3% (18.9 mV) | VDD 2.52% (15.9 mV), VSS 2.00% (12.6 mV) | hold-round |
| Power at SS, sustained workload (estimate) | | 96.41 mW | hold-round |
| Scan flush and four-state reset, final netlist | pass | 16 of 16 chains, 3 reset scenarios | `make targets`, hold-round |
| Synthesized cells | ceiling 1.5 x 96,000 | 113,277 (sign-off `size`) | hold-round |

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
  (runs/power-grid, specification section 9): routed IR drop 2.52% and 2.00%
  against 3% in run hold-round (estimates).
- Hand-off views (`make views`), one session a corner, of run hold-round's
  final database, described in the integration notes: each Liberty view
  matches the block without its derates, and the standalone netlist, SPEF
  and func SDC give the sign-off's hold exactly at SS, TT and FF and its
  setup within 0.7 ps (runs/views).
- Timing ECO, `ECO=route` (the default of `make final`): threshold-voltage
  swaps that change no wire (`flow/eco_vt.tcl`), then hold cells, slower
  input buffers, stronger drivers and a buffer behind a slow net's flop
  (`flow/eco.tcl`), whose nets are routed while every other net keeps its
  wire (`flow/eco_route.tcl`, mode incremental, compared by
  `scripts/held_wires.py`), the swaps again, and a second round that puts a
  hold cell at each endpoint still under 1 ps (`flow/eco_hold.tcl`,
  `ECO_HOLD_MARGIN_PS`), routed the same way, with the swaps a last time
  (runs/closure, sections 5 to 16, runs/handoff, runs/hold-round). On the
  routed block of run reset-capture it took hold at FF from -4.6 ps at 24
  endpoints to +0.19 ps and the core reset net under the slew limit.
- Whole sign-off: `SIGNOFF PASS` in run hold-round, and under the release
  bars as release 1.1; `runs/signoff.csv`
  holds its main figures (`--record`), against which the sign-off command's
  `record` check compares later runs.

Open (`signoff/pending` has no row):

- `make signoff` from an empty build has not run in one go with the
  current flow: the signed-off block was made by restarts of the keyed
  stages after routing, whose keys equal this commit's. Routing alone took
  3 h 37 min at 12 threads on this machine.
- The first round of the routing ECO aims at 0, not at the flow's hold
  margin: `hold_endpoints` (`flow/eco_common.tcl`) takes only the violated
  lines of its report, so its margin has no effect. In a probe with the
  procedure mended, the first swaps left 229 endpoints under 5 ps and the
  plan put 227 hold cells (444 nets), which the router took to 0
  violations; after that routing the flow's view read fast hold +1.13 ps
  and 3 pins over the slew limit. That layout was not signed off
  (runs/hold-round, sections 2 and 7).
- Hold cells in front of macro pins stand at the macro's lower left corner
  before legalization, up to 53.4 um from their pin at operand buffer A's
  write-data pins, so an HB1 drives a long wire; one such net broke the slew
  limit before the last swaps (runs/hold-round, section 3).
- Hold at FF is met by 0.19 ps (`u_opbuf_a` bank 0 write data `wd_in[2]`),
  with no margin of the block's own beyond the 8 ps uncertainty.
- The routing ECO's own check (`flow/eco_route_check.tcl`) reads one corner
  spacing after each round (M2 beside the slowed input buffer of
  `ring_in_data[15]`, M3 between `result_value[90]` and `u_packer/_1239_`)
  that the router and the sign-off's routing and drc checks pass, so in
  mode incremental it only reports it. Why the readings differ was not found
  (runs/handoff, runs/hold-round).
- Hand-off views: they carry no OCV derate and no shift-mode model, and read
  back in OpenSTA with the shift SDC they miss paths behind clock gates,
  because OpenSTA passes no clock through a clock gate whose SE is held at 1
  (runs/views).
- The synthesized size is about 2.4 times the planned 48,000 cells (see the
  specification, section 6.3), mostly in the intersection unit.
- Scripts of earlier layouts that a new layout does not need stay in their
  run folders, outside the build and CI:
  `runs/first-signoff/rename_scan_buffers.tcl` runs on the final database
  of the flow at commit `58eeec2`.

## Releases

| Release | Commit | Verdict | Open rows |
|---|---|---|---|
| 1.1 | `6bbfd4a` | `signoff run signoff/sge.toml --release -j 8` on the results of run hold-round: `SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (runs/hold-round/signoff_release.txt) | none |
| 1.0 | `b53e0f9` | `make signoff` from an empty build: `SIGNOFF FAIL sge (not signed off): 25 passed; failed: clocks, electrical; open: slack, record` (clocks only on its stale pending row, since removed). `signoff run signoff/sge.toml --release` on the same results with the rows of commit `0991aec`: `SIGNOFF FAIL sge (not signed off): 26 passed; failed: slack, electrical, record` | `sge:slack` (hold at FF, -6.7 ps at 7 endpoints), `sge:electrical:slew/*/SS` (2 pins at 322.5 ps), `sge:record` |

Release 1.1 is **signed off** under the release bars. Its figures are those
of run hold-round, and later commits change only documents and run records.
Release 1.0 is **not signed off**. Its figures are those of run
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
by `flow/eco_route_check.tcl`), the swaps again, a second round with a hold
cell at each endpoint still under `ECO_HOLD_MARGIN_PS` (`flow/eco_hold.tcl`)
routed by the same scripts, and the swaps a last time, each step a stage of
its own; `ECO=vt` runs the swaps alone, and `ECO=0` takes the routed database as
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
