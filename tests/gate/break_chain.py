#!/usr/bin/env python3
"""Copy a stitched netlist with two chain links swapped or one SI left open."""
import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("swap", "open"):
        sys.exit("usage: break_chain.py NETLIST.v OUT.v swap|open")
    source, target, mode = sys.argv[1:]
    text = open(source).read()

    # SI connections of the scan flops, in file order
    links = []
    for instance in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pin = re.search(r"\.SI\(([^()]*)\)", instance.group(2))
        if pin and pin.group(1).strip():
            offset = instance.start(2)
            links.append((instance.group(1), offset + pin.start(1), offset + pin.end(1), pin.group(1)))
    if len(links) < 1000:
        sys.exit(f"break_chain: only {len(links)} connected SI pins, not a stitched netlist")

    # Flops a third and two thirds of the way through the file, usually on different chains
    first = links[len(links) // 3]
    second = links[2 * len(links) // 3]
    if mode == "swap":
        edits = [(first, second[3]), (second, first[3])]
    else:
        edits = [(first, "")]
    for link, net in sorted(edits, key=lambda edit: edit[0][1], reverse=True):
        text = text[:link[1]] + net + text[link[2]:]
    open(target, "w").write(text)
    for link, net in edits:
        print(f"break_chain: {link[0]} SI {link[3].strip()} -> {net.strip() or 'open'}")


if __name__ == "__main__":
    main()
