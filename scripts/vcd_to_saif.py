#!/usr/bin/env python3
# Switching activity of a VCD scope as SAIF

import os
import re
import sys
import time


def fail(message):
    print(f"vcd_to_saif: FAIL: {message}")
    sys.exit(1)


def saif_name(name):
    return re.sub(r"([][/\\() ])", r"\\\1", name)


if len(sys.argv) != 4:
    fail("usage: vcd_to_saif.py VCD SCOPE SAIF, with SCOPE a dotted path such as mca_tb.dut")
vcd_file, root, saif_file = sys.argv[1:]
root_path = root.split(".")
depth = len(root_path)
started = time.time()

try:
    vcd = open(vcd_file)
except OSError as error:
    fail(str(error))

# Read the declarations. Every variable under the root scope is kept by its
# identifier code, and the scope tree is kept in order for the output.
header = []
for line in vcd:
    if "$enddefinitions" in line:
        break
    header.append(line)
else:
    fail(f"{vcd_file} has no $enddefinitions")
tokens = " ".join(header).split()

scope = []
events = []
width_of = {}
timescale = ""
i = 0
while i < len(tokens):
    token = tokens[i]
    if token == "$scope":
        scope.append(tokens[i + 2])
        if len(scope) > depth and scope[:depth] == root_path:
            events.append(("open", scope[-1]))
        i += 4
    elif token == "$upscope":
        if len(scope) > depth and scope[:depth] == root_path:
            events.append(("close",))
        scope.pop()
        i += 2
    elif token == "$var":
        end = tokens.index("$end", i)
        fields = tokens[i + 1:end]
        i = end + 1
        kind, width, code, name = fields[:4]
        if scope[:depth] != root_path or kind in ("real", "realtime", "event", "string"):
            continue
        width = int(width)
        range_text = fields[4] if len(fields) > 4 else f"[{width - 1}:0]"
        match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", range_text)
        if not match:
            fail(f"variable {'.'.join(scope)}.{name} has the range {range_text}")
        msb = int(match.group(1))
        lsb = int(match.group(2)) if match.group(2) is not None else msb
        if abs(msb - lsb) + 1 != width:
            fail(f"variable {'.'.join(scope)}.{name} is {width} bits wide with the range {range_text}")
        ranged = len(fields) > 4 or width > 1
        width_of[code] = width
        events.append(("var", code, name, msb, lsb, ranged))
    elif token == "$timescale":
        end = tokens.index("$end", i)
        timescale = "".join(tokens[i + 1:end])
        i = end + 1
    elif token.startswith("$"):
        i = tokens.index("$end", i) + 1
    else:
        i += 1

match = re.fullmatch(r"(\d+)([munpf]?s)", timescale)
if not match:
    fail(f"{vcd_file} has the timescale '{timescale}'")
scale, unit = match.groups()
if not width_of:
    fail(f"{vcd_file} has no variables under {root}")
print(f"vcd_to_saif: {len(width_of)} signals under {root} in {vcd_file}, timescale {scale} {unit}")

# Count the transitions and the time at 1 of every bit, bit 0 first. A bit that
# rises at t takes t off its time at 1 and one that falls adds t, so that a bit
# is visited only when it changes.
text = {code: "x" * width for code, width in width_of.items()}
number = {code: None for code in width_of}
high = {code: [0] * width for code, width in width_of.items()}
toggles = {code: [0] * width for code, width in width_of.items()}
start = None
now = 0
lines = 0
for line in vcd:
    lines += 1
    first = line[0]
    if first == "#":
        now = int(line[1:])
        if start is None:
            start = now
        continue
    if first in "bB":
        fields = line[1:].split()
        if len(fields) != 2:
            fail(f"line {lines} after the declarations reads '{line.strip()}'")
        bits, code = fields
    elif first in "01xzXZ":
        bits, code = first, line[1:].strip()
    else:
        continue
    if code not in width_of:
        continue
    bits = bits.lower()
    width = width_of[code]
    if len(bits) < width:
        bits = ("0" if bits[0] == "1" else bits[0]) * (width - len(bits)) + bits
    old_bits = text[code]
    if bits == old_bits:
        continue
    new_number = int(bits, 2) if "x" not in bits and "z" not in bits else None
    old_number = number[code]
    high_list = high[code]
    toggle_list = toggles[code]
    if new_number is not None and old_number is not None:
        diff = old_number ^ new_number
        while diff:
            low = diff & -diff
            position = low.bit_length() - 1
            diff ^= low
            if new_number & low:
                high_list[position] -= now
            else:
                high_list[position] += now
            toggle_list[position] += 1
    else:
        for position in range(width):
            was = old_bits[width - 1 - position]
            now_bit = bits[width - 1 - position]
            if was == now_bit:
                continue
            if now_bit == "1":
                high_list[position] -= now
            elif was == "1":
                high_list[position] += now
            if was in "01" and now_bit in "01":
                toggle_list[position] += 1
    text[code] = bits
    number[code] = new_number
vcd.close()
if start is None or now <= start:
    fail(f"{vcd_file} covers no time")
duration = now - start
print(f"vcd_to_saif: {lines} value lines from {start} to {now} {unit}")

# Close the bits that are still at 1
for code, bits in text.items():
    width = len(bits)
    for position in range(width):
        if bits[width - 1 - position] == "1":
            high[code][position] += now

# Write the tree below the root, one net a bit
output = []
indent = ""
for name in root_path:
    output.append(f"{indent}(INSTANCE {saif_name(name)}")
    indent += " "
in_net = False
bit_count = 0
for event in events:
    if event[0] in ("open", "close") and in_net:
        output.append(f"{indent})")
        in_net = False
    if event[0] == "open":
        output.append(f"{indent}(INSTANCE {saif_name(event[1])}")
        indent += " "
    elif event[0] == "close":
        indent = indent[1:]
        output.append(f"{indent})")
    else:
        _, code, name, msb, lsb, ranged = event
        if not in_net:
            output.append(f"{indent}(NET")
            in_net = True
        step = 1 if msb >= lsb else -1
        for position in range(width_of[code]):
            net = f"{name}[{lsb + step * position}]" if ranged else name
            one = high[code][position]
            output.append(f"{indent}({saif_name(net)} (T0 {duration - one}) (T1 {one}) (TC {toggles[code][position]}))")
            bit_count += 1
if in_net:
    output.append(f"{indent})")
for name in root_path:
    indent = indent[1:]
    output.append(f"{indent})")

with open(saif_file + ".partial", "w") as saif:
    saif.write("(SAIFILE\n")
    saif.write('(SAIFVERSION "2.0")\n')
    saif.write('(DIRECTION "backward")\n')
    saif.write('(PROGRAM_NAME "vcd_to_saif.py")\n')
    saif.write("(DIVIDER / )\n")
    saif.write(f"(TIMESCALE {scale} {unit})\n")
    saif.write(f"(DURATION {duration})\n")
    saif.write("\n".join(output))
    saif.write("\n)\n")
os.replace(saif_file + ".partial", saif_file)
print(f"vcd_to_saif: wrote {bit_count} bits over {duration} {unit} to {saif_file} in {time.time() - started:.0f} s")
