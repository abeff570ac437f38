#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of kit cells from Liberty
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys

# Yosys reads no clock gate from Liberty, so each ICG gets this latch model.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def clock_gate_names(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names.update(re.findall(r"\bcell\s*\(\s*\"?(ICG\w*)\"?\s*\)", handle.read()))
    return sorted(names)


# Returns an error message, or None once the models are written
def write_cell_models(output, liberty, work, seconds=1800):
    for path in liberty:
        if not os.path.isfile(path):
            return f"missing input {path}"
    script = os.path.join(work, "cell_models.ys")
    log = os.path.join(work, "cell_models.log")
    with open(script, "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}\n")
        handle.write("delete ICG*\n")
        handle.write(f"write_verilog -noattr {output}.cells\n")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds)
    except subprocess.TimeoutExpired:
        return f"yosys timed out after {seconds} s (log {log})"
    except FileNotFoundError:
        return "yosys is not installed"
    if result.returncode != 0:
        return f"yosys ended with {result.returncode} (log {log})"
    # Register outputs change 10 ps after the edge, so that every branch of a
    # zero-delay clock tree has sampled before a zero-delay simulator moves on.
    with open(output + ".cells") as cells:
        text = re.sub(r"(\w+) <= ", r"\1 <= #0.01 ", cells.read())
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(text)
        for name in clock_gate_names(liberty):
            handle.write(CLOCK_GATE_MODEL.format(name=name))
    os.remove(output + ".cells")
    return None


def main():
    parser = argparse.ArgumentParser(description="Verilog models of kit cells from Liberty")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    work = os.path.dirname(os.path.abspath(arguments.output))
    os.makedirs(work, exist_ok=True)
    problem = write_cell_models(arguments.output, arguments.liberty, work)
    if problem:
        print(f"FAIL cell_models: {problem}")
        sys.exit(1)
    print(f"cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
