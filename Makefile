include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD ?= build

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SC_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SC_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP := $(PLATFORM_DIR)/sg13g2.map

# Pictures come from OpenROAD itself, which reads DEF.
OPENROAD ?= openroad -no_init -no_splash -threads $(PNR_THREADS) -exit

# A kit macro's view, from the platform where it has one, else from the SRAM library.
kit_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef $(SRAM_DIR)/lef/$(1).lef) $(SRAM_DIR)/lef/$(1).lef)
kit_lib = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_$(2).lib $(SRAM_DIR)/lib/$(1)_$(2).lib) $(SRAM_DIR)/lib/$(1)_$(2).lib)
kit_gds = $(firstword $(wildcard $(PLATFORM_DIR)/gds/$(1).gds $(SRAM_DIR)/gds/$(1).gds) $(SRAM_DIR)/gds/$(1).gds)

# Cells of the SRAM layouts that are empty by design.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# LEVELS
# Each level names its RTL, its macros' views, and the scripts of flow/LEVEL/.
PART := deint_part
RTL_deint_part := \
  rtl/deint_pkg.sv \
  rtl/deint_sram_bank.sv \
  rtl/deint_cell_in.sv \
  rtl/deint_delay_address.sv \
  rtl/deint_bank_arbiter.sv \
  rtl/deint_reorder_buffer.sv \
  rtl/deint_soft_demapper.sv \
  rtl/deint_soft_out.sv \
  rtl/deint_part.sv
MACRO_LEFS_deint_part := $(call kit_lef,RM_IHPSG13_1P_2048x64_c2_bm_bist)
MACRO_LIBS_deint_part := $(call kit_lib,RM_IHPSG13_1P_2048x64_c2_bm_bist,slow_1p08V_125C)
MACRO_LIBS_TYP_deint_part := $(call kit_lib,RM_IHPSG13_1P_2048x64_c2_bm_bist,typ_1p20V_25C)
MACRO_LIBS_FAST_deint_part := $(call kit_lib,RM_IHPSG13_1P_2048x64_c2_bm_bist,fast_1p32V_m55C)
MACRO_GDS_deint_part := $(call kit_gds,RM_IHPSG13_1P_2048x64_c2_bm_bist)

-include flow/deint_top/top.mk
include flow/common/fill.mk

# STAGE INPUTS
# A stage runs again when the content of one of its inputs changes. Each stage keeps the sums of its
# inputs in a .sum file, which is rewritten only when they differ.
synth_inputs = $(RTL_$(1)) tools/tools.mk tools/synth.tcl constraints/$(1)_func.sdc flow/$(1)/setup.tcl \
  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))
common_inputs = tools/tools.mk $(PNR_HOOK) flow/common/setup.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc \
  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))
floorplan_inputs = $(BUILD)/$(1)/1_synth.v $(call common_inputs,$(1)) flow/common/floorplan.tcl flow/common/tracks.tcl \
  flow/common/scan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/clock_plan.tcl)
place_inputs = $(BUILD)/$(1)/2_floorplan.odb $(call common_inputs,$(1)) flow/common/place.tcl flow/common/scan.tcl \
  flow/common/spares.tcl flow/$(1)/eco.tcl
cts_inputs = $(BUILD)/$(1)/3_place.odb $(call common_inputs,$(1)) $(MACRO_LIBS_FAST_$(1)) flow/common/cts.tcl \
  flow/$(1)/clock.tcl $(wildcard flow/$(1)/clock_plan.tcl)
grt_inputs = $(BUILD)/$(1)/4_cts.odb $(call common_inputs,$(1)) $(MACRO_LIBS_FAST_$(1)) flow/common/global_route.tcl
route_inputs = $(BUILD)/$(1)/5_1_grt.odb $(call common_inputs,$(1)) $(MACRO_LIBS_FAST_$(1)) flow/common/route.tcl \
  flow/common/trim_fill.tcl $(wildcard flow/$(1)/clock_modes.tcl flow/$(1)/clock_plan.tcl)
