#!/usr/bin/env python3
# Layer-by-layer comparison of two GDS files, flattened from their top cells
#   $PYTHON_EXE scripts/gds_layer_diff.py A0.gds B1.gds --out TABLE.txt [--rst TABLE.rst] [--threads N]
#     [--labels A0,B1] [--name 31/0=PLACEMENT_BLK]

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that carry no mask data of their own
MARKERS = {"BOUNDARY", "TEXT", "COMP", "DIEAREA", "Die", "SRAMDRC", "PLACEMENT_BLK"}


def fail(message):
    print(f"gds_layer_diff: {message}", file=sys.stderr)
    sys.exit(1)


def parse_layer(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*(@\d+)?\s*", text)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def read_layer_names(lyp, lyt, extra):
    # The .lyp names every layer of the cell libraries. The .lyt's LEF/DEF map names the layers that the
    # stream writes from the DEF, among them the die area on 235/0, which the .lyp leaves unnamed.
    names = {}
    try:
        for node in ElementTree.parse(lyp).getroot().iter("properties"):
            layer = parse_layer(node.findtext("source") or "")
            label = " ".join((node.findtext("name") or "").split())
            match = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(.+)", label)
            if match:
                label = match.group(3)
            if layer is not None and label:
                names.setdefault(layer, label)
        lefdef_map = ElementTree.parse(lyt).getroot().findtext("reader-options/lefdef/layer-map") or ""
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map: {error}")
    for name, number in re.findall(r"'([^':]+?)\s*:\s*(\d+\s*/\s*\d+)'", lefdef_map):
        names.setdefault(parse_layer(number), name)
    if not names:
        fail(f"no layer names in {lyp}")
    for item in extra:
        number, _, name = item.partition("=")
        if parse_layer(number) is None or not name:
            fail(f"--name {item} is not LAYER/DATATYPE=NAME")
        names[parse_layer(number)] = name
    return names


def layer_class(name):
    word = re.split(r"[ .]", name)[0]
    if re.fullmatch(r"M\d+", word):
        return "metal"
    if re.fullmatch(r"V\d+", word):
        return "via"
    if word in MARKERS:
        return "other"
    return "front-end"


def read_gds(path):
    # KLayout guesses the format from the content, so a GDS header is required first.
    try:
        with open(path, "rb") as file:
            header = file.read(4)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if header != b"\x00\x06\x00\x02":
        fail(f"{path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(tops[:5])}), not one")
    return layout


def flat_counts(layout):
    # How often each cell is placed in the flattened top cell, arrays included
    top = layout.top_cell().cell_index()
    counts = collections.Counter({top: 1})
    for cell in layout.each_cell_top_down():
        number = counts[cell]
        if not number:
            continue
        for instance in layout.cell(cell).each_inst():
            counts[instance.cell_index] += number * instance.size()
    return counts


def flat_size(layout, counts, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    return sum(number * layout.cell(cell).shapes(index).size() for cell, number in counts.items())


LAYOUTS = {}


def shapes(side, layer):
    layout, counts = LAYOUTS[side]
    index = layout.find_layer(*layer)
    top = layout.top_cell()
    polygons = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    polygons.merged_semantics = False
    texts = collections.Counter()
    if index is None:
        return polygons, texts
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, str(text.trans))] += 1

    # A shape that is neither polygon nor text would be missed, so the totals must agree.
    total = flat_size(layout, counts, layer)
    read = polygons.count() + sum(texts.values())
    if read != total:
        raise RuntimeError(f"{layer[0]}/{layer[1]} in {side}: read {read} of {total} shapes")
    return polygons, texts


