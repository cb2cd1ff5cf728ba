import glob
import gzip
import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROJECT_MODELS = sorted((ROOT / "tests" / "models").glob("*.v"))

# The functions are the same at every corner, so the typical files are read.
LIBERTY_PATTERN = "asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"
FLAVOURS = ("LVT", "RVT", "SLVT")


def liberty_files():
    if "FLOW_HOME" not in os.environ:
        raise RuntimeError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lib/NLDM"
    files = []
    for flavour in FLAVOURS:
        found = [name for name in glob.glob(f"{platform}/{LIBERTY_PATTERN.format(flavour=flavour)}") if "FAKE" not in name]
        if not found:
            raise RuntimeError(f"no {flavour} Liberty under {platform}")
        files += sorted(found)
    return files


# LIBERTY EXPRESSIONS
# Precedence, highest first: ! and ', then ^, then * & and a blank, then + |.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def or_term():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = or_term()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read Liberty function {text!r}")
        return ("pin", token)

    node = or_term()
    if peek() is not None:
        raise ValueError(f"cannot read Liberty function {text!r}")
    return node


def to_verilog(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.storage = None        # ("ff" or "latch", attributes)
        self.statetable = False
        self.gating = False        # integrated clock gate
        self.project_model = None  # file under tests/models that replaces the generated one

    @property
    def sequential(self):
        return self.storage is not None

    @property
    def scan(self):
        return self.storage is not None and self.storage[0] == "ff" and "SI" in self.inputs and "SE" in self.inputs

    def single_input_parity(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.sequential or self.gating or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0])
        if function is None:
            return None
        pin = self.inputs[0]
        low = evaluate(function, {pin: 0})
        high = evaluate(function, {pin: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None

    def shift_parity(self):
        """Per output pin: 0 where it follows SI in shift, 1 where it inverts it."""
        kind, attributes = self.storage
        state, state_negated = attributes["state"]
        next_state = attributes["next_state"]
        parities = {}
        for output in self.outputs:
            function = self.functions.get(output)
            if function is None:
                continue
            seen = []
            for value in (0, 1):
                values = {pin: 0 for pin in self.inputs}
                values.update({"SE": 1, "SI": value})
                stored = evaluate(next_state, values)
                values.update({state: stored, state_negated: 1 - stored})
                seen.append(evaluate(function, values))
            if seen == [0, 1]:
                parities[output] = 0
            elif seen == [1, 0]:
                parities[output] = 1
        return parities

    def clock_edge(self):
        """The pin and edge (0 rising, 1 falling) that clocks a flip-flop."""
        clocked_on = self.storage[1].get("clocked_on")
        if clocked_on is None:
            return None
        if clocked_on[0] == "pin":
            return clocked_on[1], 0
        if clocked_on[0] == "not" and clocked_on[1][0] == "pin":
            return clocked_on[1][1], 1
        return None


GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    storage = None
    with opener(path, "rt") as handle:
        for line in handle:
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP_OPEN.match(line)
                group = match.group(1) if match else "?"
                argument = match.group(2).strip() if match else ""
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells.setdefault(cell.name, cell)
                elif cell and group == "pin" and len(stack) == 3:
                    pin = {"name": argument}
                elif cell and group in ("ff", "latch") and len(stack) == 3:
                    names = [name.strip() for name in argument.split(",")]
                    storage = {"state": (names[0], names[1])}
                    cell.storage = (group, storage)
                elif cell and group == "statetable" and len(stack) == 3:
                    cell.statetable = True
            elif cell and ":" in line:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip('"')
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.gating = True
                    elif pin is not None and len(stack) == 3:
                        pin[key] = value
                    elif storage is not None and len(stack) == 3:
                        storage[key] = value
            for _ in range(closes):
                if not stack:
                    break
                group = stack.pop()
                if group == "pin" and pin is not None and len(stack) == 2:
                    add_pin(cell, pin)
                    pin = None
                elif group in ("ff", "latch") and len(stack) == 2:
                    finish_storage(cell)
                    storage = None
                elif group == "cell" and len(stack) == 1:
                    cell = None


def add_pin(cell, pin):
    direction = pin.get("direction")
    name = pin["name"]
    if direction == "input":
        cell.inputs.append(name)
        if pin.get("clock") == "true":
            cell.clock_pins.add(name)
    elif direction == "output":
        cell.outputs.append(name)
        if "function" in pin:
            cell.functions[name] = parse_expression(pin["function"])


def finish_storage(cell):
    kind, attributes = cell.storage
    for key in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable"):
        if key in attributes:
            attributes[key] = parse_expression(attributes[key])


def read_project_model_ports(path):
    """Port directions and widths of a model under tests/models."""
    text = Path(path).read_text()
    modules = {}
    for module_match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
        ports = {}
        for port in re.finditer(r"\b(input|output|inout)\s+(?:wire|reg)?\s*(\[\s*(\d+)\s*-\s*1\s*:\s*0\s*\]|\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", module_match.group(2)):
            direction, _, width_minus, msb, lsb, name = port.groups()
            if width_minus:
                bits = list(range(int(width_minus) - 1, -1, -1))
            elif msb is not None:
                step = -1 if int(msb) >= int(lsb) else 1
                bits = list(range(int(msb), int(lsb) + step, step))
            else:
                bits = None
            ports[name] = (direction, bits)
        modules[module_match.group(1)] = ports
    return modules


class Library:
    """The kit's cells as read from Liberty, with the project's own models where they exist."""

    def __init__(self):
        self.files = liberty_files()
        self.cells = {}
        for path in self.files:
            read_liberty(path, self.cells)
        self.project_ports = {}
        for path in PROJECT_MODELS:
            for name, ports in read_project_model_ports(path).items():
                self.project_ports[name] = ports
                if name in self.cells:
                    self.cells[name].project_model = path

    def port_bits(self, cell_name):
        """{pin: (direction, bits)} for a cell or a project model, bits None for a scalar."""
        if cell_name in self.project_ports:
            return self.project_ports[cell_name]
        cell = self.cells.get(cell_name)
        if cell is None:
            return None
        ports = {pin: ("input", None) for pin in cell.inputs}
        ports.update({pin: ("output", None) for pin in cell.outputs})
        return ports

    def write_models(self, path, used):
        """Writes simulation models of the used cells; returns the files that a simulation needs."""
        lines = [f"// generated by tests/scan_shift/cell_models.py from {len(self.files)} Liberty files of the kit, do not edit", ""]
        missing = []
        project_files = set()
        for name in sorted(used):
            if name in self.project_ports:
                project_files.add(next(str(model) for model in PROJECT_MODELS if name in read_project_model_ports(model)))
                continue
            cell = self.cells.get(name)
            if cell is None:
                missing.append(name)
                continue
            if cell.gating or cell.statetable:
                missing.append(f"{name} (a clock gate or state table, with no model under tests/models)")
                continue
            lines += cell_model(cell)
        if missing:
            raise RuntimeError("no simulation model for " + ", ".join(missing))
        Path(path).write_text("\n".join(lines) + "\n")
        return [str(path)] + sorted(project_files)


def cell_model(cell):
    ports = cell.inputs + cell.outputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in cell.inputs:
        lines.append(f"  input {pin};")
    for pin in cell.outputs:
        lines.append(f"  output {pin};")

    if cell.storage:
        kind, attributes = cell.storage
        state, state_negated = attributes["state"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_negated} = ~{state};")
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear is not None:
            lines.append(f"  wire clear_active = {to_verilog(clear)};")
        if preset is not None:
            lines.append(f"  wire preset_active = {to_verilog(preset)};")
        if kind == "ff":
            edge = cell.clock_edge()
            if edge is None:
                lines.append(f"  wire clock_pin = {to_verilog(attributes['clocked_on'])};")
                events = ["posedge clock_pin"]
            else:
                events = [f"{'negedge' if edge[1] else 'posedge'} {edge[0]}"]
            if clear is not None:
                events.append("posedge clear_active")
            if preset is not None:
                events.append("posedge preset_active")
            lines.append(f"  always @({' or '.join(events)})")
            update = f"{state} <= {to_verilog(attributes['next_state'])};"
        else:
            lines.append("  always @*")
            update = f"if ({to_verilog(attributes['enable'])}) {state} <= {to_verilog(attributes['data_in'])};"
        # Clear wins where both are active, which is what clear_preset_var1 L gives.
        if clear is not None and preset is not None:
            lines += [f"    if (clear_active) {state} <= 1'b0;", f"    else if (preset_active) {state} <= 1'b1;", f"    else {update}"]
        elif clear is not None:
            lines += [f"    if (clear_active) {state} <= 1'b0;", f"    else {update}"]
        elif preset is not None:
            lines += [f"    if (preset_active) {state} <= 1'b1;", f"    else {update}"]
        else:
            lines.append(f"    {update}")

    for pin in cell.outputs:
        function = cell.functions.get(pin)
        if function is not None:
            lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines += ["endmodule", ""]
    return lines
