#!/usr/bin/env python3
"""gds_sum.py FILE...: the sha256 of each GDS stream with the dates of its library and
structure headers (BGNLIB, BGNSTR) set to zero, since a merge writes the day it ran.
Two builds of the same layout give the same sum. Exits 2 on a file that is not a
complete stream."""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def fail(message):
    print(f"gds_sum: {message}", file=sys.stderr)
    sys.exit(2)


def dateless_sum(path):
    try:
        data = bytearray(open(path, "rb").read())
    except OSError as error:
        fail(str(error))
    hasher = hashlib.sha256()
    at = 0
    headers = 0
    ended = False
    while at < len(data):
        if at + 4 > len(data):
            fail(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            fail(f"{path}: record of {length} bytes at byte {at} runs past the end")
        record = data[at:at + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"{path}: header record of {length} bytes at byte {at}, 28 expected")
            record[4:28] = bytes(24)
            headers += 1
        hasher.update(record)
        at += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        fail(f"{path}: no ENDLIB record")
    if not headers:
        fail(f"{path}: no library or structure header")
    return hasher.hexdigest()


if len(sys.argv) < 2:
    fail("usage: gds_sum.py FILE...")
for path in sys.argv[1:]:
    print(f"{dateless_sum(path)}  {path}")
