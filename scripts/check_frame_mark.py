#!/usr/bin/env python3
import argparse
import re
import sys

# SPI SLAVE
UNIT = "u_core.u_spi"
MARK = "frame_lost"
DECODE_REGISTERS = ("req_toggle", "hold_we", "hold_addr", "hold_wdata")
RESET_PORT = "rst_n"
SELECT_PORT = "spi_cs_n"
HELD_PORTS = {"scan_en": 0, "test_mode": 0}   # function mode
TRACE_DEPTH = 64
CONE_INPUTS_MAX = 20


class NetlistError(Exception):
    pass


class ConeError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_statements(tokens, start):
    """Yields (name, args, value, body_end) for each statement of a group body."""
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return
        if token in (";", "\\\n") or token.startswith("/*"):
            index += 1
            continue
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            value = []
            index += 1
            while index < len(tokens) and tokens[index] != ";" and tokens[index] != "}":
                value.append(tokens[index])
                index += 1
            yield name, None, " ".join(value), index
            continue
        args = []
        if index < len(tokens) and tokens[index] == "(":
            index += 1
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            index += 1
        if index < len(tokens) and tokens[index] == "{":
            depth = 1
            body = index + 1
            index += 1
            while index < len(tokens) and depth:
                if tokens[index] == "{":
                    depth += 1
                elif tokens[index] == "}":
                    depth -= 1
                index += 1
            yield name, args, ("group", body), index
        else:
            yield name, args, None, index


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            tokens = [t for t in LIBERTY_TOKEN.findall(handle.read()) if not t.startswith("/*")]
        for name, _, value, _ in liberty_statements(tokens, 0):
            if name != "library" or not isinstance(value, tuple):
                continue
            for cell_name, cell_args, cell_value, _ in liberty_statements(tokens, value[1]):
                if cell_name != "cell" or not isinstance(cell_value, tuple):
                    continue
                cell = {"outputs": {}, "state": None, "sequential": False}
                for item, item_args, item_value, _ in liberty_statements(tokens, cell_value[1]):
                    if not isinstance(item_value, tuple):
                        continue
                    if item == "pin":
                        attributes = {}
                        for key, _, text, _ in liberty_statements(tokens, item_value[1]):
                            if isinstance(text, str):
                                attributes[key] = unquote(text)
                        for pin in item_args:
                            pin = unquote(pin)
                            if attributes.get("direction") in ("output", "inout"):
                                cell["outputs"][pin] = attributes.get("function")
                    elif item in ("ff", "latch"):
                        state = {"vars": [unquote(a) for a in item_args]}
                        for key, _, text, _ in liberty_statements(tokens, item_value[1]):
                            if isinstance(text, str):
                                state[key] = unquote(text)
                        cell["state"] = state
                        cell["sequential"] = True
                    elif item == "statetable":
                        cell["sequential"] = True
                cells[unquote(cell_args[0])] = cell
    return cells


# LIBERTY FUNCTIONS
# Each value is a truth table over the cone's inputs, held in one integer.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tree, end = parse_or(tokens, 0)
    if end != len(tokens):
        raise NetlistError(f"cannot read the Liberty function {text!r}")
    return tree


def parse_or(tokens, index):
    left, index = parse_xor(tokens, index)
    while index < len(tokens) and tokens[index] in ("+", "|"):
        right, index = parse_xor(tokens, index + 1)
        left = ("or", left, right)
    return left, index


def parse_xor(tokens, index):
    left, index = parse_and(tokens, index)
    while index < len(tokens) and tokens[index] == "^":
        right, index = parse_and(tokens, index + 1)
        left = ("xor", left, right)
    return left, index


def parse_and(tokens, index):
    left, index = parse_unary(tokens, index)
    while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
        if tokens[index] in ("*", "&"):
            index += 1
        right, index = parse_unary(tokens, index)
        left = ("and", left, right)
    return left, index


def parse_unary(tokens, index):
    if index >= len(tokens):
        raise NetlistError("a Liberty function ends early")
    if tokens[index] == "!":
        operand, index = parse_unary(tokens, index + 1)
        return ("not", operand), index
    if tokens[index] == "(":
        tree, index = parse_or(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ")":
            raise NetlistError("a Liberty function has an open parenthesis")
        index += 1
    elif tokens[index] in ("0", "1"):
        tree = ("const", int(tokens[index]))
        index += 1
    elif tokens[index] in ("*", "&", "+", "|", "^", ")", "'"):
        raise NetlistError(f"a Liberty function has {tokens[index]!r} out of place")
    else:
        tree = ("pin", tokens[index])
        index += 1
    while index < len(tokens) and tokens[index] == "'":
        tree = ("not", tree)
        index += 1
    return tree, index


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(t) for t in tree[1:]))


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values(tree[1])
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{};,.#:=]")


