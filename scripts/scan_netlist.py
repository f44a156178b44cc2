# Structural Verilog reader and scan chain tracer for the flow's gate-level netlists

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=\#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")

# Standard cell pins that drive
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFERS = re.compile(r"^(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|probe_p|probec_p)_\d+$")
INVERTERS = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"^s(e)?df")
PLAIN_FLOP = re.compile(r"^(e)?df|^dl(x|r)")
CLOCK_GATE = re.compile(r"^(s)?dlclkp_\d+$")

# Test gates that hold a scan output at 0 outside test_mode
# Synthesis may give the AND as a NAND and an inverter, so a NAND is taken as an AND that inverts. Cells with
# inverted inputs or more than one function (and2b, a21o) are not test gates.
TEST_GATES = re.compile(r"^(n?and)([234])_\d+$")
GATE_INPUTS = ("A", "B", "C", "D")
SEQUENTIAL = re.compile(r"^s?e?df|^dl|^s?dlclkp_")
TEST_MODE = "test_mode"


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def base(self):
        return self.cell[len(CELL_PREFIX):] if self.cell.startswith(CELL_PREFIX) else None


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError(f"{path}: cannot read '{text[position:position + 40]}'")
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value))
        if position != len(text):
            raise NetlistError(f"{path}: cannot read '{text[position:position + 40]}'")
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' at token {self.index}")
        self.index += 1
        return value

    def take_kind(self, expected):
        kind, value = self.tokens[self.index]
        if kind != expected:
            raise NetlistError(f"{self.path}: expected a {expected}, found '{value}' at token {self.index}")
        self.index += 1
        return value

    def take_range(self):
        self.take("[")
        msb = int(self.take_kind("number"))
        self.take(":")
        lsb = int(self.take_kind("number"))
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take_kind("name"))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take_kind("name"))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "supply0", "supply1", "tri"):
                declared_range = self.take_range() if self.peek() == "[" else None
                while True:
                    name = self.take_kind("name")
                    if declared_range is not None:
                        module.range[name] = declared_range
                    if word in DIRECTIONS:
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns.extend(zip(target, source))
            else:
                module.instances.append(self.instance(module, word))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} in {module.name}")
        instance = Instance(cell, self.take_kind("name"))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take_kind("name")
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    # One net name per bit, most significant first; constants become "1'b0" and "1'b1"
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        if kind == "constant":
            self.index += 1
            width, digits = value.split("'")
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            body = digits[1:].replace("_", "")
            if re.search(r"[xXzZ?]", body):
                return [f"1'b{body.lower()}"] * int(width or 1)
            number = int(body, radix)
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        name = self.take_kind("name")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take_kind("number"))
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take_kind("number"))
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.elements = []
        self.length = 0
        self.inverted = False
        self.clocks = set()
        self.error = None


