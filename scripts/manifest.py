#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
import tomllib


def fail(message):
    print(f"manifest: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stamp(seconds):
    moment = datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*arguments):
    try:
        result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)} failed: {getattr(error, 'stderr', '') or error}")
    return result.stdout


parser = argparse.ArgumentParser(description="list the hand-off set with the sign-off verdict of its build")
parser.add_argument("folder", help="the hand-off folder")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--config", required=True, help="the sign-off configuration that names the judged GDS")
parser.add_argument("--gds", required=True, help="the GDS in the hand-off folder")
parser.add_argument("--output", default="MANIFEST.txt")
parser.add_argument("--run", default="", help="the run record of that sign-off run")
parser.add_argument("--release", required=True, help="the release that the set belongs to")
args = parser.parse_args()

output = os.path.join(args.folder, args.output)
if os.path.exists(output):
    os.remove(output)

# hand-off files
names = sorted(name for name in os.listdir(args.folder) if os.path.isfile(os.path.join(args.folder, name)))
if args.gds not in names:
    fail(f"{args.gds} is not in {args.folder}")
files = []
for name in names:
    path = os.path.join(args.folder, name)
    files.append((name, os.path.getsize(path), digest(path)))
gds_path = os.path.join(args.folder, args.gds)
gds_digest = next(sha for name, size, sha in files if name == args.gds)

# sign-off report
try:
    report_time = os.stat(args.report).st_mtime
    with open(args.report) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    inputs = report["inputs"]
    checks = report["checks"]
    not_run = report.get("not_run") or []
except FileNotFoundError:
    fail(f"there is no sign-off report {args.report}: run make signoff first")
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the sign-off report {args.report}: {error!r}")
if not isinstance(verdict, str) or not isinstance(inputs, dict) or not isinstance(checks, dict):
    fail(f"{args.report} does not hold a verdict, inputs and checks")

# the report must postdate the GDS and have judged this very file
gds_time = os.stat(gds_path).st_mtime
if report_time < gds_time:
    fail(f"{args.report} ({stamp(report_time)}) is older than {args.gds} ({stamp(gds_time)})")
try:
    with open(args.config, "rb") as handle:
        judged = tomllib.load(handle)["files"]["gds"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the GDS path from {args.config}: {error!r}")
if judged not in inputs:
    fail(f"{args.report} does not list {judged} among the files it read")
if inputs[judged] != gds_digest:
    fail(f"{args.gds} differs from the GDS that {args.report} judged ({judged}, sha256 {inputs[judged]})")

# source revision
commit = git("rev-parse", "HEAD").strip()
changes = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]

lines = [
    f"ddsu hand-off, release {args.release}",
    "",
    f"commit             {commit}",
    f"work tree          {'dirty: ' + ', '.join(changes) if changes else 'clean'}",
    f"sign-off run       {args.run or 'not named'}",
    f"sign-off report    {args.report}, written {stamp(report_time)}",
    f"sign-off verdict   SIGNOFF {verdict}" + (f" (not run: {', '.join(not_run)})" if not_run else ""),
    f"judged GDS         {judged}, sha256 equal to {args.gds}",
]
if "version" in report:
    lines.append(f"signoff version    {report['version']}")

# sign-off checks
lines += ["", "check          status"]
for name, result in checks.items():
    status = result.get("status", "?") if isinstance(result, dict) else "?"
    lines.append(f"{name:<14} {status}")

lines += ["", f"{'bytes':>12}  {'sha256':<64}  file"]
lines += [f"{size:>12}  {sha}  {name}" for name, size, sha in files]

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"manifest: {len(files)} files, SIGNOFF {verdict}, written to {output}")
