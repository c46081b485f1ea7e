import os
import re
import subprocess

# CELL CLASSES
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INVERTERS = re.compile(r"^(INV|CKINV)")
BUFFERS = re.compile(r"^(BUF|HB[0-9])")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")
REGISTERS = re.compile(r"^(SDF[HL]|DFF|DHL|DLL)")

_declaration = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
_instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
_connection = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")


def _clean(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def _split_concat(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [_clean(part) for part in text[1:-1].split(",")]
    return [_clean(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port -> direction
        self.widths = {}       # bus -> (msb, lsb)
        self.instances = {}    # instance -> (master, {pin: [nets]})
        self.aliases = {}      # assigned net -> source net
        self.declared = set()  # ports and wires
        self.multiple = set()  # nets with more than one driver

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def resolve(self, net):
        for _ in range(100):
            if net not in self.aliases:
                break
            net = self.aliases[net]
        return net


def read(path):
    """Every module of a flat netlist as written by OpenROAD, by name."""
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = _declaration.match(statement)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = _clean(name)
                    module.declared.add(name)
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                module.aliases[_clean(left)] = _clean(right)
                continue
            instance = _instance.match(statement)
            if not instance:
                continue
            master, name, body = instance.groups()
            pins = {}
            starts = list(_connection.finditer(body))
            for index, start in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
                expression = body[start.end():end].rstrip().rstrip(",").rstrip()
                if expression.endswith(")"):
                    expression = expression[:-1]
                nets = _split_concat(expression)
                if len(nets) == 1 and nets[0] in module.widths:
                    nets = module.bits(nets[0])
                pins[start.group(1)] = nets
            module.instances[_clean(name)] = (master, pins)
        modules[module.name] = module
    return modules


def pin_bits(pin, nets):
    """(pin bit, net) pairs of one connection, msb first as written."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


def connectivity(module, submodules=None):
    """Driver and loads of every net. A master found in submodules takes its pin directions from there."""
    drivers = {}
    loads = {}
    submodules = submodules or {}
    for name, (master, pins) in module.instances.items():
        directions = submodules[master].ports if master in submodules else None
        for pin, nets in pins.items():
            for bit, net in pin_bits(pin, nets):
                net = module.resolve(net)
                base = bit.split("[")[0]
                if directions is not None:
                    is_output = directions.get(base) == "output"
                else:
                    is_output = base in OUTPUT_PINS
                if is_output:
                    if net in drivers:
                        module.multiple.add(net)
                    drivers[net] = (name, bit)
                else:
                    loads.setdefault(net, []).append((name, bit))
    return drivers, loads


def from_database(database, path, threads=2):
    """Write the Verilog netlist of an OpenROAD database, unless this database's netlist is there already."""
    if not os.path.isfile(database):
        raise FileNotFoundError(f"missing database {database}")
    database = os.path.abspath(database)
    path = os.path.abspath(path)
    script = path + ".tcl"
    text = f"read_db {database}\nwrite_verilog {path}\n"
    if os.path.isfile(path) and os.path.isfile(script) and open(script).read() == text \
            and os.path.getmtime(path) > os.path.getmtime(database):
        return path
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(script, "w") as handle:
        handle.write(text)
    with open(path + ".log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    if not os.path.isfile(path):
        raise FileNotFoundError(f"openroad wrote no netlist from {database}")
    return path


def netlist_of(path, cache, level):
    """A netlist as given, or written from a database into the cache folder."""
    if path.endswith(".odb"):
        return from_database(path, os.path.join(cache, f"{level}.v"))
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing netlist {path}")
    return path
