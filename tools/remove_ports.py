# Copy of a gate netlist with some output ports turned into plain wires

import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(source) as netlist:
    text = netlist.read()
for port in ports:
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no single output declaration of {port}")
with open(target, "w") as netlist:
    netlist.write(text)
