#!/usr/bin/env python3
"""Writes a copy of the CRC unit (module lsw_crc32_mutant) with one register stage's load
condition held at 1: --stage data loads the data stage in every cycle, as the top's control
survivor 107 does; --stage state loads the state loop in every cycle, a control that must
change the CRC."""
import argparse
import sys

# Each stage's load, and the same load held at 1
LOADS = {
    "data": ("    if (in_valid) begin\n      data_first <= in_first;\n",
             "    if (1'b1) begin\n      data_first <= in_first;\n"),
    "state": ("    if (data_valid) begin\n      state      <= state_advanced ^ data_sum;\n",
              "    if (1'b1) begin\n      state      <= state_advanced ^ data_sum;\n"),
}
HEADER = "module lsw_crc32 #("

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--stage", choices=sorted(LOADS), required=True)
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
load, held = LOADS[args.stage]
if text.count(load) != 1:
    sys.exit(f"mutate_crc32: the {args.stage} stage's load is not found once in {args.source}")
if text.count(HEADER) != 1:
    sys.exit(f"mutate_crc32: the module header is not found once in {args.source}")
text = text.replace(load, held).replace(HEADER, "module lsw_crc32_mutant #(")
with open(args.output, "w") as handle:
    handle.write(text)
