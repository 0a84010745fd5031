#!/usr/bin/env python3
# Cell count by unit

import argparse
import collections
import glob
import os
import re
import sys

# Units of each level, by RTL file of a register and by instance name of a
# clock gate, macro or slice. A port of the level counts with the unit that
# drives or takes it.
UNITS = {
    "mca_slice": {
        "order": [
            "Slot array", "Searches", "Credit counters", "Credit crossing",
            "Grant and store access", "Read register and corrector",
            "Output queues", "Segment report", "Input registers and resets",
        ],
        "files": {
            "mca_slot_array": "Slot array",
            "mca_search": "Searches",
            "mca_credit": "Credit counters",
            "mca_credit_fifo": "Credit crossing",
            "mca_sync": "Credit crossing",
            "mca_grant": "Grant and store access",
            "mca_read_path": "Read register and corrector",
            "mca_secded_dec": "Read register and corrector",
            "mca_out_queue": "Output queues",
            "mca_seg_report": "Segment report",
            "mca_slice": "Input registers and resets",
            "mca_reset_sync": "Input registers and resets",
        },
        "instances": [
            (r"u_slot_array\.", "Slot array"),
            (r"port\[\d+\]\.u_credit_fifo\.", "Credit crossing"),
            (r"port\[\d+\]\.u_out_queue\.", "Output queues"),
            (r"u_read_path\.", "Read register and corrector"),
            (r"u_store\.", "Grant and store access"),
            (r"u_code_gate\.", "Input registers and resets"),
        ],
        "ports": [
            (r"egr_", "Output queues"),
            (r"seg_done", "Segment report"),
            (r"ecc_", "Read register and corrector"),
            (r"", "Input registers and resets"),
        ],
    },
    "mca_top": {
        "order": [
            "Ingress", "Configuration registers", "Encoder and west broadcast",
            "Spine columns", "Slot release", "Free-slot return",
            "Credit registers", "Reset and ties",
        ],
        "files": {
            "mca_ingress": "Ingress",
            "mca_config": "Configuration registers",
            "mca_broadcast": "Encoder and west broadcast",
            "mca_secded_enc": "Encoder and west broadcast",
            "mca_spine_column": "Spine columns",
            "mca_release": "Slot release",
            "mca_find_first": "Slot release",
            "mca_slot_decode": "Slot release",
            "mca_free_return": "Free-slot return",
            "mca_credit_input": "Credit registers",
            "mca_reset_sync": "Reset and ties",
            "mca_top": "Reset and ties",
        },
        "instances": [
            (r"u_ingress\.", "Ingress"),
            (r"u_broadcast\.", "Encoder and west broadcast"),
            (r"u_column_\d\.", "Spine columns"),
            (r"u_release\.", "Slot release"),
            (r"u_slice_\d+/crd_", "Credit registers"),
            (r"u_slice_\d+/", "Spine columns"),
        ],
        "ports": [
            (r"desc_", "Ingress"),
            (r"free_", "Free-slot return"),
            (r"", "Reset and ties"),
        ],
    },
}