final_inputs = $(BUILD)/$(1)/5_2_route.odb $(call common_inputs,$(1)) $(MACRO_LIBS_FAST_$(1)) flow/common/final.tcl \
  flow/common/trim_fill.tcl
gds_inputs = $(BUILD)/$(1)/6_final.def flow/common/gds.py $(MACRO_LEFS_$(1)) $(SC_GDS) $(MACRO_GDS_$(1))

define update_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Each level's .sum files are named in static pattern rules. Make takes a file that only pattern rules name
# for an intermediate one and judges it by its own prerequisites, FORCE among them, which ran a stage again.
LEVELS = $(PART) $(TOP)
stage_sums = $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(1).sum)

# A layout step keeps its log in logs/, and shows the end of it when it fails.
pnr_step = $(PNR_RUN) -log $(@D)/logs/$(1).log $(2) > /dev/null || { tail -n 30 $(@D)/logs/$(1).log; exit 1; }

# Variables that every stage reads.
stage_env_of = LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORT_DIR=$(BUILD)/$(1)/reports BLOCK_SETUP=flow/$(1)/setup.tcl \
  SDC_FILE=constraints/$(1)_func.sdc LIB_FILES="$(SC_LIB_SLOW) $(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  PNR_HOOK=$(PNR_HOOK)
stage_env = $(call stage_env_of,$*)

# Stages behind the clock tree time hold at the fast corner too.
corner_env = FAST_LIB_FILES="$(SC_LIB_FAST) $(MACRO_LIBS_FAST_$*)"

