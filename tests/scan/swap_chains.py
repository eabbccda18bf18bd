#!/usr/bin/env python3
import argparse
import re
import sys


def bus(text, pin):
    match = re.search(r"\." + pin + r"\(\{([^}]*)\}\)", text)
    if match is None:
        sys.exit(f"no {pin} concatenation")
    nets = [net.strip() for net in match.group(1).split(",")]
    return match, nets


def main():
    parser = argparse.ArgumentParser(
        description="Copy a top netlist with two partition chains of one top chain in each other's place.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--chains", type=int, nargs=2, required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(r"^\s*\w+\s+\\?" + re.escape(args.instance) + r"\s*\(", text, re.MULTILINE)
    if start is None:
        sys.exit(f"no instance {args.instance}")
    end = text.index(");", start.end())
    block = text[start.start():end]

    # Bit i is the last entry but i of each concatenation
    in_match, ins = bus(block, "scan_in")
    _, outs = bus(block, "scan_out")
    width = len(ins)
    scan_in = {width - 1 - position: net for position, net in enumerate(ins)}
    scan_out = {width - 1 - position: net for position, net in enumerate(outs)}

    # Run of partition chains through the first one named
    follows = {chain: other for chain in scan_in for other in scan_out if scan_in[chain] == scan_out[other]}
    head = args.chains[0]
    while head in follows:
        head = follows[head]
    sequence = [head]
    while True:
        after = [chain for chain, before in follows.items() if before == sequence[-1]]
        if not after:
            break
        sequence.append(after[0])
    first, second = args.chains
    if second not in sequence or sequence[-1] in (first, second):
        sys.exit(f"chains {first} and {second} are not both inside the run {sequence}")

    swapped = [second if chain == first else first if chain == second else chain for chain in sequence]
    new_in = dict(scan_in)
    new_in[swapped[0]] = scan_in[sequence[0]]
    for before, chain in zip(swapped, swapped[1:]):
        new_in[chain] = scan_out[before]
    listed = ",\n    ".join(new_in[width - 1 - position] for position in range(width))
    block = block[:in_match.start()] + ".scan_in({" + listed + "})" + block[in_match.end():]

    with open(args.out, "w") as handle:
        handle.write(text[:start.start()] + block + text[end:])
    print(f"{args.instance}: partition chains {' '.join(map(str, sequence))} "
          f"now run {' '.join(map(str, swapped))}")


if __name__ == "__main__":
    main()
