# Release 2.3: release 2.2's routed layout with the lock-lost flag and ID
# version 0x03, made in the metal layers alone by spare cells and new wires,
# from the grade's sources with the patches of four_lanes_1100mhz_lock_lost/
# (specification, Metal-only change of release 2.3)
include = [
  "signoff/seychelles_sde_four_lanes_1100mhz.limits.toml",
  "signoff/bump_sources_four_lanes.toml",
  "signoff/seychelles_sde_four_lanes_1100mhz_lock_lost.faults.toml",
]
design = "four_lanes_1100mhz_lock_lost/design.json"
patience = 3

# clk_cfg is clk_core divided by two in the same PLL, and rises with every
# other clk_core edge
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/four_lanes_1100mhz_lock_lost/flow/synth/synth.v"
def = "build/four_lanes_1100mhz_lock_lost/flow/change/seychelles_sde.def"
gds = "build/four_lanes_1100mhz_lock_lost/flow/change/seychelles_sde.gds"

# a metal-only change: every cell, its place and the fill stay as release 2.2
# routed them, with its pins, their order and the outline
[frozen]
start = "build/four_lanes_1100mhz_spares/flow/route/seychelles_sde.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 2.3 reuses release 2.2's base-layer masks and takes its place in the ASIC, so it may rewire spare cells in metal and add, move or resize none, and keeps the outline, the pins and their order"

[[mode]]
name = "func"
sdc = ["four_lanes_1100mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["four_lanes_1100mhz/shift.sdc"]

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

# release 2.0's outline, which release 2.1 kept (specification, Four-lane derivative)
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
