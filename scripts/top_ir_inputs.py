#!/usr/bin/env python3
# ============================================================================
# top_ir_inputs.py : inputs of the top's own IR-drop check
# ============================================================================
"""Write the inputs of scripts/top_ir.tcl.

The slice's LEF gives each supply as 20 M6 stripes across the whole slice.
The check cuts every stripe into pieces of one top M7 pitch, so that a
slice's current can be spread over its width as the slice's own cells draw
it, and writes:

* a copy of the slice LEF with the cut supply pins,
* the feed points of each supply net from the top's sign-off configuration,
* the power of every instance: the sign-off power report's figure plus the
  configuration's macro_mw for each macro.

Any missing input or unparsed line stops the script with an error.
"""

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL top_ir: {message}")
    sys.exit(1)


def cut_lef(text, pitch):
    """Cut the M6 rectangles of the VDD and VSS pins into pieces."""
    out = []
    pin = None
    layer = None
    pieces = 0
    for line in text.splitlines():
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        if pin in ("VDD", "VSS"):
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if match and layer == "M6":
                indent = match.group(1)
                x1, y1, x2, y2 = (float(v) for v in match.groups()[1:])
                if x2 - x1 < y2 - y1:
                    fail(f"pin {pin} has an upright M6 stripe, which the cut does not handle")
                x = x1
                while x < x2 - 1e-6:
                    end = min(x + pitch, x2)
                    out.append(f"{indent}RECT {x:.3f} {y1:.3f} {end:.3f} {y2:.3f} ;")
                    pieces += 1
                    x = end
                continue
        if re.match(r"\s*END (VDD|VSS)\b", line):
            pin = None
            layer = None
        out.append(line)
    if pieces == 0:
        fail("no M6 supply stripe found in the slice LEF")
    return "\n".join(out) + "\n", pieces


def read_power(path):
    """The [power] table of a configuration with those of the files it
    includes (a path or a list of paths, from the project's root), merged
    as sign-off merges them: sources and macro_mw add up, and a key given
    twice is an error."""
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    power = {"sources": {}, "macro_mw": {}}
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        for key, table in read_power(name).items():
            for item, value in table.items():
                if item in power[key]:
                    fail(f"power.{key}.{item} is given twice, in {name}")
                power[key][item] = value
    for key in ("sources", "macro_mw"):
        for item, value in config.get("power", {}).get(key, {}).items():
            if item in power[key]:
                fail(f"power.{key}.{item} is given twice, in {path}")
            power[key][item] = value
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--power", required=True, help="the sign-off power report (instances.tsv)")
    parser.add_argument("--pitch", type=float, default=10.8)
    parser.add_argument("--out-lef", required=True)
    parser.add_argument("--out-sources", required=True)
    parser.add_argument("--out-power", required=True)
    args = parser.parse_args()

    try:
        lef = open(args.slice_lef).read()
        power_lines = open(args.power).read().splitlines()
    except OSError as error:
        fail(f"cannot read an input: {error}")
    power = read_power(args.config)

    text, pieces = cut_lef(lef, args.pitch)
    with open(args.out_lef, "w") as handle:
        handle.write(text)
    print(f"top_ir: {pieces} M6 supply pieces in the slice LEF")

    sources = power.get("sources", {})
    if not sources.get("VDD") or not sources.get("VSS"):
        fail("the configuration gives no power.sources for VDD and VSS")
    with open(args.out_sources, "w") as handle:
        for net in ("VDD", "VSS"):
            for layer, x, y in sources[net]:
                handle.write(f"{net} {layer} {x} {y}\n")

    macro_mw = power.get("macro_mw", {})
    if "rmc_slice" not in macro_mw:
        fail("no macro_mw for rmc_slice")

    if not power_lines or not power_lines[0].startswith("instance\tcell"):
        fail(f"unexpected header in {args.power}")
    total = 0.0
    count = 0
    with open(args.out_power, "w") as handle:
        for line in power_lines[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"unparsed power line: {line}")
            name, cell = fields[0], fields[1]
            watts = float(fields[5]) + macro_mw.get(cell, 0.0) * 1e-3
            total += watts
            count += 1
            if watts > 0.0:
                handle.write(f"{name}\t{watts:.6e}\n")
    print(f"top_ir: {count} instances, {total * 1e3:.2f} mW in all")


if __name__ == "__main__":
    main()
