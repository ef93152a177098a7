# -----------------------------------------------------------------------------
# Makefile  Build, flow and checks of the sge block
# -----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
PROJECT      := $(CURDIR)
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

# =============================================================================
# flow
# =============================================================================
DESIGN_JSON  ?= design.json
FLOW_BUILD   ?= build/flow
NUM_CORES    ?= 8

KEYS         := $(FLOW_BUILD)/keys
RESULTS      := $(FLOW_BUILD)/results/asap7/sge/base
LOGS         := $(FLOW_BUILD)/logs/asap7/sge/base
REPORTS      := $(FLOW_BUILD)/reports/asap7/sge/base
RTL_FILES     = $(shell $(PYTHON) flow/stage_key.py files --design $(DESIGN_JSON))
PERIOD_PS     = $(shell $(PYTHON) flow/stage_key.py period --design $(DESIGN_JSON))
OPENROAD     ?= openroad

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
         WORK_HOME=$(PROJECT)/$(FLOW_BUILD) \
         PROJECT=$(PROJECT) \
         FLOW_BUILD=$(PROJECT)/$(FLOW_BUILD) \
         SGE_VERILOG_FILES="$(addprefix $(PROJECT)/,$(RTL_FILES))" \
         SGE_CLOCK_PERIOD_PS=$(PERIOD_PS) \
         NUM_CORES=$(NUM_CORES)

# A key file changes only when the content of its stage's inputs does, and a
# stage depends on its key alone (the previous result is order-only), so make
# redoes a stage when content changes, never for a date.
STAGE_KEY = folder=$(or $(3),$(KEYS)) && mkdir -p $$folder && \
            $(PYTHON) flow/stage_key.py key $(1) --design $(DESIGN_JSON) --keys $(KEYS) $(2) > $$folder/$(1).new && \
            { cmp -s $$folder/$(1).new $$folder/$(1).key && rm $$folder/$(1).new || mv $$folder/$(1).new $$folder/$(1).key; }

.PHONY: kit synth floorplan place cts grt route eco final power-sources targets signoff ci-flow check-floorplan report-paths report-routed-paths flow-times FORCE
FORCE:

# Macro views, shared by every build folder
kit: build/kit/macros.mk

build/kit/kit.key: FORCE
	@$(call STAGE_KEY,kit,,build/kit)

build/kit/macros.mk: build/kit/kit.key
	$(PYTHON) scripts/kit_setup.py build --output build/kit
	@touch $@

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(KEYS)/yosys.key: build/kit/kit.key FORCE
	@$(call STAGE_KEY,yosys)

$(RESULTS)/1_2_yosys.v: $(KEYS)/yosys.key | build/kit/macros.mk
	$(PYTHON) scripts/kit_setup.py check $(RTL_FILES)
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(PYTHON) scripts/kit_setup.py check $@

$(KEYS)/synth.key: $(RESULTS)/1_2_yosys.v FORCE
	@$(call STAGE_KEY,synth,--netlist $(RESULTS)/1_2_yosys.v)

$(RESULTS)/1_synth.odb: $(KEYS)/synth.key
	$(ORFS) do-1_synth

# Floorplan, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(KEYS)/floorplan.key: $(KEYS)/synth.key FORCE
	@$(call STAGE_KEY,floorplan)

$(RESULTS)/2_1_floorplan.odb: $(KEYS)/floorplan.key | $(RESULTS)/1_synth.odb
	$(OPENROAD) -exit -no_init -no_splash -python flow/floorplan.py \
	    --odb $(RESULTS)/1_synth.odb --output $(FLOW_BUILD)/floorplan
	$(ORFS) do-2_1_floorplan

$(KEYS)/macro.key: $(KEYS)/floorplan.key FORCE
	@$(call STAGE_KEY,macro)

