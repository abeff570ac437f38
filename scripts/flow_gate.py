#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : the flow's final figures against signoff/pending
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--finish", required=True, help="the flow's final report")
parser.add_argument("--drc", required=True, help="the router's violation report")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--reader", default="openroad")
args = parser.parse_args()


def fail(message):
    print(f"FLOW GATE FAIL {args.level}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Pending rows of this level (own keys have no colon)
# ----------------------------------------------------------------------------
if not os.path.exists(args.pending):
    fail(f"no pending list {args.pending}")
pending = set()
for line in open(args.pending):
    words = line.split()
    if words and not words[0].startswith("#"):
        pending.add(words[0])

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
if not os.path.exists(args.finish):
    fail(f"no final report {args.finish}")
text = open(args.finish).read()
patterns = {
    "setup_slack_ps": r"^worst slack max (-?[0-9.]+)",
    "tns_ps": r"^tns max (-?[0-9.]+)",
    "setup_violations": r"^setup violation count (\d+)",
    "hold_violations": r"^hold violation count (\d+)",
    "slew_violations": r"^max slew violation count (\d+)",
    "cap_violations": r"^max cap violation count (\d+)",
}
figures = {}
for name, pattern in patterns.items():
    found = re.findall(pattern, text, re.M)
    if not found:
        fail(f"final report has no line for {name}")
    figures[name] = float(found[-1])

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
if not os.path.exists(args.drc):
    fail(f"no router violation report {args.drc}")
figures["router_violations"] = len(re.findall(r"^\s*violation type", open(args.drc).read(), re.M))

# ----------------------------------------------------------------------------
# Unrouted nets, open supplies, macros
# ----------------------------------------------------------------------------
environment = dict(os.environ, GATE_LEFS=args.lefs, GATE_DEF=args.def_file)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "final_gate.tcl")
try:
    result = subprocess.run([args.reader, "-no_init", "-no_splash", "-exit", script],
                            env=environment, capture_output=True, text=True, timeout=1800)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"layout reader did not run: {error}")
if result.returncode != 0 or "GATE READ COMPLETE" not in result.stdout:
    fail("layout reader stopped early:\n" + (result.stdout + result.stderr)[-2000:])
for name, value in re.findall(r"^FIGURE (\w+) (-?[0-9.]+)", result.stdout, re.M):
    figures[name] = float(value)
for line in result.stdout.splitlines():
    if line.startswith(("unrouted net", "open supply", "illegal macro", "overlapping macros")):
        print(line)
if figures.get("macros", 0) == 0:
    fail("the layout holds no macro")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
misses = {
    "setup": figures["setup_slack_ps"] < 0 or figures["setup_violations"] > 0,
    "hold": figures["hold_violations"] > 0,
    "slew": figures["slew_violations"] > 0 or figures["cap_violations"] > 0,
    "drc": figures["router_violations"] > 0,
    "unrouted": figures["unrouted_nets"] > 0,
    "supply": figures["open_supply_pins"] > 0,
    "macros": figures["illegal_macros"] > 0,
}
for name, value in sorted(figures.items()):
    print(f"FIGURE {args.level}_{name} {value:g}")
failed = False
for item, missed in misses.items():
    key = f"flow-{args.level}-{item}"
    if not missed:
        if key in pending:
            print(f"note: {key} is listed in {args.pending} but nothing misses")
        continue
    if key in pending:
        print(f"OPEN {key} (listed)")
    else:
        print(f"MISS {key}")
        failed = True
if failed:
    fail("misses that the pending list does not name")
print(f"FLOW GATE PASS {args.level}")
