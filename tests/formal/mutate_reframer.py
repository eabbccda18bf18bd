#!/usr/bin/env python3
"""Writes a copy of the reframer with one bit of close_first inverted after its store in the full-word branch."""
import argparse
import sys

STORE = "          close_first[abort]                          = (start_state == IDLE) || first_open;\n"

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--bit", type=int, choices=(0, 1), required=True)
parser.add_argument("--iteration", type=int, choices=(0, 1, 2), required=True)
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
if text.count(STORE) != 1:
    sys.exit(f"mutate_reframer: the store of close_first is not found once in {args.source}")
if text.count("module lsw_reframer #(") != 1:
    sys.exit(f"mutate_reframer: the module header is not found once in {args.source}")

inverted = (f"          if (i == {args.iteration}) begin\n"
            f"            close_first[{args.bit}] = ~close_first[{args.bit}];\n"
            f"          end\n")
text = text.replace(STORE, STORE + inverted)
text = text.replace("module lsw_reframer #(", "module lsw_reframer_mutant #(")
with open(args.output, "w") as handle:
    handle.write(text)
