import glob
import os
import re
import sys

inputs = sys.argv[1]
folder = os.path.basename(os.path.normpath(inputs))


# The RTL ties scan_out low and the layout drives it from the chains, so both
# designs are compared without that port, as sign-off's [[inserted]] entry
# does. Each copy keeps the port's net as a wire.
def without_scan_out(name):
    text = open(os.path.join(inputs, name)).read()
    header = re.search(r"module\s+seychelles_sde\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        raise SystemExit(f"{name} has no port scan_out")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"^\s*output\s*(\[\d+:\d+\])\s*scan_out\s*;", re.M)
    has_wire = re.search(r"^\s*wire\s*\[\d+:\d+\]\s*scan_out\s*;", text, re.M)
    text = declaration.sub("" if has_wire else r" wire \1 scan_out;", text, count=1)
    copy = name.replace(".v", "_without_scan_out.v")
    with open(os.path.join(inputs, copy), "w") as handle:
        handle.write(text)
    return copy


reference = without_scan_out("reference.v")
placed = without_scan_out("placed.v")
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
libraries = []
for vt in ("RVT", "LVT", "SLVT"):
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        libraries += sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_*"))
for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256"):
    libraries.append(f"{lib_dir}/{macro}.lib")
libraries = [os.path.realpath(path) for path in libraries]

quoted = ", ".join(f"'{path}'" for path in libraries)
print(f"""input_paths:
  - ['{folder}/{reference}', '{folder}/reference.v.boxes']
  - ['{folder}/{placed}', '{folder}/reference.v.boxes']
verilog_design1_top: 'seychelles_sde'
verilog_design2_top: 'seychelles_sde'
liberty_files: [{quoted}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_cfg', 'clk_rd']
control_rule: off
constants: {{scan_en: 0}}
hints: ['{folder}/hints']
threads: 8
budget_wall_s: 1200
report_json: 'report.json'""")
