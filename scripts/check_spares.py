#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# SPARE PLAN
# Role, master and count of every cluster's cells.
CLUSTER_MIX = {
    "dff": ("sg13g2_sdfrbp_1", 2),
    "nand": ("sg13g2_nand2_1", 4),
    "nor": ("sg13g2_nor2_1", 4),
    "aoi": ("sg13g2_a21oi_1", 2),
    "oai": ("sg13g2_o21ai_1", 2),
    "mux": ("sg13g2_mux2_1", 2),
    "xor": ("sg13g2_xor2_1", 1),
    "inv": ("sg13g2_inv_2", 2),
    "buf": ("sg13g2_buf_4", 1),
    "dly": ("sg13g2_dlygate4sd3_1", 2),
    "tielo": ("sg13g2_tielo", 3),
    "tiehi": ("sg13g2_tiehi", 1),
}
TIE_ROLES = {"tielo": "L_LO", "tiehi": "L_HI"}   # tie cell and its output
HIGH_PINS = {("dff", "RESET_B")}
CLOCK_PIN = ("dff", "CLK")
TIED_LOW = 47
TIED_HIGH = 2
TIE_FANOUT_MAX = 16
SPARE_NAME = re.compile(r"^spare_(\d\d)_([a-z]+)_(\d+)$")

# PLACES
CHANNELS = 5                     # two correlator, the fitter and two ring channels
QUARTER_TOLERANCE_UM = 30.0      # along the channel, from its quarter point
FIT_SRAM = re.compile(r"u_fit[./]u_sram$")
FLOP_RADIUS_UM = 400.0
FLOP_MASTER = re.compile(r"^sg13g2_s?df")

# CLOCK
CLOCK_PAD = "pad_core_clk"
CLOCK_PAD_PIN = "p2c"
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp")
CLOCK_MUX = re.compile(r"^sg13g2_mux")
TRACE_DEPTH = 64


class DefError(Exception):
    pass


# LEF
def read_lefs(paths):
    cells = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"class": "", "size": None, "pins": {}, "pin_y": []}
                    cells[words[1]] = master
                    pin = None
                elif words[0] == "SITE" and len(words) == 2 and master is None:
                    site = words[1]
                elif site and words[0] == "SIZE" and master is None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT" and master["class"] == "BLOCK" and pin["use"] == "SIGNAL":
                    master["pin_y"].append((float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] != "PORT":
                    pin = None
                elif words[0] == "END" and len(words) == 2 and pin is None:
                    master = None
    return cells, sites


# DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise DefError("a statement has no end: " + " ".join(text)[:80])


def connections(statement):
    head = statement.split(" + ", 1)[0].rstrip(" ;")
    return re.findall(r"\( (\S+) (\S+) \)", head)


def read_def(path):
    design = {"rows": [], "components": {}, "nets": {}, "net_use": {}, "routed": set(),
              "special": set(), "special_pins": {}, "special_wildcards": set()}
    found = set()
    counts = {}
    section = None
    body = []
    try:
        source = open(path)
    except OSError as error:
        raise DefError(str(error))
    with source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if section:
                if stripped == f"END {section}":
                    parse_section(design, section, body, counts[section])
                    found.add(section)
                    section = None
                    body = []
                else:
                    body.append(stripped)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                counts[section] = int(words[1])
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(v) for v in re.findall(r"-?\d+", stripped))
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", stripped)
                if not match:
                    raise DefError(f"line {number}: unread row: {stripped[:80]}")
                site, x, y, count, step = match.groups()
                design["rows"].append((site, int(x), int(y), int(count) * int(step)))
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                found.add("END DESIGN")
    if section:
        raise DefError(f"the {section} section has no end")
    missing = [name for name in ("COMPONENTS", "SPECIALNETS", "NETS", "END DESIGN") if name not in found]
    missing += [name for name, key in (("UNITS", "units"), ("DIEAREA", "die"), ("ROW", "rows")) if not design.get(key)]
    if missing:
        raise DefError("the DEF has no " + ", ".join(missing))
    return design


