#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_shift_top_chain_short.py RECORD OUT")
source, copy = sys.argv[1:3]
with open(source) as file:
    lines = file.read().splitlines(keepends=True)

# chain 0 loses the top flop just ahead of its first lockup latch
header = next((index for index, line in enumerate(lines) if line.startswith("chain 0 ")), None)
if header is None:
    sys.exit(f"{source}: no chain 0")
match = re.search(r" top_flops (\d+) ", lines[header])
latch = next((index for index in range(header + 1, len(lines))
              if lines[index].startswith("  latch:") or lines[index].startswith("chain ")), None)
if not match or latch is None or not lines[latch].startswith("  latch:"):
    sys.exit(f"{source}: chain 0 has no top flop count or no lockup latch")
flop = lines[latch - 1].strip()
if latch - 1 == header or re.match(r"(latch|partition):", flop):
    sys.exit(f"{source}: no top flop ahead of chain 0's first lockup latch")

flops = int(match.group(1))
lines[header] = lines[header].replace(match.group(0), f" top_flops {flops - 1} ")
del lines[latch - 1]
with open(copy, "w") as file:
    file.writelines(lines)
print(f"{copy}: chain 0 without {flop}, {flops - 1} top flops")
