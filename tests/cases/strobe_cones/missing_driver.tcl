# release 1.2's cones with the cell _127514_ left out, so that its output net _048572_, which four cone
# cells read, has no driver
set eco_prefix {strobe_eco_}
set eco_roots [list \
  [list {u_axi_slave.request_pending$_SDFFE_PP0P_} D {_064725_}] \
  [list {u_axi_slave.request_toggle$_SDFFE_PP0P_} D {_073129_}] \
  [list {u_axi_slave.s_axi_bvalid$_DFFE_PP0P_} D {_064742_}] \
  [list {u_axi_slave.write_error$_DFFE_PP0P_} D {_064734_}] \
]
set eco_leaves [list \
  [list {s_axi_arready} pin {u_axi_slave.read_ready$_DFF_PP0_} {Q}] \
  [list {s_axi_arvalid} port {s_axi_arvalid}] \
  [list {s_axi_awready} pin {u_axi_slave.write_ready$_DFF_PP0_} {Q}] \
  [list {s_axi_awvalid} port {s_axi_awvalid}] \
  [list {s_axi_bready} port {s_axi_bready}] \
  [list {s_axi_bresp[1]} pin {u_axi_slave.write_error$_DFFE_PP0P_} {Q}] \
  [list {s_axi_bvalid} pin {u_axi_slave.s_axi_bvalid$_DFFE_PP0P_} {Q}] \
  [list {s_axi_wstrb[0]} port {s_axi_wstrb[0]}] \
  [list {s_axi_wstrb[1]} port {s_axi_wstrb[1]}] \
  [list {s_axi_wstrb[2]} port {s_axi_wstrb[2]}] \
  [list {s_axi_wstrb[3]} port {s_axi_wstrb[3]}] \
  [list {s_axi_wvalid} port {s_axi_wvalid}] \
  [list {u_axi_slave.acknowledge_toggle} pin {u_axi_slave.acknowledge_toggle$_SDFFE_PP0P_} {Q}] \
  [list {u_axi_slave.answer_error} pin {u_axi_slave.answer_error$_SDFFE_PP0P_} {Q}] \
  [list {u_axi_slave.answer_valid} pin {u_axi_slave.answer_valid$_SDFFE_PP0P_} {Q}] \
  [list {u_axi_slave.request_pending} pin {u_axi_slave.request_pending$_SDFFE_PP0P_} {Q}] \
  [list {u_axi_slave.request_toggle} pin {u_axi_slave.request_toggle$_SDFFE_PP0P_} {Q}] \
  [list {u_axi_slave.request_write} pin {u_axi_slave.request_write$_SDFFE_PP0P_} {Q}] \
  [list {u_axi_slave.u_axi_reset_seen.stage_2} pin {u_axi_slave.u_axi_reset_seen.stage_2$_DFF_P_} {Q}] \
  [list {u_axi_slave.u_core_reset_view.stage_2} pin {u_axi_slave.u_core_reset_view.stage_2$_DFF_P_} {Q}] \
]
set eco_cells [list \
  [list {_080519_} sg13g2_inv_1 [list A {u_axi_slave.request_pending} Y {_001577_}]] \
  [list {_080520_} sg13g2_nand2_1 [list A {u_axi_slave.u_core_reset_view.stage_2} B {u_axi_slave.u_axi_reset_seen.stage_2} Y {_001578_}]] \
  [list {_080523_} sg13g2_inv_1 [list A {s_axi_bvalid} Y {_001581_}]] \
  [list {_081341_} sg13g2_xnor2_1 [list A {u_axi_slave.request_toggle} B {u_axi_slave.acknowledge_toggle} Y {_002399_}]] \
  [list {_095399_} sg13g2_nand4_1 [list A {s_axi_wstrb[0]} B {s_axi_wstrb[1]} C {s_axi_wstrb[2]} D {s_axi_wstrb[3]} Y {_016457_}]] \
  [list {_097423_} sg13g2_nand3_1 [list A {_002399_} B {u_axi_slave.answer_valid} C {u_axi_slave.request_pending} Y {_018481_}]] \
  [list {_124208_} sg13g2_nand2_1 [list A {s_axi_wvalid} B {s_axi_awvalid} Y {_045266_}]] \
  [list {_127513_} sg13g2_nor2b_1 [list A {_045266_} B_N {s_axi_awready} Y {_048571_}]] \
  [list {_127515_} sg13g2_a22oi_1 [list A1 {_001577_} A2 {_048572_} B1 {u_axi_slave.u_core_reset_view.stage_2} B2 {_018481_} Y {_048573_}]] \
  [list {_127516_} sg13g2_a22oi_1 [list A1 {_048571_} A2 {_001577_} B1 {u_axi_slave.request_write} B2 {u_axi_slave.request_pending} Y {_048574_}]] \
  [list {_127517_} sg13g2_inv_1 [list A {_048574_} Y {_048575_}]] \
  [list {_143664_} sg13g2_and2_1 [list A {_016457_} B {_048571_} X {_064722_}]] \
  [list {_143665_} sg13g2_nand3_1 [list A {_018481_} B {_048572_} C {u_axi_slave.request_pending} Y {_064723_}]] \
  [list {_143666_} sg13g2_o21ai_1 [list A1 {_048572_} A2 {_064722_} B1 {_064723_} Y {_064724_}]] \
  [list {_143667_} sg13g2_and3_1 [list A {_064724_} B {u_axi_slave.u_core_reset_view.stage_2} C {u_axi_slave.u_axi_reset_seen.stage_2} X {_064725_}]] \
  [list {_143672_} sg13g2_a21oi_1 [list A1 {_048573_} A2 {_048575_} B1 {_064722_} Y {_064730_}]] \
  [list {_143673_} sg13g2_nor3_1 [list A {_064722_} B {u_axi_slave.answer_error} C {_018481_} Y {_064731_}]] \
  [list {_143674_} sg13g2_inv_1 [list A {_064731_} Y {_064732_}]] \
  [list {_143675_} sg13g2_o21ai_1 [list A1 {_064732_} A2 {_064730_} B1 {s_axi_bresp[1]} Y {_064733_}]] \
  [list {_143676_} sg13g2_o21ai_1 [list A1 {_064731_} A2 {_064730_} B1 {_064733_} Y {_064734_}]] \
  [list {_143684_} sg13g2_o21ai_1 [list A1 {_001581_} A2 {s_axi_bready} B1 {_064730_} Y {_064742_}]] \
  [list {_148670_} sg13g2_nor2_1 [list A {_048572_} B {_064722_} Y {_069728_}]] \
  [list {_152059_} sg13g2_xnor2_1 [list A {u_axi_slave.request_toggle} B {_069728_} Y {_073117_}]] \
  [list {_152071_} sg13g2_nor2_1 [list A {_001578_} B {_073117_} Y {_073129_}]] \
]
