# Fushun-SGE

Fushun-SGE is the sparse tile-product engine of an on-device training NPU. It
computes one 16x16 by 16x16 product of bitmap-compressed BF16 tiles at a time,
accumulates each element in FP32, and serves the forward pass and both gradient
passes, reading one operand in transposed order in each gradient pass. The
block `sge` is closed flat on ASAP7 at 850 MHz with eight `fakeram_256x64`
operand banks and two `fakeregfile_64x64` transpose macros.

![Routed block](runs/first-signoff/layout.png)

The block is **not signed off**. The RTL is frozen at commit `b3c93de`. Run
first-signoff (flow of commit `58eeec2`) took it from synthesis through the
detailed router's iterations 0 and 1 and the final stage to a GDS, without
the timing ECO, and ran the whole sign-off in both modes (`func`, `shift`)
at SS, TT and FF. The verdict is SIGNOFF OPEN: every failing item is listed
in `signoff/pending`. The router left 30,388 violations, 82% of them in
the quarter of the die that holds the window and the pickers of the
intersection unit, where more than half of
the global-route guides are wiring inside the four pickers, which sit over
the window next to the values they select from (runs/first-signoff,
sections 2 and 3).

## Targets and results

Bench figures come from the RTL of commit `b3c93de` (`make test`). Layout
figures come from run first-signoff unless another run is named. Figures
that rest on the typical-only abstract SRAM views, power and IR drop among
them, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, 5% OCV, 35 ps | 1.176 ns, WNS >= 0 | routed without the ECO, func: SS -674.9 ps (TNS -90.3 ns, 489 endpoints), TT -349.0 ps, FF -158.4 ps; +7.0 ps after the tree (placement parasitics) | first-signoff |
| Hold, 8 ps | >= 0 | routed without the ECO: func SS -342.9 ps, TT -344.2 ps, FF -338.2 ps (671 endpoints); shift SS -345.9 ps, TT -347.1 ps, FF -340.0 ps | first-signoff |
| Clock pin slew at TT | <= 60 ps | 1,142.8 ps at a window register, 925 of 18,799 pins over | first-signoff |
| Port-register clock arrival at SS | 5% of the period or 30 ps of the mean | tile 405.3 to 421.2 ps (mean 413.6), desc 411.3 to 420.2 (415.7), res 420.2 to 435.7 (432.0), ring 187.5 to 189.1 (188.2) | `make targets`, first-signoff |
| Ring clock | 10 ns | met at placement | trial-route |
| Tile product, sustained workload | <= 320 cycles | 290.7 (FWD 287.3, IGRAD 285.8, WGRAD 290.7) | bench `test=workload`, `make test` |
| Operand read latency, bank address to gather register | <= 3 cycles | 3 (min = max) | `make opbuf` |
| Outline | 1.2:1, fixed at RTL freeze | core 215.136 x 179.280 um, die 219.456 x 183.600 um (0.0403 mm2) | `flow/floorplan.py` on the frozen synthesis |
| Starting utilization (cells, scan growth and macros over the core) | 56% | 55.8% | `scripts/check_floorplan.py` |
| SLVT share of cells | <= 28% | 13.6% of 114,079 cells in the final database | `scripts/vt_share.py`, first-signoff |
| Signal layers | M1 to M7 (M8, M9 power) | M2 to M7 set in the flow | |
| Global route overflow | 0 | 0 after 32 extra iterations, 1,470,174 um | first-signoff |
| Detailed-routing violations | 0 | 30,388 after iterations 0 and 1 | first-signoff |
| Static IR drop per rail at SS (estimate) | <= 3% (18.9 mV) | VDD 8.56% (54 mV), VSS 6.28%, worst at bank 0 of operand buffer B | first-signoff |
| Power at SS, sustained workload (estimate) | | 96.8 mW | first-signoff |
| Synthesized cells | ceiling 1.5 x 96,000 | 109,697 cells (100,541 logic cells) | signoff `size` |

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
  stitched netlist in CI and on the final netlist (`make targets`); both
  were seen to fail on broken copies.
- In the whole sign-off run of first-signoff (SIGNOFF OPEN): lock, size,
  bench, design, mutants, coverage, equivalence with the synthesized netlist,
  crossings, gate-level simulation, structure, placement, macros, grid,
  parasitics, power, corners, exceptions, constrained and goals pass; antenna
  is not applicable, since the kit has no antenna rules.
- Constraints for `func` and `shift`, a flow SDC that leaves the scan
  controls free for repair, floorplan, power grid to M9, clock tree with the
  macro clock pins on the register tree.
- Placement with one site of padding a cell and the placer's routability mode
  off, which spreads the window and the pickers to at most 61% cell area in
  10 um squares (they reached 88% with it).

Open (the sign-off command's misses are listed in `signoff/pending`):

- Routing: 30,388 detailed-routing violations, 11 DRC rules failing in the
  sampled windows and 770 shorts in LVS. They lie mostly over the window and
  the pickers, whose four pickers share the window's tracks (runs/first-signoff).
- Timing, slew and capacitance: the timing ECO (`flow/eco.tcl`, `make final ECO=1`)
  has not run to its end, so the routed block misses setup by 674.9 ps at SS on a picker
  path and hold by up to 347.1 ps on window shift paths, and the window's
  gated clock nets, which start from a knot of clock gates and BUFx24
  buffers (runs/first-pass, section 5), reach 1,142.8 ps of slew. In a trial
  of the ECO on the routed block its repair reached +0.9 ps of setup and left
  -222.5 ps of hold at window registers before its routing
  (runs/first-signoff, section 7).
- IR drop: 8.56% on VDD and 6.28% on VSS at the supply pins of a corner
  bank of operand buffer B, which the grid reaches only through M5 straps
  over its M4 pins.
- `rtl`: 4 lane tag registers differ from the RTL, through tag bits that hold
  a picker's lane index, which synthesis removes as constants while the RTL's
  unreset copies start at random.
- `sdc`: the scan ports have no budget in `func`.
- In run first-signoff 7 `scan_in` ports reach their first scan flop with
  no buffer (`electrical`). `flow/scan_stitch.tcl` now adds a buffer at the
  first flop of every chain whose input has none; the scan flush and the
  four-state reset simulation pass on the stitched netlist, but the change has
  not yet been routed.
- `flow/scan_stitch.tcl` now names the scan-out buffers without brackets,
  which the SPEF round trip loses; run first-signoff predates that and was
  renamed once by its own script. The change has run through the scan stitch
  and the scan flush in CI, not yet through routing.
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
`make route` continues through detailed routing (the router's iterations 0
and 1), and `make final` makes the final reports and the GDS from the routed
database. `make final ECO=1` puts the timing ECO (`flow/eco.tcl`) on the
routed block first. The ECO has not yet run to its end, so it is not the
default.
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
