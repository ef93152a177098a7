# -----------------------------------------------------------------------------
# Makefile  Scan flush and four-state reset simulations of the netlist
# -----------------------------------------------------------------------------
# Run from the repository root, or include from the top-level Makefile.

NETLIST_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
NETLIST         ?= build/flow/results/asap7/sge/base/6_final.v
CHAINS          ?= build/flow/results/asap7/sge/base/scan_chains.json
NETLIST_BUILD   ?= build/netlist
NETLIST_RUN     ?= $(NETLIST_BUILD)/$(basename $(notdir $(NETLIST)))
NETLIST_TIMEOUT ?= 900
PYTHON          ?= python3
FLOW_HOME       ?= /opt/orfs/flow

.PHONY: scan-flush reset-x scan-flush-bad reset-x-bad

# =============================================================================
# Netlist of a layout stage
# =============================================================================
# For example NETLIST=build/netlist/3_4_place_resized.v before the final netlist exists

NETLIST_RESULTS ?= build/flow/results/asap7/sge/base

$(NETLIST_BUILD)/%.v: $(NETLIST_RESULTS)/%.odb $(NETLIST_DIR)/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_VERILOG=$@ openroad -no_init -no_splash -threads 1 -exit $(NETLIST_DIR)/write_netlist.tcl

# =============================================================================
# Cell models
# =============================================================================

# Combinational cells from the TT Liberty files of the three threshold voltages
NETLIST_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
NETLIST_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,\
                     $(foreach vt,R L SL,$(wildcard $(NETLIST_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib.gz)))
NETLIST_KIT     := $(NETLIST_BUILD)/kit_cells.v
NETLIST_MACROS  := tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
NETLIST_SOURCES  = $(NETLIST_DIR)/cells.sv $(NETLIST_RUN)/cells.v $(NETLIST_KIT) $(NETLIST_MACROS)

$(NETLIST_KIT):
	test $(words $(NETLIST_LIBERTY)) -eq 12
	mkdir -p $(@D)
	yosys -q -l $(NETLIST_BUILD)/kit_cells.log \
	    -p "$(foreach lib,$(NETLIST_LIBERTY),read_liberty $(lib);) write_verilog -noattr $@"

$(NETLIST_RUN)/cells.v: $(NETLIST) $(NETLIST_KIT) $(NETLIST_DIR)/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) $(NETLIST_DIR)/cell_models.py --netlist $(NETLIST) --kit-models $(NETLIST_KIT) \
	    --macros $(NETLIST_MACROS) --output $@

# =============================================================================
# Scan flush
# =============================================================================

scan-flush: $(NETLIST_RUN)/cells.v
	$(PYTHON) $(NETLIST_DIR)/scan_flush.py --netlist $(NETLIST) --chains $(CHAINS) \
	    --build $(NETLIST_RUN)/scan_flush --timeout $(NETLIST_TIMEOUT) --sources $(NETLIST_SOURCES) \
	    > $(NETLIST_RUN)/scan_flush.log 2>&1 || { cat $(NETLIST_RUN)/scan_flush.log; exit 1; }
	cat $(NETLIST_RUN)/scan_flush.log

# =============================================================================
# Four-state reset
# =============================================================================

$(NETLIST_RUN)/reset_x.vvp: $(NETLIST_RUN)/cells.v $(NETLIST_DIR)/cells.sv $(NETLIST_DIR)/reset_x_tb.sv
	iverilog -g2012 -o $@ -s reset_x_tb $(NETLIST_SOURCES) $(NETLIST) $(NETLIST_DIR)/reset_x_tb.sv

# Every scenario runs, and the target fails if any one has not passed.
reset-x: $(NETLIST_RUN)/reset_x.vvp
	failed=0; \
	for scenario in core ring both; do \
	  log=$(NETLIST_RUN)/reset_x_$$scenario.log; \
	  timeout $(NETLIST_TIMEOUT) vvp -n $< +scenario=$$scenario > $$log 2>&1 || true; \
	  cat $$log; \
	  grep -q "^RESET X PASS: scenario $$scenario" $$log || failed=1; \
	done; \
	test $$failed -eq 0

# =============================================================================
# Checks seen to fail
# =============================================================================
# Each copy breaks the flat netlist or the chain list once. The target passes
# only when the check fails on the copy, at the place that was broken.

NETLIST_BAD := $(NETLIST_BUILD)/bad

# Chain 3 skips a flop, chain 9 takes X from an undriven SI and the chain
# list gives chain 5 one flop too many: exactly these three must fail, chain 9
# with X.
scan-flush-bad: $(NETLIST_RUN)/cells.v
	mkdir -p $(NETLIST_BAD)
	$(PYTHON) $(NETLIST_DIR)/bad_inputs.py bypass-flop --netlist $(NETLIST) --chains $(CHAINS) \
	    --chain 3 --position 600 --output $(NETLIST_BAD)/broken_chains.v
	$(PYTHON) $(NETLIST_DIR)/bad_inputs.py float-si --netlist $(NETLIST_BAD)/broken_chains.v --chains $(CHAINS) \
	    --chain 9 --position 100 --output $(NETLIST_BAD)/broken_chains.v
	$(PYTHON) $(NETLIST_DIR)/bad_inputs.py wrong-length --chains $(CHAINS) \
	    --chain 5 --delta 1 --output $(NETLIST_BAD)/wrong_length.json
	! $(PYTHON) $(NETLIST_DIR)/scan_flush.py --netlist $(NETLIST_BAD)/broken_chains.v \
	    --chains $(NETLIST_BAD)/wrong_length.json --build $(NETLIST_BAD)/scan_flush \
	    --timeout $(NETLIST_TIMEOUT) --sources $(NETLIST_SOURCES) > $(NETLIST_BAD)/scan_flush.log 2>&1
	cat $(NETLIST_BAD)/scan_flush.log
	test "$$(awk '$$1 ~ /^[0-9]+$$/ && $$6 == "FAIL" { printf "%s ", $$1 }' $(NETLIST_BAD)/scan_flush.log)" = "3 5 9 "
	awk '$$1 == 9 && $$6 == "FAIL" { found = $$9 > 0 } END { exit !found }' $(NETLIST_BAD)/scan_flush.log
	grep -q '^SCAN FLUSH PROBLEM: chain 5 has length' $(NETLIST_BAD)/scan_flush.log

# The core reset synchronizer loses its asynchronous reset.
reset-x-bad: $(NETLIST_RUN)/cells.v
	mkdir -p $(NETLIST_BAD)
	$(PYTHON) $(NETLIST_DIR)/bad_inputs.py cut-reset --netlist $(NETLIST) --instances 'u_core_reset/*' \
	    --output $(NETLIST_BAD)/core_reset_cut.v
	iverilog -g2012 -o $(NETLIST_BAD)/core_reset_cut.vvp -s reset_x_tb \
	    $(NETLIST_SOURCES) $(NETLIST_BAD)/core_reset_cut.v $(NETLIST_DIR)/reset_x_tb.sv
	! timeout $(NETLIST_TIMEOUT) vvp -n $(NETLIST_BAD)/core_reset_cut.vvp +scenario=both \
	    > $(NETLIST_BAD)/core_reset_cut.log 2>&1
	cat $(NETLIST_BAD)/core_reset_cut.log
	grep -Eq '^RESET X +tile_tready +UNKNOWN' $(NETLIST_BAD)/core_reset_cut.log
	grep -q 'RESET X FAIL: scenario both' $(NETLIST_BAD)/core_reset_cut.log
