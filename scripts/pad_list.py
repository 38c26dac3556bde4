#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

# PAD PLAN
# Signals on each side, from its west or south end.
PLAN = {
    "west": ["VDD", "VSS", "IOVDD", "IOVSS"]
            + [f"adc_a_data[{i}]" for i in range(6)] + ["adc_a_clk"]
            + [f"adc_a_data[{i}]" for i in range(6, 12)],
    "north": [f"adc_b_data[{i}]" for i in range(6)] + ["adc_b_clk"]
             + [f"adc_b_data[{i}]" for i in range(6, 12)] + ["IOVDD", "IOVSS"],
    "east": [f"res_data[{i}]" for i in range(8)]
            + ["res_valid", "res_clk", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso",
               "rst_n", "trigger", "freeze", "VDD", "VSS"],
    "south": [f"phase_code[{i}]" for i in range(8)]
             + ["phase_strobe", "phase_clk", "core_clk", "scan_en", "test_mode",
                "VDD", "VSS", "IOVDD", "IOVSS"],
}
PADS = 68
LEADS_PER_SIDE = 20

# Lead 1 is the north end of the west side, and numbers run counter-clockwise
# seen from the top.
LEAD_SIDES = ["west", "south", "east", "north"]
DESCENDING = {"west": True, "south": False, "east": False, "north": True}

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
RING_PINS = {"VDD": "vdd", "VSS": "vss", "IOVDD": "iovdd", "IOVSS": "iovss"}
RAILS = {"VDD": "VDD/VSS", "VSS": "VDD/VSS", "IOVDD": "IOVDD/IOVSS", "IOVSS": "IOVDD/IOVSS"}
ROTATED = {"W", "E", "FW", "FE"}


class Fault(Exception):
    pass


# READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": set()}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"] and len(words) >= 2:
                    masters[name]["pins"].add(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise Fault(f"no SIZE in the LEF for {' '.join(missing)}")
    return masters


def section(text, name, required=True):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        if required:
            raise Fault(f"the DEF has no {name} section")
        return ""
    return match.group(1)


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path, masters):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Fault("the DEF has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "cells": {}, "pins": {},
              "connections": {}, "nets": {}}

    placement = re.compile(r"^- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        if len(words) < 3 or words[2] not in masters:
            continue
        match = placement.match(item)
        if not match:
            raise Fault(f"unplaced pad ring cell: {' '.join(words[:3])}")
        name, master, x, y, orient = match.groups()
        width, height = masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        design["cells"][name] = {"master": master, "orient": orient,
                                 "box": (left, bottom, left + width, bottom + height)}

    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        design["pins"][name] = {"direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL"}

    # Only the connection list at the head of each net is read, up to its
    # first option.
    head = re.compile(r"^- (\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)")
    for kind in ("SPECIALNETS", "NETS"):
        for item in statements(section(text, kind, required=(kind == "SPECIALNETS"))):
            match = head.match(item)
            if not match:
                raise Fault(f"unparsed {kind} entry: {item[:60]}")
            net = match.group(1)
            use = re.search(r"\+ USE (\S+)", item[:2000])
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)", match.group(2))
            design["nets"].setdefault(net, {"use": use.group(1) if use else "SIGNAL", "pins": []})
            design["nets"][net]["pins"].extend(pins)
            for instance, pin in pins:
                if instance in design["cells"]:
                    design["connections"][(instance, pin)] = net
    return design


# GEOMETRY
def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def side_of(box, die):
    x, y = centre(box)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def along(point, side):
    return point[1] if side in ("west", "east") else point[0]


