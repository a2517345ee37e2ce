#!/usr/bin/env python3
# ==============================================================================
# drop_output.py
# Turns an output port of a netlist into a wire
# ==============================================================================

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_output: no module header")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_output: {port} is not a port")
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text)
if count != 1:
    sys.exit(f"drop_output: {count} declarations of {port}")
sys.stdout.write(text)
