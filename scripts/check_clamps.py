#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# VERILOG READING
def tokenize(text, strict=True):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if strict and skipped.strip():
            raise NetlistError("cannot read '%s'" % skipped.strip()[:40])
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    width_text, rest = literal.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    if base == 10:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in range(width - 1, -1, -1)]
        return bits
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            bits.extend(format(int(digit, base), "0%db" % per_digit))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError("expected '%s' near '%s'" % (expected, value))
        self.index += 1
        return value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def range_spec(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self):
        value = self.peek()
        if value == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind = self.tokens[self.index][0]
        self.take()
        if kind == "number":
            return ("const", constant_bits(value))
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return ("select", value, msb, lsb)
        return ("net", value)

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.take()
                    if value != ",":
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                if self.peek() in ("wire", "reg"):
                    self.take()
                width = self.range_spec()
                while True:
                    name = self.take()
                    if width is not None:
                        module.ranges[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif keyword in ("parameter", "localparam", "defparam", "specify"):
                self.skip_statement()
            else:
                cell = self.take()
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        value = self.take()
                        depth += {"(": 1, ")": -1}.get(value, 0)
                name = self.take()
                self.take("(")
                connections = {}
                position = 0
                while self.peek() != ")":
                    if self.peek() == ".":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        expression = None
                        if self.peek() != ")":
                            expression = self.expression()
                        self.take(")")
                    else:
                        pin = position
                        expression = self.expression()
                    connections[pin] = expression
                    position += 1
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))


def expand(module, expression):
    # Bits are listed most significant first; a net bit is named like 'bus[3]'.
    kind = expression[0]
    if kind == "const":
        return [("const", bit) for bit in expression[1]]
    if kind == "net":
        name = expression[1]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [("net", "%s[%d]" % (name, index)) for index in range(msb, lsb + step, step)]
        return [("net", name)]
    if kind == "select":
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [("net", "%s[%d]" % (name, index)) for index in range(msb, lsb + step, step)]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expand(module, part))
        return bits
    if kind == "repeat":
        return expand(module, expression[2]) * expression[1]
    raise NetlistError("unknown expression %r" % (expression,))


# PIN DIRECTIONS
def read_lef_directions(path, directions):
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions.setdefault(cell, {})
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None


def read_verilog_directions(path, directions):
    with open(path) as handle:
        tokens = tokenize(handle.read(), strict=False)
    text_modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index][1] == "module":
            name = tokens[index + 1][1]
            pins = {}
            index += 2
            while index < len(tokens) and tokens[index][1] not in (";", "endmodule"):
                value = tokens[index][1]
                if value == "#":
                    depth = 0
                    index += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[index][1], 0)
                        index += 1
                        if depth == 0:
                            break
                    continue
                if value in ("input", "output", "inout"):
                    direction = value
                    index += 1
                    msb = lsb = None
                    while tokens[index][1] in ("wire", "reg", "signed"):
                        index += 1
                    if tokens[index][1] == "[":
                        msb = int(tokens[index + 1][1])
                        lsb = int(tokens[index + 3][1])
                        index += 5
                    while True:
                        port = tokens[index][1]
                        if msb is None:
                            pins[port] = direction
                        else:
                            step = -1 if msb >= lsb else 1
                            for bit in range(msb, lsb + step, step):
                                pins["%s[%d]" % (port, bit)] = direction
                        index += 1
                        if tokens[index][1] != "," or tokens[index + 1][1] in ("input", "output", "inout"):
                            break
                        index += 1
                    continue
                index += 1
            text_modules[name] = pins
        index += 1
    for name, pins in text_modules.items():
        directions.setdefault(name, {}).update(pins)


def read_liberty_directions(path, directions):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_*.lef")))


# CONNECTIVITY
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.parent[second_root] = first_root


