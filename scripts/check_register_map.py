#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# WINDOW NAMES
# The first word of a window in the specification, and the decode signal of
# mem_access that selects it.
WINDOWS = {"templates": "in_templates", "fit": "in_fit", "post-mortem": "in_ring", "results": "in_results"}
ACCESS_WORDS = {"read and write": "RW", "read only": "R", "write only": "W"}

# RELEASES
# A register row whose fields say "(from release X.Y" exists from that
# release on. Older releases read 0 at its address. A width written as
# "8 (10 from release 2.0)", or fields followed by "; from release 2.0, ...",
# change at that release. Releases 1.1 and 1.2 are the 8-lane part and 2.0
# the 16-lane part.
RELEASES = ("1.1", "1.2", "2.0")
LANES = {"1.1": 8, "1.2": 8, "2.0": 16}
FIRST_RELEASE = re.compile(r"\(from release (\d+\.\d+)")
WIDTH_BY_RELEASE = re.compile(r"(\d+)(?:\s*\((\d+) from release (\d+\.\d+)\))?")
FIELDS_BY_RELEASE = re.compile(r";\s*from release (\d+\.\d+),\s*")


class Fault(Exception):
    pass


# NUMBERS
WINDOW_VARIABLES = {}


def literal(text):
    text = text.replace("_", "").strip()
    match = re.fullmatch(r"(\d+)?'s?([bdhBDH])([0-9a-fA-F]+)", text)
    if match:
        base = {"b": 2, "d": 10, "h": 16}[match.group(2).lower()]
        return int(match.group(3), base), int(match.group(1)) if match.group(1) else None
    if re.fullmatch(r"0x[0-9a-fA-F]+|\d+", text):
        return int(text, 0), None
    raise Fault(f"not a number: {text}")


def bit_range(text):
    parts = text.split(":")
    high = int(parts[0])
    low = int(parts[1]) if len(parts) > 1 else high
    return (high, low)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    lines = []
    for line in text.split("\n"):
        quoted = False
        for index, char in enumerate(line):
            if char == '"':
                quoted = not quoted
            elif not quoted and line.startswith("//", index):
                line = line[:index]
                break
        lines.append(line)
    return "\n".join(lines)


def split_top(text, separator=","):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    parts.append(text[start:].strip())
    return parts


def block_after(text, start):
    # Text from start to the end that closes the begin found there.
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return text[start:start + match.end()]
    raise Fault("a begin without its end")


