# ============================================================================
# netlist.py
# Reader for flat gate-level Verilog netlists
# ============================================================================

import re
from collections import defaultdict

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
RANGE = re.compile(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*")
CLASH_SUFFIX = "_cell"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.aliases = []
        self._loads = None
        self._root = None

    def port_bits(self, port):
        msb, lsb = self.width[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def net(self, name):
        """The name that stands for every net joined to this one by assign."""
        if self._root is None:
            self._root = {}
            for left, right in self.aliases:
                left, right = self._find(left), self._find(right)
                if left != right:
                    self._root[left] = right
        return self._find(name)

    def _find(self, name):
        while name in self._root:
            name = self._root[name]
        return name

    def loads(self):
        """Map of net to the (instance, pin) pairs on it, with assigns merged."""
        if self._loads is None:
            self._loads = defaultdict(list)
            for name, (master, pins) in self.instances.items():
                for pin, net in pins.items():
                    if isinstance(net, str):
                        self._loads[self.net(net)].append((name, pin))
        return self._loads


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    return re.sub(r"\s+", "", token)


def split_concatenation(text):
    text = text.strip()
    if not text.startswith("{"):
        return [name_of(text)] if text else []
    return [name_of(part) for part in text[1:-1].split(",") if part.strip()]


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def rename_clashes(text):
    """Renames instances that share a net's name, which Verilog forbids.

    Returns the new text and the old names."""
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    declaration = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
    renamed = set()

    def rename(match):
        if match.group(2) not in wires:
            return match.group(0)
        renamed.add(match.group(2))
        return f"{match.group(1)}{match.group(2)}{CLASH_SUFFIX}{match.group(3)}"

    return declaration.sub(rename, text), renamed


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    current = None
    for path in paths:
        with open(path) as file:
            text = file.read()
        for statement in statements(text):
            # endmodule carries no semicolon, so it leads the next statement
            while statement.startswith("endmodule"):
                current = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                header = statement[len("module"):].strip()
                name = name_of(header.split("(")[0])
                current = Module(name)
                modules[name] = current
                continue
            if current is None:
                continue
            if keyword in ("input", "output", "inout"):
                rest = statement[len(keyword):].strip()
                msb = lsb = None
                match = RANGE.match(rest)
                if match:
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    rest = rest[match.end():]
                for port in rest.split(","):
                    port = name_of(port)
                    current.ports.append(port)
                    current.direction[port] = keyword
                    current.width[port] = (msb, lsb)
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                current.aliases.append((name_of(left), name_of(right)))
            else:
                master = name_of(keyword)
                rest = statement[len(keyword):].strip()
                if rest.startswith("\\"):
                    instance = rest[1:].split()[0]
                    rest = rest[1 + len(instance):]
                else:
                    instance = rest.split("(")[0].strip()
                    rest = rest[len(instance):]
                pins = {}
                for pin, expression in PIN.findall(rest):
                    bits = split_concatenation(expression)
                    if len(bits) == 1 and not expression.strip().startswith("{"):
                        pins[pin] = bits[0]
                    else:
                        pins[pin] = bits
                current.instances[instance] = (master, pins)
    return modules


def expand_buses(modules):
    """Split the concatenated pins of instances of known modules into bit pins."""
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin in list(pins):
                if not isinstance(pins[pin], list):
                    continue
                bits = pins.pop(pin)
                if child is not None and pin in child.width and child.width[pin][0] is not None:
                    for bit_name, net in zip(child.port_bits(pin), bits):
                        pins[bit_name] = net
                else:
                    width = len(bits)
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = net
        module._loads = None
