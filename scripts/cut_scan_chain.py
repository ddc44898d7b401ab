#!/usr/bin/env python3
"""Copy a netlist with one scan flop taken out of its chain."""

import argparse
import re
import sys


def instance_span(text, name):
    escaped = re.escape("\\" + name) + r"\s+\("
    plain = r"(?<![\\\w$.])" + re.escape(name) + r"\s+\("
    match = re.search(escaped, text) or re.search(plain, text)
    if not match:
        raise SystemExit(f"cut_scan_chain: instance {name} not found")
    return match.start(), text.index(";", match.end())


def shift_input(text, span):
    match = re.compile(r"\.SCD\s*\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        raise SystemExit("cut_scan_chain: instance has no SCD connection")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_list", help="flop list written by scan_chains.py --list")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, help="flop taken out, the middle one by default")
    args = parser.parse_args()

    # Find the skipped flop and its successor
    order = {}
    with open(args.chain_list) as handle:
        for line in handle:
            chain, position, _, name = line.split(maxsplit=3)
            order[(int(chain), int(position))] = name.strip()
    if args.position is None:
        length = sum(1 for chain, _ in order if chain == args.chain)
        args.position = max(length // 2 - 1, 0)
    skipped = order.get((args.chain, args.position))
    successor = order.get((args.chain, args.position + 1))
    if skipped is None or successor is None:
        raise SystemExit(f"cut_scan_chain: chain {args.chain} has no flops {args.position} and {args.position + 1}")

    # Feed the successor from the skipped flop's own shift input
    with open(args.netlist) as handle:
        text = handle.read()
    source = shift_input(text, instance_span(text, skipped)).group(1)
    target = shift_input(text, instance_span(text, successor))
    text = text[:target.start(1)] + source + text[target.end(1):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"cut_scan_chain: chain {args.chain} now skips {skipped}; {successor} shifts from {source.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
