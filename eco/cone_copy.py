#!/usr/bin/env python3
# Functional ECO by cone copy: netlist diff by register and the edit plan for the routed database

import argparse
import math
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

MAX_FANOUT = 8
SEARCH_UM = 150.0
DBU = 1000
DIODE = "sg13g2_antennanp"
TIE = {"0": ("sg13g2_tielo", "L_LO"), "1": ("sg13g2_tiehi", "L_HI")}
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def fail(message):
    sys.exit(f"cone copy: {message}")


# Liberty: pin directions, and the function of every combinational output
class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)
        self.compiled = {}

    def read(self, path):
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"pins": {}, "functions": {}, "sequential": False}
                self.cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) or "clock_gating_integrated_cell" in text:
                    cell["sequential"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["functions"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def kind(self, master):
        if master.startswith("RM_"):
            return "cut"
        cell = self.cells.get(master)
        if cell is None:
            fail(f"no Liberty view of {master}")
        if cell["sequential"]:
            return "cut"
        if not cell["functions"]:
            return "physical"
        return "gate"

    def inputs(self, master):
        return sorted(pin for pin, direction in self.cells[master]["pins"].items() if direction == "input")

    def outputs(self, master):
        return sorted(pin for pin, direction in self.cells[master]["pins"].items() if direction == "output")

    # A function as a Python expression over bit-parallel integers
    def evaluator(self, master, output):
        key = (master, output)
        if key not in self.compiled:
            text = self.cells[master]["functions"][output]
            inputs = self.inputs(master)
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            code = f"lambda MASK, {', '.join(inputs) if inputs else '_'}: ({expression}) & MASK"
            self.compiled[key] = (inputs, eval(code))
        return self.compiled[key]

    def truth_table(self, master, output):
        inputs, function = self.evaluator(master, output)
        rows = []
        for value in range(1 << len(inputs)):
            bits = [(value >> (len(inputs) - 1 - i)) & 1 for i in range(len(inputs))]
            if function(1, *bits) if inputs else function(1, 0):
                rows.append("".join(str(bit) for bit in bits))
        return inputs, rows

    def is_buffer(self, master):
        cell = self.cells.get(master)
        if not cell or cell["sequential"] or len(cell["functions"]) != 1:
            return False
        return list(cell["functions"].values())[0] == "A" and self.inputs(master) == ["A"]

    def constant(self, master):
        cell = self.cells.get(master)
        if not cell or len(cell["functions"]) != 1 or self.inputs(master):
            return None
        return list(cell["functions"].values())[0]


# Yosys netlist, flat, one module
class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}

    @staticmethod
    def read(path):
        netlist = Netlist()
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
        tokens = token_pattern.findall(text)
        widths = {}
        assigns = []
        position = 0

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                end = tokens.index(";", position) if token == "module" else position
                position = end + 1
                continue
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if statement[0] in ("input", "output", "inout", "wire"):
                bits = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    bits = (msb, lsb)
                    rest = rest[5:]
                for item in rest:
                    if item == ",":
                        continue
                    name = name_of(item)
                    if bits:
                        widths[name] = bits
                    if statement[0] != "wire":
                        if bits:
                            step = -1 if bits[0] >= bits[1] else 1
                            for bit in range(bits[0], bits[1] + step, step):
                                netlist.ports[f"{name}[{bit}]"] = statement[0]
                        else:
                            netlist.ports[name] = statement[0]
            elif statement[0] == "assign":
                split = statement.index("=")
                left = netlist.expand(statement[1:split], widths)
                right = netlist.expand(statement[split + 1:], widths)
                assigns.extend(zip(left, right))
            else:
                master, name = statement[0], name_of(statement[1])
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        scan = start
                        while True:
                            if statement[scan] in "({":
                                depth += 1
                            elif statement[scan] in ")}":
                                if depth == 0:
                                    break
                                depth -= 1
                            scan += 1
                        nets = netlist.expand(statement[start:scan], widths)
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for offset, net in enumerate(nets):
                                pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                        index = scan + 1
                    else:
                        index += 1
                netlist.cells[name] = (master, pins)
        for count, (left, right) in enumerate(assigns):
            netlist.cells[f"$assign{count}"] = ("$assign", {"A": right, "X": left})
        return netlist

    @staticmethod
    def expand(tokens, widths):
        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            match = re.match(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)", token)
            if match:
                size = int(match.group(1))
                digits = match.group(3).replace("_", "")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2)]
                value = 0 if re.search("[xXzZ]", digits) else int(digits, base)
                nets.extend(f"${(value >> bit) & 1}" for bit in range(size - 1, -1, -1))
                index += 1
                continue
            name = name_of(token)
            if index + 3 < len(tokens) + 1 and index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if msb >= lsb else 1
                    nets.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                    index += 6
                else:
                    nets.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            if name in widths:
                msb, lsb = widths[name]
                step = -1 if msb >= lsb else 1
                nets.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                nets.append(name)
            index += 1
        return nets


