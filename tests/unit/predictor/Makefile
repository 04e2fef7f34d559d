# =============================================================================
# Makefile    isf_predictor unit test
# =============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/front2/predictor
N_STREAMS ?= 16
SEED      ?= 1
CELLS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MODEL     := $(BUILD)/obj_$(N_STREAMS)/Vtb_predictor

.PHONY: run clean

run: $(MODEL)
	$(MODEL) +verilator+seed+$(SEED)

$(MODEL): tb_predictor.sv isf_request_order_check.sv $(ROOT)/rtl/isf_predictor.sv $(ROOT)/rtl/isf_clkgate.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY=#0 -GN_STREAMS=$(N_STREAMS) \
	  --top-module tb_predictor --Mdir $(BUILD)/obj_$(N_STREAMS) \
	  $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v \
	  $(ROOT)/rtl/isf_clkgate.sv $(ROOT)/rtl/isf_predictor.sv tb_predictor.sv isf_request_order_check.sv

clean:
	rm -rf $(BUILD)
