# ============================================================================
# gate_views.py -- gate netlist and Liberty readers for the checks
# ============================================================================

import gzip
import re


class ViewError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt", errors="replace").read()
        return open(path, errors="replace").read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)
# Lookup tables are most of a Liberty file and are never needed here.
TABLE_LINE = re.compile(r'^[ \t]*(values|index_\d)\s*\([^()]*\)[ \t]*;?', re.M)


class LibertyCell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.area = None
        self.pins = {}
        self.buses = {}
        self.ff = None
        self.latch = None
        self.statetable = False
        self.clock_gate = None
        self.cell_leakage = None
        self.leakage = []

    def pin_bits(self, name, bus_types):
        """Bit names of a pin or bus, most significant first."""
        if name in self.buses:
            low, high = bus_types_range(self.buses[name], bus_types)
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def direction(self, bit):
        base = bit.split("[")[0]
        if bit in self.pins:
            return self.pins[bit]["direction"]
        if base in self.buses:
            return self.buses[base]["direction"]
        return None

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]


def bus_types_range(bus, bus_types):
    kind = bus_types.get(bus.get("bus_type"))
    if kind is None:
        raise ViewError(f"bus type {bus.get('bus_type')} is not defined")
    return kind


def unquote(text):
    text = text.strip()
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace("\\\n", " ").strip()


class Library:
    def __init__(self):
        self.cells = {}
        self.bus_types = {}
        self.unit_of = {}
        self.conditions_of = {}
        self.files = []

    def read(self, path):
        text = TABLE_LINE.sub("", open_text(path))
        tokens = LIBERTY_TOKEN.findall(text)
        self.files.append(str(path))
        self._parse(tokens, path)

    def _parse(self, tokens, path):
        stack = []
        cell = None
        pin = None
        group_args = None
        index = 0
        count = len(tokens)
        unit = None
        nominal = {"library": None, "voltage": None, "temperature": None}
        while index < count:
            token = tokens[index]
            if token == "}":
                if not stack:
                    raise ViewError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed[0] == "type" and group_args is not None:
                    self.bus_types[group_args["name"]] = (int(group_args.get("bit_to", 0)),
                                                          int(group_args.get("bit_from", 0)))
                    group_args = None
                elif closed[0] == "cell":
                    cell = None
                elif closed[0] in ("pin", "bus"):
                    pin = None
                index += 1
                continue
            if token == "\n":
                index += 1
                continue
            if index + 1 < count and tokens[index + 1] == "(":
                end = tokens.index(")", index + 2)
                args = [unquote(item) for item in tokens[index + 2:end] if item not in (",", "\n")]
                after = end + 1
                while after < count and tokens[after] == "\n":
                    after += 1
                if after < count and tokens[after] == "{":
                    kind = token
                    stack.append((kind, args))
                    if kind == "library" and len(stack) == 1:
                        nominal["library"] = args[0] if args else None
                    elif kind == "cell":
                        cell = LibertyCell(args[0], str(path))
                        self.cells[cell.name] = cell
                    elif kind == "type":
                        group_args = {"name": args[0]}
                    elif cell is not None and kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                        entry = {"direction": None, "function": None, "clock": False, "bus_type": None}
                        if kind == "bus":
                            cell.buses[args[0]] = entry
                        elif stack[-2][0] == "cell":
                            cell.pins[args[0]] = entry
                        else:
                            entry = None
                        if entry is not None:
                            pin = entry
                    elif cell is not None and kind == "ff":
                        cell.ff = {"names": args, "clocked_on": None, "next_state": None,
                                   "clear": None, "preset": None}
                    elif cell is not None and kind == "latch":
                        cell.latch = {"names": args, "enable": None, "data_in": None,
                                      "clear": None, "preset": None}
                    elif cell is not None and kind == "statetable":
                        cell.statetable = True
                    elif cell is not None and kind == "leakage_power":
                        cell.leakage.append({"value": None, "when": None, "pg": None})
                    index = after + 1
                else:
                    index = after + 1 if after < count and tokens[after] == ";" else after
                continue
            if index + 1 < count and tokens[index + 1] == ":":
                stop = index + 2
                while stop < count and tokens[stop] not in (";", "}", "\n"):
                    stop += 1
                value = unquote(" ".join(tokens[index + 2:stop]))
                self._attribute(stack, cell, pin, group_args, token, value)
                if token == "leakage_power_unit" and cell is None:
                    unit = value
                elif token in ("nom_voltage", "nom_temperature") and len(stack) == 1:
                    nominal[token[4:]] = float(value)
                index = stop + 1 if stop < count and tokens[stop] in (";", "\n") else stop
                continue
            index += 1
        if stack:
            raise ViewError(f"{path}: unterminated group {stack[-1][0]}")
        if unit is not None:
            match = re.match(r"([\d.]+)\s*([munpf]?)W", unit.replace(" ", ""))
            if not match:
                raise ViewError(f"{path}: leakage unit {unit} not understood")
            scale = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[match.group(2)]
            self.unit_of[str(path)] = float(match.group(1)) * scale
        self.conditions_of[str(path)] = nominal

    def _attribute(self, stack, cell, pin, group_args, name, value):
        if not stack:
            return
        kind = stack[-1][0]
        if kind == "type" and group_args is not None:
            group_args[name] = value
            return
        if cell is None:
            return
        if kind == "cell":
            if name == "area":
                cell.area = float(value)
            elif name == "cell_leakage_power":
                cell.cell_leakage = float(value)
            elif name == "clock_gating_integrated_cell":
                cell.clock_gate = value
        elif kind in ("pin", "bus") and pin is not None:
            if name in ("direction", "function", "bus_type", "state_function"):
                pin["function" if name == "state_function" else name] = value
            elif name == "clock":
                pin["clock"] = value == "true"
        elif kind == "ff" and cell.ff is not None:
            if name in cell.ff:
                cell.ff[name] = value
        elif kind == "latch" and cell.latch is not None:
            if name in cell.latch:
                cell.latch[name] = value
        elif kind == "leakage_power" and cell.leakage:
            entry = cell.leakage[-1]
            if name == "value":
                entry["value"] = float(value)
            elif name == "when":
                entry["when"] = value
            elif name == "related_pg_pin":
                entry["pg"] = value

    def leakage_w(self, cell):
        """State-independent leakage of one cell in watts and the attribute
        that gave it, or (None, None) without a figure."""
        scale = self.unit_of.get(cell.library)
        if scale is None:
            raise ViewError(f"{cell.library} gives no leakage_power_unit")
        if cell.cell_leakage is not None:
            return cell.cell_leakage * scale, "cell_leakage_power"
        for entry in cell.leakage:
            if entry["value"] is None:
                raise ViewError(f"{cell.name}: leakage_power without a value")

        # The groups without a when condition are the default state, summed
        # over the supply pins. Adding the conditional groups to them would
        # count the cell twice.
        default = [entry["value"] for entry in cell.leakage if entry["when"] is None]
        if default:
            return sum(default) * scale, "leakage_power"

        # Only conditional groups: their mean over the listed states
        states = {}
        for entry in cell.leakage:
            states[entry["when"]] = states.get(entry["when"], 0.0) + entry["value"]
        if not states:
            return None, None
        return sum(states.values()) / len(states) * scale, "mean of states"


