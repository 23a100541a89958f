import collections
import gzip
import re
import struct

# LIBERTY FUNCTIONS
# Functions are the same in every Vt flavour, so one flavour is read and cells are
# keyed by their base name (NAND2x1 for NAND2x1_ASAP7_75t_L).


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(base_name(match.group(1)), {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    return expression()


# AND-INVERTER GRAPH
# Literals are 2 * node + complement, node 0 is constant false.


class Aig:
    def __init__(self):
        self.fanins = [None]
        self.inputs = []
        self.input_names = []
        self.table = {}

    def add_input(self, name):
        self.fanins.append(None)
        literal = 2 * (len(self.fanins) - 1)
        self.inputs.append(literal)
        self.input_names.append(name)
        return literal

    def land(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        if a > b:
            a, b = b, a
        key = (a, b)
        literal = self.table.get(key)
        if literal is None:
            self.fanins.append(key)
            literal = 2 * (len(self.fanins) - 1)
            self.table[key] = literal
        return literal

    def lor(self, a, b):
        return self.land(a ^ 1, b ^ 1) ^ 1

    def lxor(self, a, b):
        return self.lor(self.land(a, b ^ 1), self.land(a ^ 1, b))

    def mux(self, select, one, zero):
        return self.lor(self.land(select, one), self.land(select ^ 1, zero))

    def evaluate(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], pins) ^ 1
        left = self.evaluate(tree[1], pins)
        right = self.evaluate(tree[2], pins)
        if kind == "and":
            return self.land(left, right)
        if kind == "or":
            return self.lor(left, right)
        return self.lxor(left, right)

    def write(self, path, outputs, output_names=None):
        # binary AIGER of the cones of the outputs, inputs first
        inputs = len(self.inputs)
        order = []
        seen = set()
        for literal in outputs:
            stack = [literal >> 1]
            while stack:
                node = stack[-1]
                if node in seen or self.fanins[node] is None:
                    seen.add(node)
                    stack.pop()
                    continue
                a, b = self.fanins[node]
                pending = [n for n in (a >> 1, b >> 1) if n not in seen and self.fanins[n] is not None]
                if pending:
                    stack.extend(pending)
                else:
                    seen.add(node)
                    order.append(node)
                    stack.pop()
        index = {0: 0}
        for position, literal in enumerate(self.inputs):
            index[literal >> 1] = position + 1
        for position, node in enumerate(order):
            index[node] = inputs + 1 + position

        def relabel(literal):
            return 2 * index[literal >> 1] + (literal & 1)

        with open(path, "wb") as stream:
            stream.write(f"aig {inputs + len(order)} {inputs} 0 {len(outputs)} {len(order)}\n".encode())
            for literal in outputs:
                stream.write(f"{relabel(literal)}\n".encode())
            for node in order:
                a, b = self.fanins[node]
                lhs = 2 * index[node]
                rhs0, rhs1 = sorted((relabel(a), relabel(b)), reverse=True)
                for delta in (lhs - rhs0, rhs0 - rhs1):
                    while delta >= 0x80:
                        stream.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    stream.write(bytes([delta]))
            for position, name in enumerate(self.input_names):
                stream.write(f"i{position} {name}\n".encode())
            for position, name in enumerate(output_names or []):
                stream.write(f"o{position} {name}\n".encode())


def read_aiger(path):
    # returns (number of inputs, output literals, fanins by node)
    with open(path, "rb") as stream:
        data = stream.read()
    end = data.index(b"\n")
    header = data[:end].split()
    maximum, inputs, latches, count, ands = (int(field) for field in header[1:6])
    position = end + 1
    outputs = []
    for _ in range(count):
        end = data.index(b"\n", position)
        outputs.append(int(data[position:end]))
        position = end + 1
    fanins = {}
    for node in range(inputs + latches + 1, inputs + latches + ands + 1):
        deltas = []
        for _ in range(2):
            value = 0
            shift = 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        rhs0 = 2 * node - deltas[0]
        fanins[node] = (rhs0, rhs0 - deltas[1])
    return inputs, outputs, fanins


# STRUCTURAL VERILOG
# Enough of Verilog for the flow's flat netlists: port and wire declarations, one
# cell per statement with named connections, and plain assigns.


def read_verilog(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.=]")
    tokens = token_pattern.findall(text)
    ports = {}
    cells = []
    assigns = []
    position = 0

    def name_at(index):
        token = tokens[index]
        return token[1:] if token.startswith("\\") else token

    def read_net(index):
        # a net reference: name, name[bit] or constant; returns (net, next index)
        token = tokens[index]
        if re.match(r"\d+'", token):
            return ("1'b1" if token.endswith("1") else "1'b0"), index + 1
        name = name_at(index)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            name = f"{name}[{tokens[index + 1]}]"
            index += 3 if tokens[index + 2] == "]" else 5
        return name, index

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            kind = token
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_at(position)
                    if kind != "wire":
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports[f"{name}[{bit}]"] = kind
                        else:
                            ports[name] = kind
                position += 1
            position += 1
        elif token == "assign":
            left, position = read_net(position + 1)
            right, position = read_net(position + 1)
            assigns.append((left, right))
            position += 1
        elif token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            master = token
            instance = name_at(position + 1)
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    if tokens[position + 3] == "{":
                        nets = []
                        position += 4
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            net, position = read_net(position)
                            nets.append(net)
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                        position += 2
                        continue
                    net, position = read_net(position + 3)
                    pins[pin] = net
                    position += 1
                else:
                    position += 1
            position += 2
            cells.append((master, instance, pins))
    return ports, cells, assigns


# PLACES IN THE DATABASE
def read_def(path):
    places = {}
    spares = collections.defaultdict(list)
    ports = {}
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                    if name.startswith("spare_"):
                        spares[base_name(match.group(2))].append(name)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = match.group(1).replace("\\", "")
                match = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line)
                if match:
                    ports[pin] = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
    return places, spares, ports
