# Physical flow through placement, one script and one checkpoint per stage

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
GRADE_DIR ?= build/grade
THREADS ?= 4
LOGS := $(BUILD)/logs

OPENROAD := openroad -no_init -no_splash -exit
STAGE_ENV := FLOW_HOME=$(FLOW_HOME) GRADE_DIR=$(GRADE_DIR) OUT_DIR=$(BUILD) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON)
TIMED = /usr/bin/time -f "$(1) %e s" -a -o $(abspath $(LOGS))/times.txt

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

.PHONY: grade synth floorplan pdn scan place-global repair place cts groute route eco-fix vt-swap eco-hold eco-slew eco-setup final gds views route-more check-floorplan check-floorplan-fault vt-swap-fault eco-hold-fault eco-slew-fault spef-merge-fault flow-clean

grade: $(GRADE_DIR)/grade.tcl
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place-global: $(BUILD)/5_global.odb
repair: $(BUILD)/6_repair.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
route: $(BUILD)/9_route.odb
eco-fix: $(BUILD)/9_fix2.odb
vt-swap: $(BUILD)/9_eco.odb
eco-hold: $(BUILD)/9_hold.odb
eco-slew: $(BUILD)/9_slew3.odb
eco-setup: $(BUILD)/9_setup.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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

$(BUILD)/7_cts.odb: flow/cts.tcl $(BUILD)/placed.odb
	$(call openroad_stage,cts,flow/cts.tcl,7_cts)

$(BUILD)/8_groute.odb: flow/global_route.tcl $(BUILD)/7_cts.odb
	$(call openroad_stage,global_route,flow/global_route.tcl,8_groute)

$(BUILD)/9_route.odb: flow/detail_route.tcl $(BUILD)/8_groute.odb
	$(call openroad_stage,detail_route,flow/detail_route.tcl,9_route)

$(BUILD)/9_route.spef: export EXTRACT_STAGE = 9_route
$(BUILD)/9_route.spef: flow/eco_extract.tcl $(BUILD)/9_route.odb
	$(call openroad_stage,eco_extract,flow/eco_extract.tcl,9_route_extract)

# The ECO's first pass. A prerequisite takes the target-specific variables
# of the target that it is built for, so each pass names its own.
$(BUILD)/9_fix.odb: export ECO_FROM = 9_route
$(BUILD)/9_fix.odb: export ECO_TO = 9_fix
$(BUILD)/9_fix.odb: export ECO_PREFIX = eco
$(BUILD)/9_fix.odb: flow/eco_fix.tcl flow/spef_merge.py $(BUILD)/9_route.odb $(BUILD)/9_route.spef
	$(call openroad_stage,eco_fix,flow/eco_fix.tcl,9_fix)

$(BUILD)/9_fix.spef: export EXTRACT_STAGE = 9_fix
$(BUILD)/9_fix.spef: flow/eco_extract.tcl $(BUILD)/9_fix.odb
	$(call openroad_stage,eco_fix_extract,flow/eco_extract.tcl,9_fix_extract)

# The ECO's second pass, on the first pass's result and its extraction
$(BUILD)/9_fix2.odb: export ECO_FROM = 9_fix
$(BUILD)/9_fix2.odb: export ECO_TO = 9_fix2
$(BUILD)/9_fix2.odb: export ECO_PREFIX = eco2
$(BUILD)/9_fix2.odb: flow/eco_fix.tcl flow/spef_merge.py $(BUILD)/9_fix.odb $(BUILD)/9_fix.spef
	$(call openroad_stage,eco_fix2,flow/eco_fix.tcl,9_fix2)

$(BUILD)/9_fix2.spef: export EXTRACT_STAGE = 9_fix2
$(BUILD)/9_fix2.spef: flow/eco_extract.tcl $(BUILD)/9_fix2.odb
	$(call openroad_stage,eco_fix2_extract,flow/eco_extract.tcl,9_fix2_extract)

$(BUILD)/9_eco.odb: flow/eco_vt.tcl $(BUILD)/9_fix2.odb $(BUILD)/9_fix2.spef
	$(call openroad_stage,eco_vt,flow/eco_vt.tcl,9_eco)

