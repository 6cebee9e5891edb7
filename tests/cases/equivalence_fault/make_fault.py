#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+|[^()\s]*)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def fail(message):
    sys.exit(f"make_fault: {message}")


# LIBRARY
# Pin directions of every cell, and the cells that hold state (flops,
# latches, clock gates, memories), at which a cone stops.
def read_liberty(files):
    directions = collections.defaultdict(dict)
    stateful = set()
    for name in files:
        cell = pin = None
        for line in open(name):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)", line)
            if match:
                pin = match.group(1)
                continue
            if cell is None:
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                directions[cell][pin] = match.group(1)
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", line) or \
               "clock_gating_integrated_cell" in line:
                stateful.add(cell)
    if not directions:
        fail("no pins in the Liberty files")
    outputs = {cell: {pin for pin, way in pins.items() if way == "output"} for cell, pins in directions.items()}
    return directions, outputs, stateful


def nets_of(value):
    value = value.strip()
    if value.startswith("{"):
        return [item.strip() for item in value[1:-1].split(",") if item.strip()]
    return [value] if value else []


# NETLIST
def read_netlist(path, outputs):
    text = open(path).read()
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        fail(f"no module header in {path}")
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} joins nets by assign, which the cone search does not follow")

    ports = {"input": [], "output": []}
    for kind, high, low, name in PORT.findall(text):
        if high:
            step = 1 if int(high) >= int(low) else -1
            ports[kind] += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        else:
            ports[kind].append(name)

    cells = {}
    driver = {}
    for match in CELL.finditer(text, header.end()):
        kind, name, body = match.groups()
        pins = {}
        for pin, value in PIN.findall(body):
            pins[pin] = nets_of(value)
            if pin in outputs.get(kind, ()):
                for net in pins[pin]:
                    driver[net] = name

        # Fill cells have no pins and no timing model, so they are left out.
        # A connected cell must be in the library.
        if kind not in outputs:
            if any(pins.values()):
                fail(f"cell {name} is of type {kind}, which no Liberty file holds")
            continue
        cells[name] = (kind, pins, match.start(1))
    if not cells:
        fail(f"no cells in {path}")
    return text, ports, cells, driver


# SEARCH
def fan_in(net, cells, driver, stateful):
    gates = []
    registers = []
    inputs = []
    seen = set()
    queue = collections.deque([net])
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        name = driver.get(net)
        if name is None:
            inputs.append(net)
            continue
        kind, pins, _ = cells[name]
        if kind in stateful:
            registers.append(name)
            continue
        gates.append(name)
        for pin in sorted(pins):
            queue.extend(pins[pin])
    return gates, registers, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("faulty")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--from-cell", required=True)
    parser.add_argument("--to-cell", required=True)
    parser.add_argument("--data-pin", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="inputs that are clocks, resets or constants")
    parser.add_argument("--skip", type=int, default=0, help="candidate gates passed over, in search order")
    args = parser.parse_args()

    directions, outputs, stateful = read_liberty(args.liberty)
    for kind in (args.from_cell, args.to_cell):
        if kind not in directions:
            fail(f"no cell {kind} in the Liberty files")
    if directions[args.from_cell] != directions[args.to_cell]:
        fail(f"{args.from_cell} and {args.to_cell} have different pins")
    text, ports, cells, driver = read_netlist(args.netlist, outputs)
    free_inputs = set(ports["input"]) - set(args.held)

    # The gate is taken from the data cone of a register that drives an
    # output port, nearest that register first, so that a trace from reset
    # needs only a few cycles to show the difference at the port.
    for port in ports["output"]:
        _, port_registers, _ = fan_in(port, cells, driver, stateful)
        for register in port_registers:
            kind, pins, _ = cells[register]
            if args.data_pin not in pins:
                continue
            gates, _, inputs = fan_in(pins[args.data_pin][0], cells, driver, stateful)
            if not free_inputs & set(inputs):
                continue
            for gate in gates:
                if cells[gate][0] != args.from_cell:
                    continue
                if args.skip > 0:
                    args.skip -= 1
                    continue
                start = cells[gate][2]
                faulty = text[:start] + args.to_cell + text[start + len(args.from_cell):]
                open(args.faulty, "w").write(faulty)
                print(f"{gate}: {args.from_cell} -> {args.to_cell}, gate {gates.index(gate) + 1} of {len(gates)} "
                      f"in the cone of {register}.{args.data_pin}, which drives {port}")
                return
    fail(f"no {args.from_cell} in the data cone of a register that drives an output port")


if __name__ == "__main__":
    main()