# PAD RING
def collect_pads(design, masters):
    cells = design["cells"]
    pads = {name: cell for name, cell in cells.items() if masters[cell["master"]]["class"].startswith("PAD")
            and "SPACER" not in masters[cell["master"]]["class"]}
    corners = [cell for cell in cells.values() if masters[cell["master"]]["class"] == "PAD SPACER"
               and cell["master"].endswith("Corner")]
    bonds = {name: cell for name, cell in cells.items() if masters[cell["master"]]["class"] == "COVER"}
    if len(corners) != 4:
        raise Fault(f"{len(corners)} corner cells, not 4")

    faults = []
    result = []
    used_bonds = set()
    for name, cell in sorted(pads.items()):
        side = side_of(cell["box"], design["die"])
        pad_centre = centre(cell["box"])

        # The bond pad sits outside its cell, on the cell's centre line.
        outward = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[side]
        candidates = []
        for bond_name, bond in bonds.items():
            bond_centre = centre(bond["box"])
            offset = (bond_centre[0] - pad_centre[0], bond_centre[1] - pad_centre[1])
            across = offset[1] if outward[0] else offset[0]
            outwards = offset[0] * outward[0] + offset[1] * outward[1]
            if abs(across) < 1.0 and outwards > 0:
                candidates.append((outwards, bond_name))
        if not candidates:
            faults.append(f"{name} has no bond pad in front of it")
            continue
        bond_name = min(candidates)[1]
        if bond_name in used_bonds:
            faults.append(f"{bond_name} faces more than one pad cell")
        used_bonds.add(bond_name)

        signal = design["connections"].get((bond_name, "pad"))
        if signal is None:
            faults.append(f"{bond_name} in front of {name} is on no net")
            continue
        master = cell["master"]
        if master in SUPPLY_CELLS:
            if signal != SUPPLY_CELLS[master]:
                faults.append(f"{name} ({master}) is bonded to {signal}")
            direction = "ground" if signal.endswith("VSS") else "power"
            rail = RAILS.get(signal, "")
        else:
            cell_net = design["connections"].get((name, "pad"))
            if cell_net != signal:
                faults.append(f"{name} drives {cell_net} but its bond pad {bond_name} is on {signal}")
            pin = design["pins"].get(signal)
            if pin is None:
                faults.append(f"{signal} on {name} is no port of the design")
                continue
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], "")
            cell_direction = masters[master]["class"].split()[-1].lower()
            expected = {"input": "in", "output": "out", "inout": "inout"}.get(cell_direction)
            if direction != expected:
                faults.append(f"{signal} is {pin['direction'] or 'without direction'} but {name} is {master}")
            rail = "IOVDD/IOVSS"
        result.append({"cell": name, "master": master, "side": side, "signal": signal,
                       "direction": direction, "rail": rail, "pad": pad_centre,
                       "bond": centre(bonds[bond_name]["box"])})

    for net, pin in RING_PINS.items():
        pins = design["nets"].get(net, {"pins": []})["pins"]
        if ("*", pin) not in pins:
            faults.append(f"the {net} net does not take the {pin} pin of every cell")
    for bond_name in sorted(set(bonds) - used_bonds):
        faults.append(f"{bond_name} faces no pad cell")
    return result, corners, faults


def check_plan(pads):
    faults = []
    for side, expected in PLAN.items():
        placed = [pad["signal"] for pad in sorted((pad for pad in pads if pad["side"] == side),
                                                  key=lambda pad: along(pad["pad"], side))]
        if placed != expected:
            faults.append(f"{side} side from its {'south' if side in ('west', 'east') else 'west'} end: "
                          f"{' '.join(placed)}; the plan has {' '.join(expected)}")
    return faults


# LEAD ASSIGNMENT
def row_extent(corners, side):
    axis = 1 if side in ("west", "east") else 0
    low = min(corner["box"][axis + 2] for corner in corners)
    high = max(corner["box"][axis] for corner in corners)
    return low, high


def nominal_leads(corners, side):
    low, high = row_extent(corners, side)
    pitch = (high - low) / LEADS_PER_SIDE
    positions = [low + (index + 0.5) * pitch for index in range(LEADS_PER_SIDE)]
    return positions[::-1] if DESCENDING[side] else positions


def assign_leads(positions, leads):
    # Least total distance with the order kept, earliest leads on a tie.
    count = len(positions)
    infinity = float("inf")
    cost = [[infinity] * (len(leads) + 1) for _ in range(count + 1)]
    for slot in range(len(leads) + 1):
        cost[count][slot] = 0.0
    for pad in range(count - 1, -1, -1):
        for slot in range(len(leads) - 1, -1, -1):
            take = abs(positions[pad] - leads[slot]) + cost[pad + 1][slot + 1]
            cost[pad][slot] = min(take, cost[pad][slot + 1])
    chosen = []
    slot = 0
    for pad in range(count):
        while abs(positions[pad] - leads[slot]) + cost[pad + 1][slot + 1] > cost[pad][slot] + 1e-9:
            slot += 1
        chosen.append(slot)
        slot += 1
    return chosen


