# kit and views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# the platform carries two of the three macros; the 256x32 comes from the kit's SRAM folder
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)$(3) $(SRAM_DIR)/$(1)/$(2)$(3)))

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach m,$(MACROS),$(call macro_view,lef,$(m),.lef))
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_MACRO_LIB_FILES := $(foreach m,$(MACROS),$(call macro_view,lib,$(m),_slow_1p08V_125C.lib))
export SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl
export SIGNOFF_SDC_DIR := /opt/signoff

# cells
# lgcp has no test enable, sighold and the drive-2 reset flop are barred by the platform, and the scan
# flops are left to the scan step
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export SCAN_TWINS := sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

# synthesis
export SYNTH_THREADS := 8

# floorplan
export CORE_UTILIZATION := 0.62
export CORE_ASPECT := 1.5
# room for a ring of two 5 um straps 2 um apart, 4 um off the core, and 4 um to the die edge
export CORE_MARGIN := 20
export SITE := CoreSite
export TRACK_PITCH_X := 0.48
export TRACK_PITCH_Y := 0.42

# macros
export MACRO_HALO := 20
export CHANNEL_WIDTH := 130

# pins
export PIN_LAYER_HORIZONTAL := Metal3
export PIN_LAYER_VERTICAL := Metal2

# scan
export SCAN_CHAINS := 16
export SCAN_CHAIN_LIMIT := 1100
export SCAN_AXI_CHAIN := 15

# placement
export PLACE_DENSITY := 0.70
export PLACE_SEED := 1
export ROUTING_LAYERS := Metal2-Metal5
export PNR_THREADS := 8
