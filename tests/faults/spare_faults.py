#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares as spares  # noqa: E402

FAULTS = ["missing_cell", "tie_fanout", "input_on_rail", "other_tie", "output_connected", "channel_empty",
          "far_flop", "gated_clock", "truncated", "no_nets", "no_spares"]


class Copy:
    def __init__(self, text):
        self.text = text

    def section(self, name):
        start = self.text.index(f"\n{name} ")
        return start, self.text.index(f"\nEND {name}\n", start)

    def remove_pin(self, inst, pin):
        start, end = self.section("NETS")
        token = f" ( {inst} {pin} )"
        where = self.text.find(token, start, end)
        if where < 0:
            raise SystemExit(f"spare_faults: {inst}/{pin} is on no net")
        self.text = self.text[:where] + self.text[where + len(token):]

    def add_pin(self, section, net, inst, pin):
        start, end = self.section(section)
        match = re.compile(rf"^ *- {re.escape(net)} ", re.M).search(self.text, start, end)
        if not match:
            raise SystemExit(f"spare_faults: no {section} entry {net}")
        self.text = self.text[:match.end()] + f"( {inst} {pin} ) " + self.text[match.end():]

    def move_pin(self, inst, pin, net):
        self.remove_pin(inst, pin)
        self.add_pin("NETS", net, inst, pin)

    def place(self, inst, x, y):
        pattern = re.compile(rf"^( *- {re.escape(inst)} \S+ .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.M)
        self.text, count = pattern.subn(lambda m: f"{m.group(1)}{round(x)} {round(y)}{m.group(2)}", self.text, count=1)
        if count != 1:
            raise SystemExit(f"spare_faults: {inst} is not placed")


def tie_loads(design, tie, pin):
    nets = [net for net, pins in design["nets"].items() if (tie, pin) in pins]
    return nets[0], [p for p in design["nets"][nets[0]] if p != (tie, pin)]


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with spare cells and one fault of the spare plan")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"))
    args = parser.parse_args()

    with open(args.def_file) as source:
        copy = Copy(source.read())
    if args.fault == "truncated":
        start, _ = copy.section("NETS")
        copy.text = copy.text[:start + (len(copy.text) - start) // 2]
        write(args, copy, "cut off in the middle of its nets")
        return
    if args.fault == "no_nets":
        start, end = copy.section("NETS")
        copy.text = copy.text[:start] + copy.text[end + len("\nEND NETS"):]
        write(args, copy, "without its NETS section")
        return
    if args.fault == "no_spares":
        copy.text = re.sub(r"\bspare_(\d\d)_", r"extra_\1_", copy.text)
        write(args, copy, "with the spares renamed extra_NN_*")
        return

    cells, sites = spares.read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    design = spares.read_def(args.def_file)
    units = design["units"]
    clusters, _ = spares.find_clusters(design)
    if len(clusters) < 2:
        raise SystemExit(f"spare_faults: {len(clusters)} clusters in {args.def_file}")
    first, second = sorted(clusters)[:2]
    cell = clusters[first]

    if args.fault == "missing_cell":
        name = cell[("xor", 0)]
        for (inst, pin) in [p for pins in design["nets"].values() for p in pins if p[0] == name]:
            copy.remove_pin(inst, pin)
        copy.text, count = re.subn(rf"^ *- {re.escape(name)} .*\n", "", copy.text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"spare_faults: no component {name}")
        copy.text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", copy.text,
                           count=1, flags=re.M)
        write(args, copy, f"without {name}")
    elif args.fault == "tie_fanout":
        target, _ = tie_loads(design, cell[("tielo", 0)], "L_LO")
        _, loads = tie_loads(design, cell[("tielo", 1)], "L_LO")
        copy.move_pin(*loads[0], target)
        write(args, copy, f"with {loads[0][0]}/{loads[0][1]} moved to {target}, "
                          f"{len(tie_loads(design, cell[('tielo', 0)], 'L_LO')[1]) + 1} loads")
    elif args.fault == "input_on_rail":
        _, loads = tie_loads(design, cell[("tielo", 0)], "L_LO")
        copy.remove_pin(*loads[0])
        copy.add_pin("SPECIALNETS", "VSS", *loads[0])
        write(args, copy, f"with {loads[0][0]}/{loads[0][1]} on VSS")
    elif args.fault == "other_tie":
        _, loads = tie_loads(design, cell[("tielo", 0)], "L_LO")
        other, _ = tie_loads(design, clusters[second][("tielo", 2)], "L_LO")
        copy.move_pin(*loads[0], other)
        write(args, copy, f"with {loads[0][0]}/{loads[0][1]} on {other}")
    elif args.fault == "output_connected":
        net = next(net for net, pins in design["nets"].items() if design["net_use"][net] == "SIGNAL"
                   and not net.startswith("spare_") and len(pins) > 1)
        copy.add_pin("NETS", net, cell[("nand", 0)], "Y")
        write(args, copy, f"with {cell[('nand', 0)]}/Y on {net}")
    elif args.fault == "channel_empty":
        # Every cluster in the channel near its first quarter point moves,
        # since a grid point can fall there too.
        core = spares.core_box(design, sites)
        name, box = spares.find_channels(design, cells, core)[0]
        point = box[0] + (box[2] - box[0]) / 4
        centres = spares.cluster_centres(design, cells, clusters)
        near = [n for n, c in centres.items() if abs(c[0] - point) < 60 * units and box[1] <= c[1] <= box[3]]
        if not near:
            raise SystemExit(f"spare_faults: no cluster at the quarter point of {name}")
        for number in near:
            for member in clusters[number].values():
                _, _, x, y, _ = design["components"][member]
                copy.place(member, x + 100 * units, y)
        moved = ", ".join(f"spare_{number}" for number in sorted(near))
        write(args, copy, f"with {moved} moved 100 um along {name}, off its quarter point")
    elif args.fault == "far_flop":
        centres = spares.cluster_centres(design, cells, clusters).values()
        die = design["die"]
        step = 50 * units
        point = max(((x, y) for x in range(die[0], die[2], step) for y in range(die[1], die[3], step)),
                    key=lambda p: min(abs(p[0] - c[0]) + abs(p[1] - c[1]) for c in centres))
        distance = min(abs(point[0] - c[0]) + abs(point[1] - c[1]) for c in centres) / units
        if distance < 500:
            raise SystemExit(f"spare_faults: no point 500 um from every cluster ({distance:.0f} um at most)")
        flop = next(name for name, c in design["components"].items()
                    if spares.FLOP_MASTER.match(c[0]) and not name.startswith("spare_") and c[1] == "PLACED")
        copy.place(flop, *point)
        write(args, copy, f"with {flop} moved to {point[0] / units:.0f} {point[1] / units:.0f} um, "
                          f"{distance:.0f} um from every cluster")
    elif args.fault == "gated_clock":
        # A gate of the core clock, found by tracing its own clock pin back to the pad.
        drivers, nets_by_pin = spares.clock_graph(design, cells)
        gated = None
        for net, pins in design["nets"].items():
            gate = next((inst for inst, pin in pins if pin == "GCLK"
                         and spares.CLOCK_GATE.match(design["components"][inst][0])), None)
            if gate and nets_by_pin.get((gate, "CLK")) and \
                    spares.trace_clock(design, nets_by_pin[(gate, "CLK")], drivers, nets_by_pin)[0] is None:
                gated = net
                break
        if gated is None:
            raise SystemExit("spare_faults: no clock gate of the core clock")
        copy.move_pin(cell[("dff", 0)], "CLK", gated)
        write(args, copy, f"with {cell[('dff', 0)]}/CLK on {gated}, behind the clock gate {gate}")


def write(args, copy, what):
    with open(args.out, "w") as out:
        out.write(copy.text)
    print(f"spare_faults: {args.fault}: {args.out}, {what}")


if __name__ == "__main__":
    main()
