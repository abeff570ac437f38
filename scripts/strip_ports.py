#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : copy a netlist without the named output ports
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()

# Module header of the top
header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"strip_ports: module {args.top} not found in {args.netlist}")
body_start = header.end()
body_end = text.find("endmodule", body_start)
if body_end < 0:
    sys.exit(f"strip_ports: module {args.top} has no endmodule")

ports = [name.strip() for name in header.group(1).split(",")]
body = text[body_start:body_end]
for port in args.port:
    if port not in ports:
        sys.exit(f"strip_ports: {args.top} has no port {port}")
    ports.remove(port)

    # The declaration becomes a wire, so the drivers stay connected
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body)
    if count != 1:
        sys.exit(f"strip_ports: no single output declaration of {port}")

new_header = "module " + args.top + " (" + ",\n    ".join(ports) + ");"
text = text[:header.start()] + new_header + body + text[body_end:]
open(args.output, "w").write(text)