def clean_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name).replace("/", ".")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            end = index
            while end < len(tokens) and tokens[end] != "endmodule":
                end += 1
            if end == len(tokens):
                raise NetlistError(f"module {tokens[index + 1]} has no endmodule")
            modules.append((clean_name(tokens[index + 1]), index, end))
            index = end
        index += 1
    chosen = [m for m in modules if m[0] == top]
    if not chosen:
        raise NetlistError(f"no module {top}")
    _, start, end = chosen[0]
    body = tokens[start:end]
    statements = []
    current = []
    for token in body:
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []
    design = {"inputs": set(), "outputs": set(), "instances": {}, "aliases": {}}
    for statement in statements[1:]:
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            names = read_declaration(statement)
            if head == "input":
                design["inputs"].update(names)
            elif head == "output":
                design["outputs"].update(names)
        elif head == "assign":
            equals = statement.index("=")
            left = read_expression(statement[1:equals])
            right = read_expression(statement[equals + 1:-1])
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            for net, source in zip(left, right):
                design["aliases"][net] = source
        else:
            read_instance(statement, design)
    return design


def read_declaration(statement):
    words = statement[1:-1]
    bits = None
    if words and words[0] == "[":
        close = words.index("]")
        msb, lsb = int(words[1]), int(words[3])
        bits = range(min(msb, lsb), max(msb, lsb) + 1)
        words = words[close + 1:]
    names = [clean_name(w) for w in words if w != ","]
    if bits is None:
        return names
    return [f"{name}[{bit}]" for name in names for bit in bits]


