#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: equivalence_channel_output_inverter.py NETLIST OUT")
source, copy = sys.argv[1:3]
with open(source) as file:
    text = file.read()

# the inverter that drives ch_addr[5] becomes a buffer
pattern = r"INVx\w+ (\S+ \(\.A\([^)]*\),\s*\.Y\(ch_addr\[5\]\)\);)"
text, count = re.subn(pattern, r"BUFx2_ASAP7_75t_R \1", text)
if count != 1:
    sys.exit(f"{source}: {count} inverters drive ch_addr[5], 1 expected")
with open(copy, "w") as file:
    file.write(text)
print(f"{copy}: the inverter on ch_addr[5] is a buffer")
