# tools of each step
SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr
SIM_CMD ?= poppy
EQUIV_CMD ?= eqcheck
TCLSH ?= tclsh

# wire estimates and tree builder of the tree stage
export PNR_TREE_HOOK := $(abspath tools/tree_hook.tcl)

# router options, wiring check and pin access of the ECO's routing sessions
export PNR_ROUTE_HOOK := $(abspath tools/route_hook.tcl)

# seed of global placement
export PNR_PLACE_HOOK := $(abspath tools/place_hook.tcl)

# layers and greatest length of single nets, for the clock trees and the spy's words
export PNR_NET_HOOK := $(abspath tools/net_hook.tcl)

THREADS ?= 4
BUILD ?= build
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
PEAK_SLOTS ?= 4

# content stamps
# A stamp holds the hashes of its inputs and is rewritten only when they change, so a stage reruns on a
# change of content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/pzr_flow.sdc
export SYNTH_SDC
SYNTH_INPUTS = $(RTL_SOURCES) $(SLOW_LIBS) $(SYNTH_SDC) $(SYNTH_SDC:_flow.sdc=_func.sdc) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(shell $(SYNTH_CMD) --version) PEAK_SLOTS=$(PEAK_SLOTS))

$(SYNTH_DIR)/pzr.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	$(SYNTH_CMD) tools/synth.tcl $(SYNTH_DIR) $(PEAK_SLOTS) $(THREADS) $(RTL_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/results.txt
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_DIR)/pzr.v

# cells by unit
# A second synthesis keeps the modules so that every cell can be given to a unit. Its netlist is a report only,
# and its cell types are compared with those of the flat netlist above.
UNITS_DIR ?= $(BUILD)/synth_units

.PHONY: synth-units
synth-units: $(SYNTH_DIR)/pzr.v
	@mkdir -p $(UNITS_DIR)
	$(SYNTH_CMD) tools/synth_units.tcl $(UNITS_DIR) $(PEAK_SLOTS) $(THREADS) $(SYNTH_DIR)/cells.txt $(RTL_SOURCES) \
	    > $(UNITS_DIR)/synth.log 2>&1 || { tail -n 40 $(UNITS_DIR)/synth.log; exit 1; }
	@sed -n '2,/^$$/p' $(UNITS_DIR)/units.txt
	@grep -E '^(cells|difference)' $(UNITS_DIR)/units.txt

# equivalence with the rtl
# The synthesized netlist is proved against the rtl. A netlist of the layout is proved against the synthesized
# one, register by register, with scan_en held at 0 and scan_out left out where the chains are stitched. A
# direct proof of a repaired netlist against the rtl ended without an answer after eight minutes.
# Set EQUIV_NETLIST and EQUIV_SCAN before this file is included, since the rules below read them.
EQUIV_NETLIST ?= $(SYNTH_DIR)/pzr.v
EQUIV_SCAN ?= 0
EQUIV_MAP ?=
export EQUIV_MAP
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_WALL ?= 1200

define prove
	rm -f $@
	$(TCLSH) tools/equiv_job.tcl $(1) $(EQUIV_DIR)/$(1) $(2) $(3) $(SYNTH_DIR)/stages $(4) $(THREADS) $(EQUIV_WALL) $(SLOW_LIBS)
	cd "$$(realpath $(EQUIV_DIR)/$(1))" && $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -n 1 equiv.log; \
	    if [ $$status -ne 0 ]; then echo "$(1) equivalence not proved (exit $$status)"; exit 1; fi
	cp $(EQUIV_DIR)/$(1)/equiv.log $@
endef

$(EQUIV_DIR)/reference.sha256: FORCE
	$(call content_stamp,$(RTL_SOURCES) $(SLOW_LIBS),$(shell $(SYNTH_CMD) --version) PEAK_SLOTS=$(PEAK_SLOTS))

$(EQUIV_DIR)/reference.v: $(EQUIV_DIR)/reference.sha256
	$(SYNTH_CMD) ref --top pzr -G PEAK_SLOTS=$(PEAK_SLOTS) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL_SOURCES) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -n 40 $(EQUIV_DIR)/reference.log; exit 1; }

$(EQUIV_DIR)/rtl.sha256: $(SYNTH_DIR)/pzr.v $(EQUIV_DIR)/reference.v FORCE
	$(call content_stamp,$(SYNTH_DIR)/pzr.v $(EQUIV_DIR)/reference.v $(SLOW_LIBS) tools/equiv_job.tcl,$(shell $(EQUIV_CMD) --version))

$(EQUIV_DIR)/rtl.proved: $(EQUIV_DIR)/rtl.sha256
	$(call prove,rtl,$(EQUIV_DIR)/reference.v,$(SYNTH_DIR)/pzr.v,0)

