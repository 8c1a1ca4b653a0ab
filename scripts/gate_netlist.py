"""Flat gate-level netlist reader"""

import re
from collections import defaultdict, deque
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){},;.=:\[\]#]|\S")
CONSTANT = re.compile(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+")
LIBRARY = "sky130_fd_sc_hd__"
GATE = re.compile(r"s?dlclkp_\d+")
REPEATER = re.compile(r"(clk)?(buf|inv|bufbuf|bufinv|dlygate\w+|dlymetal\w+|clkdlybuf\w+|clkinvlp|lpflow_clk(buf|inv)kapwr)_\d+")
INVERTING = re.compile(r"(clk)?inv\w*_\d+|bufinv_\d+|lpflow_clkinvkapwr_\d+")
MUX = re.compile(r"mux2i?_\d+")
FLOP = re.compile(r"s?e?df\w+_\d+")
DIODE = re.compile(r"diode_\d+")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.aliases = []

    def loads_and_drivers(self, directions):
        # Map each net to the pins that read it and the pin that drives it
        loads = defaultdict(list)
        drivers = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                direction = directions.pin(master, pin)
                for net in nets:
                    if net is None or CONSTANT.fullmatch(net):
                        continue
                    if direction == "OUTPUT":
                        drivers[net].append((name, pin))
                    elif direction == "INPUT":
                        loads[net].append((name, pin))
                    elif direction == "INOUT":
                        loads[net].append((name, pin))
                        drivers[net].append((name, pin))
                    else:
                        raise NetlistError(f"pin {pin} of {master} has no direction in the LEF")
        for port, direction in self.ports.items():
            for bit in self.port_bits[port]:
                if direction == "input":
                    drivers[bit].append(("PORT", bit))
                else:
                    loads[bit].append(("PORT", bit))
        return loads, drivers


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top=None):
    # Read one flat module: ports, instances with their pin connections, and assign aliases
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    stream = list(tokens(text))
    position = 0
    netlists = []

    def peek():
        return stream[position] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f"{path}: unexpected end of file")
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        return token

    def identifier():
        name = unescape(take())
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            name = f"{name}[{index}]"
        return name

    def expression(netlist):
        # One net, a constant, a bit of a bus port, or a concatenation, as a list of bits from the most significant
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(netlist))
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token == ")":
            return [None]
        if CONSTANT.fullmatch(token):
            take()
            width = int(token.split("'")[0])
            return [token] * width
        name = identifier()
        if name in netlist.port_bits:
            return list(netlist.port_bits[name])
        return [name]

    while peek() is not None:
        take("module")
        netlist = Netlist()
        netlist.name = unescape(take())
        take("(")
        while peek() != ")":
            take()
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                names = [unescape(take())]
                while peek() == ",":
                    take(",")
                    names.append(unescape(take()))
                take(";")
                if keyword == "wire":
                    continue
                for name in names:
                    netlist.ports[name] = keyword
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        netlist.port_bits[name] = [f"{name}[{i}]" for i in range(width[0], width[1] + step, step)]
                    else:
                        netlist.port_bits[name] = [name]
            elif keyword == "assign":
                left = expression(netlist)
                take("=")
                right = expression(netlist)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                netlist.aliases.extend(zip(left, right))
            else:
                master = unescape(keyword)
                if peek() == "#":
                    raise NetlistError(f"{path}: parameterized instance of {master}")
                name = unescape(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(netlist)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if name in netlist.instances:
                    raise NetlistError(f"{path}: instance {name} appears twice")
                netlist.instances[name] = (master, pins)
        take("endmodule")
        netlists.append(netlist)
    if not netlists:
        raise NetlistError(f"{path}: no module")
    if top is None:
        return netlists[-1]
    for netlist in netlists:
        if netlist.name == top:
            return netlist
    raise NetlistError(f"{path}: no module {top}")


class PinDirections:
    def __init__(self, lef_files):
        self.pins = defaultdict(dict)
        for lef in lef_files:
            macro = None
            pin = None
            for line in Path(lef).read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    self.pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None

    def pin(self, master, pin):
        if master not in self.pins:
            raise NetlistError(f"cell {master} is not in the LEF files")
        return self.pins[master].get(pin)


def short(master):
    return master[len(LIBRARY):] if master.startswith(LIBRARY) else master


def trace_clock(netlist, loads, port):
    # Walk the clock net from its port through repeaters, gates and muxes to the sinks
    tree = {}
    sinks = []
    diodes = []
    strays = []
    queue = deque([port])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PORT":
                strays.append(f"output port {pin}")
                continue
            master, pins = netlist.instances[instance]
            cell = short(master)
            if master.startswith("sky130_sram_") and re.fullmatch(r"clk\d", pin):
                sinks.append((instance, pin))
                continue
            if FLOP.fullmatch(cell) and pin in ("CLK", "CLK_N"):
                sinks.append((instance, pin))
                continue
            if DIODE.fullmatch(cell):
                diodes.append(instance)
                continue
            if GATE.fullmatch(cell) and pin == "CLK":
                outputs = pins.get("GCLK", [])
            elif REPEATER.fullmatch(cell) and pin == "A":
                outputs = pins.get("X", []) + pins.get("Y", [])
            elif MUX.fullmatch(cell) and pin in ("A0", "A1"):
                outputs = pins.get("X", []) + pins.get("Y", [])
            else:
                strays.append(f"{instance} ({cell}.{pin})")
                continue
            tree[instance] = cell
            queue.extend(net for net in outputs if net)
    return tree, sinks, diodes, strays


def driving_flop(netlist, drivers, net):
    # The flop whose Q reaches a net through repeaters, and the number of inversions on the way
    inversions = 0
    for _ in range(64):
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, inversions
        instance, pin = found[0]
        if instance == "PORT":
            return None, inversions
        master, pins = netlist.instances[instance]
        cell = short(master)
        if FLOP.fullmatch(cell):
            return instance, inversions + (pin == "Q_N")
        if not REPEATER.fullmatch(cell) or "A" not in pins:
            return None, inversions
        inversions += bool(INVERTING.fullmatch(cell))
        net = pins["A"][0]
    return None, inversions


def read_kit(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) \{?(.*?)\}?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def lef_files(kit):
    return [kit["tech_lef"], kit["cell_lef"]] + kit["sram_lefs"].split()
