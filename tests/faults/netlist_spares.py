#!/usr/bin/env python3
import argparse
import re
import sys

# Cells of one cluster with their tied input pins, as the spare-cell plan
# gives them. Every spare output is left open.
CLUSTER = [
    ("sg13g2_sdfrbp_1", 2, ["D", "SCD", "SCE"]),
    ("sg13g2_nand2_1", 4, ["A", "B"]),
    ("sg13g2_nor2_1", 4, ["A", "B"]),
    ("sg13g2_a21oi_1", 2, ["A1", "A2", "B1"]),
    ("sg13g2_o21ai_1", 2, ["A1", "A2", "B1"]),
    ("sg13g2_mux2_1", 2, ["A0", "A1", "S"]),
    ("sg13g2_xor2_1", 1, ["A", "B"]),
    ("sg13g2_inv_2", 2, ["A"]),
    ("sg13g2_buf_4", 1, ["A"]),
    ("sg13g2_dlygate4sd3_1", 2, ["A"]),
]
OUTPUTS = {
    "sg13g2_nand2_1": "Y",
    "sg13g2_nor2_1": "Y",
    "sg13g2_a21oi_1": "Y",
    "sg13g2_o21ai_1": "Y",
    "sg13g2_mux2_1": "X",
    "sg13g2_xor2_1": "X",
    "sg13g2_inv_2": "Y",
    "sg13g2_buf_4": "X",
    "sg13g2_dlygate4sd3_1": "X",
}
LOW_TIES = 3
INPUTS_PER_TIE = 16


def cluster_text(number, clock):
    prefix = f"added_spare_{number:02d}"
    wires = [f"{prefix}_low{tie}" for tie in range(LOW_TIES)] + [f"{prefix}_high"]
    lines = [f" wire {wire};" for wire in wires]
    for tie in range(LOW_TIES):
        lines.append(f" sg13g2_tielo {prefix}_tielo_{tie} (.L_LO({prefix}_low{tie}));")
    lines.append(f" sg13g2_tiehi {prefix}_tiehi_0 (.L_HI({prefix}_high));")
    tied = 0
    for cell, count, pins in CLUSTER:
        kind = cell[len("sg13g2_"):]
        for index in range(count):
            connections = []
            for pin in pins:
                connections.append(f".{pin}({prefix}_low{tied // INPUTS_PER_TIE})")
                tied += 1
            if cell == "sg13g2_sdfrbp_1":
                connections += [f".CLK({clock})", f".RESET_B({prefix}_high)"]
            lines.append(f" {cell} {prefix}_{kind}_{index} ({', '.join(connections)});")
    if tied > LOW_TIES * INPUTS_PER_TIE:
        sys.exit(f"netlist_spares: {tied} tied inputs for {LOW_TIES} low ties")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copy a placed netlist with clusters of unconnected spare cells")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clusters", type=int, default=42)
    parser.add_argument("--clock-pad", default="pad_core_clk", help="pad whose p2c net clocks the spare flops")
    parser.add_argument("--drive-unit", help="for a bad copy: the first spare NAND drives pin A of the unit's first NAND2")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    pad = re.search(r"^ *sg13g2_IOPadIn " + re.escape(args.clock_pad) + r" \(\.p2c\(([^)]+?) *\)", text, re.M)
    if not pad:
        sys.exit(f"netlist_spares: no pad {args.clock_pad} in {args.netlist}")
    clock = pad.group(1)

    top = re.search(r"^module " + re.escape(args.top) + r"\b.*?^endmodule", text, re.M | re.S)
    if not top:
        sys.exit(f"netlist_spares: no module {args.top} in {args.netlist}")
    lines = []
    for number in range(args.clusters):
        lines += cluster_text(number, clock)

    body = top.group(0)
    driven = None
    if args.drive_unit:
        gate = re.compile(r"^ *sg13g2_nand2_\d+ +\\(" + re.escape(args.drive_unit) + r"\.\S+) +\(.*?\);", re.M | re.S)
        match = gate.search(body)
        if not match:
            sys.exit(f"netlist_spares: no NAND2 in {args.drive_unit}")
        driven = match.group(1)
        cell, count = re.subn(r"\.A\([^()]*\)", ".A(added_spare_00_nand2_0_out)", match.group(0))
        if count != 1:
            sys.exit(f"netlist_spares: no pin A on {driven}")
        body = body[: match.start()] + cell + body[match.end():]
        lines.insert(0, " wire added_spare_00_nand2_0_out;")
        lines = [line.replace("added_spare_00_nand2_1_0 (", "added_spare_00_nand2_1_0 (.Y(added_spare_00_nand2_0_out), ") for line in lines]

    # After the last declaration, so that every wire is declared before use
    declarations = list(re.finditer(r"^ *wire .*;\n", body, re.M))
    if not declarations:
        sys.exit(f"netlist_spares: no wire declared in {args.top}")
    end = declarations[-1].end()
    body = body[:end] + "\n".join(lines) + "\n" + body[end:]
    with open(args.out, "w") as copy:
        copy.write(text[: top.start()] + body + text[top.end():])
    cells = args.clusters * (sum(count for _, count, _ in CLUSTER) + LOW_TIES + 1)
    print(f"netlist_spares: {args.clusters} clusters, {cells} cells, flops clocked by {clock}"
          + (f", {driven}.A driven by added_spare_00_nand2_0" if driven else ""))


if __name__ == "__main__":
    main()
