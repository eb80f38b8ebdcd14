# release 2.0's settings where they differ from release 1.3's (flow/lp_config.mk, read first), by stage of
# the flow
include flow/lp_config.mk

# floorplan: the specification's rule sizes the outline for release 1.3's netlist, a 3:2 core at 62%
# starting utilization, in place of the outline that release 1.1's netlist sized
export CORE_ROWS :=
export CORE_SITES :=
FLOORPLAN_CHECK_OPTIONS := --spares 'spare_*'

# placement: at 62% the cells swell until the wires' demand is at most 80% of the routing capacity, since at
# the default of all of it single edges at the gap's north mouth and in the middle band were left one track
# over after the tree and the repairs (R15 record)
export PLACE_ROUTABILITY_TARGET := 0.8

# repairs: the denser band loses up to 0.17 ns of setup from the tree's estimate to detailed routing, and
# the inputs' hold up to 0.08 ns at the fast corner (R15 record)
export SETUP_MARGIN := 0.3
export HOLD_MARGIN := 0.08

# spare cells: a group for every 1,000 registers of a unit and at least two a unit, each with the gates of a
# small fix and a register bit with its enable's multiplexer, inputs tied low
export SPARE_UNITS := u_correlator u_beam_state u_dwell_predictor u_front_end u_peak_detector u_core_registers \
  u_axi_slave
export SPARE_GROUP_REGISTERS := 1000
export SPARE_GROUP_MIN := 2
export SPARE_CELLS := nand2_a sg13g2_nand2_1 nand2_b sg13g2_nand2_1 nor2_a sg13g2_nor2_1 nor2_b sg13g2_nor2_1 \
  inv_a sg13g2_inv_2 inv_b sg13g2_inv_2 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 ao21 sg13g2_a21o_1 \
  enable sg13g2_mux2_1 register sg13g2_sdfrbp_1
export SPARE_TIE_CELL := sg13g2_tielo
export SPARE_TIE_FANOUT := 7
