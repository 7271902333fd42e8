"""Scan enable of every scan flop, traced on a level's netlist to its port.
scripts/check_scan.py runs it with --netlist."""

import collections
import glob
import gzip
import os
import re

# Cells that may stand between the scan enable port and an SE pin. Inverters
# pass only in pairs, so that SE keeps the port's polarity.
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\w+_ASAP7_75t_\w+$")

# Scan flops, whose SE is traced
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")

# A path of more cells and assigns than this is taken for a loop
DEPTH_LIMIT = 64

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


def kit_cell_libraries():
    """TT Liberty files of the kit's standard cells, small ones first."""
    if "FLOW_HOME" not in os.environ:
        raise NetlistError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for group in ("INVBUF", "SEQ", "SIMPLE", "AO", "OA"):
        for vt in ("LVT", "RVT", "SLVT"):
            found = glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise NetlistError(f"no single {group} {vt} TT library in {kit}")
            libraries += found
    return libraries


def kit_libraries():
    """The memories' Liberty files and the standard cells'."""
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    memories = [os.path.join(kit, f"{memory}.lib") for memory in ("fakeram_256x64", "fakeregfile_128x64")]
    return memories + kit_cell_libraries()


def read_directions(paths, needed):
    """Direction of every pin and bus of every cell, by cell and base pin name.
    Reading stops once every needed cell is found, since the large AO and OA
    libraries take most of the time."""
    directions = collections.defaultdict(dict)
    group = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")
    for path in paths:
        if needed <= directions.keys():
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = pin = None
        for match in group.finditer(text):
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            elif match.group(1):
                pin = match.group(2).split("[")[0]
            elif cell and pin:
                directions[cell][pin] = match.group(3).lower()
    return directions


