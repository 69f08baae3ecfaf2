import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<mark>[(){}\[\],.;:=])
""", re.X)
OPEN = ("(", "{")
CLOSE = (")", "}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = {}
        self.connections = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        found = []
        for name in self.order:
            if direction is None or self.ports[name] == direction:
                found.extend(self.bits(name))
        return found

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while position < len(stream):
            if stream[position] == ("name", "module"):
                position = _module(stream, position + 1, modules)
            else:
                position += 1
    for module in modules.values():
        _index_connections(module, modules)
    return modules


def _statement(stream, position):
    start = position
    depth = 0
    while position < len(stream):
        kind, value = stream[position]
        if value in OPEN:
            depth += 1
        elif value in CLOSE:
            depth -= 1
        elif value == ";" and depth == 0:
            return stream[start:position], position + 1
        elif value == "endmodule" and depth == 0:
            return stream[start:position], position
        position += 1
    return stream[start:position], position


def _range(statement, at):
    if at < len(statement) and statement[at][1] == "[":
        high = int(statement[at + 1][1])
        low = int(statement[at + 3][1])
        return (high, low), at + 5
    return None, at


def _module(stream, position, modules):
    module = Module(stream[position][1])
    _, position = _statement(stream, position)
    while position < len(stream) and stream[position] != ("name", "endmodule"):
        statement, position = _statement(stream, position)
        if not statement:
            continue
        head = statement[0][1]
        if head in ("input", "output", "inout", "wire"):
            width, at = _range(statement, 1)
            for kind, value in statement[at:]:
                if kind != "name":
                    continue
                if width is not None:
                    module.widths[value] = width
                if head != "wire":
                    module.ports[value] = head
                    module.order.append(value)
        elif head == "assign":
            equal = [value for _, value in statement].index("=")
            left = _expression(module, statement[1:equal])
            right = _expression(module, statement[equal + 1:])
            for target, source in zip(left, right):
                module.aliases[target] = source
        elif statement[0][0] == "name" and len(statement) > 2:
            _instance(module, statement)
    modules[module.name] = module
    return position + 1


def _expression(module, parts):
    if not parts:
        return []
    if parts[0][1] == "{":
        bits = []
        depth = 0
        current = []
        for part in parts[1:-1]:
            if part[1] in OPEN:
                depth += 1
            elif part[1] in CLOSE:
                depth -= 1
            if part[1] == "," and depth == 0:
                bits.extend(_expression(module, current))
                current = []
            else:
                current.append(part)
        bits.extend(_expression(module, current))
        return bits
    if parts[0][0] == "constant":
        size, _, value = parts[0][1].partition("'")
        digits = value[1:]
        if value[0] in "bB":
            values = digits.replace("_", "")
        elif value[0] in "hH":
            values = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit.lower() * 4
                             for digit in digits.replace("_", ""))
        else:
            values = f"{int(digits):b}"
        width = int(size) if size else len(values)
        values = values.rjust(width, "0")[-width:]
        return [f"'{bit}" for bit in values]
    name = parts[0][1]
    if len(parts) >= 4 and parts[1][1] == "[":
        if parts[3][1] == ":":
            high, low = int(parts[2][1]), int(parts[4][1])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{parts[2][1]}]"]
    return module.bits(name)


def _instance(module, statement):
    cell = statement[0][1]
    name = statement[1][1]
    at = 2
    if statement[at][1] == "[":
        _, at = _range(statement, at)
    instance = Instance(name, cell)
    body = statement[at + 1:-1]
    index = 0
    while index < len(body):
        if body[index][1] == "." and index + 2 < len(body):
            pin = body[index + 1][1]
            depth = 0
            start = index + 3
            end = start
            while end < len(body):
                value = body[end][1]
                if value in OPEN:
                    depth += 1
                elif value in CLOSE:
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            instance.pins[pin] = _expression(module, body[start:end])
            index = end + 1
        else:
            index += 1
    module.instances[name] = instance


# every net bit with the instance pins on it; a bus pin of a cell counts down to bit 0
def _index_connections(module, modules):
    for instance in module.instances.values():
        child = modules.get(instance.cell)
        for pin, bits in instance.pins.items():
            if child is not None:
                names = child.bits(pin)
            elif len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for pin_bit, net in zip(names, bits):
                module.connections.setdefault(module.net(net), []).append((instance, pin_bit))