# Database connectivity as dumped by the layout script
class Database:
    def __init__(self, path):
        self.insts = {}
        self.nets = defaultdict(set)
        self.bterms = {}
        self.io = {}
        current = None
        for line in open(path):
            fields = line.split()
            if fields[0] == "I":
                current = fields[1]
                self.insts[current] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                       "status": fields[5], "pins": {}}
            elif fields[0] == "P":
                pin, net, io = fields[1], fields[2], fields[3]
                self.insts[current]["pins"][pin] = net
                self.nets[net].add((current, pin))
                self.io[(self.insts[current]["master"], pin)] = io
            elif fields[0] == "B":
                self.bterms[fields[1]] = (fields[2], fields[3])
        self.bterm_nets = {net for net, io in self.bterms.values()}


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_key(name):
    match = re.match(r"^(.*)\$_[A-Z0-9]+_$", name)
    return match.group(1) if match else name


# Combinational view of a netlist: cut cells, leaves and endpoints by key
class Logic:
    def __init__(self, netlist, library, is_db=False, inserted_pins=()):
        self.library = library
        self.driver = {}
        self.gates = {}
        self.cut = {}
        self.endpoints = {}
        self.leaf_of_net = {}
        self.readers = defaultdict(list)
        self.key_of = {}
        for name, (master, pins) in netlist.cells.items():
            if master == "$assign":
                self.gates[name] = ("$buffer", {"A": pins["A"]}, {"X": pins["X"]})
                continue
            kind = library.kind(master)
            if kind == "physical":
                continue
            inputs = {pin: net for pin, net in pins.items() if self.direction(master, pin) == "input"}
            outputs = {pin: net for pin, net in pins.items() if self.direction(master, pin) == "output"}
            if kind == "gate":
                self.gates[name] = (master, inputs, outputs)
            else:
                plain = plain_name(name) if is_db else name
                key = register_key(plain)
                self.key_of[name] = key
                self.cut[key] = (name, master, inputs, outputs)
        for name, (master, inputs, outputs) in self.gates.items():
            for pin, net in outputs.items():
                self.driver[net] = ("gate", name, pin)
            for pin, net in inputs.items():
                self.readers[net].append((name, pin))
        for key, (name, master, inputs, outputs) in self.cut.items():
            for pin, net in outputs.items():
                self.driver[net] = ("leaf", f"{key}/{pin}")
            for pin, net in inputs.items():
                if pin in inserted_pins and master.startswith("sg13g2_sdf"):
                    continue
                self.endpoints[f"{key}/{pin}"] = net
        self.netlist = netlist

    def direction(self, master, pin):
        if master.startswith("RM_"):
            return self.macro_direction(pin)
        base = re.sub(r"\[\d+\]$", "", pin)
        return self.library.cells[master]["pins"].get(base, "input")

    @staticmethod
    def macro_direction(pin):
        return "output" if re.match(r"[AB]_DOUT", pin) else "input"

    def add_ports(self, ports):
        for port, (net, direction) in ports.items():
            if direction in ("input", "INPUT"):
                self.driver[net] = ("leaf", f"port:{port}")
            else:
                self.endpoints[f"port:{port}"] = net

    # net to its canonical source: buffers are looked through
    def source(self, net):
        while True:
            if net in ("$0", "$1"):
                return ("const", net[1])
            driver = self.driver.get(net)
            if driver is None:
                return ("const", "0")
            if driver[0] == "leaf":
                return driver
            master, inputs, outputs = self.gates[driver[1]]
            constant = self.library.constant(master) if master != "$buffer" else None
            if constant is not None:
                return ("const", constant)
            if master == "$buffer" or self.library.is_buffer(master):
                net = inputs["A"]
                continue
            return ("net", net)

    # the gates behind a net, up to leaves and constants
    def cone(self, net):
        gates = []
        seen = set()
        stack = [net]
        while stack:
            source = self.source(stack.pop())
            if source[0] != "net" or source[1] in seen:
                continue
            seen.add(source[1])
            name = self.driver[source[1]][1]
            gates.append(name)
            stack.extend(self.gates[name][1].values())
        return gates


def synth_logic(path, library):
    netlist = Netlist.read(path)
    logic = Logic(netlist, library)
    logic.add_ports({port: (port, direction) for port, direction in netlist.ports.items()})
    return logic


def db_logic(database, library, inserted_pins):
    netlist = Netlist()
    for name, inst in database.insts.items():
        if inst["master"] == DIODE:
            continue
        netlist.cells[name] = (inst["master"], dict(inst["pins"]))
    logic = Logic(netlist, library, is_db=True, inserted_pins=inserted_pins)
    logic.add_ports({name: (net, io) for name, (net, io) in database.bterms.items()})
    return logic