def pin_bits(cell, pin, width, directions):
    if width == 1 and pin in directions.get(cell, {}):
        return [pin]
    names = ["%s[%d]" % (pin, index) for index in range(width - 1, -1, -1)]
    known = directions.get(cell, {})
    if all(name in known for name in names):
        return names
    if width == 1:
        return [pin]
    raise NetlistError("pin %s of %s has %d bits in the netlist and no matching declaration"
                       % (pin, cell, width))


def build(module, directions):
    nets = Nets()
    for left, right in module.assigns:
        left_bits = expand(module, left)
        right_bits = expand(module, right)
        if len(right_bits) < len(left_bits):
            right_bits = [("const", "0")] * (len(left_bits) - len(right_bits)) + right_bits
        for left_bit, right_bit in zip(left_bits, right_bits[len(right_bits) - len(left_bits):]):
            if left_bit[0] == "net" and right_bit[0] == "net":
                nets.join(right_bit[1], left_bit[1])

    drivers = {}
    loads = {}
    seen = set(nets.parent)
    for name in module.ranges:
        seen.update(bit for _, bit in expand(module, ("net", name)))

    for port, direction in module.direction.items():
        for kind, bit in expand(module, ("net", port)):
            root = nets.find(bit)
            endpoint = ("port", port, bit)
            if direction == "input":
                drivers.setdefault(root, []).append(endpoint)
            else:
                loads.setdefault(root, []).append(endpoint)

    instance_pins = {}
    for cell, name, connections in module.instances:
        if cell not in directions:
            raise NetlistError("no pin directions for cell %s (instance %s)" % (cell, name))
        pins = {}
        for pin, expression in connections.items():
            if expression is None:
                continue
            if not isinstance(pin, str):
                raise NetlistError("instance %s connects pins by position" % name)
            bits = expand(module, expression)
            for pin_bit, (kind, net) in zip(pin_bits(cell, pin, len(bits), directions), bits):
                direction = directions[cell].get(pin_bit)
                if direction is None:
                    raise NetlistError("cell %s has no pin %s (instance %s)" % (cell, pin_bit, name))
                root = nets.find(net) if kind == "net" else None
                if root is not None:
                    seen.add(net)
                pins[pin_bit] = (direction, root)
                if root is None:
                    continue
                endpoint = ("cell", name, pin_bit)
                if direction == "output":
                    drivers.setdefault(root, []).append(endpoint)
                else:
                    loads.setdefault(root, []).append(endpoint)
        instance_pins[name] = (cell, pins)
    return nets, drivers, loads, seen, instance_pins


# ISOLATION NET
BUFFER = re.compile(r"^(BUF|HB)\w*")
INVERTER = re.compile(r"^INV\w*")


def traces_to(root, target, drivers, instance_pins, inversions=0, depth=0):
    if root == target:
        return inversions % 2 == 0
    if depth > 64:
        return False
    sources = drivers.get(root, [])
    if len(sources) != 1 or sources[0][0] != "cell":
        return False
    cell, pins = instance_pins[sources[0][1]]
    inputs = [net for direction, net in pins.values() if direction == "input"]
    if len(inputs) != 1 or inputs[0] is None:
        return False
    if BUFFER.match(cell):
        return traces_to(inputs[0], target, drivers, instance_pins, inversions, depth + 1)
    if INVERTER.match(cell):
        return traces_to(inputs[0], target, drivers, instance_pins, inversions + 1, depth + 1)
    return False


