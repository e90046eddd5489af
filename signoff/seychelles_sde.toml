include = ["signoff/seychelles_sde.limits.toml", "signoff/bump_sources.toml"]
design = "design.json"
patience = 3

# clk_cfg is clk_core divided by two in the same PLL, and rises with every
# other clk_core edge
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/route/seychelles_sde.def"
gds = "build/flow/route/seychelles_sde.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# channel 3, bits 511:384, has no lane at three lanes
[[allow]]
what = "unread_input"
names = [
  "replay_data[384]", "replay_data[385]", "replay_data[386]", "replay_data[387]", "replay_data[388]", "replay_data[389]",
  "replay_data[390]", "replay_data[391]", "replay_data[392]", "replay_data[393]", "replay_data[394]", "replay_data[395]",
  "replay_data[396]", "replay_data[397]", "replay_data[398]", "replay_data[399]", "replay_data[400]", "replay_data[401]",
  "replay_data[402]", "replay_data[403]", "replay_data[404]", "replay_data[405]", "replay_data[406]", "replay_data[407]",
  "replay_data[408]", "replay_data[409]", "replay_data[410]", "replay_data[411]", "replay_data[412]", "replay_data[413]",
  "replay_data[414]", "replay_data[415]", "replay_data[416]", "replay_data[417]", "replay_data[418]", "replay_data[419]",
  "replay_data[420]", "replay_data[421]", "replay_data[422]", "replay_data[423]", "replay_data[424]", "replay_data[425]",
  "replay_data[426]", "replay_data[427]", "replay_data[428]", "replay_data[429]", "replay_data[430]", "replay_data[431]",
  "replay_data[432]", "replay_data[433]", "replay_data[434]", "replay_data[435]", "replay_data[436]", "replay_data[437]",
  "replay_data[438]", "replay_data[439]", "replay_data[440]", "replay_data[441]", "replay_data[442]", "replay_data[443]",
  "replay_data[444]", "replay_data[445]", "replay_data[446]", "replay_data[447]", "replay_data[448]", "replay_data[449]",
  "replay_data[450]", "replay_data[451]", "replay_data[452]", "replay_data[453]", "replay_data[454]", "replay_data[455]",
  "replay_data[456]", "replay_data[457]", "replay_data[458]", "replay_data[459]", "replay_data[460]", "replay_data[461]",
  "replay_data[462]", "replay_data[463]", "replay_data[464]", "replay_data[465]", "replay_data[466]", "replay_data[467]",
  "replay_data[468]", "replay_data[469]", "replay_data[470]", "replay_data[471]", "replay_data[472]", "replay_data[473]",
  "replay_data[474]", "replay_data[475]", "replay_data[476]", "replay_data[477]", "replay_data[478]", "replay_data[479]",
  "replay_data[480]", "replay_data[481]", "replay_data[482]", "replay_data[483]", "replay_data[484]", "replay_data[485]",
  "replay_data[486]", "replay_data[487]", "replay_data[488]", "replay_data[489]", "replay_data[490]", "replay_data[491]",
  "replay_data[492]", "replay_data[493]", "replay_data[494]", "replay_data[495]", "replay_data[496]", "replay_data[497]",
  "replay_data[498]", "replay_data[499]", "replay_data[500]", "replay_data[501]", "replay_data[502]", "replay_data[503]",
  "replay_data[504]", "replay_data[505]", "replay_data[506]", "replay_data[507]", "replay_data[508]", "replay_data[509]",
  "replay_data[510]", "replay_data[511]",
]
reason = "channel 3 of the replay bus has no decode lane in the three-lane block"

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

# the outline fixed at RTL freeze: 54% of the core less the keep-out, 1.6:1
[[goal]]
figure = "core_width_um"
min = 219.83
max = 219.84

[[goal]]
figure = "core_height_um"
min = 137.42
max = 137.44

[[goal]]
figure = "die_width_um"
min = 221.99
max = 222.00

[[goal]]
figure = "die_height_um"
min = 139.58
max = 139.60