$(RESULTS)/2_2_floorplan_macro.odb: $(KEYS)/macro.key | $(RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(KEYS)/tapcell.key: $(KEYS)/macro.key FORCE
	@$(call STAGE_KEY,tapcell)

$(RESULTS)/2_3_floorplan_tapcell.odb: $(KEYS)/tapcell.key | $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(KEYS)/pdn.key: $(KEYS)/tapcell.key FORCE
	@$(call STAGE_KEY,pdn)

$(RESULTS)/2_floorplan.odb: $(KEYS)/pdn.key | $(RESULTS)/2_3_floorplan_tapcell.odb
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement
place: $(RESULTS)/3_place.odb

$(KEYS)/gp_skip_io.key: $(KEYS)/pdn.key FORCE
	@$(call STAGE_KEY,gp_skip_io)

$(RESULTS)/3_1_place_gp_skip_io.odb: $(KEYS)/gp_skip_io.key | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io

$(KEYS)/iop.key: $(KEYS)/gp_skip_io.key FORCE
	@$(call STAGE_KEY,iop)

$(RESULTS)/3_2_place_iop.odb: $(KEYS)/iop.key | $(RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) do-3_2_place_iop

$(KEYS)/gp.key: $(KEYS)/iop.key FORCE
	@$(call STAGE_KEY,gp)

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/gp.key | $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(KEYS)/resize.key: $(KEYS)/gp.key FORCE
	@$(call STAGE_KEY,resize)

$(RESULTS)/3_4_place_resized.odb: $(KEYS)/resize.key | $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(KEYS)/dp.key: $(KEYS)/resize.key FORCE
	@$(call STAGE_KEY,dp)

$(RESULTS)/3_place.odb: $(KEYS)/dp.key | $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(OPENROAD) -exit -no_init -no_splash -python scripts/check_floorplan.py \
	    --odb $@ --floorplan $(RESULTS)/2_floorplan.odb --config flow/config.mk --legalized

# Clock tree, with hold and setup repair on the built tree
cts: $(RESULTS)/4_cts.odb

$(KEYS)/cts.key: $(KEYS)/dp.key FORCE
	@$(call STAGE_KEY,cts)

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key | $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

# Global route, read before detailed routing
grt: $(RESULTS)/5_1_grt.odb

$(KEYS)/grt.key: $(KEYS)/cts.key FORCE
	@$(call STAGE_KEY,grt)

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key | $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# Detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(KEYS)/route.key: $(KEYS)/grt.key FORCE
	@$(call STAGE_KEY,route)

$(RESULTS)/5_route.odb: $(KEYS)/route.key | $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed block. flow/extract.tcl writes the parasitics of
# a routed database in a session that saves no database, since the extractor
# rewrites every wire of the database in memory (runs/closure, section 5).
# ECO=vt runs flow/eco_vt.tcl on the routed database: clock slew, slew and
# hold mended at the slow and fast corners by swaps between threshold-voltage
# flavors of the same cells, so no cell moves and no wire changes, and the
# wire signature of its result must equal that of its input. ECO=route, the
# default, runs the swaps on the routed database (5_4_swaps.odb), then
# flow/eco.tcl on their result, which strengthens clock buffers and slew
# drivers (or buffers a slow net whose driver is not a buffer), slows input
# buffers and puts hold cells in front of the endpoints
# that the swaps left (5_4_eco.odb, with the changed nets unrouted), then
# flow/eco_route.tcl, which routes the changed nets while every other net
# keeps its wire (5_5_eco_route.odb; scripts/held_wires.py compares the wires
# before and after), and then the swaps again on its extracted result. Each
# of these steps is a stage with its own key, so a run restarts from the step
# whose inputs changed.
# ASAP7 has no metal fill, so the ECO writes the database that the final
# stage reads. With ECO=0 the routed database goes to the final stage as it
# is.
ECO          ?= route
# The routing ECO's mode, as flow/config.mk sets it for the flow's scripts
ECO_ROUTE_MODE := $(shell sed -n 's/^export ECO_ROUTE_MODE *= *//p' flow/config.mk)
eco: $(RESULTS)/6_1_fill.odb

$(KEYS)/eco.key: $(KEYS)/route.key $(if $(filter route,$(ECO)),$(KEYS)/eco_hold_route.key) FORCE
	@$(call STAGE_KEY,eco,--eco $(ECO))

# Parasitics of $(1).odb, then its swaps into $(2).odb, with the wires
# compared
ECO_SWAPS = rm -f $(RESULTS)/$(1).spef && \
  SGE_ECO_FROM=$(1) $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/extract.tcl RUN_LOG_NAME_STEM=$(1)_extract && \
  SGE_ECO_FROM=$(1) SGE_ECO_TO=$(2) $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=$(2)_eco_vt && \
  $(OPENROAD) -exit -no_init -no_splash -python scripts/wire_signature.py \
      --odb $(RESULTS)/$(1).odb --output $(FLOW_BUILD)/wires_before_$(2).txt && \
  $(OPENROAD) -exit -no_init -no_splash -python scripts/wire_signature.py \
      --odb $(RESULTS)/$(2).odb --output $(FLOW_BUILD)/wires_after_$(2).txt && \
  { cmp $(FLOW_BUILD)/wires_before_$(2).txt $(FLOW_BUILD)/wires_after_$(2).txt || \
    { mv $(RESULTS)/$(2).odb $(RESULTS)/$(2).rejected.odb; \
      echo "eco: the swaps changed routed wires"; exit 1; }; }

# Steps of ECO=route before the last swaps
$(KEYS)/eco_swaps.key: $(KEYS)/route.key FORCE
	@$(call STAGE_KEY,eco_swaps)

$(RESULTS)/5_4_swaps.odb: $(KEYS)/eco_swaps.key | $(RESULTS)/5_route.odb
	rm -f $@
	$(call ECO_SWAPS,5_route,5_4_swaps)

$(KEYS)/eco_plan.key: $(KEYS)/eco_swaps.key FORCE
	@$(call STAGE_KEY,eco_plan)

$(RESULTS)/5_4_eco.odb: $(KEYS)/eco_plan.key | $(RESULTS)/5_4_swaps.odb
	rm -f $@
	SGE_ECO_FROM=5_4_swaps SGE_ECO_SPEF=5_route \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(KEYS)/eco_route.key: $(KEYS)/eco_plan.key FORCE
	@$(call STAGE_KEY,eco_route)

# Routing of a round of the ECO: $(1) the flow's command, $(2) to $(4) its
# results, logs and reports folders, and $(5) the name of its wire
# signatures. The round's plan is 5_4_eco.odb in $(2), and its result
# 5_5_eco_route.odb there.
# Routing, then the router's check of the result in a session of its own
# (flow/eco_route_check.tcl). Modes held and incremental start another
# attempt while the last one leaves the retry file (nets released for
# routing); the scripts bound the attempts by ECO_HELD_ATTEMPTS and
# ECO_ROUTE_ATTEMPTS. A routed database that its check rejects is kept as
# 5_5_eco_route.attemptN.odb for inspection. The wires of every other net
# are then compared with the plan's (scripts/held_wires.py).
define ECO_ROUTE
rm -f $(2)/5_5_eco_route.odb $(3)/5_5_eco_route_attempt*.log $(3)/5_5_eco_route_check*.log
rm -f $(2)/5_5_eco_route.attempt*.odb
for attempt in 1 2 3 4 5 6 7 8 9; do \
  SGE_ECO_ROUTE_ATTEMPT=$$attempt SGE_ECO_LOG=$(PROJECT)/$(3)/5_5_eco_route.log \
    $(1) run RUN_SCRIPT=$(PROJECT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route && \
  SGE_ECO_ROUTE_ATTEMPT=$$attempt \
    $(1) run RUN_SCRIPT=$(PROJECT)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=5_5_eco_route_check && break; \
  [ ! -f $(2)/5_5_eco_route.odb ] || mv $(2)/5_5_eco_route.odb $(2)/5_5_eco_route.attempt$$attempt.odb; \
  cp $(3)/5_5_eco_route.log $(3)/5_5_eco_route_attempt$$attempt.log; \
  [ ! -f $(3)/5_5_eco_route_check.log ] || \
    mv $(3)/5_5_eco_route_check.log $(3)/5_5_eco_route_check_attempt$$attempt.log; \
  [ -f $(4)/5_5_eco_route.retry ] || exit 1; \
done
[ -f $(2)/5_5_eco_route.odb ]
$(OPENROAD) -exit -no_init -no_splash -python scripts/wire_signature.py \
    --odb $(2)/5_4_eco.odb --output $(FLOW_BUILD)/wires_before_$(5).txt
$(OPENROAD) -exit -no_init -no_splash -python scripts/wire_signature.py \
    --odb $(2)/5_5_eco_route.odb --output $(FLOW_BUILD)/wires_after_$(5).txt
$(PYTHON) scripts/held_wires.py --before $(FLOW_BUILD)/wires_before_$(5).txt \
    --after $(FLOW_BUILD)/wires_after_$(5).txt \
    --released $(4)/5_5_eco_route_released.txt \
    $(if $(filter incremental,$(ECO_ROUTE_MODE)),--rerouting-allowed) || \
  { mv $(2)/5_5_eco_route.odb $(2)/5_5_eco_route.rejected.odb; exit 1; }
endef

$(RESULTS)/5_5_eco_route.odb: $(KEYS)/eco_route.key | $(RESULTS)/5_4_eco.odb
	$(call ECO_ROUTE,$(ORFS),$(RESULTS),$(LOGS),$(REPORTS),5_5_eco_route)

# Second round of ECO=route: the swaps of the routed ECO, then a hold cell in
# front of each endpoint still under ECO_HOLD_MARGIN_PS (flow/eco_hold.tcl),
# routed by the same scripts as the first round. Routing the first round
# moves the hold of endpoints beside its new cells (flow/eco_hold.tcl). The
# routing runs in a flow variant of its own (HOLD_VARIANT), whose folders
# give the routing scripts the names of the first round.
HOLD_VARIANT := eco_hold
HOLD_RESULTS := $(FLOW_BUILD)/results/asap7/sge/$(HOLD_VARIANT)
HOLD_LOGS    := $(FLOW_BUILD)/logs/asap7/sge/$(HOLD_VARIANT)
HOLD_REPORTS := $(FLOW_BUILD)/reports/asap7/sge/$(HOLD_VARIANT)

$(KEYS)/eco_hold_swaps.key: $(KEYS)/eco_route.key FORCE
	@$(call STAGE_KEY,eco_hold_swaps)

$(RESULTS)/5_6_swaps.odb: $(KEYS)/eco_hold_swaps.key | $(RESULTS)/5_5_eco_route.odb
	rm -f $@
	$(call ECO_SWAPS,5_5_eco_route,5_6_swaps)

$(KEYS)/eco_hold.key: $(KEYS)/eco_hold_swaps.key FORCE
	@$(call STAGE_KEY,eco_hold)

$(RESULTS)/5_6_eco.odb: $(KEYS)/eco_hold.key | $(RESULTS)/5_6_swaps.odb
	rm -f $@
	SGE_ECO_FROM=5_6_swaps SGE_ECO_SPEF=5_5_eco_route SGE_ECO_TO=5_6_eco \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco

$(KEYS)/eco_hold_route.key: $(KEYS)/eco_hold.key FORCE
	@$(call STAGE_KEY,eco_hold_route)

# With no hold cell placed, the swapped block is the round's result
$(RESULTS)/5_7_eco_route.odb: $(KEYS)/eco_hold_route.key | $(RESULTS)/5_6_eco.odb
	rm -f $@
	if grep -qx 'nets to route again: 0' $(REPORTS)/5_6_eco.rpt; then \
	  cp $(RESULTS)/5_6_swaps.odb $@ && cp $(RESULTS)/5_6_swaps.sdc $(RESULTS)/5_7_eco_route.sdc; \
	else \
	  rm -rf $(HOLD_RESULTS) $(HOLD_LOGS) $(HOLD_REPORTS) && mkdir -p $(HOLD_RESULTS) && \
	  cp $(RESULTS)/5_6_eco.odb $(HOLD_RESULTS)/5_4_eco.odb && cp $(RESULTS)/5_6_eco.sdc $(HOLD_RESULTS)/5_4_eco.sdc; \
	fi
	[ -f $@ ] || $(MAKE) --no-print-directory hold-route
	[ -f $@ ] || { cp $(HOLD_RESULTS)/5_5_eco_route.odb $@ && cp $(HOLD_RESULTS)/5_5_eco_route.sdc $(RESULTS)/5_7_eco_route.sdc; }

# The second round's routing in its variant's folders, started by the rule
# above
.PHONY: hold-route
hold-route:
	$(call ECO_ROUTE,$(ORFS) FLOW_VARIANT=$(HOLD_VARIANT),$(HOLD_RESULTS),$(HOLD_LOGS),$(HOLD_REPORTS),5_7_eco_route)

$(RESULTS)/6_1_fill.odb: $(KEYS)/eco.key | $(RESULTS)/5_route.odb $(if $(filter route,$(ECO)),$(RESULTS)/5_7_eco_route.odb)
	rm -f $(RESULTS)/6_1_fill.odb
ifeq ($(ECO),0)
	cp $(RESULTS)/5_route.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
else ifeq ($(ECO),vt)
	$(call ECO_SWAPS,5_route,6_1_fill)
else ifeq ($(ECO),route)
	$(call ECO_SWAPS,5_7_eco_route,6_1_fill)
else
	$(error ECO must be 0, vt or route)
endif

# Final reports, netlist, parasitics and GDS
final: $(RESULTS)/6_final.gds

$(KEYS)/final.key: $(KEYS)/eco.key FORCE
	@$(call STAGE_KEY,final)

$(RESULTS)/6_final.gds: $(KEYS)/final.key | $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds

# Bump feed points for the IR analysis, compared with the committed copy
power-sources: $(RESULTS)/2_floorplan.odb
	$(OPENROAD) -exit -no_init -no_splash -python scripts/power_sources.py \
	    --odb $< --output $(FLOW_BUILD)/power_sources.toml
	diff signoff/power_sources.toml $(FLOW_BUILD)/power_sources.toml

# Targets that the sign-off command does not measure: SLVT share, starting
# utilization, clock insertion and skew at the port registers, read latency,
# the IR feed points, and the scan flush and four-state reset simulations of
# the final netlist
targets: $(RESULTS)/6_final.gds
	mkdir -p $(FLOW_BUILD)/targets
	$(OPENROAD) -exit -no_init -no_splash -python scripts/vt_share.py --odb $(RESULTS)/6_final.odb \
	    | tee $(FLOW_BUILD)/targets/vt_share.txt
	$(OPENROAD) -exit -no_init -no_splash -python scripts/check_floorplan.py \
	    --odb $(RESULTS)/3_3_place_gp.odb --floorplan $(RESULTS)/2_floorplan.odb --config flow/config.mk \
	    | tee $(FLOW_BUILD)/targets/floorplan.txt
	PORT_ODB=$(RESULTS)/6_final.odb PORT_SPEF=$(RESULTS)/6_final.spef PORT_REPORT=$(FLOW_BUILD)/targets/port_clocks.txt \
	    $(OPENROAD) -exit -no_init -no_splash scripts/port_clocks.tcl > $(FLOW_BUILD)/targets/port_clocks.log
	cat $(FLOW_BUILD)/targets/port_clocks.txt
	$(MAKE) --no-print-directory opbuf power-sources
	$(MAKE) --no-print-directory scan-flush reset-x NETLIST=$(RESULTS)/6_final.v \
	    NETLIST_RESULTS=$(RESULTS) CHAINS=$(RESULTS)/scan_chains.json NETLIST_BUILD=$(FLOW_BUILD)/netlist

# Every level from a clean checkout to the GDS, the own target checks, the
# hand-off views and the whole sign-off run. The views are made once the
# targets have built the final database.
signoff: targets
	$(MAKE) --no-print-directory views
	signoff run signoff/sge.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full

# Continuous integration: placement to the scan stitch, the floorplan checks,
# and the scan flush and four-state reset simulations of the stitched netlist
ci-flow: $(RESULTS)/3_4_place_resized.odb check-floorplan
	$(MAKE) --no-print-directory scan-flush reset-x NETLIST=build/netlist/3_4_place_resized.v \
	    NETLIST_RESULTS=$(RESULTS) CHAINS=$(RESULTS)/scan_chains.json

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(OPENROAD) -exit -no_init -no_splash -python scripts/check_floorplan.py \
	    --odb $< --floorplan $(RESULTS)/2_floorplan.odb --config flow/config.mk

# Worst placed paths by group
report-paths: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_paths.tcl | tee $(FLOW_BUILD)/reports/paths.txt

# Worst routed paths by group, on the final database
report-routed-paths: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_paths.tcl SGE_PATHS_ROUTED=1 RUN_LOG_NAME_STEM=routed_paths \
	    | tee $(FLOW_BUILD)/reports/routed_paths.txt

# Elapsed time of each stage
flow-times:
	@grep -H 'Elapsed time' $(LOGS)/*.log | sed -e 's|.*/||' -e 's/\.log:Elapsed time:/ /' -e 's/\[h:\]min:sec.*//'

# =============================================================================
# views
# =============================================================================
# Hand-off views of the final database as it stands, made afresh on every
# call. The target does not depend on the flow's stages, whose keys would
# start the flow again after any change of its inputs.
VIEWS        ?= build/views
VIEW_ODB     ?= $(RESULTS)/6_final.odb
VIEW_JOBS    ?= 3
VIEW_CORNERS := SS TT FF
VIEW_SESSION  = VIEWS=$(VIEWS) VIEW_ODB=$(VIEW_ODB) $(OPENROAD) -exit -no_init -no_splash -threads 1
VIEW_LOG      = > $(VIEWS)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEWS)/logs/$(1).log; exit 1; }
VIEW_ARCS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/reports/arcs_$(corner).txt)

