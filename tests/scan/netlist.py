import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
MACRO_OUTPUT = re.compile(r"^dout\d+$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def buffer_polarity(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        if function in (source, "(" + source + ")"):
            return 0
        if function in ("!" + source, "(!" + source + ")"):
            return 1
        return None


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
                if match and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell.sequential = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                    cell.clock_gate = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        (cell.outputs if match.group(1) == "output" else cell.inputs).append(pin)
                    match = re.match(r'clock\s*:\s*"?true"?', text)
                    if match:
                        cell.clock_pins.append(pin)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell.functions[pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if cell is not None and pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


class Netlist:
    def __init__(self, path, liberty_path):
        self.cells = read_liberty(liberty_path)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        self.port_loads = {}
        self.unknown_cells = set()
        with open(path) as source:
            self._parse(TOKEN.findall(source.read()))
        self._connect()

    # NAMES
    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def _join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first

    # PARSER
    def _parse(self, tokens):
        ranges = {}
        position = 0

        def bits(expression):
            result = []
            index = 0
            while index < len(expression):
                token = expression[index]
                if token in "{},":
                    index += 1
                    continue
                name = token[1:] if token.startswith("\\") else token
                if index + 1 < len(expression) and expression[index + 1] == "[":
                    close = expression.index("]", index)
                    selector = "".join(expression[index + 2:close])
                    index = close + 1
                    if ":" in selector:
                        high, low = (int(value) for value in selector.split(":"))
                        step = -1 if high >= low else 1
                        result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        result.append(f"{name}[{selector}]")
                    continue
                if "'" in name:
                    width, value = name.split("'")
                    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                    digits = value[1:].replace("_", "")
                    number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
                    result += [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
                elif name in ranges:
                    high, low = ranges[name]
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    result.append(name)
                index += 1
            return result

        while position < len(tokens):
            token = tokens[position]
            end = tokens.index(";", position) if token != "endmodule" else position
            statement = tokens[position:end]
            position = end + 1
            if token in ("module", "endmodule", "wire", "supply0", "supply1"):
                if token == "wire" and statement[1] == "[":
                    ranges[statement[5].lstrip("\\")] = (int(statement[2]), int(statement[4]))
                continue
            if token in ("input", "output", "inout"):
                if statement[1] == "[":
                    high, low = int(statement[2]), int(statement[4])
                    name = statement[6]
                    ranges[name] = (high, low)
                    step = -1 if high >= low else 1
                    names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    names = [statement[1].lstrip("\\")]
                (self.outputs if token == "output" else self.inputs).extend(names)
                continue
            if token == "assign":
                equal = statement.index("=")
                left = bits(statement[1:equal])
                right = bits(statement[equal + 1:])
                for target, value in zip(left, right):
                    self._join(value, target)
                continue
            master = token
            name = statement[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    close = index + 2
                    while True:
                        if statement[close] == "(":
                            depth += 1
                        elif statement[close] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        close += 1
                    pins[pin] = bits(statement[index + 3:close])
                    index = close + 1
                else:
                    index += 1
            self.instances[name] = (master, pins)

    def _connect(self):
        for port in self.inputs:
            self.drivers[self.find(port)] = ("port", port)
        for port in self.outputs:
            self.port_loads.setdefault(self.find(port), []).append(port)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, nets in pins.items():
                if cell is not None:
                    output = pin in cell.outputs
                elif master.startswith("sky130_sram_"):
                    output = bool(MACRO_OUTPUT.match(pin))
                else:
                    if nets:
                        self.unknown_cells.add(master)
                    output = False
                for bit, net in enumerate(nets):
                    net = self.find(net)
                    if output:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))

    # QUERIES
    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return self.find(nets[0]) if nets else None

    def cell(self, instance):
        return self.cells.get(self.instances[instance][0])


def default_liberty():
    return os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
