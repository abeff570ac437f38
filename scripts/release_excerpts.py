#!/usr/bin/env python3
# ============================================================================
# release_excerpts.py : short excerpts of a level's sign-off reports
# ============================================================================
# Writes, for one level, the sign-off verdict with each check's status, the
# worst setup and hold path of every mode and corner that the sign-off
# command timed, and the lines of the project's own clock-tree and
# idle-power checks that concern the level. It reads the build folder of a
# finished 'make signoff' and that run's log, and fails on anything that it
# cannot find or parse.
import argparse
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"release_excerpts: {message}")


def paths(report):
    """(start, end, group, slack in ns) of every path in an STA report."""
    text = open(report).read()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (.*)$", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            fail(f"unparsed path in {report}")
        found.append((start, end.group(1).strip(), group.group(1).strip(), float(slack.group(1))))
    if not found:
        fail(f"no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--log", required=True, help="log of make signoff")
    parser.add_argument("--command", required=True, help="the command that made the log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = os.path.join(args.build, "signoff", args.level)
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
        log = open(args.log).read().splitlines()
    except (OSError, ValueError) as error:
        fail(f"cannot read an input: {error}")

    lines = [
        f"Excerpt of the release run for {args.level}, written by scripts/release_excerpts.py",
        f"command: {args.command}",
        f"commit:  {args.commit}",
        "",
        "== Sign-off command: verdict and checks",
    ]
    # The top's name begins the ECO level's, so the name must end at a space or colon
    level_verdict = re.compile(rf"^SIGNOFF \S+ {re.escape(args.level)}[ :]")
    verdict = [line for line in log if level_verdict.match(line)]
    if len(verdict) != 1:
        fail(f"expected one verdict line for {args.level} in {args.log}, found {len(verdict)}")
    lines.append(verdict[0])
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"  {check['status']:<5} {name:<12} {passed} of {len(items)} items passed")

    lines += ["", "== Sign-off timing: worst setup and hold path of each mode and corner (ns)"]
    timing = os.path.join(folder, "timing")
    scenes = 0
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                path = os.path.join(timing, mode, corner, name)
                if not os.path.exists(path):
                    fail(f"missing {path}")
                start, end, group, slack = min(paths(path), key=lambda entry: entry[3])
                lines.append(f"  {mode:<12} {corner:<3} {check:<5} {slack:+.4f}  {group}: {start} -> {end}")
            scenes += 1
    if not scenes:
        fail(f"no timing scene under {timing}")

    # An ECO level has no layout of its own but its change: the frozen check
    # and the ECO stage's own lines stand in for the trunk and power figures
    if args.level.endswith("_eco"):
        frozen = report["checks"].get("frozen")
        if not frozen or not frozen.get("items"):
            fail(f"no frozen check in the report of {args.level}")
        lines += ["", "== Sign-off frozen check against the base"]
        lines += [f"  {item['status']:<5} {item['name']}: {item.get('text', '')}" for item in frozen["items"]]
        lines += [f"  {name} = {value['value']}" for name, value in frozen.get("figures", {}).items()]
        stage = os.path.join(args.build, args.level, "logs")
        lines += ["", "== ECO stage: rounds and the final timing sessions"]
        found = 0
        for name in sorted(os.listdir(stage)):
            if not (name.startswith("eco_round_") or name.startswith("eco_hold") or name.startswith("eco_setup")):
                continue
            for line in open(os.path.join(stage, name)).read().splitlines():
                if re.match(r"eco (round|SS|FF)", line) and " input hold: " not in line:
                    lines.append(f"  {line}")
                    found += 1
        if not found:
            fail(f"no ECO stage lines under {stage}")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return

    lines += ["", "== Own checks: clock trunk on its layers (flat, SS aged, func)"]
    trunk = [line for line in log if re.match(rf"FIGURE clock_trunk_\w+_{args.level} ", line)]
    if not trunk:
        fail(f"no clock trunk figure for {args.level} in {args.log}")
    lines += [f"  {line}" for line in trunk]

    lines += ["", "== Own checks: idle-to-full standard-cell power (TT)"]
    pattern = r"u_slice\d " if args.level == "rmc_slice" else rf"{args.level} "
    ratio = [line for line in log if re.match(pattern + r"\s*idle ", line)]
    ratio += [line for line in log if line.startswith(f"FIGURE idle_power_ratio_pct_{args.level} ")]
    if len(ratio) < 2:
        fail(f"no idle power figures for {args.level} in {args.log}")
    lines += [f"  {line}" for line in ratio]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
