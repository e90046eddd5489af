import glob
import os
import sys

inputs = sys.argv[1]
folder = os.path.basename(os.path.normpath(inputs))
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
  - ['{folder}/reference.v', '{folder}/reference.v.boxes']
  - ['{folder}/placed.v', '{folder}/reference.v.boxes']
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