def parse_section(design, section, body, count):
    items = list(statements(body))
    if len(items) != count:
        raise DefError(f"{section} announces {count} items and holds {len(items)}")
    if section == "COMPONENTS":
        for item in items:
            match = re.match(r"- (\S+) (\S+)", item)
            if not match:
                raise DefError(f"unread component: {item[:80]}")
            name, master = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if place:
                design["components"][name] = (master, place.group(1), int(place.group(2)), int(place.group(3)),
                                              place.group(4))
            else:
                design["components"][name] = (master, "UNPLACED", 0, 0, "N")
    elif section == "SPECIALNETS":
        for item in items:
            name = item.split()[1]
            design["special"].add(name)
            for inst, pin in connections(item):
                if inst == "*":
                    design["special_wildcards"].add((pin, name))
                else:
                    design["special_pins"].setdefault(inst, []).append((pin, name))
    else:
        for item in items:
            words = item.split()
            if len(words) < 2 or words[0] != "-":
                raise DefError(f"unread net: {item[:80]}")
            name = words[1]
            design["nets"][name] = [pin for pin in connections(item) if pin[0] != "PIN"]
            use = re.search(r"\+ USE (\S+)", item)
            design["net_use"][name] = use.group(1) if use else "SIGNAL"
            if " ROUTED " in item or "+ ROUTED" in item:
                design["routed"].add(name)


# GEOMETRY
def cell_box(design, cells, name):
    master, _, x, y, orient = design["components"][name]
    width, height = (round(v * design["units"]) for v in cells[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design, sites):
    boxes = []
    for site, x, y, length in design["rows"]:
        if site not in sites:
            raise DefError(f"no LEF gives the site {site}")
        boxes.append((x, y, x + length, y + round(sites[site][1] * design["units"])))
    return tuple(f(box[i] for box in boxes) for i, f in enumerate((min, min, max, max)))


def find_channels(design, cells, core):
    # A macro's pin edge is the one its signal pins lie on, as placed.
    macros = []
    for name, (master, status, x, y, orient) in design["components"].items():
        lef = cells.get(master)
        if not lef or lef["class"] != "BLOCK" or status == "UNPLACED":
            continue
        box = cell_box(design, cells, name)
        if not lef["pin_y"] or orient not in ("N", "FS"):
            raise DefError(f"{name} has no pins on a long edge as placed ({orient})")
        bottom = sum(lef["pin_y"]) / len(lef["pin_y"]) < lef["size"][1] / 2
        macros.append((name, box, "bottom" if bottom == (orient == "N") else "top"))
    channels = []
    for lower_name, lower, lower_edge in macros:
        if lower_edge != "top":
            continue
        above = [m for m in macros if m[1][1] >= lower[3] and m[1][0] < lower[2] and lower[0] < m[1][2]]
        if not above:
            continue
        upper_name, upper, upper_edge = min(above, key=lambda m: m[1][1])
        if upper_edge == "bottom":
            channels.append((f"{short(lower_name)}-{short(upper_name)}",
                             (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])))
    for name, box, edge in macros:
        if FIT_SRAM.search(name):
            if edge != "bottom":
                raise DefError(f"{name} has its pins on its {edge} edge, away from the fitter channel")
            below = [m for m in macros if m[1][3] <= box[1] and m[1][0] < box[2] and box[0] < m[1][2]]
            floor = max([core[1]] + [m[1][3] for m in below])
            channels.append((f"{short(name)}-south", (box[0], floor, box[2], box[1])))
    return sorted(channels, key=lambda channel: (channel[1][0], -channel[1][1]))


def short(name):
    match = re.search(r"(u_\w+?)[./]u_sram$", name)
    return match.group(1) if match else name