def compare(layer):
    first, first_texts = shapes("first", layer)
    second, second_texts = shapes("second", layer)
    only_first = first.not_in(second)
    only_second = second.not_in(first)
    area = 0
    if not only_first.is_empty() or not only_second.is_empty():
        # Both layers agree outside the differing shapes, so the XOR is taken over the shapes that touch them.
        near = only_first + only_second
        area = (first.interacting(near) ^ second.interacting(near)).area()
    return {
        "layer": layer,
        "first": first.count() + sum(first_texts.values()),
        "second": second.count() + sum(second_texts.values()),
        "only_first": only_first.count() + sum((first_texts - second_texts).values()),
        "only_second": only_second.count() + sum((second_texts - first_texts).values()),
        "area": area,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--labels", default="A0,B1")
    parser.add_argument("--name", action="append", default=[], help="LAYER/DATATYPE=NAME for a layer the kit map lacks")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms", "asap7", "KLayout")
    parser.add_argument("--lyp", default=os.path.join(kit, "asap7.lyp"))
    parser.add_argument("--lyt", default=os.path.join(kit, "asap7.lyt"))
    arguments = parser.parse_args()
    labels = arguments.labels.split(",")
    if len(labels) != 2:
        fail("--labels needs two names")
    start = time.time()
    for path in (arguments.out, arguments.rst):
        if path and os.path.exists(path):
            os.remove(path)

    # Layer names and both layouts
    names = read_layer_names(arguments.lyp, arguments.lyt, arguments.name)
    first = read_gds(arguments.first)
    second = read_gds(arguments.second)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} and {second.dbu} um")
    LAYOUTS["first"] = (first, flat_counts(first))
    LAYOUTS["second"] = (second, flat_counts(second))
    layers = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    unnamed = sorted(layer for layer in layers if layer not in names)
    if unnamed:
        fail("no name in the layer map for " + " ".join(f"{layer[0]}/{layer[1]}" for layer in unnamed))

    # Layers in parallel, largest first
    # The workers are forked after both files are read, so each of them shares the two layouts. A worker
    # that dies ends the whole run with an error rather than leaving its layer out.
    order = sorted(layers, key=lambda layer: -sum(flat_size(*LAYOUTS[side], layer) for side in LAYOUTS))
    try:
        if arguments.threads > 1:
            context = multiprocessing.get_context("fork")
            with concurrent.futures.ProcessPoolExecutor(arguments.threads, mp_context=context) as pool:
                results = list(pool.map(compare, order))
        else:
            results = [compare(layer) for layer in order]
    except Exception as error:
        fail(f"comparison stopped: {error}")
    results.sort(key=lambda result: result["layer"])
    square = first.dbu * first.dbu
    elapsed = time.time() - start

    # Plain table
    rows = []
    for result in results:
        layer = result["layer"]
        area = result["area"] * square
        if area > 0:
            status = "changed"
        elif result["only_first"] or result["only_second"] or result["first"] != result["second"]:
            status = "shapes"
        else:
            status = "same"
        rows.append(dict(result, tag=f"{layer[0]}/{layer[1]}", name=names[layer],
                         kind=layer_class(names[layer]), area_um2=area, status=status))
    lines = [
        "# Generated by scripts/gds_layer_diff.py",
        f"{labels[0]}: {arguments.first} (top cell {first.top_cell().name})",
        f"{labels[1]}: {arguments.second} (top cell {second.top_cell().name})",
        f"layer names: {arguments.lyp}, {arguments.lyt}"
        + "".join(f", {item}" for item in arguments.name),
        "Both files are flattened from their top cells. Shapes are compared as sets of polygons and labels,",
        "so a polygon drawn twice in one file and once in the other shows only in the shape counts.",
        "",
        f"{'layer':<8} {'name':<16} {'class':<9} {labels[0] + ' shapes':>10} {labels[1] + ' shapes':>10} "
        f"{'only ' + labels[0]:>8} {'only ' + labels[1]:>8} {'xor um2':>12}  status",
    ]
    for row in rows:
        lines.append(f"{row['tag']:<8} {row['name']:<16} {row['kind']:<9} {row['first']:>10} {row['second']:>10} "
                     f"{row['only_first']:>8} {row['only_second']:>8} {row['area_um2']:>12.4f}  {row['status']}")
    lines.append("")
    for kind in ("metal", "via", "front-end", "other"):
        changed = [f"{row['name']} ({row['tag']})" for row in rows if row["kind"] == kind and row["status"] == "changed"]
        lines.append(f"changed {kind} layers: {', '.join(changed) or 'none'}")
    reshaped = [f"{row['name']} ({row['tag']})" for row in rows if row["status"] == "shapes"]
    lines.append(f"shapes differ without an area change: {', '.join(reshaped) or 'none'}")
    lines.append(f"changed layers: {' '.join(row['tag'] for row in rows if row['status'] == 'changed') or 'none'}")
    total = sum(row["first"] + row["second"] for row in rows)
    lines.append(f"compared {len(rows)} layers and {total} shapes in {elapsed:.1f} s with {arguments.threads} threads")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[-7:]))

    # Table for the documents, differing layers only
    if arguments.rst:
        header = ["Layer", "Name", "Class", f"{labels[0]} shapes", f"{labels[1]} shapes",
                  f"Only {labels[0]}", f"Only {labels[1]}", "XOR (um2)"]
        table = [[row["tag"], row["name"], row["kind"], str(row["first"]), str(row["second"]),
                  str(row["only_first"]), str(row["only_second"]), f"{row['area_um2']:.4f}"]
                 for row in rows if row["status"] != "same"]
        text = [f".. Generated by scripts/gds_layer_diff.py from {arguments.first} and {arguments.second}", ""]
        if table:
            widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
            rule = "  ".join("=" * width for width in widths)
            text += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
            text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]
            text += [rule]
        else:
            text += [f"No layer differs between {labels[0]} and {labels[1]}."]
        with open(arguments.rst, "w") as file:
            file.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
