#!/usr/bin/env python3
"""Functional patch of the physical ECO.

usage: eco/eco_cones.py ECO_DIR START_NETLIST

Reads the netlists that eco/eco_netlists.tcl writes into ECO_DIR and the
Verilog netlist of the start database (START_NETLIST), and writes
ECO_DIR/eco_cones.tcl, the edits that eco/eco.tcl applies to the start
database, and ECO_DIR/eco_cones.txt, what changed.

1. Which flops change. Each flop of the frozen and of the patched generic
   netlist gets a structural key: the cell types and connections of its
   next-state cone back to flops, memories and ports, which carry their
   names, hash-consed in one table. Both come from the same generic steps, so
   a flop whose next state did not change keeps its key, and one whose next
   state changed cannot. A key that differs without a change of function only
   adds work below. A flop that the patched synthesis named after another
   wire is matched to its frozen name first.
2. What drives them. Back from each changed flop's D and clock pins in the
   patched netlist of flow/synth.tcl, each net is taken from the start
   database where a net there is proved to compute the same function, and
   the cell that drives it is copied where none is. Candidates come from
   random simulation of both netlists from the same flop, memory and port
   values (a signature of SIGNATURE_BITS patterns); each candidate is then
   proved by Yosys's equiv_simple on the two cones, and only proved ones are
   taken. Sign-off's equiv check proves the whole result again.
"""
import gzip
import json
import os
import random
import re
import subprocess
import sys

SIGNATURE_BITS = 2048
MASK = (1 << SIGNATURE_BITS) - 1
# candidates proved for one net; a signature with many nets (rare events)
# is tried on this many only
CANDIDATES = 3
PROOF_TIMEOUT = 3600
PROOF_JOBS = int(os.environ.get("ECO_PROOF_JOBS", "6"))


