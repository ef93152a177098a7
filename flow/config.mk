# -----------------------------------------------------------------------------
# config.mk  OpenROAD-flow-scripts settings of the sge block
# -----------------------------------------------------------------------------
# The project Makefile passes PROJECT, FLOW_BUILD, SGE_VERILOG_FILES and
# SGE_CLOCK_PERIOD_PS.

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME             = sge
export DESIGN_NICKNAME         = sge
export PLATFORM                = asap7

export VERILOG_FILES           = $(SGE_VERILOG_FILES)
export SDC_FILE                = $(PROJECT)/constraints/flow.sdc
export SGE_SDC                 = $(PROJECT)/constraints/flow.sdc
export SGE_CONSTRAINTS         = $(PROJECT)/constraints
export SGE_FLOW                = $(PROJECT)/flow

include $(PROJECT)/build/kit/macros.mk

# Corners for repair: slow and fast, each with the macros' typical view
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = $(SGE_CLOCK_PERIOD_PS)
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND      = slang

# The platform file assigns DONT_USE_CELLS after this one, so the full list is an override.
# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin, so flops map to the QN types.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export POST_SYNTH_TCL          = $(SGE_FLOW)/post_synth.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Die and core come from flow/floorplan.py, written after synthesis.
-include $(FLOW_BUILD)/floorplan/floorplan.mk

# Signals route on M2 to M7, and M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