class Netlist:
    """One module of a structural Verilog netlist, with every bus split into bits."""

    def __init__(self, path, module=None):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.name = None
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self._parse(text, module)

        self.connections = collections.defaultdict(list)
        for index, (_, _, pins) in enumerate(self.instances):
            for pin, bits in pins.items():
                for bit in bits:
                    self.connections[bit].append((index, pin))

    def _statements(self, text):
        statement = []
        for match in TOKEN.finditer(text):
            escaped, word, number, other = match.groups()
            if escaped is not None:
                statement.append(("name", escaped))
            elif word == "endmodule":
                # endmodule ends a module without a semicolon
                if statement:
                    raise NetlistError(f"{self.path}: statement before endmodule not closed")
                yield [("name", word)]
            elif word is not None:
                statement.append(("name", word))
            elif number is not None:
                statement.append(("number", number))
            elif other == ";":
                yield statement
                statement = []
            else:
                statement.append(("symbol", other))
        if statement:
            raise NetlistError(f"{self.path}: text after the last statement")

    def _parse(self, text, wanted):
        inside = False
        ranges = {}
        for statement in self._statements(text):
            if not statement:
                continue
            kind, word = statement[0]
            if word == "module":
                if inside:
                    raise NetlistError(f"{self.path}: module inside module {self.name}")
                inside = wanted is None or statement[1][1] == wanted
                if inside and self.name is not None:
                    raise NetlistError(f"{self.path}: more than one module, name one with --module")
                if inside:
                    self.name = statement[1][1]
                continue
            if word == "endmodule":
                inside = False
                continue
            if not inside:
                continue
            if word in ("input", "output", "inout", "wire"):
                self._declaration(statement, ranges)
            elif word == "assign":
                self._assign(statement, ranges)
            elif kind == "name":
                self._instance(statement, ranges)
            else:
                raise NetlistError(f"{self.path}: statement not understood: {self._text(statement)}")
        if self.name is None:
            raise NetlistError(f"{self.path}: no module" + (f" {wanted}" if wanted else ""))

    @staticmethod
    def _text(statement):
        return " ".join(token for _, token in statement)[:120]

    def _declaration(self, statement, ranges):
        direction = statement[0][1]
        tokens = statement[1:]
        width = None
        if tokens and tokens[0] == ("symbol", "["):
            try:
                msb, lsb = int(tokens[1][1]), int(tokens[3][1])
            except (IndexError, ValueError):
                raise NetlistError(f"{self.path}: range not understood: {self._text(statement)}")
            width = (msb, lsb)
            tokens = tokens[5:]
        for kind, name in tokens:
            if kind == "name":
                if width:
                    ranges[name] = width
                if direction != "wire":
                    msb, lsb = width or (None, None)
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in _span(msb, lsb)]
                    for bit in bits:
                        self.ports[bit] = direction
            elif (kind, name) != ("symbol", ","):
                raise NetlistError(f"{self.path}: declaration not understood: {self._text(statement)}")

    def _expression(self, tokens, ranges):
        """Bits of a connection or assign expression, most significant first.
        Constant bits come out as 0 or 1, prefixed by a quote."""
        bits = []
        position = 0

        def take():
            nonlocal position
            if position >= len(tokens):
                raise NetlistError("expression ends early")
            token = tokens[position]
            position += 1
            return token

        def term():
            kind, value = take()
            if (kind, value) == ("symbol", "{"):
                while True:
                    term()
                    kind, value = take()
                    if (kind, value) == ("symbol", "}"):
                        return
                    if (kind, value) != ("symbol", ","):
                        raise NetlistError(f"'{value}' in a concatenation")
            if kind == "number":
                bits.extend(_constant(value))
                return
            if kind != "name":
                raise NetlistError(f"'{value}' where a net belongs")
            if position < len(tokens) and tokens[position] == ("symbol", "["):
                take()
                msb = int(take()[1])
                lsb = msb
                if take() == ("symbol", ":"):
                    lsb = int(take()[1])
                    if take() != ("symbol", "]"):
                        raise NetlistError("bit range not closed")
                bits.extend(f"{value}[{bit}]" for bit in _span(msb, lsb))
            elif value in ranges:
                bits.extend(f"{value}[{bit}]" for bit in _span(*ranges[value]))
            else:
                bits.append(value)

        if tokens:
            term()
        if position != len(tokens):
            raise NetlistError("trailing tokens")
        return bits

    def _assign(self, statement, ranges):
        try:
            equals = statement.index(("symbol", "="))
            left = self._expression(statement[1:equals], ranges)
            right = self._expression(statement[equals + 1:], ranges)
        except (ValueError, NetlistError):
            raise NetlistError(f"{self.path}: assign not understood: {self._text(statement)}")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}: "
                               f"{self._text(statement)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, statement, ranges):
        try:
            master, name = statement[0][1], statement[1][1]
            if statement[1][0] != "name" or statement[2] != ("symbol", "(") or statement[-1] != ("symbol", ")"):
                raise NetlistError
            tokens = statement[3:-1]
            pins = {}
            position = 0
            while position < len(tokens):
                if tokens[position] != ("symbol", "."):
                    raise NetlistError
                pin = tokens[position + 1][1]
                if tokens[position + 2] != ("symbol", "("):
                    raise NetlistError
                depth = 1
                end = position + 3
                while depth:
                    depth += {("symbol", "("): 1, ("symbol", ")"): -1}.get(tokens[end], 0)
                    end += 1
                pins[pin] = self._expression(tokens[position + 3:end - 1], ranges)
                position = end
                if position < len(tokens):
                    if tokens[position] != ("symbol", ","):
                        raise NetlistError
                    position += 1
        except (IndexError, ValueError, NetlistError):
            raise NetlistError(f"{self.path}: instance not understood: {self._text(statement)}")
        self.instances.append((master, name, pins))