# SPARES
def find_clusters(design):
    clusters = {}
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in CLUSTER_MIX:
            strays.append(name)
            continue
        number, role, index = match.groups()
        clusters.setdefault(number, {})[(role, int(index))] = name
    return clusters, strays


def pin_nets(design, wanted):
    found = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in wanted:
                found.setdefault((inst, pin), []).append(net)
    return found


def check_mix(design, clusters, strays):
    faults = [f"{name} is no cell of the mix" for name in sorted(strays)]
    components = design["components"]
    per_cluster = sum(count for _, count in CLUSTER_MIX.values())
    for number, members in sorted(clusters.items()):
        for role, (master, count) in CLUSTER_MIX.items():
            for index in range(count):
                name = members.get((role, index))
                if name is None:
                    faults.append(f"spare_{number}: no {role}_{index} ({master})")
                elif components[name][0] != master:
                    faults.append(f"{name} is {components[name][0]}, not {master}")
                elif components[name][1] == "UNPLACED":
                    faults.append(f"{name} is not placed")
        for role, index in sorted(members):
            if role in CLUSTER_MIX and index >= CLUSTER_MIX[role][1]:
                faults.append(f"spare_{number}: {role}_{index} is one {role} more than the mix")
    cells = sum(len(members) for members in clusters.values())
    note = f"{len(clusters)} clusters, {cells} cells, {per_cluster} a cluster in the mix"
    return faults, note


def check_ties(design, cells, clusters, nets_of, routed_stage):
    faults = []
    components = design["components"]
    spare_names = {name for members in clusters.values() for name in members.values()}
    tie_loads = {}
    low = 0
    high = 0
    for number, members in sorted(clusters.items()):
        cluster_low = 0
        cluster_high = 0
        for (role, index), name in sorted(members.items()):
            master = components[name][0]
            if role in TIE_ROLES or master not in cells:
                continue
            for pin, lef_pin in sorted(cells[master]["pins"].items()):
                if lef_pin["direction"] != "INPUT" or lef_pin["use"] != "SIGNAL" or (role, pin) == CLOCK_PIN:
                    continue
                high_pin = (role, pin) in HIGH_PINS
                tie_role = "tiehi" if high_pin else "tielo"
                rails = [net for rail_pin, net in design["special_pins"].get(name, []) if rail_pin == pin]
                rails += [net for rail_pin, net in design["special_wildcards"] if rail_pin == pin]
                nets = nets_of.get((name, pin), [])
                rails += [net for net in nets if net in design["special"]
                          or design["net_use"].get(net) in ("POWER", "GROUND")]
                if rails:
                    faults.append(f"{name}/{pin} is on the rail {rails[0]}")
                    continue
                if len(nets) != 1:
                    faults.append(f"{name}/{pin} is open" if not nets else f"{name}/{pin} is on {len(nets)} nets")
                    continue
                net = nets[0]
                drivers = [(inst, driver_pin) for inst, driver_pin in design["nets"][net]
                           if direction(design, cells, inst, driver_pin) == "OUTPUT"]
                if len(drivers) != 1:
                    faults.append(f"{name}/{pin} is on {net}, which has {len(drivers)} drivers")
                    continue
                driver, driver_pin = drivers[0]
                match = SPARE_NAME.match(driver)
                if not match or match.group(2) not in TIE_ROLES:
                    faults.append(f"{name}/{pin} is driven by {driver}/{driver_pin}, not a tie cell")
                    continue
                if match.group(1) != number:
                    faults.append(f"{name}/{pin} is tied to {driver} of spare_{match.group(1)}")
                    continue
                if match.group(2) != tie_role:
                    faults.append(f"{name}/{pin} is tied {'low' if high_pin else 'high'}, "
                                  f"to {driver}, and must be tied {'high' if high_pin else 'low'}")
                    continue
                expected = f"spare_{number}_hi" if high_pin else f"spare_{number}_lo_{match.group(3)}"
                if net != expected:
                    faults.append(f"{name}/{pin} is on {net}, not {expected}")
                tie_loads.setdefault(driver, []).append(f"{name}/{pin}")
                cluster_high += high_pin
                cluster_low += not high_pin
        if cluster_low != TIED_LOW or cluster_high != TIED_HIGH:
            faults.append(f"spare_{number}: {cluster_low} inputs tied low and {cluster_high} high, "
                          f"planned {TIED_LOW} and {TIED_HIGH}")
        low += cluster_low
        high += cluster_high

    # Every load of a tie cell must be a spare input of its own cluster.
    worst = ("", 0)
    unrouted = 0
    for number, members in sorted(clusters.items()):
        for (role, index), name in sorted(members.items()):
            if role not in TIE_ROLES:
                continue
            output = TIE_ROLES[role]
            nets = nets_of.get((name, output), [])
            loads = []
            for net in nets:
                loads += [f"{inst}/{pin}" for inst, pin in design["nets"][net] if (inst, pin) != (name, output)]
                if routed_stage and net not in design["routed"]:
                    unrouted += 1
                    faults.append(f"{net} of {name} has no wire")
            foreign = [load for load in loads if load not in tie_loads.get(name, [])]
            for load in foreign[:3]:
                inst = load.split("/")[0]
                owner = "another cluster" if inst in spare_names else "the design"
                faults.append(f"{name} drives {load} of {owner}")
            if len(loads) > TIE_FANOUT_MAX:
                faults.append(f"{name} drives {len(loads)} inputs, more than {TIE_FANOUT_MAX}")
            if len(loads) > worst[1]:
                worst = (name, len(loads))
    note = (f"{low} inputs tied low and {high} high, largest tie fan-out {worst[1]} ({worst[0]}), "
            f"at most {TIE_FANOUT_MAX}")
    if routed_stage:
        note += ", every tie net routed" if not unrouted else f", {unrouted} tie nets unrouted"
    return faults, note


