include = "signoff/godollo_bhs.limits.toml"
design = "build/strobe/design.json"
patience = 4
# axi_clk is divided from core_clk by the chip and reaches the pins on every second core edge
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/strobe/synth/godollo_bhs.v"
def = "build/strobe/final/godollo_bhs.def"
gds = "build/strobe/final/godollo_bhs.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[power]
workload = "test=workload"
mode = "func"
from_ns = "dark_start_ns"
to_ns = "dark_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave ignores protection: privileged, secure and instruction accesses are served alike, as the interface specification says"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low bits are both zero"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "s_axi_aresetn is asserted asynchronously and released through the AXI domain's reset synchronizer, and rst_n is synchronized by the core's on assertion and on release, so that the AXI side closes its port before the core's registers go into reset"

[decks]
extra_rules = false

[frozen]
start = "build/final/godollo_bhs.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_095229_", "_095811_", "_129446_", "_133258_", "_137613_", "_137614_", "_137615_", "_137618_", "_137619_", "_137633_", "_144949_", "hold25037", "rebuffer22307"]
reason = "these thirteen cells fed only the old next-state logic of the four changed registers and are swept"

# bounds from the patch's own synthesis (25 cone cells, 20 leaves, 4 changed register inputs, 4 new
# inputs) and from the start's 32 cells ahead of those inputs; the run record of release 1.2 derives them
[[goal]]
figure = "cells_added"
max = 58

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 106
