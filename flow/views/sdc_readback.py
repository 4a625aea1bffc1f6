#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sdc_readback.py  Hand-off SDC read back against sign-off
# -----------------------------------------------------------------------------

import argparse
import json
import pathlib
import subprocess
import sys

TOLERANCE_NS = 0.001
SCRIPT = pathlib.Path(__file__).with_name("sdc_readback.tcl")
PLAIN = pathlib.Path(__file__).with_name("sdc_plain.tcl")
SIGNOFF_CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--clocks", required=True, help="clocks of the mode as written")
parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES")
parser.add_argument("--corners", default="ss,tt,ff")
parser.add_argument("--out", required=True)
args = parser.parse_args()

misses = []
lines = []


def miss(text):
    misses.append(text)
    lines.append(f"MISS  {text}")


# =============================================================================
# Commands
# =============================================================================

check = subprocess.run(["tclsh", str(PLAIN), "check", args.sdc], capture_output=True, text=True)
lines.append(check.stdout.strip())
if check.returncode != 0:
    misses.append(f"{args.sdc} holds a command outside standard SDC")

# =============================================================================
# Sign-off figures
# =============================================================================

try:
    figures = json.loads(pathlib.Path(args.report).read_text())["figures"]
except (OSError, ValueError, KeyError) as error:
    figures = {}
    miss(f"sign-off report {args.report} unreadable: {error}")

expected_clocks = {}
for line in pathlib.Path(args.clocks).read_text().splitlines():
    name, period, sources = line.split(" ", 2)
    expected_clocks[name] = (round(float(period), 3), sources.strip("{}"))
if not expected_clocks:
    miss(f"{args.clocks} lists no clock")

# =============================================================================
# One session a corner
# =============================================================================

libraries = dict(item.split("=", 1) for item in args.libs)
for corner in args.corners.split(","):
    if corner not in libraries:
        miss(f"no libraries for corner {corner}")
        continue
    environment = {
        "READBACK_LIBS": libraries[corner],
        "READBACK_NETLIST": args.netlist,
        "READBACK_DESIGN": args.design,
        "READBACK_SPEF": args.spef,
        "READBACK_SDC": args.sdc,
    }
    log_path = pathlib.Path(args.out).with_suffix(f".{corner}.log")
    try:
        session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)],
                                 env={**__import__("os").environ, **environment},
                                 capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        miss(f"{corner}: sta timed out")
        continue
    log_path.write_text(session.stdout + session.stderr)
    output = session.stdout.splitlines()

    # Every line that the SDC raises is a miss, since a name that matches
    # nothing drops its constraint with a warning alone
    try:
        begin = output.index("READBACK SDC BEGIN")
        end = output.index("READBACK SDC END")
    except ValueError:
        miss(f"{corner}: the SDC was not read to its end (see {log_path})")
        continue
    for text in output[begin + 1:end]:
        miss(f"{corner}: {text}")
    if session.returncode != 0:
        miss(f"{corner}: sta exited with {session.returncode} (see {log_path})")

    clocks = {}
    worst = {}
    for text in output[end + 1:]:
        fields = text.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = (round(float(fields[2]), 3), fields[3].strip("{}"))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "group" and corner == "ss":
            lines.append(f"GROUP {args.mode} {corner} {fields[1]:28s} {float(fields[2]):9.4f} ns  {fields[3]} to {fields[4]}")

    # Clocks as written
    for name, clock in expected_clocks.items():
        if name not in clocks:
            miss(f"{corner}: clock {name} is missing")
        elif clocks[name] != clock:
            miss(f"{corner}: clock {name} is {clocks[name]}, written as {clock}")
    for name in clocks.keys() - expected_clocks.keys():
        miss(f"{corner}: clock {name} was not written")

    # Slack against sign-off's figure of the same mode and corner
    for check_name in ("setup", "hold"):
        key = f"{check_name}_slack_{args.mode}_{SIGNOFF_CORNERS[corner]}_ns"
        if check_name not in worst:
            miss(f"{corner}: no worst {check_name} slack")
            continue
        if key not in figures:
            miss(f"sign-off report has no {key}")
            continue
        difference = worst[check_name] - figures[key]
        text = (f"{args.mode} {corner} {check_name:5s} read back {worst[check_name]:9.6f} ns, "
                f"sign-off {figures[key]:9.6f} ns, difference {difference * 1000:+.3f} ps")
        if abs(difference) > TOLERANCE_NS:
            miss(text)
        else:
            lines.append(f"PASS  {text}")

# =============================================================================
# Result
# =============================================================================

verdict = "FAIL" if misses else "PASS"
lines.append(f"{verdict}  {args.design} {args.mode}: {len(misses)} misses")
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
