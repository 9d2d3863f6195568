#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

ROW = re.compile(r"^\s*(\d+)\s+([0-9a-f]{64})\s+(\S+)\s*$")


def fail(message):
    print(f"release_sums: {message}", file=sys.stderr)
    sys.exit(2)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


parser = argparse.ArgumentParser(description="compare a rebuilt hand-off set with a released manifest")
parser.add_argument("manifest", help="MANIFEST.txt of the release")
parser.add_argument("folder", help="the rebuilt hand-off set")
parser.add_argument("--through", action="append", default=[], metavar="FILE=PATH:SHA256",
                    help="judge FILE by another file whose released sum is given, for a file that carries dates")
args = parser.parse_args()

try:
    with open(args.manifest) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(str(error))
released = {}
for line in lines:
    match = ROW.match(line)
    if match:
        released[match.group(3)] = (int(match.group(1)), match.group(2))
if not released:
    fail(f"no file rows in {args.manifest}")

through = {}
for entry in args.through:
    match = re.fullmatch(r"([^=]+)=(.+):([0-9a-f]{64})", entry)
    if not match:
        fail(f"cannot read --through {entry}")
    if match.group(1) not in released:
        fail(f"--through names {match.group(1)}, which {args.manifest} does not list")
    through[match.group(1)] = (match.group(2), match.group(3))

if not os.path.isdir(args.folder):
    fail(f"no folder {args.folder}")
rebuilt = sorted(name for name in os.listdir(args.folder)
                 if os.path.isfile(os.path.join(args.folder, name)) and name != "MANIFEST.txt")

differences = []
for name in sorted(set(released) | set(rebuilt)):
    if name not in rebuilt:
        differences.append(f"{name}: released, missing from the rebuilt set")
        continue
    if name not in released:
        differences.append(f"{name}: in the rebuilt set, not released")
        continue
    if name in through:
        path, expected = through[name]
        if not os.path.isfile(path):
            differences.append(f"{name}: no {path} to judge it by")
        elif digest(path) != expected:
            differences.append(f"{name}: {path} differs from the released one")
        else:
            print(f"same  {name} (through {path})")
        continue
    path = os.path.join(args.folder, name)
    size, expected = released[name]
    if os.path.getsize(path) != size or digest(path) != expected:
        differences.append(f"{name}: differs from the released file")
    else:
        print(f"same  {name}")

for line in differences:
    print(f"DIFFERENT  {line}")
if differences:
    print(f"release_sums: {len(differences)} of {len(released)} files differ from {args.manifest}")
    sys.exit(1)
print(f"release_sums: all {len(released)} files equal to {args.manifest}")