def direction(design, cells, inst, pin):
    component = design["components"].get(inst)
    if component is None or component[0] not in cells:
        return None
    lef_pin = cells[component[0]]["pins"].get(pin)
    return lef_pin["direction"] if lef_pin else None


def check_outputs(design, cells, clusters, nets_of):
    faults = []
    checked = 0
    for members in clusters.values():
        for (role, index), name in sorted(members.items()):
            master = design["components"][name][0]
            if role in TIE_ROLES or master not in cells:
                continue
            for pin, lef_pin in sorted(cells[master]["pins"].items()):
                if lef_pin["direction"] != "OUTPUT":
                    continue
                checked += 1
                for net in nets_of.get((name, pin), []):
                    others = [f"{inst}/{other}" for inst, other in design["nets"][net] if (inst, other) != (name, pin)]
                    if others:
                        faults.append(f"{name}/{pin} drives {net} ({len(others)} loads, such as {others[0]})")
                rails = [net for rail_pin, net in design["special_pins"].get(name, []) if rail_pin == pin]
                if rails:
                    faults.append(f"{name}/{pin} is on the rail {rails[0]}")
    return faults, f"{checked} outputs of spare gates and flops"


def cluster_centres(design, cells, clusters):
    centres = {}
    for number, members in clusters.items():
        boxes = [cell_box(design, cells, name) for name in members.values()
                 if design["components"][name][1] != "UNPLACED" and design["components"][name][0] in cells]
        if boxes:
            centres[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return centres


def check_channels(design, cells, core, centres):
    faults = []
    units = design["units"]
    channels = find_channels(design, cells, core)
    if len(channels) != CHANNELS:
        faults.append(f"{len(channels)} macro channels found ({', '.join(c[0] for c in channels)}), "
                      f"the floorplan has {CHANNELS}")
    tolerance = QUARTER_TOLERANCE_UM * units
    notes = []
    for name, box in channels:
        for quarter in (0.25, 0.75):
            point = box[0] + quarter * (box[2] - box[0])
            across = [(abs(c[0] - point), number) for number, c in centres.items() if box[1] <= c[1] <= box[3]]
            if not across:
                faults.append(f"{name} at {quarter:g} of its length ({point / units:.2f} um): no cluster in the channel")
                continue
            offset, number = min(across)
            if offset > tolerance:
                faults.append(f"{name} at {quarter:g} of its length ({point / units:.2f} um): the nearest "
                              f"cluster in it, spare_{number}, is {offset / units:.1f} um away")
            else:
                notes.append(offset / units)
    note = (f"{len(channels)} channels from the macros' places, clusters within "
            f"{max(notes, default=0):.1f} um of their quarter points (at most {QUARTER_TOLERANCE_UM:g}) "
            f"and inside the channel across it")
    return faults, note


def check_flops(design, cells, clusters, centres):
    faults = []
    units = design["units"]
    spare_names = {name for members in clusters.values() for name in members.values()}
    worst = (None, -1.0, None)
    count = 0
    far = []
    points = list(centres.items())
    for name, (master, status, x, y, orient) in design["components"].items():
        if not FLOP_MASTER.match(master) or name in spare_names:
            continue
        if status == "UNPLACED":
            faults.append(f"flop {name} is not placed")
            continue
        box = cell_box(design, cells, name)
        fx = (box[0] + box[2]) / 2
        fy = (box[1] + box[3]) / 2
        distance, number = min((abs(fx - c[0]) + abs(fy - c[1]), n) for n, c in points)
        count += 1
        if distance > worst[1]:
            worst = (name, distance, number)
        if distance > FLOP_RADIUS_UM * units:
            far.append((distance, name, number))
    for distance, name, number in sorted(far, reverse=True)[:10]:
        faults.append(f"{name} is {distance / units:.1f} um from the nearest cluster, spare_{number}")
    if len(far) > 10:
        faults.append(f"and {len(far) - 10} more flops beyond {FLOP_RADIUS_UM:g} um")
    if count == 0:
        faults.append("no placed flop")
        return faults, ""
    note = (f"{count} placed flops, the farthest {worst[0]} at {worst[1] / units:.1f} um from spare_{worst[2]}, "
            f"at most {FLOP_RADIUS_UM:g}")
    return faults, note


def check_clock(design, cells, clusters, nets_of, routed_stage):
    faults = []
    root = [net for net, pins in design["nets"].items() if (CLOCK_PAD, CLOCK_PAD_PIN) in pins]
    if len(root) != 1:
        return [f"{CLOCK_PAD}/{CLOCK_PAD_PIN} is on {len(root)} nets"], ""
    root = root[0]
    drivers, nets_by_pin = clock_graph(design, cells)
    leaves = set()
    depths = []
    for number, members in sorted(clusters.items()):
        for (role, index), name in sorted(members.items()):
            if role != CLOCK_PIN[0]:
                continue
            nets = nets_of.get((name, CLOCK_PIN[1]), [])
            if len(nets) != 1:
                faults.append(f"{name}/{CLOCK_PIN[1]} is on {len(nets)} nets")
                continue
            leaf = nets[0]
            if not routed_stage:
                if leaf != root:
                    faults.append(f"{name}/{CLOCK_PIN[1]} is on {leaf}, not the core clock's root net {root}")
                else:
                    leaves.add(leaf)
                continue
            fault, depth = trace_clock(design, leaf, drivers, nets_by_pin)
            if fault:
                faults.append(f"{name}/{CLOCK_PIN[1]} on {leaf}: {fault}")
            elif depth == 0:
                faults.append(f"{name}/{CLOCK_PIN[1]} is on the root net {root}, not a leaf of the tree")
            else:
                leaves.add(leaf)
                depths.append(depth)
    flops = sum(1 for members in clusters.values() for role, _ in members if role == CLOCK_PIN[0])
    if routed_stage:
        note = (f"{flops} spare flops on {len(leaves)} ungated leaves of {root}, "
                f"{min(depths, default=0)} to {max(depths, default=0)} cells from {CLOCK_PAD}")
    else:
        note = f"{flops} spare flops, {'all' if not faults else 'not all'} on the root net {root} of {CLOCK_PAD}"
    return faults, note


def clock_graph(design, cells):
    drivers = {}
    nets_by_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            nets_by_pin[(inst, pin)] = net
            if direction(design, cells, inst, pin) == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin))
    return drivers, nets_by_pin


