#!/usr/bin/env python3
"""Writes a copy of the reframer with one bit of close_first inverted after its store in the full-word branch,
or with the last-word term of the drained word's write enable held."""
import argparse
import sys

STORE = "          close_first[abort]                          = (start_state == IDLE) || first_open;\n"
WRITE = "(!ring_last[tail] || ring_count[tail] > CRC_BYTES)"
HELD = {
    "last": "(!1'b1 || ring_count[tail] > CRC_BYTES)",
    "term": "(1'b1 || ring_count[tail] > CRC_BYTES)",
}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--bit", type=int, choices=(0, 1))
parser.add_argument("--iteration", type=int, choices=(0, 1, 2))
parser.add_argument("--write-held", choices=sorted(HELD))
args = parser.parse_args()
if (args.write_held is None) == (args.bit is None or args.iteration is None):
    sys.exit("mutate_reframer: give either --bit and --iteration, or --write-held")

with open(args.source) as handle:
    text = handle.read()
if args.write_held is None and text.count(STORE) != 1:
    sys.exit(f"mutate_reframer: the store of close_first is not found once in {args.source}")
if args.write_held is not None and text.count(WRITE) != 1:
    sys.exit(f"mutate_reframer: the write enable's last-word term is not found once in {args.source}")
if text.count("module lsw_reframer #(") != 1:
    sys.exit(f"mutate_reframer: the module header is not found once in {args.source}")

if args.write_held is None:
    inverted = (f"          if (i == {args.iteration}) begin\n"
                f"            close_first[{args.bit}] = ~close_first[{args.bit}];\n"
                f"          end\n")
    text = text.replace(STORE, STORE + inverted)
else:
    text = text.replace(WRITE, HELD[args.write_held])
text = text.replace("module lsw_reframer #(", "module lsw_reframer_mutant #(")
with open(args.output, "w") as handle:
    handle.write(text)
