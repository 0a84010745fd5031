#!/usr/bin/env python3
"""Prove chosen registers' next-state functions equal in two flat netlists.

The sign-off's equivalence check stands open on the slice ECO's corrector
registers (signoff/pending, mca_slice_eco:equiv): it leaves them undecided,
since the release's layout and the patched synthesis build the same wide
parity trees in different orders. This own check stands in for those
registers only. For each register whose name matches --registers, in both
netlists, it compares:
  - the function at the D pin (a scan flop's functional input);
  - the clock: the same source, reached through the same number of
    inversions, and where a clock gate lies on the way, the function at the
    gate's enable.
Leaves are register outputs (QN, or the complement of Q), macro outputs and
input ports, matched by name, with --hold ports at a constant. The cones go
to ABC as one miter in BLIF, and ABC's BDD collapse decides each output
exactly. A register in one netlist only, a leaf that is not driven, an output
that is not constant 0, a time-out or an ABC failure fails the check.
"""

import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(__file__))
import eco_cones  # noqa: E402

CLOCK_GATE = re.compile(r"^ICG")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB)")


def truth_rows(expression, pins):
    """Rows of a BLIF cover for a Liberty function of the given pins"""
    code = compile(expression, "function", "eval")
    rows = []
    for values in itertools.product((0, 1), repeat=len(pins)):
        scope = dict(zip(pins, values))
        scope["MASK"] = 1
        if eval(code, {"__builtins__": {}}, scope) & 1:
            rows.append("".join(str(value) for value in values) + " 1")
    return rows