.PHONY: views view-files
views:
	test -s $(VIEW_ODB)
	test -s $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(addprefix $(VIEWS)/,gds lef lib verilog spef sdc reports logs)
	$(ORFS) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	    print-ADDITIONAL_LIBS print-RCX_RULES > $(VIEWS)/kit.txt
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) view-files
	{ head -n 1 $(VIEWS)/reports/arcs_SS.txt; tail -q -n +2 $(VIEW_ARCS); } | tee $(VIEWS)/reports/arcs.txt
	$(PYTHON) flow/views/check.py $(VIEWS)

view-files: $(addprefix $(VIEWS)/,gds/sge.gds reports/wrapper.v sdc/sge_func.sdc sdc/sge_shift.sdc \
                $(foreach corner,$(VIEW_CORNERS),spef/sge_$(corner).spef lib/sge_$(corner).lib)) $(VIEW_ARCS)

# The flow's GDS already holds the macro layouts
$(VIEWS)/gds/sge.gds:
	cp $(RESULTS)/6_final.gds $@

# Abstract LEF, netlists, pin map and the wrapper for timing the Liberty views
$(VIEWS)/reports/wrapper.v:
	$(VIEW_SESSION) flow/views/abstract.tcl $(call VIEW_LOG,abstract)

$(VIEWS)/spef/sge_%.spef:
	VIEW_CORNER=$* $(VIEW_SESSION) flow/views/extract.tcl $(call VIEW_LOG,extract_$*)

