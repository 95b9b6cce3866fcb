import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Netlist:
    def __init__(self, directions):
        self.directions = directions
        self.ports = {}
        self.instances = {}
        self.loads = {}

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[cell].get(pin) == "OUTPUT"]


def fail(text):
    sys.exit(f"FAIL  {text}")


# escaped Verilog names and the layout's escaped brackets both lose their backslashes
def plain(name):
    return name.replace("\\", "").strip()


def read_directions(lefs):
    directions = {}
    for path in lefs:
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    cell, pin = words[1], None
                    directions[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1]
                elif words[0] == "END" and words[1] == cell:
                    cell = None
    if not directions:
        fail(f"no cells in {' '.join(lefs)}")
    return directions


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",")]
    return [plain(expression)]


def read(path, lefs):
    netlist = Netlist(read_directions(lefs))
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    netlist.top = modules[0]

    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"\w+\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            if not match:
                fail(f"unparsed port declaration: {statement[:80]}")
            high, low, name = match.groups()
            netlist.ports[name] = (keyword, int(high) if high else None, int(low) if low else None)
            continue
        if keyword in KEYWORDS:
            if keyword == "assign":
                fail(f"unparsed assignment: {statement[:80]}")
            continue

        match = re.fullmatch(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, connections = match.groups()
        name = plain(name)
        if cell not in netlist.directions:
            fail(f"{name} is a {cell}, which no LEF describes")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            parts = bits(expression) if expression else []
            if len(parts) == 1:
                pins[pin] = parts[0]
            else:
                for index, net in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = net
        netlist.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if re.fullmatch(r"\d+'[bh]\w+", net):
                continue
            directions = netlist.directions[cell]
            if directions.get(pin, directions.get(pin.split("[")[0])) == "INPUT":
                netlist.loads.setdefault(net, []).append((name, pin))
    return netlist


def port_bits(netlist, direction):
    names = []
    for name, (kind, high, low) in netlist.ports.items():
        if kind != direction:
            continue
        if high is None:
            names.append(name)
        else:
            step = 1 if high >= low else -1
            names += [f"{name}[{index}]" for index in range(low, high + step, step)]
    return names
