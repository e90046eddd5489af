# Release 2.4: release 2.3's function with a clock gate on each macro clock
# pin, built again through every layer in release 2.3's outline and pins,
# from release 2.3's sources with the patches of
# four_lanes_1100mhz_low_power/ (specification, Power recovery)
include = [
  "signoff/seychelles_sde_four_lanes_1100mhz.limits.toml",
  "signoff/bump_sources_four_lanes.toml",
  "signoff/seychelles_sde_four_lanes_1100mhz_low_power.faults.toml",
]
design = "four_lanes_1100mhz_low_power/design.json"
patience = 3

# clk_cfg is clk_core divided by two in the same PLL, and rises with every
# other clk_core edge
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/four_lanes_1100mhz_low_power/flow/synth/synth.v"
def = "build/four_lanes_1100mhz_low_power/flow/route/seychelles_sde.def"
gds = "build/four_lanes_1100mhz_low_power/flow/route/seychelles_sde.gds"

# built again in every layer, in release 2.3's place in the ASIC
[frozen]
start = "build/four_lanes_1100mhz_lock_lost/flow/change/seychelles_sde.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.4 takes release 2.3's place in the ASIC, so it keeps release 2.3's outline, pins and pin order; every cell and wire is placed and routed again"

[[mode]]
name = "func"
sdc = ["four_lanes_1100mhz_low_power/func.sdc"]

[[mode]]
name = "shift"
sdc = ["four_lanes_1100mhz_low_power/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the register file answers every access OKAY (interface, Ports)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored (interface, Ports)"

[[allow]]
what = "unread_input"
names = ["axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register field reaches above bit 24 (interface, Registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 32 chains after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_pointer_gray*", "u_issue.read_pointer_gray*"]
reason = "readout pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_flush.request*", "u_ingress.u_flush.acknowledge*", "u_issue.u_flush.request*", "u_issue.u_flush.acknowledge*"]
reason = "the four flush levels cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_reset.*", "u_issue.u_reset.*"]
reason = "each side's unit reset reaches the other side of the readout buffer through a two-flop synchronizer, so that both sides in reset start the crossing from a known state"

[[crossing]]
scheme = "qualified"
from = ["u_tag_column.*"]
reason = "the tag column is FIFO storage read under the synchronized write pointer"

# a macro clock pin sends an edge only in a cycle that reads or writes its
# port, which brings the workload's power under release 2.3's 168.8 mW
# (specification, Power recovery)
[[goal]]
figure = "power_mw"
max = 150.0

# release 2.0's outline, which releases 2.1 to 2.3 kept (specification, Four-lane derivative)
[[goal]]
figure = "core_width_um"
min = 250.99
max = 251.00

[[goal]]
figure = "core_height_um"
min = 156.86
max = 156.88

[[goal]]
figure = "die_width_um"
min = 253.15
max = 253.16

[[goal]]
figure = "die_height_um"
min = 159.02
max = 159.04
