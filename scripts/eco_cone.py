#!/usr/bin/env python3
"""Writes the edits that bring a resynthesised netlist's changed logic into a routed one.

The two synthesised netlists, before and after the RTL change, are compared
register by register: each input pin of a register, latch, clock gate, macro
or pad, and each output port, gets a structural signature of its fan-in cone
back to register outputs and ports. Where a signature differs, or the
register is new, the new netlist's cone is copied into the routed netlist.
A gate of the cone whose signature the old synthesis also has, driven in the
routed netlist by a cell of the same name and function, is not copied: its
routed net is used. The result is a Tcl file of OpenROAD network edits.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


class Fault(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)\}", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(3))
                if direction:
                    pins[pin.group(2)] = direction.group(1)
            # Pins with timing groups, and buses, hold groups of their own.
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins.setdefault(pin.group(1), pin.group(2))
            directions[name] = pins
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
                    "clock_gating_integrated_cell" in body:
                sequential.add(name)
    return directions, sequential


# NETLIST
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-F_]+)|(\d+|[(){},.;:\[\]])")


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield match.group(1)
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            raise Fault(f"a constant in the netlist: {match.group(3)}")
        else:
            yield match.group(4)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}        # name: (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = list(tokens(statement + " "))
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words)
                continue
            if words[0] == "assign":
                raise Fault(f"{path}: an assign statement")
            self.instance(words)

    def declare(self, words):
        kind = words[0]
        width = None
        rest = words[1:]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        names = [word for word in rest if word != ","]
        for name in names:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def instance(self, words):
        master, name = words[0], words[1]
        if words[2] != "(":
            raise Fault(f"{self.path}: cannot read the instance {name}")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                assert words[index + 2] == "("
                index += 3
                nets = []
                depth = 0
                while True:
                    word = words[index]
                    index += 1
                    if word == "{":
                        depth += 1
                    elif word == "}":
                        depth -= 1
                    elif word == ")" and depth == 0:
                        break
                    elif word not in (",",):
                        nets.append(word)
                if len(nets) == 1 and not pin.endswith("]"):
                    pins[pin] = nets[0]
                elif nets:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            else:
                index += 1
        self.cells[name] = (master, pins)


# Buffers and inverter pairs are not logic: their signatures pass through.
BUFFERS = {"sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3", "sg13g2_dlygate4sd4"}
INVERTERS = {"sg13g2_inv"}


def base_function(master):
    return re.sub(r"_\d+$", "", master)


class Design:
    """A netlist with its drivers, loads and signatures."""

    def __init__(self, netlist, directions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.sequential = sequential
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise Fault(f"{netlist.path}: no Liberty for {master}")
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise Fault(f"{netlist.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.inverse = {}

    def direction(self, master, pin):
        pins = self.directions[master]
        if pin in pins:
            return pins[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        for name, direction in pins.items():
            if re.sub(r"\[.*\]$", "", name) == bus:
                return direction
        raise Fault(f"{master} has no pin {pin}")

    def boundary(self, name):
        master = self.netlist.cells[name][0]
        return master in self.sequential or master.startswith(("RM_", "sg13g2_IOPad")) or \
            not any(direction == "input" for direction in self.directions[master].values())

    def combinational(self, name):
        master = self.netlist.cells[name][0]
        return not self.boundary(name) or (master.startswith("sg13g2_tie"))

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net not in self.driver:
            value = ("port", net) if net in self.netlist.inputs else ("open", net)
        else:
            name, pin = self.driver[net]
            master, pins = self.netlist.cells[name]
            if master.startswith("sg13g2_tie"):
                value = ("tie", master)
            elif self.boundary(name):
                value = ("register", name, pin)
            elif base_function(master) in BUFFERS:
                value = self.signature(next(n for p, n in pins.items() if self.direction(master, p) == "input"))
                self.memo[net] = value
                return value
            elif base_function(master) in INVERTERS:
                inner = self.signature(next(n for p, n in pins.items() if self.direction(master, p) == "input"))
                if inner in self.inverse:
                    value = self.inverse[inner]
                else:
                    value = hash(("not", inner))
                    self.inverse[value] = inner
                self.memo[net] = value
                return value
            else:
                inputs = tuple(sorted((p, self.signature(n)) for p, n in pins.items()
                                      if self.direction(master, p) == "input"))
                value = ("gate", base_function(master), pin, inputs)
        value = hash(value)
        self.memo[net] = value
        return value

    def endpoints(self):
        """Every input pin of a boundary cell, and every output port."""
        points = {}
        for name, (master, pins) in self.netlist.cells.items():
            if master.startswith("sg13g2_tie") or not self.boundary(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    points[(name, pin)] = net
        for port in self.netlist.outputs:
            points[("port", port)] = port
        return points


def escaped(name):
    """A name as the database keeps one read from Verilog, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_name(name):
    if re.fullmatch(r"[\w.]+", name):
        return name
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the synthesised netlist of the routed design")
    parser.add_argument("--new", required=True, help="the synthesised netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="the routed netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--points", required=True, help="the equivalence report of the cut new synthesis against the old")
    parser.add_argument("--scan-twins", required=True, help="flop=scanflop pairs, comma-separated")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.lib)
    old = Design(Netlist(args.old), directions, sequential)
    new = Design(Netlist(args.new), directions, sequential)
    routed = Netlist(args.routed)
    twins = dict(pair.split("=") for pair in args.scan_twins.split(","))

    # CHANGED ENDPOINTS
    # The equivalence checker's differing points, with the new registers cut
    # out of the new synthesis, name the registers whose next state changed.
    new_registers = sorted(name for name in set(new.netlist.cells) - set(old.netlist.cells)
                           if new.boundary(name) and not new.netlist.cells[name][0].startswith("sg13g2_tie"))
    for name in new_registers:
        if new.netlist.cells[name][0] not in twins:
            raise Fault(f"the new cell {name} is not a register with a scan twin")
        if name in routed.cells:
            raise Fault(f"the new register {name} is already in the routed netlist")
    report = json.load(open(args.points))
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided"):
        raise Fault(f"{args.points}: {diagnosis['undecided']} points are not decided")
    if report.get("verdict") == "EQUIVALENT" or not diagnosis.get("failing"):
        raise Fault(f"{args.points}: no differing points, so the change reaches no register")
    changed_points = []
    for point in diagnosis["failing"]:
        name, kind = point["golden"].rsplit(":", 1)
        if kind != "data":
            raise Fault(f"the point {point['golden']} differs, which this ECO does not handle")
        if name not in routed.cells or name not in new.netlist.cells:
            raise Fault(f"the changed register {name} is not in both netlists")
        changed_points.append((name, "D"))
    changed_points.sort()
    new_points = new.endpoints()

    # OLD GATES BY SIGNATURE
    old_gates = defaultdict(list)
    for net, (name, pin) in old.driver.items():
        if not old.boundary(name) and not old.netlist.cells[name][0].startswith("sg13g2_tie"):
            old_gates[old.signature(net)].append((name, pin))

    def routed_net(name, pin):
        cell = routed.cells.get(name)
        if cell is None:
            return None
        return cell[1].get(pin)

    # CONE COPY
    gates = []          # (name, master, {pin: net})
    nets = []
    mapped = {}
    reused = set()
    counter = {"gate": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"{args.prefix}_net{counter['net']}"
        nets.append(name)
        return name

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net not in new.driver:
            if net in new.netlist.inputs:
                raise Fault(f"the cone reaches the port {net} without its pad")
            raise Fault(f"the cone reaches the undriven net {net}")
        name, pin = new.driver[net]
        master, pins = new.netlist.cells[name]
        if master.startswith("sg13g2_tie") or not new.boundary(name):
            for old_name, old_pin in old_gates.get(new.signature(net), []):
                routed_cell = routed.cells.get(old_name)
                if routed_cell and base_function(routed_cell[0]) == base_function(old.netlist.cells[old_name][0]):
                    target = routed_cell[1].get(old_pin)
                    if target:
                        mapped[net] = target
                        reused.add(old_name)
                        return target
            counter["gate"] += 1
            gate = f"{args.prefix}_cell{counter['gate']}"
            output = new_net()
            mapped[net] = output
            connections = {pin: output}
            for input_pin, input_net in sorted(pins.items()):
                if new.direction(master, input_pin) == "input":
                    connections[input_pin] = map_net(input_net)
            gates.append((gate, master, connections))
            return output
        if name in new_registers:
            output = new_net()
            mapped[net] = output
            return output
        target = routed_net(name, pin)
        if target is None:
            raise Fault(f"the register {name} has no net on {pin} in the routed netlist")
        mapped[net] = target
        return target

    endpoint_nets = []
    for name, pin in changed_points:
        endpoint_nets.append((name, pin, routed_net(name, pin), map_net(new_points[(name, pin)])))
    register_pins = []
    for name in new_registers:
        master, pins = new.netlist.cells[name]
        if master not in twins:
            raise Fault(f"the new register {name} is a {master}, which has no scan twin")
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                register_pins.append((name, pin, map_net(net)))
            elif pin == "D":
                register_pins.append((name, pin, map_net(net)))

    # REGISTER GROUPS
    # The old registers that share a new one's clock and reset, among which
    # the layout stage finds the nearest for its clock leaf, reset net, scan
    # enable and scan chain.
    groups = {}
    group_of = {}
    for name in new_registers:
        master, pins = new.netlist.cells[name]
        key = tuple(new.signature(pins[pin]) if pin in pins else None for pin in ("CLK", "RESET_B"))
        if key not in groups:
            members = []
            for other, (other_master, other_pins) in sorted(new.netlist.cells.items()):
                if other in new_registers or other_master not in twins or other not in routed.cells:
                    continue
                if tuple(new.signature(other_pins[pin]) if pin in other_pins else None
                         for pin in ("CLK", "RESET_B")) == key:
                    members.append(other)
            if not members:
                raise Fault(f"no old register shares the clock and reset of {name}")
            groups[key] = (f"group{len(groups) + 1}", members)
        group_of[name] = groups[key][0]

    # EDITS
    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/eco_cone.py from the old and new synthesis and the routed netlist.\n")
        out.write("\n# NEW REGISTERS\n")
        for name in new_registers:
            out.write(f"make_instance {tcl_name(escaped(name))} {twins[new.netlist.cells[name][0]]}\n")
        out.write("\n# NEW GATES\n")
        for gate, master, _ in gates:
            out.write(f"make_instance {gate} {master}\n")
        out.write("\n# NEW NETS\n")
        for net in nets:
            out.write(f"make_net {net}\n")
        out.write("\n# GATE CONNECTIONS\n")
        for gate, master, connections in gates:
            for pin, net in sorted(connections.items()):
                out.write(f"connect_pin {tcl_name(net)} {gate}/{pin}\n")
        out.write("\n# NEW REGISTER CONNECTIONS\n")
        for name, pin, net in register_pins:
            out.write(f"connect_pin {tcl_name(net)} {tcl_name(name + '/' + pin)}\n")
        out.write("\n# CHANGED REGISTERS\n")
        for name, pin, old_net, net in endpoint_nets:
            out.write(f"disconnect_pin {tcl_name(old_net)} {tcl_name(name + '/' + pin)}\n")
            out.write(f"connect_pin {tcl_name(net)} {tcl_name(name + '/' + pin)}\n")
        out.write("\n# LISTS FOR THE LAYOUT STAGE\n")
        out.write("set eco_released_nets {\n")
        for name, pin, old_net, net in endpoint_nets:
            out.write(f"  {tcl_name(old_net)}\n")
        out.write("}\n")
        out.write("set eco_new_cells {\n")
        for name in new_registers:
            out.write(f"  {tcl_name(escaped(name))}\n")
        for gate, _, _ in gates:
            out.write(f"  {gate}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            out.write(f"  {tcl_name(escaped(name))} {group_of[name]}\n")
        out.write("}\n")
        out.write("set eco_register_groups {\n")
        for group, members in groups.values():
            out.write(f"  {group} {{\n")
            for other in members:
                out.write(f"    {tcl_name(other)}\n")
            out.write("  }\n")
        out.write("}\n")

    # REPORT
    masters = defaultdict(int)
    for _, master, _ in gates:
        masters[master] += 1
    with open(args.report, "w") as out:
        out.write(f"changed endpoints {len(changed_points)}\n")
        out.write(f"new registers {len(new_registers)}\n")
        out.write(f"cone gates copied {len(gates)}\n")
        out.write(f"old gates reused {len(reused)}\n")
        out.write(f"new nets {len(nets)}\n")
        for name, pin in changed_points:
            out.write(f"endpoint {name}/{pin}\n")
        for name in new_registers:
            out.write(f"register {name}\n")
        for master, count in sorted(masters.items()):
            out.write(f"master {master} {count}\n")
    print(f"ECO CONE {len(changed_points)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(gates)} gates copied, {len(reused)} old gates reused")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"Error: {fault}")
        sys.exit(1)
