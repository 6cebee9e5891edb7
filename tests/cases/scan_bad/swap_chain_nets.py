#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("members", help="chain members in shift order, from the chain tracer")
    parser.add_argument("output")
    parser.add_argument("--first", default="2:100", help="chain:position of the first flop")
    parser.add_argument("--second", default="5:1900", help="chain:position of the second flop")
    options = parser.parse_args()

    chains = {}
    with open(options.members) as handle:
        for line in handle:
            if line.strip():
                chain, name = line.split(None, 1)
                chains.setdefault(int(chain), []).append(name.strip())

    names = []
    for choice in (options.first, options.second):
        chain, position = (int(value) for value in choice.split(":"))
        if position >= len(chains.get(chain, [])):
            sys.exit(f"swap_chain_nets: chain {chain} has no flop {position}")
        names.append(chains[chain][position])

    with open(options.netlist) as handle:
        text = handle.read()

    # The SCD connection of each flop, found from its instance name
    spans = []
    for name in names:
        start = text.find(f" {name} ")
        if start < 0:
            sys.exit(f"swap_chain_nets: no instance {name}")
        end = text.find(");", start)
        match = re.compile(r"\.SCD\((\\\S+\s|[^()\s]+)\)").search(text, start, end)
        if not match:
            sys.exit(f"swap_chain_nets: {name} has no SCD connection")
        spans.append(match)

    first, second = sorted(spans, key=lambda match: match.start())
    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
               + first.group(1) + text[second.end(1):])
    with open(options.output, "w") as handle:
        handle.write(swapped)
    for name, match, other in ((names[0], spans[0], spans[1]), (names[1], spans[1], spans[0])):
        print(f"swap_chain_nets: {name} SCD {match.group(1).strip()} -> {other.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
