#!/usr/bin/env python3
# Copy of a SPEF or GDS file without its write date

import argparse
import shutil
import struct
import sys

SPEF_HEADER_END = ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET", "*R_NET")

GDS_HEADER = 0x00
GDS_BGNLIB = 0x01
GDS_ENDLIB = 0x04
GDS_BGNSTR = 0x05


def fail(message):
    print(f"handoff_undated: FAIL: {message}")
    sys.exit(1)


# Clear the *DATE line, which holds the time of extraction, and copy the
# rest as it is
def copy_spef(source, target):
    with open(source, "rb") as inp, open(target, "wb") as out:
        first = inp.readline()
        if not first.startswith(b"*SPEF"):
            fail(f"{source} does not begin with *SPEF")
        out.write(first)
        while True:
            line = inp.readline()
            if not line or line.startswith(tuple(end.encode() for end in SPEF_HEADER_END)):
                fail(f"{source} has no *DATE line in its header")
            if line.startswith(b"*DATE"):
                out.write(b'*DATE ""\n')
                break
            out.write(line)
        shutil.copyfileobj(inp, out, 1 << 20)
    return 1


# Zero the dates of the library and of every structure, as KLayout writes
# them when told to leave out timestamps
def copy_gds(source, target):
    with open(source, "rb") as file:
        data = bytearray(file.read())
    cleared = 0
    position = 0
    first = True
    while True:
        if position + 4 > len(data):
            fail(f"{source} ends at byte {position} without ENDLIB")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"{source} has a bad record of length {length} at byte {position}")
        if first and record != GDS_HEADER:
            fail(f"{source} does not begin with a GDS HEADER record")
        first = False
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 28:
                fail(f"{source} has a date record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if record == GDS_ENDLIB:
            break
    if cleared == 0:
        fail(f"{source} has no BGNLIB record")
    with open(target, "wb") as file:
        file.write(data)
    return cleared


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
options = parser.parse_args()

if options.target.endswith(".spef"):
    cleared = copy_spef(options.source, options.target)
elif options.target.endswith(".gds"):
    cleared = copy_gds(options.source, options.target)
else:
    fail(f"{options.target} is neither .spef nor .gds")
print(f"handoff_undated: {options.source} to {options.target}, {cleared} dates cleared")
