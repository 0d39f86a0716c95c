# Unit of each placed instance, from its name and its nets, for the unit picture and the power report

import collections
import re

# Categories in legend order: name, colour, and the instance name prefixes that set it
units = [
    ("ingress", 0x1f77b4, ("u_ingress.",)),
    ("window match", 0x17becf, ("u_window_match.",)),
    ("scoreboard", 0xd62728, ("u_scoreboard.",)),
    ("write buffer", 0x2ca02c, ("u_write_buffer.",)),
    ("queue table", 0xff7f0e, ("u_queue_table.",)),
    ("order control", 0x9467bd, ("u_order_control.",)),
    ("egress", 0x8c564b, ("u_egress.",)),
    ("response", 0xe377c2, ("u_response.",)),
    ("AXI registers", 0xbcbd22, ("u_axi_regs.",)),
    ("spares", 0x000000, ("spare_",)),
]
greys = [
    ("clock tree", 0x9a9a9a, ("clkbuf", "clkload", "axi_clk_delay", "macro_clock_")),
    ("hold buffers", 0xc4c4c4, ("hold",)),
    ("other cells", 0x6a6a6a, ()),
    ("fill and taps", 0xececec, ()),
]
categories = units + greys
fill_masters = re.compile(r"^(FILLER|TAPCELL|DECAP)")
macro_masters = ("fakeregfile_128x64",)

# Spare cells have tied inputs, so they never vote.
voters = {category for category, _, _ in units if category != "spares"}


def is_macro(master):
    return master in macro_masters


def read_def(path):
    """Die box, component masters and signal nets of a DEF, names without escapes.

    Each net is (name, [(instance, pin), ...]) with ports as ("PIN", port)."""
    die = None
    masters = {}
    nets = []
    declared = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as file:
        section = None
        net = None
        for line in file:
            if section is None:
                if line.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                    declared["components"] = int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "nets"
                    declared["nets"] = int(line.split()[1])
                continue

            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                fields = line.split()
                if fields and fields[0] == "-":
                    masters[fields[1].replace("\\", "")] = fields[2]
                continue

            # A net's connections come before its first "+" or ";", and the routing after them is skipped.
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                parts = text.split(None, 2)
                text = parts[2] if len(parts) > 2 else ""
                net = (parts[1].replace("\\", ""), [])
            if net is None:
                continue
            ends = [text.find(mark) for mark in "+;" if mark in text]
            head = text[: min(ends)] if ends else text
            for instance, pin in connection.findall(head):
                net[1].append((instance.replace("\\", ""), pin.replace("\\", "")))
            if ends:
                nets.append(net)
                net = None

    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    for section, found in (("components", len(masters)), ("nets", len(nets))):
        if section not in declared:
            raise ValueError(f"{path} has no {section.upper()} section")
        if declared[section] != found:
            raise ValueError(f"{path} declares {declared[section]} {section} and holds {found}")
    return die, masters, nets


def label_by_name(masters):
    """Category of each instance whose master or name gives one."""
    label = {}
    for name, master in masters.items():
        if fill_masters.match(master):
            label[name] = "fill and taps"
            continue
        for category, _, prefixes in categories:
            if name.startswith(prefixes):
                label[name] = category
                break
    return label


def label_by_vote(label, names, nets, rounds=50):
    """Give each unlabelled name in names the unit that most of its small nets lead to.

    Synthesis renames most combinational cells (_12345_), and the repair steps add buffers with their own
    names, so such a cell takes the unit of its neighbours, a round at a time. A net of n members gives
    each neighbour a weight of 1/(n-1), and nets of more than 16 members are left out."""
    names = set(names)
    open_names = [name for name in names if name not in label]
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) < 2 or len(members) > 16:
            continue
        weight = 1.0 / (len(members) - 1)
        for name in members:
            if name in names and name not in label:
                neighbours[name].extend((other, weight) for other in members if other != name)
    for _ in range(rounds):
        found = {}
        for name in open_names:
            if name in label:
                continue
            votes = collections.Counter()
            for other, weight in neighbours.get(name, ()):
                owner = label.get(other)
                if owner in voters:
                    votes[owner] += weight
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        label.update(found)
    return label


def label_instances(masters, nets, vote=True):
    """Category of every instance that is not a macro; the cells left over are other cells."""
    cells = {name: master for name, master in masters.items() if not is_macro(master)}
    label = label_by_name(cells)
    if vote:
        members = [[instance for instance, _ in connections if instance != "PIN"] for _, connections in nets]
        label_by_vote(label, cells, members)
    for name in cells:
        label.setdefault(name, "other cells")
    return label