$(BUILD)/9_hold.odb: flow/eco_hold.tcl $(BUILD)/9_eco.odb $(BUILD)/9_fix2.spef
	$(call openroad_stage,eco_hold,flow/eco_hold.tcl,9_hold)

$(BUILD)/9_hold.spef: export EXTRACT_STAGE = 9_hold
$(BUILD)/9_hold.spef: flow/eco_extract.tcl $(BUILD)/9_hold.odb
	$(call openroad_stage,eco_hold_extract,flow/eco_extract.tcl,9_hold_extract)

$(BUILD)/9_slew.odb: export SLEW_FROM = 9_hold
$(BUILD)/9_slew.odb: export SLEW_TO = 9_slew
$(BUILD)/9_slew.odb: export SLEW_PREFIX = eco_slew
$(BUILD)/9_slew.odb: flow/eco_slew.tcl $(BUILD)/9_hold.odb $(BUILD)/9_hold.spef
	$(call openroad_stage,eco_slew,flow/eco_slew.tcl,9_slew)

$(BUILD)/9_slew.spef: export EXTRACT_STAGE = 9_slew
$(BUILD)/9_slew.spef: flow/eco_extract.tcl $(BUILD)/9_slew.odb
	$(call openroad_stage,eco_slew_extract,flow/eco_extract.tcl,9_slew_extract)

# the slew stage again, on its own result and that result's extraction
$(BUILD)/9_slew2.odb: export SLEW_FROM = 9_slew
$(BUILD)/9_slew2.odb: export SLEW_TO = 9_slew2
$(BUILD)/9_slew2.odb: export SLEW_PREFIX = eco_slew2
$(BUILD)/9_slew2.odb: flow/eco_slew.tcl $(BUILD)/9_slew.odb $(BUILD)/9_slew.spef
	$(call openroad_stage,eco_slew2,flow/eco_slew.tcl,9_slew2)

$(BUILD)/9_slew2.spef: export EXTRACT_STAGE = 9_slew2
$(BUILD)/9_slew2.spef: flow/eco_extract.tcl $(BUILD)/9_slew2.odb
	$(call openroad_stage,eco_slew2_extract,flow/eco_extract.tcl,9_slew2_extract)

# and a third time, on the second pass's result
$(BUILD)/9_slew3.odb: export SLEW_FROM = 9_slew2
$(BUILD)/9_slew3.odb: export SLEW_TO = 9_slew3
$(BUILD)/9_slew3.odb: export SLEW_PREFIX = eco_slew3
$(BUILD)/9_slew3.odb: flow/eco_slew.tcl $(BUILD)/9_slew2.odb $(BUILD)/9_slew2.spef
	$(call openroad_stage,eco_slew3,flow/eco_slew.tcl,9_slew3)

$(BUILD)/9_slew3.spef: export EXTRACT_STAGE = 9_slew3
$(BUILD)/9_slew3.spef: flow/eco_extract.tcl $(BUILD)/9_slew3.odb
	$(call openroad_stage,eco_slew3_extract,flow/eco_extract.tcl,9_slew3_extract)

# setup repair on the third slew pass's result and its extraction
$(BUILD)/9_setup.odb: flow/eco_setup.tcl $(BUILD)/9_slew3.odb $(BUILD)/9_slew3.spef
	$(call openroad_stage,eco_setup,flow/eco_setup.tcl,9_setup)

$(BUILD)/final.odb: flow/finish.tcl $(BUILD)/9_setup.odb
	$(call openroad_stage,finish,flow/finish.tcl,10_final)

# GDS: the routed DEF streamed with the kit's cell layouts; the SRAMs have
# no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach m,fakeram7_2048x39 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(m).lef)
KLAYOUT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/final.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(BUILD))
	cd $(BUILD) && GDS_ALLOW_EMPTY='fakeram.*' $(call TIMED,gds) klayout -zz -rd design_name=irsina_qm -rd in_def=final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/11_gds.log 2>&1 || (tail -20 logs/11_gds.log; exit 1)

