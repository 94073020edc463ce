import re
import sys

# CELL CLASSES
STDCELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
INVERTER_PREFIXES = ("INV", "CKINVDC")
BUFFER_PREFIXES = ("BUF", "HB")
TIE_PREFIXES = ("TIEHI", "TIELO")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kind(cell):
    """flop, clock_gate, buffer, inverter, tie, physical, logic or macro."""
    match = STDCELL.match(cell)
    if not match:
        return "macro"
    base = match.group(1)
    if base.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if base.startswith(FLOP_PREFIXES):
        return "flop"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(INVERTER_PREFIXES):
        return "inverter"
    if base.startswith(BUFFER_PREFIXES):
        return "buffer"
    if base.startswith(TIE_PREFIXES):
        return "tie"
    return "logic"


def flavour(cell):
    match = STDCELL.match(cell)
    return match.group(2) if match else None


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, module, ports, instances, aliases):
        self.module = module
        self.ports = ports              # port bit name -> input or output
        self.instances = instances      # instance name -> Instance
        self.aliases = aliases          # assigned net -> its source net
        self.loads = {}
        self.drivers = {}
        for inst in instances.values():
            for pin, net in inst.pins.items():
                if is_output(inst.cell, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        for target, source in aliases.items():
            self.loads.setdefault(source, []).append((None, target))

    def source(self, net):
        """The cell pin or input port that drives a net, through assignments."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.drivers.get(net), net


def is_output(cell, pin):
    if kind(cell) == "macro":
        return pin.startswith(("rdata", "dout", "Q"))
    return pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")


# VERILOG
def tokens(text):
    line = 1
    position = 0
    out = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20].strip()}'")
        group = match.lastgroup
        value = match.group()
        if group == "escaped":
            out.append(("name", value[1:], line))
        elif group in ("name", "number", "symbol"):
            out.append((group, value, line))
        line += value.count("\n")
        position = match.end()
    return out


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", "", -1)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"line {item[2]}: expected '{expected}', found '{item[1]}'")
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass


def read_bits(reader):
    """A net expression as a list of bit names; a part select or a concatenation gives several."""
    kind_, value, line = reader.peek()
    if value == "{":
        reader.take()
        bits = []
        while True:
            bits.extend(read_bits(reader))
            if reader.take()[1] == "}":
                return bits
    if kind_ == "number":
        reader.take()
        return [value.replace(" ", "")]
    if kind_ != "name":
        raise NetlistError(f"line {line}: expected a net, found '{value}'")
    reader.take()
    if reader.peek()[1] != "[":
        return [value]
    reader.take()
    high = int(reader.take()[1])
    if reader.peek()[1] == ":":
        reader.take()
        low = int(reader.take()[1])
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    reader.take("]")
    return [f"{value}[{high}]"]


def read_declaration(reader, ports):
    direction = reader.take()[1]
    high = low = None
    if reader.peek()[1] == "[":
        reader.take()
        high = int(reader.take()[1])
        reader.take(":")
        low = int(reader.take()[1])
        reader.take("]")
    while True:
        name = reader.take()[1]
        if direction in ("input", "output", "inout"):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
        separator = reader.take()[1]
        if separator == ";":
            return
        if separator != ",":
            raise NetlistError(f"line {reader.peek(-1)[2]}: unexpected '{separator}' in a declaration")


def read_instance(reader):
    cell, line = reader.take()[1], reader.peek(-1)[2]
    if reader.peek()[1] == "#":
        reader.take()
        reader.take("(")
        depth = 1
        while depth:
            symbol = reader.take()[1]
            depth += {"(": 1, ")": -1}.get(symbol, 0)
    name = reader.take()[1]
    reader.take("(")
    pins = {}
    while reader.peek()[1] != ")":
        if reader.peek()[1] != ".":
            raise NetlistError(f"line {line}: {name}: connections must be by name")
        reader.take(".")
        pin = reader.take()[1]
        reader.take("(")
        if reader.peek()[1] != ")":
            bits = read_bits(reader)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        reader.take(")")
        if reader.peek()[1] == ",":
            reader.take()
    reader.take(")")
    reader.take(";")
    return Instance(name, cell, pins)


def read_verilog(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(str(error))
    reader = Reader(tokens(text))
    modules = []
    while reader.peek()[0] != "end":
        reader.take("module")
        module = reader.take()[1]
        reader.skip_statement()
        ports = {}
        instances = {}
        aliases = {}
        while True:
            kind_, value, line = reader.peek()
            if value == "endmodule":
                reader.take()
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                read_declaration(reader, ports if value != "wire" else {})
            elif value == "assign":
                reader.take()
                targets = read_bits(reader)
                reader.take("=")
                sources = read_bits(reader)
                reader.take(";")
                if len(targets) != len(sources):
                    raise NetlistError(f"line {line}: assignment of {len(sources)} bits to {len(targets)}")
                aliases.update(zip(targets, sources))
            elif kind_ == "name":
                inst = read_instance(reader)
                if inst.name in instances:
                    raise NetlistError(f"line {line}: instance {inst.name} appears twice")
                instances[inst.name] = inst
            else:
                raise NetlistError(f"line {line}: cannot read a statement starting with '{value}'")
        modules.append(Netlist(module, ports, instances, aliases))
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    if not modules[0].instances:
        raise NetlistError(f"module {modules[0].module} holds no cells")
    return modules[0]


# DEF
def read_def_cells(path):
    """Instance name -> cell name from a DEF's COMPONENTS section."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(str(error))
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise NetlistError("no COMPONENTS section")
    cells = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"cannot read component '{statement.strip()[:60]}'")
        cells[words[1]] = words[2]
    if len(cells) != int(match.group(1)):
        raise NetlistError(f"COMPONENTS declares {match.group(1)} cells, {len(cells)} read")
    return cells


def read_cells(path):
    """Instance name -> cell name, from Verilog or DEF."""
    if path.endswith(".def"):
        return read_def_cells(path)
    return {name: inst.cell for name, inst in read_verilog(path).instances.items()}