# Chains of one module, from each scan input through buffers, inverters, test gates, scan data pins and the
# chains of submodules that were traced before
class Tracer:
    def __init__(self, module, submodules):
        self.module = module
        self.submodules = submodules
        self.loads = {}
        self.driver = {}
        self.flops = []
        self.plain_flops = []
        for port in module.ports:
            for bit in module.bits(port):
                if module.direction[port] == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.driver[target] = ("assign", source)
        for instance in module.instances:
            instance.bits = {}
            for pin, bits in instance.pins.items():
                for bit_index, net in enumerate(bits):
                    pin_bit = self.pin_bit(instance, pin, bit_index, len(bits))
                    instance.bits[pin_bit] = net
                    if self.is_output(instance, pin_bit):
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
            base = instance.base()
            if base and SCAN_FLOP.match(base):
                self.flops.append(instance)
            elif base and PLAIN_FLOP.match(base):
                self.plain_flops.append(instance)

    # A bus pin can come as a concatenation on the bus or as escaped single bits (.\\scan_in[0] (net))
    def is_output(self, instance, pin_bit):
        if instance.cell in self.submodules:
            port = pin_bit.partition("[")[0]
            return self.submodules[instance.cell].module.direction.get(port) == "output"
        return pin_bit in CELL_OUTPUTS

    def pin_bit(self, instance, pin, bit_index, width):
        if instance.cell in self.submodules and pin in self.submodules[instance.cell].module.range:
            return self.submodules[instance.cell].module.bits(pin)[bit_index]
        return pin if width == 1 else f"{pin}[{width - 1 - bit_index}]"

    def net_of(self, instance, pin_bit):
        return instance.bits.get(pin_bit)

    # Scan successors of a net: scan data pins, submodule chain inputs and scan output ports, found through
    # buffers, inverters and test gates, each with its inversion. Other combinational loads go to blocked.
    def successors(self, net, inverted, found, depth=0, blocked=None):
        if depth > 64:
            raise NetlistError(f"buffer loop at net {net}")
        for load, pin in self.loads.get(net, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
            elif load == "assign":
                self.successors(pin, inverted, found, depth + 1, blocked)
            elif load.cell in self.submodules:
                if pin in self.submodules[load.cell].chains:
                    found.append((load, pin, inverted))
            else:
                base = load.base() or ""
                gate = TEST_GATES.match(base)
                if pin == "SCD" and SCAN_FLOP.match(base):
                    found.append((load, pin, inverted))
                elif pin == "A" and (BUFFERS.match(base) or INVERTERS.match(base)):
                    output = "Y" if INVERTERS.match(base) else "X"
                    following = self.net_of(load, output)
                    if following is not None:
                        self.successors(following, inverted ^ bool(INVERTERS.match(base)), found, depth + 1, blocked)
                elif gate and pin in GATE_INPUTS and not self.gate_fault(load, pin):
                    following = self.net_of(load, "Y" if gate.group(1) == "nand" else "X")
                    if following is not None:
                        self.successors(following, inverted ^ (gate.group(1) == "nand"), found, depth + 1, blocked)
                elif blocked is not None and not SEQUENTIAL.match(base):
                    blocked.append((load, pin))
        return found

    # Why a gate on the chain is no test gate, or None when every other input comes from test_mode
    def gate_fault(self, gate, pin):
        kind = TEST_GATES.match(gate.base() or "")
        if not kind:
            return "is not an AND or NAND test gate"
        for other in GATE_INPUTS[:int(kind.group(2))]:
            if other == pin:
                continue
            if other not in gate.bits:
                return f"leaves {other} unconnected"
            origin = self.buffered_source(gate.bits[other])
            if origin != ("port", TEST_MODE):
                shown = f"{origin[1].name} ({origin[1].cell})" if origin[0] == "cell" else origin[1]
                return f"takes {other} from {shown}, not from {TEST_MODE} through buffers"
        return None

    # First driver of a net behind buffers alone: a port, a constant or a cell
    def buffered_source(self, net, depth=0):
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return ("net", f"the undriven net {net}")
        origin, pin = driver
        if origin == "port":
            return ("port", pin)
        if origin == "assign":
            return self.buffered_source(pin, depth + 1)
        if BUFFERS.match(origin.base() or ""):
            return self.buffered_source(self.net_of(origin, "A"), depth + 1)
        return ("cell", origin)

    # Gates among blocked loads whose outputs lead on to a scan data pin or scan output
    def gates_in_path(self, blocked):
        faults = []
        for gate, pin in blocked:
            outputs = [net for pin_bit, net in gate.bits.items() if pin_bit in CELL_OUTPUTS]
            if any(self.successors(net, False, []) for net in outputs):
                faults.append(f"{gate.name} ({gate.cell}) {self.gate_fault(gate, pin)}")
        return sorted(set(faults))

    # Clock source of a clock pin: a port of this module, through buffers, inverters and clock gates
    def clock_source(self, net, depth=0):
        if depth > 64 or net is None:
            return None
        driver = self.driver.get(net)
        if driver is None:
            return None
        source, pin = driver
        if source == "port":
            return pin
        if source == "assign":
            return self.clock_source(pin, depth + 1)
        base = source.base() or ""
        if BUFFERS.match(base) or INVERTERS.match(base):
            return self.clock_source(self.net_of(source, "A"), depth + 1)
        if CLOCK_GATE.match(base):
            return self.clock_source(self.net_of(source, "CLK"), depth + 1)
        return None

    def trace(self, scan_in):
        chain = Chain(scan_in)
        visited = set()
        net = scan_in
        inverted = False
        while True:
            blocked = []
            found = self.successors(net, inverted, [], blocked=blocked)
            if len(found) == 0:
                where = chain.elements[-1][0] if chain.elements else scan_in
                faults = self.gates_in_path(blocked)
                if faults:
                    chain.error = f"breaks after {where} at {'; '.join(faults)}"
                else:
                    chain.error = f"breaks after {where}: its output reaches no scan data pin or scan output"
                return chain
            if len(found) > 1:
                names = ", ".join(sorted(self.describe(element) for element in found))
                chain.error = f"forks at net {net} into {names}"
                return chain
            element, pin, inverted = found[0]
            if element == "port":
                chain.scan_out = pin
                chain.inverted = inverted
                return chain
            key = (element.name, pin)
            if key in visited:
                chain.error = f"loops back to {element.name}"
                return chain
            visited.add(key)
            if element.cell in self.submodules:
                inner = self.submodules[element.cell].chains[pin]
                chain.elements.append((f"{element.name}/{pin}", inner.length, inverted))
                chain.length += inner.length
                inverted ^= inner.inverted
                for clock in inner.clocks:
                    chain.clocks.add(self.clock_source(self.net_of(element, clock)) or f"{element.name}/{clock}?")
                net = self.net_of(element, inner.scan_out)
                if net is None:
                    chain.error = f"breaks at {element.name}/{inner.scan_out}, which is unconnected"
                    return chain
            else:
                chain.elements.append((element.name, 1, inverted))
                chain.length += 1
                clock_pin = "CLK" if "CLK" in element.pins else "CLK_N"
                chain.clocks.add(self.clock_source(self.net_of(element, clock_pin)) or f"{element.name}/{clock_pin}?")
                net = self.net_of(element, "Q")
                if net is None:
                    net = self.net_of(element, "Q_N")
                    inverted = not inverted
                if net is None:
                    chain.error = f"breaks at {element.name}, whose outputs are unconnected"
                    return chain

    # Where a data pin's value comes from through buffers and inverters: a scan flop's output, a port or a
    # constant, with the inversion on the way; None behind any other cell
    def source(self, net, inverted=False, depth=0):
        if net is None or depth > 64:
            return None
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]) ^ inverted)
        driver = self.driver.get(net)
        if driver is None:
            return None
        origin, pin = driver
        if origin == "port":
            return ("port", pin, inverted)
        if origin == "assign":
            return self.source(pin, inverted, depth + 1)
        base = origin.base() or ""
        if SCAN_FLOP.match(base) and pin in ("Q", "Q_N"):
            return ("flop", origin.name, inverted ^ (pin == "Q_N"))
        if base.startswith("conb_"):
            return ("constant", int(pin == "HI") ^ inverted)
        if BUFFERS.match(base) or INVERTERS.match(base):
            return self.source(self.net_of(origin, "A"), inverted ^ bool(INVERTERS.match(base)), depth + 1)
        return None

    def describe(self, element):
        item, pin, _ = element
        return pin if item == "port" else f"{item.name}/{pin}"


class Level:
    def __init__(self, module, submodules):
        self.module = module
        self.tracer = Tracer(module, submodules)
        self.chains = {}
        for bit in module.port_bits("input"):
            if bit.startswith("scan_in["):
                self.chains[bit] = self.tracer.trace(bit)

    def scan_flops(self):
        return self.tracer.flops

    def off_chain(self):
        on_chain = {element[0] for chain in self.chains.values() for element in chain.elements}
        return [flop.name for flop in self.tracer.flops if flop.name not in on_chain]
