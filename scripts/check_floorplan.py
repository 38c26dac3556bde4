#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
KEEPOUT_UM = 300.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
LAYER_ORDER = SIGNAL_LAYERS + ["TopMetal2"]
SCAN_CHAINS = 8
CHAIN_SPREAD = 0.01              # of the mean length, and at least one flop
MACRO_ORIENT = {
    "u_tpl0": "N", "u_tpl1": "FS", "u_fit": "N", "u_res": "FS",
    "u_ring0": "FS", "u_ring1": "N", "u_ring2": "FS", "u_ring3": "N",
}
PAD_ORDER = {
    "west": ["vdd_w", "vss_w", "iovdd_w", "iovss_w"]
            + [f"adc_a_data_{i}" for i in range(6)] + ["adc_a_clk"]
            + [f"adc_a_data_{i}" for i in range(6, 12)],
    "north": [f"adc_b_data_{i}" for i in range(6)] + ["adc_b_clk"]
             + [f"adc_b_data_{i}" for i in range(6, 12)] + ["iovdd_n", "iovss_n"],
    "east": [f"res_data_{i}" for i in range(8)]
            + ["res_valid", "res_clk", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso",
               "rst_n", "trigger", "freeze", "vdd_e", "vss_e"],
    "south": [f"phase_code_{i}" for i in range(8)]
             + ["phase_strobe", "phase_clk", "core_clk", "scan_en", "test_mode",
                "vdd_s", "vss_s", "iovdd_s", "iovss_s"],
}
# The 16-lane part's column A carries four template macros and the fit
# constants, and column B the ring pairs with the results macro on top.
# Lower-left corners in core coordinates (um), from the plan's floorplan of
# the 16-lane part on its frozen core of 584 rows.
MACRO_ORIENT_16 = {
    "u_tpl0": "N", "u_tpl1": "FS", "u_tpl2": "N", "u_tpl3": "FS", "u_fit": "N",
    "u_ring0": "FS", "u_ring1": "N", "u_ring2": "FS", "u_ring3": "N", "u_res": "FS",
}
MACRO_PLACE_16 = {
    "u_tpl0": (200.00, 1838.74), "u_tpl1": (200.00, 1319.96), "u_tpl2": (200.00, 1181.18),
    "u_tpl3": (200.00, 662.40), "u_fit": (200.00, 451.06),
    "u_ring0": (1054.48, 224.00), "u_ring1": (1054.48, 620.46), "u_ring2": (1054.48, 975.08),
    "u_ring3": (1054.48, 1371.54), "u_res": (1054.48, 1728.00),
}
PLACE_TOLERANCE_UM = 0.01
NORTH_STRIP_UM = 250.0
FITTER_CHANNEL_UM = 280.0
# Each correlator channel lies between the facing template macros named and
# holds the lanes given. Their cells may take at most this share of it.
CORRELATOR_CHANNELS_16 = {
    "correlator_channel_0": ("u_tpl1", "u_tpl0", range(0, 8)),
    "correlator_channel_1": ("u_tpl3", "u_tpl2", range(8, 16)),
}
CHANNEL_SHARE_MAX = 0.55
SCAN_IN_PADS = [f"pad_adc_a_data_{i}" for i in range(8)]
SYNCHRONIZER = "u_sync"


# READERS
def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    rows = [tuple(int(v) for v in m.groups()) for m in
            re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise ValueError("the DEF has no rows")
    core_height = 3780
    design["rows"] = [(x, y, x + count * step, y + core_height) for x, y, count, step in rows]

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x), int(y), orient)
        else:
            name, master = item.split()[1:3]
            components[name] = (master, "UNPLACED", 0, 0, "N")
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        pins[name] = {"layers": re.findall(r"\+ LAYER (\S+)", item), "special": "+ SPECIAL" in item}
    design["pins"] = pins

    design["blockages"] = []
    for item in statements(section(text, "BLOCKAGES")):
        match = re.match(r"- (PLACEMENT|LAYER (\S+)).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            layer = match.group(2) or "PLACEMENT"
            design["blockages"].append((layer, tuple(int(v) for v in match.groups()[2:])))

    design["special_wires"] = []
    for item in statements(section(text, "SPECIALNETS")):
        net = item.split()[1]
        for part in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
            match = re.match(r"\s*(\S+) (\d+)(.*)", part, re.S)
            if not match:
                continue
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            # Special wires end flush with their points.
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                design["special_wires"].append((net, layer, box))
            if len(points) == 1 and width:
                x, y = points[0]
                design["special_wires"].append((net, layer, (x - half, y - half, x + half, y + half)))

    nets = {}
    routed = 0
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        routed += " ROUTED " in item
    design["nets"] = nets
    design["routed_nets"] = routed
    return design


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)", text, re.S | re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, kind, branch, edge = line.split()
        chains.setdefault(int(chain), []).append((int(position), name, kind, branch, edge))
    return {chain: [entry[1:] for entry in sorted(items)] for chain, items in chains.items()}


