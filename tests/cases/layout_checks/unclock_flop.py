#!/usr/bin/env python3
"""Writes a copy of a routed netlist with one register's clock pin tied low."""

import re
import sys

source, target, register = sys.argv[1:4]
text = open(source).read()
start = text.find("\\" + register)
if start < 0:
    sys.exit(f"{source}: no instance {register}")
end = text.index(";", start)
instance = text[start:end]
changed = re.sub(r"\.CLK\([^)]*\)", ".CLK(1'b0)", instance, count=1)
if changed == instance:
    sys.exit(f"{source}: {register} has no CLK pin")
open(target, "w").write(text[:start] + changed + text[end:])