# Hand-off views, all in $(VIEWS). Each corner's SDC and timing model is
# written in a session of its own, since with both corners loaded the fast
# model takes the slow corner's clock-to-output. The func models are
# irsina_qm_CORNER.lib, the shift models irsina_qm_shift_CORNER.lib.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/irsina_qm,.odb .gds .lef .v) $(VIEWS)/grade_setup.py \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/irsina_qm_$(corner).spef $(VIEWS)/irsina_qm_$(corner).lib $(VIEWS)/irsina_qm_$(corner)_min.lib \
    $(VIEWS)/irsina_qm_shift_$(corner).lib $(VIEWS)/irsina_qm_shift_$(corner)_min.lib \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/irsina_qm_$(mode)_$(corner).sdc))
VIEW_STAGE = $(STAGE_ENV) $(call TIMED,$(1)) $(OPENROAD) flow/views.tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)

views: $(VIEW_FILES)

$(VIEWS)/irsina_qm.odb: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/irsina_qm.gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/grade_setup.py: scripts/grade_setup.py
	mkdir -p $(VIEWS)
	cp $< $@

# The kit has one RC set, so both corners' parasitics are one extraction.
$(VIEWS)/irsina_qm_%.spef: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.spef $@

$(VIEWS)/irsina_qm.lef $(VIEWS)/irsina_qm.v &: flow/views.tcl $(BUILD)/final.odb
	mkdir -p $(LOGS)
	VIEW_STEP=abstract $(call VIEW_STAGE,12_views_abstract)

$(VIEWS)/irsina_qm_%.sdc: flow/views.tcl $(BUILD)/final.odb constraints/common.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(LOGS)
	VIEW_STEP=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(call VIEW_STAGE,12_views_sdc_$*)

$(VIEWS)/irsina_qm_SS.lib $(VIEWS)/irsina_qm_FF.lib: $(VIEWS)/irsina_qm_%.lib: $(VIEWS)/irsina_qm_func_%.sdc flow/derate_copies.py $(GRADE_DIR)/grade.tcl
	$(call TIMED,12_views_derate_$*) python3 flow/derate_copies.py --sdc $< --spef $(BUILD)/final.spef --out $(BUILD)/views_work/derated_$* \
	  $$(sed -n 's/^set grade_libs($*) {\(.*\)}$$/\1/p; s/^set grade_macro_libs {\(.*\)}$$/\1/p' $(GRADE_DIR)/grade.tcl)
	VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=$* $(call VIEW_STAGE,12_views_model_$*)

$(VIEWS)/irsina_qm_SS_min.lib $(VIEWS)/irsina_qm_FF_min.lib: $(VIEWS)/irsina_qm_%_min.lib: $(VIEWS)/irsina_qm_%.lib
	VIEW_STEP=early VIEW_MODE=func VIEW_CORNER=$* $(call VIEW_STAGE,12_views_early_$*)

# The shift models use the derated copies that the func model's rule makes.
$(VIEWS)/irsina_qm_shift_SS.lib $(VIEWS)/irsina_qm_shift_FF.lib: $(VIEWS)/irsina_qm_shift_%.lib: $(VIEWS)/irsina_qm_shift_%.sdc $(VIEWS)/irsina_qm_%.lib
	VIEW_STEP=model VIEW_MODE=shift VIEW_CORNER=$* $(call VIEW_STAGE,12_views_model_shift_$*)

$(VIEWS)/irsina_qm_shift_SS_min.lib $(VIEWS)/irsina_qm_shift_FF_min.lib: $(VIEWS)/irsina_qm_shift_%_min.lib: $(VIEWS)/irsina_qm_shift_%.lib
	VIEW_STEP=early VIEW_MODE=shift VIEW_CORNER=$* $(call VIEW_STAGE,12_views_early_shift_$*)

# floorplan and scan targets on the placed design
CHECK_ODB ?= $(BUILD)/placed.odb

check-floorplan: $(CHECK_ODB)
	$(STAGE_ENV) ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one scheduler pin moved to the south edge,