export POST_FLOORPLAN_TCL      = $(SGE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL     = $(SGE_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL    = $(SGE_FLOW)/post_macro_place.tcl
export MACRO_ROWS_HALO_X       = 1.08
export MACRO_ROWS_HALO_Y       = 0.54
export PDN_TCL                 = $(SGE_FLOW)/pdn.tcl
export POST_PDN_TCL            = $(SGE_FLOW)/check_supply.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export IO_PLACER_H             = M4 M6
export IO_PLACER_V             = M5 M7
export PRE_IO_PLACEMENT_TCL    = $(SGE_FLOW)/pin_place.tcl
# A target close to the average density, so that the intersection unit does
# not pack to a higher target: at 0.64 with a density guide over the centre it
# packed to 80% in two corners, and global routing overflowed there (121,669
# overflow, run trial-route).
# One site of padding on each side of every cell leaves room for pin access on
# M1 and M2: the first detailed-routing iteration of run trial-route left
# 22,782 end-of-line keep-out, 9,504 short and 4,818 spacing violations on M2
# at a density of 0.58 without padding. The padding adds about a fifth to an
# average cell of ten sites, so 0.62 with padding places the cells at about
# 0.52 of each bin.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
# The routability mode could not reach its target, reverted to the snapshot of
# least estimated congestion and stopped at a density overflow of 0.19, which
# left 10 um bins over the window and the pickers at 75% to 88% cell area
# after the tree. Global routing then kept 5,194 overflowing global cells after ten extra
# iterations there. Without it the placer spreads to the target density.
export GPL_ROUTABILITY_DRIVEN  = 0
export POST_GLOBAL_PLACE_TCL   = $(SGE_FLOW)/check_timing_setup.tcl
export PRE_RESIZE_TCL          = $(SGE_FLOW)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL    = $(SGE_FLOW)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL   = $(SGE_FLOW)/post_detail_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# BUFx12f at the roots and below them. The tree builder treats every clock
# gate's output as a root of its own, so a BUFx24 root buffer put 402 of them
# beside the gates (about 300 in the two 20 um squares at the window's centre,
# run first-signoff). The macros' clock pins hang on the register tree
# (flow/pre_cts.tcl, flow/macro_clocks.tcl).
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL             = $(SGE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(SGE_FLOW)/post_cts.tcl
# About 19,000 shift paths run from one scan flop's QN straight to the next SI
# pin. They meet hold at FF with the SDC's 8 ps uncertainty, and a margin of
# 20 ps made every one of them a violation (19,504 endpoints at the tree).
export HOLD_SLACK_MARGIN       = 5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export SKIP_REPORT_METRICS     = 1
export PRE_GLOBAL_ROUTE_TCL    = $(SGE_FLOW)/pre_global_route.tcl
# With the stock 30 extra iterations, the reserves of flow/pre_global_route.tcl
# left 1 to 3 overflow in the window area (run first-route).
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# Repair after global routing took 33 minutes and its last reroute lost what it
# gained (setup -50 ps, hold -96 ps), so timing is repaired on the routed
# block instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(SGE_FLOW)/post_global_route.tcl

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# The router runs to convergence (its default of up to 64 iterations). Run
# first-signoff stopped it after iteration 1, where 112 minutes over the
# congested window had left 30,388 violations.

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# A clock buffer whose worst register clock pin reads more than this at the
# slow corner is strengthened. The three leaf nets that broke the 60 ps TT
# limit in run closure read 85 to 104 ps there, the next one 60 ps.
export ECO_CLOCK_SLEW_PS       = 70
# Rounds of hold repair by threshold-voltage swaps (flow/eco_vt.tcl), and the
# setup slack at the slow corner that a cell's output must keep to be swapped
# to a slower flavor, which slows it at every corner.
export ECO_VT_HOLD_ROUNDS      = 10
export ECO_VT_SETUP_GUARD_PS   = 30
# Leaf buffers of launching registers that the ECO may try in a slower flavor
# for the hold endpoints left after the rounds, one at a time.
export ECO_VT_LEAF_TRIALS      = 20

# -----------------------------------------------------------------------------
# Routing ECO
# -----------------------------------------------------------------------------
# How flow/eco_route.tcl routes the nets that the timing ECO changed.
# incremental: every other net keeps its regular wire, and the router, run to
# convergence, routes the changed nets and may reroute any net where it mends
# a violation, with every spacing rule between all wires. held: every other
# net keeps its wires and is held as fixed shapes, and the router routes only
# the changed nets; the router keeps no corner, spacing or end-of-line rule
# against such shapes, so run eco-route left 21 markers at the new wires, and
# releasing the nets concerned did not converge (runs/closure, section 15).
# all: every signal net is routed again
# from its guide, as the routing stage did; on run release-1.0's block that
# is as long as the routing stage (2 h 9 min at 12 threads), since the
# router, run on the routed block with only the changed nets unrouted, left
# 904 violations in its first iteration and then stopped with DRT-1231 on a
# pin that the ECO had not touched (runs/closure, section 11).
export ECO_ROUTE_MODE          = incremental
# Iterations of the router in mode held if violations on the routed nets
# remain after its first. Violations between held shapes cannot be mended,
# so the router runs no further while only those remain.
export ECO_HELD_END_ITERATION  = 4
# Last iteration of the router in modes incremental and all, as many as the
# routing stage may run, and the attempts after DRT-1231 (mode all restarts
# in its session; mode incremental releases the net and starts a session).
export ECO_ROUTE_END_ITERATION = 64
export ECO_ROUTE_ATTEMPTS      = 3
# Hold slack in the flow's view at the fast corner that a hold cell of the
# routing ECO aims for: the hold margin and 7 ps more, since the ECO judges
# the new cells before their nets are routed, and routing the block again
# from its guides (mode all) moves slack by a few ps (flow/eco.tcl).
export ECO_HOLD_TARGET_PS      = 12
# An input buffer whose hold path reads less than this at the fast corner
# becomes the hold buffer of the same flavor. In run closure, scan_in[1] read
# +3.4 ps in the flow and -7.2 ps at FF in the sign-off, whose reference
# register sits 10.6 ps earlier; HB2xp67 is about 11 ps slower than BUFx2 at
# FF.
export ECO_PORT_HOLD_PS        = 10
export ECO_PORT_HOLD_CELL      = HB2xp67
# The buffer that the routing ECO puts behind a driver that is not a buffer
# and whose net breaks the slew limit at the slow corner (flow/eco.tcl). In
# run reset-capture that net was the core reset, whose tree buffers beside
# it are BUFx5; BUFx6f drives at least as strongly.
export ECO_SLEW_BUFFER         = BUFx6f

# -----------------------------------------------------------------------------
# Routing ECO window
# -----------------------------------------------------------------------------
# Mode held: a held net whose pins and guides lie farther than this from
# every net to route is hidden from the router rather than held as fixed
# shapes (flow/eco_route.tcl), since the router passes the whole block in
# each iteration and checks every shape it is given; it reaches at most a
# few microns outside a net's guides.
export ECO_HELD_MARGIN_UM      = 10
# Mode held: a new wire and a held shape on one layer that lie diagonal to
# each other closer than this count as a violation that releases the held
# net. The router did not report them against held shapes, and the kit's
# deck has a corner-to-corner spacing of 20 nm on M2 and M3 (M2.S.6,
# M3.S.6), which two such pairs broke after the routing ECO of run
# eco-route.
export ECO_HELD_CORNER_UM      = 0.020
# Mode held: attempts in all, each a session of its own after releasing the
# held nets that a violation against a new wire named (at most 9, the
# Makefile's loop). A release can bring a further pair: in run eco-route,
# the net released for a short then lay diagonal to another held net.
export ECO_HELD_ATTEMPTS       = 5
# Mode incremental: pins (instance/pin) whose nets the first attempt routes
# again from their guides, as DRT-1231 would release them. On the routed
# block of the current RTL the router stopped with DRT-1231 at this scan
# enable pin of a column register 8 minutes into its first attempt (run
# handoff); on the RTL before, a scan enable pin of the window did so in
# three runs (runs/closure, sections 11, 14 and 16). A pin that the block
# does not have is reported and skipped.
export ECO_ROUTE_RELEASE_PINS  = u_intersect/gen_lane[1].u_column/gen_buffer[0].gen_value[14].value[11]$$_DFF_P_/SE

# -----------------------------------------------------------------------------
# Hold ECO
# -----------------------------------------------------------------------------
# Hold slack, over the slow and fast corners in the flow's view, under which
# an endpoint of the routed ECO gets a hold cell in the second round of the
# ECO (flow/eco_hold.tcl), which the routing ECO's scripts then route. In run
# handoff, routing the first round moved the hold of endpoints that share a
# net with a new hold cell by up to 0.77 ps (gen_queue[1].line[162] of
# u_prepare_q from +0.18 to -0.59 ps at the fast corner). On that run's
# swapped block 29 endpoints read under 0, 154 under 1 ps and 1,479 under
# 5 ps. A first version of the routing ECO, whose repair put 1,307 hold
# buffers, left 1,183 router violations after two iterations of 45 minutes
# and more (flow/eco.tcl), so the margin stays near the drift seen.
export ECO_HOLD_MARGIN_PS      = 1

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL    = $(SGE_FLOW)/layer_rc.tcl
export GDS_ALLOW_EMPTY         = fake.*
