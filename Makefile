# Autoharp-SBC build

include tools/tools.mk

PYTHON ?= python3
OQ_DEPTH ?= 52
SCAN_MEM_CHAINS ?= 1
PLACE_DENSITY ?= 0.55
DESIGN_FILE ?= design.json
BUILD ?= build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
NETLIST := $(SYNTH_DIR)/autoharp_sbc.v
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

export FLOW_DIR THREADS SCAN_MEM_CHAINS PLACE_DENSITY NETLIST

# Run one layout step with its log
define layout_step
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(1)"
	@$(LAYOUT) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

.PHONY: all tech synth floorplan scan pdn power-sources place picture check-floorplan early FORCE
all: place picture check-floorplan

# Technology set-up from the installed kit
tech: $(TECH_DIR)/kit.tcl
$(STAMPS)/tech: FORCE
	@$(PYTHON) flow/stamp.py $@ flow/tech_setup.py =$(PDK_ROOT) =$(FLOW_HOME)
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
	@grep -E "FLOW-040|synth:" $(SYNTH_DIR)/synth.log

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
	  constraints/func.sdc =PLACE_DENSITY=$(PLACE_DENSITY) =SCAN_MEM_CHAINS=$(SCAN_MEM_CHAINS)
$(FLOW_DIR)/4_place.odb: $(STAMPS)/place
	$(call layout_step,flow/place.tcl,$(FLOW_DIR)/4_place.log)
	@grep -E "scan_stitch:|timing:" $(FLOW_DIR)/4_place.log
$(STAMPS)/place_shift: FORCE | $(FLOW_DIR)/4_place.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/4_place.odb flow/report_placed.tcl flow/timing_report.tcl constraints/shift.sdc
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