# on one whose tail table faces the west edge, and on one whose
# scan inputs reach no chain.
check-floorplan-fault: $(CHECK_ODB)
	mkdir -p $(BUILD)/faults
	$(STAGE_ENV) ODB=$(CHECK_ODB) FAULT_ODB=$(BUILD)/faults/moved_pin.odb $(OPENROAD) tests/faults/move_pin.tcl
	if $(STAGE_ENV) ODB=$(BUILD)/faults/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/faults/moved_pin.log 2>&1; then \
	  echo "check_floorplan passed a moved pin"; exit 1; \
	fi
	grep "FLOORPLAN FAIL" $(BUILD)/faults/moved_pin.log
	$(STAGE_ENV) ODB=$(CHECK_ODB) FAULT_ODB=$(BUILD)/faults/blocked_face.odb $(OPENROAD) tests/faults/blocked_face.tcl
	if $(STAGE_ENV) ODB=$(BUILD)/faults/blocked_face.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/faults/blocked_face.log 2>&1; then \
	  echo "check_floorplan passed a table facing the west edge"; exit 1; \
	fi
	grep "miss: the pin face of u_queue.u_tables.u_tail_table.u_macro has less than" $(BUILD)/faults/blocked_face.log
	$(STAGE_ENV) ODB=$(CHECK_ODB) FAULT_ODB=$(BUILD)/faults/cut_scan_in.odb $(OPENROAD) tests/faults/cut_scan_in.tcl
	if $(STAGE_ENV) ODB=$(BUILD)/faults/cut_scan_in.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/faults/cut_scan_in.log 2>&1; then \
	  echo "check_floorplan passed scan inputs that reach no chain"; exit 1; \
	fi
	grep "miss: 0 scan chains" $(BUILD)/faults/cut_scan_in.log

# The hold and slew stages must stop when their route leaves violations:
# each with its route ended at iteration 1, the hold stage with a hold
# target that makes it repair.
HOLD_FAULTS := $(BUILD)/faults/hold_route
eco-hold-fault: $(BUILD)/9_eco.odb $(BUILD)/9_fix2.spef
	mkdir -p $(HOLD_FAULTS)
	ln -sf $(abspath $(BUILD))/9_eco.odb $(HOLD_FAULTS)/9_eco.odb
	ln -sf $(abspath $(BUILD))/9_fix2.spef $(HOLD_FAULTS)/9_fix2.spef
	if $(STAGE_ENV) OUT_DIR=$(HOLD_FAULTS) $(OPENROAD) tests/faults/hold_route_cut.tcl > $(HOLD_FAULTS).log 2>&1; then \
	  echo "the hold stage passed a route that it had cut"; exit 1; \
	fi
	grep "FLOW FAIL: eco hold: the detailed route ended with [1-9][0-9]* violations" $(HOLD_FAULTS).log

SLEW_FAULTS := $(BUILD)/faults/slew_route
eco-slew-fault: $(BUILD)/9_hold.odb $(BUILD)/9_hold.spef
	mkdir -p $(SLEW_FAULTS)
	ln -sf $(abspath $(BUILD))/9_hold.odb $(SLEW_FAULTS)/9_hold.odb
	ln -sf $(abspath $(BUILD))/9_hold.spef $(SLEW_FAULTS)/9_hold.spef
	if $(STAGE_ENV) OUT_DIR=$(SLEW_FAULTS) SLEW_FROM=9_hold SLEW_TO=9_slew SLEW_PREFIX=eco_slew $(OPENROAD) tests/faults/slew_route_cut.tcl > $(SLEW_FAULTS).log 2>&1; then \
	  echo "the slew stage passed a route that it had cut"; exit 1; \
	fi
	grep "FLOW FAIL: eco slew: the detailed route ended with [1-9][0-9]* violations" $(SLEW_FAULTS).log

# The swap stage must stop on an SLVT twin one site wider than its LVT
# master, and on a database whose SLVT share already stands at the limit.
VT_FAULTS := $(BUILD)/faults/vt