# GEOMETRY
def bounding_box(component, sizes, units):
    master, _, x, y, orient = component
    width, height = (round(v * units) for v in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# CHECKS
def check_utilization(design, sizes, summary_path):
    faults = []
    rows = design["rows"]
    units = design["units"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    if abs(width - height) > 1.0:
        faults.append(f"core is {width:.2f} x {height:.2f} um, not square")
    logic_area = None
    for line in open(summary_path):
        words = line.split()
        if len(words) == 2 and words[0] == "logic_area_um2":
            logic_area = float(words[1])
    if logic_area is None:
        raise ValueError(f"{summary_path} gives no logic_area_um2")
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values()
                     if c[0].startswith("RM_IHPSG13_"))
    usable = width * height - KEEPOUT_UM * KEEPOUT_UM
    utilization = (logic_area + macro_area) / usable
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}%")
    note = f"core {width:.2f} x {height:.2f} um, starting utilization {100 * utilization:.1f}%"
    return faults, note, core


def check_keepout(design, sizes, core):
    units = design["units"]
    size = round(KEEPOUT_UM * units)
    keepout = (core[2] - size, core[3] - size, core[2], core[3])
    faults = []
    for name, component in design["components"].items():
        if component[1] == "UNPLACED":
            continue
        if overlaps(bounding_box(component, sizes, units), keepout):
            faults.append(f"{name} lies in the keep-out")
    blocked = {layer for layer, box in design["blockages"] if covers(box, keepout)}
    for layer in ["PLACEMENT"] + SIGNAL_LAYERS:
        if layer not in blocked:
            faults.append(f"no {layer.lower() if layer == 'PLACEMENT' else layer} blockage covers the keep-out")
    for net, layer, box in design["special_wires"]:
        if overlaps(box, keepout):
            faults.append(f"{net} has a {layer} wire in the keep-out")
            break
    note = "no signal routes in this DEF" if design["routed_nets"] == 0 else f"{design['routed_nets']} routed nets"
    return faults, note


def check_pads(design, sizes):
    faults = []
    components = design["components"]
    die = design["die"]
    for side, order in PAD_ORDER.items():
        found = []
        for name in order:
            component = components.get(f"pad_{name}")
            if component is None:
                faults.append(f"pad_{name} is missing")
                continue
            box = bounding_box(component, sizes, design["units"])
            x = (box[0] + box[2]) // 2
            y = (box[1] + box[3]) // 2
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            actual = min(distances, key=distances.get)
            if actual != side:
                faults.append(f"pad_{name} is on the {actual} side, not {side}")
            found.append((y if side in ("west", "east") else x, name))
        placed = [name for _, name in sorted(found)]
        expected = [name for name in order if name in placed]
        if placed != expected:
            faults.append(f"{side} pads are out of order: {' '.join(placed)}")
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"port {name} is on {layer}")
    return faults


def check_macros(design, orients=MACRO_ORIENT):
    faults = []
    macros = {name: c for name, c in design["components"].items() if c[0].startswith("RM_IHPSG13_")}
    if len(macros) != len(orients):
        faults.append(f"{len(macros)} macros, expected {len(orients)}")
    for name, (master, status, _, _, orient) in macros.items():
        if orient not in ("N", "FS"):
            faults.append(f"{name} is {orient}, only R0 and MX are allowed")
        if status not in ("FIXED", "COVER"):
            faults.append(f"{name} is {status}")
        role = re.search(r"(u_\w+?)[./]u_sram$", name)
        expected = orients.get(role.group(1)) if role else None
        if expected is None:
            faults.append(f"{name} is no macro of the floorplan")
        elif orient != expected:
            faults.append(f"{name} is {orient}, its pins face away from its channel")
    return faults


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        role = re.search(r"(u_\w+?)[./]u_sram$", name)
        if component[0].startswith("RM_IHPSG13_") and role:
            boxes[role.group(1)] = bounding_box(component, sizes, design["units"])
    return boxes


