# ------------------------------------------------------------------------------
# netlist.py : structural Verilog, DEF and LEF readers
# ------------------------------------------------------------------------------

import gzip
import re
import sys


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def result(name, value, limit, passed, digits=2):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {name} {value:.{digits}f} {limit} {verdict}")
    return passed


def run(main):
    try:
        sys.exit(0 if main() else 1)
    except CheckError as error:
        print(f"Error: {error}")
        sys.exit(2)


# ------------------------------------------------------------------------------
# Kit cell classes
# ------------------------------------------------------------------------------
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB[0-9]|CKINVDC)")


def threshold(cell):
    match = KIT_CELL.search(cell)
    return match.group(1) if match else None


# ------------------------------------------------------------------------------
# Verilog tokens
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.#=])
""", re.VERBOSE | re.DOTALL)


def tokens(path):
    with open_text(path) as handle:
        text = handle.read()
    line = 1
    at = 0
    found = []
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            fail(f"{path}:{line}: cannot read '{text[at:at + 20].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            found.append(("name", value[1:], line))
        elif kind == "number":
            found.append(("number", re.sub(r"\s", "", value), line))
        elif kind not in ("space", "comment", "attribute"):
            found.append((kind, value, line))
        line += value.count("\n")
        at = match.end()
    return found


# ------------------------------------------------------------------------------
# Verilog modules
# ------------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # port name -> input, output, inout
        self.ranges = {}           # net name -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bits]} or [[bits], ...])
        self.assigns = []          # (left bits, right bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text, path, line):
    match = re.fullmatch(r"([0-9]*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        fail(f"{path}:{line}: unsized constant {text}")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            fail(f"{path}:{line}: unknown digits in {text}")
        bits = list(digits.lower().replace("?", "z"))
    else:
        bits = list(format(int(digits, base), "b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return [f"1'b{bit}" for bit in bits[-width:]]


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.at = 0

    def peek(self, offset=0):
        if self.at + offset < len(self.items):
            return self.items[self.at + offset]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            fail(f"{self.path}: file ends early")
        if value is not None and item[1] != value:
            fail(f"{self.path}:{item[2]}: expected '{value}', found '{item[1]}'")
        self.at += 1
        return item

    def name(self):
        item = self.take()
        if item[0] != "name":
            fail(f"{self.path}:{item[2]}: expected a name, found '{item[1]}'")
        return item[1]

    def integer(self):
        item = self.take()
        if item[0] != "number" or not item[1].isdigit():
            fail(f"{self.path}:{item[2]}: expected an index, found '{item[1]}'")
        return int(item[1])

    def skip_group(self, open_symbol, close_symbol):
        depth = 0
        while True:
            item = self.take()
            if item[1] == open_symbol:
                depth += 1
            elif item[1] == close_symbol:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            item = self.take()
            if item[1] != "module":
                fail(f"{self.path}:{item[2]}: expected 'module', found '{item[1]}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take()[1], header=True)
                    continue
                module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            item = self.peek()
            keyword = item[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout"):
                self.take()
                self.declaration(module, keyword)
            elif keyword in ("wire", "tri", "supply0", "supply1", "wand", "wor"):
                self.take()
                self.declaration(module, None)
            elif keyword == "assign":
                self.take()
                self.assign(module)
            elif item[0] == "name":
                self.instance(module)
            else:
                fail(f"{self.path}:{item[2]}: cannot read a statement at '{keyword}'")

    def declaration(self, module, direction, header=False):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if direction:
                module.directions[name] = direction
                if header:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                fail(f"{self.path}:{self.peek()[2]}: a net declaration with a value")
            if self.peek()[1] != ",":
                break
            if header and self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")
        if header:
            if self.peek()[1] == ",":
                self.take(",")
        else:
            self.take(";")

    def expression(self, module):
        item = self.peek()
        if item[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if item[0] == "number":
            self.take()
            return constant_bits(item[1], self.path, item[2])
        name = self.name()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                fail(f"{self.path}:{self.peek()[2]}: assign of {len(right)} bits to {len(left)}")
            module.assigns.append((left, right))
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.name()
        if self.peek()[1] == "[":
            fail(f"{self.path}:{self.peek()[2]}: instance array {name}")
        self.take("(")
        named = {}
        ordered = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.name()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                named[pin] = bits
            else:
                ordered.append(self.expression(module))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if named and ordered:
            fail(f"{self.path}: {name} mixes named and ordered connections")
        module.instances.append((cell, name, named if named or not ordered else ordered))


def read_verilog(paths):
    modules = {}
    for path in paths:
        for name, module in Parser(path).modules().items():
            if name in modules:
                fail(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


# ------------------------------------------------------------------------------
# DEF components
# ------------------------------------------------------------------------------
def read_def(path):
    """The design's name and its components as (name, master) pairs."""
    design = None
    expected = None
    components = []
    inside = False
    statement = ""
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"DESIGN\s+(\S+)\s*;", text)
                if match:
                    design = match.group(1)
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                fail(f"{path}:{number}: cannot read component '{statement.strip()[:60]}'")
            components.append((match.group(1).replace("\\", ""), match.group(2)))
            statement = ""
    if design is None:
        fail(f"{path}: no DESIGN line")
    if expected is None:
        fail(f"{path}: no COMPONENTS section")
    if statement.strip() or inside:
        fail(f"{path}: COMPONENTS section is not closed")
    if len(components) != expected:
        fail(f"{path}: {len(components)} components read, {expected} declared")
    return design, components


