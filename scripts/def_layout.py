import glob
import gzip
import os
import re

from netlist import NetlistError, is_output

SETTING = re.compile(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)")
ORIENT_SWAPS = ("E", "W", "FE", "FW")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(str(error))
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise NetlistError("no UNITS DISTANCE MICRONS")
        self.scale = int(units.group(1))
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M):
            x, y, count_x, _, step_x, _ = (int(value) for value in match.groups())
            self.rows.append((x, y, x + count_x * step_x))
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.ports = self._pins(self._section(text, "PINS"))
        self.nets, self.net_of = self._nets(self._section(text, "NETS"))
        self._drivers = None

    @staticmethod
    def _section(text, name):
        match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
        if not match:
            raise NetlistError(f"no {name} section")
        statements = [statement.split() for statement in match.group(2).split(";")]
        statements = [words for words in statements if words]
        for words in statements:
            if words[0] != "-" or len(words) < 2:
                raise NetlistError(f"cannot read {name} entry '{' '.join(words)[:60]}'")
        if len(statements) != int(match.group(1)):
            raise NetlistError(f"{name} declares {match.group(1)} entries, {len(statements)} read")
        return statements

    @staticmethod
    def _components(statements):
        components = {}
        for words in statements:
            if len(words) < 3:
                raise NetlistError(f"cannot read component '{' '.join(words)[:60]}'")
            name, master = words[1], words[2]
            status, x, y, orient = "UNPLACED", None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    try:
                        status = word
                        x, y = int(words[index + 2]), int(words[index + 3])
                        orient = words[index + 5]
                    except (IndexError, ValueError):
                        raise NetlistError(f"cannot read the placement of {name}")
            components[name] = Component(name, master, status, x, y, orient)
        return components

    @staticmethod
    def _pins(statements):
        ports = {}
        for words in statements:
            fields = {words[index + 1]: words[index + 2] for index, word in enumerate(words[:-2]) if word == "+"}
            if "NET" not in fields:
                raise NetlistError(f"port {words[1]} has no NET")
            ports[words[1]] = (fields["NET"], fields.get("DIRECTION", "INPUT"))
        return ports

    @staticmethod
    def _nets(statements):
        nets = {}
        net_of = {}
        for words in statements:
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise NetlistError(f"net {name}: cannot read '{' '.join(words[index:index + 4])}'")
                owner, pin = words[index + 1], words[index + 2]
                connections.append((None if owner == "PIN" else owner, pin))
                if owner != "PIN":
                    net_of[(owner, pin)] = name
                index += 4
            nets[name] = connections
        return nets, net_of

    def driver(self, net):
        """The (instance, pin) or (None, port) that drives a net, or None."""
        if self._drivers is None:
            self._drivers = {}
            for name, connections in self.nets.items():
                for owner, pin in connections:
                    if owner is None:
                        if self.ports.get(pin, ("", ""))[1] == "INPUT":
                            self._drivers[name] = (None, pin)
                    elif owner in self.components and is_output(self.components[owner].master, pin):
                        self._drivers[name] = (owner, pin)
        return self._drivers.get(net)

    def core(self):
        """The box of the rows, each as high as the pitch of the rows."""
        heights = sorted({row[1] for row in self.rows})
        if len(heights) < 2:
            raise NetlistError("fewer than two rows")
        pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        return (min(row[0] for row in self.rows), heights[0], max(row[2] for row in self.rows), heights[-1] + pitch)


# LEF
def read_lef(paths):
    """Macro -> (width, height in um, {pin: USE}) from LEF files."""
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise NetlistError(str(error))
        name = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros[name] = [None, None, {}]
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name][0], macros[name][1] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macros[name][2][pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                macros[name][2][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    for name, (width, height, _) in macros.items():
        if width is None:
            raise NetlistError(f"LEF macro {name} has no SIZE")
    return {name: (width, height, pins) for name, (width, height, pins) in macros.items()}


def input_pins(master, macros):
    """Signal and clock inputs of a cell from its LEF pins."""
    return sorted(pin for pin, use in macros[master][2].items()
                  if use in ("SIGNAL", "CLOCK") and not is_output(master, pin))


def placed_box(component, macro, scale):
    """The cell's box in um, with the width and height swapped for a quarter turn."""
    width, height = macro[0], macro[1]
    if component.orient in ORIENT_SWAPS:
        width, height = height, width
    x, y = component.x / scale, component.y / scale
    return (x, y, x + width, y + height)


# LIBERTY
def read_leakage(paths, cells):
    """Cell -> leakage in uW, and a note on the unit and the source, for the cells asked for."""
    leakage = {}
    units = set()
    sources = set()
    header = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(str(error))
        unit = re.search(r"leakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*([munpf]?)W", text)
        if not unit:
            raise NetlistError(f"{path}: no leakage_power_unit")
        factor = float(unit.group(1)) * {"": 1e6, "m": 1e3, "u": 1.0, "n": 1e-3, "p": 1e-6, "f": 1e-9}[unit.group(2)]
        heads = list(header.finditer(text))
        for index, head in enumerate(heads):
            if head.group(1) not in cells:
                continue
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            body = text[head.end():end]
            total = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if total:
                leakage[head.group(1)] = float(total.group(1)) * factor
                sources.add("cell_leakage_power")
            else:
                # Without cell_leakage_power the library's own average is the leakage_power group
                # that has no when condition, one for each supply pin.
                groups = re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
                values = [re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group) for group in groups if "when" not in group]
                if not values or None in values:
                    continue
                leakage[head.group(1)] = sum(float(value.group(1)) for value in values) * factor
                sources.add("leakage_power without a when condition")
            units.add(f"{unit.group(1)}{unit.group(2)}W")
    note = f"library unit {', '.join(sorted(units)) or 'none'}, from {' and '.join(sorted(sources)) or 'nothing'}"
    return leakage, note


# SETTINGS
def settings_files():
    """The flow's settings and the settings of the slot that SLOT names (wide by default)."""
    slot = os.environ.get("SLOT") or "wide"
    return ["flow/settings.tcl", os.environ.get("SLOT_SETTINGS") or f"flow/slots/{slot}.tcl"]


def read_settings(paths, names):
    """The values of the named top-level settings of Tcl settings files, as strings; a later
    file's value takes the place of an earlier one's."""
    if isinstance(paths, str):
        paths = [paths]
    values = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise NetlistError(str(error))
        for line in lines:
            match = SETTING.match(line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2).strip("{}").strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise NetlistError(f"{' and '.join(paths)}: no setting {', '.join(missing)}")
    return values


def platform_file(pattern):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set")
    found = sorted(glob.glob(os.path.join(home, "platforms", "asap7", pattern)))
    if not found:
        raise NetlistError(f"no {pattern} under {home}/platforms/asap7")
    return found
