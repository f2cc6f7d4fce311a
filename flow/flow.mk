# Physical flow through placement, one script and one checkpoint per stage

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
GRADE_DIR ?= build/grade
THREADS ?= 4
LOGS := $(BUILD)/logs

OPENROAD := openroad -no_init -no_splash -exit
STAGE_ENV := FLOW_HOME=$(FLOW_HOME) GRADE_DIR=$(GRADE_DIR) OUT_DIR=$(BUILD) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON)
TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(LOGS)/times.txt

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

.PHONY: grade synth floorplan pdn scan place-global repair place check-floorplan check-floorplan-fault flow-clean

grade: $(GRADE_DIR)/grade.tcl
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place-global: $(BUILD)/5_global.odb
repair: $(BUILD)/6_repair.odb
place: $(BUILD)/placed.odb

$(GRADE_DIR)/grade.tcl: scripts/grade_setup.py
	python3 scripts/grade_setup.py --platform $(FLOW_HOME)/platforms/asap7 --out $(GRADE_DIR)

$(BUILD)/1_synth.v: flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(GRADE_DIR)/grade.tcl
	mkdir -p $(LOGS)
	$(STAGE_ENV) CLOCK_PS=1250 EXTRA_DONT_USE= $(call TIMED,synth) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	grep -A3 "Number of cells\|cells$$" $(BUILD)/synth_stat.txt | head -4

FLOW_TCL := flow/common.tcl flow/settings.tcl constraints/func.sdc constraints/common.tcl

# $(1): stage, $(2): script, $(3): log
define openroad_stage
	mkdir -p $(LOGS)
	$(STAGE_ENV) $(call TIMED,$(1)) $(OPENROAD) $(2) > $(LOGS)/$(3).log 2>&1 || (tail -30 $(LOGS)/$(3).log; exit 1)
endef

$(BUILD)/2_floorplan.odb: flow/floorplan.tcl $(BUILD)/1_synth.v $(FLOW_TCL)
	$(call openroad_stage,floorplan,flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: flow/pdn.tcl $(BUILD)/2_floorplan.odb
	$(call openroad_stage,pdn,flow/pdn.tcl,3_pdn)

$(BUILD)/4_scan.odb: flow/scan.tcl $(BUILD)/3_pdn.odb
	$(call openroad_stage,scan,flow/scan.tcl,4_scan)

$(BUILD)/5_global.odb: flow/global_place.tcl $(BUILD)/4_scan.odb
	$(call openroad_stage,global_place,flow/global_place.tcl,5_global)

$(BUILD)/6_repair.odb: flow/repair.tcl $(BUILD)/5_global.odb
	$(call openroad_stage,repair,flow/repair.tcl,6_repair)

$(BUILD)/placed.odb: flow/detail_place.tcl $(BUILD)/6_repair.odb
	$(call openroad_stage,detail_place,flow/detail_place.tcl,7_placed)

# floorplan and scan targets on the placed design
CHECK_ODB ?= $(BUILD)/placed.odb

check-floorplan: $(CHECK_ODB)
	$(STAGE_ENV) ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one scheduler pin moved to the south edge.
check-floorplan-fault: $(CHECK_ODB)
	mkdir -p $(BUILD)/faults
	$(STAGE_ENV) ODB=$(CHECK_ODB) FAULT_ODB=$(BUILD)/faults/moved_pin.odb $(OPENROAD) tests/faults/move_pin.tcl
	if $(STAGE_ENV) ODB=$(BUILD)/faults/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/faults/moved_pin.log 2>&1; then \
	  echo "check_floorplan passed a moved pin"; exit 1; \
	fi
	grep "FLOORPLAN FAIL" $(BUILD)/faults/moved_pin.log

flow-clean:
	rm -rf $(BUILD)