# A committed pad list fixes the leads of another part in the same package:
# each side's pads then take its bonded leads in the same order.
def read_pinout(path):
    pinout = {side: [] for side in LEAD_SIDES}
    with open(path) as document:
        for line in document:
            match = re.match(r"^(\d+)\s+(?:``(\S+)``|NC)\s", line)
            if not match:
                continue
            lead = int(match.group(1))
            if not 1 <= lead <= LEADS_PER_SIDE * len(LEAD_SIDES):
                raise Fault(f"{path}: lead {lead} is not in the package")
            if match.group(2):
                pinout[LEAD_SIDES[(lead - 1) // LEADS_PER_SIDE]].append((lead, match.group(2)))
    if sum(len(leads) for leads in pinout.values()) == 0:
        raise Fault(f"{path}: no leads read")
    return pinout


def pinout_slots(on_side, side, pinout):
    bonded = sorted(pinout[side])
    signals = [pad["signal"] for pad in on_side]
    if [signal for lead, signal in bonded] != signals:
        raise Fault(f"the {side} side's pads in lead order are {' '.join(signals)}, "
                    f"the pinout's are {' '.join(signal for lead, signal in bonded)}")
    first = LEAD_SIDES.index(side) * LEADS_PER_SIDE + 1
    return [lead - first for lead, signal in bonded]


def build_leads(pads, corners, pinout=None):
    rows = []
    for side_index, side in enumerate(LEAD_SIDES):
        on_side = sorted((pad for pad in pads if pad["side"] == side),
                         key=lambda pad: along(pad["pad"], side), reverse=DESCENDING[side])
        if len(on_side) > LEADS_PER_SIDE:
            raise Fault(f"{len(on_side)} pads on the {side} side, more than its {LEADS_PER_SIDE} leads")
        if pinout:
            slots = pinout_slots(on_side, side, pinout)
        else:
            leads = nominal_leads(corners, side)
            slots = assign_leads([along(pad["bond"], side) for pad in on_side], leads)
        by_slot = dict(zip(slots, on_side))
        bond = 0
        for slot in range(LEADS_PER_SIDE):
            pad = by_slot.get(slot)
            if pad:
                bond += 1
            rows.append({"lead": side_index * LEADS_PER_SIDE + slot + 1, "side": side,
                         "bond_order": bond if pad else None, "pad": pad})
    return rows


# OUTPUT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78)


def number(value):
    return f"{value:.1f}"


def signal_text(signal):
    return f"``{signal}``"


def write_document(path, def_name, design, pads, corners, rows, pinout_name=None):
    die = design["die"]
    side_length = die[2] - die[0]
    low, high = row_extent(corners, "west")
    pitch = (high - low) / LEADS_PER_SIDE
    unconnected = [row["lead"] for row in rows if row["pad"] is None]
    supplies = sum(1 for pad in pads if pad["master"] in SUPPLY_CELLS)

    lines = [
        f".. Generated by scripts/pad_list.py from {def_name}. Do not edit: run make pads.",
        "",
        "Sarod-BPM pads and bonding",
        "==========================",
        "",
        *paragraph(f"The die is {side_length:,.0f} um square with {len(pads)} pads, {len(pads) - supplies} for signals and "
        f"{supplies} for supplies, bonded to an {len(rows)}-lead QFP with {LEADS_PER_SIDE} leads a side. "
        f"{len(unconnected)} leads are not connected. Every pad cell sits in the I/O row, which carries "
        "VDD, VSS, IOVDD and IOVSS all round the die by abutment. Signal pads drive and receive "
        "at IOVDD and IOVSS (3.3 V) and meet the core at VDD and VSS. Supply pads feed the rail "
        "named in the table. Coordinates are die coordinates in um, with the origin at the "
        "south-west corner of the die."),
        "",
        "Lead numbering",
        "--------------",
        "",
        *paragraph("The package is seen from the top, with the north edge of the die towards the top. "
        "Lead 1 is the northmost lead of the west side, at the north-west corner, and the numbers "
        f"run counter-clockwise: leads 1 to {LEADS_PER_SIDE} down the west side, "
        f"{LEADS_PER_SIDE + 1} to {2 * LEADS_PER_SIDE} along the south side from west to east, "
        f"{2 * LEADS_PER_SIDE + 1} to {3 * LEADS_PER_SIDE} up the east side and "
        f"{3 * LEADS_PER_SIDE + 1} to {4 * LEADS_PER_SIDE} along the north side from east to west."),
        "",
        *(paragraph("Pads are bonded to leads in their order along each side, so no bond wires cross. "
        f"For the assignment the {LEADS_PER_SIDE} leads of a side are taken as evenly spaced "
        f"along the pad row between the corner cells ({low:,.0f} to {high:,.0f} um, a lead every "
        f"{pitch:.1f} um). Of all assignments that keep the order, the one with the least total "
        "distance between each bond pad and its lead is used, and on a tie the earlier lead. "
        "The leads left over are not connected, so they fall where the pad row leaves gaps. "
        "The bond column counts the pads of each side in lead order.")
        if pinout_name is None else
        paragraph("Pads are bonded to leads in their order along each side, so no bond wires cross. "
        f"The leads are those of {pinout_name}, so that one board takes either part: each side's "
        "pads take the leads that it bonds, in the same order and with the same signals, and the "
        "leads that it leaves free are not connected. The bond column counts the pads of each side "
        "in lead order.")),
        "",
    ]

    summary = []
    for side in LEAD_SIDES:
        side_rows = [row for row in rows if row["side"] == side]
        free = [str(row["lead"]) for row in side_rows if row["pad"] is None]
        summary.append((side.capitalize(), f"{side_rows[0]['lead']} to {side_rows[-1]['lead']}",
                        sum(1 for row in side_rows if row["pad"]), ", ".join(free) or "none"))
    lines += table(("Side", "Leads", "Pads", "Not connected"), summary)
    lines += ["", "Leads", "-----", ""]

    body = []
    for row in rows:
        pad = row["pad"]
        if pad is None:
            body.append((row["lead"], "NC", "", "", row["side"].capitalize(), "", "", "", "", "", ""))
            continue
        body.append((row["lead"], signal_text(pad["signal"]), pad["direction"], pad["master"],
                     row["side"].capitalize(), row["bond_order"], number(pad["pad"][0]), number(pad["pad"][1]),
                     number(pad["bond"][0]), number(pad["bond"][1]), pad["rail"]))
    lines += table(("Lead", "Signal", "Dir", "Pad cell", "Side", "Bond", "Pad x", "Pad y", "Bond x", "Bond y",
                    "Rail"), body)
    lines += [""] + paragraph("NC marks a lead that is not connected. Pad x and y give the centre of the I/O "
                              "cell, bond x and y the centre of its bond pad.") + [""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Pad and bond list of the routed chip, held to the pad plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--leads-from", help="a committed pad list whose leads this part takes")
    parser.add_argument("--leads-name", default="the other part's pad list",
                        help="how the document names that pad list")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file, masters)
        pads, corners, faults = collect_pads(design, masters)
    except (Fault, OSError) as error:
        print(f"FAIL pad_list: {error}")
        return 1

    results = [("pad_ring", faults)]
    results.append(("pad_count", [] if len(pads) == PADS else [f"{len(pads)} pads, the plan has {PADS}"]))
    results.append(("pad_order", check_plan(pads)))
    failed = False
    for name, faults in results:
        print(f"{'FAIL' if faults else 'PASS'} {name}")
        for fault in faults:
            print(f"  {fault}")
        failed |= bool(faults)
    if failed:
        return 1

    try:
        pinout = read_pinout(args.leads_from) if args.leads_from else None
        rows = build_leads(pads, corners, pinout)
    except (Fault, OSError) as error:
        print(f"FAIL leads: {error}")
        return 1
    write_document(args.out, args.def_file, design, pads, corners, rows,
                   args.leads_name if args.leads_from else None)
    unconnected = [str(row["lead"]) for row in rows if row["pad"] is None]
    print(f"PASS leads ({len(rows)} leads, not connected: {' '.join(unconnected)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
