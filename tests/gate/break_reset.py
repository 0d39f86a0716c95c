#!/usr/bin/env python3
"""Copy a netlist with one flop turned into a hold register that no reset reaches."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_reset.py NETLIST.v OUT.v FLOP_PREFIX (e.g. u_axi_regs.b_valid)")
    source, target, prefix = sys.argv[1:]
    text = open(source).read()

    # Instance of the flop, under its escaped name
    header = re.compile(r"^(\s*)(\w+)\s+\\" + re.escape(prefix) + r"(\$\S*)?\s*\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        sys.exit(f"break_reset: {len(matches)} instances named {prefix}, expected one")
    start = matches[0].start()
    end = text.index(");", start)
    instance = text[start:end]

    data = re.search(r"\.D\(([^()]*)\)", instance)
    output = re.search(r"\.QN\(([^()]*)\)", instance)
    if not data or not output:
        sys.exit(f"break_reset: {prefix} has no D and QN connection")

    # D from its own QN through an inverter, so the flop keeps whatever it powered up with
    indent = matches[0].group(1)
    broken = instance[:data.start()] + ".D(xcheck_hold)" + instance[data.end():]
    inverter = (f"{indent}wire xcheck_hold;\n"
                f"{indent}INVx1_ASAP7_75t_L xcheck_hold_inverter (.A({output.group(1).strip()}), .Y(xcheck_hold));\n")
    text = text[:start] + inverter + broken + text[end:]
    open(target, "w").write(text)
    print(f"break_reset: {matches[0].group(2)} {prefix} now holds its state, D was {data.group(1).strip()}")


if __name__ == "__main__":
    main()