vt-swap-fault: $(BUILD)/9_route.odb $(BUILD)/9_route.spef
	mkdir -p $(VT_FAULTS)/wide_twin $(VT_FAULTS)/slvt_full
	ODB=$(BUILD)/9_route.odb FAULT_ODB=$(VT_FAULTS)/wide_twin/9_fix2.odb $(OPENROAD) tests/faults/wide_twin.tcl
	ln -sf $(abspath $(BUILD))/9_route.spef $(VT_FAULTS)/wide_twin/9_fix2.spef
	if $(STAGE_ENV) OUT_DIR=$(VT_FAULTS)/wide_twin $(OPENROAD) flow/eco_vt.tcl > $(VT_FAULTS)/wide_twin.log 2>&1; then \
	  echo "the swap stage passed a twin of another footprint"; exit 1; \
	fi
	grep "FLOW FAIL: .* differs from .* in footprint, pins or blockages" $(VT_FAULTS)/wide_twin.log
	ODB=$(BUILD)/9_route.odb FAULT_ODB=$(VT_FAULTS)/slvt_full/9_fix2.odb $(OPENROAD) tests/faults/slvt_full.tcl
	ln -sf $(abspath $(BUILD))/9_route.spef $(VT_FAULTS)/slvt_full/9_fix2.spef
	if $(STAGE_ENV) OUT_DIR=$(VT_FAULTS)/slvt_full $(OPENROAD) flow/eco_vt.tcl > $(VT_FAULTS)/slvt_full.log 2>&1; then \
	  echo "the swap stage passed an SLVT share over the limit"; exit 1; \
	fi
	grep -E "FLOW FAIL: a (clock )?swap of .* would take the SLVT share past" $(VT_FAULTS)/slvt_full.log

flow-clean:
	rm -rf $(BUILD)

# more detailed-route passes on a routed database, into 9_route_more.odb
route-more: $(BUILD)/9_route.odb
	$(call openroad_stage,route_more,flow/route_more.tcl,9_route_more)

# The merge of estimated parasitics into the extraction (flow/spef_merge.py)
# on two small SPEF files: the changed net's section (named with an escaped
# dot in the extraction) is the estimate's in the extraction's units, the new
# net is added, and a listed net that the estimate lacks, or an old one that
# the extraction lacks, stops the script.
SPEF_CASE := tests/faults/spef_merge
spef-merge-fault:
	mkdir -p $(BUILD)/faults/spef_merge
	python3 flow/spef_merge.py $(SPEF_CASE)/extracted.spef $(SPEF_CASE)/estimated.spef $(SPEF_CASE)/nets.txt $(BUILD)/faults/spef_merge/merged.spef
	grep -qx '\*D_NET \*1 0.001' $(BUILD)/faults/spef_merge/merged.spef
	! grep -q '^\*D_NET \*2 ' $(BUILD)/faults/spef_merge/merged.spef
	grep -qx '\*D_NET u1.n2 0.003' $(BUILD)/faults/spef_merge/merged.spef
	grep -qx '2 u2:Y u4:A 70' $(BUILD)/faults/spef_merge/merged.spef
	grep -qx '\*D_NET n3 0.0015' $(BUILD)/faults/spef_merge/merged.spef
	if python3 flow/spef_merge.py $(SPEF_CASE)/extracted.spef $(SPEF_CASE)/estimated.spef $(SPEF_CASE)/nets_missing.txt $(BUILD)/faults/spef_merge/missing.spef > $(BUILD)/faults/spef_merge/missing.log 2>&1; then \
	  echo "spef_merge.py passed a listed net that the estimate lacks"; exit 1; fi
	grep "listed nets not in" $(BUILD)/faults/spef_merge/missing.log
	if python3 flow/spef_merge.py $(SPEF_CASE)/extracted.spef $(SPEF_CASE)/estimated.spef $(SPEF_CASE)/nets_unmapped.txt $(BUILD)/faults/spef_merge/unmapped.spef > $(BUILD)/faults/spef_merge/unmapped.log 2>&1; then \
	  echo "spef_merge.py passed an old net that the extraction lacks"; exit 1; fi
	grep "listed old nets not in the name map" $(BUILD)/faults/spef_merge/unmapped.log
