BUILD ?= build

# The layout is built at the speed grade (132.26 MHz), and the product's sign-off reads its own constraints
# (120.24 MHz) on the same GDS.
SYNTH_SDC ?= constraints/pzr_grade_flow.sdc

include tools/tools.mk

PNR_THREADS ?= 8
# seed of global placement; this value and the thread count above build the release layout
PNR_SEED ?= 1
FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/pzr.v
PNR_SDC ?= constraints/pzr_grade_flow.sdc
PNR_FUNC_SDC ?= constraints/pzr_grade_func.sdc
PNR = $(PNR_CMD) -threads $(PNR_THREADS) -exit
PNR_VERSION := $(shell $(PNR_CMD) -version 2>/dev/null)
export PNR_THREADS PNR_SEED PNR_DIR PNR_NETLIST PNR_SDC PNR_FUNC_SDC FLOW_HOME

# layout stages
# Each stage starts from the previous checkpoint and reruns only when the content of its scripts or of the
# stages before it changes. A failed stage loses its checkpoint, because the placement stage checks the functional
# constraints after it has written it.
define pnr_stage
$(PNR_DIR)/$(1).sha256: $(if $(3),$(PNR_DIR)/$(3).sha256) $(4) FORCE
	$$(call content_stamp,$(if $(3),$(PNR_DIR)/$(3).sha256) flow/setup.tcl flow/$(2) $(4),$$(PNR_VERSION) seed $$(PNR_SEED))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256 $(if $(3),| $(PNR_DIR)/$(3).odb)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	STAGE_IN=$(3) STAGE_OUT=$(1) $$(PNR) flow/$(2) > $(PNR_DIR)/$(1).log 2>&1 || { rm -f $(PNR_DIR)/$(1).odb; tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

CLOCK_ROUTING = flow/clock_routing.tcl tools/net_hook.tcl

$(eval $(call pnr_stage,1_floorplan,floorplan.tcl,,$(PNR_NETLIST) $(PNR_SDC)))
$(eval $(call pnr_stage,2_scan,scan_swap.tcl,1_floorplan))
$(eval $(call pnr_stage,3_grid,grid.tcl,2_scan))
$(eval $(call pnr_stage,4_global,place.tcl,3_grid,tools/place_hook.tcl tools/net_hook.tcl))
$(eval $(call pnr_stage,4_spares,spares.tcl,4_global))
$(eval $(call pnr_stage,5_stitch,scan_stitch.tcl,4_spares))
$(eval $(call pnr_stage,6_placed,repair.tcl,5_stitch,$(PNR_FUNC_SDC) flow/scan_enable.tcl))
$(eval $(call pnr_stage,7_cts,cts.tcl,6_placed,$(PNR_FUNC_SDC) flow/bank_clocks.tcl flow/port_padding.tcl $(CLOCK_ROUTING) tools/tree_hook.tcl))
$(eval $(call pnr_stage,8_grt,global_route.tcl,7_cts,flow/bank_clocks.tcl flow/clock_balance.tcl flow/port_padding.tcl $(CLOCK_ROUTING) tools/tree_hook.tcl))
$(eval $(call pnr_stage,9_route,detail_route.tcl,8_grt,flow/bank_clocks.tcl flow/clock_balance.tcl flow/port_padding.tcl flow/net_pins.tcl $(CLOCK_ROUTING)))
$(eval $(call pnr_stage,9_eco,eco.tcl,9_route,flow/bank_clocks.tcl flow/clock_balance.tcl flow/port_padding.tcl flow/net_pins.tcl flow/spare_reach.tcl $(CLOCK_ROUTING)))
$(eval $(call pnr_stage,10_final,finish.tcl,9_eco,flow/bank_clocks.tcl $(CLOCK_ROUTING)))

.PHONY: floorplan place
floorplan: $(PNR_DIR)/3_grid.odb
place: $(PNR_DIR)/6_placed.odb
	@grep -E "^(flow|func) " $(PNR_DIR)/6_placed.timing.rpt

# floorplan and scan targets of the placed design
CHECK_DEF ?= $(PNR_DIR)/6_placed.def
CHECK = CHECK_SYNTH_RESULTS=$(SYNTH_DIR)/results.txt openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails check-floorplan-product
check-floorplan: $(PNR_DIR)/6_placed.odb
	CHECK_DEF=$(CHECK_DEF) $(CHECK)

# the same check with the product's constraints in place of the grade's, on the same placed design
check-floorplan-product: $(PNR_DIR)/6_placed.odb
	CHECK_DEF=$(CHECK_DEF) PNR_SDC=constraints/pzr_flow.sdc $(CHECK)

# utilization of the channels and columns at each stage from placement to the routed design, as the floorplan check
# counts it; its bound applies to the placed design, so the later stages are reported, not judged. Global routing
# accepts no overflow in this flow (no stage allows congestion), so every stage that ends has none.
CHANNEL_STAGES = 6_placed 7_cts 8_grt 9_route 9_eco 10_final

.PHONY: channel-report
channel-report: $(PNR_DIR)/10_final.odb
	@rm -f $(PNR_DIR)/channels.txt
	@for stage in $(CHANNEL_STAGES); do \
	    CHECK_DEF=$(PNR_DIR)/$$stage.def $(CHECK) > $(PNR_DIR)/channels_$$stage.log 2>&1; \
	    grep -E '^(ok|FAIL) +utilization: (x_channel|y_channel|logic_column|overall)' $(PNR_DIR)/channels_$$stage.log \
	        | sed "s/^/$$stage /" >> $(PNR_DIR)/channels.txt; \
	    test $$(grep -c "^$$stage " $(PNR_DIR)/channels.txt) -eq 4 || { tail -n 20 $(PNR_DIR)/channels_$$stage.log; exit 1; }; done
	@cat $(PNR_DIR)/channels.txt

# worst setup and hold slack at each stage, both corners and both clocks, by one method for any layout folder
# (STAGE_DIR, this layout by default), written to stage_slack.txt in it
STAGE_DIR ?= $(PNR_DIR)
STAGE_SLACK_STAGES ?= 6_placed 7_cts 8_grt 9_route 10_final

.PHONY: stage-slack
stage-slack: $(PNR_DIR)/10_final.odb
	@rm -f $(STAGE_DIR)/stage_slack.txt
	@for stage in $(STAGE_SLACK_STAGES); do for sdc in constraints/pzr_func.sdc constraints/pzr_grade_func.sdc; do \
	    STAGE_DIR=$(STAGE_DIR) STAGE=$$stage STAGE_SDC=$$sdc $(PNR) scripts/stage_slack.tcl > $(STAGE_DIR)/stage_slack.log 2>&1 \
	        || { tail -n 20 $(STAGE_DIR)/stage_slack.log; exit 1; }; \
	    grep '^stage slack:' $(STAGE_DIR)/stage_slack.log >> $(STAGE_DIR)/stage_slack.txt; done; done
	@test $$(grep -c '^stage slack:' $(STAGE_DIR)/stage_slack.txt) -eq $$(( $(words $(STAGE_SLACK_STAGES)) * 16 )) \
	    || { echo "stage-slack: figures missing"; exit 1; }
	@cat $(STAGE_DIR)/stage_slack.txt

# the scan_en tree of a stage (STAGE, the routed design by default): cells passed on the way to each sink, the
# delay from the pin and the setup and hold arcs that the timing views give it, at both corners and both clocks,
# each arc at the slow corner held to the specification's 1.5 ns
STAGE ?= 10_final
SCAN_ARC_MAX ?= 1.5

.PHONY: scan-enable-report
scan-enable-report: $(PNR_DIR)/10_final.odb
	@STAGE_DIR=$(STAGE_DIR) STAGE=$(STAGE) $(PNR) scripts/scan_enable_report.tcl > $(STAGE_DIR)/scan_enable.log 2>&1 \
	    || { tail -n 20 $(STAGE_DIR)/scan_enable.log; exit 1; }
	@grep '^scan enable:' $(STAGE_DIR)/scan_enable.log | tee $(STAGE_DIR)/scan_enable_$(STAGE).txt
	@test $$(grep -c 'arc' $(STAGE_DIR)/scan_enable_$(STAGE).txt) -eq 8 || { echo "scan-enable-report: arcs missing"; exit 1; }
	@awk -v limit=$(SCAN_ARC_MAX) '/ slow .* arc / { arc = $$NF == "ns" ? $$(NF - 1) : $$NF; if (arc + 0 > limit + 0) { print "FAIL scan enable: " $$0 ", over " limit " ns"; bad = 1 } } \
	    END { exit bad }' $(STAGE_DIR)/scan_enable_$(STAGE).txt
	@echo "scan enable: every arc at the slow corner within $(SCAN_ARC_MAX) ns"

# the arc limit must reject the same layout against a limit of 0.5 ns
.PHONY: scan-enable-report-fails
scan-enable-report-fails: $(PNR_DIR)/10_final.odb
	@if $(MAKE) --no-print-directory scan-enable-report SCAN_ARC_MAX=0.5 > $(STAGE_DIR)/scan_enable_fails.log 2>&1; then \
	    echo "scan-enable-report passed arcs over 0.5 ns"; exit 1; fi
	@grep '^FAIL scan enable' $(STAGE_DIR)/scan_enable_fails.log || { tail -n 20 $(STAGE_DIR)/scan_enable_fails.log; exit 1; }
	@echo "scan-enable-report rejects arcs over its limit, as it must"

# the hold padding of the banks' broadcast inputs on the routed design: delay cells on the trunk of each broadcast
# net (ahead of all its bank pins) and on its branches; a report
.PHONY: bank-roots
bank-roots: $(PNR_DIR)/10_final.odb
	CHECK_DEF=$(PNR_DIR)/10_final.def openroad -no_init -threads $(PNR_THREADS) -exit scripts/bank_roots.tcl \
	    > $(PNR_DIR)/bank_roots.log 2>&1 || { tail -n 20 $(PNR_DIR)/bank_roots.log; exit 1; }
	@grep '^bank roots:' $(PNR_DIR)/bank_roots.log > $(PNR_DIR)/bank_roots.txt
	@cat $(PNR_DIR)/bank_roots.txt

# the check must reject a design with one bank turned the wrong way, one without the VDD strap at the core's west
# edge, and a pending row whose item passes
check-floorplan-fails: $(PNR_DIR)/6_placed.odb
	@mkdir -p $(PNR_DIR)/bad_macro
	BAD_DEF=$(PNR_DIR)/bad_macro/placed.def openroad -no_init -exit tests/cases/bad_macro.tcl > $(PNR_DIR)/bad_macro/make.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/bad_macro/make.log; exit 1; }
	@if CHECK_DEF=$(PNR_DIR)/bad_macro/placed.def $(CHECK) > $(PNR_DIR)/bad_macro/check.log 2>&1; then \
	    echo "check-floorplan passed a bank turned the wrong way"; exit 1; fi
	@grep -q '^FAIL macro' $(PNR_DIR)/bad_macro/check.log || { tail -n 20 $(PNR_DIR)/bad_macro/check.log; exit 1; }
	@grep '^FAIL' $(PNR_DIR)/bad_macro/check.log
	BAD_DEF=$(PNR_DIR)/bad_macro/grid.def openroad -no_init -exit tests/cases/bad_grid.tcl > $(PNR_DIR)/bad_macro/grid_make.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/bad_macro/grid_make.log; exit 1; }
	@if CHECK_DEF=$(PNR_DIR)/bad_macro/grid.def $(CHECK) > $(PNR_DIR)/bad_macro/grid.log 2>&1; then \
	    echo "check-floorplan passed a grid without its west VDD strap"; exit 1; fi
	@grep -q '^FAIL grid: .* rail ends beyond half a strap pitch' $(PNR_DIR)/bad_macro/grid.log || { tail -n 20 $(PNR_DIR)/bad_macro/grid.log; exit 1; }
	@grep '^FAIL' $(PNR_DIR)/bad_macro/grid.log | cut -c 1-200
	@printf 'floorplan-keepout  an item that passes\n' > $(PNR_DIR)/bad_macro/pending
	@if CHECK_DEF=$(CHECK_DEF) CHECK_PENDING=$(PNR_DIR)/bad_macro/pending $(CHECK) > $(PNR_DIR)/bad_macro/stale.log 2>&1; then \
	    echo "check-floorplan passed a pending row whose item passes"; exit 1; fi
	@grep -q '^FAIL pending: .* floorplan-keepout, whose item passes' $(PNR_DIR)/bad_macro/stale.log || { tail -n 20 $(PNR_DIR)/bad_macro/stale.log; exit 1; }
	@grep '^FAIL' $(PNR_DIR)/bad_macro/stale.log
	@echo "check-floorplan rejects the turned bank, the grid without its west VDD strap and a stale pending row, as it must"

# the placement stage must stop on a name that matches nothing, an unconstrained endpoint, an illegal bank and a
# supply pin off its net, and a failed stage must leave no checkpoint behind
FAILS_DIR = $(PNR_DIR)/place_fails

define stage_must_fail
	@if PNR_DIR=$(FAILS_DIR)/$(1) $(3) $(PNR) flow/$(2) > $(FAILS_DIR)/$(1)/stage.log 2>&1; then \
	    echo "flow/$(2) passed the $(1) case"; exit 1; fi
	@grep -q '$(4)' $(FAILS_DIR)/$(1)/stage.log || { tail -n 20 $(FAILS_DIR)/$(1)/stage.log; exit 1; }
	@echo "$(1): $$(grep -m 1 -o '$(4).*' $(FAILS_DIR)/$(1)/stage.log | cut -c 1-160)"
endef

.PHONY: place-fails
place-fails: $(PNR_DIR)/5_stitch.odb
	@rm -rf $(FAILS_DIR)
	@mkdir -p $(addprefix $(FAILS_DIR)/,unmatched unconstrained off_grid overlap open_supply)
	@cp $(PNR_SDC) $(PNR_FUNC_SDC) $(FAILS_DIR)/unmatched
	@echo 'set_false_path -from [get_ports link8_data*]' >> $(FAILS_DIR)/unmatched/$(notdir $(PNR_SDC))
	$(call stage_must_fail,unmatched,floorplan.tcl,PNR_SDC=$(FAILS_DIR)/unmatched/$(notdir $(PNR_SDC)),names something)
	@cp $(PNR_SDC) $(FAILS_DIR)/unconstrained
	@sed '/$$link_inputs$$/d' $(PNR_FUNC_SDC) > $(FAILS_DIR)/unconstrained/$(notdir $(PNR_FUNC_SDC))
	@! cmp -s $(PNR_FUNC_SDC) $(FAILS_DIR)/unconstrained/$(notdir $(PNR_FUNC_SDC)) || { echo "no link input delay to remove"; exit 1; }
	@cp $(PNR_DIR)/5_stitch.odb $(FAILS_DIR)/unconstrained
	$(call stage_must_fail,unconstrained,repair.tcl,PNR_SDC=$(FAILS_DIR)/unconstrained/$(notdir $(PNR_SDC)),constraints leave)
	@for fault in off_grid overlap open_supply; do \
	    FAULT=$$fault GOOD_DB=$(PNR_DIR)/5_stitch.odb BAD_DB=$(FAILS_DIR)/$$fault/5_stitch.odb $(PNR) tests/cases/bad_placement.tcl \
	        > $(FAILS_DIR)/$$fault/make.log 2>&1 || { tail -n 20 $(FAILS_DIR)/$$fault/make.log; exit 1; }; done
	$(call stage_must_fail,off_grid,repair.tcl,,off the)
	$(call stage_must_fail,overlap,repair.tcl,,overlaps)
	$(call stage_must_fail,open_supply,repair.tcl,,supply pins off)
	@mkdir -p $(FAILS_DIR)/functional
	@cp $(PNR_FUNC_SDC) $(FAILS_DIR)/functional
	@echo 'set_max_delay 5.0 -to [get_ports trig_flag]' >> $(FAILS_DIR)/functional/$(notdir $(PNR_FUNC_SDC))
	@if $(MAKE) --no-print-directory place PNR_DIR=$(FAILS_DIR)/functional PNR_FUNC_SDC=$(FAILS_DIR)/functional/$(notdir $(PNR_FUNC_SDC)) \
	        > $(FAILS_DIR)/functional/make.log 2>&1; then echo "make place passed a functional constraint that names nothing"; exit 1; fi
	@grep -q 'names something' $(FAILS_DIR)/functional/make.log || { tail -n 20 $(FAILS_DIR)/functional/make.log; exit 1; }
	@test ! -e $(FAILS_DIR)/functional/6_placed.odb || { echo "the failed placement stage kept its checkpoint"; exit 1; }
	@echo "functional: $$(grep -m 1 -o 'names something.*' $(FAILS_DIR)/functional/make.log | cut -c 1-160), no checkpoint kept"
	@echo "the placement stage stops on every fault, as it must"

# layout picture
runs/placed.png: $(PNR_DIR)/6_placed.odb scripts/picture.tcl
	DEF=$(PNR_DIR)/6_placed.def PNG=$(PNR_DIR)/placed.png WIDTH=640 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }
	cp $(PNR_DIR)/placed.png $@

# sign-off of constraints on the placed design
.PHONY: early
early: $(PNR_DIR)/6_placed.odb
	signoff run signoff/pzr.toml --early $(PNR_DIR)/6_placed.def

# clock tree, routing and the final views
.PHONY: cts route gds stage-table check-routed check-routed-fails
cts: $(PNR_DIR)/7_cts.odb
	@grep -E "^(delay cells|(slow|fast) )" $(PNR_DIR)/7_cts.timing.rpt

route: $(PNR_DIR)/10_final.odb
	@grep -E "^(func|flow) |violations|delay cells" $(PNR_DIR)/10_final.timing.rpt

PYTHON_EXE ?= python3

$(PNR_DIR)/pzr.gds: $(PNR_DIR)/10_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(PNR_DIR)/10_final.def $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/gds.log

gds: $(PNR_DIR)/pzr.gds

# worst setup slack per pipeline stage, from the routed database, at the speed grade and at the product's clock
# Each table is written into the build folder and compared with the committed one, which only stage-table-update
# replaces.
STAGE_TABLE_CLOCKS = grade product
STAGE_SDC_grade = $(PNR_FUNC_SDC)
STAGE_SDC_product = constraints/pzr_func.sdc
STAGE_LABEL_grade = 132.26 MHz, the speed grade
STAGE_LABEL_product = 120.24 MHz, the product's clock
COMMITTED_STAGE_TABLE_grade = runs/stage_table_grade.rst
COMMITTED_STAGE_TABLE_product = runs/stage_table.rst
STAGE_TABLES = $(STAGE_TABLE_CLOCKS:%=$(PNR_DIR)/stage_table_%.rst)

define compare_stage_table
diff -u $(1) $(2) || { echo "$(1) differs from the table of $(PNR_DIR)/10_final.odb"; exit 1; }
endef

.PHONY: stage-table-update stage-table-fails stage-table-placed
$(PNR_DIR)/stage_table_%.rst: $(PNR_DIR)/10_final.odb scripts/stage_table.tcl $(PNR_FUNC_SDC) constraints/pzr_func.sdc
	STAGE_TABLE_OUT=$@ STAGE_TABLE_CLOCK="$(STAGE_LABEL_$*)" PNR_FUNC_SDC=$(STAGE_SDC_$*) $(PNR) scripts/stage_table.tcl \
	    > $(PNR_DIR)/stage_table_$*.log 2>&1 || { rm -f $@; tail -n 20 $(PNR_DIR)/stage_table_$*.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/stage_table_$*.log

stage-table: $(STAGE_TABLES)
	@$(foreach clock,$(STAGE_TABLE_CLOCKS),$(call compare_stage_table,$(COMMITTED_STAGE_TABLE_$(clock)),$(PNR_DIR)/stage_table_$(clock).rst);)
	@echo "$(foreach clock,$(STAGE_TABLE_CLOCKS),$(COMMITTED_STAGE_TABLE_$(clock))) match $(PNR_DIR)/10_final.odb"

stage-table-update: $(STAGE_TABLES)
	$(foreach clock,$(STAGE_TABLE_CLOCKS),cp $(PNR_DIR)/stage_table_$(clock).rst $(COMMITTED_STAGE_TABLE_$(clock));)

# the placed design at the grade, with ideal clocks, for the run record
stage-table-placed: $(PNR_DIR)/6_placed.odb
	STAGE_TABLE_STAGE=6_placed STAGE_TABLE_OUT=$(PNR_DIR)/stage_table_placed.rst STAGE_TABLE_CLOCK="$(STAGE_LABEL_grade)" \
	    PNR_FUNC_SDC=$(STAGE_SDC_grade) $(PNR) scripts/stage_table.tcl > $(PNR_DIR)/stage_table_placed.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/stage_table_placed.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/stage_table_placed.log

# the comparison must reject a committed table with one slack figure changed by 1 ps, at each clock
BAD_STAGE_TABLE = $(PNR_DIR)/bad_stage_table

stage-table-fails: $(STAGE_TABLES)
	@mkdir -p $(BAD_STAGE_TABLE)
	@for clock in $(STAGE_TABLE_CLOCKS); do \
	    committed=$$(case $$clock in grade) echo $(COMMITTED_STAGE_TABLE_grade);; *) echo $(COMMITTED_STAGE_TABLE_product);; esac); \
	    awk '!done && /^     - -?[0-9]+\.[0-9][0-9][0-9]$$/ { printf "     - %.3f\n", $$2 + 0.001; done = 1; next } { print }' \
	        $$committed > $(BAD_STAGE_TABLE)/$$clock.rst; \
	    diff $$committed $(BAD_STAGE_TABLE)/$$clock.rst | sed -n 's/^> //p' > $(BAD_STAGE_TABLE)/$$clock.edited; \
	    test -s $(BAD_STAGE_TABLE)/$$clock.edited || { echo "no slack figure to change in $$committed"; exit 1; }; \
	    if diff -u $(BAD_STAGE_TABLE)/$$clock.rst $(PNR_DIR)/stage_table_$$clock.rst > $(BAD_STAGE_TABLE)/$$clock.log 2>&1; then \
	        echo "stage-table passed an edited table at the $$clock clock"; exit 1; fi; \
	    grep -qxF -- "-$$(cat $(BAD_STAGE_TABLE)/$$clock.edited)" $(BAD_STAGE_TABLE)/$$clock.log || { cat $(BAD_STAGE_TABLE)/$$clock.log; exit 1; }; \
	    echo "$$clock:"; grep -E '^[-+]     - ' $(BAD_STAGE_TABLE)/$$clock.log; done
	@echo "stage-table rejects the edited tables, as it must"

# clock insertion and skew of every sink and port group, one corner a session, beside those of release 1.0
CLOCK_REPORTS = $(PNR_DIR)/clock_report_slow.txt $(PNR_DIR)/clock_report_fast.txt
CLOCK_REFERENCE = tests/release_1.0
CLOCK_COMPARE =

.PHONY: clock-report clock-report-fails
$(PNR_DIR)/clock_report_%.txt: $(PNR_DIR)/10_final.odb scripts/clock_report.tcl flow/bank_clocks.tcl $(PNR_FUNC_SDC)
	CLOCK_CORNER=$* $(PNR) scripts/clock_report.tcl > $(PNR_DIR)/clock_report_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(PNR_DIR)/clock_report_$*.log; exit 1; }

clock-report: $(CLOCK_REPORTS)
	@for corner in slow fast; do \
	    echo "$$corner:"; grep -E '^(all sinks|read registers  |other core registers|bank clock pins)' $(PNR_DIR)/clock_report_$$corner.txt; \
	    grep "core tree skew $$corner" $(PNR_DIR)/10_final.timing.rpt; \
	    python3 scripts/compare_clock_reports.py $(CLOCK_COMPARE) $$corner $(CLOCK_REFERENCE)/clock_report_$$corner.txt \
	        $(PNR_DIR)/clock_report_$$corner.txt > $(PNR_DIR)/clock_compare_$$corner.txt || { cat $(PNR_DIR)/clock_compare_$$corner.txt; exit 1; }; \
	    cat $(PNR_DIR)/clock_compare_$$corner.txt; done

# the report must stop on a clock held at a constant, which reaches no register, and on link inputs held at a
# constant, which reach no register
BAD_CLOCKS = $(PNR_DIR)/bad_clocks

clock-report-fails: $(PNR_DIR)/10_final.odb
	@mkdir -p $(BAD_CLOCKS)/stopped $(BAD_CLOCKS)/unlinked
	@cp $(PNR_FUNC_SDC) $(BAD_CLOCKS)/stopped/pzr_func.sdc
	@echo 'set_case_analysis 0 [get_ports axi_clk]' >> $(BAD_CLOCKS)/stopped/pzr_func.sdc
	@cp $(PNR_FUNC_SDC) $(BAD_CLOCKS)/unlinked/pzr_func.sdc
	@echo 'set_case_analysis 0 [get_ports {link*_data* link_start}]' >> $(BAD_CLOCKS)/unlinked/pzr_func.sdc
	@for fault in stopped unlinked; do \
	    if CLOCK_CORNER=slow PNR_FUNC_SDC=$(BAD_CLOCKS)/$$fault/pzr_func.sdc $(PNR) scripts/clock_report.tcl \
	            > $(BAD_CLOCKS)/$$fault/report.log 2>&1; then echo "clock-report passed the $$fault case"; exit 1; fi; done
	@grep -q 'axi_clk reaches no register' $(BAD_CLOCKS)/stopped/report.log || { tail -n 20 $(BAD_CLOCKS)/stopped/report.log; exit 1; }
	@grep -q 'port groups: link inputs$$' $(BAD_CLOCKS)/unlinked/report.log || { tail -n 20 $(BAD_CLOCKS)/unlinked/report.log; exit 1; }
	@grep -h '^Error' $(BAD_CLOCKS)/stopped/report.log $(BAD_CLOCKS)/unlinked/report.log
	@echo "clock-report stops on both faults, as it must"

# the finish stage must stop on a core tree whose skew passes its limit: one register's clock behind a delay cell
BAD_SKEW = $(PNR_DIR)/bad_skew

.PHONY: finish-skew-fails
finish-skew-fails: $(PNR_DIR)/9_eco.odb
	@rm -rf $(BAD_SKEW)
	@mkdir -p $(BAD_SKEW)
	GOOD_DB=$(PNR_DIR)/9_eco.odb BAD_DB=$(BAD_SKEW)/9_eco.odb $(PNR) tests/cases/bad_skew.tcl > $(BAD_SKEW)/make.log 2>&1 \
	    || { tail -n 20 $(BAD_SKEW)/make.log; exit 1; }
	@if PNR_DIR=$(BAD_SKEW) $(PNR) flow/finish.tcl > $(BAD_SKEW)/finish.log 2>&1; then \
	    echo "the finish stage passed a core tree with a delayed register"; exit 1; fi
	@grep -q 'passes its skew limit' $(BAD_SKEW)/finish.log || { tail -n 20 $(BAD_SKEW)/finish.log; exit 1; }
	@grep -h 'delayed the clock' $(BAD_SKEW)/make.log
	@grep -o 'the core tree passes its skew limit.*' $(BAD_SKEW)/finish.log | cut -c 1-200
	@echo "the finish stage stops on the skewed tree, as it must"

# latency of every balanced sink of the core tree on the global routes of 8_grt and on the route stage's first
# extraction, which share netlist and placement, the tree's skew at the end of the route stage, and the leaves of the
# tree that the route stage and the ECO stage change
# CLOCK_STAGE_LAYOUT may name the folder of another layout, which is only read.
CLOCK_STAGE_LAYOUT ?= $(PNR_DIR)
CLOCK_STAGE_DIR ?= $(PNR_DIR)/clock_stages
CLOCK_LATENCY_LIMIT ?= 0.030
# a listed miss of the latency target, in ns: the report then fails only where a layout moves further
CLOCK_LATENCY_MISSED ?=
CLOCK_ROUTE_SKEW_LIMIT ?= 0.15
CLOCK_ECO_LEAVES_LIMIT ?= 0
CLOCK_FIRST_SPEF = $(CLOCK_STAGE_LAYOUT)/9_route.first.spef
CLOCK_STAGE_INPUTS = flow/setup.tcl flow/bank_clocks.tcl $(PNR_FUNC_SDC)
CLOCK_STAGE_LEAVES = $(foreach stage,8_grt 9_route 9_eco,$(CLOCK_STAGE_DIR)/leaves_$(stage).txt)
CLOCK_LATENCY = $(PNR) scripts/clock_latency.tcl
CLOCK_LEAVES = $(PNR) scripts/clock_leaves.tcl

# arguments: latency on the first extraction, its SPEF, latency at the end of the route stage, leaves after the ECO
# stage, further options
define compare_clock_stages
python3 scripts/compare_clock_stages.py --global-routes $(CLOCK_STAGE_DIR)/global.txt \
    --first-route $(1) --first-spef $(2) --first-nets $(1:.txt=.nets) --route $(3) \
    --leaves $(CLOCK_STAGE_DIR)/leaves_8_grt.txt $(CLOCK_STAGE_DIR)/leaves_9_route.txt $(4) \
    --latency-limit $(CLOCK_LATENCY_LIMIT) $(if $(CLOCK_LATENCY_MISSED),--latency-missed $(CLOCK_LATENCY_MISSED)) \
    --skew-limit $(CLOCK_ROUTE_SKEW_LIMIT) --eco-leaves-limit $(CLOCK_ECO_LEAVES_LIMIT) $(5)
endef

$(CLOCK_STAGE_DIR)/global.txt: $(CLOCK_STAGE_LAYOUT)/8_grt.odb scripts/clock_latency.tcl tools/tree_hook.tcl $(CLOCK_STAGE_INPUTS)
	@mkdir -p $(@D)
	CLOCK_DB=$< CLOCK_WIRES=global CLOCK_OUT=$(@:.txt=) $(CLOCK_LATENCY) > $(@:.txt=.log) 2>&1 \
	    || { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

# the first extraction is written by the route stage
$(CLOCK_STAGE_DIR)/first.txt: $(CLOCK_STAGE_LAYOUT)/8_grt.odb $(CLOCK_STAGE_LAYOUT)/9_route.odb scripts/clock_latency.tcl $(CLOCK_STAGE_INPUTS)
	@mkdir -p $(@D)
	CLOCK_DB=$< CLOCK_WIRES=$(CLOCK_FIRST_SPEF) CLOCK_OUT=$(@:.txt=) $(CLOCK_LATENCY) > $(@:.txt=.log) 2>&1 \
	    || { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

$(CLOCK_STAGE_DIR)/route.txt: $(CLOCK_STAGE_LAYOUT)/9_route.odb scripts/clock_latency.tcl $(CLOCK_STAGE_INPUTS)
	@mkdir -p $(@D)
	CLOCK_DB=$< CLOCK_WIRES=extract CLOCK_OUT=$(@:.txt=) $(CLOCK_LATENCY) > $(@:.txt=.log) 2>&1 \
	    || { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

$(CLOCK_STAGE_DIR)/leaves_%.txt: $(CLOCK_STAGE_LAYOUT)/%.odb scripts/clock_leaves.tcl $(CLOCK_STAGE_INPUTS)
	@mkdir -p $(@D)
	CLOCK_DB=$< CLOCK_OUT=$@ $(CLOCK_LEAVES) > $(@:.txt=.log) 2>&1 || { rm -f $@; tail -n 20 $(@:.txt=.log); exit 1; }

CLOCK_STAGE_FILES = $(CLOCK_STAGE_DIR)/global.txt $(CLOCK_STAGE_DIR)/first.txt $(CLOCK_STAGE_DIR)/route.txt $(CLOCK_STAGE_LEAVES)

.PHONY: clock-stages clock-stages-fails
clock-stages: $(CLOCK_STAGE_FILES) scripts/compare_clock_stages.py
	@$(call compare_clock_stages,$(CLOCK_STAGE_DIR)/first.txt,$(CLOCK_FIRST_SPEF),$(CLOCK_STAGE_DIR)/route.txt,$(CLOCK_STAGE_DIR)/leaves_9_eco.txt,\
	    --route-log $(CLOCK_STAGE_LAYOUT)/9_route.log --eco-log $(CLOCK_STAGE_LAYOUT)/9_eco.log) > $(CLOCK_STAGE_DIR)/clock_stages.txt; \
	    status=$$?; cat $(CLOCK_STAGE_DIR)/clock_stages.txt; exit $$status

# the report must fail on copies of the first extraction in which the first leaf net has 500 times its resistance,
# has no section or lacks one of its pins, and on a copy of 9_route with a delay cell ahead of one leaf driver, taken
# as the end of the route stage and as the result of the ECO stage
BAD_CLOCK_STAGES = $(CLOCK_STAGE_DIR)/bad

clock-stages-fails: $(CLOCK_STAGE_FILES) scripts/compare_clock_stages.py
	@rm -rf $(BAD_CLOCK_STAGES)
	@mkdir -p $(BAD_CLOCK_STAGES)
	@leaf=$$(head -n 1 $(CLOCK_STAGE_DIR)/leaves_8_grt.txt | cut -f 1); net=$$(head -n 1 $(CLOCK_STAGE_DIR)/leaves_8_grt.txt | cut -f 2); \
	for fault in resistance missing unlisted; do \
	    python3 tests/cases/bad_clock_spef.py $$fault $$net $(CLOCK_FIRST_SPEF) $(BAD_CLOCK_STAGES)/$$fault.spef 500 || exit 1; \
	    if CLOCK_DB=$(CLOCK_STAGE_LAYOUT)/8_grt.odb CLOCK_WIRES=$(BAD_CLOCK_STAGES)/$$fault.spef CLOCK_OUT=$(BAD_CLOCK_STAGES)/$$fault \
	            $(CLOCK_LATENCY) > $(BAD_CLOCK_STAGES)/$$fault.log 2>&1 \
	        && $(call compare_clock_stages,$(BAD_CLOCK_STAGES)/$$fault.txt,$(BAD_CLOCK_STAGES)/$$fault.spef,$(CLOCK_STAGE_DIR)/route.txt,$(CLOCK_STAGE_DIR)/leaves_9_route.txt) \
	            > $(BAD_CLOCK_STAGES)/$$fault.report 2>&1; then \
	        echo "clock-stages passed the $$fault case"; exit 1; fi; done; \
	grep '^FAIL latency of' $(BAD_CLOCK_STAGES)/resistance.report | grep -F "(leaf $$leaf)" \
	    || { tail -n 20 $(BAD_CLOCK_STAGES)/resistance.report; exit 1; }; \
	grep -h 'loaded nets have no wires' $(BAD_CLOCK_STAGES)/missing.log | grep -F "$$leaf/" \
	    || { tail -n 20 $(BAD_CLOCK_STAGES)/missing.log; exit 1; }; \
	grep '^FAIL the first extraction and the global-route database differ on 1 nets' $(BAD_CLOCK_STAGES)/unlisted.report \
	    | grep -F "such as $$net" || { tail -n 20 $(BAD_CLOCK_STAGES)/unlisted.report; exit 1; }
	GOOD_DB=$(CLOCK_STAGE_LAYOUT)/9_route.odb BAD_DB=$(BAD_CLOCK_STAGES)/9_route.odb $(PNR) tests/cases/bad_clock_leaf.tcl \
	    > $(BAD_CLOCK_STAGES)/make.log 2>&1 || { tail -n 20 $(BAD_CLOCK_STAGES)/make.log; exit 1; }
	CLOCK_DB=$(BAD_CLOCK_STAGES)/9_route.odb CLOCK_OUT=$(BAD_CLOCK_STAGES)/leaves.txt $(CLOCK_LEAVES) > $(BAD_CLOCK_STAGES)/leaves.log 2>&1 \
	    || { tail -n 20 $(BAD_CLOCK_STAGES)/leaves.log; exit 1; }
	CLOCK_DB=$(BAD_CLOCK_STAGES)/9_route.odb CLOCK_WIRES=extract CLOCK_OUT=$(BAD_CLOCK_STAGES)/route $(CLOCK_LATENCY) \
	    > $(BAD_CLOCK_STAGES)/route.log 2>&1 || { tail -n 20 $(BAD_CLOCK_STAGES)/route.log; exit 1; }
	@if $(call compare_clock_stages,$(CLOCK_STAGE_DIR)/first.txt,$(CLOCK_FIRST_SPEF),$(BAD_CLOCK_STAGES)/route.txt,$(BAD_CLOCK_STAGES)/leaves.txt) \
	        > $(BAD_CLOCK_STAGES)/delayed.report 2>&1; then echo "clock-stages passed a delayed leaf"; exit 1; fi
	@leaf=$$(sed -n 's/^delayed the leaf driver //p' $(BAD_CLOCK_STAGES)/make.log); test -n "$$leaf" || exit 1; \
	for corner in slow fast; do grep "^FAIL core tree skew $$corner at the end of the route stage" $(BAD_CLOCK_STAGES)/delayed.report \
	    | grep -F "(leaf $$leaf)" || { tail -n 20 $(BAD_CLOCK_STAGES)/delayed.report; exit 1; }; done; \
	grep "^FAIL the ECO stage moved 1 of [0-9]* leaves" $(BAD_CLOCK_STAGES)/delayed.report | grep -F ": $$leaf" \
	    || { tail -n 20 $(BAD_CLOCK_STAGES)/delayed.report; exit 1; }
	@echo "clock-stages fails on the changed extractions and on the delayed leaf, as it must"

# share of each routing layer's tracks that the global routes of 8_grt take in the channels and the column, for
# signals and for the clock trees; TRACK_LAYOUT may name the folder of another layout, which is only read
TRACK_LAYOUT ?= $(PNR_DIR)

.PHONY: track-use
track-use: $(TRACK_LAYOUT)/8_grt.odb scripts/track_use.tcl
	@TRACK_DB=$< $(PNR) scripts/track_use.tcl > $(BUILD)/track_use.log 2>&1 || { tail -n 20 $(BUILD)/track_use.log; exit 1; }
	@grep '^track use:' $(BUILD)/track_use.log
	@test $$(grep -c '^track use: .* tracks, ' $(BUILD)/track_use.log) -eq 12 || { echo "track-use: figures missing"; exit 1; }

# keep-out, pin edges, layers and banks of the routed design
ROUTED_DEF ?= $(PNR_DIR)/10_final.def
CHECK_ROUTED = openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_routed.tcl

check-routed: $(PNR_DIR)/10_final.odb
	CHECK_DEF=$(ROUTED_DEF) $(CHECK_ROUTED)

# the check must reject a routed design with wires on wrong layers, in the keep-out and a bank mirrored
check-routed-fails: $(PNR_DIR)/10_final.odb
	@mkdir -p $(PNR_DIR)/bad_routed
	ROUTED_DEF=$(ROUTED_DEF) BAD_DEF=$(PNR_DIR)/bad_routed/routed.def openroad -no_init -exit tests/cases/bad_routed.tcl \
	    > $(PNR_DIR)/bad_routed/make.log 2>&1 || { tail -n 20 $(PNR_DIR)/bad_routed/make.log; exit 1; }
	@if CHECK_DEF=$(PNR_DIR)/bad_routed/routed.def $(CHECK_ROUTED) > $(PNR_DIR)/bad_routed/check.log 2>&1; then \
	    echo "check-routed passed a broken routed design"; exit 1; fi
	@for topic in macro keepout layers; do \
	    grep -q "^FAIL $$topic" $(PNR_DIR)/bad_routed/check.log || { echo "check-routed missed the $$topic fault"; exit 1; }; done
	@grep '^FAIL' $(PNR_DIR)/bad_routed/check.log
	@echo "check-routed rejects the broken design, as it must"

# routed picture
runs/routed.png: $(PNR_DIR)/10_final.odb scripts/picture.tcl
	DEF=$(PNR_DIR)/10_final.def PNG=$(PNR_DIR)/routed.png WIDTH=640 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture_routed.log; exit 1; }
	cp $(PNR_DIR)/routed.png $@

# the speed grade's design description against the product's: equal but for the clock periods, which are the
# product's divided by 1.1
GRADE_DESIGN = pzr_grade.json
BAD_GRADE_DESIGN = $(BUILD)/bad_grade_design

.PHONY: grade-design grade-design-fails
grade-design:
	python3 scripts/check_grade_design.py design.json $(GRADE_DESIGN)

# the check must reject a grade description with a bench run changed and one with a period off by 1 ps
grade-design-fails:
	@mkdir -p $(BAD_GRADE_DESIGN)
	sed '0,/"+test=ghost/s//"+test=ghosts/' $(GRADE_DESIGN) > $(BAD_GRADE_DESIGN)/bench.json
	sed 's/"period_ns": 7.5606/"period_ns": 7.5616/' $(GRADE_DESIGN) > $(BAD_GRADE_DESIGN)/period.json
	@for case in bench:'^FAIL bench: differs' period:'^FAIL core_clk period_ns'; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    ! cmp -s $(GRADE_DESIGN) $(BAD_GRADE_DESIGN)/$$name.json || { echo "$$name: the edit changes nothing"; exit 1; }; \
	    if python3 scripts/check_grade_design.py design.json $(BAD_GRADE_DESIGN)/$$name.json > $(BAD_GRADE_DESIGN)/$$name.log; then \
	        echo "check_grade_design.py passed the $$name case"; exit 1; fi; \
	    grep "$$expected" $(BAD_GRADE_DESIGN)/$$name.log || { cat $(BAD_GRADE_DESIGN)/$$name.log; exit 1; }; done
	@echo "check_grade_design.py rejects both altered copies, as it must"

# the testbench's own memory test checks must fail a run whose planted faults leave no fail bit, one in which both
# bank ports address one word, and a fault case with no finished run
BENCH_FAILS = $(BUILD)/bench_fails
BENCH_FAULT_CASES ?= tests/cases/
BENCH_FAULT_RUN ?= bist_faults_1

.PHONY: bench-fails bench-faults-fails bench-conflict-fails bench-done-fails
bench-fails: bench-faults-fails bench-conflict-fails bench-done-fails

bench-faults-fails:
	@mkdir -p $(BENCH_FAILS)
	@if BUILD_DIR=$(BENCH_FAILS)/unplanted CASES=$(BENCH_FAULT_CASES) PLUSARGS=+plant_faults=0 \
	        bash tb/run.sh $(BENCH_FAULT_RUN) > $(BENCH_FAILS)/unplanted.log 2>&1; then \
	    echo "the testbench passed $(BENCH_FAULT_RUN) with its faults not planted"; exit 1; fi
	@grep -m 1 'BIST_STATUS .* has fail 0 and bank bits 00, the planted faults give 1' $(BENCH_FAILS)/unplanted/*.log \
	    || { tail -n 20 $(BENCH_FAILS)/unplanted.log; exit 1; }
	@echo "the testbench fails a fault case whose faults set no fail bit, as it must"

bench-conflict-fails:
	@mkdir -p $(BENCH_FAILS)
	@if BUILD_DIR=$(BENCH_FAILS)/conflict PLUSARGS=+plant_conflict=200 bash tb/run.sh workload \
	        > $(BENCH_FAILS)/conflict.log 2>&1; then \
	    echo "the testbench passed a run with both bank ports on one word"; exit 1; fi
	@grep -m 1 'port A and port B both address word' $(BENCH_FAILS)/conflict/workload.log \
	    || { tail -n 20 $(BENCH_FAILS)/conflict.log; exit 1; }
	@echo "the testbench fails a run with both bank ports on one word, as it must"

# a case without a memory test run, given a stuck bit
bench-done-fails:
	@rm -rf $(BENCH_FAILS)/cases
	@mkdir -p $(BENCH_FAILS)/cases
	cp -r tests/cases/empty $(BENCH_FAILS)/cases/empty_faults
	printf '// a stuck bit in a case that runs no memory test\n0100000000\n' > $(BENCH_FAILS)/cases/empty_faults/faults.hex
	@if BUILD_DIR=$(BENCH_FAILS)/no_done CASES=$(BENCH_FAILS)/cases/ bash tb/run.sh empty_faults \
	        > $(BENCH_FAILS)/no_done.log 2>&1; then \
	    echo "the testbench passed a fault case with no finished run"; exit 1; fi
	@grep -m 1 'faults planted and no read of BIST_STATUS with done' $(BENCH_FAILS)/no_done/empty_faults.log \
	    || { tail -n 20 $(BENCH_FAILS)/no_done.log; exit 1; }
	@echo "the testbench fails a fault case with no finished run, as it must"

# the bench runs of design.json in the four-state simulator, which checks the rtl's assertions as Verilator does
BENCH_SIM_DIR = $(BUILD)/bench_sim
BENCH_PERIOD = 8.3167

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@python3 -c 'import json; [print(entry.split("=", 1)[1]) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' \
	    > $(BENCH_SIM_DIR)/runs.txt
	@failed=0; while read run; do \
	    $(BENCH_SIM) $(RTL_SOURCES) tb/pzr_tb.sv +test=$$run +cases=tests/cases/ +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_SIM_DIR)/$$run.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_SIM_DIR)/$$run.log)" = "BENCH PASS" ]; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$run $$verdict"; done < $(BENCH_SIM_DIR)/runs.txt; \
	[ -s $(BENCH_SIM_DIR)/runs.txt ] && [ $$failed -eq 0 ]

# each assertion of the test channel must stop a short run on a copy of the rtl that breaks its rule, in the
# four-state simulator and in the testbench runner; the sed scripts tests/cases/bad_*.sed make the copies
# The first copy holds B_MEN of banks 0 and 4 high while frozen, which no port shows. In the second a spy read alone
# enables the selection, and a core reset during a spy read then leaves it enabled while not frozen.
ASSERTION_FAILS = $(BUILD)/assertion_fails

define assertion_fails
	@rm -rf $(ASSERTION_FAILS)/$(1)
	@mkdir -p $(ASSERTION_FAILS)/$(1)/rtl
	cp $(RTL_SOURCES) $(ASSERTION_FAILS)/$(1)/rtl/
	sed -f tests/cases/bad_$(1).sed rtl/pzr_test_channel.v > $(ASSERTION_FAILS)/$(1)/rtl/pzr_test_channel.v
	@! cmp -s rtl/pzr_test_channel.v $(ASSERTION_FAILS)/$(1)/rtl/pzr_test_channel.v || { echo "$(1): the edit changes nothing"; exit 1; }
	@if $(BENCH_SIM) $(ASSERTION_FAILS)/$(1)/rtl/*.v tb/pzr_tb.sv +test=$(2) +cases=tests/cases/ +period_ns=$(BENCH_PERIOD) \
	        > $(ASSERTION_FAILS)/$(1)/sim.log 2>&1; then echo "$(1): the simulator passed the run"; exit 1; fi
	@grep -m 1 '$(3)' $(ASSERTION_FAILS)/$(1)/sim.log || { tail -n 20 $(ASSERTION_FAILS)/$(1)/sim.log; exit 1; }
	cp -r tb $(ASSERTION_FAILS)/$(1)/
	@if BUILD_DIR=$(abspath $(ASSERTION_FAILS)/$(1)/tb_build) CASES=$(abspath tests/cases)/ bash $(ASSERTION_FAILS)/$(1)/tb/run.sh $(2) \
	        > $(ASSERTION_FAILS)/$(1)/runner.log 2>&1; then echo "$(1): the testbench runner passed the run"; exit 1; fi
	@grep -h -m 1 '$(3)' $(ASSERTION_FAILS)/$(1)/tb_build/$(2).log || { tail -n 20 $(ASSERTION_FAILS)/$(1)/runner.log; exit 1; }
endef

.PHONY: assertions-fails
assertions-fails:
	$(call assertion_fails,second_bank,spy_read,B_MEN of a bank other than the addressed one is high while frozen)
	$(call assertion_fails,loose_selection,spy_reset,spy selection moved while not frozen)
	@echo "both assertions stop a run that breaks their rule, as they must"

# the two survivors of release 6.0's mutant draw that were argued unreachable, each applied by its sed script
# tests/cases/mutant_*.sed to a copy of the rtl and proved by the equivalence check to change no output of the test column from
# reset; an undecided proof is a miss
MUTANT_DIR = $(BUILD)/mutants
MUTANT_PROOFS = release_start fail_bank

.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs:
	@failed=""; for name in $(MUTANT_PROOFS); do \
	    $(MAKE) --no-print-directory $(MUTANT_DIR)/$$name/verdict || failed="$$failed $$name"; done; \
	    if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi

$(MUTANT_DIR)/%/verdict: tests/cases/mutant_%.sed $(COLUMN_RTL) $(COLUMN_TOP) $(EQUIV_DIR)/column/reference.v FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(COLUMN_RTL); do sed -f $< $$file > $(@D)/$$(basename $$file); done
	@if cmp -s rtl/pzr_axi_regs.v $(@D)/pzr_axi_regs.v && cmp -s rtl/pzr_memory_test.v $(@D)/pzr_memory_test.v; then \
	    echo "$*: the sed script changes nothing"; exit 1; fi
	$(call prove_from_reset,$(@D))

# the proof must reject a mutant of the first survivor's line that holds a START for good
# A mutant of the second survivor's line that never loads BIST_FAIL's bank field is no failing case, because its
# first difference comes after a run's first 512 writes, deeper than the check's search reaches.
mutant-proofs-fails:
	@if $(MAKE) --no-print-directory $(MUTANT_DIR)/release_never/verdict; then echo "release_never was proved"; exit 1; fi
	@grep -qx 'not equivalent' $(MUTANT_DIR)/release_never/verdict || { cat $(MUTANT_DIR)/release_never/verdict; exit 1; }
	@echo "the proof rejects a START held for good, as it must"

# A second proof of the same survivors with the open formal tools, since the equivalence check ended undecided on both.
# Each is a miter of the test column and its mutant copy (tests/equiv/pzr_column_miter.*), proved from reset by
# property-directed reachability; only PASS proves a survivor, and only FAIL with a trace passes the failing case.
SURVIVOR_DIR = $(BUILD)/survivors
SURVIVOR_WALL ?= 900
SURVIVOR_FILES = $(wildcard tests/equiv/pzr_column_miter.*)

.PHONY: survivor-proofs survivor-proofs-fails
survivor-proofs:
	@failed=""; for name in $(MUTANT_PROOFS); do \
	    $(MAKE) --no-print-directory $(SURVIVOR_DIR)/$$name/status || failed="$$failed $$name"; done; \
	    if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi

# the mutant copy's modules take the prefix mutant_ so that both columns elaborate in one design
$(SURVIVOR_DIR)/%/status: tests/cases/mutant_%.sed $(COLUMN_RTL) $(COLUMN_TOP) $(SURVIVOR_FILES) FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/reference $(@D)/mutant $(@D)/cells
	@for file in $(COLUMN_RTL) $(COLUMN_TOP); do cp $$file $(@D)/reference/; \
	    sed -f $< $$file | sed 's/\bpzr_/mutant_pzr_/g' > $(@D)/mutant/$$(basename $$file); done
	@if [ -z "$$(for file in $(COLUMN_RTL); do sed -f $< $$file | cmp -s - $$file || echo changed; done)" ]; then \
	    echo "$*: the sed script changes nothing"; exit 1; fi
	@cp tb/models/sg13g2_slgcp_1.v $(@D)/cells/
	@awk '/^module sg13g2_(and2_1|nand3_1) /,/^endmodule/' $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    > $(@D)/cells/sg13g2_cells.v
	@cp $(SURVIVOR_FILES) $(@D)/
	@cd $(@D) && timeout $(SURVIVOR_WALL) sby -f pzr_column_miter.sby > sby.log 2>&1; code=$$?; \
	    status=$$(cat pzr_column_miter/status 2>/dev/null | cut -d ' ' -f 1); \
	    if [ $$code -eq 124 ]; then status="timeout"; elif [ -z "$$status" ]; then status="error (exit $$code)"; fi; \
	    echo "$$status" > status; echo "$*: $$status"; grep -m 1 'summary: engine_0' sby.log; [ "$$status" = PASS ]

# the miter must reject a mutant of the first survivor's line that holds a START for good, with a trace
survivor-proofs-fails:
	@if $(MAKE) --no-print-directory $(SURVIVOR_DIR)/release_never/status; then echo "release_never was proved"; exit 1; fi
	@grep -qx FAIL $(SURVIVOR_DIR)/release_never/status || { cat $(SURVIVOR_DIR)/release_never/status; exit 1; }
	@test -s $(SURVIVOR_DIR)/release_never/pzr_column_miter/engine_0/trace.vcd || { echo "no counterexample trace"; exit 1; }
	@grep -m 1 'failed assertion' $(SURVIVOR_DIR)/release_never/sby.log
	@echo "the miter rejects a START held for good, as it must"

# The survivors split into one fact each on a single copy of the test column, under the miter's reset and clock
# model: the mutated expression equals the RTL's own at every edge after the reset sequence where its register takes
# it (tests/equiv/pzr_column_facts.*). A bounded run of the miter (tests/equiv/pzr_column_reset.sby) shows that the
# RTL and the mutant are in one state when the resets are released, which is all that the facts leave out. The sed
# script of each survivor must still change the RTL, so the fact stays on the mutated line. Only PASS of both proves a
# survivor, and only FAIL of the fact with a trace passes the failing case.
FACT_DIR = $(BUILD)/survivor_facts
FACT_FILES = $(wildcard tests/equiv/pzr_column_facts.*) tests/equiv/pzr_column_reset.sby

.PHONY: survivor-invariants survivor-invariants-fails
survivor-invariants:
	@failed=""; for name in $(MUTANT_PROOFS); do \
	    $(MAKE) --no-print-directory $(FACT_DIR)/$$name/status || failed="$$failed $$name"; done; \
	    if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi

$(FACT_DIR)/%/status: tests/cases/mutant_%.sed $(COLUMN_RTL) $(COLUMN_TOP) $(FACT_FILES) $(SURVIVOR_FILES) FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl $(@D)/reference $(@D)/mutant $(@D)/cells
	@for file in $(COLUMN_RTL) $(COLUMN_TOP); do cp $$file $(@D)/rtl/; cp $$file $(@D)/reference/; \
	    sed -f $< $$file | sed 's/\bpzr_/mutant_pzr_/g' > $(@D)/mutant/$$(basename $$file); done
	@if [ -z "$$(for file in $(COLUMN_RTL); do sed -f $< $$file | cmp -s - $$file || echo changed; done)" ]; then \
	    echo "$*: the sed script changes nothing"; exit 1; fi
	@cp tb/models/sg13g2_slgcp_1.v $(@D)/cells/
	@awk '/^module sg13g2_(and2_1|nand3_1) /,/^endmodule/' $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    > $(@D)/cells/sg13g2_cells.v
	@cp $(FACT_FILES) $(SURVIVOR_FILES) $(@D)/
	@cd $(@D) && timeout $(SURVIVOR_WALL) sby -f pzr_column_reset.sby > reset.log 2>&1; code=$$?; \
	    status=$$(cut -d ' ' -f 1 pzr_column_reset/status 2>/dev/null); \
	    if [ $$code -eq 124 ]; then status="timeout"; elif [ -z "$$status" ]; then status="error (exit $$code)"; fi; \
	    echo "$$status" > reset_status
	@cd $(@D) && start=$$(date +%s); timeout $(SURVIVOR_WALL) sby -f pzr_column_facts.sby $* > sby.log 2>&1; code=$$?; \
	    status=$$(cut -d ' ' -f 1 pzr_column_facts_$*/status 2>/dev/null); \
	    if [ $$code -eq 124 ]; then status="timeout"; elif [ -z "$$status" ]; then status="error (exit $$code)"; fi; \
	    echo "$$status" > status; echo "$*: fact $$status in $$(( $$(date +%s) - start )) s, state at reset release $$(cat reset_status)"; \
	    grep -E 'summary: (engine_0 \(|successful)' sby.log; [ "$$status" = PASS ] && [ "$$(cat reset_status)" = PASS ]

# the fact of a START held for good is false, and the proof must say so with a trace
survivor-invariants-fails:
	@if $(MAKE) --no-print-directory $(FACT_DIR)/release_never/status; then echo "release_never was proved"; exit 1; fi
	@grep -qx FAIL $(FACT_DIR)/release_never/status || { cat $(FACT_DIR)/release_never/status; exit 1; }
	@test -s $(FACT_DIR)/release_never/pzr_column_facts_release_never/engine_0/trace.vcd || { echo "no counterexample trace"; exit 1; }
	@grep -m 1 'failed assertion' $(FACT_DIR)/release_never/sby.log
	@echo "the fact of a START held for good fails, as it must"

# release 6.2's new survivor, seen_one of u_best_final cleared early: the fact that makes it unobservable, for every
# count of peaks, by an SMT solver on the model's sums; the failing case drops the sorted order of the peak lists
.PHONY: survivor-lemma survivor-lemma-fails
survivor-lemma:
	python3 tests/equiv/best_final_lemma.py

survivor-lemma-fails:
	@if python3 tests/equiv/best_final_lemma.py --unsorted > $(BUILD)/survivor_lemma_unsorted.log 2>&1; then \
	    echo "the fact held without the sorted order"; exit 1; fi
	@grep -q "can lie below both" $(BUILD)/survivor_lemma_unsorted.log || { tail -n 5 $(BUILD)/survivor_lemma_unsorted.log; exit 1; }
	@echo "the fact fails without the sorted order of the peak lists, as it must"

# the fault bins of search_order that no crossing can reach, among them four survivors of the mutant draw with seed 2
# (two in group 1, one in group 0, one in the core order): for every pair of peak counts, an SMT solver finds no
# sorted peak lists that meet a condition which any change of the word by the fault needs. The failing case drops
# the sorted order. Neither target runs in make check.
LEMMA_JOBS ?= 6

.PHONY: search-lemma search-lemma-fails
search-lemma:
	python3 tests/equiv/search_lemma.py --jobs $(LEMMA_JOBS)

search-lemma-fails:
	@mkdir -p $(BUILD)
	@if python3 tests/equiv/search_lemma.py --unsorted --jobs $(LEMMA_JOBS) > $(BUILD)/search_lemma_unsorted.log 2>&1; then \
	    echo "the facts held without the sorted order"; exit 1; fi
	@grep -q "bins unexplained" $(BUILD)/search_lemma_unsorted.log || { tail -n 5 $(BUILD)/search_lemma_unsorted.log; exit 1; }
	@echo "the facts fail without the sorted order of the peak lists, as they must"

# continuous integration: function, flow through placement, constraints, floorplan and equivalence
SIGNOFF_JOBS ?= 8

.PHONY: check model-test
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# the model's own tests and the project's case and bench checks, each with its failing cases
FUNCTION_CHECKS = model-test release-1.0-cases release-1.0-cases-fails release-3.0-cases release-3.0-cases-fails \
    release-5.0-cases release-5.0-cases-fails grade-design grade-design-fails bench-fails bench-sim assertions-fails \
    survivor-invariants survivor-invariants-fails

check: $(FUNCTION_CHECKS)
	signoff run signoff/pzr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/check_function
	signoff run signoff/pzr_grade.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/check_grade_function
	$(MAKE) place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/6_placed.v EQUIV_SCAN=1
	$(MAKE) check-floorplan check-floorplan-fails place-fails
	$(MAKE) check-floorplan-product
	$(MAKE) check-spares check-spares-fails SPARES_DEF=$(PNR_DIR)/6_placed.def
	signoff run signoff/pzr.toml --early $(PNR_DIR)/6_placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/check_early
	signoff run signoff/pzr_grade.toml --early $(PNR_DIR)/6_placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/check_grade_early

# whole sign-off: the layout to GDS, the project's own checks with their failing cases, the hand-off views with
# their read-back, and the sign-off command on the one GDS as the product (120.24 MHz) and as the speed grade
# (132.26 MHz), one after the other
SIGNOFF_OUT ?= $(BUILD)/signoff/pzr
SIGNOFF_GRADE_OUT ?= $(BUILD)/signoff/pzr_grade

.PHONY: signoff
signoff: gds
	$(MAKE) $(FUNCTION_CHECKS)
	$(MAKE) check-routed check-routed-fails check-floorplan check-floorplan-fails
	$(MAKE) check-spares check-spares-fails
	$(MAKE) metal-fix-rehearsal metal-fix-fails
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/10_final.v EQUIV_SCAN=1
	$(MAKE) scan-sim scan-sim-fails SCAN_STAGE=10_final
	$(MAKE) reset-sim reset-sim-fails
	$(MAKE) reset-sim RESET_SOURCES=$(PNR_DIR)/10_final.v RESET_DIR=$(BUILD)/reset_netlist
	$(MAKE) clock-report clock-report-fails finish-skew-fails track-use
	$(MAKE) clock-stages clock-stages-fails
	$(MAKE) stage-table stage-table-fails port-paths port-paths-fails channel-report bank-roots
	$(MAKE) scan-enable-report scan-enable-report-fails
	$(MAKE) handoff handoff-fails check-pins check-pins-fails compare-views-fails margin memory-test-power
	$(MAKE) spy-cells spy-cells-fails
	signoff run signoff/pzr.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)
	signoff run signoff/pzr_grade.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_GRADE_OUT)

# the trigger words of the release 1.0 cases, regenerated by the model, against those of release 1.0
# The link mask is 0 in every one of these cases, so release 2.0 must give the same words. The reference is the
# release's own cases, taken from its commit by make release-1.0-reference.
RELEASE_1.0 = c822893
RELEASE_1.0_CASES = tests/release_1.0
MODEL_CASES = $(BUILD)/cases

.PHONY: release-1.0-reference release-1.0-cases release-1.0-cases-fails
release-1.0-reference:
	rm -rf $(RELEASE_1.0_CASES)/*/
	git archive $(RELEASE_1.0) tests/cases | tar -x -C $(BUILD) --transform 's|^tests/cases|release_1.0_cases|'
	for case in $(BUILD)/release_1.0_cases/*/meta.hex; do \
	    name=$$(basename $$(dirname $$case)); mkdir -p $(RELEASE_1.0_CASES)/$$name; \
	    cp $(BUILD)/release_1.0_cases/$$name/meta.hex $(BUILD)/release_1.0_cases/$$name/trig.hex \
	        $(BUILD)/release_1.0_cases/$$name/words.hex $(RELEASE_1.0_CASES)/$$name/; done
	rm -rf $(BUILD)/release_1.0_cases

$(MODEL_CASES)/cases.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard model/*.py)))

$(MODEL_CASES)/done: $(MODEL_CASES)/cases.sha256
	rm -rf $(MODEL_CASES)/out
	python3 model/gen_cases.py --out $(MODEL_CASES)/out > $(MODEL_CASES)/gen_cases.log 2>&1 \
	    || { tail -n 20 $(MODEL_CASES)/gen_cases.log; exit 1; }
	touch $@

release-1.0-cases: $(MODEL_CASES)/done
	python3 scripts/compare_cases.py $(MODEL_CASES)/out --reference $(RELEASE_1.0_CASES)
	@for case in $(MODEL_CASES)/out/*/; do diff -r $$case tests/cases/$$(basename $$case) > /dev/null \
	    || { echo "tests/cases/$$(basename $$case) differs from the model's case"; exit 1; }; done
	@echo "every committed case equals the model's"

# the comparison must reject a copy with one trigger word changed and a copy with a file missing
BAD_CASES = $(MODEL_CASES)/bad_cases

release-1.0-cases-fails: $(MODEL_CASES)/done
	rm -rf $(BAD_CASES)
	mkdir -p $(BAD_CASES)
	cp -r $(MODEL_CASES)/out $(BAD_CASES)/changed
	sed -i '0,/^3/{/^3/{s/0$$/1/;t;s/.$$/0/}}' $(BAD_CASES)/changed/workload/trig.hex
	@! cmp -s $(MODEL_CASES)/out/workload/trig.hex $(BAD_CASES)/changed/workload/trig.hex || { echo "no trigger word to change"; exit 1; }
	@if python3 scripts/compare_cases.py $(BAD_CASES)/changed --reference $(RELEASE_1.0_CASES) > $(BAD_CASES)/changed.log 2>&1; then \
	    echo "compare_cases.py passed a changed trigger word"; exit 1; fi
	@grep -q '^FAIL workload/trig.hex: core edge' $(BAD_CASES)/changed.log || { cat $(BAD_CASES)/changed.log; exit 1; }
	cp -r $(MODEL_CASES)/out $(BAD_CASES)/missing
	rm $(BAD_CASES)/missing/delay/words.hex
	@if python3 scripts/compare_cases.py $(BAD_CASES)/missing --reference $(RELEASE_1.0_CASES) > $(BAD_CASES)/missing.log 2>&1; then \
	    echo "compare_cases.py passed a missing file"; exit 1; fi
	@grep -q '^FAIL delay/words.hex: missing' $(BAD_CASES)/missing.log || { cat $(BAD_CASES)/missing.log; exit 1; }
	@grep -h '^FAIL' $(BAD_CASES)/changed.log $(BAD_CASES)/missing.log
	@echo "compare_cases.py rejects both altered copies, as it must"

# every file of the release 3.0 cases, taken from its commit, against the regenerated cases
# The script lists each file that release 4.0 changes with its reason and fails on any other change or a missing
# file. The memory test's cases are new in release 4.0 and have nothing to be compared with.
RELEASE_3.0 = 18826ac
RELEASE_3.0_CASES = $(BUILD)/release_3.0_cases
BAD_RELEASE_CASES = $(MODEL_CASES)/bad_release_3.0

.PHONY: release-3.0-cases release-3.0-cases-fails
$(RELEASE_3.0_CASES)/done:
	rm -rf $(RELEASE_3.0_CASES)
	mkdir -p $(RELEASE_3.0_CASES)
	git archive $(RELEASE_3.0) tests/cases | tar -x -C $(RELEASE_3.0_CASES) --strip-components=2
	touch $@

release-3.0-cases: $(MODEL_CASES)/done $(RELEASE_3.0_CASES)/done
	python3 scripts/compare_release_cases.py $(MODEL_CASES)/out --reference $(RELEASE_3.0_CASES) --release 3.0

# the comparison must reject a changed locked file, a read list changed beyond the moved address, and a missing file
release-3.0-cases-fails: $(MODEL_CASES)/done $(RELEASE_3.0_CASES)/done
	rm -rf $(BAD_RELEASE_CASES)
	mkdir -p $(BAD_RELEASE_CASES)
	cp -r $(MODEL_CASES)/out $(BAD_RELEASE_CASES)/locked
	sed -i '2s/^\(..\)./\1f/' $(BAD_RELEASE_CASES)/locked/axi_protocol/axi.hex
	@! cmp -s $(MODEL_CASES)/out/axi_protocol/axi.hex $(BAD_RELEASE_CASES)/locked/axi_protocol/axi.hex || { echo "no record to change"; exit 1; }
	@if python3 scripts/compare_release_cases.py $(BAD_RELEASE_CASES)/locked --reference $(RELEASE_3.0_CASES) --release 3.0 > $(BAD_RELEASE_CASES)/locked.log 2>&1; then \
	    echo "compare_release_cases.py passed a changed locked file"; exit 1; fi
	@grep -q '^FAIL axi_protocol/axi.hex: changed' $(BAD_RELEASE_CASES)/locked.log || { cat $(BAD_RELEASE_CASES)/locked.log; exit 1; }
	cp -r $(MODEL_CASES)/out $(BAD_RELEASE_CASES)/reads
	sed -i '0,/40$$/s/..40$$/0140/' $(BAD_RELEASE_CASES)/reads/mixed/reads.hex
	@! cmp -s $(MODEL_CASES)/out/mixed/reads.hex $(BAD_RELEASE_CASES)/reads/mixed/reads.hex || { echo "no read to change"; exit 1; }
	@if python3 scripts/compare_release_cases.py $(BAD_RELEASE_CASES)/reads --reference $(RELEASE_3.0_CASES) --release 3.0 > $(BAD_RELEASE_CASES)/reads.log 2>&1; then \
	    echo "compare_release_cases.py passed a read changed beyond its address"; exit 1; fi
	@grep -q '^FAIL mixed/reads.hex: record .*a field other than the address changed' $(BAD_RELEASE_CASES)/reads.log || { cat $(BAD_RELEASE_CASES)/reads.log; exit 1; }
	cp -r $(MODEL_CASES)/out $(BAD_RELEASE_CASES)/missing
	rm $(BAD_RELEASE_CASES)/missing/sync/stim.hex
	@if python3 scripts/compare_release_cases.py $(BAD_RELEASE_CASES)/missing --reference $(RELEASE_3.0_CASES) --release 3.0 > $(BAD_RELEASE_CASES)/missing.log 2>&1; then \
	    echo "compare_release_cases.py passed a missing file"; exit 1; fi
	@grep -q '^FAIL sync/stim.hex: missing' $(BAD_RELEASE_CASES)/missing.log || { cat $(BAD_RELEASE_CASES)/missing.log; exit 1; }
	@grep -h '^FAIL' $(BAD_RELEASE_CASES)/locked.log $(BAD_RELEASE_CASES)/reads.log $(BAD_RELEASE_CASES)/missing.log
	@echo "compare_release_cases.py rejects the three altered copies, as it must"

# every file of the release 5.0 cases, taken from its commit, against the regenerated cases
# Release 6.0 maps 0x34 to SPY_CONTROL, so the accesses of four cases to 0x34 as an unmapped address move to 0x40.
# The script lists each of those files with its reason and fails on any other change or a missing file. The spy's
# cases are new in release 6.0 and have nothing to be compared with.
RELEASE_5.0 = b6d3870
RELEASE_5.0_CASES = $(BUILD)/release_5.0_cases
BAD_RELEASE_5.0_CASES = $(MODEL_CASES)/bad_release_5.0

.PHONY: release-5.0-cases release-5.0-cases-fails
$(RELEASE_5.0_CASES)/done:
	rm -rf $(RELEASE_5.0_CASES)
	mkdir -p $(RELEASE_5.0_CASES)
	git archive $(RELEASE_5.0) tests/cases | tar -x -C $(RELEASE_5.0_CASES) --strip-components=2
	touch $@

release-5.0-cases: $(MODEL_CASES)/done $(RELEASE_5.0_CASES)/done
	python3 scripts/compare_release_cases.py $(MODEL_CASES)/out --reference $(RELEASE_5.0_CASES) --release 5.0

# the comparison must reject a changed locked file, a moved read changed beyond its address, a moved write at
# another address than 0x40, and a missing file
release-5.0-cases-fails: $(MODEL_CASES)/done $(RELEASE_5.0_CASES)/done
	rm -rf $(BAD_RELEASE_5.0_CASES)
	mkdir -p $(BAD_RELEASE_5.0_CASES)
	cp -r $(MODEL_CASES)/out $(BAD_RELEASE_5.0_CASES)/locked
	sed -i '2s/^\(..\)./\1f/' $(BAD_RELEASE_5.0_CASES)/locked/bist_clean/axi.hex
	@! cmp -s $(MODEL_CASES)/out/bist_clean/axi.hex $(BAD_RELEASE_5.0_CASES)/locked/bist_clean/axi.hex || { echo "no record to change"; exit 1; }
	@if python3 scripts/compare_release_cases.py $(BAD_RELEASE_5.0_CASES)/locked --reference $(RELEASE_5.0_CASES) --release 5.0 > $(BAD_RELEASE_5.0_CASES)/locked.log 2>&1; then \
	    echo "compare_release_cases.py passed a changed locked file"; exit 1; fi
	@grep -q '^FAIL bist_clean/axi.hex: changed' $(BAD_RELEASE_5.0_CASES)/locked.log || { cat $(BAD_RELEASE_5.0_CASES)/locked.log; exit 1; }
	cp -r $(MODEL_CASES)/out $(BAD_RELEASE_5.0_CASES)/reads
	sed -i '0,/40$$/s/..40$$/0140/' $(BAD_RELEASE_5.0_CASES)/reads/bist_start/reads.hex
	@! cmp -s $(MODEL_CASES)/out/bist_start/reads.hex $(BAD_RELEASE_5.0_CASES)/reads/bist_start/reads.hex || { echo "no read to change"; exit 1; }
	@if python3 scripts/compare_release_cases.py $(BAD_RELEASE_5.0_CASES)/reads --reference $(RELEASE_5.0_CASES) --release 5.0 > $(BAD_RELEASE_5.0_CASES)/reads.log 2>&1; then \
	    echo "compare_release_cases.py passed a read changed beyond its address"; exit 1; fi
	@grep -q '^FAIL bist_start/reads.hex: record .*a field other than the address changed' $(BAD_RELEASE_5.0_CASES)/reads.log || { cat $(BAD_RELEASE_5.0_CASES)/reads.log; exit 1; }
	cp -r $(MODEL_CASES)/out $(BAD_RELEASE_5.0_CASES)/address
	sed -i 's/^\(.\{12\}\)400f00000005$$/\1440f00000005/' $(BAD_RELEASE_5.0_CASES)/address/axi_protocol/writes.hex
	@! cmp -s $(MODEL_CASES)/out/axi_protocol/writes.hex $(BAD_RELEASE_5.0_CASES)/address/axi_protocol/writes.hex || { echo "no write to move"; exit 1; }
	@if python3 scripts/compare_release_cases.py $(BAD_RELEASE_5.0_CASES)/address --reference $(RELEASE_5.0_CASES) --release 5.0 > $(BAD_RELEASE_5.0_CASES)/address.log 2>&1; then \
	    echo "compare_release_cases.py passed a write moved to 0x44"; exit 1; fi
	@grep -q '^FAIL axi_protocol/writes.hex: record .*address 0x34 became 0x44' $(BAD_RELEASE_5.0_CASES)/address.log || { cat $(BAD_RELEASE_5.0_CASES)/address.log; exit 1; }
	cp -r $(MODEL_CASES)/out $(BAD_RELEASE_5.0_CASES)/missing
	rm $(BAD_RELEASE_5.0_CASES)/missing/commit/trig.hex
	@if python3 scripts/compare_release_cases.py $(BAD_RELEASE_5.0_CASES)/missing --reference $(RELEASE_5.0_CASES) --release 5.0 > $(BAD_RELEASE_5.0_CASES)/missing.log 2>&1; then \
	    echo "compare_release_cases.py passed a missing file"; exit 1; fi
	@grep -q '^FAIL commit/trig.hex: missing' $(BAD_RELEASE_5.0_CASES)/missing.log || { cat $(BAD_RELEASE_5.0_CASES)/missing.log; exit 1; }
	@grep -h '^FAIL' $(BAD_RELEASE_5.0_CASES)/locked.log $(BAD_RELEASE_5.0_CASES)/reads.log $(BAD_RELEASE_5.0_CASES)/address.log $(BAD_RELEASE_5.0_CASES)/missing.log
	@echo "compare_release_cases.py rejects the four altered copies, as it must"

# hand-off views for the top level
# Each corner's timing view is written in a session of its own, because with both corners loaded the fast view
# takes figures of the slow one.
HANDOFF_DIR ?= $(BUILD)/handoff
VIEW_BASE = $(PNR_DIR)
SPEC_SOURCE = doc/specification.rst

HANDOFF_SDC ?= constraints/pzr_views.sdc
HANDOFF_SHIFT_SDC ?= constraints/pzr_shift.sdc
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC)
CHECK_GDS = $(PYTHON_EXE) scripts/check_gds.py

$(HANDOFF_DIR)/pzr.gds: $(PNR_DIR)/pzr.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pzr.v: $(PNR_DIR)/10_final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/10_final.v $@

$(HANDOFF_DIR)/pzr_%.lib $(HANDOFF_DIR)/pzr_%.spef: $(PNR_DIR)/10_final.odb flow/setup.tcl flow/handoff.tcl $(HANDOFF_SDC)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/pzr_$*.lib $(HANDOFF_DIR)/pzr_$*.spef; tail -n 20 $(HANDOFF_DIR)/$*.log; exit 1; }

$(HANDOFF_DIR)/pzr.lef: $(VIEW_BASE)/10_final.odb flow/setup.tcl flow/handoff_abstract.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) PNR_DIR=$(VIEW_BASE) $(PNR) flow/handoff_abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(HANDOFF_DIR)/abstract.log; exit 1; }

# constraints of each mode, written in a session of its own
# The product's functional mode, the speed grade's (pzr_grade_func.sdc) and the shift mode, which both share.
HANDOFF_MODES = func grade_func shift
MODE_SDC_func = constraints/pzr_func.sdc
MODE_SDC_grade_func = constraints/pzr_grade_func.sdc
MODE_SDC_shift = $(HANDOFF_SHIFT_SDC)

$(HANDOFF_DIR)/pzr_func.sdc: $(MODE_SDC_func)
$(HANDOFF_DIR)/pzr_grade_func.sdc: $(MODE_SDC_grade_func)
$(HANDOFF_DIR)/pzr_shift.sdc: $(MODE_SDC_shift)
$(HANDOFF_DIR)/pzr_%.sdc: $(VIEW_BASE)/10_final.odb flow/setup.tcl flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) PNR_DIR=$(VIEW_BASE) HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(MODE_SDC_$*) $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/specification.rst: $(SPEC_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

# spare cells for a later metal fix, with the clock port of every spare register
$(HANDOFF_DIR)/spares.txt: $(PNR_DIR)/10_final.odb scripts/spare_list.tcl scripts/spare_procs.tcl
	@mkdir -p $(@D)
	SPARE_DEF=$(PNR_DIR)/10_final.def SPARE_LIST=$@ openroad -no_init -threads $(PNR_THREADS) -exit scripts/spare_list.tcl \
	    > $(HANDOFF_DIR)/spares.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_DIR)/spares.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/spares.log

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,pzr.gds pzr.v pzr.lef $(HANDOFF_MODES:%=pzr_%.sdc) pzr_slow.lib pzr_fast.lib \
    pzr_slow.spef pzr_fast.spef specification.rst spares.txt)

# every view read back: the abstract against the routed design, both timing views, the netlist timed in each mode at
# each corner with its constraints and parasitics, and the GDS against the abstract
# The committed stage table is handed over as it stands, and make stage-table holds it to the routed database.
.PHONY: handoff handoff-views handoff-fails
handoff: handoff-views

handoff-views: $(HANDOFF_VIEWS)
	cp $(COMMITTED_STAGE_TABLE_product) $(HANDOFF_DIR)/stage_table.rst
	cp $(COMMITTED_STAGE_TABLE_grade) $(HANDOFF_DIR)/stage_table_grade.rst
	$(HANDOFF_ENV) openroad -no_init -threads $(PNR_THREADS) -exit flow/handoff_check.tcl > $(HANDOFF_DIR)/check.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/check.log; exit 1; }
	@grep -E '^(FAIL|supply|signal|slow|fast|pzr|spec|stage)' $(HANDOFF_DIR)/check.log
	@for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner sta -no_init -exit flow/handoff_timing.tcl \
	        > $(HANDOFF_DIR)/timing_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -E ' slack |drivers without' $(HANDOFF_DIR)/timing_$${mode}_$$corner.log; done; done
	$(CHECK_GDS) $(HANDOFF_DIR)/pzr.gds $(HANDOFF_DIR)/pzr.lef > $(HANDOFF_DIR)/gds_check.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/gds_check.log; exit 1; }
	@grep -E '^(FAIL|gds)' $(HANDOFF_DIR)/gds_check.log

# reset and scan port paths of the routed layout: setup at slow and hold at both corners, at both clocks, one corner a
# session, with the flow's SPEF scaled as sign-off scales its extraction, and the cells on each port net
PORT_PATH_RUNS = grade:$(STAGE_SDC_grade) product:$(STAGE_SDC_product)

.PHONY: port-paths port-paths-fails
port-paths: $(PNR_DIR)/10_final.odb scripts/port_paths.tcl
	@for run in $(PORT_PATH_RUNS); do for corner in slow fast; do \
	    name=$${run%%:*}; sdc=$${run#*:}; \
	    PORTS_DB=$(PNR_DIR)/10_final.def PORTS_SDC=$$sdc PORTS_CORNER=$$corner PORTS_REPORT=$(PNR_DIR)/port_paths_$${name}_$$corner.txt \
	        openroad -no_init -threads $(PNR_THREADS) -exit scripts/port_paths.tcl > $(PNR_DIR)/port_paths_$${name}_$$corner.log 2>&1 \
	        || { tail -n 20 $(PNR_DIR)/port_paths_$${name}_$$corner.log; exit 1; }; \
	    echo "$$name $$corner:"; cat $(PNR_DIR)/port_paths_$${name}_$$corner.txt; done; done

# the script must stop on constraints that leave the core reset without an input delay
port-paths-fails: $(PNR_DIR)/10_final.odb scripts/port_paths.tcl
	@mkdir -p $(PNR_DIR)/bad_port_paths
	sed '/core_rst_n/d' $(STAGE_SDC_grade) > $(PNR_DIR)/bad_port_paths/$(notdir $(STAGE_SDC_grade))
	@! cmp -s $(STAGE_SDC_grade) $(PNR_DIR)/bad_port_paths/$(notdir $(STAGE_SDC_grade)) || { echo "no core_rst_n delay to remove"; exit 1; }
	@if PORTS_DB=$(PNR_DIR)/10_final.def PORTS_SDC=$(PNR_DIR)/bad_port_paths/$(notdir $(STAGE_SDC_grade)) PORTS_CORNER=slow \
	        PORTS_REPORT=$(PNR_DIR)/bad_port_paths/report.txt openroad -no_init -threads $(PNR_THREADS) -exit scripts/port_paths.tcl \
	        > $(PNR_DIR)/bad_port_paths/run.log 2>&1; then echo "port_paths.tcl passed a reset without input delay"; exit 1; fi
	@grep -q 'core_rst_n has no constrained setup path' $(PNR_DIR)/bad_port_paths/run.log || { tail -n 20 $(PNR_DIR)/bad_port_paths/run.log; exit 1; }
	@grep -o 'core_rst_n has no constrained.*' $(PNR_DIR)/bad_port_paths/run.log
	@echo "port_paths.tcl stops on the unconstrained reset, as it must"

# margin: worst setup slack at the slow corner from the hand-off netlist and SPEF, with the SPEF's capacitance as
# handed over and scaled by 1.12, as the sign-off command's extraction scales it, in the product's and the grade's
# functional modes, and the worst path into the classifier. The cells are timed with the library that sign-off
# reads, and once more at the grade with the kit's later revision, which the layout is built against.
MARGIN_DIR = $(BUILD)/margin
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

.PHONY: margin
# the window within which axi_clk may reach its pin before or after core_clk, from the hand-off views
.PHONY: clock-window
clock-window: $(HANDOFF_DIR)/pzr.v $(HANDOFF_DIR)/pzr_fast.spef $(HANDOFF_DIR)/pzr_func.sdc scripts/clock_window.tcl
	@WINDOW_NETLIST=$(HANDOFF_DIR)/pzr.v WINDOW_SDC=$(HANDOFF_DIR)/pzr_func.sdc WINDOW_SPEF=$(HANDOFF_DIR)/pzr_fast.spef \
	    sta -no_init -exit scripts/clock_window.tcl > $(HANDOFF_DIR)/clock_window.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/clock_window.log; exit 1; }
	@grep '^clock window:' $(HANDOFF_DIR)/clock_window.log

margin: $(HANDOFF_DIR)/pzr.v $(HANDOFF_DIR)/pzr_slow.spef $(HANDOFF_DIR)/pzr_func.sdc $(HANDOFF_DIR)/pzr_grade_func.sdc \
        scripts/margin.tcl scripts/scale_spef.py
	@mkdir -p $(MARGIN_DIR)
	python3 scripts/scale_spef.py 1.12 $(HANDOFF_DIR)/pzr_slow.spef $(MARGIN_DIR)/pzr_slow_scaled.spef
	@rm -f $(MARGIN_DIR)/margin.txt
	@for mode in func grade_func; do for spef in $(HANDOFF_DIR)/pzr_slow.spef $(MARGIN_DIR)/pzr_slow_scaled.spef; do \
	    label="$$mode $$(case $$spef in *scaled*) echo scaled_1.12;; *) echo handed_over;; esac)"; \
	    MARGIN_LABEL="$$label" MARGIN_NETLIST=$(HANDOFF_DIR)/pzr.v MARGIN_SDC=$(HANDOFF_DIR)/pzr_$$mode.sdc MARGIN_SPEF=$$spef \
	        sta -no_init -exit scripts/margin.tcl > $(MARGIN_DIR)/margin.log 2>&1 || { tail -n 20 $(MARGIN_DIR)/margin.log; exit 1; }; \
	    grep ' slack ' $(MARGIN_DIR)/margin.log >> $(MARGIN_DIR)/margin.txt; done; done
	@MARGIN_LABEL="grade_func scaled_1.12 kit_cells" MARGIN_CELLS=$(KIT_CELLS) MARGIN_NETLIST=$(HANDOFF_DIR)/pzr.v \
	    MARGIN_SDC=$(HANDOFF_DIR)/pzr_grade_func.sdc MARGIN_SPEF=$(MARGIN_DIR)/pzr_slow_scaled.spef \
	    sta -no_init -exit scripts/margin.tcl > $(MARGIN_DIR)/margin.log 2>&1 || { tail -n 20 $(MARGIN_DIR)/margin.log; exit 1; }
	@grep ' slack ' $(MARGIN_DIR)/margin.log >> $(MARGIN_DIR)/margin.txt
	@test $$(grep -c ' slack ' $(MARGIN_DIR)/margin.txt) -eq 15 || { echo "margin: figures missing"; exit 1; }
	@cat $(MARGIN_DIR)/margin.txt

# power of a memory test run against traffic alone, on the routed netlist at the typical corner with the
# hand-off parasitics: a flow estimate, beside sign-off's figure for the workload
POWER_DIR = $(BUILD)/power

.PHONY: memory-test-power
memory-test-power: $(HANDOFF_DIR)/pzr.v $(HANDOFF_DIR)/pzr_slow.spef tests/power/power_tb.sv \
        scripts/memory_test_power.tcl scripts/vcd_wires.py
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/power.txt
	@for window in traffic memory_test; do for mode in func grade_func; do \
	    half=$$(case $$mode in grade_func) echo 3.78030;; *) echo 4.15835;; esac); \
	    $(POWER_SIM) $(HANDOFF_DIR)/pzr.v tests/power/power_tb.sv +vcd=$(POWER_DIR)/$$window.vcd +core_half_ns=$$half \
	        $$( [ $$window = memory_test ] && echo +memory_test ) > $(POWER_DIR)/$${window}_$${mode}_sim.log 2>&1 \
	        && grep -q '^power-sim PASS' $(POWER_DIR)/$${window}_$${mode}_sim.log \
	        || { tail -n 20 $(POWER_DIR)/$${window}_$${mode}_sim.log; exit 1; }; \
	    python3 scripts/vcd_wires.py $(POWER_DIR)/$$window.vcd $(POWER_DIR)/$${window}_wires.vcd && rm $(POWER_DIR)/$$window.vcd; \
	    POWER_LABEL="$$window $$mode" POWER_NETLIST=$(HANDOFF_DIR)/pzr.v POWER_SDC=$(HANDOFF_DIR)/pzr_$$mode.sdc \
	        POWER_SPEF=$(HANDOFF_DIR)/pzr_slow.spef POWER_VCD=$(POWER_DIR)/$${window}_wires.vcd \
	        sta -no_init -exit scripts/memory_test_power.tcl > $(POWER_DIR)/$${window}_$$mode.log 2>&1 \
	        || { tail -n 20 $(POWER_DIR)/$${window}_$$mode.log; exit 1; }; \
	    grep ' flow estimate$$' $(POWER_DIR)/$${window}_$$mode.log >> $(POWER_DIR)/power.txt; \
	    rm $(POWER_DIR)/$${window}_wires.vcd; done; done
	@cat $(POWER_DIR)/power.txt

# the GDS read-back must reject a renamed top cell, a missing and a moved pin label, a wire and a cell in the
# keep-out, and a wider outline
GDS_FAULTS = top_cell:'FAIL top cell' missing_label:'FAIL label: pin .* has no label' \
    moved_label:'FAIL label: .* outside its pin' keepout_wire:'FAIL keep-out: .* Metal3' \
    keepout_cell:'FAIL keep-out: .* Activ' outline:'FAIL outline'

handoff-fails: $(HANDOFF_DIR)/pzr.gds $(HANDOFF_DIR)/pzr.lef
	@rm -rf $(HANDOFF_DIR)/bad_gds
	$(PYTHON_EXE) tests/cases/bad_gds.py $(HANDOFF_DIR)/pzr.gds $(HANDOFF_DIR)/bad_gds > $(HANDOFF_DIR)/bad_gds.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/bad_gds.log; exit 1; }
	@for fault in $(GDS_FAULTS); do \
	    name=$${fault%%:*}; expected=$${fault#*:}; \
	    if $(CHECK_GDS) $(HANDOFF_DIR)/bad_gds/$$name.gds $(HANDOFF_DIR)/pzr.lef > $(HANDOFF_DIR)/bad_gds/$$name.log 2>&1; then \
	        echo "check_gds.py passed the $$name case"; exit 1; fi; \
	    grep -q "^$$expected" $(HANDOFF_DIR)/bad_gds/$$name.log || { echo "$$name: no line $$expected"; tail -n 10 $(HANDOFF_DIR)/bad_gds/$$name.log; exit 1; }; \
	    echo "$$name: $$(grep -m 1 "^$$expected" $(HANDOFF_DIR)/bad_gds/$$name.log)"; done
	@echo "the GDS read-back rejects every damaged copy, as it must"

# pins of the hand-off abstract against those of release 4.0, each inside its group's span of the new outline
# The list is generated from the abstract of release 4.0 and committed, and only release-4.0-pins replaces it. Its
# header gives the die of release 4.0, from which the check finds each pin's edge.
RELEASE_4.0 = 152296f
RELEASE_4.0_PINS = tests/release_4.0/pins.txt
RELEASE_4.0_LEF ?= $(BUILD)/handoff_4.0/pzr.lef
PIN_SPANS = tests/release_4.0/spans.txt
PINS_DIR ?= $(BUILD)/pins
LEF_DIE = awk '$$1 == "SIZE" { print $$2 " x " $$4; exit }'
CHECK_PINS = $(TCLSH) scripts/check_pins.tcl $(RELEASE_4.0_PINS)

.PHONY: release-4.0-pins check-pins check-pins-fails pin-table
release-4.0-pins:
	@mkdir -p $(dir $(RELEASE_4.0_PINS))
	die=$$($(LEF_DIE) $(RELEASE_4.0_LEF)); \
	$(TCLSH) scripts/pin_list.tcl $(RELEASE_4.0_LEF) $(RELEASE_4.0_PINS) \
	    "pins of the hand-off abstract of release 4.0 (commit $(RELEASE_4.0), die $$die um), generated by scripts/pin_list.tcl (make release-4.0-pins)"

check-pins: $(HANDOFF_DIR)/pzr.lef
	$(CHECK_PINS) $(HANDOFF_DIR)/pzr.lef $(PIN_SPANS)

# the check must reject core_clk moved out of its span, and two neighbours swapped in place
BAD_PINS = $(PINS_DIR)/bad

check-pins-fails: $(HANDOFF_DIR)/pzr.lef
	@mkdir -p $(BAD_PINS)
	awk '/^  PIN core_clk$$/ { pin = 1 } pin && $$1 == "RECT" { printf "        RECT  %.2f %s %.2f %s ;\n", $$2 - 100, $$3, $$4 - 100, $$5; pin = 0; next } { print }' \
	    $(HANDOFF_DIR)/pzr.lef > $(BAD_PINS)/moved.lef
	@! cmp -s $(HANDOFF_DIR)/pzr.lef $(BAD_PINS)/moved.lef || { echo "no pin core_clk to move"; exit 1; }
	@if $(CHECK_PINS) $(BAD_PINS)/moved.lef $(PIN_SPANS) > $(BAD_PINS)/moved.log 2>&1; then \
	    echo "check-pins passed a pin outside its span"; exit 1; fi
	@grep -q '^FAIL pins: core_clk at .* lies outside the span of south' $(BAD_PINS)/moved.log || { cat $(BAD_PINS)/moved.log; exit 1; }
	awk -v one=axi_clk -v two=axi_rst_n 'FNR == 1 { pass++ } $$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	    pass == 1 && $$1 == "RECT" && pin == one { first = $$0 } pass == 1 && $$1 == "RECT" && pin == two { second = $$0 } pass == 1 { next } \
	    $$1 == "RECT" && pin == one { print second; next } $$1 == "RECT" && pin == two { print first; next } { print }' \
	    $(HANDOFF_DIR)/pzr.lef $(HANDOFF_DIR)/pzr.lef > $(BAD_PINS)/swapped.lef
	@! cmp -s $(HANDOFF_DIR)/pzr.lef $(BAD_PINS)/swapped.lef || { echo "no pins axi_clk and axi_rst_n to swap"; exit 1; }
	@if $(CHECK_PINS) $(BAD_PINS)/swapped.lef $(PIN_SPANS) > $(BAD_PINS)/swapped.log 2>&1; then \
	    echo "check-pins passed two swapped pins"; exit 1; fi
	@grep -q '^FAIL pins: order along the south edge differs' $(BAD_PINS)/swapped.log || { cat $(BAD_PINS)/swapped.log; exit 1; }
	@grep -h '^FAIL' $(BAD_PINS)/moved.log $(BAD_PINS)/swapped.log
	@echo "check-pins rejects the pin outside its span and the swapped pins, as it must"

# every pin's place along its edge in release 4.0 and in this build
PIN_TABLE ?= doc/pin_table.rst

pin-table: $(HANDOFF_DIR)/pzr.lef
	@mkdir -p $(PINS_DIR)
	die=$$($(LEF_DIE) $(HANDOFF_DIR)/pzr.lef); \
	$(TCLSH) scripts/pin_list.tcl $(HANDOFF_DIR)/pzr.lef $(PINS_DIR)/pins.txt \
	    "pins of the hand-off abstract of release 5.0 ($(HANDOFF_DIR)/pzr.lef, die $$die um)"
	$(TCLSH) scripts/pin_table.tcl $(RELEASE_4.0_PINS) $(PINS_DIR)/pins.txt $(PIN_TABLE)

# spare clusters: their cells, the spares in use, the reach of the unused ones over the logic, and the unused
# flip-flops beside the configuration registers against the release's reserve (in all, and on axi_clk)
SPARES_DEF ?= $(PNR_DIR)/10_final.def
SPARES_STAGE = $(filter $(PNR_DIR)/%,$(SPARES_DEF:.def=.odb))
SPARE_RESERVE ?= 16 8
CHECK_SPARES = SPARE_RESERVE="$(SPARE_RESERVE)" openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_spares.tcl

.PHONY: check-spares check-spares-fails
check-spares: $(SPARES_STAGE)
	CHECK_DEF=$(SPARES_DEF) $(CHECK_SPARES)

# the check must reject a layout with one cluster taken out, one with an axi_clk cluster beside the AXI registers
# taken out, and one with one more axi_clk flip-flop there in use
BAD_SPARES ?= $(PNR_DIR)/bad_spares
BAD_SPARES_CASES = first:'^FAIL clusters: [0-9]* clusters, not' axi:'^FAIL registers: .* fewer than' \
    used:'^FAIL registers: .* fewer than'

check-spares-fails: $(SPARES_STAGE)
	@mkdir -p $(BAD_SPARES)/first $(BAD_SPARES)/axi $(BAD_SPARES)/used
	GOOD_DEF=$(SPARES_DEF) BAD_DEF=$(BAD_SPARES)/first/spares.def openroad -no_init -exit tests/cases/bad_spares.tcl \
	    > $(BAD_SPARES)/first/make.log 2>&1 || { tail -n 20 $(BAD_SPARES)/first/make.log; exit 1; }
	SPARE_CLOCK=axi_clk GOOD_DEF=$(SPARES_DEF) BAD_DEF=$(BAD_SPARES)/axi/spares.def openroad -no_init -exit tests/cases/bad_spares.tcl \
	    > $(BAD_SPARES)/axi/make.log 2>&1 || { tail -n 20 $(BAD_SPARES)/axi/make.log; exit 1; }
	SPARE_USE=axi_clk GOOD_DEF=$(SPARES_DEF) BAD_DEF=$(BAD_SPARES)/used/spares.def openroad -no_init -exit tests/cases/bad_spares.tcl \
	    > $(BAD_SPARES)/used/make.log 2>&1 || { tail -n 20 $(BAD_SPARES)/used/make.log; exit 1; }
	@for case in $(BAD_SPARES_CASES); do \
	    name=$${case%%:*}; expected=$${case#*:}; grep '^cluster' $(BAD_SPARES)/$$name/make.log; \
	    if CHECK_DEF=$(BAD_SPARES)/$$name/spares.def $(CHECK_SPARES) > $(BAD_SPARES)/$$name/check.log 2>&1; then \
	        echo "check-spares passed the layout of case $$name"; exit 1; fi; \
	    grep -q "$$expected" $(BAD_SPARES)/$$name/check.log || { tail -n 20 $(BAD_SPARES)/$$name/check.log; exit 1; }; \
	    grep '^FAIL' $(BAD_SPARES)/$$name/check.log | grep -v '^FAIL reach'; done
	@echo "check-spares rejects both layouts without a cluster and the one with a flip-flop more in use, as it must"

# layout picture of release 3.0 with the spares marked (that of release 2.0, runs/base2.png, comes from its commit)
runs/release_3.0.png: $(PNR_DIR)/10_final.odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $(PNR_DIR)/10_final.def 640 $(PNR_DIR)/release_3.0.png $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
	cp $(PNR_DIR)/release_3.0.png $@

# the release 5.0 layout with its spares and the buffers of the scan enable tree
runs/release_5.0.png: $(PNR_DIR)/10_final.odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $(PNR_DIR)/10_final.def 640 $(PNR_DIR)/release_5.0.png $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --mark scan_enable_ --mark-label "scan enable tree"
	cp $(PNR_DIR)/release_5.0.png $@

# the release 6.0 layout with its spares and the link spy's named cells (its registers and kit rows)
SPY_PREFIXES = u_test_x.g_spy u_test_y.g_spy u_axi_regs.g_read u_axi_regs.spy_ u_memory_test.spy_ \
    u_test_x.bist_spy u_test_y.bist_spy u_test_x.bist_read_enable u_test_y.bist_read_enable

runs/release_6.0.png: $(PNR_DIR)/10_final.odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $(PNR_DIR)/10_final.def 640 $(PNR_DIR)/release_6.0.png $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --mark $(SPY_PREFIXES) --mark-label "link spy"
	cp $(PNR_DIR)/release_6.0.png $@

# the release 6.1 and 6.2 layouts with their spares and the cells of both clock trees
CLOCK_PREFIXES = clkbuf_ clock_balance u_bank0_clock u_bank1_clock u_bank2_clock u_bank3_clock u_bank4_clock \
    u_bank5_clock u_bank6_clock u_bank7_clock core_clk_root axi_clk_root

runs/release_6.1.png: $(PNR_DIR)/10_final.odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $(PNR_DIR)/10_final.def 640 $(PNR_DIR)/release_6.1.png $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --mark $(CLOCK_PREFIXES) --mark-label "clock trees"
	cp $(PNR_DIR)/release_6.1.png $@

runs/release_6.2.png: $(PNR_DIR)/10_final.odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $(PNR_DIR)/10_final.def 640 $(PNR_DIR)/release_6.2.png $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --mark $(CLOCK_PREFIXES) --mark-label "clock trees"
	cp $(PNR_DIR)/release_6.2.png $@

# the link spy's cells by region in the routed layout: its registers and kit rows by name, and the gates that feed
# only them; the count must stop on a layout without the kit rows
SPY_CELLS = python3 scripts/spy_cells.py
SPY_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: spy-cells spy-cells-fails
spy-cells: $(PNR_DIR)/10_final.odb
	$(SPY_CELLS) $(PNR_DIR)/10_final.def $(SPY_LEFS)

spy-cells-fails: $(PNR_DIR)/10_final.odb
	@mkdir -p $(PNR_DIR)/bad_spy
	sed 's/u_spy_join/u_other_join/g' $(PNR_DIR)/10_final.def > $(PNR_DIR)/bad_spy/10_final.def
	@if $(SPY_CELLS) $(PNR_DIR)/bad_spy/10_final.def $(SPY_LEFS) > $(PNR_DIR)/bad_spy/count.log 2>&1; then \
	    echo "spy-cells counted a layout without the channels' kit rows"; exit 1; fi
	@grep '^FAIL .*no kit rows of the spy' $(PNR_DIR)/bad_spy/count.log
	@echo "spy-cells stops on a layout without the kit rows, as it must"

# the release 4.0 layout with its spares and the memory test's named cells (its flip-flops and the cells that
# keep their names)
runs/release_4.0.png: $(PNR_DIR)/10_final.odb scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $(PNR_DIR)/10_final.def 640 $(PNR_DIR)/release_4.0.png $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --mark u_memory_test. u_test_x. u_test_y.
	cp $(PNR_DIR)/release_4.0.png $@


# metal fix on a routed layout
# A metal fix reconnects spare cells in a stage of its own, which lists the nets whose pins it changed in
# <stage>.touched and destroys their wires. The route stage then routes those nets on Metal2 to Metal4 with every
# other net held, and the result is compared with the base layout, on which nothing above Metal4 may change. The
# rehearsal is such a fix that leaves the function as it is: in METAL_FIX_SPARES clusters, one input of a free spare
# gate moves to the other tie net of its cluster.
METAL_FIX_BASE ?= $(PNR_DIR)
METAL_FIX_DIR ?= $(PNR_DIR)/metal_fix
METAL_FIX_FAILS ?= $(PNR_DIR)/metal_fix_fails
METAL_FIX_SPARES ?= 4
METAL_FIX_BASE_DB = $(abspath $(METAL_FIX_BASE))/10_final.odb
METAL_FIX_BASE_DEF = $(abspath $(METAL_FIX_BASE))/10_final.def
METAL_FIX_SCRIPTS = flow/setup.tcl flow/metal_fix_rehearsal.tcl scripts/spare_procs.tcl flow/metal_fix_route.tcl \
    flow/metal_fix_route_held.tcl flow/metal_fix_route_load.tcl flow/def_splice.py scripts/layer_shapes.py tools/route_hook.tcl
METAL_FIX_ENV = METAL_FIX_BASE_DB=$(METAL_FIX_BASE_DB) METAL_FIX_BASE_DEF=$(METAL_FIX_BASE_DEF) METAL_FIX_SPARES=$(METAL_FIX_SPARES)

# one stage of a metal fix: folder, stage, script, input stage
define metal_fix_stage
	@echo "layout: $(2)"
	@start=$$(date +%s); \
	STAGE_IN=$(4) STAGE_OUT=$(2) PNR_DIR=$(1) $(METAL_FIX_ENV) $(PNR) flow/$(3) > $(1)/$(2).log 2>&1 \
	    || { rm -f $(1)/$(2).odb; tail -n 40 $(1)/$(2).log; exit 1; }; \
	echo "layout: $(2) took $$(( $$(date +%s) - start )) s"
endef

$(METAL_FIX_DIR)/2_route.odb: $(METAL_FIX_BASE)/10_final.odb $(METAL_FIX_SCRIPTS)
	rm -rf $(METAL_FIX_DIR)
	mkdir -p $(METAL_FIX_DIR)
	$(call metal_fix_stage,$(METAL_FIX_DIR),1_rehearsal,metal_fix_rehearsal.tcl,)
	$(call metal_fix_stage,$(METAL_FIX_DIR),2_route,metal_fix_route.tcl,1_rehearsal)

.PHONY: metal-fix-rehearsal metal-fix-fails
metal-fix-rehearsal: $(METAL_FIX_DIR)/2_route.odb
	@cat $(METAL_FIX_DIR)/1_rehearsal.report
	@grep -E '^route: (routing session|[0-9]+ (nets routed|router violations|wiring faults|antenna))' $(METAL_FIX_DIR)/2_route.log
	$(PYTHON_EXE) scripts/layer_shapes.py --touched $(METAL_FIX_DIR)/2_route.routed $(METAL_FIX_BASE_DEF) \
	    $(METAL_FIX_DIR)/2_route.def

# The rehearsal must stop when it is asked for more spares than it finds clusters for. The route stage must stop on a
# touched list that names a net the design does not have, and on one that leaves out a net without wires. The layer
# comparison must reject a Metal5 segment moved by one track, and a Metal3 segment moved on a net that was not routed.
METAL_FIX_FAILS_ROUTE = absent:'names no_such_net, which is not a signal net' left_out:'nets without wires are not listed'

metal-fix-fails: $(METAL_FIX_DIR)/2_route.odb
	rm -rf $(METAL_FIX_FAILS)
	@mkdir -p $(METAL_FIX_FAILS)/too_many $(METAL_FIX_FAILS)/absent $(METAL_FIX_FAILS)/left_out $(METAL_FIX_FAILS)/layers
	@if STAGE_OUT=1_rehearsal PNR_DIR=$(METAL_FIX_FAILS)/too_many $(METAL_FIX_ENV) METAL_FIX_SPARES=100 $(PNR) \
	        flow/metal_fix_rehearsal.tcl > $(METAL_FIX_FAILS)/too_many/rehearsal.log 2>&1; then \
	    echo "the rehearsal passed 100 spares"; exit 1; fi
	@grep -q 'rehearsal: 100 spares asked for' $(METAL_FIX_FAILS)/too_many/rehearsal.log \
	    || { tail -n 20 $(METAL_FIX_FAILS)/too_many/rehearsal.log; exit 1; }
	@echo "too_many: $$(grep -m 1 -o 'rehearsal: 100 spares asked for.*' $(METAL_FIX_FAILS)/too_many/rehearsal.log)"
	@for name in absent left_out; do \
	    ln -s $(abspath $(METAL_FIX_DIR))/1_rehearsal.odb $(METAL_FIX_FAILS)/$$name/1_rehearsal.odb || exit 1; done
	{ cat $(METAL_FIX_DIR)/1_rehearsal.touched; echo no_such_net; } > $(METAL_FIX_FAILS)/absent/1_rehearsal.touched
	sed 1d $(METAL_FIX_DIR)/1_rehearsal.touched > $(METAL_FIX_FAILS)/left_out/1_rehearsal.touched
	@for case in $(METAL_FIX_FAILS_ROUTE); do \
	    name=$${case%%:*}; expected=$${case#*:}; folder=$(METAL_FIX_FAILS)/$$name; \
	    if STAGE_IN=1_rehearsal STAGE_OUT=2_route PNR_DIR=$$folder $(METAL_FIX_ENV) $(PNR) flow/metal_fix_route.tcl \
	            > $$folder/route.log 2>&1; then echo "the route stage passed the $$name list"; exit 1; fi; \
	    grep -q "$$expected" $$folder/route.log || { tail -n 20 $$folder/route.log; exit 1; }; \
	    echo "$$name: $$(grep -m 1 -o "[^ ]* $$expected.*" $$folder/route.log | cut -c 1-160)"; done
	@for layer in Metal5 Metal3; do \
	    $(PYTHON_EXE) tests/cases/bad_layers.py $(METAL_FIX_DIR)/2_route.def $(METAL_FIX_DIR)/2_route.routed $$layer \
	        $(METAL_FIX_FAILS)/layers/$$layer.def || exit 1; done
	@if $(PYTHON_EXE) scripts/layer_shapes.py $(METAL_FIX_BASE_DEF) $(METAL_FIX_FAILS)/layers/Metal5.def \
	        > $(METAL_FIX_FAILS)/layers/Metal5.log 2>&1; then echo "layer_shapes.py passed a moved Metal5 segment"; exit 1; fi
	@grep '^FAIL frozen layer Metal5' $(METAL_FIX_FAILS)/layers/Metal5.log || { tail -n 20 $(METAL_FIX_FAILS)/layers/Metal5.log; exit 1; }
	@if $(PYTHON_EXE) scripts/layer_shapes.py --touched $(METAL_FIX_DIR)/2_route.routed $(METAL_FIX_BASE_DEF) \
	        $(METAL_FIX_FAILS)/layers/Metal3.def > $(METAL_FIX_FAILS)/layers/Metal3.log 2>&1; then \
	    echo "layer_shapes.py passed a changed held net"; exit 1; fi
	@grep '^FAIL .* outside the touched list' $(METAL_FIX_FAILS)/layers/Metal3.log || { tail -n 20 $(METAL_FIX_FAILS)/layers/Metal3.log; exit 1; }
	@echo "the rehearsal rejects the count, the route stage both lists and the layer comparison both changes, as they must"

# timing views and abstract of the hand-off against those of an earlier release
# VIEW_REFERENCE names the earlier release's hand-off folder (that of release 2.1 is built by make handoff in a
# worktree of commit 661dd14). Both folders are read as they stand, so run make handoff first.
# VIEW_NEW_OUTLINE=1 lets the outline and pin shapes differ, for a release with an outline of its own (release 5.0
# against 4.0), whose pins the pin check holds.
VIEW_REFERENCE ?=
VIEW_NEW_OUTLINE ?=
COMPARE_VIEWS_FAILS = $(HANDOFF_DIR)/bad_views

.PHONY: compare-views compare-views-fails
compare-views:
	@test -n "$(VIEW_REFERENCE)" || { echo "compare-views: VIEW_REFERENCE must name the earlier hand-off folder"; exit 1; }
	python3 scripts/compare_views.py $(if $(VIEW_NEW_OUTLINE),--new-outline) $(VIEW_REFERENCE) $(HANDOFF_DIR) \
	    > $(HANDOFF_DIR)/compare_views.txt \
	    || { cat $(HANDOFF_DIR)/compare_views.txt; exit 1; }
	@cat $(HANDOFF_DIR)/compare_views.txt

# The comparison must stop on a folder without its fast timing view and on a view whose arc has lost a table.
compare-views-fails:
	@rm -rf $(COMPARE_VIEWS_FAILS)
	@mkdir -p $(COMPARE_VIEWS_FAILS)/missing $(COMPARE_VIEWS_FAILS)/table
	@ln -s $(abspath $(HANDOFF_DIR)/pzr_slow.lib) $(abspath $(HANDOFF_DIR)/pzr.lef) $(COMPARE_VIEWS_FAILS)/missing/
	@ln -s $(abspath $(HANDOFF_DIR)/pzr_fast.lib) $(abspath $(HANDOFF_DIR)/pzr.lef) $(COMPARE_VIEWS_FAILS)/table/
	@sed '/pin("core_rst_n")/,/pin(/ s/rise_constraint(/rise_table(/' $(HANDOFF_DIR)/pzr_slow.lib \
	    > $(COMPARE_VIEWS_FAILS)/table/pzr_slow.lib
	@for case in missing:'pzr_fast.lib: view missing' table:'core_rst_n .* has no rise_constraint table'; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    if python3 scripts/compare_views.py $(HANDOFF_DIR) $(COMPARE_VIEWS_FAILS)/$$name \
	        > $(COMPARE_VIEWS_FAILS)/$$name.log 2>&1; then \
	        echo "compare-views passed the $$name case"; exit 1; fi; \
	    grep -E "^FAIL .*$$message" $(COMPARE_VIEWS_FAILS)/$$name.log \
	        || { echo "compare-views failed the $$name case for another reason"; cat $(COMPARE_VIEWS_FAILS)/$$name.log; exit 1; }; \
	done
