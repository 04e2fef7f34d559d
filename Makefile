# =============================================================================
# Makefile    Linnet-ISF kit, flow and checks
# =============================================================================

include flow/settings.mk

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON     := python3
PYTHON_EXE ?= python3
BUILD      := build/$(DESIGN)
LOGS       := $(BUILD)/logs
REPORTS    := $(BUILD)/reports
STAMP      := $(PYTHON) flow/stamp.py --skip THREADS
OPENROAD   := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PY := openroad -python -exit -threads $(THREADS)
SIGNOFF    := signoff
CONFIG     := $(SIGNOFF_CONFIG)

# Block names from design.json: the SDC file, the SRAM macros of the kit and
# the asynchronous reset ports
design_key  = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
SDC        := $(call design_key,d["flow"]["sdc"][0])
export SDC_FILE    := $(SDC)
export KIT_MACROS  := $(call design_key," ".join(d["macros"]))
export RESET_PORTS := $(call design_key," ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])))

RTL_FILES  ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
export RESULT_DIR := $(BUILD)
export REPORT_DIR := $(REPORTS)

# A stamp hashes the files named, the scripts after --scan with every file they
# source, and the settings those scripts read. --env adds settings that only
# the recipe reads. THREADS is left out, so that a new thread count reruns
# nothing.
KIT_OUTPUTS := $(KIT_DIR)/views.tcl $(KIT_DIR)/abutment.txt $(KIT_DIR)/cells.tcl $(KIT_DIR)/rc.tcl
FLOW_COMMON := flow/load.tcl $(SDC) $(KIT_DIR)/kit.done

.PHONY: all kit synth floorplan pdn global scan place cts route_global route eco antenna finish gds views layout-picture signoff report congestion scan-shift scan-shift-case check-reset-x check-mutant-proof ci ci-signoff ci-flow early \
        check-floorplan check-floorplan-cases check-macro-slew check-antenna-gds check-antenna-cases check-kit-antenna check-rdmux check-stall check-stamps check-block-names check-def-splice model-test units model picture clean rc-fit rc-check slack-shift FORCE

all: place report

# =============================================================================
# Kit
# =============================================================================

kit: $(KIT_DIR)/kit.done

$(KIT_DIR)/kit.inputs: FORCE
	@$(STAMP) $@ $(KIT_RC_RULES) $(BLOCK_DIR)/dont_use.txt \
	  --scan scripts/kit/kit_views.py scripts/kit/abutment.py scripts/kit/cell_lists.py scripts/kit/layer_rc.py \
	  --env PDK_ROOT KIT_DIR KIT_RC_RULES KIT_MACROS KIT_FIXED_CELLS KIT_PADDED_CELLS

$(KIT_DIR)/kit.done: $(KIT_DIR)/kit.inputs
	$(PYTHON) scripts/kit/kit_views.py --pdk $(PDK_ROOT) --out $(KIT_DIR) --macros $(KIT_MACROS)
	$(PYTHON) scripts/kit/abutment.py --gds $(KIT_DIR)/sky130_fd_sc_hd.gds --fixed $(foreach p,$(KIT_FIXED_CELLS),'$(p)') \
	  --padded $(foreach p,$(KIT_PADDED_CELLS),'$(p)') --out $(KIT_DIR)/abutment.txt
	$(PYTHON) scripts/kit/cell_lists.py --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --lef $(KIT_DIR)/sky130_fd_sc_hd.lef $(KIT_DIR)/sky130_ef_sc_hd.lef --abutment $(KIT_DIR)/abutment.txt \
	  --block $(BLOCK_DIR)/dont_use.txt --out $(KIT_DIR)/cells.tcl
	$(PYTHON) scripts/kit/layer_rc.py --rules $(KIT_RC_RULES) --tech $(KIT_DIR)/tech.lef --out $(KIT_DIR)/rc.tcl
	@$(STAMP) $@ $(KIT_OUTPUTS) $(KIT_DIR)/*.lef $(KIT_DIR)/*.gds $(KIT_DIR)/lib/*.lib $(KIT_DIR)/sram/*
	@touch $@

# =============================================================================
# Synthesis
# =============================================================================

synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: $(KIT_DIR)/kit.done FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) $(KIT_DIR)/kit.done --scan flow/synth.tcl

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(LOGS)
	yosys -q -c flow/synth.tcl -l $(LOGS)/synth.log > /dev/null
	@grep -E "cells$$|Chip area" $(BUILD)/synth_stat.txt

# =============================================================================
# Physical stages
# =============================================================================

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
global:    $(BUILD)/global.odb
place:     $(BUILD)/place.odb

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.v $(FLOW_COMMON) --scan flow/floorplan.py $(BLOCK_DIR)/floorplan.py

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD_PY) flow/floorplan.py 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb $(FLOW_COMMON) --scan flow/pdn.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(BUILD)/global.inputs: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/pdn.odb $(FLOW_COMMON) --scan flow/global.tcl

$(BUILD)/global.odb: $(BUILD)/global.inputs
	$(OPENROAD) -log $(LOGS)/global.log flow/global.tcl

scan: $(BUILD)/scan.odb

$(BUILD)/scan.inputs: $(BUILD)/global.odb FORCE
	@$(STAMP) $@ $(BUILD)/global.odb $(FLOW_COMMON) --scan flow/scan_chains.py

$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD_PY) flow/scan_chains.py 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/place.inputs: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/scan.odb $(FLOW_COMMON) --scan flow/place.tcl

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

cts: $(BUILD)/cts.odb

$(BUILD)/cts.inputs: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.odb $(FLOW_COMMON) --scan flow/cts.tcl

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl

route_global: $(BUILD)/route_global.odb
route:  $(BUILD)/route.odb
eco:    $(BUILD)/eco.odb
antenna: $(BUILD)/antenna.odb
finish: $(BUILD)/final.odb
gds:    $(BUILD)/final.gds

$(BUILD)/route_global.inputs: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.odb $(FLOW_COMMON) --scan flow/route_global.tcl

$(BUILD)/route_global.odb: $(BUILD)/route_global.inputs
	$(OPENROAD) -log $(LOGS)/route_global.log flow/route_global.tcl

$(BUILD)/route.inputs: $(BUILD)/route_global.odb FORCE
	@$(STAMP) $@ $(BUILD)/route_global.odb $(FLOW_COMMON) --scan flow/route.tcl

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl

$(BUILD)/eco.inputs: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(BUILD)/route.odb $(FLOW_COMMON) --scan flow/extract.tcl flow/eco.tcl --env CORNER_SLOW CORNER_FAST ECO_ROUNDS

# Each round extracts the database of the round before and repairs on it.
# A round's database is kept with a copy of the stage's stamp less the
# round count, and the rounds from the first one without a database of the
# same stamp run again, so that a stopped run or a higher count goes on from
# the last finished round.
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	@input=route; fresh=0; \
	grep -v ' \$$ECO_ROUNDS$$' $< > $(BUILD)/eco.rounds; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ $$fresh = 0 ] && [ -e $(BUILD)/eco_$$round.odb ] && cmp -s $(BUILD)/eco_$$round.done $(BUILD)/eco.rounds; then \
	    echo "eco: round $$round kept from $(BUILD)/eco_$$round.odb"; input=eco_$$round; continue; \
	  fi; \
	  fresh=1; rm -f $(BUILD)/eco_$$round.done; \
	  for corner in $(CORNER_SLOW) $(CORNER_FAST); do \
	    EXTRACT_STAGE=$$input EXTRACT_CORNER=$$corner $(OPENROAD) -log $(LOGS)/extract_$${input}_$$corner.log flow/extract.tcl || exit 1; \
	  done; \
	  ECO_INPUT=$$input ECO_OUTPUT=eco_$$round $(OPENROAD) -log $(LOGS)/eco_$$round.log flow/eco.tcl || exit 1; \
	  cp $(BUILD)/eco.rounds $(BUILD)/eco_$$round.done; \
	  input=eco_$$round; \
	done; \
	cp $(BUILD)/$$input.odb $@

# Antenna rounds with every other wire held (flow/antenna.tcl). A round's
# prepare step runs again with the held nets that its route left in a
# violation released, up to ANTENNA_PASSES times; a round that finds no net
# over the ratio writes its input again.
$(BUILD)/antenna.inputs: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco.odb $(FLOW_COMMON) --scan flow/antenna.tcl flow/def_splice.py \
	  --env ANTENNA_ROUNDS ANTENNA_PASSES

$(BUILD)/antenna.odb: $(BUILD)/antenna.inputs
	@input=eco; \
	for round in $$(seq 1 $(ANTENNA_ROUNDS)); do \
	  output=antenna_$$round; base=$(BUILD)/$$output; \
	  rm -f $$base.odb $${base}_*; \
	  for pass in $$(seq 1 $(ANTENNA_PASSES)); do \
	    ANTENNA_STEP=prepare ANTENNA_INPUT=$$input ANTENNA_OUTPUT=$$output \
	      $(OPENROAD) -log $(LOGS)/$${output}_prepare_$$pass.log flow/antenna.tcl || exit 1; \
	    if [ -e $$base.odb ]; then break; fi; \
	    ANTENNA_STEP=route ANTENNA_OUTPUT=$$output \
	      $(OPENROAD) -log $(LOGS)/$${output}_route_$$pass.log flow/antenna.tcl || exit 1; \
	    read violations released < $${base}_violations.txt || exit 1; \
	    if [ "$$released" = 0 ]; then break; fi; \
	  done; \
	  if [ ! -e $$base.odb ]; then \
	    $(PYTHON) flow/def_splice.py $${base}_prep.def $${base}_routed.def $${base}_held.txt \
	      $${base}_spliced.def || exit 1; \
	    ANTENNA_STEP=join ANTENNA_OUTPUT=$$output \
	      $(OPENROAD) -log $(LOGS)/$${output}_join.log flow/antenna.tcl || exit 1; \
	  fi; \
	  input=$$output; \
	done; \
	cp $(BUILD)/$$input.odb $@

$(BUILD)/final.inputs: $(BUILD)/antenna.odb FORCE
	@$(STAMP) $@ $(BUILD)/antenna.odb $(FLOW_COMMON) --scan flow/finish.tcl

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/final.def --kit $(KIT_DIR)/views.tcl \
	  --map $(GDS_LAYER_MAP) --out $@

# Hand-off views: parasitics and Liberty a corner a session, and the abstract
CORNERS := $(CORNER_SLOW) tt_025C_1v80 $(CORNER_FAST)
views: $(BUILD)/final.gds
	@for corner in $(CORNERS); do \
	  EXTRACT_CORNER=$$corner $(OPENROAD) -log $(LOGS)/extract_$$corner.log flow/extract.tcl || exit 1; \
	  VIEW=$$corner $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	VIEW=lef $(OPENROAD) -log $(LOGS)/views_lef.log flow/views.tcl

# SRAM address and mask pin slew at every corner and mode, against the
# limit that sign-off waives (MACRO_PIN_SLEW_NS); then the views' own
# 0.04 ns limit, which no cell meets, must fail.
MACRO_PIN_SLEW_NS ?= 0.5
$(BUILD)/final_%.spef: $(BUILD)/final.odb
	EXTRACT_CORNER=$* $(OPENROAD) -log $(LOGS)/extract_$*.log flow/extract.tcl

check-macro-slew: $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef)
	@status=0; \
	for corner in $(CORNERS); do \
	  for mode in func shift; do \
	    SLEW_CORNER=$$corner SLEW_MODE=$$mode MACRO_PIN_SLEW_NS=$(MACRO_PIN_SLEW_NS) \
	      $(OPENROAD) -log $(LOGS)/macro_pin_slew_$${corner}_$$mode.log flow/macro_pin_slew.tcl > /dev/null 2>&1 || status=1; \
	    grep -h '^macro_pin_slew:' $(LOGS)/macro_pin_slew_$${corner}_$$mode.log \
	      || { echo "check-macro-slew: no result for $$corner $$mode"; status=1; }; \
	  done; \
	done; \
	if SLEW_CORNER=$(CORNER_SLOW) SLEW_MODE=func MACRO_PIN_SLEW_NS=0.04 \
	    $(OPENROAD) -log $(LOGS)/macro_pin_slew_case.log flow/macro_pin_slew.tcl > /dev/null 2>&1; then \
	  echo "check-macro-slew: passed the views' 0.04 ns limit"; exit 1; \
	fi; \
	grep -h '^macro_pin_slew:' $(LOGS)/macro_pin_slew_case.log; \
	exit $$status

# Antenna ratios of every gate on the GDS, one metal step at a time, with the
# metal and gates inside the SRAM macros and cells, which check_antennas does
# not see; then the small cases, each of which must give its expected result
ANTENNA_GDS ?= $(BUILD)/final.gds
ANTENNA_DEF ?= $(BUILD)/final.def
ANTENNA_REPORT ?= $(REPORTS)/gds_antenna.txt
ANTENNA_LEFS = $(KIT_DIR)/sky130_fd_sc_hd.lef $(KIT_DIR)/sky130_ef_sc_hd.lef $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/sram/$(macro).lef)
check-antenna-gds: $(ANTENNA_GDS) check-antenna-cases
	@mkdir -p $(dir $(ANTENNA_REPORT))
	$(PYTHON_EXE) scripts/gds_antenna.py --gds $(ANTENNA_GDS) --tech $(KIT_DIR)/tech.lef --def $(ANTENNA_DEF) \
	  --lef $(ANTENNA_LEFS) --threads $(THREADS) --report $(ANTENNA_REPORT)

# Gate areas that check_antennas reads from the kit copy's LEFs, against the
# poly over diffusion of each input pin's net in the layout; the kit's own
# cell LEF, whose diode pin states a gate, must fail
KIT_GDS = $(KIT_DIR)/sky130_fd_sc_hd.gds $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/sram/$(macro).gds)
check-kit-antenna: $(KIT_DIR)/kit.done
	$(PYTHON_EXE) scripts/kit/antenna_gates.py --lef $(ANTENNA_LEFS) --gds $(KIT_GDS)
	@if $(PYTHON_EXE) scripts/kit/antenna_gates.py --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	    --gds $(KIT_DIR)/sky130_fd_sc_hd.gds > $(KIT_DIR)/antenna_gates_case.txt 2>&1; then \
	  echo "check-kit-antenna: passed the kit's own cell LEF"; exit 1; \
	fi; \
	grep -q "over the layout's$$" $(KIT_DIR)/antenna_gates_case.txt || { cat $(KIT_DIR)/antenna_gates_case.txt; exit 1; }; \
	grep "^antenna_gates" $(KIT_DIR)/antenna_gates_case.txt

ANTENNA_CASES := $(BUILD)/antenna_cases
check-antenna-cases: $(KIT_DIR)/kit.done
	@mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) tests/cases/antenna/make_cases.py $(ANTENNA_CASES)
	@while read -r name expected layer; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  $(PYTHON_EXE) scripts/gds_antenna.py --gds $(ANTENNA_CASES)/$$name.gds --tech $(KIT_DIR)/tech.lef \
	    --report $(ANTENNA_CASES)/$$name.txt --threads 1 > $(ANTENNA_CASES)/$$name.log 2>&1; status=$$?; \
	  [ $$status -eq $$expected ] || { echo "check-antenna-cases: $$name gave exit $$status, expected $$expected"; cat $(ANTENNA_CASES)/$$name.log; exit 1; }; \
	  if [ -n "$$layer" ] && ! grep -q "^$$layer " $(ANTENNA_CASES)/$$name.txt; then \
	    echo "check-antenna-cases: $$name has no ratio over the limit on $$layer"; exit 1; fi; \
	  echo "check-antenna-cases: $$name exit $$status as expected $$layer"; \
	done < tests/cases/antenna/expected.txt

# Layout picture for the README
layout-picture: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.gds $(BUILD)/layout.png

# =============================================================================
# Sign-off
# =============================================================================

# The whole command from a clean checkout, then the project's own checks,
# which run whatever the command's verdict. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift SHIFT_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) check-reset-x || status=1; \
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) check-stall || status=1; \
	$(MAKE) check-macro-slew || status=1; \
	$(MAKE) check-antenna-gds || status=1; \
	exit $$status

report: $(BUILD)/place.odb
	$(OPENROAD) -log $(LOGS)/report.log flow/report.tcl
	$(OPENROAD_PY) flow/unit_cells.py 2>&1 | tee $(LOGS)/unit_cells.log

# =============================================================================
# RC fit and stage margins
# =============================================================================

# Per-layer RC fitted to OpenRCX extraction of the routed block, on nets over
# 50 um that do not detour around macros. flow/rc_layers.tcl is committed
# with this generator.
RC_WORK := $(BUILD)/rc
rc-fit: $(BUILD)/route.odb
	$(PYTHON) scripts/rc_fit.py fit --db $(BUILD)/route.odb --rules $(KIT_RC_RULES) --kit-rc $(KIT_DIR)/rc.tcl \
	  --work $(RC_WORK) --out $(RC_WORK)/rc_fit.tcl --copy flow/rc_layers.tcl --threads $(THREADS)

# The committed fit against the extraction of the final route, every net
# over 50 um, and against the same extraction with every capacitance 1.5
# times, which must fail. The scaled case runs whatever the check's own
# result, which make reports after it.
RC_CHECK_DB ?= $(BUILD)/final.odb
rc-check: $(RC_CHECK_DB)
	@status=0; \
	$(PYTHON) scripts/rc_fit.py check --db $(RC_CHECK_DB) --rules $(KIT_RC_RULES) --rc flow/rc_layers.tcl \
	  --work $(RC_WORK) --threads $(THREADS) || status=1; \
	$(PYTHON) tests/cases/rc_fit/scaled_spef.py $(RC_WORK)/extracted.spef $(RC_WORK)/scaled.spef 1.5 || exit 1; \
	if $(PYTHON) scripts/rc_fit.py check --work $(RC_WORK) --rc flow/rc_layers.tcl --spef $(RC_WORK)/scaled.spef \
	    > $(RC_WORK)/scaled_case.txt 2>&1; then \
	  echo "rc-check: passed a SPEF with every capacitance scaled by 1.5"; exit 1; \
	fi; \
	tail -1 $(RC_WORK)/scaled_case.txt; \
	exit $$status

# Slack of the 200 worst endpoints at each stage against its margin, every
# stage against sign-off, and the clock-tree and route stages also against
# the extraction of route.odb, which times their netlist before the ECO
# stage (Linnet-ISF RC correlation and stage margins, section 4.5). The
# detailed route (routed) is that extraction, held to the ECO margin. Then a
# stage dump raised 10 ps past its margin must fail. The place stage's dump
# comes from the placement report.
slack-shift: $(BUILD)/final.odb $(BUILD)/route.odb report
	EXTRACT_CORNER=$(CORNER_SLOW) $(OPENROAD) -log $(LOGS)/extract_$(CORNER_SLOW).log flow/extract.tcl
	$(OPENROAD) -log $(LOGS)/endpoint_slacks.log flow/endpoint_slacks.tcl
	EXTRACT_STAGE=route EXTRACT_CORNER=$(CORNER_SLOW) $(OPENROAD) -log $(LOGS)/extract_route_$(CORNER_SLOW).log flow/extract.tcl
	ENDPOINT_STAGE=route $(OPENROAD) -log $(LOGS)/endpoint_slacks_route.log flow/endpoint_slacks.tcl
	@status=0; \
	$(PYTHON) scripts/rc_fit.py slack --signoff $(REPORTS)/endpoints_signoff.txt \
	  --stage place $(REPORTS)/endpoints_place.txt $(PLACE_SETUP_MARGIN) \
	  --stage cts $(REPORTS)/endpoints_cts.txt $(CTS_SETUP_MARGIN) \
	  --stage route $(REPORTS)/endpoints_route.txt $(ROUTE_SETUP_MARGIN) \
	  --stage routed $(REPORTS)/endpoints_route_extracted.txt $(ECO_SETUP_MARGIN) --out $(REPORTS)/slack_shift.txt || status=1; \
	$(PYTHON) scripts/rc_fit.py slack --signoff $(REPORTS)/endpoints_route_extracted.txt --reference route.odb \
	  --stage cts $(REPORTS)/endpoints_cts.txt $(CTS_SETUP_MARGIN) \
	  --stage route $(REPORTS)/endpoints_route.txt $(ROUTE_SETUP_MARGIN) --out $(REPORTS)/slack_shift_route.txt || status=1; \
	$(PYTHON) tests/cases/rc_fit/optimistic_stage.py $(REPORTS)/endpoints_signoff.txt $(ROUTE_SETUP_MARGIN) \
	  $(REPORTS)/endpoints_case.txt || exit 1; \
	if $(PYTHON) scripts/rc_fit.py slack --signoff $(REPORTS)/endpoints_signoff.txt \
	    --stage case $(REPORTS)/endpoints_case.txt $(ROUTE_SETUP_MARGIN) > /dev/null 2>&1; then \
	  echo "slack-shift: passed a stage 10 ps past its margin"; exit 1; \
	fi; \
	exit $$status

# =============================================================================
# Checks
# =============================================================================

# Through global placement: unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies fail the run.
ci-flow: $(BUILD)/scan.odb
	@for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_DB=$(BUILD)/scan.odb $(OPENROAD) -log $(LOGS)/check_flow_$$mode.log flow/check_flow.tcl > /dev/null \
	    || { grep -E "^FAIL|check_flow" $(LOGS)/check_flow_$$mode.log; exit 1; }; \
	  if grep -E "\[WARNING STA-[0-9]+\].* not found" $(LOGS)/check_flow_$$mode.log; then \
	    echo "check_flow: $$mode mode, the SDC names objects that do not exist"; exit 1; \
	  fi; \
	  grep "^check_flow" $(LOGS)/check_flow_$$mode.log; \
	done

CHECK_DB       ?= $(BUILD)/place.odb
CHECK_SETTINGS ?= flow/settings.mk
check-floorplan: $(CHECK_DB)
	$(OPENROAD_PY) scripts/check_floorplan.py $(CHECK_DB) $(CHECK_SETTINGS)

# Each case damages a copy of the placed database and must fail the check.
check-floorplan-cases: $(CHECK_DB)
	@for case in tests/cases/floorplan/*.py; do \
	  echo "case $$case"; \
	  CASE_DB=$(BUILD)/cases/$$(basename $$case .py).odb; mkdir -p $(BUILD)/cases; \
	  $(OPENROAD_PY) $$case $(CHECK_DB) $$CASE_DB > $(LOGS)/case_$$(basename $$case .py).log 2>&1 || exit 1; \
	  if $(OPENROAD_PY) scripts/check_floorplan.py $$CASE_DB $(CHECK_SETTINGS) > $(BUILD)/cases/$$(basename $$case .py).txt 2>&1; then \
	    echo "  passed a damaged database"; exit 1; \
	  fi; \
	  grep "FAIL" $(BUILD)/cases/$$(basename $$case .py).txt | sed 's/^/  /'; \
	done

# Undriven read multiplexer wires of the synthesis log traced to array
# entries, and two damaged copies of the log, which must fail
RDMUX := $(BUILD)/rdmux
check-rdmux: $(BUILD)/synth.v
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/trace_rdmux.py dump --flow flow/synth.tcl --out $(RDMUX)
	$(PYTHON) scripts/trace_rdmux.py check --log $(LOGS)/synth.log --dump $(RDMUX) | tee $(REPORTS)/rdmux.txt
	@for kind in inside garbled; do \
	  $(PYTHON) tests/cases/rdmux/bad_warning.py $(LOGS)/synth.log $(RDMUX)/postmap.json $(RDMUX)/$$kind.log \
	    --kind $$kind > /dev/null || exit 1; \
	  if $(PYTHON) scripts/trace_rdmux.py check --log $(RDMUX)/$$kind.log --dump $(RDMUX) > $(RDMUX)/$$kind.txt 2>&1; then \
	    echo "check-rdmux: passed a log with a $$kind warning"; exit 1; \
	  fi; \
	  grep "^FAIL" $(RDMUX)/$$kind.txt | sed 's/^/  /'; \
	done

# Read-out stall cases, each held to the model's run with its stall. The bench
# is built as the sign-off bench builds it, and each case prints one line with
# its verdict and the bench's first failure. STALL_RESET_CASES run under the
# bench's reset test, which pulses both resets in the middle of the case.
STALL             ?= $(BUILD)/stall
STALL_CASE_DIR    ?= tests/cases/stall
STALL_CASES       ?= complete fifo late mic toggle streams overflow cascade pair reset
STALL_RESET_CASES := reset
STALL_SLOT        := errors

BENCH_TOP    := $(call design_key,d["bench"]["top"])
BENCH_FILES  := $(call design_key," ".join(d["bench"]["files"]))
BENCH_MACROS := $(call design_key," ".join(d["macros"]))
BENCH_PERIOD := $(call design_key,d["clocks"][0]["period_ns"])
CELL_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# The OpenRAM models print every access unless VERBOSE is 0, which the
# wrappers do not set, so the bench is built with quiet copies.
$(STALL)/obj/bench: design.json $(RTL_FILES) $(BENCH_FILES)
	@rm -f $@; mkdir -p $(STALL)/models
	@for macro in $(BENCH_MACROS); do \
	  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(SRAM_MODELS)/$$macro.v > $(STALL)/models/$$macro.v; \
	  grep -q 'parameter VERBOSE = 0 ;' $(STALL)/models/$$macro.v || { echo "check-stall: no model of $$macro"; exit 1; }; \
	done
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(STALL)/obj --cc --main --exe \
	  --prefix Vbench --top-module $(BENCH_TOP) -o bench --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
	  $(STALL)/models/*.v $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(RTL_FILES) $(BENCH_FILES) \
	  > $(STALL)/build.log 2>&1 || { echo "check-stall: bench build failed, see $(STALL)/build.log"; exit 1; }
	$(MAKE) -s -C $(STALL)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(STALL)/build.log 2>&1 || { echo "check-stall: bench build failed, see $(STALL)/build.log"; exit 1; }

# The bench reads vectors only under its own scenario names and relative to
# the folder it runs in, so each case runs in a folder of its own as errors.
# A case passes only with exit 0, BENCH PASS and no failure line.
check-stall: $(STALL)/obj/bench
	@[ -n "$(strip $(STALL_CASES))" ] || { echo "check-stall: no cases"; exit 1; }
	@status=0; \
	for name in $(STALL_CASES); do \
	  work=$(STALL)/$$name; \
	  rm -rf $$work; mkdir -p $$work/tests/cases/vectors/$(STALL_SLOT); \
	  if ! cp $(STALL_CASE_DIR)/$$name/stim.txt $(STALL_CASE_DIR)/$$name/expect.txt \
	      $$work/tests/cases/vectors/$(STALL_SLOT)/ 2> /dev/null; then \
	    printf '%-10s FAIL  %s\n' $$name "stim.txt or expect.txt missing in $(STALL_CASE_DIR)/$$name"; \
	    status=1; continue; \
	  fi; \
	  test="+test=$(STALL_SLOT)"; \
	  case " $(STALL_RESET_CASES) " in *" $$name "*) \
	    test="+test=resets +scenario=$(STALL_SLOT) +cut_scenario=$(STALL_SLOT)";; esac; \
	  (cd $$work && timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 $(abspath $(STALL))/obj/bench \
	    +verilator+seed+1 $$test +period_ns=$(BENCH_PERIOD)) > $$work/run.log 2>&1; \
	  code=$$?; \
	  first=$$(grep -m 1 -E '^BENCH FAIL at|%Error|%Fatal|Assertion failed' $$work/run.log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$work/run.log | tail -1); \
	  if [ -z "$$verdict" ]; then \
	    first="$${first:+$$first }(no BENCH PASS or BENCH FAIL line, exit $$code)"; \
	  fi; \
	  if [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ] && [ -z "$$first" ]; then \
	    printf '%-10s PASS\n' $$name; \
	  else \
	    printf '%-10s FAIL  %s\n' $$name "$${first:-exit $$code}"; status=1; \
	  fi; \
	done; \
	exit $$status

# Stage stamps of a scratch copy of the flow with dummy stage inputs, and
# damaged copies of it, each of which must fail with exit status 1
STAMP_WORK  := $(BUILD)/stamp
STAMP_CASES := unparsed_tcl unparsed_python unscanned_script
check-stamps:
	@mkdir -p $(STAMP_WORK)
	@$(PYTHON) tests/cases/stamp/check_stamps.py $(STAMP_WORK)/good
	@for case in $(STAMP_CASES); do \
	  echo "case $$case"; \
	  $(PYTHON) tests/cases/stamp/check_stamps.py $(STAMP_WORK)/$$case --damage tests/cases/stamp/$$case.py \
	    > $(STAMP_WORK)/$$case.txt 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    cat $(STAMP_WORK)/$$case.txt; echo "check-stamps: case $$case gave exit $$status, expected 1"; exit 1; \
	  fi; \
	  grep "^FAIL" $(STAMP_WORK)/$$case.txt | sed 's/^/  /' || { echo "check-stamps: case $$case gave no FAIL line"; exit 1; }; \
	done

# The shared flow on a scratch copy with a second block's files in place of
# Linnet-ISF's: the kit set-up runs, every shared script and setting must
# resolve to that block's own names and files, and damaged copies with one
# Linnet-ISF name put back must each fail with exit status 1.
BLOCK_WORK  := $(BUILD)/block_names
BLOCK_CASES := sdc_path kit_macros chain_clocks
check-block-names:
	@mkdir -p $(BLOCK_WORK)
	@$(PYTHON) tests/cases/block/check_block.py $(BLOCK_WORK)/good
	@for case in $(BLOCK_CASES); do \
	  echo "case $$case"; \
	  $(PYTHON) tests/cases/block/check_block.py $(BLOCK_WORK)/$$case --damage tests/cases/block/$$case.py \
	    > $(BLOCK_WORK)/$$case.txt 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    cat $(BLOCK_WORK)/$$case.txt; echo "check-block-names: case $$case gave exit $$status, expected 1"; exit 1; \
	  fi; \
	  grep "^FAIL" $(BLOCK_WORK)/$$case.txt | sed 's/^/  /' || { echo "check-block-names: case $$case gave no FAIL line"; exit 1; }; \
	done

# The DEF splice of the antenna rounds on a small case, and damaged copies of
# it, each of which must stop it with an error
check-def-splice:
	$(PYTHON) tests/cases/def_splice/check_def_splice.py $(BUILD)/def_splice

EARLY_DB ?= $(BUILD)/place.odb
early: $(EARLY_DB)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_DB)

# Mutant 2 of the sign-off's default draw proven equivalent by module
# (scripts/mutant_proof.py); a copy that loads the head registers only off
# beat 0 must fail the proof.
check-mutant-proof:
	$(PYTHON) scripts/mutant_proof.py --work $(BUILD)/mutant_proof/mutant
	@$(PYTHON) scripts/mutant_proof.py --work $(BUILD)/mutant_proof/damage --damage > $(BUILD)/mutant_proof/damage.txt 2>&1; \
	  status=$$?; cat $(BUILD)/mutant_proof/damage.txt; \
	  [ $$status -eq 1 ] && grep -q "ingest (damage) not proven" $(BUILD)/mutant_proof/damage.txt || \
	  { echo "check-mutant-proof: the damaged copy gave exit $$status, expected 1 with an unproven ingest"; exit 1; }

# Sign-off of function in CI, in its own folder because a run empties it
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function

ci: ci-signoff model-test units
	$(MAKE) check-stamps
	$(MAKE) check-block-names
	$(MAKE) check-def-splice
	$(MAKE) check-antenna-cases
	$(MAKE) check-kit-antenna
	$(MAKE) ci-flow
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/scan.odb
	$(MAKE) check-floorplan-cases CHECK_DB=$(BUILD)/scan.odb
	$(MAKE) check-rdmux
	$(MAKE) check-mutant-proof
	$(MAKE) early EARLY_DB=$(BUILD)/scan.odb

# =============================================================================
# Model, units and Murphi
# =============================================================================

model-test:
	$(PYTHON) model/test_model.py

units:
	$(MAKE) -C tests/unit/ccm test
	$(MAKE) -C tests/unit/apb test
	$(MAKE) -C tests/unit/csa2 run N_STREAMS=12
	$(MAKE) -C tests/unit/predictor run N_STREAMS=12
	$(MAKE) -C tests/unit/predictor run N_STREAMS=24
	$(MAKE) -C tests/unit/sram run
	bash tests/unit/header/run.sh
	bash tests/unit/aligner/run.sh
	bash tests/unit/readout/run.sh

# =============================================================================
# Netlist simulations
# =============================================================================

# Scan shift through every chain of the stitched netlist
SHIFT_NETLIST ?= $(BUILD)/scan.odb
scan-shift: $(BUILD)/scan.odb
	$(PYTHON) scripts/scan_shift.py $(SHIFT_NETLIST) $(BUILD)/scan_chains.txt --work $(BUILD)/shift

# A netlist with two scan inputs exchanged must fail the shift
scan-shift-case: $(BUILD)/scan.odb
	@mkdir -p $(BUILD)/shift_case $(LOGS)
	@printf 'read_db $(BUILD)/scan.odb\nwrite_verilog $(BUILD)/shift_case/scan.v\n' > $(BUILD)/shift_case/netlist.tcl
	$(OPENROAD) $(BUILD)/shift_case/netlist.tcl > /dev/null
	$(PYTHON) tests/cases/scan/swapped_scd.py $(BUILD)/shift_case/scan.v $(BUILD)/scan_chains.txt $(BUILD)/shift_case/swapped_scd.v
	@if $(PYTHON) scripts/scan_shift.py $(BUILD)/shift_case/swapped_scd.v $(BUILD)/scan_chains.txt \
	    --work $(BUILD)/shift_case > $(LOGS)/scan_shift_case.log 2>&1; then \
	  echo "  passed a damaged netlist"; exit 1; fi
	@grep -q "mismatches [1-9]" $(LOGS)/scan_shift_case.log || { echo "  failed without a mismatch"; exit 1; }
	@grep -E "mismatches [1-9]|FAIL" $(LOGS)/scan_shift_case.log | sed 's/^/  /'

# Four-state reset check of the netlist, and a damaged copy that must fail it
check-reset-x: $(BUILD)/synth.v
	$(PYTHON) scripts/reset_x_check.py $(BUILD)/synth.v --out $(BUILD)/xcheck/netlist
	$(PYTHON) tests/cases/reset_x/unreset_flop.py $(BUILD)/synth.v $(BUILD)/xcheck/unreset_flop/synth.v
	@$(PYTHON) scripts/reset_x_check.py $(BUILD)/xcheck/unreset_flop/synth.v --out $(BUILD)/xcheck/unreset_flop; \
	  status=$$?; [ $$status -eq 1 ] || { echo "reset_x: damaged netlist gave exit $$status, expected 1"; exit 1; }

# Outside CI: rumur from Debian's packages
model:
	sh model/murphi/check.sh build/murphi

# Overflow of the global route by area and by root signal, with its map,
# checked against the figure that the stage's log states; then the same
# report against a copy of the log that states one track more, which must
# fail.
congestion: $(BUILD)/route_global.odb
	$(OPENROAD_PY) scripts/congestion_map.py $(BUILD)/route_global.odb $(REPORTS)/route_congestion.rpt \
	  $(LOGS)/route_global.log $(REPORTS)/congestion.txt $(REPORTS)/congestion.png
	@awk '/^route: global route left [0-9]+ overflowed tracks$$/ { split($$0, word, " "); $$0 = "route: global route left " (word[5] + 1) " overflowed tracks" } { print }' \
	  $(LOGS)/route_global.log > $(BUILD)/congestion_case.log
	@if $(OPENROAD_PY) scripts/congestion_map.py $(BUILD)/route_global.odb $(REPORTS)/route_congestion.rpt \
	    $(BUILD)/congestion_case.log $(BUILD)/congestion_case.txt $(BUILD)/congestion_case.png > $(BUILD)/congestion_case.out 2>&1; then \
	  echo "congestion: passed a log that states one overflowed track more than the report"; exit 1; \
	fi; \
	tail -1 $(BUILD)/congestion_case.out

# Placement picture for the run records
picture: $(BUILD)/global.odb
	$(OPENROAD_PY) scripts/placement_picture.py $(BUILD)/global.odb $(BUILD)/placement.png

clean:
	rm -rf $(BUILD)

FORCE:
