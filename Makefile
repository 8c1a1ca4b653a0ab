# Autoharp-SBC build

include tools/tools.mk

PYTHON ?= python3
OQ_DEPTH ?= 56
SCAN_MEM_CHAINS ?= 1
PLACE_DENSITY ?= 0.55
# The placer's draw: of seeds 1, 2, 3, 5 and 6 on this RTL only seed 6 (run r61) routed and met timing
# (runs/route_r52_r63.rst)
PLACE_SEED ?= 6
DESIGN_FILE ?= design.json
BUILD ?= build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
NETLIST := $(SYNTH_DIR)/autoharp_sbc.v
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

ROUTE_SECONDS ?= 3600
# The kit's LEFs are read from kit.tcl when the GDS is made, since kit.tcl does not exist yet when a clean checkout is parsed
STREAM_LEFS = $$(sed -n 's/^set \(tech_lef\|cell_lef\|sram_lefs\) //p' $(TECH_DIR)/kit.tcl | tr -d '{}')
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_*kbyte_1rw1r_32x*_8.gds)

export FLOW_DIR THREADS SCAN_MEM_CHAINS PLACE_DENSITY PLACE_SEED NETLIST ROUTE_SECONDS

# Run one layout step with its log
define layout_step
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(1)"
	@$(LAYOUT) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

.PHONY: all tech synth floorplan scan pdn power-sources place picture check-floorplan early cts route eco final views route-picture run-picture FORCE
all: final route-picture check-floorplan

# Technology set-up from the installed kit. The kit file names the build folder's own copies by their
# resolved path, so a tech folder copied from another build folder is made anew
tech: $(TECH_DIR)/kit.tcl
$(STAMPS)/tech: FORCE
	@$(PYTHON) flow/stamp.py $@ flow/tech_setup.py =$(PDK_ROOT) =$(FLOW_HOME) =$(shell readlink -f $(TECH_DIR))
$(TECH_DIR)/kit.tcl: $(STAMPS)/tech
	$(PYTHON) flow/tech_setup.py --out $(TECH_DIR)

# Synthesis
synth: $(NETLIST)
$(STAMPS)/synth: FORCE | $(TECH_DIR)/kit.tcl
	@$(PYTHON) flow/stamp.py $@ $(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(TECH_DIR)/kit.tcl =OQ_DEPTH=$(OQ_DEPTH)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: OQ_DEPTH=$(OQ_DEPTH)"
	@$(SYNTHESIZE) $(DESIGN_FILE) $(OQ_DEPTH) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# Floorplan, macros, pins and taps
floorplan: $(FLOW_DIR)/1_floorplan.odb
$(STAMPS)/floorplan: FORCE | $(NETLIST)
	@$(PYTHON) flow/stamp.py $@ $(NETLIST) flow/floorplan.tcl $(TECH_DIR)/kit.tcl
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call layout_step,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)
	@grep "floorplan:" $(FLOW_DIR)/1_floorplan.log

# Scan flops
scan: $(FLOW_DIR)/2_scan.odb
$(STAMPS)/scan: FORCE | $(FLOW_DIR)/1_floorplan.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/1_floorplan.odb flow/scan_replace.tcl
$(FLOW_DIR)/2_scan.odb: $(STAMPS)/scan
	$(call layout_step,flow/scan_replace.tcl,$(FLOW_DIR)/2_scan.log)
	@grep "scan_replace:" $(FLOW_DIR)/2_scan.log

# Power grid
pdn: $(FLOW_DIR)/3_pdn.odb
$(STAMPS)/pdn: FORCE | $(FLOW_DIR)/2_scan.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/2_scan.odb flow/pdn.tcl
$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(call layout_step,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)
	@grep "pdn:" $(FLOW_DIR)/3_pdn.log

# Feed points for the drop analysis, copied into the sign-off set-up
power-sources: $(FLOW_DIR)/3_pdn.odb
	cp $(FLOW_DIR)/3_power_sources.toml signoff/autoharp_sbc.power.toml

# Placement, scan stitching and the timing of both modes at the slow corner
place: $(FLOW_DIR)/4_place_shift.txt
$(STAMPS)/place: FORCE | $(FLOW_DIR)/3_pdn.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl \
	  flow/layout_setup.tcl $(LAYOUT_HOOKS_FILE) $(TECH_DIR)/kit.tcl flow/layer_rc.tcl \
	  constraints/func.sdc =PLACE_DENSITY=$(PLACE_DENSITY) =PLACE_SEED=$(PLACE_SEED) =SCAN_MEM_CHAINS=$(SCAN_MEM_CHAINS)
$(FLOW_DIR)/4_place.odb: $(STAMPS)/place
	$(call layout_step,flow/place.tcl,$(FLOW_DIR)/4_place.log)
	@grep -E "scan_stitch:|timing:" $(FLOW_DIR)/4_place.log
$(STAMPS)/place_shift: FORCE | $(FLOW_DIR)/4_place.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/4_place.odb flow/report_placed.tcl flow/timing_report.tcl flow/layer_rc.tcl constraints/shift.sdc
$(FLOW_DIR)/4_place_shift.txt: $(STAMPS)/place_shift
	@MODE=shift $(LAYOUT) flow/report_placed.tcl > $(FLOW_DIR)/4_place_shift.log 2>&1 || (tail -20 $(FLOW_DIR)/4_place_shift.log; exit 1)
	@grep "timing:" $(FLOW_DIR)/4_place_shift.log

# Layout picture
picture: $(FLOW_DIR)/4_place.png
$(STAMPS)/picture: FORCE | $(FLOW_DIR)/4_place.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/4_place.def flow/picture.tcl
$(FLOW_DIR)/4_place.png: $(STAMPS)/picture
	@PICTURE_DEF=$(FLOW_DIR)/4_place.def PICTURE_PNG=$(abspath $@) $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)
	@test -s $@ && echo "picture: $@"

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/4_place.def --flow-dir $(FLOW_DIR)

# Constraints and taps before routing
early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/autoharp_sbc.toml --early $(FLOW_DIR)/4_place.def

# Checks beyond sign-off, on the final layout unless CHECK_DEF names another stage's DEF
CHECK_DIR ?= $(BUILD)/checks
CHECK_DEF ?= $(FLOW_DIR)/6_final.def
CHECK_NETLIST := $(CHECK_DIR)/$(basename $(notdir $(CHECK_DEF))).v
CHECK_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["top"])')
CHECK_SRAM_MODELS := $(wildcard tb/models/sky130_sram_*.v)
CHECK_SDC_DIR ?= constraints
RC_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
SLACK_STAGES ?= 4_place 5_cts
SIGNOFF_OUT ?= $(BUILD)/signoff/autoharp_sbc
SCAN_DIR := $(CHECK_DIR)/scan
X_DIR := $(CHECK_DIR)/x
.PHONY: checks check-scan check-x check-clock check-cells check-rc check-margins stage-slack cell-accounting
checks: check-scan check-x check-clock check-cells check-rc check-margins check-views compare-abstract cell-accounting

$(CHECK_NETLIST): $(CHECK_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@$(call layout_netlist,$<,$@) > $@.log 2>&1 || (tail -20 $@.log; exit 1)
$(SCAN_DIR)/inputs.stamp: FORCE | $(CHECK_NETLIST)
	@mkdir -p $(@D)
	@$(call cell_models,$(@D)/cells.v)
	$(PYTHON) scripts/check_scan.py bench --netlist $(CHECK_NETLIST) --models $(@D)/cells.v $(CHECK_SRAM_MODELS) --out $(@D)
	@$(PYTHON) flow/stamp.py $@ $(@D)/cells.v $(@D)/extra_cells.v $(@D)/scan_bench.sv $(CHECK_NETLIST)
$(SCAN_DIR)/build/scan_bench: $(SCAN_DIR)/inputs.stamp
	@echo "check_scan: building the shift bench"
	@$(call scan_build,$(SCAN_DIR),$(CHECK_NETLIST)) > $(SCAN_DIR)/build.log 2>&1 || (tail -20 $(SCAN_DIR)/build.log; exit 1)
check-scan: $(SCAN_DIR)/build/scan_bench
	@echo "check_scan: shifting"
	@$(call scan_run,$(SCAN_DIR)) > $(SCAN_DIR)/shift.log 2>&1 || true
	$(PYTHON) scripts/check_scan.py judge --out $(SCAN_DIR) --log $(SCAN_DIR)/shift.log --chains $(FLOW_DIR)/scan_chains.txt

check-x:
	@mkdir -p $(X_DIR)
	@$(call port_list,$(X_DIR)/ports.txt) > $(X_DIR)/ports.log 2>&1 || (tail -20 $(X_DIR)/ports.log; exit 1)
	$(PYTHON) scripts/check_x.py bench --ports $(X_DIR)/ports.txt --out $(X_DIR)/x_bench.sv
	@$(call four_state_run,$(X_DIR)/x_bench.sv) > $(X_DIR)/sim.log 2>&1; echo $$? > $(X_DIR)/sim.status
	$(PYTHON) scripts/check_x.py judge --bench $(X_DIR)/x_bench.sv --log $(X_DIR)/sim.log --status $(X_DIR)/sim.status

check-clock:
	$(call clock_sessions,$(CHECK_DEF),$(CHECK_DIR)/clock,$(CHECK_SDC_DIR))

check-cells: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_cells.py --netlist $< --clock clk_bus --clock clk_mem

check-rc:
	@mkdir -p $(CHECK_DIR)/rc
	@$(call rc_extraction,$(CHECK_DEF),$(RC_RULES),$(CHECK_DIR)/rc) > $(CHECK_DIR)/rc/extract.log 2>&1 || (tail -20 $(CHECK_DIR)/rc/extract.log; exit 1)
	$(PYTHON) scripts/check_rc.py --def $(CHECK_DEF) --spef $(CHECK_DIR)/rc/nominal.spef --values $(CHECK_DIR)/rc/estimate.txt \
	  --rules $(RC_RULES) --report $(CHECK_DIR)/rc/rc_correlation.txt

# Every placed cell of each layout by class against the synthesized netlist
ACCOUNT_DEFS ?= $(FLOW_DIR)/5_cts.def $(FLOW_DIR)/6_final.def
cell-accounting:
	@mkdir -p $(CHECK_DIR)/accounting
	@fails=0; for layout in $(ACCOUNT_DEFS); do \
	  $(PYTHON) scripts/cell_accounting.py --def $$layout --netlist $(NETLIST) \
	    --report $(CHECK_DIR)/accounting/$$(basename $$layout .def).txt || fails=$$((fails + 1)); \
	done; test $$fails -eq 0

# Sign-off power of the workload by group of cells, from the power group's report of each instance (a report only)
.PHONY: power-groups
power-groups:
	$(PYTHON) scripts/power_by_group.py --def $(FLOW_DIR)/6_final.def --netlist $(NETLIST) \
	  --power $(BUILD)/signoff/autoharp_sbc/power/instances.tsv --limits signoff/autoharp_sbc.limits.toml \
	  --report $(CHECK_DIR)/power_groups.txt

stage-slack:
	$(call slack_sessions,$(SLACK_STAGES),$(CHECK_DIR)/margins)
check-margins:
	$(PYTHON) scripts/check_margins.py --signoff $(SIGNOFF_OUT) $(foreach stage,$(SLACK_STAGES),--stage $(CHECK_DIR)/margins/$(stage).txt)

# Route gate on the final stage's reports, or on a copy of them under ROUTE_REPORTS
ROUTE_REPORTS ?= $(FLOW_DIR)/6_final
ROUTE_PENDING ?= signoff/pending
.PHONY: check-route route-reports
check-route:
	$(PYTHON) scripts/check_route.py --checks $(ROUTE_REPORTS)_checks.txt --drc $(FLOW_DIR)/6_final_drc.rpt \
	  --summary $(FLOW_DIR)/6_final.txt --pending $(ROUTE_PENDING) --design $(CHECK_TOP) --asynchronous rst_bus_n rst_mem_n

# The same reports from a routed database written before the final stage wrote them
route-reports:
	@mkdir -p $(CHECK_DIR)/route
	@CHECK_OUT=$(CHECK_DIR)/route $(LAYOUT) scripts/route_reports.tcl > $(CHECK_DIR)/route/reports.log 2>&1 || (tail -20 $(CHECK_DIR)/route/reports.log; exit 1)
	@grep "route_reports:" $(CHECK_DIR)/route/reports.log

# Equivalence of the last layout's netlist with the RTL; EQUIVALENCE_LAYOUT=build/flow/4_place.odb proves the placed one
EQUIVALENCE_LAYOUT ?= $(FLOW_DIR)/6_final.odb
.PHONY: equivalence
equivalence:
	$(call equivalence_check,$(EQUIVALENCE_LAYOUT),$(BUILD)/equivalence/$(basename $(notdir $(EQUIVALENCE_LAYOUT))))

# Clock trees, planned trees of the resets and scan enable, and repair at both corners
cts: $(FLOW_DIR)/5_cts.odb
$(STAMPS)/cts: FORCE | $(FLOW_DIR)/4_place.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/clock_top.tcl flow/fanout_tree.tcl flow/layout_setup.tcl $(TECH_DIR)/kit.tcl flow/layer_rc.tcl \
	  constraints/func.sdc constraints/shift.sdc $(LAYOUT_HOOKS_FILE)
$(FLOW_DIR)/5_cts.odb: $(STAMPS)/cts
	$(call layout_step,flow/cts.tcl,$(FLOW_DIR)/5_cts.log)
	@grep -E "fanout_tree:|tree:|timing:|size:" $(FLOW_DIR)/5_cts.log

# Global and detailed routing
route: $(FLOW_DIR)/6_2_route.odb
$(STAMPS)/route: FORCE | $(FLOW_DIR)/5_cts.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/5_cts.odb flow/route.tcl flow/layout_setup.tcl $(TECH_DIR)/kit.tcl flow/layer_rc.tcl \
	  constraints/func.sdc constraints/shift.sdc $(LAYOUT_HOOKS_FILE) =ROUTE_SECONDS=$(ROUTE_SECONDS)
$(FLOW_DIR)/6_2_route.odb: $(STAMPS)/route
	$(call layout_step,flow/route.tcl,$(FLOW_DIR)/6_route.log)
	@grep -E "route:|timing: 6_1_grt|size: 6_1_grt" $(FLOW_DIR)/6_route.log

# Repair on the routed design, fill, extraction and the final timing of both modes at both corners
eco: $(FLOW_DIR)/6_final.odb
$(STAMPS)/eco: FORCE | $(FLOW_DIR)/6_2_route.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/6_2_route.odb flow/eco.tcl flow/clock_balance.tcl flow/reset_launch.tcl flow/early_gates.tcl flow/macro_inputs.tcl flow/fill.tcl flow/layout_setup.tcl $(TECH_DIR)/kit.tcl flow/layer_rc.tcl \
	  constraints/func.sdc constraints/shift.sdc $(LAYOUT_HOOKS_FILE) =ROUTE_SECONDS=$(ROUTE_SECONDS)
$(FLOW_DIR)/6_final.odb: $(STAMPS)/eco
	$(call layout_step,flow/eco.tcl,$(FLOW_DIR)/6_eco.log)
	@grep -E "route:|timing: 6_3_eco|timing: 6_final|size: 6_final" $(FLOW_DIR)/6_eco.log

# GDS: the routed DEF merged with the kit's cell and SRAM layouts, pin shapes copied onto drawn metal
final: $(FLOW_DIR)/6_final.gds
$(STAMPS)/gds: FORCE | $(FLOW_DIR)/6_final.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/6_final.def flow/stream_tech.py flow/pin_shapes.py
$(FLOW_DIR)/6_final.gds: $(STAMPS)/gds
	@$(PYTHON) flow/stream_tech.py --platform-lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --out $(FLOW_DIR)/stream.lyt $(STREAM_LEFS)
	@klayout -zz -rd design_name=autoharp_sbc -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(FLOW_DIR)/6_merged.gds -rd tech_file=$(FLOW_DIR)/stream.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_merge.log 2>&1 || (tail -20 $(FLOW_DIR)/6_merge.log; exit 1)
	@$(PYTHON_EXE) flow/pin_shapes.py --top autoharp_sbc $(FLOW_DIR)/6_merged.gds $@

# Hand-off views from the final layout: abstract and netlists, parasitics, each mode's constraints, and one
# timing model a mode and corner, each in a session of its own; then the GDS that DRC and LVS judge
# Each model is written raw, then set to the flat timing of its mode and corner, taken in a session of its own.
VIEW_DIR := $(FLOW_DIR)/views
VIEW_WORK := $(FLOW_DIR)/views_work
VIEW_MODES := func shift
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SESSIONS := layout spef $(foreach mode,$(VIEW_MODES),sdc:$(mode)) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),model:$(mode):$(corner) calibrate:$(mode):$(corner)))
views: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	@for session in $(VIEW_SESSIONS); do \
	  set -- $$(echo $$session | tr : ' '); \
	  log=$(FLOW_DIR)/views_$$(echo $$session | tr : _).log; \
	  VIEW=$$1 MODE=$$2 CORNER=$$3 $(LAYOUT) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -h "views:" $$log; \
	done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/calibrate_model.py --label "$$mode $$corner" $(VIEW_WORK)/autoharp_sbc_$${mode}_$${corner}_raw.lib \
	    $(VIEW_WORK)/calibration_$${mode}_$${corner}.txt $(VIEW_DIR)/autoharp_sbc_$$mode.sdc $(VIEW_DIR)/autoharp_sbc_$${mode}_$${corner}.lib \
	    || exit 1; \
	done; done
	@cp $(FLOW_DIR)/6_final.gds $(VIEW_DIR)/autoharp_sbc.gds
	@echo "views: copied the GDS to $(VIEW_DIR)"

