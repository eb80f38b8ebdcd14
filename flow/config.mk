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
# the outline that these gave at the RTL freeze, 2404.32 x 1602.72 um, held for every later netlist
export CORE_ROWS := 424
export CORE_SITES := 5009
# room for a ring of two 5 um straps 2 um apart, 4 um off the core, and 4 um to the die edge
export CORE_MARGIN := 20
export SITE := CoreSite
export TRACK_PITCH_X := 0.48
export TRACK_PITCH_Y := 0.42

# macros
export MACRO_HALO := 20
# the channel's wires to the middle band pass between the beam state memories and along their sides; with
# gaps of 20 to 100 um and a channel of 130 um global route overflowed there, and at 140 um it overflowed at
# the gap's mouth once the repairs held slews under MAX_SLEW
export CHANNEL_WIDTH := 160
export BEAM_STATE_GAP := 300
export GAP_CORRIDOR := 50
export GAP_DENSITY := 40
# the corner of the gap's north mouth and the east memory's pin edge, filled to GAP_DENSITY: 12 gcells deep
export MOUTH_WIDTH := 100
export MOUTH_DEPTH := 86.4
# the beam state memories' pins face the middle band, where the prefetch, the retention loop and software
# use their data; facing the channel, their wires crowded the gap's corners
export BEAM_STATE_ORIENT := MX
# the global router's gcell, 15 tracks of the lower layers
export GCELL_SIZE := 7.2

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

# corners and parasitics: fast Liberty of cells and memories for hold
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export FAST_MACRO_LIB_FILES := $(foreach m,$(MACROS),$(call macro_view,lib,$(m),_fast_1p32V_m55C.lib))
export EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# sign-off's factors on the extracted capacitance at the slow and the fast corner; on nets of 32 fF and more
# the flow's extraction reads within 1% of sign-off's at the typical corner, and shorter nets read 2 to 9% more
export SLOW_CAP_SCALE := 1.12
export FAST_CAP_SCALE := 0.88
# the kit's resistance of one cut of each via, in ohms
export VIA_RESISTANCE := Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2

# clock tree
# the kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE := 8
# buffers alone, so that every branch keeps the clock's polarity
export CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# memories are clocked this far (ns) ahead of the registers' mean arrival, within the 0.5 to 1.0 ns planned
export MEMORY_CLOCK_LEAD := 0.75
export MEMORY_CLOCK_BUFFER := sg13g2_buf_8
export AXI_DELAY_BUFFER := sg13g2_buf_2
# the ECO balances axi_clk again on extracted wires where its mean is further than this (ns) from core_clk's
export AXI_BALANCE_TOLERANCE := 0.05
# repairs from the tree on aim this far (ns) above zero, since the tree's estimates read the worst setup
# 0.10 ns better than the scaled extraction of the same netlist; a weak cell on a long wire loses most at the
# slow corner, so the repairs hold every net to a slew (ns) far under the library's 2.5 ns
export SETUP_MARGIN := 0.1
export HOLD_MARGIN := 0.05
export HOLD_MARGIN_MEMORY := 0.1
# the ECO times extracted wires, whose hold reads within 0.006 ns of sign-off, and keeps 0.075 ns at sign-off
export ECO_HOLD_MARGIN := 0.08
export MAX_SLEW := 0.75
export CAP_MARGIN := 20
# a variant that names the core reset synchronizer's output register here times the reset's assertion through
# the clear pins of the registers it clears
export RESET_ARCS :=
# a variant that sets this percentage gives back spare setup slack for power after the tree's repairs
export POWER_RECOVERY :=

# global route: room kept free on each layer, most on Metal2 where the cells' pins are reached. The wires
# between the channel and the middle band fill the upper layers at the gap's corners, and detailed routing
# needs little room kept there.
export ADJUST_METAL2 := 0.65
export ADJUST_METAL3 := 0.35
export ADJUST_UPPER := 0.05
export ANTENNA_CELL := sg13g2_antennanp

# detailed route
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export BOTTOM_ROUTING_LAYER := Metal2
export TOP_ROUTING_LAYER := Metal5

# final: layouts of the cells and memories for the stream
export SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(foreach m,$(MACROS),$(call macro_view,gds,$(m),.gds))
export LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