# SYNTHESIS
$(call stage_sums,1_synth): $(BUILD)/%/1_synth.sum: $$(call synth_inputs,$$*) FORCE
	$(call update_sum,$(call synth_inputs,$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(stage_env) DESIGN=$* RTL_FILES="$(RTL_$*)" NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/1_synth.log

# FLOORPLAN
# Macros, pins, rows, scan flops and the power grid.
$(call stage_sums,2_floorplan): $(BUILD)/%/2_floorplan.sum: $$(call floorplan_inputs,$$*) FORCE
	$(call update_sum,$(call floorplan_inputs,$*))

$(BUILD)/%/2_floorplan.odb $(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(stage_env) NETLIST=$(@D)/1_synth.v $(call pnr_step,2_floorplan,flow/common/floorplan.tcl)

# PLACEMENT
# Global placement, scan chains stitched by location, repair of slew and fan-out, legalization.
$(call stage_sums,3_place): $(BUILD)/%/3_place.sum: $$(call place_inputs,$$*) FORCE
	$(call update_sum,$(call place_inputs,$*))

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.def: $(BUILD)/%/3_place.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(stage_env) $(call pnr_step,3_place,flow/common/place.tcl)

# CLOCK TREE
# The tree, the port budgets against its mean arrival, and setup and hold repair at the slow and fast
# corners.
$(call stage_sums,4_cts): $(BUILD)/%/4_cts.sum: $$(call cts_inputs,$$*) FORCE
	$(call update_sum,$(call cts_inputs,$*))

$(BUILD)/%/4_cts.odb $(BUILD)/%/4_cts.def: $(BUILD)/%/4_cts.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(stage_env) $(corner_env) $(call pnr_step,4_cts,flow/common/cts.tcl)

# GLOBAL ROUTE
# Routes on the gcell grid, repair on its parasitics, antenna diodes.
$(call stage_sums,5_1_grt): $(BUILD)/%/5_1_grt.sum: $$(call grt_inputs,$$*) FORCE
	$(call update_sum,$(call grt_inputs,$*))

$(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_1_grt.def: $(BUILD)/%/5_1_grt.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(stage_env) $(corner_env) $(call pnr_step,5_1_grt,flow/common/global_route.tcl)

# DETAILED ROUTE
$(call stage_sums,5_2_route): $(BUILD)/%/5_2_route.sum: $$(call route_inputs,$$*) FORCE
	$(call update_sum,$(call route_inputs,$*))

$(BUILD)/%/5_2_route.odb $(BUILD)/%/5_2_route.def: $(BUILD)/%/5_2_route.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(stage_env) $(corner_env) $(call pnr_step,5_2_route,flow/common/route.tcl)

# FINISH
# Fillers, the final database, netlist, parasitics and reports.
$(call stage_sums,6_final): $(BUILD)/%/6_final.sum: $$(call final_inputs,$$*) FORCE
	$(call update_sum,$(call final_inputs,$*))

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(stage_env) $(corner_env) $(call pnr_step,6_final,flow/common/final.tcl)

# GDS
# The final DEF with the layouts of the kit's cells and SRAMs, and of each hardened block, merged in.
$(BUILD)/%/6_final.gds: $$(call gds_inputs,$$*)
	klayout -zz -r flow/common/gds.py -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd map_file=$(KLAYOUT_MAP) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$*)" \
	  -rd cell_gds_files="$(SC_GDS) $(MACRO_GDS_$*)" -rd allow_empty='$(SRAM_EMPTY_CELLS)' \
	  > $(@D)/logs/6_final_gds.log 2>&1 || { tail -n 30 $(@D)/logs/6_final_gds.log; exit 1; }

# HAND-OFF VIEWS
# The abstract and one timing model for each corner, each written in a session of its own: with several
# corners loaded, every model would get the slow corner's clock-to-output. The models are timed
# without set_driving_cell, which would count the clock port's driver into every arc.
view_libs_slow = $(SC_LIB_SLOW) $(MACRO_LIBS_$(1))
view_libs_typ = $(SC_LIB_TYP) $(MACRO_LIBS_TYP_$(1))
view_libs_fast = $(SC_LIB_FAST) $(MACRO_LIBS_FAST_$(1))

$(BUILD)/%/views.sdc: constraints/%_func.sdc
	grep -v '^ *set_driving_cell' $< > $@

$(BUILD)/$(PART)/$(PART).lef: $(BUILD)/$(PART)/6_final.odb flow/common/abstract.tcl
	$(call stage_env_of,$(PART)) $(call pnr_step,abstract,flow/common/abstract.tcl)

$(BUILD)/$(PART)/$(PART)_%.lib: $(BUILD)/$(PART)/6_final.odb $(BUILD)/$(PART)/6_final.spef $(BUILD)/$(PART)/views.sdc \
  flow/common/timing_model.tcl $$(call view_libs_$$*,$(PART))
	$(call stage_env_of,$(PART)) SDC_FILE=$(@D)/views.sdc LIB_FILES="$(call view_libs_$*,$(PART))" CORNER=$* \
	  $(call pnr_step,timing_model_$*,flow/common/timing_model.tcl)

include flow/common/eco.mk

# PICTURES
# Any stage's DEF, as build/LEVEL/STAGE.png.
picture_level = $(patsubst $(BUILD)/%/,%,$(dir $(1)))

$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	DEF_FILE=$< IMAGE=$@ MACRO_LEFS="$(MACRO_LEFS_$(call picture_level,$@))" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/picture.tcl > $(basename $@)_picture.log 2>&1

# The small pictures in doc/images, from the final pictures of both levels.
doc-pictures: $(BUILD)/$(PART)/6_final.png $(BUILD)/$(TOP)/6_final.png
	convert $(BUILD)/$(PART)/6_final.png -resize 700x -colors 64 doc/images/$(PART).png
	convert $(BUILD)/$(TOP)/6_final.png -resize 700x -colors 64 doc/images/$(TOP).png

.PHONY: doc-pictures

# CHECKS
# The database through placement must have every endpoint constrained, every constraint matching
# something, legal macros and every supply pin on its net.
MODES ?= func shift

$(BUILD)/%/3_place.checked: $(BUILD)/%/3_place.odb flow/common/check.tcl $$(foreach mode,$$(MODES),constraints/$$*_$$(mode).sdc)
	for mode in $(MODES); do \
	  $(stage_env) SDC_FILE=constraints/$*_$$mode.sdc MODE=$$mode CHECK_DB=$< \
	    $(call pnr_step,3_place_check_$$mode,flow/common/check.tcl); \
	done
	touch $@

# PARTITION TARGETS
part-synth: $(BUILD)/$(PART)/1_synth.v
part-floorplan: $(BUILD)/$(PART)/2_floorplan.odb
part-place: $(BUILD)/$(PART)/3_place.odb
part-cts: $(BUILD)/$(PART)/4_cts.odb
part-grt: $(BUILD)/$(PART)/5_1_grt.odb
part-route: $(BUILD)/$(PART)/5_2_route.odb
part-final: $(BUILD)/$(PART)/6_final.odb $(BUILD)/$(PART)/6_final.gds
part-views: $(BUILD)/$(PART)/$(PART).lef $(foreach corner,slow typ fast,$(BUILD)/$(PART)/$(PART)_$(corner).lib)
part-picture: $(BUILD)/$(PART)/2_floorplan.png $(BUILD)/$(PART)/3_place.png $(BUILD)/$(PART)/4_cts.png \
  $(BUILD)/$(PART)/5_1_grt.png $(BUILD)/$(PART)/6_final.png

ci-flow: $(BUILD)/$(PART)/3_place.checked

.PHONY: FORCE part-synth part-floorplan part-place part-cts part-grt part-route part-final part-views part-picture ci-flow

-include model/model.mk
-include tools/sim.mk
-include scripts/scripts.mk
-include tests/tests.mk

# HAND-OFF VIEWS
# Partition GDS, abstract, timing models, netlist and parasitics; top GDS, netlist and parasitics;
# constraints of both modes; the trunk plan, its routed arrival report and the power figures. The files
# are taken as they are and no layout step runs here. Each file must be the one that sign-off read, or
# for the parasitics wrote, and must not have been written again since that run. Sign-off does not read
# the netlist, which must have been written with the DEF that it read.
HANDOFF := $(BUILD)/handoff
HANDOFF_GDS := 6_filled.gds
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD)/signoff/$(1)/parasitics/$(word 2,$(subst :, ,$(corner))).spef \
  $(HANDOFF)/$(2)/$(2)_$(word 1,$(subst :, ,$(corner))).spef &&) true

# CHECK
# The top's sign-off reads the partition's abstract and timing models.
handoff_report = $(BUILD)/signoff/$(1)/report.json
handoff_part_views = $(BUILD)/$(PART)/$(PART).lef $(foreach corner,slow typ fast,$(BUILD)/$(PART)/$(PART)_$(corner).lib)
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/signoff/$(1)/parasitics/$(word 2,$(subst :, ,$(corner))).spef)
handoff_check = python3 scripts/handoff_check.py --build $(BUILD) \
  --read $(call handoff_report,$(PART)) $(BUILD)/$(PART)/$(HANDOFF_GDS) constraints/$(PART)_func.sdc constraints/$(PART)_shift.sdc \
  --read $(call handoff_report,$(TOP_LAYOUT)) $(BUILD)/$(TOP_LAYOUT)/$(HANDOFF_GDS) $(handoff_part_views) \
    constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc \
  $(foreach level,$(PART) $(TOP_LAYOUT),--netlist $(call handoff_report,$(level)) $(BUILD)/$(level)/6_final.def \
    $(BUILD)/$(level)/6_final.v --parasitics $(call handoff_report,$(level)) $(call handoff_spefs,$(level)))

