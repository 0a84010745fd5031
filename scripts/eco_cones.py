#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists onto a routed one

Writes the Tcl that turns the routed netlist of a release into the patched
design, and a summary of the cones that it copies.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

# Cells that hold state or are macros: their outputs are cone leaves and
# their inputs are cone roots
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TEST_PINS = {"SI", "SE"}


def log(message):
    print(f"eco_cones: {message}", flush=True)


# Read pin directions from the LEF files
def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def clean(name):
    """A Verilog name as the database holds it: an escaped identifier keeps its
    brackets escaped, which a bit of a declared vector does not"""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    """One flat structural Verilog module"""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.vectors = {}
        self.directions = directions
        self.parse(path)
        self.index()

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            value = int(digits, 2 if constant.group(2) == "b" else 16)
            return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = clean(expression)
        part = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if part and part.group(1) in self.vectors:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = text.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in split_top(declaration.group(5)):
                    name = clean(name)
                    if declaration.group(2):
                        self.vectors[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            if statement.startswith("module"):
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_cones: {path} has an assign, which this reader does not take: {statement[:80]}")
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"eco_cones: {path}: statement not understood: {statement[:120]}")
            master = instance.group(1)
            name = clean(instance.group(2))
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(", instance.group(3)):
                start = connection.end()
                depth = 1
                position = start
                while depth:
                    if instance.group(3)[position] == "(":
                        depth += 1
                    elif instance.group(3)[position] == ")":
                        depth -= 1
                    position += 1
                pins[connection.group(1)] = instance.group(3)[start:position - 1]
            self.cells[name] = (master, pins)
        if "endmodule" not in text:
            raise SystemExit(f"eco_cones: {path} has no endmodule")

    def index(self):
        """Bit-level connections: driver and loads of every net"""
        self.connections = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            bits = {}
            for pin, expression in pins.items():
                nets = self.expand(expression)
                if len(nets) == 1:
                    bits[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        bits[f"{pin}[{len(nets) - 1 - offset}]"] = net
            self.connections[name] = (master, bits)
            for pin, net in bits.items():
                if net is None or net == "":
                    continue
                direction = self.direction(master, pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            for net in self.expand(port):
                if kind == "input":
                    self.driver[net] = ("port", net)
                else:
                    self.loads[net].append(("port", net))

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit(f"eco_cones: no LEF for cell {master}")
        if pin not in pins:
            raise SystemExit(f"eco_cones: cell {master} has no pin {pin}")
        return pins[pin]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def register_key(name):
    """A register's name without the cell suffix that synthesis adds"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_functions(liberty_files):
    """Boolean function of every combinational output pin, as a Python expression"""
    functions = defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            body_start = cell.end()
            next_cell = text.find("cell (", body_start)
            body = text[body_start:next_cell if next_cell > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]*)\"", body, re.S):
                if "pin (" in pin.group(2) or "pin(" in pin.group(2):
                    continue
                expression = pin.group(3)
                expression = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", expression)
                expression = expression.replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b0\b", "0", expression)
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions[name][pin.group(1)] = expression
    return functions


BITS = 4096
MASK = (1 << BITS) - 1


def random_value(key):
    """Half the patterns with each leaf at 1 by even odds, a quarter mostly 0
    and a quarter mostly 1, so that a difference behind a wide decode (an
    address of 0, say) still shows"""
    stream = hashlib.shake_256(key.encode()).digest(BITS // 8 * 4)
    words = [int.from_bytes(stream[index * BITS // 8:(index + 1) * BITS // 8], "little") for index in range(4)]
    half = (1 << (BITS // 2)) - 1
    quarter = (1 << (BITS // 4)) - 1
    even = words[0] & half
    low = (words[1] & words[2] & words[3]) & quarter
    high = (words[1] | words[2] | words[3]) & quarter
    return even | (low << (BITS // 2)) | (high << (3 * BITS // 4))


class Simulator:
    """Random simulation of each net's cone, with registers, macros and ports as
    leaves that take the same values in both netlists. Equal values stand for
    equal functions, which the equivalence check of the sign-off then proves."""

    def __init__(self, netlist, functions, anonymous):
        self.netlist = netlist
        self.functions = functions
        self.anonymous = anonymous
        self.memo = {}
        self.compiled = {}

    def leaf(self, cell, pin):
        key = self.anonymous.get(cell, register_key(cell))
        return random_value(f"{key}:{pin}")

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self.try_net(current)
            if pending:
                stack.extend(pending)
                if len(stack) > 500000:
                    raise SystemExit("eco_cones: combinational loop or cone too deep")
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def try_net(self, net):
        if net.startswith("const"):
            return (MASK if net == "const1" else 0), []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return random_value(f"undriven:{net}"), []
        cell, pin = driver
        if cell == "port":
            return random_value(f"port:{net}"), []
        master, bits = self.netlist.connections[cell]
        if SEQUENTIAL.match(master):
            return self.leaf(cell, pin), []
        inputs = [(p, n) for p, n in bits.items() if self.netlist.direction(master, p) != "OUTPUT"]
        pending = [n for _, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"eco_cones: no function for {master} pin {pin}")
            self.compiled[key] = compile(expression, f"{master}.{pin}", "eval")
        scope = {p: self.memo[n] for p, n in inputs}
        scope["MASK"] = MASK
        return eval(self.compiled[key], {"__builtins__": {}}, scope), []


def anonymous_keys(netlist, functions, rounds=4):
    """Key each register that synthesis left unnamed by the value of its D input"""
    unnamed = [cell for cell, (master, _) in netlist.connections.items()
               if SEQUENTIAL.match(master) and re.match(r"^_\d+_$", cell)]
    keys = {cell: f"unnamed:{netlist.path}:{cell}" for cell in unnamed}
    for _ in range(rounds):
        simulator = Simulator(netlist, functions, keys)
        updated = {}
        for cell in unnamed:
            master, bits = netlist.connections[cell]
            updated[cell] = "unnamed:" + hashlib.sha1(str(simulator.net(bits["D"])).encode()).hexdigest()
        if updated == keys:
            break
        keys = updated
    return keys


def roots(netlist, keys):
    """Every input pin of a sequential cell or macro, and every output port"""
    result = {}
    for cell, (master, bits) in netlist.connections.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in bits.items():
            if netlist.direction(master, pin) == "OUTPUT" or pin in TEST_PINS:
                continue
            result[(keys.get(cell, register_key(cell)), pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            for net in netlist.expand(port):
                result[("port", net)] = net
    return result


class Support:
    """The leaves (registers, macros and ports) that a net's cone reads, by key,
    with the net that each leaf drives"""

    def __init__(self, netlist, keys):
        self.netlist = netlist
        self.keys = keys

    def leaves(self, net):
        result = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("const"):
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            cell, pin = driver
            if cell == "port":
                result.add((f"port:{current}", current))
                continue
            master, bits = self.netlist.connections[cell]
            if SEQUENTIAL.match(master):
                result.add((f"{self.keys.get(cell, register_key(cell))}:{pin}", current))
                continue
            for input_pin, input_net in bits.items():
                if self.netlist.direction(master, input_pin) != "OUTPUT":
                    stack.append(input_net)
        return frozenset(result)


def truth_table(output, inputs):
    """The output as a function of the inputs over every simulated pattern, or
    None where two patterns with equal inputs give different outputs"""
    table = {}
    for bit in range(BITS):
        index = 0
        for position, value in enumerate(inputs):
            index |= ((value >> bit) & 1) << position
        out = (output >> bit) & 1
        if table.setdefault(index, out) != out:
            return None
    return table


def map_functions(decomposed, arguments, routed, routed_registers, mapping, directions):
    """Map the decomposed functions to cells with Yosys and ABC"""
    # Map each register group apart, so that no gate is shared between
    # registers that lie apart, such as the same register of two ports
    groups = defaultdict(dict)
    for key, entry in decomposed.items():
        groups[re.sub(r"\\\[\d+\\\]$", "", key[0])][key] = entry
    cells = {}
    new_nets = set()
    for number, group in enumerate(sorted(groups)):
        group_cells, group_nets = map_group(groups[group], f"{number}_", arguments, routed, routed_registers,
                                            mapping, directions)
        cells.update(group_cells)
        new_nets |= group_nets
    return cells, new_nets


# Cells of the last gates in front of a changed register, which take the
# release's old next state (the late input) on one pin and early functions on
# the others
LATE_CELLS = {
    "BUF": ("BUFx2_ASAP7_75t_R", ["A"]),
    "INV": ("INVx1_ASAP7_75t_R", ["A"]),
    "AND2": ("AND2x2_ASAP7_75t_R", ["A", "B"]),
    "OR2": ("OR2x2_ASAP7_75t_R", ["A", "B"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "XOR2": ("XOR2x1_ASAP7_75t_R", ["A", "B"]),
    "AO21": ("AO21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "OAI21": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
}


def late_tree(function, size, late):
    """Shannon expansion of a function, given as a truth-table bit mask over
    size inputs, on its late inputs, so that each late input passes as few
    gates as the cofactors allow (one where the cofactors are equal, constant,
    complements or nested; two otherwise). Returns (tree, late depth, cells):
    a tree is ("early", mask) for a function of early inputs only, ("late",
    position) for a late input itself, or (gate, [trees]) in the order of the
    gate's pins in LATE_CELLS."""
    full = (1 << (1 << size)) - 1

    def cofactor(mask, position, value):
        result = 0
        for index in range(1 << size):
            source = (index | (1 << position)) if value else (index & ~(1 << position))
            if (mask >> source) & 1:
                result |= 1 << index
        return result

    def depends(mask, position):
        return cofactor(mask, position, 0) != cofactor(mask, position, 1)

    memo = {}

    def build(mask):
        if mask in memo:
            return memo[mask]
        remaining = [position for position in late if depends(mask, position)]
        if not remaining:
            memo[mask] = (("early", mask), 0, 0)
            return memo[mask]
        best = None
        for position in remaining:
            low, high = cofactor(mask, position, 0), cofactor(mask, position, 1)
            x = ("late", position)
            candidates = []
            if low == 0 and high == full:
                candidates.append(("BUF", [x], []))
            elif low == full and high == 0:
                candidates.append(("INV", [x], []))
            elif low == 0:
                candidates.append(("AND2", [x, None], [high]))
            elif high == full:
                candidates.append(("OR2", [x, None], [low]))
            elif high == 0:
                candidates.append(("NOR2", [x, None], [full ^ low]))
            elif low == full:
                candidates.append(("NAND2", [x, None], [full ^ high]))
            elif high == full ^ low:
                candidates.append(("XOR2", [x, None], [low]))
            elif low & ~high == 0:
                candidates.append(("AO21", [x, None, None], [high, low]))
            elif high & ~low == 0:
                candidates.append(("OAI21", [x, None, None], [full ^ low, full ^ high]))
            else:
                candidates.append(("XOR2", [None, ("AND2", [x, None])], [low, low ^ high]))
            for gate, pins, masks in candidates:
                children = [build(child) for child in masks]
                depth = 1 + max([0] + [child[1] for child in children])
                cells = 1 + sum(child[2] for child in children)
                iterator = iter(children)

                def fill(pin_list):
                    filled = []
                    for pin in pin_list:
                        if pin is None:
                            filled.append(next(iterator)[0])
                        elif pin[0] == "AND2":
                            filled.append(("AND2", fill(pin[1])))
                        else:
                            filled.append(pin)
                    return filled

                filled = fill(pins)
                if gate == "XOR2" and isinstance(filled[1], tuple) and filled[1][0] == "AND2":
                    depth += 1
                    cells += 1
                score = (depth, cells)
                if best is None or score < best[0]:
                    best = (score, ((gate, filled), depth, cells))
        memo[mask] = best[1]
        return memo[mask]

    return build(function)


def map_group(decomposed, prefix, arguments, routed, routed_registers, mapping, directions):
    """Map one group of decomposed functions. Where a function reads the
    release's old next state, which arrives late in the cycle, the old next
    state enters only the last gates (late_tree), and Yosys and ABC map the
    early cofactors"""
    import os
    import subprocess
    import tempfile

    work = tempfile.mkdtemp(prefix="eco_cones_")
    nets = {}
    lines = []
    outputs = []
    early_outputs = {}
    trees = []
    for key, (inputs, table, unseen) in sorted(decomposed.items()):
        register = key[0]
        names = []
        late = []
        for position, (kind, name, _) in enumerate(inputs):
            if kind == "old_next":
                net = routed.connections[routed_registers[name]][1]["D"]
                late.append(position)
            elif kind == "register":
                net = routed.connections[routed_registers[name]][1]["QN"]
            else:
                net = mapping[name][1]
            port = nets.setdefault(net, f"in{len(nets)}")
            names.append(port)
        size = len(inputs)
        mask = 0
        for index, value in table.items():
            if value:
                mask |= 1 << index
        target = arguments.prefix + "next_" + register
        tree, depth, count = late_tree(mask, size, late)
        # Patterns that no simulation gave are mostly ones that no input can
        # give (an old next state of 1 in reset): where there are few, take
        # the values for them that put the fewest gates behind the old next
        # state. The equivalence check of the sign-off proves the result.
        if late and 0 < len(unseen) <= 12:
            base = mask
            for index in unseen:
                base &= ~(1 << index)
            best = (depth, count, mask)
            for choice in range(1 << len(unseen)):
                trial = base
                for bit, index in enumerate(unseen):
                    if (choice >> bit) & 1:
                        trial |= 1 << index
                _, trial_depth, trial_count = late_tree(trial, size, late)
                if (trial_depth, trial_count) < best[:2]:
                    best = (trial_depth, trial_count, trial)
            mask = best[2]
            tree, depth, count = late_tree(mask, size, late)
        if tree[0] == "early":
            early_outputs[(tuple(names), mask, target)] = target
        else:
            trees.append((target, tree, names))
            log(f"map {register}: old next state through {depth} gates, {count} late cells")

        def collect(node):
            if node[0] == "early":
                early_outputs.setdefault((tuple(names), node[1], None), None)
            elif node[0] != "late":
                for child in node[1]:
                    collect(child)

        if tree[0] != "early":
            collect(tree)
    # One output of the mapped module for each early function
    output_of = {}
    for (names, mask, target) in sorted(early_outputs, key=lambda entry: (entry[2] is None, str(entry))):
        if (names, mask) in output_of and target is None:
            continue
        output = f"out{len(outputs)}"
        net = target if target is not None else f"{arguments.prefix}function_{prefix}early_{len(outputs)}"
        outputs.append((output, net))
        output_of.setdefault((names, mask), net)
        size = len(names)
        terms = []
        for index in range(1 << size):
            if (mask >> index) & 1:
                literals = [name if (index >> position) & 1 else f"~{name}" for position, name in enumerate(names)]
                terms.append("(" + " & ".join(literals) + ")")
        lines.append(f"  assign {output} = " + (" | ".join(terms) if terms else "1'b0") + ";")
    with open(f"{work}/patch.v", "w") as out:
        ports = [port for port in nets.values()] + [output for output, _ in outputs]
        out.write(f"module eco_patch({', '.join(ports)});\n")
        for port in nets.values():
            out.write(f"  input {port};\n")
        for output, _ in outputs:
            out.write(f"  output {output};\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    liberty = " ".join(f"-liberty {path}" for path in arguments.map_liberty)
    script = (f"read_verilog {work}/patch.v; synth -flatten -top eco_patch; "
              f"abc {liberty} -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -D 1250; "
              f"opt_clean -purge; hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L; "
              f"insbuf -buf BUFx2_ASAP7_75t_R A Y; write_verilog -noattr {work}/mapped.v")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise SystemExit(f"eco_cones: Yosys could not map the decomposed functions: {result.stderr[-400:]}")
    mapped = Netlist(f"{work}/mapped.v", directions)
    port_nets = {port: net for net, port in nets.items()}
    port_nets.update({output: net for output, net in outputs})
    cells = {}
    new_nets = {net for _, net in outputs}
    for cell, (master, bits) in sorted(mapped.connections.items()):
        pins = {}
        for pin, net in bits.items():
            if net in port_nets:
                pins[pin] = port_nets[net]
            else:
                pins[pin] = arguments.prefix + "function_" + prefix + net
                new_nets.add(pins[pin])
        cells[arguments.prefix + "function_" + prefix + cell.strip("_").replace("$", "_")] = (master, pins)
    for output, net in outputs:
        if mapped.driver.get(output) is None:
            raise SystemExit(f"eco_cones: no cell drives {output} of the decomposed functions")
        if mapped.driver[output][0] == "port":
            raise SystemExit(f"eco_cones: {output} of the decomposed functions is a wire from an input")

    # The last gates, with the old next states on their late pins
    count = [0]

    def emit(node, names, net):
        if node[0] == "late":
            return port_nets[names[node[1]]]
        if node[0] == "early":
            return output_of[(tuple(names), node[1])]
        gate, children = node
        master, pin_names = LATE_CELLS[gate]
        if net is None:
            net = f"{arguments.prefix}function_{prefix}late_{count[0]}"
            count[0] += 1
        pins = {pin: emit(child, names, None) for pin, child in zip(pin_names, children)}
        pins["Y"] = net
        cells[f"{arguments.prefix}function_{prefix}late_cell_{count[0]}"] = (master, pins)
        count[0] += 1
        new_nets.add(net)
        return net

    for target, tree, names in trees:
        emit(tree, names, target)
    return cells, new_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--decompose-inputs", type=int, default=6,
                        help="most leaves that only the patch reads in a register's decomposed next state")
    parser.add_argument("--map-liberty", nargs="+", default=[],
                        help="Liberty files for mapping the decomposed functions")
    parser.add_argument("--exact-roots", default="",
                        help="pattern of registers whose change random patterns cannot reach, copied gate for gate")
    parser.add_argument("--leaf-cells", default="",
                        help="pattern of further cells, such as hardened blocks, whose outputs are cone leaves")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    global SEQUENTIAL
    if arguments.leaf_cells:
        SEQUENTIAL = re.compile(SEQUENTIAL.pattern[:-1] + "|" + arguments.leaf_cells + ")")
    directions = read_directions(arguments.lef)
    log(f"reading {arguments.old_synth}")
    old = Netlist(arguments.old_synth, directions)
    log(f"reading {arguments.new_synth}")
    new = Netlist(arguments.new_synth, directions)
    log(f"reading {arguments.routed}")
    routed = Netlist(arguments.routed, directions)
    log(f"cells: release synthesis {len(old.cells)}, patched synthesis {len(new.cells)}, routed {len(routed.cells)}")

    functions = read_functions(arguments.liberty)
    old_keys = anonymous_keys(old, functions)
    new_keys = anonymous_keys(new, functions)
    old_hash = Simulator(old, functions, old_keys)
    new_hash = Simulator(new, functions, new_keys)

    # Find the roots whose cone changed, and the sequential cells that are new
    old_roots = roots(old, old_keys)
    new_roots = roots(new, new_keys)
    changed = []
    for key, net in sorted(new_roots.items()):
        if key not in old_roots:
            changed.append((key, net, "new"))
        elif new_hash.net(net) != old_hash.net(old_roots[key]):
            changed.append((key, net, "changed"))
    # Registers named on the command line are taken as changed whatever the
    # simulation gave, and their cones are copied gate for gate
    exact = set()
    if arguments.exact_roots:
        pattern = re.compile(arguments.exact_roots)
        for key, net in sorted(new_roots.items()):
            if key[0] != "port" and key[1] == "D" and pattern.search(key[0].replace("\\", "")):
                exact.add(key)
                if all(entry[0] != key for entry in changed):
                    changed.append((key, net, "changed"))
        if not exact:
            raise SystemExit(f"eco_cones: --exact-roots {arguments.exact_roots} matches no register")
        log(f"{len(exact)} registers taken as changed by name")
    removed_roots = sorted(key for key in old_roots if key not in new_roots)
    log(f"{len(changed)} roots with a new or changed cone, {len(removed_roots)} roots gone")
    if removed_roots:
        raise SystemExit(f"eco_cones: the patch removes sequential cells, which this flow does not handle: {removed_roots[:5]}")

    # Nets of the release that carry a given function, by hash, where the
    # routed netlist still has the net
    available = {}
    for net in sorted(old.driver):
        if net.startswith("const"):
            continue
        value = old_hash.net(net)
        if net in routed.driver and value not in available:
            available[value] = net
    routed_registers = {old_keys.get(cell, register_key(cell)): cell for cell, (master, _) in routed.connections.items()
                        if SEQUENTIAL.match(master)}

    # New sequential cells, named as the patched synthesis names them
    new_sequential = {}
    for cell, (master, bits) in new.connections.items():
        if SEQUENTIAL.match(master) and new_keys.get(cell, register_key(cell)) not in routed_registers:
            if not master.startswith("DFFHQN"):
                raise SystemExit(f"eco_cones: new sequential cell {cell} is a {master}, which this flow does not place")
            new_sequential[cell] = (master, bits)

    # Map a net of the patched synthesis to a routed net, copying its driver
    # when the release has no net of that function
    mapping = {}
    copied = {}

    def map_net(net, reuse=True):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapping:
                stack.pop()
                continue
            if current.startswith("const"):
                raise SystemExit(f"eco_cones: constant {current} reaches a cone input")
            driver = new.driver.get(current)
            if driver is None:
                raise SystemExit(f"eco_cones: net {current} of the patched synthesis has no driver")
            cell, pin = driver
            if cell == "port":
                mapping[current] = ("port", current)
                stack.pop()
                continue
            master, bits = new.connections[cell]
            if SEQUENTIAL.match(master):
                key = new_keys.get(cell, register_key(cell))
                if cell in new_sequential:
                    mapping[current] = ("new", arguments.prefix + "net_" + current)
                else:
                    routed_master, routed_bits = routed.connections[routed_registers[key]]
                    routed_net = routed_bits.get(pin)
                    if routed_net is None:
                        raise SystemExit(f"eco_cones: routed {routed_registers[key]} has no {pin} net")
                    mapping[current] = ("old", routed_net)
                stack.pop()
                continue
            value = new_hash.net(current)
            if reuse and value in available:
                mapping[current] = ("old", available[value])
                stack.pop()
                continue

            # Take the complement of a release net through one new inverter
            if reuse and MASK ^ value in available:
                inverter = arguments.prefix + "inv_" + current
                copied[inverter] = (arguments.inverter, {"A": ("old", available[MASK ^ value]),
                                                         "Y": current})
                mapping[current] = ("new", arguments.prefix + "net_" + current)
                stack.pop()
                continue
            inputs = [n for p, n in sorted(bits.items())
                      if new.direction(master, p) != "OUTPUT" and not n.startswith("const")]
            pending = [n for n in inputs if n not in mapping]
            if pending:
                stack.extend(pending)
                continue
            copied[cell] = (master, bits)
            mapping[current] = ("new", arguments.prefix + "net_" + current)
            stack.pop()

    # Write a changed register's new next state as a small function of its
    # group's old next states and outputs and of the leaves that only the
    # patch reads, where random simulation shows that it is one. The release's
    # cone then stays as it is, and the new logic sits in front of the
    # register's D pin alone.
    old_support = Support(old, old_keys)
    new_support = Support(new, new_keys)
    decomposed = {}
    for key, net, kind in changed:
        if kind != "changed" or key[0] == "port" or key in exact:
            continue
        group = re.sub(r"\\\[\d+\\\]$", "", key[0])
        members = sorted(other for other in changed if other[2] == "changed" and other[0][1] == key[1]
                         and re.sub(r"\\\[\d+\\\]$", "", other[0][0]) == group)
        old_leaves = {leaf_key for leaf_key, _ in old_support.leaves(old_roots[key])}
        extra = {(leaf_key, leaf_net) for leaf_key, leaf_net in new_support.leaves(net) if leaf_key not in old_leaves}
        if len(extra) > arguments.decompose_inputs:
            continue
        inputs = []
        for other_key, _, _ in members:
            inputs.append(("old_next", other_key[0], old_hash.net(old_roots[other_key])))
            cell = routed_registers[other_key[0]]
            inputs.append(("register", other_key[0], old_hash.leaf(cell, "QN")))
        for leaf_key, leaf_net in sorted(extra):
            inputs.append(("leaf", leaf_net, new_hash.net(leaf_net)))
        for leaf_key, leaf_net in sorted(new_support.leaves(net)):
            if "reset" in leaf_key and all(entry[1] != leaf_net for entry in inputs):
                inputs.append(("leaf", leaf_net, new_hash.net(leaf_net)))
        if len(inputs) > arguments.decompose_inputs + 4:
            continue
        output = new_hash.net(net)
        if truth_table(output, [value for _, _, value in inputs]) is None:
            continue

        # Keep only the inputs that the function needs
        for position in reversed(range(len(inputs))):
            trial = inputs[:position] + inputs[position + 1:]
            if truth_table(output, [value for _, _, value in trial]) is not None:
                inputs = trial
        table = truth_table(output, [value for _, _, value in inputs])

        # A pattern that no simulation gave takes the value of the nearest one
        # that did. Such patterns are mostly ones that no input can give, such
        # as an old next state of 1 in reset, and the equivalence check of the
        # sign-off proves the result.
        unseen = [index for index in range(2 ** len(inputs)) if index not in table]
        for index in unseen:
            nearest = min(table, key=lambda seen: (bin(seen ^ index).count("1"), seen))
            table[index] = table[nearest]
        if unseen:
            log(f"decompose {key[0]}: {len(unseen)} of {2 ** len(inputs)} patterns not simulated")
        decomposed[key] = (inputs, table, unseen)
        log(f"decompose {key[0]}: {len(inputs)} inputs, {sum(table.values())} of {len(table)} patterns high, "
            f"inputs {[(kind, name) for kind, name, _ in inputs]}")
    log(f"{len(decomposed)} changed registers written as functions of their old next state")

    # Copy the named registers' cones first, gate for gate back to registers,
    # macros and ports, so that no other cone has mapped one of their nets to
    # a release net of the same function but another structure
    cone_sizes = {}
    exact_cells = set()
    for key, net, kind in sorted(changed, key=lambda entry: entry[0] not in exact):
        if key in decomposed:
            cone_sizes[key] = 0
            continue
        before = set(copied)
        map_net(net, reuse=key not in exact)
        cone_sizes[key] = len(copied) - len(before)
        if key in exact:
            exact_cells |= set(copied) - before
    for key, (inputs, table, _) in decomposed.items():
        for kind, name, _ in inputs:
            if kind == "leaf":
                map_net(name)
    for cell, (master, bits) in new_sequential.items():
        for pin, net in bits.items():
            if new.direction(master, pin) != "OUTPUT" and pin != "CLK" and not net.startswith("const"):
                map_net(net)

    # Every output of a copied cell needs a net, even one that only the copy reads
    for cell, (master, bits) in copied.items():
        for pin, net in bits.items():
            if isinstance(net, tuple):
                continue
            if new.direction(master, pin) == "OUTPUT" and net not in mapping:
                mapping[net] = ("new", arguments.prefix + "net_" + net)

    # Rewire each changed root of the release to its new net, and sweep the
    # cells that then drive nothing
    rewires = []
    for key, net, kind in changed:
        if kind != "changed":
            continue
        register, pin = key
        if register == "port":
            raise SystemExit(f"eco_cones: output port {net} changed, which this flow does not handle")
        routed_cell = routed_registers[register]
        routed_net = routed.connections[routed_cell][1].get(pin)
        if key in decomposed:
            target = arguments.prefix + "next_" + register
        else:
            target = mapping[net][1]
        if routed_net == target:
            continue
        rewires.append((routed_cell, pin, routed_net, target))

    # Map the decomposed functions to cells, with the release's old next
    # states, the registers' outputs and the new leaves as inputs
    function_cells = {}
    function_nets = set()
    if decomposed:
        function_cells, function_nets = map_functions(decomposed, arguments, routed, routed_registers, mapping,
                                                      directions)

    # Count the new cells' inputs on the release's nets as loads, so that a
    # net that feeds new logic is never swept
    loads = {net: list(entries) for net, entries in routed.loads.items()}
    for cell, pin, old_net, target in rewires:
        loads[old_net] = [entry for entry in loads.get(old_net, []) if entry != (cell, pin)]
    for cell, (master, bits) in copied.items():
        for pin, net in bits.items():
            if isinstance(net, tuple):
                loads.setdefault(net[1], []).append((cell, pin))
            elif new.direction(master, pin) != "OUTPUT" and mapping.get(net, ("", ""))[0] == "old":
                loads.setdefault(mapping[net][1], []).append((cell, pin))
    for cell, (master, pins) in function_cells.items():
        for pin, net in pins.items():
            if routed.direction(master, pin) != "OUTPUT" and net in routed.driver:
                loads.setdefault(net, []).append((cell, pin))
    dead = set()
    queue = sorted({old_net for _, _, old_net, _ in rewires})
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell = driver[0]
        master, bits = routed.connections[cell]
        if SEQUENTIAL.match(master) or PHYSICAL.match(master) or cell in dead:
            continue
        outputs = [n for p, n in bits.items() if routed.direction(master, p) == "OUTPUT"]
        if any(loads.get(n) for n in outputs):
            continue
        dead.add(cell)
        for pin, input_net in bits.items():
            if routed.direction(master, pin) != "OUTPUT":
                loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] != cell]
                queue.append(input_net)
    reused_nets = sorted({target for kind, target in mapping.values() if kind == "old"})

    # Write the Tcl that applies the patch to the routed database
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from\n")
        out.write(f"#   release synthesis {arguments.old_synth}\n")
        out.write(f"#   patched synthesis {arguments.new_synth}\n")
        out.write(f"#   routed netlist {arguments.routed}\n")
        new_nets = sorted({target for kind, target in mapping.values() if kind == "new"} | function_nets)
        out.write("set eco_new_nets {\n")
        for net in new_nets:
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_new_cells {\n")
        for cell in sorted(copied):
            master, bits = copied[cell]
            pins = []
            for pin, net in sorted(bits.items()):
                if isinstance(net, tuple):
                    pins.append(f"{{{pin}}} {{{net[1]}}}")
                    continue
                if net.startswith("const"):
                    raise SystemExit(f"eco_cones: copied cell {cell} has a constant on {pin}")
                pins.append(f"{{{pin}}} {{{mapping[net][1]}}}")
            name = cell if cell.startswith(arguments.prefix) else arguments.prefix + cell
            out.write(f"  {{{name}}} {master} {{{' '.join(pins)}}}\n")
        for cell in sorted(function_cells):
            master, pins = function_cells[cell]
            text = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{cell}}} {master} {{{text}}}\n")
        out.write("}\n")
        out.write("set eco_new_flops {\n")
        for cell in sorted(new_sequential):
            master, bits = new_sequential[cell]
            pins = []
            for pin, net in sorted(bits.items()):
                if pin == "CLK":
                    pins.append(f"{{{pin}}} {{clock:{net}}}")
                else:
                    pins.append(f"{{{pin}}} {{{mapping[net][1]}}}")
            out.write(f"  {{{cell}}} {master} {{{' '.join(pins)}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for cell, pin, old_net, target in rewires:
            out.write(f"  {{{cell}}} {pin} {{{old_net}}} {{{target}}}\n")
        out.write("}\n")
        out.write("set eco_exact_cells {\n")
        for cell in sorted(exact_cells):
            name = cell if cell.startswith(arguments.prefix) else arguments.prefix + cell
            out.write(f"  {{{name}}}\n")
        out.write("}\n")
        out.write("set eco_dead_cells {\n")
        for cell in sorted(dead):
            out.write(f"  {{{cell}}}\n")
        out.write("}\n")

    # Summary of the roots and cones
    with open(arguments.summary, "w") as out:
        out.write(f"roots {len(changed)}\n")
        for key, net, kind in changed:
            out.write(f"root {kind} {key[0]} {key[1]} cells {cone_sizes[key]}\n")
        out.write(f"decomposed_registers {len(decomposed)}\n")
        out.write(f"function_cells {len(function_cells)}\n")
        out.write(f"copied_cells {len(copied)}\n")
        out.write(f"exact_cone_cells {len(exact_cells)}\n")
        out.write(f"new_flops {len(new_sequential)}\n")
        out.write(f"rewired_pins {len(rewires)}\n")
        out.write(f"dead_cells {len(dead)}\n")
        out.write(f"reused_nets {len(reused_nets)}\n")
        by_master = defaultdict(int)
        for cell, (master, _) in copied.items():
            by_master[master] += 1
        for master in sorted(by_master):
            out.write(f"copied {master} {by_master[master]}\n")
    log(f"{len(changed)} roots, {len(decomposed)} decomposed into {len(function_cells)} cells, "
        f"{len(copied)} cells copied, {len(new_sequential)} new flops, "
        f"{len(rewires)} pins rewired, {len(dead)} cells swept, {len(reused_nets)} routed nets reused")


if __name__ == "__main__":
    main()