def trace_clock(design, net, drivers, nets_by_pin):
    components = design["components"]
    depth = 0
    inverted = False
    for _ in range(TRACE_DEPTH):
        driver = drivers.get(net, [])
        if len(driver) != 1:
            return f"{net} has {len(driver)} drivers", depth
        inst, pin = driver[0]
        if (inst, pin) == (CLOCK_PAD, CLOCK_PAD_PIN):
            if inverted:
                return f"the clock arrives inverted through {depth} cells", depth
            return None, depth
        master = components[inst][0]
        if CLOCK_GATE.match(master):
            return f"behind the clock gate {inst} ({master})", depth
        if CLOCK_MUX.match(master):
            return f"behind the multiplexer {inst} ({master})", depth
        if not CLOCK_BUFFER.match(master):
            return f"behind {inst} ({master}), which is no clock buffer", depth
        inverted ^= "_inv_" in master
        net = nets_by_pin.get((inst, "A"))
        if net is None:
            return f"the input of {inst} is open", depth
        depth += 1
    return f"no pad within {TRACE_DEPTH} cells", depth


def main():
    parser = argparse.ArgumentParser(description="Spare-cell plan of the 16-lane part on a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], required=True,
                        help="placed: spare flops on the clock's root net; routed: on an ungated leaf")
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"))
    args = parser.parse_args()

    cells, sites = read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    if not cells or not sites:
        print(f"FAIL spares: no cells or sites in the LEFs of {args.lef_dir}")
        return 1
    try:
        design = read_def(args.def_file)
        unknown = sorted({c[0] for c in design["components"].values() if c[0] not in cells})
        if unknown:
            raise DefError(f"no LEF gives the cells {', '.join(unknown[:5])}")
        core = core_box(design, sites)
    except (DefError, ValueError, IndexError) as error:
        print(f"FAIL def: {args.def_file}: {error}")
        return 1

    clusters, strays = find_clusters(design)
    if not clusters:
        print(f"FAIL spares: no spare cluster in {args.def_file}")
        return 1
    spare_names = {name for members in clusters.values() for name in members.values()}
    nets_of = pin_nets(design, spare_names)
    routed_stage = args.stage == "routed"
    centres = cluster_centres(design, cells, clusters)

    results = [("spare_mix", *check_mix(design, clusters, strays)),
               ("spare_ties", *check_ties(design, cells, clusters, nets_of, routed_stage)),
               ("spare_outputs", *check_outputs(design, cells, clusters, nets_of))]
    try:
        results.append(("spare_channels", *check_channels(design, cells, core, centres)))
    except DefError as error:
        results.append(("spare_channels", [str(error)], ""))
    results.append(("spare_reach", *check_flops(design, cells, clusters, centres)))
    results.append(("spare_clock", *check_clock(design, cells, clusters, nets_of, routed_stage)))

    print(f"spares: {args.def_file} ({args.stage})")
    failed = []
    for name, faults, note in results:
        print(f"{'FAIL' if faults else 'PASS'} {name}" + (f" ({note})" if note else ""))
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        if faults:
            failed.append(name)
    if failed:
        print(f"FAIL spares: {' '.join(failed)}")
        return 1
    print(f"PASS spares: {len(results)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