# ------------------------------------------------------------------------------
# LEF pins and sizes
# ------------------------------------------------------------------------------
def read_lef(paths):
    """{macro: {"size": (w, h), "class": text, "pins": {pin: direction}}}"""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        fail("no macro in " + " ".join(paths))
    return macros


# ------------------------------------------------------------------------------
# Designs from netlists and DEF
# ------------------------------------------------------------------------------
def read_designs(paths):
    """{design: [cell of each instance]} and the name of the first file's top."""
    cells = {}
    modules = {}
    tops = []
    for path in paths:
        if re.search(r"\.def(\.gz)?$", path):
            design, components = read_def(path)
            if design in cells:
                fail(f"{path}: design {design} is read twice")
            cells[design] = [master for _, master in components]
            tops.append(design)
        else:
            found = read_verilog([path])
            for name, module in found.items():
                if name in cells:
                    fail(f"{path}: module {name} is read twice")
                cells[name] = [instance[0] for instance in module.instances]
            modules.update(found)
            tops.append(verilog_top(found, path))
    return cells, tops[0], modules


def module_names(path):
    with open_text(path) as handle:
        return set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", handle.read(), re.MULTILINE))


def verilog_top(modules, path, names=None):
    """The one module of the file at path that no module instantiates."""
    used = {instance[0] for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used and (names is None or name in names)]
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules ({' '.join(tops[:5])})")
    return tops[0]


def count_cells(cells, top, macro_patterns):
    """{cell: count} over the whole hierarchy below top."""
    memo = {}

    def walk(design, trail):
        if design in memo:
            return memo[design]
        if design in trail:
            fail(f"{design} instantiates itself")
        counts = {}
        for cell in cells[design]:
            if cell in cells:
                for leaf, number in walk(cell, trail + [design]).items():
                    counts[leaf] = counts.get(leaf, 0) + number
            elif KIT_CELL.search(cell) or any(re.fullmatch(p, cell) for p in macro_patterns):
                counts[cell] = counts.get(cell, 0) + 1
            else:
                fail(f"{design}: {cell} is neither a kit cell, a macro nor a design read (give its netlist or DEF)")
        memo[design] = counts
        return counts

    return walk(top, [])


# ------------------------------------------------------------------------------
# Flat connectivity
# ------------------------------------------------------------------------------
class Flat:
    """Leaf instances of a hierarchy with nets joined across module ports."""

    def __init__(self, modules, top):
        self.parent = {}
        self.leaves = []           # (path, cell, {pin: [net keys]})
        self.inputs = set()
        self.modules = modules
        module = modules[top]
        for port in module.ports:
            if module.directions.get(port) == "input":
                self.inputs.update(module.bits(port))
        self.walk(module, "", {}, [top])
        self.inputs = {self.find(key) for key in self.inputs}

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def walk(self, module, prefix, portmap, trail):
        def key(bit):
            if bit.startswith("1'b"):
                return bit
            return portmap.get(bit, prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.union(key(first), key(second))
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell not in self.modules:
                if not isinstance(connections, dict):
                    fail(f"{path}: cell {cell} connected by order")
                self.leaves.append((path, cell, {pin: [key(bit) for bit in bits]
                                                 for pin, bits in connections.items()}))
                continue
            if cell in trail:
                fail(f"{cell} instantiates itself")
            sub = self.modules[cell]
            if isinstance(connections, dict):
                pairs = connections.items()
            else:
                if len(connections) > len(sub.ports):
                    fail(f"{path}: more connections than ports of {cell}")
                pairs = zip(sub.ports, connections)
            submap = {}
            for pin, bits in pairs:
                if pin not in sub.directions:
                    fail(f"{path}: {cell} has no port {pin}")
                formal = sub.bits(pin)
                if bits and len(bits) != len(formal):
                    fail(f"{path}: {len(bits)} bits on port {pin} of {len(formal)}")
                for inner, outer in zip(formal, bits):
                    submap[inner] = key(outer)
            self.walk(sub, path + "/", submap, trail + [cell])