def check_macro_places(design, sizes, core):
    faults = []
    units = design["units"]
    boxes = macro_boxes(design, sizes)
    for role, (x, y) in MACRO_PLACE_16.items():
        if role not in boxes:
            faults.append(f"{role} is not placed")
            continue
        box = boxes[role]
        placed = ((box[0] - core[0]) / units, (box[1] - core[1]) / units)
        if abs(placed[0] - x) > PLACE_TOLERANCE_UM or abs(placed[1] - y) > PLACE_TOLERANCE_UM:
            faults.append(f"{role} at {placed[0]:.2f} {placed[1]:.2f}, planned at {x:.2f} {y:.2f}")
    if faults:
        return faults, ""
    core_height = (core[3] - core[1]) / units
    north = core_height - (boxes["u_tpl0"][3] - core[1]) / units
    if north < NORTH_STRIP_UM - PLACE_TOLERANCE_UM:
        faults.append(f"north strip over column A is {north:.2f} um, planned {NORTH_STRIP_UM:.0f}")
    fitter = (boxes["u_fit"][1] - core[1]) / units
    if fitter < FITTER_CHANNEL_UM - PLACE_TOLERANCE_UM:
        faults.append(f"{fitter:.2f} um below the fit constants, the fitter channel needs {FITTER_CHANNEL_UM:.0f}")
    keepout_x = core[2] - round(KEEPOUT_UM * units)
    east = max(box[2] for box in boxes.values())
    if east > keepout_x:
        faults.append("column B reaches under the keep-out")
    note = (f"north strip {north:.2f} um, {fitter:.2f} um below the fit constants, column B ends "
            f"{(keepout_x - east) / units:.2f} um west of the keep-out, east strip {(core[2] - east) / units:.2f} um")
    return faults, note


def check_channels(design, sizes):
    faults = []
    units = design["units"]
    boxes = macro_boxes(design, sizes)
    notes = []
    for channel, (lower, upper, lanes) in CORRELATOR_CHANNELS_16.items():
        if lower not in boxes or upper not in boxes:
            faults.append(f"{channel}: {lower} or {upper} is not placed")
            continue
        area = (boxes[lower][2] - boxes[lower][0]) * (boxes[upper][1] - boxes[lower][3])
        region = (boxes[lower][0], boxes[lower][3], boxes[lower][2], boxes[upper][1])
        own = 0.0
        inside = 0.0
        for name, component in design["components"].items():
            lane = re.search(r"u_corr[./]u_lane\\?\[(\d+)\\?\][./]", name)
            if not lane or int(lane.group(1)) not in lanes:
                continue
            box = bounding_box(component, sizes, units)
            cell = (box[2] - box[0]) * (box[3] - box[1])
            own += cell
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
                inside += cell
        if own == 0:
            faults.append(f"{channel}: no cells of lanes {lanes.start} to {lanes.stop - 1}")
            continue
        share = own / area
        if share > CHANNEL_SHARE_MAX:
            faults.append(f"{channel}: lanes {lanes.start} to {lanes.stop - 1} take {100 * share:.1f}% of it, "
                          f"more than {100 * CHANNEL_SHARE_MAX:.0f}%")
        notes.append(f"{channel} {100 * share:.1f}% own logic, {100 * inside / own:.0f}% of it inside")
    return faults, ", ".join(notes)


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}