def read_expression(tokens):
    """Bits of a connection, most significant first; None for an open pin."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(read_expression(part))
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        bits.extend(read_expression(part))
        return bits
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise NetlistError(f"the constant {tokens[0]} holds x or z")
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
    name = clean_name(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 1:
        return [name]
    raise NetlistError(f"cannot read the connection {' '.join(tokens)}")


def read_instance(statement, design):
    cell = statement[0]
    index = 1
    if statement[index] == "#":
        depth = 0
        index += 1
        while True:
            depth += statement[index] == "("
            depth -= statement[index] == ")"
            index += 1
            if depth == 0:
                break
    name = clean_name(statement[index])
    index += 1
    if statement[index] != "(":
        raise NetlistError(f"cannot read the statement {' '.join(statement[:6])} ...")
    pins = {}
    index += 1
    while statement[index] != ")":
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != ".":
            raise NetlistError(f"{name}: connections by order are not read")
        pin = clean_name(statement[index + 1])
        index += 3
        depth = 1
        expression = []
        while True:
            token = statement[index]
            depth += token == "("
            depth -= token == ")"
            index += 1
            if depth == 0:
                break
            expression.append(token)
        bits = read_expression(expression)
        pins[pin] = bits[0] if len(bits) == 1 else (bits or None)
    if name in design["instances"]:
        raise NetlistError(f"two instances named {name}")
    design["instances"][name] = (cell, pins)


def index_drivers(design, cells):
    drivers = {}
    problems = []
    for name in design["inputs"]:
        drivers[name] = ("port", name)
    for name, (cell, pins) in design["instances"].items():
        library_cell = cells.get(cell)
        for pin, net in pins.items():
            for bit in (net if isinstance(net, list) else [net]):
                if bit is None:
                    continue
                if library_cell is not None and pin in library_cell["outputs"]:
                    if bit in drivers:
                        problems.append(f"{bit} is driven by {name}/{pin} and {drivers[bit]}")
                    drivers[bit] = ("cell", name, pin)
    for name, (cell, pins) in design["instances"].items():
        if cell in cells:
            continue
        for pin, net in pins.items():
            for bit in (net if isinstance(net, list) else [net]):
                if bit is not None and bit not in drivers:
                    drivers[bit] = ("unknown", name, pin)
    return drivers, problems


# CONES
class Cone:
    """Combinational cone of some nets back to registers, ports and open nets."""

    def __init__(self, design, cells, drivers, held):
        self.design = design
        self.cells = cells
        self.drivers = drivers
        self.held = held
        self.inputs = []
        self.input_index = {}
        self.trees = {}

    def source(self, net):
        depth = 0
        while net in self.design["aliases"]:
            net = self.design["aliases"][net]
            depth += 1
            if depth > 1000:
                raise ConeError(f"assign loop at {net}")
        return net

    def input_for(self, net):
        """The cone input that a net is, as (key, inverted), or None when logic drives it."""
        net = self.source(net)
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1])), False
        driver = self.drivers.get(net)
        if driver is None:
            return ("open", net), False
        if driver[0] == "port":
            if driver[1] in self.held:
                return ("const", self.held[driver[1]]), False
            return ("port", driver[1]), False
        kind, inst, pin = driver
        if kind == "unknown":
            return ("cell without Liberty", f"{inst}/{pin}"), False
        cell = self.cells[self.design["instances"][inst][0]]
        function = cell["outputs"].get(pin)
        if cell["sequential"]:
            state = cell["state"]
            if state and function in state["vars"]:
                return ("register", inst), state["vars"].index(function) == 1
            return ("sequential cell", f"{inst}/{pin}"), False
        if function is None:
            return ("open", net), False
        return None

    def collect(self, net, stack=()):
        net = self.source(net)
        if net in self.trees:
            return
        leaf = self.input_for(net)
        if leaf is not None:
            key, inverted = leaf
            if key[0] == "const":
                self.trees[net] = key
            else:
                self.trees[net] = ("input", self.add_input(key), inverted)
            return
        if net in stack:
            raise ConeError(f"combinational loop through {net}")
        _, inst, pin = self.drivers[net]
        cell_name, pins = self.design["instances"][inst]
        tree = parse_function(self.cells[cell_name]["outputs"][pin])
        for name in function_pins(tree):
            if pins.get(name) is None:
                raise ConeError(f"{inst}/{name} is open")
            self.collect(pins[name], stack + (net,))
        self.trees[net] = ("gate", tree, pins)

    def add_input(self, key):
        if key not in self.input_index:
            self.input_index[key] = len(self.inputs)
            self.inputs.append(key)
        return self.input_index[key]

    def tables(self):
        count = len(self.inputs)
        if count > CONE_INPUTS_MAX:
            raise ConeError(f"the cone has {count} inputs, more than the {CONE_INPUTS_MAX} that are enumerated")
        size = 1 << count
        mask = (1 << size) - 1
        patterns = []
        for position in range(count):
            width = 1 << position
            block = ((1 << width) - 1) << width
            span = 2 * width
            while span < size:
                block |= block << span
                span *= 2
            patterns.append(block & mask)
        return patterns, mask

    def value(self, net, patterns, mask, cache):
        net = self.source(net)
        if net in cache:
            return cache[net]
        tree = self.trees[net]
        if tree[0] == "const":
            result = mask if tree[1] else 0
        elif tree[0] == "input":
            result = patterns[tree[1]]
            if tree[2]:
                result = ~result & mask
        else:
            _, function, pins = tree
            result = evaluate(function, lambda pin: self.value(pins[pin], patterns, mask, cache), mask)
        cache[net] = result
        return result


def describe_input(key):
    kind, name = key
    return f"{kind} {name}"


def pin_function(cone, pins, expression, patterns, mask, cache):
    """Value of a Liberty expression over a cell's pins, each through its cone."""
    def pin_value(pin):
        if pins.get(pin) is None:
            raise ConeError(f"pin {pin} is open")
        return cone.value(pins[pin], patterns, mask, cache)
    return evaluate(expression, pin_value, mask)


# CHECKS
def find_mark(design, cells):
    faults = []
    pattern = re.compile(rf"^{re.escape(UNIT)}\.(u_)?{MARK}\b")
    found = [name for name in design["instances"] if pattern.match(name)]
    if len(found) != 1:
        faults.append(f"{len(found)} instances named {UNIT}.{MARK} or {UNIT}.u_{MARK}: {', '.join(found[:4])}")
        return None, faults, ""
    name = found[0]
    cell_name = design["instances"][name][0]
    cell = cells.get(cell_name)
    if cell is None or cell["state"] is None or "clocked_on" not in cell["state"]:
        faults.append(f"{name} is a {cell_name}, not a flip-flop of the library")
        return None, faults, ""
    return name, faults, f"{name}, {cell_name}"