$(EQUIV_DIR)/layout.sha256: $(SYNTH_DIR)/pzr.v $(EQUIV_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_DIR)/pzr.v $(EQUIV_NETLIST) $(EQUIV_MAP) $(SLOW_LIBS) tools/equiv_job.tcl,$(shell $(EQUIV_CMD) --version) scan=$(EQUIV_SCAN))

$(EQUIV_DIR)/layout.proved: $(EQUIV_DIR)/layout.sha256
	$(call prove,layout,$(SYNTH_DIR)/pzr.v,$(EQUIV_NETLIST),$(EQUIV_SCAN))

.PHONY: equiv
equiv: $(EQUIV_DIR)/rtl.proved $(if $(filter-out $(SYNTH_DIR)/pzr.v,$(EQUIV_NETLIST)),$(EQUIV_DIR)/layout.proved)

# four-state reset simulation
# RESET_SOURCES may name a netlist instead of the rtl; the cells then come from the kit's models.
RESET_DIR ?= $(BUILD)/reset
RESET_SOURCES ?= $(RTL_SOURCES)
RESET_TB ?= tests/reset/reset_tb.sv
RTL_DIR ?= rtl
RESET_MODELS = -v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
RESET_SIM = $(SIM_CMD) sim --top reset_tb -nospecify +define+FUNCTIONAL --threads 1 --build-threads $(THREADS) $(RESET_MODELS)

.PHONY: reset-sim reset-sim-fails
reset-sim:
	@mkdir -p $(RESET_DIR)
	@for order in core_first axi_first; do \
	    $(RESET_SIM) $(RESET_SOURCES) $(RESET_TB) +$$order > $(RESET_DIR)/$$order.log 2>&1; status=$$?; \
	    grep -h 'ERROR' $(RESET_DIR)/$$order.log | head -n 10; \
	    echo "$$order: $$(grep -ho 'reset-sim .*' $(RESET_DIR)/$$order.log)"; \
	    if [ $$status -ne 0 ] || ! grep -q '^reset-sim PASS' $(RESET_DIR)/$$order.log; then exit 1; fi; \
	done

# the simulation must reject a threshold register whose clock gate ignores the reset, and a skipped core reset
reset-sim-fails:
	@mkdir -p $(RESET_DIR)/ungated
	sed 's/(we_threshold & write_high) | rst)/(we_threshold \& write_high))/' $(RTL_DIR)/pzr_axi_regs.v > $(RESET_DIR)/ungated/pzr_axi_regs.v
	@! cmp -s $(RTL_DIR)/pzr_axi_regs.v $(RESET_DIR)/ungated/pzr_axi_regs.v || { echo "no clock gate to break"; exit 1; }
	@if $(RESET_SIM) $(filter-out $(RTL_DIR)/pzr_axi_regs.v,$(RTL_SOURCES)) $(RESET_DIR)/ungated/pzr_axi_regs.v $(RESET_TB) \
	        > $(RESET_DIR)/ungated/sim.log 2>&1; then echo "reset-sim passed an ungated reset"; exit 1; fi
	@grep -q 'THRESHOLD reads' $(RESET_DIR)/ungated/sim.log || { tail -n 20 $(RESET_DIR)/ungated/sim.log; exit 1; }
	@grep -h 'ERROR' $(RESET_DIR)/ungated/sim.log | head -n 3
	@if $(RESET_SIM) $(RTL_SOURCES) $(RESET_TB) +skip_core_reset > $(RESET_DIR)/skipped.log 2>&1; then \
	    echo "reset-sim passed a skipped core reset"; exit 1; fi
	@grep -q 'trig_valid is unknown' $(RESET_DIR)/skipped.log || { tail -n 20 $(RESET_DIR)/skipped.log; exit 1; }
	@grep -h 'ERROR' $(RESET_DIR)/skipped.log | head -n 3
	@echo "reset-sim rejects both faults, as it must"

# scan shift through every chain of a netlist of the layout, in the four-state simulator with the kit's cell models
SCAN_STAGE ?= 6_placed
SCAN_NETLIST = $(PNR_DIR)/$(SCAN_STAGE).v
SCAN_DIR ?= $(BUILD)/scan
SCAN_SIM = $(SIM_CMD) sim --top scan_tb -nospecify +define+FUNCTIONAL --threads 1 --build-threads $(THREADS) $(RESET_MODELS)

# the routed netlist in a window of traffic, with or without a memory test run, dumped for the power estimate
POWER_SIM = $(SIM_CMD) sim --top power_tb -nospecify +define+FUNCTIONAL --threads 1 --build-threads $(THREADS) $(RESET_MODELS)

