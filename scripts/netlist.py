import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# ASAP7 CELL FAMILIES
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")


class NetlistError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    """A flat gate-level netlist with pin directions from the LEF views."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()

        text = open(path).read()
        start = text.index("module ")
        header_end = text.index(");", start) + 2
        for direction, high, low, name in PORT.findall(text[header_end:]):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)),
                                                                            max(int(high), int(low)) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        for master, raw_name, body in INSTANCE.findall(text[header_end:]):
            if master in KEYWORDS:
                continue
            if master not in macros:
                raise NetlistError(f"{path}: {plain(raw_name)} is a {master}, which no LEF defines")
            name = plain(raw_name)
            pins = {}
            for pin, connection in CONNECTION.findall(body):
                nets = self._nets(connection)
                if len(nets) == 1 and pin in macros[master]["pins"]:
                    pins[pin] = nets[0]
                    continue
                for index, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - index}]"
                    if bit not in macros[master]["pins"]:
                        raise NetlistError(f"{path}: {name}: {master} has no pin {bit}")
                    pins[bit] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if macros[master]["pins"][pin] == "OUTPUT":
                    if net in self.drivers:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise NetlistError(f"{path}: no cell instance found")

    @staticmethod
    def _nets(connection):
        if connection.startswith("{"):
            return [Netlist._net(item) for item in connection[1:-1].split(",")]
        return [Netlist._net(connection)]

    @staticmethod
    def _net(text):
        text = plain(text)
        if text == "" or re.match(r"^\d+'[bh]", text):
            return None
        return text

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        return self.cells[name][1].get(pin)

    def is_buffer(self, name):
        return bool(BUFFER.match(self.master(name)))

    def is_inverter(self, name):
        return bool(INVERTER.match(self.master(name)))

    def is_flop(self, name):
        return bool(FLOP.match(self.master(name)))

    def input_net(self, name):
        """The single input net of a buffer or inverter."""
        master, pins = self.cells[name]
        directions = self.macros[master]["pins"]
        nets = [net for pin, net in pins.items() if directions[pin] == "INPUT" and net is not None]
        if len(nets) != 1:
            raise NetlistError(f"{self.path}: {name} ({master}) has {len(nets)} inputs")
        return nets[0]

    def output_nets(self, name):
        master, pins = self.cells[name]
        directions = self.macros[master]["pins"]
        return [net for pin, net in pins.items() if directions[pin] == "OUTPUT" and net is not None]

    def source(self, net, through_inverters=True):
        """The first driver behind buffers (and inverters): a cell and pin, or a port name and None."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return net, None
            if net not in self.drivers:
                return None, None
            name, pin = self.drivers[net]
            if self.is_buffer(name) or (through_inverters and self.is_inverter(name)):
                net = self.input_net(name)
                continue
            return name, pin
        raise NetlistError(f"{self.path}: loop of buffers at net {net}")

    def clock_gate(self, net):
        """The clock gate above a clock net, through the tree's buffers and inverters, or None."""
        name, _ = self.source(net)
        if name is not None and name in self.cells and CLOCK_GATE.match(self.master(name)):
            return name
        return None