def trace_set(design, cells, drivers, pin_net):
    """Walks back from a net through one-input buffers and inverters to a port."""
    path = []
    inversions = 0
    net = pin_net
    for _ in range(TRACE_DEPTH):
        while net in design["aliases"]:
            net = design["aliases"][net]
        driver = drivers.get(net)
        if driver is None:
            return None, inversions, path, f"{net} has no driver"
        if driver[0] == "port":
            return driver[1], inversions, path, ""
        if driver[0] == "unknown":
            return None, inversions, path, f"{net} comes from {driver[1]}/{driver[2]}, a cell without Liberty"
        _, inst, pin = driver
        cell_name, pins = design["instances"][inst]
        cell = cells[cell_name]
        if cell["sequential"]:
            return None, inversions, path, f"{net} comes from the register {inst} ({cell_name})"
        function = cell["outputs"].get(pin)
        tree = parse_function(function) if function else None
        names = function_pins(tree) if tree else set()
        if len(names) != 1:
            return None, inversions, path, f"{net} comes from {inst} ({cell_name}), a gate of {len(names)} inputs"
        source_pin = names.pop()
        low = evaluate(tree, lambda _: 0, 1)
        high = evaluate(tree, lambda _: 1, 1)
        if (low, high) not in ((0, 1), (1, 0)):
            return None, inversions, path, f"{net} comes from {inst} ({cell_name}), neither buffer nor inverter"
        inversions += low
        path.append(f"{inst} ({cell_name})")
        net = pins.get(source_pin)
        if net is None:
            return None, inversions, path, f"{inst}/{source_pin} is open"
    return None, inversions, path, f"no port within {TRACE_DEPTH} cells"


def check_set(design, cells, drivers, mark):
    cell_name, pins = design["instances"][mark]
    state = cells[cell_name]["state"]
    if "preset" not in state:
        return [f"{cell_name} has no asynchronous set, so rst_n cannot set the mark itself"], ""
    faults = []
    expression = parse_function(state["preset"])
    notes = []
    for pin in sorted(function_pins(expression)):
        net = pins.get(pin)
        if net is None:
            faults.append(f"{mark}/{pin} is open")
            continue
        port, inversions, path, problem = trace_set(design, cells, drivers, net)
        if problem:
            faults.append(f"{mark}/{pin}: {problem}")
        elif port != RESET_PORT:
            faults.append(f"{mark}/{pin} comes from the port {port}, not {RESET_PORT}")
        else:
            through = ", ".join(path) if len(path) <= 2 else f"{len(path)} buffers and inverters"
            notes.append(f"{pin} from {RESET_PORT} through {through}")
    if faults:
        return faults, ""
    cone = Cone(design, cells, drivers, {})
    for pin in function_pins(expression):
        cone.collect(pins[pin])
    reset = cone.add_input(("port", RESET_PORT))
    patterns, mask = cone.tables()
    preset = pin_function(cone, pins, expression, patterns, mask, {})
    if preset != ~patterns[reset] & mask:
        faults.append(f"the set ({state['preset']}) is not active exactly while {RESET_PORT} is low")
    return faults, "; ".join(notes)


def check_clear(design, cells, drivers, mark):
    cell_name, pins = design["instances"][mark]
    state = cells[cell_name]["state"]
    if "clear" not in state:
        return [f"{cell_name} has no asynchronous clear, so the mark is never cleared between frames"], ""
    expression = parse_function(state["clear"])
    cone = Cone(design, cells, drivers, {})
    try:
        for pin in function_pins(expression):
            if pins.get(pin) is None:
                raise ConeError(f"{mark}/{pin} is open")
            cone.collect(pins[pin])
        reset = cone.add_input(("port", RESET_PORT))
        select = cone.add_input(("port", SELECT_PORT))
        others = [describe_input(k) for k in cone.inputs if k not in (("port", RESET_PORT), ("port", SELECT_PORT))]
        patterns, mask = cone.tables()
    except ConeError as error:
        return [f"the clear's cone: {error}"], ""
    faults = []
    if others:
        faults.append(f"the clear depends on {', '.join(others[:6])}, not only on {SELECT_PORT} and {RESET_PORT}")
    clear = pin_function(cone, pins, expression, patterns, mask, {})
    if clear & ~patterns[select] & mask:
        faults.append(f"the clear ({state['clear']}) can act while {SELECT_PORT} is low")
    if clear & ~patterns[reset] & mask:
        faults.append(f"the clear ({state['clear']}) can act while {RESET_PORT} is low")
    if not others and (clear & patterns[select] & patterns[reset]) != (patterns[select] & patterns[reset]):
        faults.append(f"the clear does not act while {SELECT_PORT} and {RESET_PORT} are high")
    return faults, f"{state['clear']}: only with {SELECT_PORT} high and {RESET_PORT} high"


