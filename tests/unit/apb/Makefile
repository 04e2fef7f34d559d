# =============================================================================
# Makefile    Unit tests of isf_apb and isf_regs
# =============================================================================

ROOT     ?= $(abspath ../../..)
PDK_ROOT ?= /opt/pdk
BUILD    ?= $(ROOT)/build/cfg/unit
THREADS  ?= 2
SEEDS    ?= 1 2 3

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TESTS := registers statistics tables collision core_reset apb_reset both_resets word_edges

SOURCES := \
	$(CELLS)/primitives.v \
	$(CELLS)/sky130_fd_sc_hd.v \
	$(ROOT)/rtl/isf_sync2.sv \
	$(ROOT)/rtl/isf_rst_sync.sv \
	$(ROOT)/rtl/isf_clkgate.sv \
	$(ROOT)/rtl/isf_apb.sv \
	$(ROOT)/rtl/isf_regs.sv \
	sram_model.sv \
	isf_cfg_tb.sv

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY=\#0 --top-module isf_cfg_tb

.PHONY: test clean

# Every test at 16 streams, the register map also at both ends of the range
test: $(BUILD)/16/sim $(BUILD)/12/sim $(BUILD)/24/sim
	@set -e; for test in $(TESTS); do for seed in $(SEEDS); do \
	  $(BUILD)/16/sim +test=$$test +seed=$$seed > $(BUILD)/16/$$test.$$seed.log 2>&1 || true; \
	  grep -q "^PASS $$test" $(BUILD)/16/$$test.$$seed.log || { echo "FAIL $$test seed $$seed"; exit 1; }; \
	  echo "PASS $$test seed $$seed"; \
	done; done
	@set -e; for streams in 12 24; do \
	  $(BUILD)/$$streams/sim +test=registers +seed=1 > $(BUILD)/$$streams/registers.log 2>&1 || true; \
	  grep -q "^PASS registers" $(BUILD)/$$streams/registers.log || { echo "FAIL registers at $$streams streams"; exit 1; }; \
	  echo "PASS registers at $$streams streams"; \
	done

$(BUILD)/%/sim: $(SOURCES)
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) -GN_STREAMS=$* --Mdir $(BUILD)/$* -o sim $(SOURCES) > $(BUILD)/$*/build.log 2>&1

clean:
	rm -rf $(BUILD)
