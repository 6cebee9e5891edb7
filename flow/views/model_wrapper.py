#!/usr/bin/env python3

import re
import sys


def ports_of(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"model_wrapper: no cell {cell} in the model")
    types = {name: (int(high), int(low)) for name, high, low in
             re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text[:start])}
    ports = []
    for match in re.finditer(r'\n\s*(pin|bus)\("([^"]+)"\) \{\s*(?:bus_type : (\w+);\s*)?direction : (\w+);',
                             text[start:]):
        kind, name, bus_type, direction = match.groups()
        if kind == "pin" and "[" in name:
            continue
        if direction not in ("input", "output"):
            sys.exit(f"model_wrapper: port {name} is {direction}")
        if kind == "bus":
            if bus_type not in types:
                sys.exit(f"model_wrapper: bus {name} has no type {bus_type}")
            ports.append((name, direction, types[bus_type]))
        else:
            ports.append((name, direction, None))
    if not ports:
        sys.exit("model_wrapper: the model has no ports")
    return ports


def main(arguments):
    if len(arguments) != 4:
        sys.exit("usage: model_wrapper.py MODEL CELL TOP OUTPUT")
    model, cell, top, output = arguments
    ports = ports_of(open(model).read(), cell)
    declarations = []
    for name, direction, bits in ports:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        declarations.append(f"  {direction} {width}{name}")
    connections = [f"    .{name}({name})" for name, _, _ in ports]
    lines = [f"module {top} ("] + [",\n".join(declarations)] + [");"]
    lines += [f"  {cell} u_block ("] + [",\n".join(connections)] + ["  );", "endmodule"]
    with open(output, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
