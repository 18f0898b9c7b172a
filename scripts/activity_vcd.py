#!/usr/bin/env python3
import argparse
import re
import sys

# NAMES
# Verilator writes an escaped instance name as it stands, so a scope reads
# u_xbar/g_centre[4].flit_q[59]$_DFF_P_. OpenROAD keeps the '/' of such a name
# and escapes its brackets, and the VCD reader joins the scopes with '/'
# before it looks the pin up, so the brackets are escaped here the same way.
SCOPE = re.compile(r"^(\s*\$scope\s+\w+\s+)(\S+)(\s+\$end\s*)$")
UNIT = re.compile(r"([0-9]+)\s*(ms|us|ns|ps|fs)")
NS = {"ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--end-ns", type=float, required=True)
arguments = parser.parse_args()

scopes = 0
variables = 0
changes = 0
with open(arguments.input) as source, open(arguments.output, "w") as target:
    # HEADER
    scale = None
    timescale = ""
    for line in source:
        found = SCOPE.match(line)
        if found:
            name = re.sub(r"([\[\]])", r"\\\1", found.group(2))
            scopes += name != found.group(2)
            line = found.group(1) + name + found.group(3)
        elif line.lstrip().startswith("$var"):
            variables += 1
        elif line.startswith("$timescale") or timescale:
            timescale += line
            if "$end" in line:
                unit = UNIT.search(timescale)
                scale = int(unit.group(1)) * NS[unit.group(2)] if unit else None
                timescale = ""
        target.write(line)
        if line.startswith("$enddefinitions"):
            break
    if scale is None:
        sys.exit(f"error: no timescale in {arguments.input}")

    # WINDOW
    # The trace starts at the window's start and runs to the end of the
    # simulation. It is cut at the window's end, with a last time stamp there,
    # because the reader takes the span from the first to the last stamp.
    end = round(arguments.end_ns / scale)
    first = None
    last = None
    for line in source:
        if line.startswith("#"):
            time = int(line[1:])
            if time > end:
                break
            first = time if first is None else first
            last = time
        elif line.strip():
            changes += 1
        target.write(line)
    if first is None:
        sys.exit(f"error: no time stamp up to {arguments.end_ns} ns in {arguments.input}")
    if last < end:
        target.write(f"#{end}\n")

print(f"VCD: {variables} variables, {scopes} scopes renamed, {changes} changes "
      f"from {first * scale:.1f} to {arguments.end_ns:.1f} ns")