def next_state(design, cells, drivers, register):
    """Cone and next-state table of a flip-flop, with the held ports."""
    cell_name, pins = design["instances"][register]
    expression = parse_function(cells[cell_name]["state"]["next_state"])
    cone = Cone(design, cells, drivers, HELD_PORTS)
    for pin in function_pins(expression):
        if pins.get(pin) is None:
            raise ConeError(f"{register}/{pin} is open")
        cone.collect(pins[pin])
    return cone, expression, pins


def check_hold(design, cells, drivers, mark):
    try:
        cone, expression, pins = next_state(design, cells, drivers, mark)
        own = cone.add_input(("register", mark))
        patterns, mask = cone.tables()
    except ConeError as error:
        return [f"next state of {mark}: {error}"], ""
    state = pin_function(cone, pins, expression, patterns, mask, {})
    if state != patterns[own]:
        others = [describe_input(k) for k in cone.inputs if k != ("register", mark)]
        return [f"a clock edge can change the mark: its next state depends on {', '.join(others[:6]) or 'constants'}"], ""
    held = ", ".join(f"{port} {value}" for port, value in HELD_PORTS.items())
    return [], f"next state is the mark itself with {held}"


def check_decodes(design, cells, drivers, mark):
    faults = []
    found = {}
    for group in DECODE_REGISTERS:
        pattern = re.compile(rf"^{re.escape(UNIT)}\.{group}(\[\d+\])?(\$\S*)?$")
        found[group] = sorted(n for n, (c, _) in design["instances"].items()
                              if pattern.match(n) and cells.get(c, {}).get("state"))
        if not found[group]:
            faults.append(f"no register {UNIT}.{group}")
    for group in DECODE_REGISTERS:
        for register in found[group]:
            try:
                cone, expression, pins = next_state(design, cells, drivers, register)
                own = cone.add_input(("register", register))
                lost = cone.add_input(("register", mark))
                patterns, mask = cone.tables()
            except ConeError as error:
                faults.append(f"{register}: {error}")
                continue
            state = pin_function(cone, pins, expression, patterns, mask, {})
            if (state ^ patterns[own]) & patterns[lost]:
                faults.append(f"{register} can change while the mark is set")
    counts = ", ".join(f"{len(found[g])} {g}" for g in DECODE_REGISTERS)
    return faults, counts


def main():
    parser = argparse.ArgumentParser(description="SPI cut-frame mark of a gate netlist: set by rst_n itself, "
                                                 "cleared only between frames, and every decode behind it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
    except (OSError, NetlistError) as error:
        print(f"FAIL liberty: {error}")
        return 1
    if not cells:
        print(f"FAIL liberty: no cells in {' '.join(args.liberty)}")
        return 1
    try:
        design = read_netlist(args.netlist, args.top)
        unknown = sorted({c for c, _ in design["instances"].values() if c not in cells})
        drivers, problems = index_drivers(design, cells)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"FAIL netlist: {args.netlist}: {error}")
        return 1
    if not design["instances"]:
        print(f"FAIL netlist: {args.netlist}: {args.top} has no instances")
        return 1

    print(f"frame mark: {args.netlist} ({len(design['instances'])} instances, "
          f"{len(unknown)} cell types without Liberty: {' '.join(unknown[:4])}{' ...' if len(unknown) > 4 else ''})")
    results = []
    if problems:
        results.append(("drivers", problems, ""))
    mark, faults, note = find_mark(design, cells)
    results.append(("mark_flop", faults, note))
    if mark:
        for name, check in (("mark_set", check_set), ("mark_clear", check_clear),
                            ("mark_hold", check_hold), ("decode_gated", check_decodes)):
            try:
                results.append((name, *check(design, cells, drivers, mark)))
            except (ConeError, NetlistError, KeyError) as error:
                results.append((name, [f"cannot be judged: {error}"], ""))

    failed = []
    for name, faults, note in results:
        print(f"{'FAIL' if faults else 'PASS'} {name}" + (f" ({note})" if note and not faults else ""))
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        if faults:
            failed.append(name)
    if failed or len(results) < 5:
        print(f"FAIL frame_mark: {' '.join(failed) or 'items not reached'}")
        return 1
    print(f"PASS frame_mark: {len(results)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
