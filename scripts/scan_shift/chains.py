"""Scan chains of a flat netlist, traced backward from each scan_out bit to a scan_in bit."""

from netlist import NetlistError


class Chain:
    def __init__(self, output, source):
        self.output = output
        self.source = source
        self.flops = []
        self.inversions = 0
        self.blocks = []
        self.segments = []

    @property
    def length(self):
        return len(self.flops) + sum(chain.length for _, chain in self.blocks)

    def add_flop(self, name):
        self.flops.append(name)
        if self.segments and self.segments[-1][0] == "flops":
            self.segments[-1][1] += 1
        else:
            self.segments.append(["flops", 1])

    def describe(self):
        """Segments from scan_in to scan_out, such as '5 flops, then u_slice_0 chain 1 (9 flops)'."""
        parts = []
        for segment in self.segments:
            if segment[0] == "flops":
                parts.append(f"{segment[1]} flops")
            else:
                _, instance, inner = segment
                parts.append(f"{instance} chain {inner.output[len('scan_out['):-1]} ({inner.length} flops)")
        return ", then ".join(parts) or "no flops"

    @property
    def inverting(self):
        return (self.inversions + sum(chain.inversions for _, chain in self.blocks)) % 2 == 1


def pin_bits(instance, pin, width):
    bits = instance.pins.get(pin, [])
    if bits and len(bits) != width:
        raise NetlistError(f"{instance.name}: pin {pin} has {len(bits)} bits, the cell {width}")
    return bits


class Tracer:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.block_chains = {}
        self.block_tracers = {}

        for name in module.port_order:
            direction, _ = module.ports[name]
            if direction == "input":
                for bit in module.port_bits(name):
                    self.drive(bit, ("port", bit))

        for instance in module.instances:
            cell = library.cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
            for pin in instance.pins:
                if pin not in cell["ports"]:
                    raise NetlistError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
            for pin in cell["outputs"]:
                bits = pin_bits(instance, pin, cell["ports"][pin][1])
                width = len(bits)
                for position, bit in enumerate(bits):
                    self.drive(bit, ("cell", instance, pin, width - 1 - position))

        for left, right in module.assigns:
            self.drive(left, ("assign", right))

    def drive(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            raise NetlistError(f"{self.module.name}: net {net} has more than one driver")
        self.drivers[net] = driver

    def block_chain(self, instance, output):
        cell = self.library.cells[instance.cell]
        key = (instance.cell, output)
        if instance.cell not in self.block_tracers:
            self.block_tracers[instance.cell] = Tracer(cell["module"], self.library)
        if key not in self.block_chains:
            self.block_chains[key] = self.block_tracers[instance.cell].trace(output)
        return self.block_chains[key]

    def trace(self, output):
        """Follows the chain that ends at output port bit back to a scan_in bit."""
        chain = Chain(output, None)
        net = output
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{self.module.name}: chain to {output} loops at net {net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise NetlistError(f"{self.module.name}: chain to {output} is tied to {net}")
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"{self.module.name}: chain to {output} stops at undriven net {net}")

            if driver[0] == "port":
                if not net.startswith("scan_in["):
                    raise NetlistError(f"{self.module.name}: chain to {output} starts at port {net}")
                chain.source = net
                break

            if driver[0] == "assign":
                net = driver[1]
                continue

            _, instance, pin, index = driver
            cell = self.library.cells[instance.cell]
            kind = cell["kind"]
            if kind == "scan" and pin in ("Q", "QN"):
                chain.add_flop(instance.name)
                chain.inversions += pin == "QN"
                net = self.single(instance, "SI", output)
            elif kind == "buffer":
                net = self.single(instance, cell["inputs"][0], output)
            elif kind == "and":
                # scan_out gate: one input must come from scan_en, the chain runs on through the other
                enables = [pin for pin in cell["inputs"] if self.reaches_enable(self.single(instance, pin, output))]
                if len(enables) != 1:
                    raise NetlistError(f"{self.module.name}: chain to {output} meets {instance.cell} "
                                       f"{instance.name} without scan_en on one input")
                other = [pin for pin in cell["inputs"] if pin != enables[0]][0]
                net = self.single(instance, other, output)
            elif kind == "inverter":
                chain.inversions += 1
                net = self.single(instance, cell["inputs"][0], output)
            elif kind == "block" and pin == "scan_out":
                inner = self.block_chain(instance, f"scan_out[{index}]")
                chain.blocks.append((instance.name, inner))
                chain.segments.append(["block", instance.name, inner])
                position = int(inner.source[len("scan_in["):-1])
                bits = pin_bits(instance, "scan_in", cell["ports"]["scan_in"][1])
                if not bits:
                    raise NetlistError(f"{instance.name}: scan_in is open")
                net = bits[len(bits) - 1 - position]
            else:
                raise NetlistError(f"{self.module.name}: chain to {output} meets {instance.cell} "
                                   f"{instance.name} pin {pin}")

        chain.flops.reverse()
        chain.blocks.reverse()
        chain.segments.reverse()
        return chain

    def reaches_enable(self, net):
        """True when net is the scan_en port, seen through buffers and assigns."""
        # The top's scan_en tree passes some 20 buffers between the port and a scan_out gate.
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return net == "scan_en"
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, _, _ = driver
            cell = self.library.cells[instance.cell]
            if cell["kind"] != "buffer":
                return False
            net = self.single(instance, cell["inputs"][0], "scan_en")
        return False

    def single(self, instance, pin, output):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{self.module.name}: chain to {output} finds {instance.name} pin {pin} open")
        return bits[0]


def trace_all(module, library):
    """Returns the chains in scan_out order and a list of coverage problems."""
    tracer = Tracer(module, library)
    if "scan_out" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_out port")
    outputs = list(reversed(module.port_bits("scan_out")))
    chains = [tracer.trace(output) for output in outputs]

    problems = []
    scan_flops = [i.name for i in module.instances if library.cells[i.cell]["kind"] == "scan"]
    counts = {}
    for chain in chains:
        for name in chain.flops:
            counts[name] = counts.get(name, 0) + 1
    missing = [name for name in scan_flops if name not in counts]
    repeated = [name for name, count in counts.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops of {module.name} on no chain, first {missing[0]}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops of {module.name} on two chains, first {repeated[0]}")

    # Every chain of every block instance must be passed exactly once.
    used = {}
    for chain in chains:
        for instance, inner in chain.blocks:
            used[(instance, inner.output)] = used.get((instance, inner.output), 0) + 1
    for instance in module.instances:
        cell = library.cells[instance.cell]
        if cell["kind"] != "block" or "scan_out" not in cell["ports"]:
            continue
        for bit in range(cell["ports"]["scan_out"][1]):
            times = used.get((instance.name, f"scan_out[{bit}]"), 0)
            if times != 1:
                problems.append(f"chain {bit} of {instance.name} is passed {times} times")

    # block coverage, once per block cell
    for cell_name in sorted({cell for cell, _ in tracer.block_chains}):
        _, inner_problems, _ = trace_all(library.cells[cell_name]["module"], library)
        problems.extend(inner_problems)

    off_chain = [f"{i.name} ({i.cell})" for i in module.instances if library.cells[i.cell]["kind"] == "flop"]
    return chains, problems, off_chain
