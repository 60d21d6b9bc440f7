TOP := deint_top

# The level folder whose layout stands for the top in the project's checks and the hand-off: the base top,
# or its ECO (deint_top_eco).
TOP_LAYOUT ?= $(TOP)

# RTL
# The partitions enter the top as a library cell, so their RTL is not read here.
RTL_deint_top := \
  rtl/deint_pkg.sv \
  rtl/deint_sync.sv \
  rtl/deint_sync_set.sv \
  rtl/deint_reset_sync.sv \
  rtl/deint_clock_gate.sv \
  rtl/deint_clock_mux.sv \
  rtl/deint_sram_pingpong.sv \
  rtl/deint_carrier_in.sv \
  rtl/deint_tmcc_majority.sv \
  rtl/deint_tmcc_decoder.sv \
  rtl/deint_freq_deinterleave.sv \
  rtl/deint_link_eq.sv \
  rtl/deint_eq_path.sv \
  rtl/deint_link_core.sv \
  rtl/deint_register_slice.sv \
  rtl/deint_scheduler.sv \
  rtl/deint_distributor.sv \
  rtl/deint_merge.sv \
  rtl/deint_registers.sv \
  rtl/deint_register_port.sv \
  rtl/deint_top.sv

# PARTITION VIEWS
# The abstract and timing models that the partition's own flow writes. PART_VIEWS=$(ESTIMATED_PART) takes an
# estimate of the planned outline and registered ports instead, for work on the top before the partition is routed.
ESTIMATED_PART := $(BUILD)/$(TOP)/estimated_part
PART_VIEWS ?= $(BUILD)/$(PART)

$(ESTIMATED_PART)/deint_part.lef $(ESTIMATED_PART)/deint_part_slow.lib $(ESTIMATED_PART)/deint_part_fast.lib &: \
  flow/deint_top/estimated_part.tcl
	tclsh $< $(ESTIMATED_PART)

MACRO_LEFS_deint_top := $(call kit_lef,RM_IHPSG13_2P_1024x32_c2_bm_bist) $(PART_VIEWS)/deint_part.lef
MACRO_LIBS_deint_top := $(call kit_lib,RM_IHPSG13_2P_1024x32_c2_bm_bist,slow_1p08V_125C) \
  $(PART_VIEWS)/deint_part_slow.lib
MACRO_LIBS_TYP_deint_top := $(call kit_lib,RM_IHPSG13_2P_1024x32_c2_bm_bist,typ_1p20V_25C) \
  $(PART_VIEWS)/deint_part_typ.lib
MACRO_LIBS_FAST_deint_top := $(call kit_lib,RM_IHPSG13_2P_1024x32_c2_bm_bist,fast_1p32V_m55C) \
  $(PART_VIEWS)/deint_part_fast.lib
MACRO_GDS_deint_top := $(call kit_gds,RM_IHPSG13_2P_1024x32_c2_bm_bist) $(BUILD)/$(PART)/6_filled.gds

# TOP TARGETS
top-synth: $(BUILD)/$(TOP)/1_synth.v
top-floorplan: $(BUILD)/$(TOP)/2_floorplan.odb
top-place: $(BUILD)/$(TOP)/3_place.odb
top-cts: $(BUILD)/$(TOP)/4_cts.odb
top-grt: $(BUILD)/$(TOP)/5_1_grt.odb
top-route: $(BUILD)/$(TOP)/5_2_route.odb
top-final: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/6_final.gds
top-picture: $(BUILD)/$(TOP)/3_place.png $(BUILD)/$(TOP)/4_cts.png $(BUILD)/$(TOP)/6_final.png
top-check: $(BUILD)/$(TOP)/3_place.checked

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-picture top-check
