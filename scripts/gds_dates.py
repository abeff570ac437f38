#!/usr/bin/env python3
# ============================================================================
# gds_dates.py : fixed dates in a merged GDS
# ============================================================================
# The merge stamps the library and every structure with the time it ran, so
# two merges of the same layout differ. Setting those dates to one fixed
# value makes the GDS a function of its inputs alone, and a merge that runs
# again leaves the file that sign-off judged as it was.
import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
FIXED  = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
args = parser.parse_args()

try:
    original = open(args.gds, "rb").read()
except OSError as error:
    sys.exit(f"gds_dates: {error}")
data = bytearray(original)

# Record walk
offset = 0
stamped = 0
ended = False
while offset + 4 <= len(data):
    length, record = struct.unpack_from(">HH", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"gds_dates: {args.gds}: bad record at byte {offset}")
    if record in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"gds_dates: {args.gds}: date record of {length} bytes at byte {offset}")
        data[offset + 4:offset + 28] = FIXED
        stamped += 1
    offset += length
    if record == 0x0400:
        ended = True
        break

if not ended or stamped == 0:
    sys.exit(f"gds_dates: {args.gds}: no ENDLIB or no dated record")

# Rewrite only on a change
if data != original:
    with open(args.gds, "wb") as output:
        output.write(data)
print(f"gds_dates: {args.gds}: {stamped} records dated")
