from netlist import Connectivity, is_constant


class Segment:
    """One chain through a module, from an input port bit to an output port bit."""

    def __init__(self):
        self.end = None
        self.flops = []          # hierarchical names, scan input first
        self.parity = 0          # 1 where the output is the inverse of the input
        self.clocks = set()      # (root, edge): root is a port of the module or a cell pin
        self.errors = []


class ModuleTrace:
    def __init__(self, module, tracer):
        self.tracer = tracer
        library = tracer.library
        self.conn = Connectivity(module, tracer.port_bits_of)
        self.scan_flops = []
        self.plain_flops = []
        self.blocks = []
        for instance in self.conn.instances.values():
            cell = library.cells.get(instance.cell)
            if instance.cell in tracer.modules:
                self.blocks.append(instance)
            elif cell is not None and cell.scan:
                self.scan_flops.append(instance)
            elif cell is not None and cell.sequential:
                self.plain_flops.append(instance)
        self.clock_memo = {}
        self.conflicts = {}
        self.segments = {}
        for bit in module.port_bit_names(tracer.scan_in) if tracer.scan_in in module.ports else []:
            self.segments[bit] = self.trace(bit)
        on_chain = {flop for segment in self.segments.values() for flop in segment.flops}
        self.all_scan_flops = [instance.name for instance in self.scan_flops]
        self.all_plain_flops = [instance.name for instance in self.plain_flops]
        for block in self.blocks:
            inner = tracer.module_trace(block.cell)
            self.all_scan_flops += [f"{block.name}/{flop}" for flop in inner.all_scan_flops]
            self.all_plain_flops += [f"{block.name}/{flop}" for flop in inner.all_plain_flops]
        self.loose_flops = sorted(set(self.all_scan_flops) - on_chain)

    # CHAIN STEPS
    def follow(self, sources):
        """Chain elements reached from (net, parity) sources through buffers and inverters."""
        library = self.tracer.library
        found = []
        seen = set()
        queue = list(sources)
        while queue:
            net, parity = queue.pop()
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            drivers = self.conn.drivers.get(net, [])
            if len(drivers) + (net in self.conn.input_port_of) > 1:
                names = ", ".join(f"{instance.name}/{pin}" for instance, pin in drivers[:3])
                self.conflicts.setdefault(net, f"net {net} has {len(drivers)} drivers ({names})")
            for port in self.conn.output_port_of.get(net, []):
                if port.split("[")[0] == self.tracer.scan_out:
                    found.append(("port", port, None, parity))
            for instance, pin in self.conn.sinks.get(net, []):
                if instance.cell in self.tracer.modules:
                    inner = self.tracer.module_trace(instance.cell)
                    if pin in inner.segments:
                        found.append(("block", instance, pin, parity))
                    continue
                cell = library.cells.get(instance.cell)
                if cell is None:
                    continue
                if cell.scan and pin == "SI":
                    found.append(("flop", instance, pin, parity))
                    continue
                inversion = cell.single_input_parity()
                if inversion is not None:
                    output = self.conn.pin_net.get((instance.name, cell.outputs[0]))
                    if output is not None:
                        queue.append((output, parity ^ inversion))
        return found

    def trace(self, start):
        segment = Segment()
        library = self.tracer.library
        visited = set()
        sources = [(self.conn.port_nets[start], 0)]
        where = f"{start}"
        while True:
            self.conflicts.clear()
            found = self.follow(sources)
            segment.errors += list(self.conflicts.values())
            if not found:
                segment.errors.append(f"ends after {where} ({len(segment.flops)} flops), reaching no scan input or scan output")
                return segment
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                segment.errors.append(f"forks after {where} into {names}")
                return segment
            kind, target, pin, parity = found[0]
            segment.parity ^= parity
            if kind == "port":
                segment.end = target
                return segment
            if (target.name, pin) in visited:
                segment.errors.append(f"loops back to {target.name}")
                return segment
            visited.add((target.name, pin))
            if kind == "flop":
                cell = library.cells[target.cell]
                segment.flops.append(target.name)
                clocking = cell.clock_edge()
                if clocking is None:
                    segment.errors.append(f"{target.name} is clocked by an expression")
                    return segment
                clock_pin, edge = clocking
                root, clock_parity = self.clock_root(self.conn.pin_net.get((target.name, clock_pin)))
                segment.clocks.add((root, edge ^ clock_parity))
                sources = []
                for output, inversion in cell.shift_parity().items():
                    net = self.conn.pin_net.get((target.name, output))
                    if net is not None:
                        sources.append((net, inversion))
                where = target.name
                continue
            inner = self.tracer.module_trace(target.cell).segments[pin]
            segment.flops += [f"{target.name}/{flop}" for flop in inner.flops]
            for root, edge in inner.clocks:
                if root.startswith("port:"):
                    outer = self.conn.pin_net.get((target.name, root[5:]))
                    root, clock_parity = self.clock_root(outer)
                    edge ^= clock_parity
                else:
                    root = f"{target.name}/{root}"
                segment.clocks.add((root, edge))
            segment.errors += [f"in {target.name}: {error}" for error in inner.errors]
            if inner.end is None:
                return segment
            segment.parity ^= inner.parity
            sources = [(self.conn.pin_net[(target.name, inner.end)], 0)]
            where = f"{target.name}/{inner.end}"

    # CLOCKS
    def clock_root(self, net):
        """The port or cell pin that a clock net comes from, with the parity of the path."""
        if net is None:
            return "unconnected", 0
        if net in self.clock_memo:
            return self.clock_memo[net]
        library = self.tracer.library
        start = net
        parity = 0
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = (f"loop at {net}", parity)
                break
            seen.add(net)
            if net in self.conn.input_port_of:
                result = (f"port:{self.conn.input_port_of[net]}", parity)
                break
            drivers = self.conn.drivers.get(net, [])
            if len(drivers) != 1:
                result = (f"net {net} with {len(drivers)} drivers", parity)
                break
            instance, pin = drivers[0]
            if instance.cell in self.tracer.modules:
                result = (f"{instance.name}/{pin}", parity)
                break
            cell = library.cells.get(instance.cell)
            inversion = cell.single_input_parity() if cell else None
            if inversion is not None:
                parity ^= inversion
                net = self.conn.pin_net.get((instance.name, cell.inputs[0]))
            elif cell is not None and cell.gating and len(cell.clock_pins) == 1:
                net = self.conn.pin_net.get((instance.name, next(iter(cell.clock_pins))))
            else:
                result = (f"{instance.name}/{pin}", parity)
        self.clock_memo[start] = result
        return result


def describe(item):
    kind, target, pin, _ = item
    if kind == "port":
        return f"port {target}"
    return f"{target.name}/{pin}"


class Tracer:
    def __init__(self, modules, library, scan_in="scan_in", scan_out="scan_out"):
        self.modules = modules
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.traces = {}

    def port_bits_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: module.ports[port] for port in module.ports}
        return self.library.port_bits(cell)

    def module_trace(self, name):
        if name not in self.traces:
            self.traces[name] = ModuleTrace(self.modules[name], self)
        return self.traces[name]