def check_chains(design, chains, spares=()):
    faults = []
    components = design["components"]
    pin_net = {}
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                driver[net] = inst

    # Back through buffers, inverters and hold delay cells that repair put on
    # a net.
    def source(net):
        inverted = False
        for _ in range(64):
            inst = driver.get(net)
            master = components.get(inst, ("",))[0]
            if not master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
                break
            inverted ^= master.startswith("sg13g2_inv_")
            net = pin_net.get((inst, "A"))
        return net, inverted

    inversions = 0
    if sorted(chains) != list(range(SCAN_CHAINS)):
        faults.append(f"chains {sorted(chains)}, expected {SCAN_CHAINS}")
    lengths = {c: sum(1 for entry in items if entry[1] == "flop") for c, items in chains.items()}
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        if max(lengths.values()) - min(lengths.values()) > max(1.0, CHAIN_SPREAD * mean):
            faults.append(f"chain lengths {sorted(lengths.values())} are not about equal")
    scan_flops = {name for name, c in components.items() if c[0].startswith("sg13g2_sdf")}
    listed = [entry[0] for items in chains.values() for entry in items if entry[1] == "flop"]
    if len(listed) != len(set(listed)):
        faults.append("a flop stands in two chains")
    missing = scan_flops - set(listed)

    # Spare flops stand outside the chains until a change uses one. Each must
    # hold its scan enable on a low tie.
    spare_flops = missing & set(spares)
    for name in sorted(spare_flops):
        enable = pin_net.get((name, "SCE"))
        if components.get(driver.get(enable), ("",))[0] != "sg13g2_tielo":
            faults.append(f"spare flop {name} has SCE on {enable}, not on a low tie")
    missing -= spare_flops
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    for chain, items in sorted(chains.items()):
        previous_net = pin_net.get((SCAN_IN_PADS[chain], "p2c")) if chain < len(SCAN_IN_PADS) else None
        previous_branch = None
        previous_edge = None
        last_flop = None
        for name, kind, branch, edge in items:
            if kind == "out":
                if last_flop and SYNCHRONIZER in last_flop:
                    faults.append(f"chain {chain} ends on the synchronizer flop {last_flop}")
                muxes = [inst for inst, c in components.items() if c[0].startswith("sg13g2_mux2")
                         and any(source(pin_net.get((inst, pin)))[0] == previous_net for pin in ("A0", "A1"))]
                if not muxes:
                    faults.append(f"chain {chain} does not reach a test multiplexer in front of {name}")
                continue
            if name not in components:
                faults.append(f"chain {chain}: {name} is not in the DEF")
                continue
            input_pin, output_pin = ("D", "Q") if kind == "lockup" else ("SCD", "Q")
            start, inverted = source(pin_net.get((name, input_pin)))
            if previous_net is None or start != previous_net:
                faults.append(f"chain {chain}: {name}/{input_pin} is not stitched to the element before it")
            inversions += inverted
            previous_net = pin_net.get((name, output_pin))
            if kind == "lockup":
                previous_branch = None
                previous_edge = None
                continue
            if previous_branch is not None and branch != previous_branch:
                faults.append(f"chain {chain}: {name} changes clock branch without a lockup latch")
            if previous_branch == branch and previous_edge == "rise" and edge == "fall":
                faults.append(f"chain {chain}: falling-edge {name} follows a rising-edge flop")
            previous_branch = branch
            previous_edge = edge
            last_flop = name
    note = "flops per chain " + " ".join(str(lengths[c]) for c in sorted(lengths))
    note += f", {inversions} inverting links"
    if spares:
        note += f", {len(spare_flops)} spare flops outside the chains"

    return faults, note


def check_layers(settings):
    faults = []
    layers = settings.get("signal_layers", [""])[0].split("-")
    if len(layers) != 2 or any(layer not in LAYER_ORDER for layer in layers):
        return [f"signal_layers is {settings.get('signal_layers')}"]
    low, high = (LAYER_ORDER.index(layer) for layer in layers)
    for layer in LAYER_ORDER[low:high + 1]:
        if layer not in SIGNAL_LAYERS:
            faults.append(f"signals may use {layer}")
    if LAYER_ORDER[high] != SIGNAL_LAYERS[-1]:
        faults.append(f"signals stop at {LAYER_ORDER[high]}, below {SIGNAL_LAYERS[-1]}")
    blocked = settings.get("keepout_layers", [])
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            faults.append(f"keepout_layers leaves out {layer}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth-summary", required=True)
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"))
    parser.add_argument("--lanes", type=int, choices=[8, 16], default=8,
                        help="the part: 16 adds its macro places and correlator channels")
    parser.add_argument("--spares", help="the place stage's record of spare cells")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef_dir)
    if not sizes:
        raise SystemExit(f"FAIL no LEF in {args.lef_dir}")
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    settings = read_settings(args.settings)

    results = []
    faults, note, core = check_utilization(design, sizes, args.synth_summary)
    results.append(("utilization", faults, note))
    faults, note = check_keepout(design, sizes, core)
    results.append(("keepout", faults, note))
    results.append(("pad_sides", check_pads(design, sizes), ""))
    if args.lanes == 16:
        results.append(("macro_orientation", check_macros(design, MACRO_ORIENT_16), ""))
        faults, note = check_macro_places(design, sizes, core)
        results.append(("macro_places", faults, note))
        faults, note = check_channels(design, sizes)
        results.append(("channel_share", faults, note))
    else:
        results.append(("macro_orientation", check_macros(design), ""))
    spares = []
    if args.spares:
        spares = [line.split()[0] for line in open(args.spares) if line.strip()]
        if not spares:
            raise SystemExit(f"FAIL no spare cells in {args.spares}")
    faults, note = check_chains(design, chains, spares)
    results.append(("scan_chains", faults, note))
    results.append(("routing_layers", check_layers(settings), ""))

    failed = 0
    for name, faults, note in results:
        print(f"{'FAIL' if faults else 'PASS'} {name}" + (f" ({note})" if note else ""))
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
