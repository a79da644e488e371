import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLAVOUR = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(SL|L)(\s)", re.M)
PHYSICAL = re.compile(r"^\s*[A-Za-z0-9_]+\s+\\?\S+\s*\(\s*\)\s*;\s*$", re.M)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # names in declaration order
        self.directions = {}            # port name: input, output or inout
        self.widths = {}                # name: (msb, lsb) for every bus
        self.instances = []             # (cell, instance name, {pin: [net bits]})
        self.assigns = []               # (target bit, source bit)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_expression(words, position, module):
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = parse_expression(words, position, module)
            bits.extend(part)
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", word):
        size = int(word.split("'")[0])
        return [f"const:{word}"] * size, position + 1
    name = plain(word)
    position += 1
    if position < len(words) and words[position] == "[":
        msb = int(words[position + 1])
        if words[position + 2] == ":":
            lsb = int(words[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return module.bits(name), position


def parse(path):
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(plain(words[position + 1]))
            modules[module.name] = module
            position = words.index(";", position) + 1
            continue
        if module is None:
            raise NetlistError(f"{path}: '{word}' outside a module")
        if word == "endmodule":
            module = None
            position += 1
            continue
        end = words.index(";", position)
        statement = words[position:end]
        position = end + 1
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (plain(item) for item in rest if item != ","):
                if width:
                    module.widths[name] = width
                if word in ("input", "output", "inout"):
                    module.ports.append(name)
                    module.directions[name] = word
            continue
        if word == "assign":
            equals = statement.index("=")
            targets, _ = parse_expression(statement[1:equals] + [";"], 0, module)
            sources, _ = parse_expression(statement[equals + 1:] + [";"], 0, module)
            if len(targets) != len(sources):
                raise NetlistError(f"{path}: assign of {len(sources)} bits to {len(targets)} in {module.name}")
            module.assigns.extend(zip(targets, sources))
            continue
        cell = plain(word)
        name = plain(statement[1])
        if statement[2] != "(":
            raise NetlistError(f"{path}: cannot read the statement '{' '.join(statement[:6])}' in {module.name}")
        connections = {}
        index = 3
        while statement[index] == ".":
            pin = plain(statement[index + 1])
            if statement[index + 2] != "(":
                raise NetlistError(f"{path}: cannot read pin {pin} of {name}")
            if statement[index + 3] == ")":
                bits, index = [], index + 4
            else:
                bits, index = parse_expression(statement, index + 3, module)
                index += 1
            connections[pin] = bits
            if statement[index] == ",":
                index += 1
        module.instances.append((cell, name, connections))
    return modules


def pin_bits(modules, cell, connections):
    result = {}
    definition = modules.get(cell)
    for pin, bits in connections.items():
        if len(bits) == 1 and (definition is None or pin not in definition.widths):
            result[pin] = bits[0]
            continue
        if definition is None:
            # A macro without a module here is taken as [n-1:0].
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        else:
            names = definition.bits(pin)
        if len(names) != len(bits):
            raise NetlistError(f"pin {pin} of {cell} has {len(names)} bits and {len(bits)} connected")
        result.update(zip(names, bits))
    return result


def rvt_copy(source, target, known_cells):
    # The kit has simulation models for RVT cells only, and the three flavours
    # of a cell have one function. Taps, fill and decaps have no pins and go.
    with open(source) as handle:
        text = handle.read()
    text = PHYSICAL.sub("", text)
    text = FLAVOUR.sub(lambda match: f"{match.group(1)}{match.group(2)}_ASAP7_75t_R{match.group(4)}", text)
    used = cells_in_text(text)
    missing = sorted(cell for cell in used if cell not in known_cells)
    with open(target, "w") as handle:
        handle.write(text)
    return missing


def cells_in_text(text):
    return set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M)) - {"module", "assign"}


def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", handle.read(), re.M))
    return names


if __name__ == "__main__":
    # rvt SOURCE TARGET MODEL...: writes the copy and fails on a cell without a model
    if len(sys.argv) < 4 or sys.argv[1] != "rvt":
        sys.exit("usage: netlist.py rvt SOURCE TARGET MODEL_FILE...")
    missing = rvt_copy(sys.argv[2], sys.argv[3], model_names(sys.argv[4:]))
    if missing:
        sys.exit(f"FAIL: cells without a simulation model in {sys.argv[2]}: {' '.join(missing[:10])}")