# random simulation, used to pair registers that synthesis left without a name
def simulate(logic, nets, leaf_values, width):
    mask = (1 << width) - 1
    values = {}
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            source = logic.source(current)
            if source[0] == "const":
                values[current] = mask if source[1] == "1" else 0
                stack.pop()
                continue
            if source[0] == "leaf":
                values[current] = leaf_values.setdefault(source[1], random.getrandbits(width))
                stack.pop()
                continue
            gate_net = source[1]
            if gate_net in values:
                values[current] = values[gate_net]
                stack.pop()
                continue
            kind, name, pin = logic.driver[gate_net]
            master, inputs, outputs = logic.gates[name]
            missing = [input_net for input_net in inputs.values() if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            pins, function = logic.library.evaluator(master, pin)
            values[gate_net] = function(mask, *[values[inputs[input_pin]] for input_pin in pins]) if pins else function(mask, 0)
            values[current] = values[gate_net]
            stack.pop()
    return values


def pair_unnamed(old, new, library):
    unnamed = re.compile(r"^_\d+_$")
    old_keys = [key for key in old.cut if unnamed.match(key)]
    new_keys = [key for key in new.cut if unnamed.match(key)]
    if not old_keys and not new_keys:
        return {}, {}
    random.seed(1)
    leaves = {}
    signatures = []
    for logic, keys in ((old, old_keys), (new, new_keys)):
        table = {}
        labels = {key: sorted(label for label in logic.endpoints if label.rpartition("/")[0] == key) for key in keys}
        nets = [logic.endpoints[label] for key in keys for label in labels[key]]
        values = simulate(logic, nets, leaves, 256)
        for key in keys:
            table[key] = tuple((label.rpartition("/")[2], values[logic.endpoints[label]]) for label in labels[key])
        signatures.append(table)
    old_names, new_names = {}, {}
    by_signature = defaultdict(list)
    for key, signature in signatures[0].items():
        by_signature[signature].append(key)
    count = 0
    for key, signature in sorted(signatures[1].items()):
        if by_signature.get(signature):
            old_key = by_signature[signature].pop(0)
            old_names[old_key] = f"unnamed:{count}"
            new_names[key] = f"unnamed:{count}"
            count += 1
    return old_names, new_names


def rename_keys(logic, names):
    if not names:
        return
    cut = {}
    for key, entry in logic.cut.items():
        cut[names.get(key, key)] = entry
    logic.cut = cut
    logic.key_of = {name: names.get(key, key) for name, key in logic.key_of.items()}

    def fix(label):
        key, _, pin = label.rpartition("/")
        return f"{names[key]}/{pin}" if key in names else label

    logic.endpoints = {fix(label): net for label, net in logic.endpoints.items()}
    logic.driver = {net: (driver if driver[0] != "leaf" else ("leaf", fix(driver[1]))) for net, driver in logic.driver.items()}


# Endpoint equivalence by ABC: both netlists as BLIF over the same leaves,
# a miter with one output for each endpoint, and SAT sweeping. An output
# that is not reduced to constant 0 counts as changed.
def write_blif(logic, path, leaves, nets):
    names = {}

    def net_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = [".model eco", ".inputs " + " ".join(f"i{index:07d}" for index in range(len(leaves))),
             ".outputs " + " ".join(f"o{index:07d}" for index in range(len(nets)))]
    leaf_index = {leaf: index for index, leaf in enumerate(leaves)}
    written = set()
    tables = {}

    def signal(net):
        source = logic.source(net)
        if source[0] == "const":
            return f"c{source[1]}"
        if source[0] == "leaf":
            return f"i{leaf_index[source[1]]:07d}"
        return net_name(source[1])

    for index, net in enumerate(nets):
        lines.append(f".names {signal(net)} o{index:07d}\n1 1")
        for gate in logic.cone(net):
            if gate in written:
                continue
            written.add(gate)
            master, inputs, outputs = logic.gates[gate]
            for pin, output_net in outputs.items():
                if logic.source(output_net) != ("net", output_net):
                    continue
                key = (master, pin)
                if key not in tables:
                    tables[key] = logic.library.truth_table(master, pin)
                pins, rows = tables[key]
                header = " ".join([signal(inputs[input_pin]) for input_pin in pins] + [net_name(output_net)])
                body = "\n".join(f"{row} 1" for row in rows) if pins else ("1" if rows else "")
                lines.append(f".names {header}" + (f"\n{body}" if body else ""))
    lines.append(".names c0")
    lines.append(".names c1\n1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def prove(old, new, old_nets, new_nets, folder):
    leaves = sorted({driver[1] for logic in (old, new) for driver in logic.driver.values() if driver[0] == "leaf"})
    write_blif(old, folder / "old.blif", leaves, old_nets)
    write_blif(new, folder / "new.blif", leaves, new_nets)
    (folder / "miter.blif").unlink(missing_ok=True)
    script = f"miter -m {folder / 'old.blif'} {folder / 'new.blif'}; fraig; write_blif {folder / 'miter.blif'}"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not (folder / "miter.blif").exists():
        fail(f"ABC failed: {result.stdout[-2000:]} {result.stderr[-2000:]}")
    text = (folder / "miter.blif").read_text().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    if len(outputs) != len(new_nets):
        fail(f"ABC returned {len(outputs)} outputs for {len(new_nets)} compared nets")
    blocks = {}
    for block in re.findall(r"^\.names ([^\n]*)\n((?:[01\- ]+\n)*)", text, re.M):
        signals = block[0].split()
        blocks[signals[-1]] = (signals[:-1], block[1].strip())
    equal = []
    for output in outputs:
        inputs, rows = blocks.get(output, ([], ""))
        equal.append(not inputs and rows in ("", "0"))
    return equal


def prove_endpoints(old, new, endpoints, folder):
    equal = prove(old, new, [old.endpoints[label] for label in endpoints], [new.endpoints[label] for label in endpoints], folder)
    return {label for label, same in zip(endpoints, equal) if same}


# Nets of the new cones that the database already has: paired by random
# simulation over the same leaves, then proved by ABC, so that a new cone
# stops where it meets logic that is already built.
def equivalent_nets(old, new, targets, database, folder):
    new_nets = []
    seen = set()
    for label in targets:
        for gate in new.cone(new.endpoints[label]):
            for pin, net in new.gates[gate][2].items():
                if new.source(net) == ("net", net) and net not in seen:
                    seen.add(net)
                    new_nets.append(net)
    old_nets = []
    for gate, (master, inputs, outputs) in old.gates.items():
        if db_name(gate) not in database.insts:
            continue
        for pin, net in outputs.items():
            if old.source(net) == ("net", net) and pin in database.insts[db_name(gate)]["pins"]:
                old_nets.append(net)
    random.seed(2)
    leaves = {}
    width = 512
    old_values = simulate(old, old_nets, leaves, width)
    new_values = simulate(new, new_nets, leaves, width)
    by_value = defaultdict(list)
    for net in old_nets:
        by_value[old_values[net]].append(net)
    pairs = []
    for net in new_nets:
        value = new_values[net]
        if value in (0, (1 << width) - 1):
            continue
        for candidate in by_value.get(value, [])[:4]:
            pairs.append((candidate, net))
    reuse = {}
    if pairs:
        equal = prove(old, new, [pair[0] for pair in pairs], [pair[1] for pair in pairs], folder)
        for (old_net, new_net), same in zip(pairs, equal):
            if same and new_net not in reuse:
                gate = old.driver[old_net][1]
                pin = old.driver[old_net][2]
                reuse[new_net] = database.insts[db_name(gate)]["pins"][pin]
    print(f"reuse: {len(reuse)} of {len(new_nets)} nets of the new cones are in the database")
    return reuse


# Edits of the database model, written as a plan that the layout script applies
class Editor:
    def __init__(self, database, library):
        self.db = database
        self.library = library
        self.plan = []
        self.added = []
        self.removed = []
        self.touched = set()
        self.new_nets = set()
        self.connected = set()
        self.count = 0

    def sinks(self, net):
        return [(inst, pin) for inst, pin in self.db.nets.get(net, ()) if self.is_sink(inst, pin)]

    def is_sink(self, inst, pin):
        master = self.db.insts[inst]["master"]
        if master == DIODE:
            return False
        return self.pin_io(master, pin) == "INPUT"

    def pin_io(self, master, pin):
        if (master, pin) in self.db.io:
            return self.db.io[(master, pin)]
        if master.startswith("RM_"):
            return "OUTPUT" if Logic.macro_direction(pin) == "output" else "INPUT"
        base = re.sub(r"\[\d+\]$", "", pin)
        return self.library.cells[master]["pins"].get(base, "input").upper()

    def driver(self, net):
        for inst, pin in self.db.nets.get(net, ()):
            if self.pin_io(self.db.insts[inst]["master"], pin) == "OUTPUT":
                return inst, pin
        return None

    def new_net(self, hint):
        self.count += 1
        name = f"eco_net_{self.count}"
        while name in self.db.nets:
            self.count += 1
            name = f"eco_net_{self.count}"
        self.db.nets[name] = set()
        self.new_nets.add(name)
        self.plan.append(f"net {name}")
        return name

    def new_inst(self, name, master, x, y):
        if name in self.db.insts:
            fail(f"instance {name} already exists")
        self.db.insts[name] = {"master": master, "x": int(x), "y": int(y), "status": "PLACED", "pins": {}}
        self.plan.append(f"inst {name} {master} {int(x)} {int(y)}")
        self.added.append(name)

    def connect(self, inst, pin, net):
        old = self.db.insts[inst]["pins"].get(pin)
        if old == net:
            return
        if old is not None:
            self.disconnect(inst, pin)
        self.db.insts[inst]["pins"][pin] = net
        self.db.nets[net].add((inst, pin))
        self.touched.add(net)
        self.connected.add((inst, pin))
        self.plan.append(f"connect {inst} {pin} {net}")

    def disconnect(self, inst, pin):
        net = self.db.insts[inst]["pins"].pop(pin, None)
        if net is None:
            return None
        self.db.nets[net].discard((inst, pin))
        self.touched.add(net)
        self.plan.append(f"disconnect {inst} {pin}")
        return net

    def delete(self, inst):
        for pin in list(self.db.insts[inst]["pins"]):
            net = self.db.insts[inst]["pins"].pop(pin)
            self.db.nets[net].discard((inst, pin))
            self.touched.add(net)
        del self.db.insts[inst]
        self.plan.append(f"delete {inst}")
        if inst in self.added:
            self.added.remove(inst)
        else:
            self.removed.append(inst)

    # Dead logic: a net with no sink and no port takes its driver with it,
    # unless that driver is a register, a macro, a clock gate or a port buffer.
    def sweep(self, nets):
        work = list(nets)
        while work:
            net = work.pop()
            if net not in self.db.nets or self.sinks(net) or net in self.db.bterm_nets:
                continue
            driver = self.driver(net)
            if driver is not None:
                inst = driver[0]
                master = self.db.insts[inst]["master"]
                if self.library.kind(master) != "gate":
                    continue
                pins = self.db.insts[inst]["pins"]
                outputs = [pin for pin in pins if self.pin_io(master, pin) == "OUTPUT"]
                if any(self.sinks(pins[pin]) or pins[pin] in self.db.bterm_nets for pin in outputs):
                    continue
                if any(pins[pin] in self.db.bterm_nets for pin in pins):
                    continue
                inputs = [pins[pin] for pin in pins if self.pin_io(master, pin) == "INPUT"]
                self.delete(inst)
                work.extend(inputs)
            for inst, pin in list(self.db.nets.get(net, ())):
                if self.db.insts[inst]["master"] == DIODE:
                    self.delete(inst)
            if not self.db.nets.get(net):
                self.db.nets.pop(net, None)
                self.touched.discard(net)
                if net in self.new_nets:
                    self.new_nets.discard(net)
                else:
                    self.plan.append(f"destroy {net}")

    def location(self, inst):
        entry = self.db.insts[inst]
        return entry["x"], entry["y"]


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def clock_key(logic, net):
    source = logic.source(net)
    if source[0] == "leaf":
        return source[1]
    if source[0] == "net":
        name = logic.driver[source[1]][1]
        return logic.gates[name][0] + ":" + name
    return "const"


# domain of a clock: the clock mux (or port) at the root, through clock gates
def clock_root(logic, net):
    while True:
        source = logic.source(net)
        if source[0] == "leaf":
            key, _, pin = source[1].rpartition("/")
            if pin == "GCLK" and key in logic.cut:
                net = logic.cut[key][2]["CLK"]
                continue
            return source[1]
        if source[0] == "net":
            return logic.driver[source[1]][1]
        return "const"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--db", required=True, help="connectivity dump of the database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--plan", help="edit plan to write")
    parser.add_argument("--work", required=True, help="folder for the ABC files")
    parser.add_argument("--verify", action="store_true", help="compare the database with --new only")
    args = parser.parse_args()

    library = Library(args.liberty)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    database = Database(args.db)
    new = synth_logic(args.new, library)

    # scan flops' scan pins and the scan_out ports are added by the flow
    inserted_pins = ("SCD", "SCE")
    if args.verify:
        layout = db_logic(database, library, inserted_pins)
        old_names, new_names = pair_unnamed(layout, new, library)
        rename_keys(layout, old_names)
        rename_keys(new, new_names)
        endpoints = sorted(set(layout.endpoints) & set(new.endpoints))
        endpoints = [endpoint for endpoint in endpoints if not endpoint.startswith("port:scan_out")]
        missing = sorted(set(new.endpoints) - set(layout.endpoints))
        extra = sorted(endpoint for endpoint in set(layout.endpoints) - set(new.endpoints)
                       if not endpoint.startswith("port:scan_out"))
        equal = prove_endpoints(layout, new, endpoints, work)
        differ = [endpoint for endpoint in endpoints if endpoint not in equal]
        print(f"verify: {len(equal)} endpoints equal, {len(differ)} differ, {len(missing)} missing, {len(extra)} extra")
        for endpoint in (differ + missing + extra)[:40]:
            print(f"verify: not equal {endpoint}")
        if differ or missing or extra:
            sys.exit(1)
        print("verify: the database implements the new netlist")
        return

    old = synth_logic(args.old, library)
    old_names, new_names = pair_unnamed(old, new, library)
    rename_keys(old, old_names)
    rename_keys(new, new_names)

    # endpoints: inputs of registers, macros and clock gates, and output ports
    common = sorted(set(old.endpoints) & set(new.endpoints))
    equal = prove_endpoints(old, new, common, work)
    removed_cuts = sorted(set(old.cut) - set(new.cut))
    added_cuts = sorted(set(new.cut) - set(old.cut))
    for key in sorted(set(old.cut) & set(new.cut)):
        if old.cut[key][1] != new.cut[key][1]:
            fail(f"{key} changes from {old.cut[key][1]} to {new.cut[key][1]}")
    changed = [endpoint for endpoint in common if endpoint not in equal]
    changed += sorted(endpoint for endpoint in set(new.endpoints) - set(old.endpoints)
                      if endpoint.rpartition("/")[0] not in added_cuts)
    dropped = sorted(endpoint for endpoint in set(old.endpoints) - set(new.endpoints)
                     if endpoint.rpartition("/")[0] not in removed_cuts)
    print(f"diff: {len(old.cut)} cut cells before, {len(new.cut)} after; {len(added_cuts)} new, {len(removed_cuts)} removed")
    print(f"diff: {len(common)} endpoints compared, {len(changed)} changed, {len(dropped)} dropped")
    for key in added_cuts:
        print(f"diff: new {key}")
    for key in removed_cuts:
        print(f"diff: removed {key}")
    for endpoint in changed:
        print(f"diff: changed {endpoint}")

    # database names of the cut cells and ports
    old_db_name = {key: db_name(entry[0]) for key, entry in old.cut.items()}
    for key, name in old_db_name.items():
        if name not in database.insts:
            fail(f"{key} ({name}) is not in the database")
    editor = Editor(database, library)

    def endpoint_pin(endpoint):
        key, _, pin = endpoint.rpartition("/")
        if endpoint.startswith("port:"):
            net, io = database.bterms[endpoint[5:]]
            driver = editor.driver(net)
            if driver is None or not library.is_buffer(database.insts[driver[0]]["master"]):
                fail(f"output {endpoint} has no port buffer")
            return driver[0], "A"
        return old_db_name.get(key) or new_db_name[key], pin

    # new cut cells keep their names, which are the RTL's for registers
    new_db_name = {}
    for key in added_cuts:
        name, master, inputs, outputs = new.cut[key]
        plain = name if not key.startswith("unnamed:") and not re.match(r"^_\d+_$", key) else f"eco{name}"
        new_db_name[key] = db_name(plain)

    # removed registers leave their scan chain, then go
    lost = set()
    for key in removed_cuts:
        name = old_db_name[key]
        if "SCD" in database.insts[name]["pins"]:
            bypass_chain(editor, name)
        for pin, net in database.insts[name]["pins"].items():
            lost.add(net)
        editor.delete(name)

    # changed endpoints lose their old cone
    for endpoint in changed + dropped:
        if endpoint.startswith("port:") or endpoint.rpartition("/")[0] in old_db_name:
            key, _, pin = endpoint.rpartition("/")
            if pin == "CLK" and not endpoint.startswith("port:"):
                fail(f"the clock of {key} changes; a moved register is not an ECO of this script")
            inst, pin = endpoint_pin(endpoint)
            net = editor.disconnect(inst, pin)
            if net is not None:
                lost.add(net)

    # leaves in the database
    def leaf_net(leaf):
        if leaf.startswith("port:"):
            net, io = database.bterms[leaf[5:]]
            for inst, pin in database.nets[net]:
                master = database.insts[inst]["master"]
                if library.is_buffer(master) and pin == "A":
                    return database.insts[inst]["pins"]["X"]
            return net
        key, _, pin = leaf.rpartition("/")
        inst = old_db_name.get(key) or new_db_name.get(key)
        net = database.insts[inst]["pins"].get(pin)
        if net is None:
            net = editor.new_net(leaf)
            editor.connect(inst, pin, net)
        return net

    # new cut cells first, so that cones can reach their outputs
    placed_flops = {}
    for key in added_cuts:
        name, master, inputs, outputs = new.cut[key]
        if master.startswith("RM_") or library.cells[master]["pins"].get("GCLK"):
            fail(f"new {master} {key}: only registers can be added")
        keep_plain = re.search(r"(^|\.)stage[12]$", key) and f"{key.rpartition('.')[0]}.stage2" in new.cut
        db_master = master if keep_plain else SCAN_FLOP.get(master, master)
        editor.new_inst(new_db_name[key], db_master, 0, 0)
        for pin, net in outputs.items():
            editor.connect(new_db_name[key], pin, editor.new_net(key))
        placed_flops[key] = db_master

    # new cones: gates of the new netlist behind every changed endpoint,
    # without its buffers, which the flow removes too
    net_map = {}
    const_loads = {"0": [], "1": []}
    gate_names = {}
    pending = []
    targets = [endpoint for endpoint in changed if not endpoint.endswith("/CLK")]
    for key in added_cuts:
        for pin in new.cut[key][2]:
            if pin != "CLK":
                targets.append(f"{key}/{pin}")

    reuse = equivalent_nets(old, new, targets, database, work)

    def mapped(net, inst, pin):
        source = new.source(net)
        if source[0] == "const":
            const_loads[source[1]].append((inst, pin))
            return None
        if source[0] == "leaf":
            return leaf_net(source[1])
        gate_net = source[1]
        if gate_net in reuse:
            return reuse[gate_net]
        if gate_net not in net_map:
            net_map[gate_net] = editor.new_net(gate_net)
            gate = new.driver[gate_net][1]
            if gate not in gate_names:
                gate_names[gate] = f"eco{gate}" if gate.startswith("_") else f"eco_{gate}"
                pending.append(gate)
        return net_map[gate_net]

    for endpoint in targets:
        inst, pin = endpoint_pin(endpoint)
        net = mapped(new.endpoints[endpoint], inst, pin)
        if net is not None:
            editor.connect(inst, pin, net)
    while pending:
        gate = pending.pop()
        master, inputs, outputs = new.gates[gate]
        editor.new_inst(db_name(gate_names[gate]), master, 0, 0)
        for pin, net in outputs.items():
            if new.source(net) == ("net", net):
                editor.connect(db_name(gate_names[gate]), pin, net_map[net])
        for pin, net in inputs.items():
            mapped_net = mapped(net, db_name(gate_names[gate]), pin)
            if mapped_net is not None:
                editor.connect(db_name(gate_names[gate]), pin, mapped_net)

    # the old cones go once the new ones hold what they share
    before = len(editor.removed)
    editor.sweep(lost)
    print(f"sweep: {len(editor.removed) - before} dead cells removed")
    new_cells = list(editor.added)
    place_estimate(editor, new_cells)

    # ties, eight loads each
    for value, loads in const_loads.items():
        master, pin = TIE[value]
        loads.sort(key=lambda load: editor.location(load[0]))
        for start in range(0, len(loads), MAX_FANOUT):
            group = loads[start:start + MAX_FANOUT]
            x = sum(editor.location(inst)[0] for inst, _ in group) / len(group)
            y = sum(editor.location(inst)[1] for inst, _ in group) / len(group)
            editor.count += 1
            tie = f"eco_tie_{editor.count}"
            editor.new_inst(tie, master, x, y)
            net = editor.new_net(tie)
            editor.connect(tie, pin, net)
            for inst, load_pin in group:
                editor.connect(inst, load_pin, net)

    # clock, scan enable and chain of every new register
    hook_registers(editor, old, new, old_db_name, new_db_name, placed_flops)

    # fanout: no net above the Liberty limit of eight
    for net in sorted(editor.touched | editor.new_nets):
        if net in database.nets and net not in database.bterm_nets:
            split_fanout(editor, net)

    print(f"cone copy: {len(editor.added)} cells added, {len(editor.removed)} removed, "
          f"{len(editor.touched | editor.new_nets)} nets touched")
    with open(args.plan, "w") as channel:
        for line in editor.plan:
            channel.write(line + "\n")
        for name in editor.added:
            entry = database.insts[name]
            channel.write(f"place {name} {entry['x']} {entry['y']}\n")
        for net in sorted(editor.touched | editor.new_nets):
            if net in database.nets:
                channel.write(f"touched {net}\n")


# First positions: every new cell at the mean of the cells it connects to,
# repeated until the estimates settle. Nets with many pins (clocks, scan
# enable, resets) do not pull.
def place_estimate(editor, cells):
    database = editor.db
    fixed = {name for name in database.insts if name not in set(cells)}
    positions = {}
    for name in cells:
        positions[name] = None
    for _ in range(30):
        for name in cells:
            xs, ys = [], []
            for pin, net in database.insts[name]["pins"].items():
                members = database.nets.get(net, ())
                if len(members) > 20:
                    continue
                for other, _ in members:
                    if other == name:
                        continue
                    if other in fixed:
                        xs.append(database.insts[other]["x"])
                        ys.append(database.insts[other]["y"])
                    elif positions.get(other) is not None:
                        xs.append(positions[other][0])
                        ys.append(positions[other][1])
            if xs:
                positions[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
    for name in cells:
        if positions[name] is None:
            fail(f"{name} connects to nothing that is placed")
        database.insts[name]["x"], database.insts[name]["y"] = int(positions[name][0]), int(positions[name][1])


# A net above the fanout limit gets a buffer for the sinks that the ECO
# connected and the old sinks nearest to them, as few as bring the net
# back to the limit, so that most routed connections stay as they are.
def split_fanout(editor, net):
    sinks = editor.sinks(net)
    if len(sinks) <= MAX_FANOUT:
        return
    if any(pin in ("CLK", "GATE") for inst, pin in sinks):
        fail(f"clock net {net} has {len(sinks)} sinks")
    while len(sinks) > MAX_FANOUT:
        fresh = [sink for sink in sinks if sink in editor.connected] or sinks
        seed = editor.location(fresh[0][0])
        sinks.sort(key=lambda sink: (sink not in editor.connected, distance(seed, editor.location(sink[0]))))
        group = sinks[:min(MAX_FANOUT, len(sinks) - MAX_FANOUT + 1)]
        x = sum(editor.location(inst)[0] for inst, _ in group) / len(group)
        y = sum(editor.location(inst)[1] for inst, _ in group) / len(group)
        editor.count += 1
        buffer = f"eco_fanout_{editor.count}"
        editor.new_inst(buffer, "sg13g2_buf_4", x, y)
        branch = editor.new_net(buffer)
        editor.connect(buffer, "X", branch)
        for inst, pin in group:
            editor.connect(inst, pin, branch)
        editor.connect(buffer, "A", net)
        sinks = editor.sinks(net)


def bypass_chain(editor, name):
    database = editor.db
    scan_in = database.insts[name]["pins"].get("SCD")
    successor = scan_successor(editor, name)
    if successor is None or scan_in is None:
        fail(f"scan chain through {name} not found")
    editor.disconnect(*successor)
    editor.connect(successor[0], successor[1], scan_in)


# The pin that takes a flop's scan data: an SCD pin or a scan_out gate,
# found through the buffers and delay cells that hold repair put on the chain.
def scan_successor(editor, name):
    database = editor.db
    work = [database.insts[name]["pins"].get("Q")]
    seen = set()
    found = []
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in database.nets.get(net, ()):
            master = database.insts[inst]["master"]
            if pin == "SCD":
                found.append((inst, pin))
            elif master.startswith("sg13g2_and2") and inst.startswith("scan_out_gate"):
                found.append((inst, pin))
            elif editor.library.is_buffer(master) and pin == "A":
                work.append(database.insts[inst]["pins"].get("X"))
            elif master.startswith("sg13g2_dlygate") and pin == "A":
                work.append(database.insts[inst]["pins"].get("X"))
    if len(found) > 1:
        fail(f"{name} has {len(found)} scan successors")
    return found[0] if found else None


def hook_registers(editor, old, new, old_db_name, new_db_name, placed_flops):
    database = editor.db
    library = editor.library
    by_clock = defaultdict(list)
    by_root = defaultdict(list)
    for key, (name, master, inputs, outputs) in old.cut.items():
        db = old_db_name[key]
        if db not in database.insts or "CLK" not in inputs:
            continue
        by_clock[clock_key(old, inputs["CLK"])].append(db)
        if database.insts[db]["master"].startswith("sg13g2_sdf"):
            by_root[clock_root(old, inputs["CLK"])].append(db)
    scan_enables = [inst for flops in by_root.values() for inst in flops]
    leaf_buffers = {}
    for key in sorted(placed_flops):
        name = new_db_name[key]
        here = editor.location(name)
        clock = new.cut[key][2]["CLK"]
        candidates = sorted(by_clock.get(clock_key(new, clock), []), key=lambda inst: distance(here, editor.location(inst)))
        if not candidates:
            fail(f"no register of the clock of {key} in the database")
        leaf = None
        for inst in candidates:
            if distance(here, editor.location(inst)) > SEARCH_UM * DBU:
                break
            net = database.insts[inst]["pins"]["CLK"]
            if len(editor.sinks(net)) < MAX_FANOUT:
                leaf = net
                break
        if leaf is None:
            leaf = new_leaf(editor, candidates[0], here, leaf_buffers)
        editor.connect(name, "CLK", leaf)

        if not placed_flops[key].startswith("sg13g2_sdf"):
            continue
        enable = None
        for inst in sorted(scan_enables, key=lambda inst: distance(here, editor.location(inst))):
            net = database.insts[inst]["pins"]["SCE"]
            if len(editor.sinks(net)) < MAX_FANOUT:
                enable = net
                break
        if enable is None:
            fail(f"no scan enable net with room for {key}")
        editor.connect(name, "SCE", enable)

        # The new register goes into its domain's chain after the nearest
        # scan flop that is not the last of its chain, so chain ends stay.
        root = clock_root(new, clock)
        successor = None
        for inst in sorted(by_root.get(root, []), key=lambda inst: distance(here, editor.location(inst))):
            successor = scan_successor(editor, inst)
            if successor is not None and successor[1] == "SCD":
                break
            successor = None
        if successor is None:
            fail(f"no scan chain under {root} for {key}")
        scan_in = editor.disconnect(*successor)
        editor.connect(name, "SCD", scan_in)
        editor.connect(successor[0], successor[1], database.insts[name]["pins"]["Q"])
        by_root[root].append(name)
        print(f"hook: {key} on clock {database.insts[name]['pins']['CLK']}, scan before {successor[0]}")


# A leaf buffer beside the new register, on the parent of the nearest leaf,
# when no leaf nearby has room for one more sink.
def new_leaf(editor, near, here, leaf_buffers):
    database = editor.db
    leaf = database.insts[near]["pins"]["CLK"]
    if leaf in leaf_buffers and len(editor.sinks(leaf_buffers[leaf])) < MAX_FANOUT:
        return leaf_buffers[leaf]
    driver = editor.driver(leaf)
    master = database.insts[driver[0]]["master"]
    parent = database.insts[driver[0]]["pins"]["A"]
    if len(editor.sinks(parent)) >= MAX_FANOUT:
        fail(f"clock net {parent} has no room for another leaf buffer")
    editor.count += 1
    buffer = f"eco_clock_leaf_{editor.count}"
    editor.new_inst(buffer, master, *here)
    net = editor.new_net(buffer)
    editor.connect(buffer, "A", parent)
    editor.connect(buffer, "X", net)
    leaf_buffers[leaf] = net
    return net


if __name__ == "__main__":
    main()