def _span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def _constant(literal):
    """Bits of a sized or plain number, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)|(\d+)", literal)
    if match.group(4) is not None:
        width, value = 32, int(match.group(4))
    else:
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        try:
            value = int(digits, base)
        except ValueError:
            return ["'x"] * width
    return [f"'{(value >> bit) & 1}" for bit in reversed(range(width))]


class Tracer:
    """Walks from a net back to its root through buffers and inverter pairs."""

    def __init__(self, netlist, directions, source):
        self.netlist = netlist
        self.directions = directions
        self.source = source
        self.results = {}

    def driver(self, net):
        """The one driver of a net: ("alias", net), ("port", name) or ("cell", index, pin)."""
        netlist = self.netlist
        drivers = []
        if net in netlist.aliases:
            drivers.append(("alias", netlist.aliases[net]))
        if netlist.ports.get(net) in ("input", "inout"):
            drivers.append(("port", net))
        for index, pin in netlist.connections.get(net, ()):
            master, name, _ = netlist.instances[index]
            if master not in self.directions:
                raise NetlistError(f"no Liberty cell {master} for instance {name} on net {net}")
            direction = self.directions[master].get(pin)
            if direction is None:
                raise NetlistError(f"Liberty cell {master} has no pin {pin} (instance {name})")
            if direction in ("output", "inout"):
                drivers.append(("cell", index, pin))
        if not drivers:
            raise NetlistError(f"net {net} has no driver")
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def trace(self, net):
        """(buffers, inverters, cells on the way) from the source port to a net."""
        path = []
        inverters = 0
        start = net
        for step in range(DEPTH_LIMIT + 1):
            if net in self.results:
                break
            if net.startswith("'"):
                raise NetlistError(f"tied to constant {net[1:]}")
            driver = self.driver(net)
            if driver[0] == "alias":
                net = driver[1]
                continue
            if driver[0] == "port":
                if net != self.source:
                    raise NetlistError(f"driven from port {net}, not {self.source}")
                self.results[net] = (0, 0, ())
                break
            _, index, pin = driver
            master, name, pins = self.netlist.instances[index]
            if TIE.match(master):
                raise NetlistError(f"tied by {name} ({master})")
            if BUFFER.match(master):
                path.append(master)
            elif INVERTER.match(master):
                path.append(master)
                inverters += 1
            else:
                raise NetlistError(f"driven by {name} ({master}) pin {pin}, which is not a buffer")
            inputs = pins.get("A", [])
            if len(inputs) != 1:
                raise NetlistError(f"{name} ({master}) has no input net")
            net = inputs[0]
        else:
            raise NetlistError(f"no port within {DEPTH_LIMIT} steps of net {start}")
        buffers, inverted, cells = self.results[net]
        result = (buffers + len(path), inverted + inverters, cells + tuple(path))
        self.results[start] = result
        return result


def check(netlist_path, source="scan_en", libraries=(), module=None):
    """Errors, summary lines and the number of scan flops of the scan enable
    check on one netlist."""
    try:
        netlist = Netlist(netlist_path, module)
        needed = {master for master, _, pins in netlist.instances if pins}
        directions = read_directions(list(libraries) + kit_libraries(), needed)
    except (NetlistError, OSError) as error:
        return [str(error)], [], 0
    if netlist.ports.get(source) != "input":
        return [f"{netlist.name}: no input port {source}"], [], 0
    tracer = Tracer(netlist, directions, source)

    # Every connected cell needs a view, or a hardened block's scan enable
    # pins would go unchecked
    errors = []
    missing = sorted(needed - directions.keys())
    for master in missing:
        errors.append(f"{netlist.name}: no Liberty cell {master}")

    depths = {"flop": collections.Counter(), "block": collections.Counter()}
    masters = set()
    inverted_pins = 0
    checked = {"flop": 0, "block": 0}
    for master, name, pins in netlist.instances:
        if SCAN_FLOP.match(master):
            kind, pin = "flop", "SE"
        elif master in directions and directions[master].get(source) == "input" and source in pins:
            # A hardened block's own scan enable pin
            kind, pin = "block", source
        else:
            continue
        checked[kind] += 1
        bits = pins.get(pin, [])
        if not bits:
            errors.append(f"{name} ({master}): {pin} unconnected")
            continue
        if len(bits) > 1:
            errors.append(f"{name} ({master}): {pin} connected to {len(bits)} bits")
            continue
        try:
            buffers, inverters, cells = tracer.trace(bits[0])
        except NetlistError as error:
            errors.append(f"{name} ({master}): {pin} {error}")
            continue
        if inverters % 2:
            errors.append(f"{name} ({master}): {pin} is {source} inverted, through {inverters} inverters")
            continue
        depths[kind][buffers] += 1
        masters.update(cells)
        inverted_pins += inverters > 0

    # Summary
    if checked["flop"] == 0:
        errors.append(f"{netlist.name}: no scan flop found")
    summary = []
    for kind, label in (("flop", "SE pins of scan flops"), ("block", f"{source} pins of hardened blocks")):
        if not checked[kind] and kind == "block":
            continue
        found = depths[kind]
        reach = f"{min(found)} to {max(found)} cells deep" if found else "none"
        summary.append(f"{netlist.name}: {checked[kind]} {label} checked, {sum(found.values())} reach "
                       f"{source} through buffers only ({reach})")
        summary.append(f"{netlist.name}:   by depth " + ", ".join(f"{depth}: {count}"
                                                               for depth, count in sorted(found.items())))
    summary.append(f"{netlist.name}: {inverted_pins} pins reached through inverter pairs; cells on the way: "
                   + (", ".join(sorted(masters)) or "none"))
    return errors, summary, checked["flop"]
