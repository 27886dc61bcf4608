#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_shift_channel_scan_in_tied.py NETLIST OUT")
source, copy = sys.argv[1:3]
with open(source) as file:
    text = file.read()

# the port buffer at the head of chain 6 takes a constant 0
text, count = re.subn(r"\(\.A\(scan_in\[6\]\),", "(.A(1'b0),", text)
if count != 1:
    sys.exit(f"{source}: {count} buffers on scan_in[6], 1 expected")
with open(copy, "w") as file:
    file.write(text)
print(f"{copy}: scan_in[6] tied to 0")
