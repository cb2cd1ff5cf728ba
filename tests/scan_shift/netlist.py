import re
from pathlib import Path

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}:;,.=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens_of(text, origin):
    result = []
    position = 0
    length = len(text)
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{origin}: cannot read the text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value, match.start()))
    if position != length:
        raise NetlistError(f"{origin}: cannot read the text at offset {position}")
    return result


def constant_bits(literal):
    literal = literal.replace(" ", "").replace("_", "")
    if "'" not in literal:
        value = int(literal)
        return [f"1'b{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    width_text, rest = literal.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = int(width_text) if width_text else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * bits_per_digit
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{bits_per_digit}b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(net):
    return net.startswith("1'b")


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins      # {pin or pin[bit]: net}
        self.start = start    # offsets of the statement in the file
        self.end = end


class Module:
    def __init__(self, name, origin):
        self.name = name
        self.origin = origin
        self.ports = {}       # name: (direction, bits or None)
        self.port_order = []
        self.vectors = {}     # declared name: bits
        self.instances = []
        self.aliases = []     # (net, net) from assign statements

    def port_bit_names(self, port):
        direction, bits = self.ports[port]
        if bits is None:
            return [port]
        return [f"{port}[{bit}]" for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for module in parse_modules(text, str(path)):
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice ({modules[module.name].origin} and {path})")
            modules[module.name] = module
    return modules


def parse_modules(text, origin):
    tokens = tokens_of(text, origin)
    count = len(tokens)
    index = 0
    modules = []

    def fail(message):
        offset = tokens[min(index, count - 1)][2] if tokens else 0
        line = text.count("\n", 0, offset) + 1
        raise NetlistError(f"{origin}:{line}: {message}")

    def expect(value):
        nonlocal index
        if index >= count or tokens[index][1] != value:
            fail(f"expected {value!r}")
        index += 1

    def read_range():
        nonlocal index
        if index < count and tokens[index][1] == "[":
            msb = int(tokens[index + 1][1])
            if tokens[index + 2][1] != ":":
                fail("expected a range")
            lsb = int(tokens[index + 3][1])
            if tokens[index + 4][1] != "]":
                fail("expected ']'")
            index += 5
            step = -1 if msb >= lsb else 1
            return list(range(msb, lsb + step, step))
        return None

    def read_expression(module):
        """The bits of an expression, most significant first."""
        nonlocal index
        kind, value, _ = tokens[index]
        if value == "{":
            index += 1
            bits = []
            while True:
                if tokens[index][1] == "}":
                    index += 1
                    return bits
                if tokens[index][0] == "number" and tokens[index + 1][1] == "{":
                    repeat = int(tokens[index][1])
                    index += 1
                    inner = read_expression(module)
                    bits += inner * repeat
                else:
                    bits += read_expression(module)
                if tokens[index][1] == ",":
                    index += 1
        if kind == "number":
            index += 1
            return constant_bits(value)
        if kind in ("name", "escaped"):
            index += 1
            if index < count and tokens[index][1] == "[":
                first = int(tokens[index + 1][1])
                if tokens[index + 2][1] == "]":
                    index += 3
                    return [f"{value}[{first}]"]
                if tokens[index + 2][1] == ":":
                    last = int(tokens[index + 3][1])
                    index += 5
                    step = -1 if first >= last else 1
                    return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
                fail("cannot read a bit select")
            if value in module.vectors:
                return [f"{value}[{bit}]" for bit in module.vectors[value]]
            return [value]
        fail(f"cannot read an expression at {value!r}")

    while index < count:
        if tokens[index][1] != "module":
            fail("expected a module")
        index += 1
        module = Module(tokens[index][1], origin)
        index += 1
        if tokens[index][1] == "(":
            index += 1
            while tokens[index][1] != ")":
                if tokens[index][0] in ("name", "escaped"):
                    if tokens[index][1] in ("input", "output", "inout"):
                        fail("ANSI port lists are not read")
                    module.port_order.append(tokens[index][1])
                index += 1
            index += 1
        expect(";")

        while True:
            kind, value, start = tokens[index]
            if value == "endmodule":
                index += 1
                break
            if value in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"):
                index += 1
                while tokens[index][1] in ("wire", "reg", "signed", "logic"):
                    index += 1
                bits = read_range()
                while True:
                    name = tokens[index][1]
                    index += 1
                    if bits is not None:
                        module.vectors[name] = bits
                    if value in ("input", "output", "inout"):
                        module.ports[name] = (value, bits)
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    break
                expect(";")
                continue
            if value == "assign":
                index += 1
                left = read_expression(module)
                expect("=")
                right = read_expression(module)
                expect(";")
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                module.aliases += list(zip(left, right))
                continue

            # instance
            cell = value
            index += 1
            if tokens[index][1] == "#":
                depth = 0
                index += 1
                while True:
                    if tokens[index][1] == "(":
                        depth += 1
                    elif tokens[index][1] == ")":
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
                    index += 1
            name = tokens[index][1]
            index += 1
            expect("(")
            pins = {}
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                if tokens[index][1] != ".":
                    fail(f"instance {name}: connections must be by name")
                pin = tokens[index + 1][1]
                index += 2
                expect("(")
                if tokens[index][1] == ")":
                    index += 1
                    pins[pin] = []
                    continue
                pins[pin] = read_expression(module)
                expect(")")
            index += 1
            expect(";")
            module.instances.append(Instance(cell, name, pins, start, tokens[index - 1][2] + 1))
        for port in module.port_order:
            if port not in module.ports:
                fail(f"port {port} of {module.name} has no direction")
        modules.append(module)
    return modules


class Connectivity:
    """Bit-level nets of one module, with assign statements merged."""

    def __init__(self, module, port_bits_of):
        self.module = module
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a != b:
                # A constant or a port keeps its name for the whole net.
                if is_constant(a) or a in self.port_bit_set():
                    parent[b] = a
                else:
                    parent[a] = b
        self.find = find

        self.sinks = {}     # net: [(instance, pin)]
        self.drivers = {}   # net: [(instance, pin)]
        self.pin_net = {}   # (instance name, pin): net
        self.instances = {}
        for instance in module.instances:
            if not instance.pins:
                continue
            self.instances[instance.name] = instance
            ports = port_bits_of(instance.cell)
            if ports is None:
                continue
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise NetlistError(f"{module.name}: instance {instance.name} of {instance.cell} has no pin {pin}")
                direction, port_range = ports[pin]
                names = [pin] if port_range is None else [f"{pin}[{bit}]" for bit in port_range]
                if len(bits) != len(names):
                    bits = (["1'bz"] * len(names) + bits)[-len(names):]
                for pin_bit, net in zip(names, bits):
                    net = find(net)
                    self.pin_net[(instance.name, pin_bit)] = net
                    table = self.drivers if direction == "output" else self.sinks
                    table.setdefault(net, []).append((instance, pin_bit))

        self.port_nets = {}
        self.output_port_of = {}
        for port, (direction, _) in module.ports.items():
            for bit_name in module.port_bit_names(port):
                net = find(bit_name)
                self.port_nets[bit_name] = net
                if direction == "output":
                    self.output_port_of.setdefault(net, []).append(bit_name)
        self.input_port_of = {}
        for port, (direction, _) in module.ports.items():
            if direction == "input":
                for bit_name in module.port_bit_names(port):
                    self.input_port_of[self.port_nets[bit_name]] = bit_name

    def port_bit_set(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {bit for port in self.module.ports for bit in self.module.port_bit_names(port)}
        return self._port_bits
