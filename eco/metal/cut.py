#!/usr/bin/env python3
"""Cut the UNCONVERGED bit out of the metal revision's netlist and out of a copy of the base RTL."""

import argparse
import re
import sys

CUT_PORT = "cut_unconverged"
FLOP = "spare_g29_flop_0"
READ_BACK = ("spare_g29_a21oi_0", "A2")
# The deliberate extra change of the self-test: read data bit 10 takes the new read-back gate's output
EXTRA_FLOP = r"\u_regs.access_read_data[10]$_DFF_PP0_ "
EXTRA_NET = "metal_read_data_9_next"


def instance(text, name):
    """The span of one cell instance."""
    match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(.*?\);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"cut: no instance {name.strip()}")
    return match


def set_pin(text, name, pin, net):
    match = instance(text, name)
    body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(0))
    if count != 1:
        sys.exit(f"cut: {name.strip()} has no single pin {pin}")
    return text[:match.start()] + body + text[match.end():]


def cut_netlist(source, target, extra):
    with open(source) as handle:
        text = handle.read()

    # Take the new register out and feed its output from a free input
    match = instance(text, FLOP)
    output = re.search(r"\.Q\(\s*([^()]*?)\s*\)", match.group(0))
    if not output:
        sys.exit(f"cut: {FLOP} has no Q")
    net = output.group(1)
    text = text[:match.start()] + text[match.end():]
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    text = text[:header.end(1)] + f",\n    {CUT_PORT}" + text[header.end(1):]
    declaration = re.search(rf"^\s*wire\s+{re.escape(net)}\s*;\n", text, re.M)
    if not declaration:
        sys.exit(f"cut: no wire declaration of {net}")
    text = text[:declaration.start()] + f" input {CUT_PORT};\n" + text[declaration.end():]
    text = re.sub(rf"\(\s*{re.escape(net)}\s*\)", f"({CUT_PORT})", text)

    # Cut STATUS bit 9 of the read data, where the read-back gate takes the register
    text = set_pin(text, *READ_BACK, "1'b0")
    if extra:
        text = set_pin(text, EXTRA_FLOP, "D", EXTRA_NET)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"cut: {FLOP} out, {net} from input {CUT_PORT}, {'/'.join(READ_BACK)} at 0"
          + (f", and the extra change on {EXTRA_FLOP.strip()}" if extra else "") + f", into {target}")


def cut_rtl(source, target):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"^module\s+\w+\s*#\(.*?\)\s*\(\n", text, re.S | re.M)
    if not header:
        sys.exit(f"cut: no module header in {source}")
    text = text[:header.end()] + f"  input  logic        {CUT_PORT},\n" + text[header.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"cut: unread input {CUT_PORT} added to the top in {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--rtl", nargs=2, metavar=("SOURCE", "TARGET"), help="the base RTL's top file")
    parser.add_argument("--extra-change", action="store_true", help="plant the self-test's extra change")
    args = parser.parse_args()
    if args.netlist:
        cut_netlist(*args.netlist, args.extra_change)
    if args.rtl:
        cut_rtl(*args.rtl)
    return 0


if __name__ == "__main__":
    sys.exit(main())
