include = "signoff/godollo_bhs.limits.toml"
design = "build/v22/design.json"
patience = 4
# axi_clk is divided from core_clk by the chip and reaches the pins on every second core edge
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/v22/synth/godollo_bhs.v"
def = "build/v22/final/godollo_bhs.def"
gds = "build/v22/final/godollo_bhs.gds"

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
from_ns = "dwell_start_ns"
to_ns = "dwell_end_ns"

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

# release 2.2 is a new layout of release 2.1's function with four faults mended; it keeps the outline and
# the pin shapes of release 2.0, which release 2.1 kept, so that it takes release 2.1's place in the chip
[frozen]
start = "build/v2/final/godollo_bhs.def"
keep = ["pins", "outline"]
reason = "release 2.2 takes release 2.1's place in the chip's floorplan, so it keeps the outline and pins that releases 2.0 and 2.1 share"

# release 2.0's outline at 62% starting utilization of release 1.3's netlist
[[goal]]
figure = "die_area_um2"
max = 3560000

# release 2.0's power target for the dwell, memories and clock tree included
[[goal]]
figure = "power_mw"
max = 170.0