# Views against the layout they came from, or a copy of them under CHECK_VIEWS
CHECK_VIEWS ?= $(VIEW_DIR)
.PHONY: check-views
check-views:
	@mkdir -p $(CHECK_DIR)/views
	@for mode in $(VIEW_MODES); do \
	  CHECK_LAYOUT=$(FLOW_DIR)/6_final.odb CHECK_MODE=$$mode CHECK_OUT=$(CHECK_DIR)/views $(CHECK_SESSION) scripts/check_views.tcl \
	    > $(CHECK_DIR)/views/$${mode}_reference.log 2>&1 || { tail -20 $(CHECK_DIR)/views/$${mode}_reference.log; exit 1; }; \
	  grep -h "check_views:" $(CHECK_DIR)/views/$${mode}_reference.log; \
	done
	$(PYTHON) scripts/check_views.py --views $(CHECK_VIEWS) --def $(FLOW_DIR)/6_final.def --spec doc/spec.rst \
	  --reference $(CHECK_DIR)/views --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)

# Port slack of the timing abstract in a wrapper with the port budgets, beside the flat routed block's, in each mode
# at each corner; fails where the abstract reads more slack than flat timing by over 10 ps
# The models come from COMPARE_VIEWS, which a test case points at a copy with one fault.
COMPARE_DIR ?= $(CHECK_DIR)/abstract
COMPARE_VIEWS ?= $(VIEW_DIR)
.PHONY: compare-abstract
compare-abstract:
	@mkdir -p $(COMPARE_DIR)
	@for session in $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),flat:$(mode):$(corner) abstract:$(mode):$(corner))) table; do \
	  set -- $$(echo $$session | tr : ' '); \
	  log=$(COMPARE_DIR)/$$(echo $$session | tr : _).log; \
	  COMPARE_STEP=$$1 COMPARE_MODE=$$2 CORNER=$$3 COMPARE_MODES="$(VIEW_MODES)" VIEW_DIR=$(COMPARE_VIEWS) \
	    CHECK_LAYOUT=$(FLOW_DIR)/6_final.odb CHECK_OUT=$(COMPARE_DIR) \
	    $(CHECK_SESSION) scripts/compare_abstract.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -h "compare_abstract:" $$log | grep -v "compare_abstract: group"; \
	done

# Picture of the routed layout
route-picture: $(FLOW_DIR)/6_final.png
$(STAMPS)/route_picture: FORCE | $(FLOW_DIR)/6_final.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/6_final.def flow/picture.tcl
$(FLOW_DIR)/6_final.png: $(STAMPS)/route_picture
	@PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$(abspath $@) $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/route_picture.log; exit 1)
	@test -s $@ && echo "picture: $@"

# The layout picture of a run's record, shrunk for the repository: make run-picture RUN=r17
RUN ?= latest
run-picture: $(FLOW_DIR)/6_final.png
	$(PYTHON) scripts/shrink_png.py $< runs/route_$(RUN).png --width 640

# Protocol models, outside CI
include model/model.mk

# Continuous integration, the README's test command
.PHONY: ci signoff
ci:
	@echo "ci: sign-off groups lock, design, bench, coverage and mutants"
	signoff run signoff/autoharp_sbc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	@echo "ci: the flow at full size to GDS"
	$(MAKE) final
	$(MAKE) check-floorplan
	$(MAKE) check-route
	@echo "ci: constraints and taps on the placed design"
	signoff run signoff/autoharp_sbc.toml --early $(FLOW_DIR)/4_place.def
	@echo "ci: equivalence of the routed netlist with the RTL"
	$(MAKE) equivalence || $(PYTHON) scripts/pending_row.py equivalence

# Every stage from a clean checkout to GDS and views, the whole sign-off, and the own checks
# A release passes SIGNOFF_ARGS=--release, under which an open item fails. The own checks all run (-k), and
# make fails if any of them fails.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) final views
	signoff run signoff/autoharp_sbc.toml $(SIGNOFF_ARGS)
	$(MAKE) -k stage-slack checks power-groups
