#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scan_models.py NETLIST TOP OUT_DIR")
netlist, top, out_dir = sys.argv[1:4]
kit = os.environ["PLATFORM_DIR"]
os.makedirs(out_dir, exist_ok=True)
libraries = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*"))
if len(libraries) != 15:
    sys.exit(f"scan_models: {len(libraries)} typical libraries found, 15 expected")

# the logic of each cell from the kit's typical Liberty
models = os.path.join(out_dir, "cells.v")
script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                        capture_output=True, text=True, timeout=600)
if result.returncode != 0:
    sys.exit(f"scan_models: yosys failed: {result.stderr.strip()[-500:]}")

with open(models) as file:
    modelled = set(re.findall(r"^module (\S+?)\(", file.read(), re.M))
with open(netlist) as file:
    text = file.read()
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))

# The Liberty reader leaves out the integrated clock gates, so they get a latch model,
# and cells without logic get empty modules.
extra = []
for cell in sorted(used - modelled):
    if cell.startswith("ICG"):
        extra.append(f"""module {cell} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        extra.append(f"module {cell} ();\nendmodule\n")
    else:
        sys.exit(f"scan_models: no model for {cell}")
with open(models, "a") as file:
    file.write("\n".join(extra))

# one declaration a port of the top, for an instance connected by name
header = re.search(rf"^module {top}\b.*?;\n(.*?)\n\n", text, re.M | re.S)
if not header:
    sys.exit(f"scan_models: no module {top} in {netlist}")
ports = re.findall(r"^\s*(?:input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", header.group(1), re.M)
if not ports:
    sys.exit(f"scan_models: no ports of {top} in {netlist}")
with open(os.path.join(out_dir, "ports.svh"), "w") as file:
    for width, name in ports:
        file.write(f"logic {width.strip()} {name};\n".replace("logic  ", "logic "))
print(f"scan_models: {len(used)} cells, {len(extra)} written here, {len(ports)} ports")