# Cells that the flow adds after synthesis, by instance name
ADDED_KINDS = [
    ("Hold buffers", r"hold\d"),
    ("Port buffers", r"(input|output)\d"),
    ("Repair buffers and clones", r"(place|fanout|wire|load_slew|rebuffer|clone|split|max_length|max_cap)\d"),
    ("Clock tree", r"(clkbuf|clkload|delaybuf|clock_delay|clk_|mac_clk_)"),
    ("Slew ECO buffers", r".*_slew$"),
    ("Scan buffers", r"(scan_in_.*buffer|scan_en_.*buffer)$"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")


def progress(message):
    print(f"size_breakdown: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"size_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Read the size and output pins of every LEF macro
def read_lefs(paths):
    size = {}
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    size[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return size, outputs, blocks


# Split a pin connection into its nets, constants left out
def split_connection(text):
    nets = []
    for token in re.findall(r"\\\S+|[^\s,{}]+", text):
        if not re.match(r"\d+'", token):
            nets.append(token.lstrip("\\"))
    return nets


# Read the instances, assigns and ports of a flat netlist
def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]

    ports = {}
    for direction, declaration in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
        bus = re.match(r"(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", declaration.strip())
        names = [name.strip().lstrip("\\") for name in bus.group(3).split(",")]
        for name in names:
            if bus.group(1) is not None:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    aliases = []
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        left_nets = split_connection(left)
        right_nets = split_connection(right)
        if len(left_nets) == len(right_nets):
            aliases.extend(zip(left_nets, right_nets))

    instances = []
    statement = re.compile(r"^\s*(?P<master>[A-Za-z]\w*)\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>.*?)\);", re.M | re.S)
    previous = 0
    for match in statement.finditer(body):
        master = match.group("master")
        before = body[previous:match.start()]
        before = before[before.rfind(";") + 1:]
        previous = match.end()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        source = re.search(r'src\s*=\s*"([^":]+)', before)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group("pins")):
            pins[pin] = split_connection(connection)
        instances.append({
            "master": master,
            "name": match.group("name").lstrip("\\").strip(),
            "source": os.path.splitext(os.path.basename(source.group(1)))[0] if source else None,
            "pins": pins,
        })
    return instances, ports, aliases


def unit_of_instance(level, instance, pin=None):
    name = instance["name"] if pin is None else f"{instance['name']}/{pin}"
    for pattern, unit in level["instances"]:
        if re.match(pattern, name):
            return unit
    if instance["source"] in level["files"]:
        return level["files"][instance["source"]]
    return None


# Share every cell among the units whose registers or ports it feeds
def attribute(level, instances, ports, aliases, outputs, blocks):
    canonical = {}

    def find(net):
        while canonical.get(net, net) != net:
            net = canonical[net]
        return net

    for left, right in aliases:
        canonical[find(left)] = find(right)

    sinks = collections.defaultdict(list)
    for index, instance in enumerate(instances):
        for pin, nets in instance["pins"].items():
            if pin in outputs.get(instance["master"], ()):
                continue
            for net in nets:
                sinks[find(net)].append((index, pin))
    port_sinks = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "output":
            port_sinks[find(port)].append(port)

    def port_unit(port):
        for pattern, unit in level["ports"]:
            if re.match(pattern, port):
                return unit
        return None

    # Give each register, gate, macro and output port its unit
    endpoint_unit = {}
    unknown = 0
    for index, instance in enumerate(instances):
        if instance["master"] in blocks:
            endpoint_unit[index] = None
        elif SEQUENTIAL.match(instance["master"]):
            unit = unit_of_instance(level, instance)
            if unit is None:
                unknown += 1
            endpoint_unit[index] = unit
    if unknown:
        fail(f"{unknown} registers belong to no unit")

    # Walk each cell's fan-out to the registers and ports that it feeds
    reach = {}

    def units_of(index):
        if index in reach:
            return reach[index]
        reach[index] = frozenset()
        found = set()
        instance = instances[index]
        for pin in outputs.get(instance["master"], ()):
            for net in instance["pins"].get(pin, []):
                net = find(net)
                for sink, sink_pin in sinks.get(net, []):
                    if sink in endpoint_unit:
                        unit = endpoint_unit[sink]
                        if unit is None:
                            unit = unit_of_instance(level, instances[sink], sink_pin)
                        if unit:
                            found.add(unit)
                    else:
                        found |= units_of(sink)
                for port in port_sinks.get(net, []):
                    unit = port_unit(port)
                    if unit:
                        found.add(unit)
        reach[index] = frozenset(found)
        return reach[index]

    sys.setrecursionlimit(100000)
    shares = []
    for index, instance in enumerate(instances):
        if index in endpoint_unit:
            unit = endpoint_unit[index]
            shares.append({unit: 1.0} if unit else {})
        else:
            units = units_of(index)
            shares.append({unit: 1.0 / len(units) for unit in units})
    return shares


def synthesis_table(level_name, netlist, size, outputs, blocks):
    level = UNITS[level_name]
    progress(f"reading {netlist}")
    instances, ports, aliases = read_netlist(netlist, level_name)
    progress(f"{len(instances)} instances, {len(ports)} port bits")
    shares = attribute(level, instances, ports, aliases, outputs, blocks)

    totals = {unit: collections.Counter() for unit in level["order"]}
    totals["No load"] = collections.Counter()
    shared_cells = 0
    for instance, share in zip(instances, shares):
        master = instance["master"]
        if master in blocks:
            continue
        if master not in size:
            fail(f"no LEF size for {master}")
        if not share:
            share = {"No load": 1.0}
        if len(share) > 1:
            shared_cells += 1
        for unit, fraction in share.items():
            totals[unit]["cells"] += fraction
            totals[unit]["area"] += fraction * size[master]
            if master.startswith("DFF"):
                totals[unit]["flops"] += fraction
            if BUFFER.match(master):
                totals[unit]["buffers"] += fraction
    cells = sum(total["cells"] for total in totals.values())
    area = sum(total["area"] for total in totals.values())
    progress(f"{cells:.0f} cells, {area:.1f} um2, {shared_cells} cells shared between units")
    return totals, cells, area, shared_cells


def routed_table(level_name, netlist, size, blocks):
    progress(f"reading {netlist}")
    instances, _, _ = read_netlist(netlist, level_name)
    kinds = collections.OrderedDict((kind, collections.Counter()) for kind, _ in ADDED_KINDS)
    kinds["From synthesis"] = collections.Counter()
    for instance in instances:
        master = instance["master"]
        if master in blocks:
            continue
        kind = "From synthesis"
        for name, pattern in ADDED_KINDS:
            if re.match(pattern, instance["name"]):
                kind = name
                break
        kinds[kind]["cells"] += 1
        kinds[kind]["area"] += size[master]
        if kind == "From synthesis" and BUFFER.match(master):
            kinds[kind]["buffers"] += 1
    progress(f"{sum(kind['cells'] for kind in kinds.values())} routed cells")
    return kinds


# Sum the own cells of each module of a synthesis that kept the hierarchy
def stat_table(level_name, path, blocks):
    level = UNITS[level_name]
    totals = collections.defaultdict(collections.Counter)
    text = open(path).read()
    parts = re.split(r"^=== (.*) ===$", text, flags=re.M)
    for module, body in zip(parts[1::2], parts[2::2]):
        if module == "design hierarchy":
            continue
        local = re.search(r"^\s+(\d+)\s+([\d.E+-]+) cells$", body, re.M)
        if not local:
            fail(f"{path}: no cell count for {module}")
        cells = int(local.group(1))
        area = float(local.group(2))
        for count, cell_area, master in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)$", body, re.M):
            if master in blocks:
                cells -= int(count)
                area -= float(cell_area)
        base, _, instance = module.lstrip("\\").partition("$")
        instance = instance.partition(".")[2] + "."
        unit = unit_of_instance(level, {"name": instance, "source": base})
        if unit is None:
            fail(f"{path}: module {module} belongs to no unit")
        totals[unit]["cells"] += cells
        totals[unit]["area"] += area
    progress(f"{sum(t['cells'] for t in totals.values())} cells with the hierarchy kept")
    return totals


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Share the cells of a flat netlist among the units of its level",
        epilog="example: scripts/size_breakdown.py mca_slice build/mca_slice/synth.v "
               "--routed build/mca_slice/final.v --lef build/kit/asap7/lef")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("synthesis", help="flat netlist from synthesis")
    parser.add_argument("--routed", help="routed netlist of the same level")
    parser.add_argument("--stat", help="Yosys stat report of a synthesis that kept every module")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or directories")
    args = parser.parse_args()

    # Read the cell sizes and pin directions
    paths = []
    for path in args.lef:
        paths.extend(sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path])
    size, outputs, blocks = read_lefs(paths)
    progress(f"{len(size)} LEF macros from {len(paths)} files")

    # Share the synthesized cells among the units
    totals, cells, area, shared = synthesis_table(args.level, args.synthesis, size, outputs, blocks)
    kept = stat_table(args.level, args.stat, blocks) if args.stat else None
    header = ["Unit", "Flops", "Cells", "Of which buffers", "Area (um2)"]
    if kept:
        header += ["Cells, hierarchy kept", "Area, hierarchy kept (um2)"]
    rows = []
    for unit, total in list(totals.items()) + [("Total", None)]:
        if total is None:
            total = sum(totals.values(), collections.Counter())
        elif total["cells"] < 0.5:
            continue
        row = [unit, f"{total['flops']:,.0f}", f"{total['cells']:,.0f}",
               f"{total['buffers']:,.0f}", f"{total['area']:,.1f}"]
        if kept:
            other = sum(kept.values(), collections.Counter()) if unit == "Total" else kept.get(unit, collections.Counter())
            row += [f"{other['cells']:,}", f"{other['area']:,.1f}"]
        rows.append(row)
    source = "the synthesized netlist" + (" and the report of a synthesis that kept every module" if args.stat else "")
    print(f".. Generated by scripts/size_breakdown.py {args.level} from {source}")
    print()
    print(list_table(header, rows))
    print()
    print(f".. {shared} cells feed more than one unit and are shared equally among them")

    # Sort the routed cells by the step that made them
    if args.routed:
        kinds = routed_table(args.level, args.routed, size, blocks)
        routed_cells = sum(kind["cells"] for kind in kinds.values())
        routed_area = sum(kind["area"] for kind in kinds.values())
        kept = kinds["From synthesis"]
        rows = [["Synthesis", f"{cells:,.0f}", f"{area:,.1f}"],
                ["Removed, merged or resized by the flow", f"{kept['cells'] - cells:+,.0f}", f"{kept['area'] - area:+,.1f}"]]
        for kind, total in kinds.items():
            if kind != "From synthesis" and total["cells"]:
                rows.append([kind, f"{total['cells']:+,}", f"{total['area']:+,.1f}"])
        rows.append(["Routed", f"{routed_cells:,}", f"{routed_area:,.1f}"])
        print()
        print(f".. Generated by scripts/size_breakdown.py {args.level} from the synthesized and routed netlists")
        print()
        print(list_table(["Step", "Cells", "Area (um2)"], rows))
        progress(f"routed cells from synthesis {kept['cells']}, of which buffers {kept['buffers']}")


if __name__ == "__main__":
    main()
