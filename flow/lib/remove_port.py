#!/usr/bin/env python3
import re
import sys

source, port, target = sys.argv[1:4]
with open(source) as text:
    netlist = text.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", netlist, re.S)
if not header or not re.search(rf"\b{re.escape(port)}\b", header.group(1)):
    sys.exit(f"remove_port: no port {port} in {source}")
ports = ", ".join(name.strip() for name in header.group(1).split(",") if name.strip() != port)
netlist = netlist[:header.start(1)] + ports + netlist[header.end(1):]
netlist, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};",
                         netlist, count=1, flags=re.M)
if count != 1:
    sys.exit(f"remove_port: no declaration of {port} in {source}")
with open(target, "w") as text:
    text.write(netlist)
