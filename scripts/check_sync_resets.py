#!/usr/bin/env python3
# Synchronous reset check
import re
import sys

# Flops with an asynchronous set or clear in the ASAP7 library
ASYNCHRONOUS = re.compile(r"^\s*(DFFASR\w*|\w*ASYNC\w*)\s+(\S+)", re.M)
FLOP = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+\S+", re.M)

if len(sys.argv) != 2:
    sys.exit("usage: check_sync_resets.py NETLIST")

path = sys.argv[1]
print(f"check_sync_resets: reading {path}")
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"FAIL: cannot read {path}: {error}")

# Count flops so that an empty or unmapped netlist fails
flops = len(FLOP.findall(text))
if flops == 0:
    sys.exit("FAIL: no mapped flops found")

found = ASYNCHRONOUS.findall(text)
print(f"check_sync_resets: {flops} flops, {len(found)} with an asynchronous set or clear")
for cell, name in found[:20]:
    print(f"  {cell} {name}")
if found:
    sys.exit("FAIL: the netlist holds flops with an asynchronous set or clear")
print("PASS: every flop resets synchronously")