$(VIEWS)/sdc/sge_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/sge_$(corner).spef)
	VIEW_MODE=$* $(VIEW_SESSION) flow/views/sdc.tcl $(call VIEW_LOG,sdc_$*)

$(VIEWS)/lib/sge_func_model.sdc: $(VIEWS)/sdc/sge_func.sdc

$(VIEWS)/lib/sge_%.lib: $(VIEWS)/lib/sge_func_model.sdc $(VIEWS)/spef/sge_%.spef
	VIEW_CORNER=$* $(VIEW_SESSION) flow/views/model.tcl $(call VIEW_LOG,model_$*)

$(VIEWS)/reports/arcs_%.txt: $(VIEWS)/lib/sge_%.lib $(VIEWS)/reports/wrapper.v
	VIEW_CORNER=$* VIEWS=$(VIEWS) sta -exit -no_init -no_splash -threads 1 flow/views/compare.tcl $(call VIEW_LOG,compare_$*)

# =============================================================================
# test
# =============================================================================
SIGNOFF_JOBS ?= 4
# --record writes the run's figures to runs/signoff.csv, which the record
# check compares later runs with
SIGNOFF_FLAGS ?=

include tests/lane/Makefile
include tests/netlist/Makefile

.PHONY: test model opbuf bench kit-check signoff-function signoff-early

# Reference and cycle models
model:
	$(PYTHON) -m pytest -q tests

# Operand buffer latency and data
opbuf:
	$(MAKE) --no-print-directory -C tests/opbuf ROOT=$(PROJECT) BUILD=$(PROJECT)/build/opbuf run

# Top-level testbench, every run
bench:
	tb/run.sh verilator

# The withdrawn macro shape stops the build
kit-check:
	$(PYTHON) scripts/kit_setup.py check $(RTL_FILES)

# Lock, design rules, the bench, its mutants and coverage, by the sign-off command
signoff-function:
	signoff run signoff/sge.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

test: model lane opbuf kit-check signoff-function

# Constraints and taps of the placed block, by the sign-off command
signoff-early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/sge.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early