def cannot(message):
    print(f"eco_cones: cannot run: {message}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        cannot(f"{path} is missing")
    with open(path) as file:
        data = json.load(file)
    modules = data.get("modules", {})
    if "pfs" not in modules:
        cannot(f"{path} holds no module pfs")
    return modules["pfs"]


def bit_name(name, bits, index):
    return name if len(bits) == 1 else f"{name}[{index}]"


# ----------------------------------------------------------------------------
# 1. changed flops, on the generic netlists

def is_generic_flop(kind):
    return kind.startswith(("$_DFF", "$_SDFF", "$_DLATCH"))


class Generic:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.port_bit = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.port_bit[bit] = bit_name(name, port["bits"], index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                cannot(f"cell {name} ({cell['type']}) has no port directions")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)

    def kind(self, name):
        kind = self.cells[name]["type"]
        if is_generic_flop(kind):
            return "flop"
        if kind.startswith("$"):
            return "logic"
        return "instance"

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"].get(pin) == "input"]


def generic_keys(netlist, ids):
    memo = {}

    def intern(item):
        if item not in ids:
            ids[item] = len(ids)
        return ids[item]

    def leaf(bit):
        if isinstance(bit, str):
            return intern(("const", bit))
        if bit in netlist.port_bit:
            return intern(("port", netlist.port_bit[bit]))
        if bit not in netlist.driver:
            return intern(("undriven",))
        name, pin, index = netlist.driver[bit]
        if netlist.kind(name) != "logic":
            return intern((netlist.kind(name), name, pin, index))
        return None

    def key(bit):
        if isinstance(bit, int) and bit in memo:
            return memo[bit]
        stack = [bit]
        pending = set()
        while stack:
            top = stack[-1]
            if isinstance(top, int) and top in memo:
                stack.pop()
                continue
            value = leaf(top)
            if value is not None:
                memo[top] = value
                stack.pop()
                continue
            name, pin, index = netlist.driver[top]
            missing = [b for _, bits in netlist.inputs(name) for b in bits
                       if isinstance(b, int) and b not in memo and leaf(b) is None]
            if missing:
                if top in pending:
                    cannot(f"a combinational loop passes cell {name}")
                pending.add(top)
                stack.extend(missing)
                continue
            parts = tuple((p, tuple(memo[b] if isinstance(b, int) and b in memo else leaf(b) for b in bits))
                          for p, bits in netlist.inputs(name))
            cell = netlist.cells[name]
            memo[top] = intern((cell["type"], tuple(sorted(cell.get("parameters", {}).items())), pin, index, parts))
            stack.pop()
        return memo[bit]

    keys = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "flop":
            keys[("flop", name)] = (cell["type"], tuple((p, tuple(key(b) for b in bits))
                                                       for p, bits in netlist.inputs(name)))
        elif kind == "instance":
            for pin, bits in netlist.inputs(name):
                for index, bit in enumerate(bits):
                    keys[("pin", name, bit_name(pin, bits, index))] = key(bit)
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                keys[("port", bit_name(name, port["bits"], index))] = key(bit)
    return keys


def wire_names(path):
    """name -> every name of its bit, before the purge, as splitnets names bits."""
    module = load(path)
    by_bit = {}
    for name, net in module.get("netnames", {}).items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if len(bits) == 1:
                label = name
            elif net.get("upto"):
                label = f"{name}[{offset + len(bits) - 1 - index}]"
            else:
                label = f"{name}[{offset + index}]"
            by_bit.setdefault(bit, set()).add(label)
    names = {}
    for labels in by_bit.values():
        for label in labels:
            names[label] = labels
    return names


def flop_wire(name):
    """The wire that flow/synth.tcl named a flop after: X_reg[i] -> X[i]."""
    head, reg, tail = name.rpartition("_reg")
    return head + tail if reg else None


def match_renamed(eco_dir, frozen, patched):
    """patched name -> frozen name, for flops that synthesis named after
    another wire: a frozen flop that is gone matches a new flop when a wire
    that it drives in the frozen RTL is driven by that one new flop alone in
    the patched RTL (queued_fresh_key became fired_key)."""
    gone = [n for n in frozen.cells if frozen.kind(n) == "flop" and n not in patched.cells]
    new = [n for n in patched.cells if patched.kind(n) == "flop" and n not in frozen.cells]
    if not gone:
        return {}
    frozen_names = wire_names(os.path.join(eco_dir, "frozen_names.json"))
    patched_names = wire_names(os.path.join(eco_dir, "patched_names.json"))
    owner = {}
    for name in new:
        for label in patched_names.get(flop_wire(name), ()):
            owner.setdefault(label, set()).add(name)
    renamed = {}
    for name in gone:
        candidates = set()
        for label in frozen_names.get(flop_wire(name), ()):
            if len(owner.get(label, ())) == 1:
                candidates |= owner[label]
        if len(candidates) == 1:
            renamed[candidates.pop()] = name
    if len(set(renamed.values())) != len(renamed):
        cannot("the matching of renamed flops is not one to one")
    return renamed


def rename_cells(module, renamed):
    module["cells"] = {renamed.get(name, name): cell for name, cell in module["cells"].items()}


# ----------------------------------------------------------------------------
# 2. cell functions

def liberty_functions(lib_dir):
    """cell -> {output pin: function string}, from the SS views of every
    flavour."""
    functions = {}
    files = [os.path.join(lib_dir, f) for f in sorted(os.listdir(lib_dir))
             if "_SS_" in f and "FAKE" not in f and f.endswith((".lib", ".lib.gz"))]
    if not files:
        cannot(f"no Liberty in {lib_dir}")
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_re = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
    function_re = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = cell_re.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_re.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def parse_function(text):
    """A Liberty function as a tree: ('not', x), ('and', a, b), ('or', a, b),
    ('xor', a, b), ('pin', name) or ('const', 0|1)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expr_or()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expr_and():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def expr_xor():
        node = expr_and()
        while peek() == "^":
            take()
            node = ("xor", node, expr_and())
        return node

    def expr_or():
        node = expr_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_xor())
        return node

    tree = expr_or()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def expression(tree, pin, const, invert):
    """A function tree as an expression: pin(name) for a pin, const(0|1)
    for a constant, invert(text) for a negation."""
    kind = tree[0]
    if kind == "pin":
        return pin(tree[1])
    if kind == "const":
        return const(tree[1])
    if kind == "not":
        return invert(expression(tree[1], pin, const, invert))
    op = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], pin, const, invert)} {op} {expression(tree[2], pin, const, invert)})"


def python_code(tree):
    return expression(tree, lambda name: f"v[{name!r}]", lambda value: "M" if value else "0",
                      lambda text: f"(M ^ {text})")


def verilog_code(tree, pins):
    return expression(tree, lambda name: pins[name], lambda value: "1'b1" if value else "1'b0",
                      lambda text: f"(~{text})")


class Library:
    def __init__(self, lib_dir):
        self.text = liberty_functions(lib_dir)
        self.trees = {}
        self.compiled = {}

    def outputs(self, cell):
        if cell not in self.text:
            return None
        if cell not in self.trees:
            try:
                self.trees[cell] = {pin: parse_function(f) for pin, f in self.text[cell].items()}
            except (ValueError, IndexError):
                cannot(f"the function of {cell} cannot be read")
            self.compiled[cell] = {pin: eval("lambda v, M: " + python_code(tree))
                                   for pin, tree in self.trees[cell].items()}
        return self.compiled[cell]


def is_sequential(cell_type):
    return cell_type.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram", "fakeregfile"))


# ----------------------------------------------------------------------------
# netlists as cells with pin -> net name, for simulation and for the proofs

class Flat:
    """cells: name -> (type, {pin: net}); driver: net -> (cell, pin)."""

    def __init__(self):
        self.cells = {}
        self.driver = {}
        self.inputs = set()

    def add(self, name, kind, pins, outputs):
        self.cells[name] = (kind, pins)
        for pin in outputs:
            if pin in pins:
                self.driver[pins[pin]] = (name, pin)


def plain(name):
    name = name.strip()
    if name in ("1'b0", "1'b1"):
        return "const:" + name[-1]
    return name[1:].strip() if name.startswith("\\") else name


def read_start(path, library, macro_outputs):
    """The start database's Verilog netlist (OpenROAD write_verilog)."""
    if not os.path.isfile(path):
        cannot(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    body = text[text.index(";") + 1:]
    flat = Flat()
    ports = re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M)
    for high, low, name in ports:
        name = plain(name)
        if high:
            for index in range(int(low), int(high) + 1):
                flat.inputs.add(f"{name}[{index}]")
        else:
            flat.inputs.add(name)
    for lhs, rhs in re.findall(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;", body, re.M):
        flat.add(f"assign:{plain(lhs)}", "BUF", {"A": plain(rhs), "Y": plain(lhs)}, ["Y"])
    instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", re.S)
    for match in instance_re.finditer(body):
        kind, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in pin_re.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                parts = [plain(p) for p in re.findall(r"\\\S+ |[^,{}\s]+", net)]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = part
            elif net:
                pins[pin] = plain(net)
        outputs = library.outputs(kind)
        if outputs is not None:
            flat.add(name, kind, pins, list(outputs))
        elif kind.startswith(("fakeram", "fakeregfile")):
            flat.add(name, kind, pins, [p for p in pins if p.split("[")[0] in macro_outputs])
        elif kind.startswith(("DFF", "SDF")):
            flat.add(name, kind, pins, ["QN", "Q"])
        elif kind.startswith("ICG"):
            flat.add(name, kind, pins, ["GCLK"])
        elif kind.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            cannot(f"cell {name} of the start netlist is of an unknown type {kind}")
    return flat


def read_patched(module, library):
    """The patched mapped netlist (JSON) as a Flat with one name a bit."""
    flat = Flat()
    names = {}
    for name, net in module.get("netnames", {}).items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or not net.get("hide_name")):
                if bit not in names or names[bit][1]:
                    names[bit] = (bit_name(name, net["bits"], index), net.get("hide_name", 0))
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                names[bit] = (bit_name(name, port["bits"], index), 0)
                if port["direction"] == "input":
                    flat.inputs.add(names[bit][0])

    def net(bit):
        if isinstance(bit, str):
            return f"const:{bit}"
        return "p:" + names[bit][0] if bit in names else f"p:bit{bit}"

    for name, cell in module["cells"].items():
        pins = {}
        outputs = []
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                label = bit_name(pin, bits, index)
                pins[label] = net(bit)
                if cell["port_directions"].get(pin) == "output":
                    outputs.append(label)
        flat.add(name, cell["type"], pins, outputs)
    for port in list(flat.inputs):
        flat.inputs.discard(port)
        flat.inputs.add("p:" + port)
    return flat


# ----------------------------------------------------------------------------
# simulation

def simulate(flat, library, value):
    """net -> signature; value(leaf name) gives the random pattern of a
    flop, memory or gate output or of an input port."""
    values = {}
    state = {}
    for start in list(flat.driver):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net.startswith("const:"):
                values[net] = MASK if net.endswith("1") else 0
                stack.pop()
                continue
            driver = flat.driver.get(net)
            if driver is None or is_sequential(flat.cells[driver[0]][0]):
                values[net] = value(flat.leaf_name(net))
                stack.pop()
                continue
            cell, pin = driver
            kind, pins = flat.cells[cell]
            functions = library.outputs(kind) if kind != "BUF" else {"Y": lambda v, M: v["A"]}
            if functions is None:
                cannot(f"no function for {kind}")
            inputs = [p for p in pins if p not in functions]
            missing = [pins[p] for p in inputs if pins[p] not in values]
            if missing:
                if state.get(net):
                    cannot(f"a combinational loop passes {cell}")
                state[net] = 1
                stack.extend(missing)
                continue
            v = {p: values[pins[p]] for p in inputs}
            for out, function in functions.items():
                if out in pins:
                    values[pins[out]] = function(v, MASK) & MASK
            stack.pop()
    return values


# ----------------------------------------------------------------------------
# proofs

class Miter:
    """Verilog assigns for cones of both netlists over shared leaf inputs."""

    def __init__(self, library):
        self.library = library
        self.wires = {}
        self.leaves = {}
        self.lines = []

    def wire(self, prefix, net):
        key = (prefix, net)
        if key not in self.wires:
            self.wires[key] = f"{prefix}{len(self.wires)}"
        return self.wires[key]

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = f"leaf{len(self.leaves)}"
        return self.leaves[name]

    def cone(self, flat, prefix, net):
        top = self.wire(prefix, net)
        stack = [net]
        done = set()
        while stack:
            current = stack.pop()
            if current in done:
                continue
            done.add(current)
            name = self.wire(prefix, current)
            if (prefix, current, "assigned") in self.wires:
                continue
            self.wires[(prefix, current, "assigned")] = True
            if current.startswith("const:"):
                self.lines.append(f"  assign {name} = 1'b{current[-1]};")
                continue
            driver = flat.driver.get(current)
            if driver is None or is_sequential(flat.cells[driver[0]][0]):
                self.lines.append(f"  assign {name} = {self.leaf(flat.leaf_name(current))};")
                continue
            cell, pin = driver
            kind, pins = flat.cells[cell]
            if kind == "BUF":
                tree = ("pin", "A")
                inputs = ["A"]
            else:
                self.library.outputs(kind)
                tree = self.library.trees[kind][pin]
                inputs = [p for p in pins if p not in self.library.trees[kind]]
            names = {p: self.wire(prefix, pins[p]) for p in inputs}
            self.lines.append(f"  assign {name} = {verilog_code(tree, names)};")
            stack.extend(pins[p] for p in inputs)
        return top


def prove(pairs, patched, start, library, work, round_index):
    """pairs: list of (patched net, start net). Returns the proved pairs.
    Each pair is a module of its own (its two cones over shared leaves), so
    that each SAT call sees only its cones; the modules are split over
    PROOF_JOBS Yosys runs side by side. A proof that fails or runs out of
    time leaves its pair unproved, and the cell is copied instead."""
    if not pairs:
        return set()
    chunks = [[] for _ in range(PROOF_JOBS)]
    for index, pair in enumerate(pairs):
        chunks[index % PROOF_JOBS].append(index)
    runs = []
    for chunk_index, chunk in enumerate(chunks):
        if not chunk:
            continue
        path = os.path.join(work, f"proof_{round_index}_{chunk_index}.v")
        script = os.path.join(work, f"proof_{round_index}_{chunk_index}.ys")
        with open(path, "w") as file, open(script, "w") as commands:
            commands.write(f"read_verilog {path}\n")
            for index in chunk:
                p, d = pairs[index]
                miter = Miter(library)
                a = miter.cone(patched, "P", p)
                b = miter.cone(start, "D", d)
                leaves = sorted(miter.leaves.values())
                wires = sorted(v for k, v in miter.wires.items() if len(k) == 2)
                file.write(f"module pair{index}(" + ", ".join(leaves) + ");\n")
                for name in leaves:
                    file.write(f"  input {name};\n")
                for name in wires:
                    file.write(f"  wire {name};\n")
                file.write(f"  wire miss;\n  assign miss = {a} ^ {b};\n")
                file.write("\n".join(miter.lines) + "\nendmodule\n")
                commands.write(f"log PAIR {index}\ncd pair{index}\nsat -timeout 20 -prove miss 0\ncd ..\n")
        log = open(script + ".log", "w")
        runs.append((script, subprocess.Popen(["yosys", "-s", script], stdout=log, stderr=subprocess.STDOUT)))
        log.close()
    proved = set()
    verdicts = 0
    for script, run in runs:
        try:
            run.wait(timeout=PROOF_TIMEOUT)
        except subprocess.TimeoutExpired:
            run.kill()
            cannot(f"the proofs of {script} ran out of time")
        with open(script + ".log") as file:
            output = file.read()
        if run.returncode != 0:
            cannot(f"yosys stopped on {script}: {output[-400:]}")
        current = None
        for line in output.splitlines():
            match = re.match(r"^PAIR (\d+)$", line.strip())
            if match:
                current = int(match.group(1))
                continue
            if current is not None and "SUCCESS!" in line:
                proved.add(pairs[current])
                verdicts += 1
                current = None
            elif current is not None and ("FAIL!" in line or "timeout" in line.lower()):
                verdicts += 1
                current = None
    if verdicts == 0:
        cannot(f"no proof verdict read in round {round_index}")
    return proved


def generic_same_on_patterns(frozen, patched, names, rng, width=1024):
    """How many of the named flops have the same next-state inputs in both
    generic netlists on `width` random patterns of the flops, memories,
    clock gates and ports that they share by name. A diagnostic of the
    structural keys, which flag a flop whose cone changed in form only; it
    proves nothing, and the cones below are matched by proof."""
    mask = (1 << width) - 1
    patterns = {}

    def leaf_value(key):
        if key not in patterns:
            patterns[key] = rng.getrandbits(width)
        return patterns[key]

    def evaluator(netlist):
        memo = {}

        def value(bit):
            if isinstance(bit, str):
                return mask if bit == "1" else 0 if bit == "0" else leaf_value(("x", bit))
            stack = [bit]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                if top in netlist.port_bit:
                    memo[top] = leaf_value(("port", netlist.port_bit[top]))
                    stack.pop()
                    continue
                if top not in netlist.driver:
                    memo[top] = leaf_value(("undriven", top))
                    stack.pop()
                    continue
                name, pin, index = netlist.driver[top]
                if netlist.kind(name) != "logic":
                    memo[top] = leaf_value((netlist.kind(name), name, pin, index))
                    stack.pop()
                    continue
                cell = netlist.cells[name]
                inputs = {p: bits[0] for p, bits in netlist.inputs(name)}
                missing = [b for b in inputs.values() if isinstance(b, int) and b not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                v = {p: memo[b] if isinstance(b, int) else (mask if b == "1" else 0) for p, b in inputs.items()}
                kind = cell["type"]
                if kind == "$_AND_":
                    result = v["A"] & v["B"]
                elif kind == "$_OR_":
                    result = v["A"] | v["B"]
                elif kind == "$_XOR_":
                    result = v["A"] ^ v["B"]
                elif kind == "$_NOT_":
                    result = mask ^ v["A"]
                elif kind == "$_MUX_":
                    result = (v["S"] & v["B"]) | ((mask ^ v["S"]) & v["A"])
                else:
                    cannot(f"generic cell {name} of type {kind} cannot be simulated")
                memo[top] = result
                stack.pop()
            return memo[bit]
        return value

    old_value, new_value = evaluator(frozen), evaluator(patched)
    same = 0
    for name in names:
        if name not in frozen.cells:
            continue
        old_pins = dict(frozen.inputs(name))
        if all(old_value(old_pins[p][0]) == new_value(bits[0])
               for p, bits in patched.inputs(name) if p in old_pins):
            same += 1
    return same


# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        cannot("usage: eco/eco_cones.py ECO_DIR START_NETLIST")
    eco_dir, start_path = sys.argv[1], sys.argv[2]
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    work = os.path.join(eco_dir, "proofs")
    os.makedirs(work, exist_ok=True)
    rng = random.Random(20261223)

    # 1. changed flops
    frozen = Generic(load(os.path.join(eco_dir, "frozen_generic.json")))
    patched_generic_module = load(os.path.join(eco_dir, "patched_generic.json"))
    renamed = match_renamed(eco_dir, frozen, Generic(patched_generic_module))
    rename_cells(patched_generic_module, renamed)
    patched_generic = Generic(patched_generic_module)
    ids = {}
    frozen_keys = generic_keys(frozen, ids)
    patched_keys = generic_keys(patched_generic, ids)
    changed = sorted(k for k in patched_keys if frozen_keys.get(k) != patched_keys[k])
    gone = sorted(k for k in frozen_keys if k not in patched_keys)
    if gone:
        cannot(f"{len(gone)} flops or pins of the frozen netlist have no match ({gone[0]} ...)")
    other = [k for k in changed if k[0] != "flop"]
    if other:
        cannot(f"memory pins or output ports change ({other[0]} ...); the ECO drives flops only")
    changed_flops = [k[1] for k in changed]
    new_flops = sorted(k[1] for k in changed if k not in frozen_keys)
    same_on_patterns = generic_same_on_patterns(frozen, patched_generic, changed_flops, random.Random(20261224))

    # 2. netlists, signatures
    library = Library(lib_dir)
    patched_module = load(os.path.join(eco_dir, "patched_mapped.json"))
    rename_cells(patched_module, renamed)
    macro_outputs = {"rd_out", "rdata_out"}
    patched = read_patched(patched_module, library)
    start = read_start(start_path, library, macro_outputs)
    for name in changed_flops:
        if name not in patched.cells:
            cannot(f"flop {name} is not in the patched netlist")
        if name not in new_flops and name not in start.cells:
            cannot(f"flop {name} is not in the start netlist")

    def leaf_name(flat, strip):
        def name(net):
            driver = flat.driver.get(net)
            if driver is not None:
                return f"{driver[0]}/{driver[1]}"
            return net[len(strip):] if net.startswith(strip) else net
        return name

    patched.leaf_name = leaf_name(patched, "p:")
    start.leaf_name = leaf_name(start, "")
    patterns = {}

    def value(name):
        if name not in patterns:
            patterns[name] = rng.getrandbits(SIGNATURE_BITS)
        return patterns[name]

    patched_sig = simulate(patched, library, value)
    start_sig = simulate(start, library, value)
    by_signature = {}
    for net in sorted(start_sig):
        if net in start.driver or net in start.inputs:
            by_signature.setdefault(start_sig[net], []).append(net)
    # clock gates of the start netlist by the signature of their enable
    gates = {}
    for name, (kind, pins) in sorted(start.cells.items()):
        if kind.startswith("ICG") and "ENA" in pins and "GCLK" in pins:
            gates.setdefault(start_sig.get(pins["ENA"]), []).append((pins["ENA"], pins["GCLK"]))

    def clock_root(net):
        """the net of a clock gate's output or of the port above a clock net"""
        for _ in range(64):
            driver = start.driver.get(net)
            if driver is None:
                return net
            kind, pins = start.cells[driver[0]]
            if kind.startswith("ICG") or "A" not in pins or kind.startswith(("DFF", "SDF", "fakeram", "fakeregfile")):
                return net
            net = pins["A"]
        return net

    # 3. cones, in rounds of proofs
    resolved = {}
    copied = {}
    outputs = {}
    order = []
    pending = []

    def want(net):
        if net not in resolved and net not in pending:
            pending.append(net)

    for name in changed_flops:
        kind, pins = patched.cells[name]
        want(pins["D"])
        want(pins["CLK"])
    round_index = 0
    tried = 0
    while pending:
        round_index += 1
        batch = pending[:]
        pending.clear()
        pairs = []
        gate_pairs = {}
        for net in batch:
            if net.startswith("const:"):
                resolved[net] = net
                continue
            driver = patched.driver.get(net)
            if driver is None:
                port = net[2:]
                if port not in start.inputs:
                    cannot(f"port {port} is not in the start netlist")
                resolved[net] = f"net:{port}"
                continue
            cell, pin = driver
            kind, pins = patched.cells[cell]
            if kind.startswith(("DFF", "SDF")):
                resolved[net] = f"flop:{cell}:{pin}"
                continue
            if kind.startswith(("fakeram", "fakeregfile")):
                resolved[net] = f"pin:{cell}:{pin}"
                continue
            if kind.startswith("ICG"):
                for enable, gclk in gates.get(patched_sig.get(pins["ENA"]), [])[:CANDIDATES]:
                    pairs.append((pins["ENA"], enable))
                    gate_pairs.setdefault((pins["ENA"], enable), []).append((net, gclk))
                continue
            for candidate in by_signature.get(patched_sig.get(net), [])[:CANDIDATES]:
                pairs.append((net, candidate))
        pairs = sorted(set(pairs))
        proved = prove(pairs, patched, start, library, work, round_index)
        tried += len(pairs)
        for pair in sorted(proved):
            if pair in gate_pairs:
                for net, gclk in gate_pairs[pair]:
                    resolved.setdefault(net, f"net:{gclk}")
            elif pair[0] not in resolved:
                resolved[pair[0]] = f"net:{pair[1]}"
        for net in batch:
            if net in resolved:
                continue
            cell, pin = patched.driver[net]
            kind, pins = patched.cells[cell]
            if cell not in copied:
                copied[cell] = len(copied)
                order.append(cell)
                functions = library.outputs(kind) or {}
                for p, n in sorted(pins.items()):
                    if p in functions or (kind.startswith("ICG") and p == "GCLK"):
                        outputs[(cell, p)] = f"new:eco_net_{len(outputs)}"
                    else:
                        want(n)
            resolved[net] = outputs[(cell, pin)]

    def token(cell, pin, net):
        if (cell, pin) in outputs:
            return outputs[(cell, pin)]
        return resolved[net]

    # edits of the changed flops; a pin already on a proved net is left
    edits = []
    for name in changed_flops:
        kind, pins = patched.cells[name]
        for pin in ("D", "CLK"):
            target = resolved[pins[pin]]
            if name not in new_flops and target.startswith("net:"):
                current = start.cells[name][1].get(pin)
                if current == target[4:] or (pin == "CLK" and clock_root(current) == target[4:]):
                    continue
            edits.append((name, pin, target))

    def word(text):
        return "{" + text + "}"

    with open(os.path.join(eco_dir, "eco_cones.tcl"), "w") as file:
        file.write("# written by eco/eco_cones.py; read by eco/eco.tcl\n")
        file.write("set eco_new_flops {\n")
        for name in new_flops:
            file.write(f"  {{{word(name)} {patched.cells[name][0]}}}\n")
        file.write("}\nset eco_cells {\n")
        for cell in order:
            kind, pins = patched.cells[cell]
            pin_list = " ".join(f"{p} {word(token(cell, p, n))}" for p, n in sorted(pins.items()))
            file.write(f"  {{eco_cell_{copied[cell]} {kind} {{{pin_list}}}}}\n")
        file.write("}\nset eco_edits {\n")
        for name, pin, target in edits:
            file.write(f"  {{{word(name)} {pin} {word(target)}}}\n")
        file.write("}\n")
    reused = sum(1 for t in resolved.values() if t.startswith("net:"))
    with open(os.path.join(eco_dir, "eco_cones.txt"), "w") as file:
        file.write(f"flops whose structural key changed {len(changed_flops)} (new {len(new_flops)})\n")
        file.write(f"of the flops whose key changed, the same next state on 1,024 random patterns of the generic netlists "
                   f"(a diagnostic, not a proof): {same_on_patterns} of {len(changed_flops) - len(new_flops)}\n")
        file.write(f"pins edited {len(edits)}, new cells {len(order)}, start nets reused {reused}, "
                   f"candidates tried {tried} in {round_index} rounds\n")
        file.write(f"flops named after another wire in the patched netlist {len(renamed)}\n")
        for name in sorted(renamed):
            file.write(f"renamed {name} -> {renamed[name]}\n")
        for name, pin, target in edits:
            file.write(f"edit {name} {pin} {target}\n")
    print(f"eco_cones: {len(changed_flops)} flops changed ({len(new_flops)} new), {len(edits)} pins edited, "
          f"{len(order)} new cells, {reused} start nets reused")


if __name__ == "__main__":
    main()
