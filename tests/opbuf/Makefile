# -----------------------------------------------------------------------------
# Makefile  Operand buffer unit testbench with Verilator
# -----------------------------------------------------------------------------

ROOT      ?= $(abspath ../..)
BUILD     ?= $(ROOT)/build/front/opbuf
OPBUF_RTL ?= $(ROOT)/rtl/sge_opbuf.sv
FLOW_HOME ?= /opt/orfs/flow
KIT_CELLS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SOURCES = opbuf_tb.sv \
          $(OPBUF_RTL) \
          $(ROOT)/rtl/sge_sram_bank.sv \
          $(ROOT)/rtl/sge_clock_gate.sv \
          $(ROOT)/tb/macros/fakeram_256x64.sv \
          $(KIT_CELLS)

.PHONY: run clean

run: $(BUILD)/Vopbuf_tb
	$(BUILD)/Vopbuf_tb | tee $(BUILD)/opbuf.log
	grep -q '^BENCH PASS' $(BUILD)/opbuf.log
	! grep -q 'BENCH FAIL' $(BUILD)/opbuf.log

$(BUILD)/Vopbuf_tb: $(SOURCES) lint.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --assert --timescale 1ns/1ps -Wno-fatal \
	  --top-module opbuf_tb --Mdir $(BUILD)/obj -o $(BUILD)/Vopbuf_tb \
	  lint.vlt $(SOURCES)

clean:
	rm -rf $(BUILD)