# SPECIFICATION
def list_tables(text):
    tables = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            line = lines[index].rstrip()
            if line.startswith("   * -"):
                rows.append([line[6:].strip()])
            elif line.startswith("     -") and rows:
                rows[-1].append(line[6:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            elif line.strip() and not line.strip().startswith(":"):
                raise Fault(f"unparsed list-table line: {line.strip()}")
            index += 1
        if rows:
            tables.append(rows)
    return tables


def find_table(tables, columns):
    found = [table for table in tables if all(column in table[0] for column in columns)]
    if len(found) != 1:
        raise Fault(f"{len(found)} tables with the columns {', '.join(columns)} in the specification")
    header = found[0][0]
    rows = []
    for row in found[0][1:]:
        if len(row) != len(header):
            raise Fault(f"a row of {len(row)} cells under {len(header)} columns: {' | '.join(row)}")
        rows.append(dict(zip(header, row)))
    return rows


def doc_fields(text):
    plain = re.sub(r"\([^)]*\)", "", text)
    fields = set()
    for piece in re.split(r"[,;]", plain):
        match = re.match(r"\s*(\d+(?::\d+)?)\s", piece + " ")
        if match:
            fields.add(bit_range(match.group(1)))
    return fields or None


def read_spec(path):
    with open(path) as handle:
        tables = list_tables(handle.read())
    registers = {}
    for row in find_table(tables, ("Addr", "Name", "Access", "Width", "Reset", "Fields")):
        address = literal(row["Addr"])[0]
        name = row["Name"].strip("`")
        if row["Access"] not in ("R", "W", "RW"):
            raise Fault(f"{name}: access {row['Access']} is none of R, W and RW")
        width = WIDTH_BY_RELEASE.fullmatch(row["Width"])
        if not width:
            raise Fault(f"{name}: unparsed width {row['Width']}")
        widths = [(RELEASES[0], int(width.group(1)))]
        if width.group(2):
            widths.append((width.group(3), int(width.group(2))))
        pieces = FIELDS_BY_RELEASE.split(row["Fields"])
        fields = [(RELEASES[0], doc_fields(pieces[0]))]
        fields += [(pieces[index], doc_fields(pieces[index + 1])) for index in range(1, len(pieces), 2)]
        since = FIRST_RELEASE.search(row["Fields"])
        named = ([since.group(1)] if since else []) + [release for release, _ in widths + fields]
        for release in named:
            if release not in RELEASES:
                raise Fault(f"{name}: from release {release}, which is none of {', '.join(RELEASES)}")
        registers[address] = {"name": name, "access": row["Access"], "width": widths,
                              "reset": literal(row["Reset"])[0], "fields": fields,
                              "since": since.group(1) if since else RELEASES[0]}
    windows = {}
    for row in find_table(tables, ("Address", "Window", "Width", "Access", "Reset")):
        match = re.fullmatch(r"(0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+)", row["Address"])
        if not match:
            raise Fault(f"unparsed address range: {row['Address']}")
        first = row["Window"].split(":")[0].split()[0]
        windows[first] = {"range": (int(match.group(1), 16), int(match.group(2), 16)), "width": int(row["Width"]),
                          "access": ACCESS_WORDS.get(row["Access"], row["Access"]), "reset": row["Reset"]}
    return registers, windows


# RTL
def read_decode(rtl_dir, parameters):
    with open(os.path.join(rtl_dir, "reg_file.sv")) as handle:
        text = strip_comments(handle.read())

    addresses = {name: literal(value)[0] for name, value in
                 re.findall(r"localparam\s+logic\s*\[[^\]]+\]\s*(ADDR_\w+)\s*=\s*([^;]+);", text)}
    constants = {}
    for high, low, name, value in re.findall(
            r"localparam\s+logic\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(\w+_VALUE)\s*=\s*([^;]+);", text):
        width = int(high) - int(low) + 1
        constants[name] = (constant_value(value, parameters) & ((1 << width) - 1), width)
    if not addresses:
        raise Fault("reg_file has no ADDR_ parameters")
    declarations = {}
    for dims, names in re.findall(r"(?:input|output)?\s*logic\s*((?:\[[^\]]+\]\s*)+)(\w+(?:\s*,\s*\w+)*)\s*[;,)]",
                                  text):
        for name in re.split(r"\s*,\s*", names):
            declarations[name] = re.findall(r"\[([^\]]+)\]", dims)

    # Read decode
    case = re.search(r"case\s*\(index\)(.*?)endcase", text, re.S)
    if not case:
        raise Fault("reg_file has no read case on index")
    reads = {}
    for item in case.group(1).split(";"):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(ADDR_\w+|default)\s*:\s*read_value\s*=\s*(.+)", item, re.S)
        if not match:
            raise Fault(f"unparsed read case item: {item}")
        if match.group(1) != "default":
            reads[match.group(1)] = match.group(2).strip()
        elif not re.fullmatch(r"32'd0", match.group(2).strip()):
            raise Fault(f"unmapped registers read {match.group(2).strip()}, not 0")

    # Write decode
    writes = {}
    width = 32
    for alias, name in re.findall(r"assign\s+(\w+)\s*=\s*write\s*&\s*\(index\s*==\s*(ADDR_\w+)\)\s*;", text):
        for statement in text.split(";"):
            if re.search(rf"\b{alias}\b", statement) and not re.search(rf"assign\s+{alias}\b", statement):
                writes.setdefault(name, set()).update(wdata_bits(statement, width))
    for match in re.finditer(r"if\s*\(write\s*&\s*\(index\s*==\s*(ADDR_\w+)\)\)\s*begin", text):
        body = block_after(text, match.end() - len("begin"))
        writes.setdefault(match.group(1), set()).update(wdata_bits(body, width))
    unknown = (set(reads) | set(writes)) - set(addresses)
    if unknown:
        raise Fault(f"decoded but not declared: {' '.join(sorted(unknown))}")

    in_range = re.search(r"assign\s+in_range\s*=\s*cmd_addr\[(\d+):(\d+)\]\s*==\s*([^;]+);", text)
    if not in_range or literal(in_range.group(3))[0] != 0:
        raise Fault("reg_file's in_range is not a compare of cmd_addr with 0")
    decoded = 1 << int(in_range.group(2))
    return {"addresses": addresses, "constants": constants, "declarations": declarations, "reads": reads,
            "writes": writes, "decoded": decoded, "parameters": parameters}


def wdata_bits(text, width):
    bits = set()
    for match in re.finditer(r"\bcmd_wdata\b(\[(\d+)(?::(\d+))?\])?", text):
        if match.group(1):
            bits.add((int(match.group(2)), int(match.group(3) or match.group(2))))
        else:
            bits.add((width - 1, 0))
    return bits


def read_windows(rtl_dir):
    with open(os.path.join(rtl_dir, "mem_access.sv")) as handle:
        text = strip_comments(handle.read())
    with open(os.path.join(rtl_dir, "spi_bridge.sv")) as handle:
        bridge = strip_comments(handle.read())

    windows = {}
    for name, low, value in re.findall(r"assign\s+(in_\w+)\s*=\s*host_addr\[\d+:(\d+)\]\s*==\s*([^;]+);", text):
        base = literal(value)[0] << int(low)
        windows[name] = (base, base + (1 << int(low)) - 1)
    access = {}
    for name in ("writable", "readable"):
        match = re.search(rf"assign\s+{name}\s*=\s*([^;]+);", text)
        if not match:
            raise Fault(f"mem_access has no {name} decode")
        access[name] = set(re.findall(r"\b(in_\w+|writable)\b", match.group(1)))
    writable = access["writable"]
    readable = {name for name in access["readable"] if name != "writable"} | (
        writable if "writable" in access["readable"] else set())
    modes = {}
    for name in windows:
        modes[name] = "RW" if name in writable and name in readable else "W" if name in writable else \
            "R" if name in readable else "none"

    to_registers = re.search(r"assign\s+to_registers\s*=\s*hold_addr\[(\d+):(\d+)\]\s*==\s*([^;]+);", bridge)
    data = re.search(r"input\s+logic\s*\[(\d+):0\]\s*hold_wdata", bridge)
    if not to_registers or not data:
        raise Fault("spi_bridge has no register decode or data width")
    register_block = (literal(to_registers.group(3))[0] << int(to_registers.group(2)),
                      ((literal(to_registers.group(3))[0] + 1) << int(to_registers.group(2))) - 1)
    return windows, modes, register_block, int(data.group(1)) + 1


# PARAMETERS
# Constants of the RTL are evaluated in Python: sized and plain numbers,
# parameter names, casts, arithmetic, compares and the conditional operator.
def constant_value(text, names):
    text = text.strip()
    while text.startswith("(") and len(inside_parentheses(text, 0)) == len(text) - 2:
        text = text[1:-1].strip()

    depth = 0
    question = None
    nested = 0
    for index, char in enumerate(text):
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(char, 0)
        if depth:
            continue
        if char == "?":
            if question is None:
                question = index
            else:
                nested += 1
        elif char == ":" and question is not None:
            if nested:
                nested -= 1
            else:
                chosen = text[question + 1:index] if constant_value(text[:question], names) else text[index + 1:]
                return constant_value(chosen, names)

    cast = re.fullmatch(r"(\d+)'\((.*)\)", text, re.S)
    if cast:
        return constant_value(cast.group(2), names) & ((1 << int(cast.group(1))) - 1)
    python = re.sub(r"(\d+)?'s?([bdhBDH])([0-9a-fA-F_]+)", lambda match: str(literal(match.group(0))[0]), text)
    python = python.replace("&&", " and ").replace("||", " or ").replace("/", "//")
    unknown = set(re.findall(r"\b[A-Za-z_]\w*\b", python)) - set(names) - {"and", "or"}
    if unknown or not re.fullmatch(r"[\w\s+*/%<>=!()-]+", python):
        raise Fault(f"unparsed constant: {text}")
    return int(eval(python, {"__builtins__": {}}, dict(names)))


def inside_parentheses(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return text[start + 1:index]
    raise Fault("a parenthesis without its end")


def expression_at(text, start):
    # Text from start up to a comma or semicolon at its own depth, or up to
    # the parenthesis that closes the list it stands in.
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            if depth == 0:
                return text[start:index]
            depth -= 1
        elif char in ",;" and depth == 0:
            return text[start:index]
    raise Fault("a constant without its end")


def module_parameters(text, bindings):
    # Integer parameters and localparams in the order declared, with the
    # instance's bindings in place of the defaults. One that cannot be
    # evaluated is left out, and fails only where it is used.
    values = {}
    for match in re.finditer(r"\b(parameter|localparam)\s+int\s+(\w+)\s*=", text):
        name = match.group(2)
        if match.group(1) == "parameter" and name in bindings:
            values[name] = bindings[name]
            continue
        try:
            values[name] = constant_value(expression_at(text, match.end()), values)
        except Fault:
            pass
    return values


def instance_bindings(parent, module, parent_values):
    instance = re.search(rf"^\s*{module}\s*(#\s*\()?", parent, re.M)
    if not instance:
        return None
    bindings = {}
    if instance.group(1):
        for binding in split_top(inside_parentheses(parent, instance.end() - 1)):
            match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", binding, re.S)
            if not match:
                raise Fault(f"unparsed parameter of {module}: {binding}")
            bindings[match.group(1)] = constant_value(match.group(2), parent_values)
    return bindings


# TOP AND CORE
# The core is the module that holds the register file as u_regs. It is
# elaborated alone, with the parameters that the top gives it, because the
# pad cells of the top have no function in the cell libraries read here.
def read_parts(rtl_dir, top, release):
    modules = {}
    for name in sorted(os.listdir(rtl_dir)):
        if name.endswith(".sv"):
            with open(os.path.join(rtl_dir, name)) as handle:
                text = strip_comments(handle.read())
            for match in re.finditer(r"\bmodule\s+(\w+)", text):
                modules[match.group(1)] = text
    if top not in modules:
        raise Fault(f"no module {top} in {rtl_dir}")
    cores = [name for name, text in modules.items()
             if re.search(r"^\s*reg_file\s*(?:#\s*\(.*?\)\s*)?u_regs\s*\(", text, re.M | re.S)]
    if len(cores) != 1:
        raise Fault(f"{len(cores)} modules hold reg_file as u_regs")
    core = cores[0]

    top_values = module_parameters(modules[top], {})
    core_bindings = instance_bindings(modules[top], core, top_values)
    if core_bindings is None:
        raise Fault(f"{top} has no instance of {core}")
    core_values = module_parameters(modules[core], core_bindings)
    if core_values.get("LANES") != LANES[release]:
        raise Fault(f"release {release} is the {LANES[release]}-lane part, but {top} gives {core} "
                    f"LANES = {core_values.get('LANES')}")
    register_values = module_parameters(modules["reg_file"], instance_bindings(modules[core], "reg_file", core_values))
    return core, core_bindings, register_values


# RESET VALUES
# The core is elaborated with rst_n, test_mode and scan_en held low, every
# asynchronous reset made a plain select and the result folded to constants.
# Every input of the register file is then a constant unless its reset value
# is unknown.
PROBE = """module register_reset_probe (output logic unused);
  {core} {parameters}u_core (.rst_n(1'b0), .test_mode(1'b0), .scan_en(1'b0));
  assign unused = 1'b0;
endmodule
"""


def reset_state(rtl_dir, cells, macros, work, core, parameters):
    probe = os.path.join(work, "probe.sv")
    result = os.path.join(work, "probe.json")
    bindings = ", ".join(f".{name}({value})" for name, value in sorted(parameters.items()))
    with open(probe, "w") as handle:
        handle.write(PROBE.format(core=core, parameters=f"#({bindings}) " if bindings else ""))
    sources = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".sv"))
    script = "; ".join([
        "read_liberty -lib " + " ".join(cells + macros),
        "read_liberty -overwrite -ignore_miss_func " + " ".join(cells),
        "read_slang --ignore-assertions --top register_reset_probe " + " ".join(sources + [probe]),
        "hierarchy -top register_reset_probe",
        "proc",
        "flatten",
        "setattr -set keep 1 w:u_core.u_regs.*",
        "async2sync",
        "opt -full -fast",
        f"write_json {result}",
    ])
    try:
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    except FileNotFoundError:
        raise Fault("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise Fault("elaboration for reset values took over ten minutes")
    if run.returncode != 0 or not os.path.exists(result):
        raise Fault("elaboration for reset values failed: " + (run.stderr or run.stdout).strip()[-400:])
    with open(result) as handle:
        nets = json.load(handle)["modules"]["register_reset_probe"]["netnames"]
    values = {}
    for name, net in nets.items():
        if name.startswith("u_core.u_regs."):
            values[name[len("u_core.u_regs."):]] = net["bits"]
    if not values:
        raise Fault("the elaborated core has no register file")
    return values


def element_bits(element, decode, values):
    # Bits of one concatenation element, least significant first.
    element = element.strip()
    if element in decode["constants"]:
        value, width = decode["constants"][element]
        return [str((value >> bit) & 1) for bit in range(width)]
    if re.match(r"\d+'", element):
        value, width = literal(element)
        return [str((value >> bit) & 1) for bit in range(width)]
    match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", element)
    if not match or match.group(1) not in values:
        raise Fault(f"unparsed read value element: {element}")
    bits = values[match.group(1)]
    if match.group(2) is None:
        return bits
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) else None
    dims = decode["declarations"].get(match.group(1), [])
    if low is None and len(dims) == 2:
        inner = bit_range(dims[1])
        size = inner[0] - inner[1] + 1
        return bits[high * size:(high + 1) * size]
    low = high if low is None else low
    return bits[low:high + 1]


def read_layout(expression, decode, values):
    # Bits and fields of a read value, least significant bit first.
    expression = expression.strip()
    elements = split_top(expression[1:-1]) if expression.startswith("{") else [expression]
    bits = []
    fields = set()
    for element in reversed(elements):
        element = element.strip()
        cast = re.fullmatch(r"(\d+)'\((.+)\)", element, re.S)
        repeat = re.fullmatch(r"\{(.+?)\{(\d+'[bdh]0+)\}\}", element, re.S)
        if repeat:
            part = element_bits(repeat.group(2), decode, values) * constant_value(repeat.group(1),
                                                                                  decode["parameters"])
            used = 0
        elif cast:
            inner = element_bits(cast.group(2), decode, values)
            size = int(cast.group(1))
            part = (inner + ["0"] * size)[:size]
            used = min(len(inner), size)
        else:
            part = element_bits(element, decode, values)
            used = 0 if re.match(r"\d+'d0$", element) else len(part)
        if used:
            fields.add((len(bits) + used - 1, len(bits)))
        bits += part
    return bits, fields


# TESTBENCH
def read_bench(bench_path, design_path):
    with open(bench_path) as handle:
        text = strip_comments(handle.read())
    with open(design_path) as handle:
        runs = [re.search(r"\+test=(\w+)", entry).group(1) for entry in json.load(handle)["bench"]["plusargs"]]

    constants = {}
    for name, value in re.findall(r"localparam\s+(?:logic\s*\[[^\]]+\]|int)\s+(\w+)\s*=\s*([^;]+);", text):
        value = value.strip()
        if re.fullmatch(r"(\d+)?'[hdb][0-9a-fA-F_]+|\d+", value):
            constants[name] = literal(value)[0]
        elif re.fullmatch(r"[\d\s<>|&+*()-]+", value):
            constants[name] = int(eval(value, {"__builtins__": {}}))
        else:
            # An address built from constants declared before it
            expression = re.sub(r"(\d+)?'[hdb][0-9a-fA-F_]+", lambda match: str(literal(match.group(0))[0]), value)
            names = set(re.findall(r"[A-Za-z_]\w*", expression))
            if re.fullmatch(r"[\w\s<>|&+*()-]+", expression) and names <= set(constants):
                constants[name] = int(eval(expression, {"__builtins__": {}}, dict(constants)))
    # Variables that every assignment sets from the same window base
    assigned = {}
    for name, base in re.findall(r"(?<![\w.])(\w+)\s*=\s*(\w+)\s*\|", text):
        assigned.setdefault(name, set()).add(base)
    WINDOW_VARIABLES.clear()
    for name, bases in assigned.items():
        if len(bases) == 1 and next(iter(bases)) in constants and name not in constants:
            WINDOW_VARIABLES[name] = constants[next(iter(bases))]
    arrays = {}
    for name, body in re.findall(r"localparam\s+logic\s*\[[^\]]+\]\s*(\w+)\s*\[[^\]]+\]\s*=\s*'\{([^}]*)\}\s*;", text):
        arrays[name] = [literal(value)[0] for value in split_top(body)]

    routines = {}
    for match in re.finditer(r"\b(task|function)\s+automatic\s+(?:[\w\[\]:\s]*?\s)?(\w+)\s*\((.*?)\)\s*;", text, re.S):
        end = text.find("end" + match.group(1), match.end())
        if end < 0:
            raise Fault(f"{match.group(2)} has no end{match.group(1)}")
        address = re.search(r"logic\s*\[14:0\]\s*(\w+)", match.group(3))
        routines[match.group(2)] = {"body": text[match.end():end], "start": match.start(), "end": end,
                                    "address": address.group(1) if address else None}

    # Code outside every routine runs in every run, except the dispatch,
    # which runs one routine per run.
    outside = text
    for routine in sorted(routines.values(), key=lambda item: -item["start"]):
        outside = outside[:routine["start"]] + outside[routine["end"]:]
    dispatch = re.search(r"case\s*\(test\)(.*?)endcase", outside, re.S)
    if not dispatch:
        raise Fault("the testbench has no case on test")
    run_routine = dict(re.findall(r'"(\w+)"\s*:\s*(\w+)\s*\(', dispatch.group(1)))
    missing = [run for run in runs if run not in run_routine]
    if missing:
        raise Fault(f"runs without a routine in the testbench: {' '.join(missing)}")
    common = outside[:dispatch.start()] + outside[dispatch.end():]

    def calls(body):
        return {name for name in re.findall(r"\b(\w+)\s*\(", body) if name in routines}

    def reach(names):
        seen = set()
        todo = list(names)
        while todo:
            name = todo.pop()
            if name not in seen:
                seen.add(name)
                todo += calls(routines[name]["body"])
        return seen

    common_reach = reach(calls(common))
    reached = {run: common_reach | reach({run_routine[run]}) for run in runs}

    # Access routines: the frame tasks of the SPI host and every routine that
    # passes its own address on to one of them.
    # claim and frame send a raw frame. The bench sends one only across a
    # reset, where the interface ignores the frame, so it is no access.
    access = {"u_spi.write": [("write", 0)], "u_spi.read": [("read", 0)]}
    others = set(re.findall(r"\bu_spi\.(\w+)\s*\(", text)) - {"write", "read", "claim", "frame"}
    if others:
        raise Fault(f"SPI host tasks of unknown kind: {' '.join(sorted(others))}")
    changed = True
    while changed:
        changed = False
        for name, routine in routines.items():
            formal = routine["address"]
            if not formal or name in access:
                continue
            kinds = []
            for callee, argument, _ in call_sites(routine["body"], access):
                match = re.fullmatch(rf"{formal}(?:\s*\|\s*(\S+))?", argument)
                if match:
                    offset = literal(match.group(1))[0] if match.group(1) else 0
                    kinds += [(kind, offset | extra) for kind, extra in access[callee]]
            if kinds:
                access[name] = kinds
                changed = True

    filters = {}
    for name, routine in routines.items():
        cases = re.findall(r"(\w+)\s*:\s*return\s+([^;]+);", routine["body"])
        if cases and re.search(r"default\s*:\s*return\s+32'h0\s*;", routine["body"]):
            filters[name] = {constants[label]: literal(value)[0] for label, value in cases if label in constants}

    accesses = []
    bodies = [(name, routine["body"], routine["address"]) for name, routine in routines.items()]
    bodies.append(("", common, None))
    for owner, body, formal in bodies:
        for callee, argument, position in call_sites(body, access):
            if formal and re.match(rf"{formal}\b", argument):
                continue
            targets = evaluate_address(argument, body, position, constants, arrays, filters)
            runs_here = [run for run in runs if owner in reached[run]] if owner else list(runs)
            for kind, offset in access[callee]:
                accesses.append({"kind": kind, "targets": targets, "offset": offset, "runs": runs_here})
    return runs, accesses


def call_sites(body, access):
    names = "|".join(re.escape(name) for name in sorted(access, key=len, reverse=True))
    for match in re.finditer(rf"(?<![\w.])({names})\s*\(", body):
        depth = 1
        index = match.end()
        while depth and index < len(body):
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        arguments = split_top(body[match.end():index - 1])
        yield match.group(1), arguments[0], match.start()


def evaluate_address(argument, body, position, constants, arrays, filters):
    # Addresses of one access, or a window base where the offset varies.
    before = body[:position]
    line = before[before.rfind("\n") + 1:]
    python = re.sub(r"\d+'\(", "(", argument)
    python = re.sub(r"\d+'h([0-9a-fA-F_]+)", lambda m: str(int(m.group(1).replace("_", ""), 16)), python)
    python = re.sub(r"\d+'d(\d+)", r"\1", python)
    names = set(re.findall(r"\b[A-Za-z_]\w*\b", python))

    loops = {}
    for name in names - set(constants) - set(arrays):
        header = None
        for match in re.finditer(rf"for\s*\(\s*int\s+{name}\s*=\s*(\w+)\s*;\s*{name}\s*(<=|<)\s*(\w+)\s*;", before):
            header = match
        element = None
        for match in re.finditer(rf"foreach\s*\(\s*(\w+)\s*\[\s*{name}\s*\]\s*\)", before):
            element = match
        # The nearer of a for and a foreach on the same name is the one in force.
        if header and element and element.start() > header.start():
            header = None
        if header:
            first = constants.get(header.group(1), None)
            last = constants.get(header.group(3), None)
            first = int(header.group(1)) if first is None and header.group(1).isdigit() else first
            last = int(header.group(3)) if last is None and header.group(3).isdigit() else last
            if first is None or last is None:
                raise Fault(f"unparsed loop bounds for {argument}")
            loops[name] = list(range(first, last + (1 if header.group(2) == "<=" else 0)))
        elif element and element.group(1) in arrays:
            loops[name] = list(range(len(arrays[element.group(1)])))
    unknown = names - set(constants) - set(arrays) - set(loops)
    if unknown:
        base = re.match(r"(\w+)\s*\|", argument)
        if base and base.group(1) in constants:
            return [("window", constants[base.group(1)])]
        # A variable that the bench sets only from one window base
        if argument.strip() in WINDOW_VARIABLES:
            return [("window", WINDOW_VARIABLES[argument.strip()])]
        raise Fault(f"unparsed register access: {argument}")

    guard = re.search(r"if\s*\(\s*(\w+)\s*\(\s*\d+'\(\s*(\w+)\s*\)\s*\)\s*!=\s*0\s*\)", line)
    condition = re.search(r"\bif\s*\((.*)", line)
    if condition and set(re.findall(r"\b\w+\b", condition.group(1))) & set(loops):
        if not guard or guard.group(1) not in filters:
            raise Fault(f"unparsed condition on a register access: {line.strip()}")
    targets = []
    variables = sorted(loops)
    combinations = [{}]
    for name in variables:
        combinations = [dict(item, **{name: value}) for item in combinations for value in loops[name]]
    for combination in combinations:
        if guard and guard.group(1) in filters and guard.group(2) in combination:
            if filters[guard.group(1)].get(combination[guard.group(2)], 0) == 0:
                continue
        scope = dict(constants)
        scope.update(arrays)
        scope.update(combination)
        try:
            targets.append(("address", int(eval(python, {"__builtins__": {}}, scope))))
        except Exception:
            raise Fault(f"unparsed register access: {argument}")
    return targets


# CHECKS
def in_release(row, release):
    return RELEASES.index(row["since"]) <= RELEASES.index(release)


def at_release(values, release):
    # The value of the latest change at or before the release.
    chosen = None
    for since, value in values:
        if RELEASES.index(since) <= RELEASES.index(release):
            chosen = value
    return chosen


def check_registers(spec, decode, values, release):
    faults = []
    rtl = {}
    for name, address in decode["addresses"].items():
        readable = name in decode["reads"]
        write_fields = decode["writes"].get(name, set())
        if readable:
            bits, fields = read_layout(decode["reads"][name], decode, values)
            if len(bits) != 32:
                faults.append(f"{name}: the read value is {len(bits)} bits wide, not 32")
        else:
            bits, fields = ["0"] * 32, write_fields
        if readable and write_fields and write_fields != fields:
            faults.append(f"{name}: written as {format_fields(write_fields)} but read as {format_fields(fields)}")
        unknown = [index for index, bit in enumerate(bits) if bit not in ("0", "1")]
        reset = None if unknown else sum(1 << index for index, bit in enumerate(bits) if bit == "1")
        access = ("R" if readable else "") + ("W" if write_fields else "")
        width = max(high for high, _ in fields) + 1 if fields else 0
        rtl[address] = {"name": name[len("ADDR_"):], "access": access, "width": width, "reset": reset,
                        "fields": fields, "unknown": unknown}

    for address in sorted(set(rtl) | set(spec)):
        if address in spec and not in_release(spec[address], release):
            if address in rtl:
                faults.append(f"0x{address:02X} {spec[address]['name']} is from release {spec[address]['since']} "
                              f"but decoded in the release {release} RTL")
            continue
        if address not in spec:
            faults.append(f"0x{address:02X} {rtl[address]['name']} is decoded but not in the specification")
            continue
        if address not in rtl:
            faults.append(f"0x{address:02X} {spec[address]['name']} is in the specification but not decoded")
            continue
        want = dict(spec[address], width=at_release(spec[address]["width"], release),
                    fields=at_release(spec[address]["fields"], release))
        have = rtl[address]
        label = f"0x{address:02X} {want['name']}"
        if want["name"] != have["name"] and not want["name"].startswith(have["name"] + "_"):
            faults.append(f"{label}: the RTL names it {have['name']}")
        if address >= decode["decoded"]:
            faults.append(f"{label}: outside the register file's decode")
        if want["access"] != have["access"]:
            faults.append(f"{label}: access {want['access']} in the specification, {have['access']} in the RTL")
        if want["width"] != have["width"]:
            faults.append(f"{label}: width {want['width']} in the specification, {have['width']} in the RTL")
        if have["reset"] is None:
            faults.append(f"{label}: bits {' '.join(map(str, have['unknown']))} have no reset value in the RTL")
        elif want["reset"] != have["reset"]:
            faults.append(f"{label}: reset 0x{want['reset']:X} in the specification, 0x{have['reset']:X} in the RTL")
        if want["fields"] is None:
            covered = sorted(bit for high, low in have["fields"] for bit in range(low, high + 1))
            if covered != list(range(have["width"])):
                faults.append(f"{label}: one field in the specification, bits {format_fields(have['fields'])} "
                              "in the RTL")
        elif want["fields"] != have["fields"]:
            faults.append(f"{label}: fields {format_fields(want['fields'])} in the specification, "
                          f"{format_fields(have['fields'])} in the RTL")
    return faults, rtl


def format_fields(fields):
    return " ".join(f"{high}:{low}" if high != low else str(high) for high, low in sorted(fields, reverse=True))


def check_windows(spec_windows, windows, modes, register_block, data_width, rtl, spec, release):
    faults = []
    registers = spec_windows.get("registers")
    if registers is None:
        faults.append("the address map has no registers row")
    else:
        # The map gives the newest window. An older release ends it at its
        # own last register.
        span = (min(rtl), max(rtl))
        rows = (min(spec), max(spec))
        current = [address for address in spec if in_release(spec[address], release)]
        if registers["range"] != rows:
            faults.append(f"registers at 0x{registers['range'][0]:04X} to 0x{registers['range'][1]:04X} in the "
                          f"address map, 0x{rows[0]:04X} to 0x{rows[1]:04X} in the register table")
        elif (min(current), max(current)) != span:
            faults.append(f"registers at 0x{min(current):04X} to 0x{max(current):04X} in the release {release} "
                          f"specification, 0x{span[0]:04X} to 0x{span[1]:04X} in the RTL")
        if not register_block[0] <= span[0] <= span[1] <= register_block[1]:
            faults.append("the registers lie outside the bridge's register block")
        if registers["width"] != data_width:
            faults.append(f"registers are {registers['width']} bits wide in the map, {data_width} on the port")
    for first, signal in WINDOWS.items():
        want = spec_windows.get(first)
        if want is None:
            faults.append(f"the address map has no row for {first}")
            continue
        if signal not in windows:
            faults.append(f"mem_access has no decode {signal}")
            continue
        have = windows[signal]
        if want["range"] != have:
            faults.append(f"{first}: 0x{want['range'][0]:04X} to 0x{want['range'][1]:04X} in the specification, "
                          f"0x{have[0]:04X} to 0x{have[1]:04X} in the RTL")
        if want["access"] != modes[signal]:
            faults.append(f"{first}: access {want['access']} in the specification, {modes[signal]} in the RTL")
        if want["width"] != data_width:
            faults.append(f"{first}: {want['width']} bits wide in the map, {data_width} on the port")
        if want["reset"] != "none":
            faults.append(f"{first}: reset {want['reset']} in the map, but the macros have no reset")
    extra = set(spec_windows) - set(WINDOWS) - {"registers"}
    if extra:
        faults.append(f"address map rows without a decode: {' '.join(sorted(extra))}")
    return faults


def bench_report(accesses, rtl, windows):
    registers = {address: {"read": set(), "write": set()} for address in rtl}
    window_use = {signal: {"read": set(), "write": set()} for signal in windows}
    for access in accesses:
        for kind, value in access["targets"]:
            if kind == "window":
                hits = [signal for signal, (low, high) in windows.items() if low <= value <= high]
                for signal in hits:
                    window_use[signal][access["kind"]].update(access["runs"])
                continue
            address = value | access["offset"]
            if address in registers:
                registers[address][access["kind"]].update(access["runs"])
            for signal, (low, high) in windows.items():
                if low <= address <= high:
                    window_use[signal][access["kind"]].update(access["runs"])
    return registers, window_use


def main():
    parser = argparse.ArgumentParser(description="Register map of the specification against the RTL and testbench.")
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bench", default="tb/sarod_tb.sv")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cells", nargs="+", required=True, help="Liberty read for the cells' function")
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty read as black boxes")
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[0],
                        help="release of the RTL; registers of later releases must be absent")
    args = parser.parse_args()

    try:
        spec, spec_windows = read_spec(args.spec)
        with open(args.design) as handle:
            top = json.load(handle)["top"]
        core, parameters, register_parameters = read_parts(args.rtl, top, args.release)
        decode = read_decode(args.rtl, register_parameters)
        windows, modes, register_block, data_width = read_windows(args.rtl)
        with tempfile.TemporaryDirectory() as work:
            values = reset_state(args.rtl, args.cells, args.macros, work, core, parameters)
        register_faults, rtl = check_registers(spec, decode, values, args.release)
        window_faults = check_windows(spec_windows, windows, modes, register_block, data_width, rtl, spec,
                                      args.release)
        runs, accesses = read_bench(args.bench, args.design)
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"FAIL register_map: {error}")
        return 1

    failed = False
    later = [f"0x{address:02X} {row['name']}" for address, row in sorted(spec.items())
             if not in_release(row, args.release)]
    print(f"Release {args.release}, {LANES[args.release]}-lane part ({top} with {core} "
          f"{' '.join(f'{name} = {value}' for name, value in sorted(parameters.items())) or 'as it stands'})"
          + (f", without {', '.join(later)} of later releases" if later else ""))
    notes = {"registers": f"{len(rtl)} registers, reset values from the core elaborated in reset",
             "address_map": f"{len(windows)} memory windows"}
    for name, faults in (("registers", register_faults), ("address_map", window_faults)):
        print(f"{'FAIL' if faults else 'PASS'} {name} ({notes[name]})")
        for fault in faults:
            print(f"  {fault}")
        failed |= bool(faults)

    registers, window_use = bench_report(accesses, rtl, windows)
    def named(chosen):
        if len(chosen) == len(runs):
            return "every run"
        return ", ".join(run for run in runs if run in chosen) or "no run"

    # A register that the specification lacks is listed under its RTL name.
    names = {address: spec[address]["name"] if address in spec else rtl[address]["name"] for address in rtl}
    print(f"\nTestbench accesses in {len(runs)} runs ({len(accesses)} call sites):")
    for address in sorted(registers):
        use = registers[address]
        print(f"  0x{address:02X} {names[address]} ({rtl[address]['access']}): read by {named(use['read'])}; "
              f"written by {named(use['write'])}")
    for first, signal in WINDOWS.items():
        use = window_use[signal]
        print(f"  window {first} ({modes[signal]}): read by {named(use['read'])}; written by {named(use['write'])}")

    untouched = [names[address] for address in sorted(registers)
                 if not registers[address]["read"] and not registers[address]["write"]]
    unread = [names[address] for address in sorted(registers)
              if "R" in rtl[address]["access"] and not registers[address]["read"]]
    unwritten = [names[address] for address in sorted(registers)
                 if "W" in rtl[address]["access"] and not registers[address]["write"]]
    read_only = [names[address] for address in sorted(registers)
                 if "W" not in rtl[address]["access"] and not registers[address]["write"]]
    print(f"\nRegisters that no run reads or writes: {' '.join(untouched) or 'none'}")
    print(f"Readable registers that no run reads: {' '.join(unread) or 'none'}")
    print(f"Writable registers that no run writes: {' '.join(unwritten) or 'none'}")
    print(f"Read-only registers that no run writes: {' '.join(read_only) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
