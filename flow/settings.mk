PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_WIDE := RM_IHPSG13_1P_256x64_c2_bm_bist

# kit views
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# flops are left to the plain dfrbpq family, which the scan swap maps one to one
DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*

# the layout may use delay cells for hold and the scan flops that the swap puts in
LAYOUT_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
  sg13g2_sdfrbp_* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*

RTL_FILES ?= rtl/dsl_pkg.sv $(filter-out rtl/dsl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LEVELS := dsl_partition dsl_master dsl_master_compact dsl_master_x64
# the 2:1 top and its compact derivative lay out the same module around the same hardened partition, and
# the 256x64 derivative lays out the module that the same RTL gives with MEMORY_256X64 defined
TOPS := dsl_master dsl_master_compact dsl_master_x64
DESIGN_dsl_partition := dsl_partition
DESIGN_dsl_master := dsl_master
DESIGN_dsl_master_compact := dsl_master
DESIGN_dsl_master_x64 := dsl_master_x64
DEFINES_dsl_master_x64 := MEMORY_256X64
# the derivative takes the 2:1 top's netlist rather than synthesizing its module again
SYNTH_FROM_dsl_master_compact := dsl_master
BLACKBOXES_dsl_partition :=
EXTRA_LEFS_dsl_partition :=
EXTRA_GDS_dsl_partition :=
EXTRA_SLOW_LIBS_dsl_partition :=
EXTRA_FAST_LIBS_dsl_partition :=
EXTRA_TYP_LIBS_dsl_partition :=
BLOCKS_dsl_partition :=

# a hardened partition is read from its abstract in a top's layout, which is laid out around the routed
# partition and its timing views
define top_level_settings
BLACKBOXES_$(1) := dsl_partition
EXTRA_LEFS_$(1) := $(BUILD)/dsl_partition/dsl_partition.lef
EXTRA_GDS_$(1) := $(BUILD)/dsl_partition/6_final.gds
EXTRA_SLOW_LIBS_$(1) := $(BUILD)/dsl_partition/dsl_partition_slow.lib
EXTRA_FAST_LIBS_$(1) := $(BUILD)/dsl_partition/dsl_partition_fast.lib
EXTRA_TYP_LIBS_$(1) := $(BUILD)/dsl_partition/dsl_partition_typ.lib
BLOCKS_$(1) := $(BUILD)/dsl_partition/6_final.odb $(BUILD)/dsl_partition/dsl_partition_slow.lib \
  $(BUILD)/dsl_partition/dsl_partition_typ.lib $(BUILD)/dsl_partition/dsl_partition_fast.lib
endef
$(foreach top,$(TOPS),$(eval $(call top_level_settings,$(top))))

# the 256x64 derivative's memory views come beside the kit's views, which hold the 256x32's
SYNTH_LIBS_dsl_master_x64 := $(SRAM_DIR)/lib/$(SRAM_WIDE)_slow_1p08V_125C.lib
EXTRA_LEFS_dsl_master_x64 += $(SRAM_DIR)/lef/$(SRAM_WIDE).lef
EXTRA_GDS_dsl_master_x64 += $(SRAM_DIR)/gds/$(SRAM_WIDE).gds
EXTRA_SLOW_LIBS_dsl_master_x64 += $(SRAM_DIR)/lib/$(SRAM_WIDE)_slow_1p08V_125C.lib
EXTRA_FAST_LIBS_dsl_master_x64 += $(SRAM_DIR)/lib/$(SRAM_WIDE)_fast_1p32V_m55C.lib
EXTRA_TYP_LIBS_dsl_master_x64 += $(SRAM_DIR)/lib/$(SRAM_WIDE)_typ_1p20V_25C.lib
# the derivative's placed picture draws its pair columns, gaps and regions
PICTURE_dsl_master_x64 := flow/dsl_master_x64/picture.py

STAGES := floorplan place cts groute route final
floorplan_DB := 1_floorplan
place_DB := 2_place
cts_DB := 3_cts
groute_DB := 4_groute
route_DB := 5_route
final_DB := 6_final
place_FROM := floorplan
cts_FROM := place
groute_FROM := cts
route_FROM := groute
final_FROM := route
