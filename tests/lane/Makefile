# -----------------------------------------------------------------------------
# Makefile  Lane testbench and stage timing
# -----------------------------------------------------------------------------
# Run from the repository root, or include from the top-level Makefile.

LANE_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LANE_ROOT    := $(abspath $(LANE_DIR)/../..)
LANE_BUILD   ?= $(LANE_ROOT)/build/lane
LANE_RTL_DIR ?= $(LANE_ROOT)/rtl
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow

LANE_RTL     := $(addprefix $(LANE_RTL_DIR)/,sge_leading_zeros.sv sge_bf16_multiply.sv sge_fp32_add.sv sge_lane.sv)
LANE_TB      := $(LANE_DIR)/sge_lane_tb.sv
LANE_LATENCY := $(shell sed -n 's/^ *localparam int LATENCY *= *\([0-9][0-9]*\);.*/\1/p' $(LANE_RTL_DIR)/sge_lane.sv)
LANE_SEED    ?= 1
LANE_OUTPUTS ?= 4000
LANE_TIMEOUT ?= 600

LANE_VECTORS := $(LANE_BUILD)/vectors
LANE_PLUSARGS = +stimulus=$(LANE_VECTORS)/stimulus.hex +expected=$(LANE_VECTORS)/expected.hex

# A run passes only on its closing line with results and no failure.
LANE_CLOSING := ^lane: [1-9][0-9]* passed, 0 failed$$

.PHONY: lane lane-verilator lane-icarus lane-timing

lane: lane-verilator lane-icarus

# =============================================================================
# Vectors
# =============================================================================

$(LANE_VECTORS)/stimulus.hex: $(LANE_DIR)/lane_vectors.py $(LANE_ROOT)/model/sge_model.py $(LANE_RTL_DIR)/sge_lane.sv
	test -n "$(LANE_LATENCY)"
	$(PYTHON) $(LANE_DIR)/lane_vectors.py --seed $(LANE_SEED) --outputs $(LANE_OUTPUTS) \
	    --latency $(LANE_LATENCY) --directory $(LANE_VECTORS)

$(LANE_VECTORS)/expected.hex: $(LANE_VECTORS)/stimulus.hex

# =============================================================================
# Verilator
# =============================================================================

$(LANE_BUILD)/verilator/sge_lane_tb: $(LANE_RTL) $(LANE_TB)
	mkdir -p $(LANE_BUILD)/verilator
	verilator --binary --timing -j 2 --top-module sge_lane_tb \
	    --Mdir $(LANE_BUILD)/verilator -o sge_lane_tb $(LANE_RTL) $(LANE_TB)

lane-verilator: $(LANE_BUILD)/verilator/sge_lane_tb $(LANE_VECTORS)/expected.hex
	timeout $(LANE_TIMEOUT) $< $(LANE_PLUSARGS) > $(LANE_BUILD)/verilator/run.log 2>&1 || \
	    { cat $(LANE_BUILD)/verilator/run.log; exit 1; }
	grep '^lane:' $(LANE_BUILD)/verilator/run.log
	grep -q '$(LANE_CLOSING)' $(LANE_BUILD)/verilator/run.log

# =============================================================================
# Icarus
# =============================================================================

$(LANE_BUILD)/icarus/sge_lane_tb.vvp: $(LANE_RTL) $(LANE_TB)
	mkdir -p $(LANE_BUILD)/icarus
	iverilog -g2012 -s sge_lane_tb -o $@ $(LANE_RTL) $(LANE_TB)

lane-icarus: $(LANE_BUILD)/icarus/sge_lane_tb.vvp $(LANE_VECTORS)/expected.hex
	timeout $(LANE_TIMEOUT) vvp -n $< $(LANE_PLUSARGS) > $(LANE_BUILD)/icarus/run.log 2>&1 || \
	    { cat $(LANE_BUILD)/icarus/run.log; exit 1; }
	grep '^lane:' $(LANE_BUILD)/icarus/run.log
	grep -q '$(LANE_CLOSING)' $(LANE_BUILD)/icarus/run.log

# =============================================================================
# Stage timing
# =============================================================================

# LVT is the block's main library; RVT and SLVT bound the estimate.
LANE_VT      ?= L R SL
LANE_ABC     ?= speed
LANE_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

lane-timing: $(LANE_RTL) $(LANE_DIR)/lane_synth.tcl $(LANE_DIR)/lane_sta.tcl
	mkdir -p $(LANE_BUILD)/lib
	set -e; \
	for vt in $(LANE_VT); do \
	  for group in AO INVBUF OA SIMPLE; do \
	    for lib in $(LANE_NLDM)/asap7sc7p5t_$${group}_$${vt}VT_SS_nldm_*.lib.gz; do \
	      gunzip -c $$lib > $(LANE_BUILD)/lib/$$(basename $$lib .gz); \
	    done; \
	  done; \
	  cp $(LANE_NLDM)/asap7sc7p5t_SEQ_$${vt}VT_SS_nldm_220123.lib $(LANE_BUILD)/lib/; \
	  out=$(LANE_BUILD)/synth/$${vt}VT_$(LANE_ABC); \
	  mkdir -p $$out; \
	  LANE_RTL_DIR=$(LANE_RTL_DIR) LANE_LIB_DIR=$(LANE_BUILD)/lib LANE_SYNTH_DIR=$$out \
	  LANE_VT=$$vt LANE_ABC=$(LANE_ABC) yosys -q -l $$out/yosys.log -c $(LANE_DIR)/lane_synth.tcl > /dev/null; \
	  LANE_LIB_DIR=$(LANE_BUILD)/lib LANE_SYNTH_DIR=$$out LANE_VT=$$vt \
	  sta -no_init -exit $(LANE_DIR)/lane_sta.tcl > $$out/sta.log; \
	  grep -E '^ +[0-9]+ +[0-9.]+ cells$$|Chip area' $$out/cells.txt; \
	  sed -n '/==== summary/,$$p' $$out/sta.log; \
	done