class Cones:
    """The cones of one netlist, written as BLIF with a prefix on inner nets"""

    def __init__(self, netlist, functions, prefix, hold):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.hold = hold
        self.lines = []
        self.done = {}
        self.leaves = set()

    def registers(self, pattern):
        found = {}
        for cell, (master, _) in self.netlist.connections.items():
            if eco_cones.SEQUENTIAL.match(master) and not master.startswith(("ICG", "fakeram")):
                key = eco_cones.register_key(cell).replace("\\", "")
                if pattern.search(key):
                    found[key] = cell
        return found

    def leaf(self, name, invert=False):
        self.leaves.add(name)
        if not invert:
            return name
        inverted = f"{self.prefix}not_{name}"
        if inverted not in self.done:
            self.lines.append(f".names {name} {inverted}\n0 1")
            self.done[inverted] = inverted
        return inverted

    def net(self, net):
        """The BLIF signal of a net, writing its cone"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.done:
                stack.pop()
                continue
            signal, pending = self.visit(current)
            if pending:
                stack.extend(pending)
                continue
            self.done[current] = signal
            stack.pop()
        return self.done[net]

    def visit(self, net):
        if net.startswith("const"):
            name = f"{self.prefix}{net}"
            self.lines.append(f".names {name}" + ("\n1" if net == "const1" else ""))
            return name, []
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"cone_equiv: {self.netlist.path}: net {net} has no driver")
        cell, pin = driver
        if cell == "port":
            if net in self.hold:
                name = f"{self.prefix}hold_{net}"
                self.lines.append(f".names {name}" + ("\n1" if self.hold[net] else ""))
                return name, []
            return self.leaf(f"port_{net}"), []
        master, bits = self.netlist.connections[cell]
        if master.startswith("fakeram") or eco_cones.SEQUENTIAL.match(master):
            if master.startswith("fakeram") or master.startswith("ICG"):
                return self.leaf(f"macro_{cell}_{pin}"), []
            key = eco_cones.register_key(cell).replace("\\", "")
            if pin == "QN":
                return self.leaf(f"reg_{key}"), []
            if pin == "Q":
                return self.leaf(f"reg_{key}", invert=True), []
            raise SystemExit(f"cone_equiv: {cell} output {pin} is not Q or QN")
        inputs = [(p, n) for p, n in bits.items() if self.netlist.direction(master, p) != "OUTPUT"]
        pending = [n for _, n in inputs if n not in self.done]
        if pending:
            return None, pending
        expression = self.functions.get(master, {}).get(pin)
        if expression is None:
            raise SystemExit(f"cone_equiv: no function for {master} pin {pin}")
        used = [p for p, _ in inputs if re.search(rf"\b{re.escape(p)}\b", expression)]
        name = f"{self.prefix}n{len(self.done)}"
        header = " ".join([self.done[dict(inputs)[p]] for p in used] + [name])
        rows = truth_rows(expression, used)
        self.lines.append(f".names {header}" + ("\n" + "\n".join(rows) if rows else ""))
        return name, []

    def clock(self, cell):
        """(source, inversions, enable net or None) of a register's clock"""
        net = self.netlist.connections[cell][1]["CLK"]
        inversions = 0
        enable = None
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise SystemExit(f"cone_equiv: clock net {net} of {cell} has no driver")
            source, pin = driver
            if source == "port":
                return net, inversions, enable
            master, bits = self.netlist.connections[source]
            if CLOCK_GATE.match(master):
                if enable is not None:
                    raise SystemExit(f"cone_equiv: {cell} is behind two clock gates")
                enable = bits["ENA"]
                net = bits["CLK"]
            elif CLOCK_CELL.match(master):
                if master.startswith("INV"):
                    inversions += 1
                net = bits["A"]
            else:
                raise SystemExit(f"cone_equiv: clock of {cell} passes {master} {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--implementation", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="pattern of register names")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    hold = {}
    for entry in arguments.hold:
        port, value = entry.split("=")
        hold[port] = int(value)
    directions = eco_cones.read_directions(arguments.lef)
    functions = eco_cones.read_functions(arguments.liberty)
    pattern = re.compile(arguments.registers)
    sides = []
    for prefix, path in (("a_", arguments.reference), ("b_", arguments.implementation)):
        sides.append(Cones(eco_cones.Netlist(path, directions), functions, prefix, hold))
    reference, implementation = sides
    registers_a = reference.registers(pattern)
    registers_b = implementation.registers(pattern)
    problems = []
    for key in sorted(set(registers_a) ^ set(registers_b)):
        problems.append(f"register {key} is in one netlist only")
    common = sorted(set(registers_a) & set(registers_b))
    if not common:
        problems.append(f"no register matches {arguments.registers} in both netlists")

    outputs = []
    for key in common:
        cells = (registers_a[key], registers_b[key])
        signals = [side.net(side.netlist.connections[cell][1]["D"]) for side, cell in zip(sides, cells)]
        outputs.append((f"D of {key}", signals))
        clocks = [side.clock(cell) for side, cell in zip(sides, cells)]
        if clocks[0][0] != clocks[1][0] or clocks[0][1] % 2 != clocks[1][1] % 2:
            problems.append(f"clock of {key}: {clocks[0][:2]} against {clocks[1][:2]}")
        if (clocks[0][2] is None) != (clocks[1][2] is None):
            problems.append(f"clock of {key}: gated in one netlist only")
        elif clocks[0][2] is not None:
            signals = [side.net(clock[2]) for side, clock in zip(sides, clocks)]
            outputs.append((f"clock enable of {key}", signals))

    leaves = sorted(reference.leaves | implementation.leaves)
    work = tempfile.mkdtemp(prefix="cone_equiv_")
    with open(f"{work}/miter.blif", "w") as blif:
        blif.write(".model miter\n.inputs " + " ".join(leaves) + "\n")
        blif.write(".outputs " + " ".join(f"m{index}" for index in range(len(outputs))) + "\n")
        for side in sides:
            blif.write("\n".join(side.lines) + "\n")
        for index, (_, (first, second)) in enumerate(outputs):
            blif.write(f".names {first} {second} m{index}\n10 1\n01 1\n")
        blif.write(".end\n")
    # collapse builds each output's BDD, and print_supp lists its support: an
    # output with support is a difference
    command = f"read_blif {work}/miter.blif; strash; collapse; print_supp"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"cone_equiv: ABC did not finish in {arguments.timeout} s: FAIL")
    support = {}
    for match in re.finditer(r"^\s*\d+\s+m(\d+)\s*:\s*Cone\s*=\s*\d+\.\s*Supp\s*=\s*(\d+)\.",
                             result.stdout, re.M):
        support[int(match.group(1))] = int(match.group(2))
    if len(support) != len(outputs):
        raise SystemExit(f"cone_equiv: ABC gave the support of {len(support)} of {len(outputs)} outputs: "
                         f"{result.stdout[-400:]} {result.stderr[-400:]}: FAIL")
    # The constants of the outputs without support, from a miter of those
    # outputs alone (collapsing a difference into an AIG can exceed ABC's
    # cube limit)
    constant = [index for index in range(len(outputs)) if support[index] == 0]
    literals = {}
    if constant:
        with open(f"{work}/miter.blif") as source, open(f"{work}/constant.blif", "w") as target:
            for line in source:
                if line.startswith(".outputs "):
                    line = ".outputs " + " ".join(f"m{index}" for index in constant) + "\n"
                target.write(line)
        command = (f"read_blif {work}/constant.blif; strash; collapse; strash; write_aiger -s {work}/out.aig")
        try:
            subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"cone_equiv: ABC did not finish in {arguments.timeout} s: FAIL")
        if not os.path.exists(f"{work}/out.aig"):
            raise SystemExit("cone_equiv: ABC wrote no AIG of the constant outputs: FAIL")
        with open(f"{work}/out.aig", "rb") as handle:
            header = handle.readline().split()
            if int(header[4]) != len(constant):
                raise SystemExit(f"cone_equiv: ABC wrote {header[4]} outputs for {len(constant)}: FAIL")
            for index in constant:
                literals[index] = int(handle.readline())
    lines = []
    for index, (name, _) in enumerate(outputs):
        if support[index] == 0 and index not in literals:
            raise SystemExit(f"cone_equiv: ABC wrote no constant for {name}: FAIL")
        equal = support[index] == 0 and literals[index] == 0
        if not equal:
            problems.append(f"{name} differs")
        lines.append(f"{'equal' if equal else 'DIFFERS'} {name}")
    verdict = "PASS" if not problems else "FAIL"
    with open(arguments.report, "w") as report:
        report.write(f"# cone_equiv: {arguments.implementation} against {arguments.reference}\n")
        report.write(f"# registers matching {arguments.registers}: {len(common)}; outputs compared: "
                     f"{len(outputs)}; leaves: {len(leaves)}; held: {hold}\n")
        report.write("\n".join(problems + lines) + f"\n{verdict}\n")
    print(f"cone_equiv: {len(common)} registers, {len(outputs)} functions compared by BDD, "
          f"{len(problems)} problems: {verdict}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