.PHONY: scan-sim scan-sim-fails
.SECONDEXPANSION:
scan-sim: $$(PNR_DIR)/$$(SCAN_STAGE).odb
	@mkdir -p $(SCAN_DIR)
	$(TCLSH) tests/scan/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)
	@$(SCAN_SIM) -I $(SCAN_DIR) $(SCAN_NETLIST) tests/scan/scan_tb.sv > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E '^(chain|scan-sim)' $(SCAN_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan-sim PASS' $(SCAN_DIR)/sim.log; then tail -n 5 $(SCAN_DIR)/sim.log; exit 1; fi

# the simulation must reject chains 1 and 2 crossed at one flop, against the chains of the intact netlist
scan-sim-fails: $$(PNR_DIR)/$$(SCAN_STAGE).odb
	@mkdir -p $(SCAN_DIR)/crossed/trace
	$(TCLSH) tests/scan/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/crossed > /dev/null
	$(TCLSH) tests/scan/cross_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR)/crossed/chains.txt $(SCAN_DIR)/crossed/pzr.v
	@if $(TCLSH) tests/scan/scan_chains.tcl $(SCAN_DIR)/crossed/pzr.v $(SCAN_DIR)/crossed/trace > $(SCAN_DIR)/crossed/trace.log; then \
	    echo "chain tracing passed crossed chains"; exit 1; fi
	@grep FAIL $(SCAN_DIR)/crossed/trace.log
	@if $(SCAN_SIM) -I $(SCAN_DIR)/crossed $(SCAN_DIR)/crossed/pzr.v tests/scan/scan_tb.sv > $(SCAN_DIR)/crossed/sim.log 2>&1; then \
	    echo "scan-sim passed crossed chains"; exit 1; fi
	@grep -q 'scan-sim FAIL' $(SCAN_DIR)/crossed/sim.log || { tail -n 20 $(SCAN_DIR)/crossed/sim.log; exit 1; }
	@grep -E '^chain|scan-sim FAIL' $(SCAN_DIR)/crossed/sim.log | sed 's/^.*scan-sim/scan-sim/'
	@echo "scan-sim rejects the crossed chains, as it must"

# the top-level testbench in the four-state simulator, on the rtl or on a copy of it, with the assertions checked
BENCH_SIM = $(SIM_CMD) sim --top pzr_tb -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
    tb/models/pzr_bank_model.v tb/models/sg13g2_slgcp_1.v \
    -v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v

# proofs from reset on the test column (the AXI registers, the memory test unit and both channel stages), in which
# axi_clk is made from core_clk; the reference is the rtl's, the candidate a synthesis of a copy of the rtl
COLUMN_RTL = rtl/pzr_axi_regs.v rtl/pzr_memory_test.v rtl/pzr_test_channel.v rtl/pzr_clock_gate.v \
    rtl/pzr_select_join.v rtl/pzr_read_join.v
COLUMN_TOP = tests/equiv/pzr_test_column.v
COLUMN_WALL ?= 300
COLUMN_THREADS ?= 2

$(EQUIV_DIR)/column/reference.sha256: FORCE
	$(call content_stamp,$(COLUMN_RTL) $(COLUMN_TOP) $(SLOW_LIBS),$(shell $(SYNTH_CMD) --version))

$(EQUIV_DIR)/column/reference.v: $(EQUIV_DIR)/column/reference.sha256
	$(SYNTH_CMD) ref --top pzr_test_column $(addprefix --lib ,$(SLOW_LIBS)) --findings $(@D)/reference.findings -o $@ \
	    $(COLUMN_RTL) $(COLUMN_TOP) > $(@D)/reference.log 2>&1 || { tail -n 40 $(@D)/reference.log; exit 1; }

# $(1) holds the column's rtl files, changed or not; the verdict goes to $(1)/verdict, and only a proof passes
define prove_from_reset
	$(SYNTH_CMD) --top pzr_test_column $(addprefix --lib ,$(SLOW_LIBS)) --registers keep --same-polarity \
	    --threads $(COLUMN_THREADS) -o $(1)/column.v $(addprefix $(1)/,$(notdir $(COLUMN_RTL))) $(COLUMN_TOP) \
	    > $(1)/column.log 2>&1 || { tail -n 40 $(1)/column.log; exit 1; }
	$(TCLSH) tools/equiv_job.tcl reset $(1)/equiv $(EQUIV_DIR)/column/reference.v $(1)/column.v none 0 \
	    $(COLUMN_THREADS) $(COLUMN_WALL) $(SLOW_LIBS)
	@cd "$$(realpath $(1)/equiv)" && $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    case $$status in 0) verdict=proved ;; 1) verdict="not equivalent" ;; *) verdict="undecided (exit $$status)" ;; esac; \
	    echo "$$verdict" > ../verdict; echo "$(notdir $(1)): $$verdict"; grep -m 1 'Verdict' equiv.log; [ $$status -eq 0 ]
endef
