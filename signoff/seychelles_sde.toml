include = "signoff/seychelles_sde.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/route/seychelles_sde.def"
gds = "build/route/seychelles_sde.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_pointer_gray*", "u_issue.read_pointer_gray*"]
reason = "readout pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_flush.request*", "u_ingress.u_flush.acknowledge*", "u_issue.u_flush.request*", "u_issue.u_flush.acknowledge*"]
reason = "the four flush levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_tag_column.*"]
reason = "the tag column is FIFO storage read under the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_rd_n"]
reason = "each reset is registered at the pin in its own clock domain"