def main():
    parser = argparse.ArgumentParser(
        description="Check that every output of the switched instances is clamped before it "
                    "reaches always-on logic.")
    parser.add_argument("netlist", help="gate-level Verilog of the top")
    parser.add_argument("--top", default="rrm_top")
    parser.add_argument("--blackbox", default="rrm_merger", help="module of the switched instances")
    parser.add_argument("--blackbox-verilog", default=os.path.join(REPO, "rtl", "rrm_merger.v"),
                        help="Verilog whose module header gives the instance pin directions")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF with pin directions (default: the kit's standard cell LEFs)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty with pin directions, read after the LEFs")
    parser.add_argument("--iso-net", default="clamp_iso_n", help="isolation enable net, active low")
    parser.add_argument("--clamp-cell", default=r"AND2x\d+_ASAP7_75t_[RLS]+",
                        help="regular expression for the clamp cell")
    parser.add_argument("--instances", type=int, default=8, help="switched instances expected")
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args()

    try:
        directions = {}
        lefs = options.lef if options.lef is not None else default_lefs()
        if not lefs:
            raise NetlistError("no LEF found for the kit cells")
        for path in lefs:
            read_lef_directions(path, directions)
        for path in options.liberty:
            read_liberty_directions(path, directions)
        read_verilog_directions(options.blackbox_verilog, directions)
        if not directions.get(options.blackbox):
            raise NetlistError("no pins of %s in %s" % (options.blackbox, options.blackbox_verilog))

        with open(options.netlist) as handle:
            modules = Parser(tokenize(handle.read())).modules()
        if options.top not in modules:
            raise NetlistError("module %s not in %s" % (options.top, options.netlist))
        top = modules[options.top]
        for cell, name, _ in top.instances:
            if cell in modules and cell != options.blackbox:
                raise NetlistError("netlist is not flat: %s is a %s" % (name, cell))
        nets, drivers, loads, seen, instance_pins = build(top, directions)
    except (NetlistError, OSError, ValueError) as error:
        print("ERROR: %s" % error)
        return 2

    if options.iso_net not in seen:
        print("ERROR: isolation net %s not in the netlist" % options.iso_net)
        return 2
    iso_root = nets.find(options.iso_net)
    clamp_cell = re.compile("^(%s)$" % options.clamp_cell)

    switched = [name for cell, name, _ in top.instances if cell == options.blackbox]
    switched_set = set(switched)
    failures = []
    checked = 0
    clamped = 0
    open_pins = 0
    for name in switched:
        cell, pins = instance_pins[name]
        for pin, (direction, root) in sorted(pins.items()):
            if direction != "output":
                continue
            checked += 1
            if root is None:
                open_pins += 1
                continue
            if root == iso_root:
                failures.append("%s/%s drives the isolation net" % (name, pin))
                continue
            others = [driver for driver in drivers.get(root, []) if driver != ("cell", name, pin)]
            if others:
                failures.append("%s/%s shares its net with %s" % (name, pin, others[0][1]))
            sinks = loads.get(root, [])
            if not sinks:
                open_pins += 1
                continue
            pin_ok = True
            for kind, sink, sink_pin in sinks:
                if kind == "port":
                    failures.append("%s/%s reaches output port %s with no clamp" % (name, pin, sink_pin))
                    pin_ok = False
                    continue
                sink_cell, sink_pins = instance_pins[sink]
                if sink in switched_set:
                    continue
                if not clamp_cell.match(sink_cell):
                    failures.append("%s/%s reaches %s (%s) pin %s with no clamp"
                                    % (name, pin, sink, sink_cell, sink_pin))
                    pin_ok = False
                    continue
                other = [net for other_pin, (other_direction, net) in sink_pins.items()
                         if other_direction == "input" and other_pin != sink_pin]
                if len(other) != 1 or other[0] is None or \
                        not traces_to(other[0], iso_root, drivers, instance_pins):
                    failures.append("%s/%s reaches %s (%s) whose other input is not the isolation net"
                                    % (name, pin, sink, sink_cell))
                    pin_ok = False
            if pin_ok:
                clamped += 1
                if options.verbose:
                    print("clamped %s/%s" % (name, pin))

    print("instances %d, output pins %d, clamped %d, unconnected %d, failures %d"
          % (len(switched), checked, clamped, open_pins, len(failures)))
    for failure in failures:
        print("FAIL %s" % failure)
    if len(switched) != options.instances:
        print("FAIL expected %d instances of %s, found %d"
              % (options.instances, options.blackbox, len(switched)))
        return 1
    if checked == 0:
        print("FAIL no output pins found on the instances")
        return 1
    if failures:
        return 1
    print("PASS every instance output is clamped before always-on logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