def read_liberty(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"function '{text}' not understood")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def either(index):
        left, index = exclusive(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = exclusive(index + 1)
            left = ("or", left, right)
        return left, index

    def exclusive(index):
        left, index = product(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = product(index + 1)
            left = ("xor", left, right)
        return left, index

    def product(index):
        left, index = unary(index)
        while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = unary(index)
            left = ("and", left, right)
        return left, index

    def unary(index):
        if index >= len(tokens):
            raise ViewError(f"function '{text}' ends early")
        if tokens[index] == "!":
            inner, index = unary(index + 1)
            node = ("not", inner)
        elif tokens[index] == "(":
            node, index = either(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise ViewError(f"function '{text}' has an open parenthesis")
            index += 1
        elif tokens[index] in ("0", "1"):
            node = ("const", int(tokens[index]))
            index += 1
        elif re.match(r"[A-Za-z_]", tokens[index]):
            node = ("var", tokens[index])
            index += 1
        else:
            raise ViewError(f"function '{text}' has '{tokens[index]}' out of place")
        while index < len(tokens) and tokens[index] == "'":
            node = ("not", node)
            index += 1
        return node, index

    tree, index = either(0)
    if index != len(tokens):
        raise ViewError(f"function '{text}' has trailing '{tokens[index]}'")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"(~{to_verilog(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\]:;,.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def constant_bits(text):
    match = re.match(r"(\d+)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        raise ViewError(f"constant {text} not understood")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = format(value, f"0{width}b")[-width:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 2 ** per_digit), f"0{per_digit}b")
        bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        result = {}
        for port in self.port_order:
            for bit in self.bits(port):
                result[bit] = self.ports[port]
        return result


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        tokens = VERILOG_TOKEN.findall(COMMENT.sub(" ", open_text(path)))
        self._parse(tokens, path)

    def _parse(self, tokens, path):
        index = 0
        count = len(tokens)
        module = None

        def expect(position, token):
            if position >= count or tokens[position] != token:
                seen = tokens[position] if position < count else "end of file"
                raise ViewError(f"{path}: expected '{token}', found '{seen}'")

        def statement_end(position):
            while position < count and tokens[position] != ";":
                position += 1
            if position >= count:
                raise ViewError(f"{path}: statement without ';'")
            return position

        def expression(position):
            """Bits of one connection expression, most significant first."""
            token = tokens[position]
            if token == "{":
                bits = []
                position += 1
                while tokens[position] != "}":
                    part, position = expression(position)
                    bits += part
                    if tokens[position] == ",":
                        position += 1
                return bits, position + 1
            if "'" in token:
                return constant_bits(token), position + 1
            if token == ")":
                return [], position
            name = name_of(token)
            if position + 1 < count and tokens[position + 1] == "[":
                first = int(tokens[position + 2])
                if tokens[position + 3] == ":":
                    second = int(tokens[position + 4])
                    expect(position + 5, "]")
                    step = -1 if first >= second else 1
                    return [f"{name}[{bit}]" for bit in range(first, second + step, step)], position + 6
                expect(position + 3, "]")
                return [f"{name}[{first}]"], position + 4
            return module.bits(name), position + 1

        while index < count:
            token = tokens[index]
            if token == "module":
                module = Module(name_of(tokens[index + 1]))
                self.modules[module.name] = module
                end = statement_end(index)
                for item in tokens[index + 2:end]:
                    if item not in "(),":
                        module.port_order.append(name_of(item))
                index = end + 1
                continue
            if module is None:
                index += 1
                continue
            if token == "endmodule":
                module = None
                index += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                end = statement_end(index)
                position = index + 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                for item in tokens[position:end]:
                    if item == ",":
                        continue
                    name = name_of(item)
                    if span is not None:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = token
                index = end + 1
                continue
            if token == "assign":
                left, position = expression(index + 1)
                expect(position, "=")
                right, position = expression(position + 1)
                expect(position, ";")
                if len(left) != len(right):
                    raise ViewError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
                index = position + 1
                continue
            # A cell instance: CELL [#(...)] NAME ( .PIN(expr), ... );
            cell = name_of(token)
            position = index + 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            instance = Instance(name_of(tokens[position]), cell)
            expect(position + 1, "(")
            position += 2
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ViewError(f"{path}: instance {instance.name} connects pins by order")
                pin = name_of(tokens[position + 1])
                expect(position + 2, "(")
                bits, position = expression(position + 3)
                expect(position, ")")
                instance.pins[pin] = bits
                position += 1
            expect(position + 1, ";")
            module.instances.append(instance)
            index = position + 2


def read_netlist(paths):
    netlist = Netlist()
    for path in paths:
        netlist.read(path)
    return netlist


def pin_bit_names(instance, library, modules):
    """Pin bits of one instance with their nets and directions; an empty
    connection gives None for each bit."""
    result = []
    cell = library.cells.get(instance.cell) if library is not None else None
    definition = modules.get(instance.cell) if modules is not None else None
    for pin, nets in instance.pins.items():
        if definition is not None and pin in definition.ports:
            bits = definition.bits(pin)
            direction = definition.ports[pin]
        elif cell is not None and (pin in cell.pins or pin in cell.buses):
            bits = cell.pin_bits(pin, library.bus_types)
            direction = cell.direction(bits[0])
        else:
            raise ViewError(f"{instance.name}: no view of {instance.cell} gives pin {pin}")
        if not nets:
            nets = [None] * len(bits)
        if len(bits) != len(nets):
            raise ViewError(f"{instance.name}: pin {pin} has {len(bits)} bits, connection {len(nets)}")
        for bit, net in zip(bits, nets):
            result.append((bit, net, direction))
    return result
