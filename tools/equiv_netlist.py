#!/usr/bin/env python3
import re
import sys

# the netlist without the named output ports: each leaves the module's port list and stays as a wire
source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header, count = re.subn(rf",\s*{re.escape(port)}\b(?=\s*(,|$))|\b{re.escape(port)},\s*", "", header, count=1)
    if count != 1:
        raise SystemExit(f"{source}: no port {port} in the module header")
body = text[header_end:]
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"{source}: no output declaration of {port}")
open(target, "w").write(header + body)
