#!/usr/bin/env python3
"""Revision B's cones to replace in revision A's database, as Tcl data for flow/eco_revb.tcl."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
CHANGED_UNITS = ("u_events.",)

cell_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\($")
pin_pattern = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
port_pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_bus(text):
    text = text.strip()
    if not text.startswith("{"):
        return [net_name(text)]
    parts = [part for part in re.split(r"\s*,\s*", text[1:-1].strip()) if part]
    return [net_name(part) for part in parts]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        current = None
        with open(path) as source:
            for line in source:
                match = port_pattern.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for index in range(int(low), int(high) + 1):
                            self.ports[f"{name}[{index}]"] = direction
                    continue
                match = cell_pattern.match(line)
                if match:
                    current = (net_name(match.group(2)), match.group(1), {})
                    continue
                if current is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin, connection = match.groups()
                    nets = split_bus(connection)
                    if len(nets) == 1 and not connection.strip().startswith("{"):
                        current[2][pin] = nets[0]
                    else:
                        width = len(nets)
                        for offset, net in enumerate(nets):
                            current[2][f"{pin}[{width - 1 - offset}]"] = net
                elif line.strip() == ");":
                    name, master, pins = current
                    self.cells[name] = (master, pins)
                    current = None
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if base_pin(pin) in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)


def base_pin(pin):
    return pin.split("[")[0]


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "fake"))


def cone_supports(netlist):
    memo = {}

    def support(net):
        if net in memo:
            return memo[net]
        driver = netlist.driver.get(net)
        if driver is None:
            value = frozenset([("open", net)])
        elif driver[0] == "port":
            value = frozenset([driver])
        else:
            master, pins = netlist.cells[driver[0]]
            if is_sequential(master):
                value = frozenset([driver])
            else:
                value = frozenset().union(*(support(n) for p, n in pins.items() if base_pin(p) not in OUTPUT_PINS))
        memo[net] = value
        return value

    endpoints = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_sequential(master):
            continue
        for pin, net in pins.items():
            if base_pin(pin) not in OUTPUT_PINS and pin not in CLOCK_PINS:
                endpoints[(name, pin)] = support(net)
    for name, direction in netlist.ports.items():
        if direction == "output":
            endpoints[("port", name)] = support(name)
    return endpoints


def clock_source(netlist, cell):
    master, pins = netlist.cells[cell]
    for pin in CLOCK_PINS:
        if pin in pins:
            driver = netlist.driver.get(pins[pin])
            if driver is None:
                return None
            return driver[1] if driver[0] == "port" else driver[0]
    return None


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    parser.add_argument("output")
    parser.add_argument("--replace", nargs="*", default=[], metavar="PATTERN",
                        help="further registers whose cones are replaced")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    old = Netlist(args.revision_a)
    new = Netlist(args.revision_b)
    old_endpoints = cone_supports(old)
    new_endpoints = cone_supports(new)

    # Sequential cells that come, go or change
    old_sequential = {name for name, (master, _) in old.cells.items() if is_sequential(master)}
    new_sequential = {name for name, (master, _) in new.cells.items() if is_sequential(master)}
    added = sorted(new_sequential - old_sequential)
    removed = sorted(old_sequential - new_sequential)
    for name in sorted(old_sequential & new_sequential):
        if old.cells[name][0] != new.cells[name][0]:
            sys.exit(f"revb_patch: {name} is {old.cells[name][0]} in A and {new.cells[name][0]} in B")
        if name.startswith("u_") and clock_source(old, name) != clock_source(new, name):
            sys.exit(f"revb_patch: {name} changes clock from {clock_source(old, name)} to {clock_source(new, name)}")

    # Endpoints to replace: every input of the event unit's sequential cells,
    # and any other endpoint that is new or whose cone reads other cells or
    # ports. Synthesis maps unchanged logic differently from run to run, so
    # cones are not compared gate by gate; the equivalence check of the
    # result against revision B's netlist decides. The register file changes
    # only in its read word, whose every bit now reads the moderation word,
    # so its changed endpoints are found by their sources like the rest.
    def changed(key, support):
        if key[0].startswith(CHANGED_UNITS):
            return True
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.replace):
            return True
        return old_endpoints.get(key) != support

    replaced = sorted(key for key, support in new_endpoints.items() if changed(key, support))

    # Revision B's gates behind those endpoints
    gates = set()
    stack = [new.cells[key[0]][1][key[1]] if key[0] != "port" else key[1] for key in replaced]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = new.cells[driver[0]]
        if is_sequential(master):
            continue
        gates.add(driver[0])
        stack.extend(n for p, n in pins.items() if base_pin(p) not in OUTPUT_PINS)

    # Where each net of the patch starts: a port, a sequential cell's output or a new gate
    def source(net):
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"revb_patch: net {net} has no driver in B")
        if driver[0] == "port":
            return ["port", driver[1]]
        cell, pin = driver
        if cell in gates:
            return ["net", net]
        return ["pin", cell, pin]

    with open(args.output, "w") as out:
        out.write(f"# {len(replaced)} endpoints, {len(gates)} gates, {len(added)} sequential cells added, "
                  f"{len(removed)} removed\n")
        out.write("set revb_added {\n")
        for name in added:
            master, pins = new.cells[name]
            clock = next((pins[p] for p in CLOCK_PINS if p in pins), "")
            out.write(f"  {{{tcl_word(name)} {master} {tcl_word(clock)} {tcl_word(str(clock_source(new, name)))}}}\n")
        out.write("}\nset revb_removed {\n")
        for name in removed:
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\nset revb_gates {\n")
        for name in sorted(gates):
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {tcl_word(' '.join(source(net)))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\nset revb_endpoints {\n")
        for cell, pin in replaced:
            net = pin if cell == "port" else new.cells[cell][1][pin]
            out.write(f"  {{{tcl_word(cell)} {tcl_word(pin)} {tcl_word(' '.join(source(net)))}}}\n")
        out.write("}\n")

    print(f"revb_patch: {len(replaced)} endpoints replaced of {len(new_endpoints)}, {len(gates)} gates, "
          f"{len(added)} sequential cells added, {len(removed)} removed")
    by_unit = defaultdict(int)
    for cell, pin in replaced:
        by_unit[cell.split(".")[0] if cell != "port" else "port"] += 1
    print("revb_patch: replaced endpoints by unit: " +
          ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))


if __name__ == "__main__":
    main()
