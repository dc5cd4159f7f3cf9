import os
import re

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port: (direction, width)
        self.instances = {}   # instance: (cell, {pin: [nets]})
        self.loads = {}       # net: [(instance, pin, bit)]
        self.drivers = {}     # net: (instance, pin)
        self.aliases = {}     # net: [nets assigned from it]



def declarations(text):
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  text, re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            ports[plain(name)] = (direction, width)
    return ports


def cell_outputs(paths):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            outputs[name] = {port for port, (direction, width) in declarations(body).items() if direction == "output"}
    return outputs


def read(path, outputs):
    """Structural Verilog as OpenROAD writes it: one module, flat, instances with named connections."""
    text = open(path).read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        module = Module(name)
        module.ports = declarations(body)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            if statement.startswith("assign"):
                match = re.fullmatch(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*", statement)
                if not match:
                    raise ValueError(f"{path}: unparsed assignment: {statement[:80]}")
                module.aliases.setdefault(plain(match[2]), []).append(plain(match[1]))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            cell, instance, connections = match[1], plain(match[2]), match[3]
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)", connections):
                if value.startswith("{"):
                    pins[pin] = [plain(part) for part in value[1:-1].split(",")][::-1]
                else:
                    pins[pin] = [plain(value)] if value else []
            module.instances[instance] = (cell, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in outputs.get(cell, set()):
                        module.drivers[net] = (instance, pin)
                    else:
                        module.loads.setdefault(net, []).append((instance, pin, bit))
        modules[name] = module
    return modules


def module_ports(path, name):
    """The ports of one module of a Verilog file, whatever writer made it."""
    text = open(path, errors="replace").read()
    match = re.search(rf"^module\s+\\?{re.escape(name)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} holds no module {name}")
    return declarations(match[1])


def simulation_copy(path, folder):
    """The netlist with each instance that shares a net's name renamed, which Verilog forbids and OpenROAD
    writes for some of the buffers it inserts. Returns the original path where nothing clashes."""
    text = open(path).read()
    nets = set()
    for names in re.findall(r"^\s*(?:wire|input|output|inout)\s*(?:\[[^\]]*\])?\s*([^;]+);", text, re.M):
        nets.update(plain(name) for name in names.split(","))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if plain(match[2]) not in nets:
            return match[0]
        renamed += 1
        return f"{match[1]}\\{plain(match[2])}_instance {match[3]}"

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    if not renamed:
        return path
    copy = os.path.join(folder, os.path.basename(path))
    open(copy, "w").write(text)
    return copy
