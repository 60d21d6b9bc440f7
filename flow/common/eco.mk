# ECO
# A functional change made on the spare cells of the top's routed database, which stays as make builds
# it. A change's patches go into eco/ and apply to a copy of the RTL, testbench and model; the patched RTL is
# synthesized as the reference for equivalence, and the ECO stage (flow/common/eco.tcl with the change
# list of flow/deint_top/eco.tcl) writes the changed database, netlist, parasitics and GDS into
# $(BUILD)/deint_top_eco.
ECO := $(TOP)_eco
# No change is pending: release 1.2's (ERRORS bit 8) is part of the RTL from release 1.3 on, and its patches,
# change list and sign-off configuration stand in release 1.2's commit.
ECO_PATCHES ?= $(wildcard eco/*.patch)
ECO_SOURCE := $(BUILD)/$(ECO)/source
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_$(TOP)))

# The ECO level reads the top's views, macros and fill settings.
MACRO_LEFS_$(ECO) = $(MACRO_LEFS_$(TOP))
MACRO_LIBS_$(ECO) = $(MACRO_LIBS_$(TOP))
MACRO_GDS_$(ECO) = $(MACRO_GDS_$(TOP))
FILL_KEEP_$(ECO) = $(FILL_KEEP_$(TOP))
FILL_OPTIONS_$(ECO) = $(FILL_OPTIONS_$(TOP))
FILL_INPUTS_$(ECO) = $(FILL_INPUTS_$(TOP))

# PATCHED SOURCES
eco_source_inputs = $(ECO_PATCHES) $(sort $(RTL_$(PART)) $(RTL_$(TOP))) $(wildcard tb/*.sv) model/deint_model_pkg.sv \
  designs/$(TOP).json

$(BUILD)/$(ECO)/source.sum: $(eco_source_inputs) FORCE
	$(call update_sum,$(eco_source_inputs))

$(BUILD)/$(ECO)/$(TOP).json: $(BUILD)/$(ECO)/source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|model)/#"$(ECO_SOURCE)/\1/#' designs/$(TOP).json > $@

# SYNTHESIS OF THE PATCHED RTL
eco_synth_inputs = $(BUILD)/$(ECO)/source.sum $(call synth_inputs,$(TOP))

$(BUILD)/$(ECO)/1_synth.sum: $(eco_synth_inputs) FORCE
	$(call update_sum,$(eco_synth_inputs))

$(BUILD)/$(ECO)/1_synth.v: $(BUILD)/$(ECO)/1_synth.sum $(BUILD)/$(ECO)/$(TOP).json
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call stage_env_of,$(TOP)) RESULTS_DIR=$(@D) REPORT_DIR=$(@D)/reports DESIGN=$(TOP) RTL_FILES="$(ECO_RTL)" \
	  NETLIST=$@ SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/1_synth.log

# ECO STAGE
eco_inputs = $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/6_final.spef $(call common_inputs,$(TOP)) $(MACRO_LIBS_FAST_$(TOP)) \
  flow/common/eco.tcl flow/common/spares.tcl flow/$(TOP)/eco.tcl

$(BUILD)/$(ECO)/6_final.sum: $(eco_inputs) FORCE
	$(call update_sum,$(eco_inputs))

$(BUILD)/$(ECO)/6_final.odb $(BUILD)/$(ECO)/6_final.def $(BUILD)/$(ECO)/6_final.v $(BUILD)/$(ECO)/6_final.spef: \
  $(BUILD)/$(ECO)/6_final.sum
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call stage_env_of,$(TOP)) FAST_LIB_FILES="$(SC_LIB_FAST) $(MACRO_LIBS_FAST_$(TOP))" RESULTS_DIR=$(@D) \
	  REPORT_DIR=$(@D)/reports BASE_DB=$(BUILD)/$(TOP)/6_final.odb BASE_SPEF=$(BUILD)/$(TOP)/6_final.spef \
	  $(call pnr_step,eco,flow/common/eco.tcl)

# PICTURES
# The changed top with every spare group highlighted, and a view of the change: the group that it took and
# the nets that it routed again. The highlights need the viewer's window, which runs off screen, and which
# would wait for input after an error: the run is cut off after ten minutes.
$(BUILD)/$(ECO)/eco.png $(BUILD)/$(ECO)/eco_zoom.png &: $(BUILD)/$(ECO)/6_final.def flow/common/eco_picture.tcl
	DEF_FILE=$< CHANGES=$(@D)/reports/eco_changes.rpt IMAGE=$(@D)/eco.png ZOOM_IMAGE=$(@D)/eco_zoom.png \
	  MACRO_LEFS="$(MACRO_LEFS_$(TOP))" QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_init -no_splash -threads $(PNR_THREADS) flow/common/eco_picture.tcl > $(@D)/logs/eco_picture.log 2>&1
	@[ -s $(@D)/eco.png ] && [ -s $(@D)/eco_zoom.png ] || { tail -n 20 $(@D)/logs/eco_picture.log; exit 1; }

eco-source: $(BUILD)/$(ECO)/$(TOP).json
eco-synth: $(BUILD)/$(ECO)/1_synth.v
eco-final: $(BUILD)/$(ECO)/6_final.odb $(BUILD)/$(ECO)/6_filled.gds
eco-picture: $(BUILD)/$(ECO)/6_final.png $(BUILD)/$(ECO)/eco.png

.PHONY: eco-source eco-synth eco-final eco-picture

# CHECKS OF THE CHANGED TOP
# The project's own checks on the changed top with the base partition, each in folders of its own: flat
# timing and the clock report on sign-off's parasitics, scan shift through every chain, the four-state
# reset on the patched RTL and on the routed netlists, and the power figures with the patched RTL's
# activity. eco-check-TARGET runs TARGET so.
ECO_REPORTS := $(BUILD)/reports/$(ECO)
eco_check_vars = TOP_LAYOUT=$(ECO) FLAT_REPORTS=$(ECO_REPORTS) FLAT_DIR=$(BUILD)/flat/$(ECO) SIM_BUILD=$(BUILD)/sim/$(ECO) \
  POWER_DIR=$(BUILD)/power/$(ECO) POWER_SOURCE=$(ECO_SOURCE)/ POWER_SIGNOFF=$(BUILD)/power_signoff/$(ECO) \
  RESET_X_RTL="$(addprefix $(ECO_SOURCE)/,$(RESET_X_RTL))"

eco-check-%: $(BUILD)/$(ECO)/$(TOP).json
	@$(MAKE) --no-print-directory $* $(eco_check_vars)