handoff:
	rm -rf $(HANDOFF)
	@$(handoff_check)
	@for report in clock_report power_signoff_slow power_signoff_typ; do \
	  [ -s $(FLAT_REPORTS)/$$report.rpt ] || { echo "no $(FLAT_REPORTS)/$$report.rpt"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/$(PART) $(HANDOFF)/$(TOP)
	cp $(BUILD)/$(PART)/$(HANDOFF_GDS) $(HANDOFF)/$(PART)/$(PART).gds
	cp $(BUILD)/$(PART)/6_final.v $(HANDOFF)/$(PART)/$(PART).v
	cp $(handoff_part_views) constraints/$(PART)_func.sdc constraints/$(PART)_shift.sdc $(HANDOFF)/$(PART)/
	$(call handoff_spef,$(PART),$(PART))
	cp $(BUILD)/$(TOP_LAYOUT)/$(HANDOFF_GDS) $(HANDOFF)/$(TOP)/$(TOP).gds
	cp $(BUILD)/$(TOP_LAYOUT)/6_final.v $(HANDOFF)/$(TOP)/$(TOP).v
	cp constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc flow/$(TOP)/clock_plan.tcl \
	  $(FLAT_REPORTS)/clock_report.rpt $(FLAT_REPORTS)/power_signoff_slow.rpt $(FLAT_REPORTS)/power_signoff_typ.rpt \
	  $(HANDOFF)/$(TOP)/
	$(call handoff_spef,$(TOP_LAYOUT),$(TOP))
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@cat $(HANDOFF)/MANIFEST

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each, then the project's own checks on the
# routed netlists and on sign-off's parasitics. Each step runs even when an earlier one fails, and the
# target fails unless every step passes.
SIGNOFF_STEPS := layout signoff-deint_part signoff-deint_top power-signoff scan-shift-part scan-shift-top reset-x \
  reset-x-netlist reset-x-final flat-timing clock-report power handoff
SIGNOFF_THREADS ?= 8

signoff-step-layout:
	$(MAKE) --no-print-directory part-views top-final top-picture $(BUILD)/$(PART)/$(HANDOFF_GDS) \
	  $(BUILD)/$(TOP)/$(HANDOFF_GDS)

signoff-step-signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff_$*.log 2>&1; tail -n 1 $(BUILD)/signoff_$*.log; \
	  tail -n 1 $(BUILD)/signoff_$*.log | grep -q '^SIGNOFF PASS'

signoff-step-scan-shift-%:
	$(MAKE) --no-print-directory scan-shift-$* SCAN_STAGE_PART=6_final SCAN_STAGE_TOP=6_final

signoff-step-flat-timing signoff-step-clock-report signoff-step-power:
	$(MAKE) --no-print-directory $(patsubst signoff-step-%,%,$@) FLAT_VIEWS=signoff

signoff-step-%:
	$(MAKE) --no-print-directory $*

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory signoff-step-$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not met:$$failed"; exit 1; fi; echo "make signoff: every step passed"

.PHONY: handoff signoff

# KIT'S EXTRA RULES
# The extra rule decks take hours on these dies, so the daily sign-off leaves them out. This runs the
# level's own configuration with them on, DRC alone, in a folder of its own, and passes only when the
# DRC check does.
EXTRA_RULES := $(BUILD)/extra_rules
EXTRA_RULES_THREADS ?= 8

extra-rules-%:
	@mkdir -p $(EXTRA_RULES)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml > $(EXTRA_RULES)/$*.toml
	grep -q '^extra_rules = true$$' $(EXTRA_RULES)/$*.toml
	signoff run $(EXTRA_RULES)/$*.toml --only drc -j $(EXTRA_RULES_THREADS) --out $(EXTRA_RULES)/$* \
	  > $(EXTRA_RULES)/$*.log 2>&1; grep -E '^(PASS|FAIL|ERROR|OPEN) +drc ' $(EXTRA_RULES)/$*.log; \
	  grep -qE '^PASS +drc ' $(EXTRA_RULES)/$*.log
