include = "signoff/godollo_bhs.limits.toml"
design = "build/lp/design.json"
patience = 4
# axi_clk is divided from core_clk by the chip and reaches the pins on every second core edge
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/lp/synth/godollo_bhs.v"
def = "build/lp/final/godollo_bhs.def"
gds = "build/lp/final/godollo_bhs.gds"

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

# the block is laid out anew, so only its place in the chip is held to release 1.2's layout
[frozen]
start = "build/strobe/final/godollo_bhs.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.3 takes release 1.2's place in the chip's floorplan, whose wires end on the block's pins, so the pins' shapes and order and the die and core outline stay as release 1.2 has them"

# release 1.3's power target for the dwell, memories and clock tree included
[[goal]]
figure = "power_mw"
max = 211.3
