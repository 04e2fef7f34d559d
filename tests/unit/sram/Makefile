# =============================================================================
# Makefile    SRAM wrapper unit test
# =============================================================================

ROOT     := $(abspath ../../..)
PDK_ROOT ?= /opt/pdk
BUILD    := $(ROOT)/build/front2/sram
SEED     ?= 1
MACROS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
MODELS   := $(BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: run clean

run: $(BUILD)/obj_256/Vtb_sram $(BUILD)/obj_512/Vtb_sram
	$(BUILD)/obj_256/Vtb_sram +verilator+seed+$(SEED)
	$(BUILD)/obj_512/Vtb_sram +verilator+seed+$(SEED)

# The kit's models print every access unless VERBOSE is 0
$(BUILD)/%.v: $(MACROS)/%.v
	mkdir -p $(BUILD)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

$(BUILD)/obj_%/Vtb_sram: tb_sram.sv $(ROOT)/rtl/isf_sram_256x32.sv $(ROOT)/rtl/isf_sram_512x32.sv $(MODELS)
	verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
	  -GWORDS=$* --top-module tb_sram --Mdir $(BUILD)/obj_$* \
	  $(MODELS) $(ROOT)/rtl/isf_sram_256x32.sv $(ROOT)/rtl/isf_sram_512x32.sv tb_sram.sv

clean:
	rm -rf $(BUILD)
