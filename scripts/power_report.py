#!/usr/bin/env python3
# Power of a signed-off run by kind, unit, macro and clock gate, as reStructuredText and a gate list
# python3 scripts/power_report.py --signoff build/signoff/full --def build/waxwing/final/6_final.def --run NAME --out FILE.rst

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys
import textwrap
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_names


class InputError(Exception):
    pass


figure_names = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "pad_power_mw",
    "workload_ns",
]
instance_header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
sequential_masters = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
gate_masters = re.compile(r"^ICGx.*_ASAP7")
macro_clock_pins = ("rclk", "wclk")
closure_limit = 0.005


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def read_figures(path):
    with open(need_file(path)) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            raise InputError(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no \"figures\"")
    values = {}
    for name in figure_names:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path} has no figure {name}")
        values[name] = float(value)
    if values["power_mw"] <= 0:
        raise InputError(f"{path} gives power_mw {values['power_mw']}")
    return values


def read_instances(path):
    rows = {}
    with open(need_file(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != instance_header:
            raise InputError(f"{path} line 1 is not the header {' '.join(instance_header)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path} line {number} has {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number} has a number that does not parse")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path} line {number} has a number that is not finite")
            if fields[0] in rows:
                raise InputError(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    ended = False
    with open(need_file(path)) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue

            # The table of activities is followed by the Tcl that applies it, and nothing else may break it.
            if not line.startswith('set "::so::activity('):
                ended = True
                continue
            if ended:
                raise InputError(f"{path} line {number} is an activity after the end of the table")
            match = pattern.match(line)
            try:
                rate, high = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                raise InputError(f"{path} line {number} does not parse")
            activity[match.group(1).replace("\\", "")] = (rate, high)
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def read_lef(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(need_file(path)) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = ["INOUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    pins[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    signals = {}
    for macro, table in pins.items():
        signals[macro] = {pin: direction for pin, (direction, use) in table.items() if use not in ("POWER", "GROUND")}
    return signals


def mw(watts):
    return watts * 1e3


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def share(value, total):
    return f"{100 * value / total:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Power report of a signed-off run")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the run (holding report.json)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the run")
    parser.add_argument("--run", required=True, help="run name that the figures are credited to")
    parser.add_argument("--out", required=True, help="reStructuredText file; the gate list goes beside it as .tsv")
    parser.add_argument("--lef", action="append", help="cell LEF (repeatable); default: the kit's L and SL cells and the macro")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="[power] macro_mw of the sign-off configuration, which sign-off adds to each macro")
    parser.add_argument("--config", help="sign-off configuration to take --macro-mw from")
    arguments = parser.parse_args()
    if arguments.config:
        with open(arguments.config, "rb") as file:
            addition = tomllib.load(file).get("power", {}).get("macro_mw", {}).get("fakeregfile_128x64", 0.0)
        arguments.macro_mw = float(addition)
    try:
        run(arguments)
    except InputError as error:
        print(f"power_report: FAIL  {error}", file=sys.stderr)
        return 1
    return 0


def run(arguments):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = arguments.lef or [
        os.path.join(flow_home, "platforms/asap7/lef", name)
        for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")
    ]
    figures = read_figures(os.path.join(arguments.signoff, "report.json"))
    instances = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    lef = read_lef(lefs)
    try:
        _, masters, nets = unit_names.read_def(need_file(arguments.def_file))
    except ValueError as error:
        raise InputError(str(error))

    # Instances against the DEF
    # The final DEF lists fill and tap cells too, so every instance of the power table must be in it.
    for name, (cell, _) in instances.items():
        if name not in masters:
            raise InputError(f"instance {name} of instances.tsv is not in {arguments.def_file}")
        if masters[name] != cell:
            raise InputError(f"instance {name} is a {cell} in instances.tsv and a {masters[name]} in the DEF")
    missing = [name for name in masters if name not in instances]
    if missing:
        raise InputError(f"{len(missing)} components of the DEF have no power line, {missing[0]} first")
    for master in sorted(set(masters.values())):
        if master not in lef:
            raise InputError(f"master {master} is in no LEF read ({', '.join(lefs)})")

    def rate(key):
        if key not in activity:
            raise InputError(f"no activity line for {key}")
        return activity[key]

    clock_rate = rate("clk")[0]
    if clock_rate <= 0:
        raise InputError("clk does not toggle in the activity")

    # Cell kinds from the LEF pins
    def single_stage(master):
        pins = lef[master]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(pins) == 2 and len(inputs) == 1 and len(outputs) == 1 and not unit_names.is_macro(master):
            return inputs[0], outputs[0]
        return None

    stages = {master: single_stage(master) for master in set(masters.values())}
    for master in set(masters.values()):
        if sequential_masters.match(master) and lef[master].get("CLK") != "INPUT":
            raise InputError(f"register {master} has no CLK input in the LEF")

    def clock_sink(instance, pin):
        master = masters[instance]
        if sequential_masters.match(master) and pin == "CLK":
            return "flop"
        if unit_names.is_macro(master) and pin in macro_clock_pins:
            return "macro"
        return None

    # Connectivity
    pin_net = {}
    drivers = {}
    for index, (_, connections) in enumerate(nets):
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in masters:
                raise InputError(f"net {nets[index][0]} names {instance}, which is not a component")
            pin_net[(instance, pin)] = index
            if lef[masters[instance]].get(pin) == "OUTPUT":
                drivers[index] = (instance, pin)

    def root(index):
        gates = 0
        seen = set()
        while True:
            if index is None:
                return "unconnected", gates
            if index in seen:
                return "loop", gates
            seen.add(index)
            driver = drivers.get(index)
            if driver is None:
                ports = [pin for instance, pin in nets[index][1] if instance == "PIN"]
                return (ports[0] if len(ports) == 1 else "undriven"), gates
            instance, _ = driver
            master = masters[instance]
            if gate_masters.match(master):
                gates += 1
                index = pin_net.get((instance, "CLK"))
            elif stages[master]:
                index = pin_net.get((instance, stages[master][0]))
            else:
                return f"{master} output", gates

    # Power by unit
    label = unit_names.label_instances(masters, nets)
    unit_rows = [category for category, _, _ in unit_names.categories] + ["macros"]
    sums = {row: [0, 0.0, 0.0, 0.0, 0.0] for row in unit_rows}
    for name, (cell, values) in instances.items():
        row = "macros" if unit_names.is_macro(cell) else label[name]
        sums[row][0] += 1
        for column, value in enumerate(values):
            sums[row][column + 1] += value
    macro_count = sums["macros"][0]
    addition_mw = arguments.macro_mw * macro_count
    unit_total_mw = mw(sum(row[4] for row in sums.values())) + addition_mw
    power_mw = figures["power_mw"]
    closure = (unit_total_mw - power_mw) / power_mw
    macro_closure = (mw(sums["macros"][4]) + addition_mw - figures["macro_power_mw"]) / power_mw

    # Macros
    macro_rows = []
    for name in sorted(name for name, master in masters.items() if unit_names.is_macro(master)):
        _, values = instances[name]
        read_high = rate(f"{name}.ren_in")[1]
        write_high = rate(f"{name}.wen_in")[1]
        read_clock = rate(f"{name}.rclk")[0] / clock_rate
        write_clock = rate(f"{name}.wclk")[0] / clock_rate
        macro_rows.append((name, read_high, write_high, read_clock, write_clock, values))

    # Clock gates, traced down to the register clock pins
    gates = []
    for name in sorted(name for name, master in masters.items() if gate_masters.match(master)):
        gate_clock = rate(f"{name}.CLK")[0]
        gated_clock = rate(f"{name}.GCLK")[0]
        enable_high = rate(f"{name}.ENA")[1]
        if gate_clock <= 0:
            raise InputError(f"clock pin {name}.CLK does not toggle in the activity")
        flops = macros = later = clock_cells = 0
        other = []
        start = pin_net.get((name, "GCLK"))
        stack = [start] if start is not None else []
        seen = set(stack)
        while stack:
            index = stack.pop()
            for instance, pin in nets[index][1]:
                if instance == "PIN":
                    other.append(f"port {pin}")
                    continue
                if drivers.get(index) == (instance, pin):
                    continue
                master = masters[instance]
                sink = clock_sink(instance, pin)
                if sink == "flop":
                    flops += 1
                elif sink == "macro":
                    macros += 1
                elif gate_masters.match(master) and pin == "CLK":
                    later += 1
                elif stages[master] and pin == stages[master][0]:
                    clock_cells += 1
                    following = pin_net.get((instance, stages[master][1]))
                    if following is not None and following not in seen:
                        seen.add(following)
                        stack.append(following)
                else:
                    other.append(f"{instance}.{pin}")
        gates.append({
            "name": name,
            "family": re.sub(r"(?<=_)\d+(?=\.)", "*", re.sub(r"\[\d+\]", "[*]", name)),
            "unit": label[name],
            "clock": root(pin_net.get((name, "CLK")))[0],
            "flops": flops,
            "macros": macros,
            "registers": flops + macros,
            "later": later,
            "clock_cells": clock_cells,
            "other": other,
            "clock_rate": gate_clock,
            "gated_rate": gated_clock,
            "open": gated_clock / gate_clock,
            "enable": enable_high,
        })

    # Register clock pins, traced up to the ports
    pins = collections.OrderedDict()
    flop_units = {}
    for instance, master in masters.items():
        if sequential_masters.match(master):
            names = ["CLK"]
        elif unit_names.is_macro(master):
            names = list(macro_clock_pins)
        else:
            continue
        for pin in names:
            port, gate_count = root(pin_net.get((instance, pin)))
            entry = pins.setdefault(port, [0, 0, 0, 0])
            entry[0] += 1
            entry[1 if sequential_masters.match(master) else 2] += 1
            if gate_count:
                entry[3] += 1
            if sequential_masters.match(master):
                flop_entry = flop_units.setdefault(label[instance], [0, 0.0, 0, 0.0])
                column = 2 if gate_count else 0
                flop_entry[column] += 1
                flop_entry[column + 1] += instances[instance][1][3]
    gated_pins = sum(entry[3] for entry in pins.values())
    behind_gates = sum(gate["registers"] for gate in gates)

    # Report
    out = arguments.out
    gate_list = os.path.splitext(out)[0] + ".tsv"
    signoff = arguments.signoff.rstrip("/")
    lines = []
    add = lines.append

    def paragraph(text):
        add(textwrap.fill(text, 100, break_on_hyphens=False, break_long_words=False) + "\n")

    add(f".. Generated by scripts/power_report.py from run {arguments.run}'s sign-off. Do not edit by hand.\n")
    title = f"Power of run {arguments.run}"
    add(title)
    add("=" * len(title) + "\n")
    paragraph(f"Run {arguments.run}'s sign-off gives {power_mw:.2f} mW for the block on the workload, which lasts "
        f"{figures['workload_ns']:,.1f} ns with ``clk`` toggling {clock_rate:.5g} times a second "
        f"(a {2e9 / clock_rate:.3f} ns period). "
        "The figures below are read from ``report.json``, ``power/instances.tsv`` and "
        "``activity/activity.tcl`` in that sign-off's folder, and from the run's final DEF. "
        "Nothing was simulated or analysed again for this report.\n")
    paragraph(f"The {macro_count} ``fakeregfile_128x64`` macros take {share(figures['macro_power_mw'], power_mw)} % of the total. "
        "Their power comes from the typical-only Liberty model of the macro, so every macro figure, and the "
        "total, is an estimate. The activity comes from a simulation without cell delays, so glitch power "
        "is left out.\n")

    add("Power by kind")
    add("-------------\n")
    kind_rows = []
    for group in (("internal", "switching", "leakage"), ("clock", "sequential", "combinational", "macro", "pad")):
        total = 0.0
        for kind in group:
            value = figures[f"{kind}_power_mw"]
            total += value
            kind_rows.append((kind, f"{value:.3f}", share(value, power_mw)))
        kind_rows.append(("sum", f"{total:.3f}", share(total, power_mw)))
    paragraph("The sign-off splits the total twice: by the kind of power, and by the kind of cell.\n")
    add(table(["kind", "mW", "% of total"], kind_rows))

    add("Power by unit")
    add("-------------\n")
    paragraph("Each instance is given a unit as in the unit picture of the layout (``scripts/unit_names.py``): by "
        "its name, and otherwise by a vote of the unit cells on its nets of 2 to 16 members. Fill and tap "
        "cells are found by their masters and the macros are shown on their own row. Other cells are those "
        "that neither their name nor a vote places.\n")
    unit_table = []
    for row in unit_rows:
        count, internal, switching, leakage, total = sums[row]
        unit_table.append((row, f"{count:,}", f"{mw(total):.3f}", share(mw(total), power_mw),
                           f"{mw(internal):.3f}", f"{mw(switching):.3f}", f"{mw(leakage):.3f}"))
    if addition_mw:
        unit_table.append(("macro_mw addition", "", f"{addition_mw:.3f}", share(addition_mw, power_mw), "", "", ""))
    unit_table.append(("sum of the rows", f"{sum(row[0] for row in sums.values()):,}", f"{unit_total_mw:.3f}",
                       share(unit_total_mw, power_mw), "", "", ""))
    add(table(["unit", "cells", "total mW", "% of total", "internal mW", "switching mW", "leakage mW"], unit_table))
    paragraph(f"The rows add up to {unit_total_mw:.3f} mW against power_mw of {power_mw:.3f} mW "
        f"({100 * closure:+.3f} %).\n")

    add("Macros")
    add("------\n")
    paragraph("The enables give the share of the workload for which ``ren_in`` and ``wen_in`` are high, and the clock "
        "columns the toggle rate of ``rclk`` and ``wclk`` against that of ``clk`` (1.0 is a clock edge every "
        "cycle). The power is an estimate from the typical-only macro model.\n")
    rows = []
    for name, read_high, write_high, read_clock, write_clock, values in macro_rows:
        rows.append((literal(name), f"{100 * read_high:.1f}", f"{100 * write_high:.1f}", f"{read_clock:.3f}",
                     f"{write_clock:.3f}", f"{mw(values[3]):.3f}", f"{mw(values[0]):.3f}", f"{mw(values[2]):.3f}"))
    add(table(["macro", "ren_in high %", "wen_in high %", "rclk / clk", "wclk / clk", "total mW", "internal mW",
               "leakage mW"], rows))

    add("Clock gates")
    add("-----------\n")
    paragraph(f"Each ICG's ``GCLK`` is followed through clock buffers and inverters to the register clock pins "
        "behind it (flops and the macros' ``rclk`` and ``wclk``). A later gate on that tree counts as a gate "
        "of its own. The share open is the toggle rate of ``GCLK`` over that of the gate's ``CLK``. Gates "
        "that differ only in a generate index or an instance number form one family. "
        f"``{os.path.basename(gate_list)}`` lists every gate, with the share of time its ``ENA`` is high.\n")
    families = collections.OrderedDict()
    for gate in sorted(gates, key=lambda gate: gate["family"]):
        families.setdefault(gate["family"], []).append(gate)
    rows = []
    for family, members in families.items():
        registers = [gate["registers"] for gate in members]
        opens = [gate["open"] for gate in members]
        rows.append((literal(family), len(members), f"{min(registers)}-{max(registers)}", sum(registers),
                     f"{100 * statistics.mean(opens):.1f}", f"{100 * min(opens):.1f}-{100 * max(opens):.1f}"))
    opens = [gate["open"] for gate in gates]
    if gates:
        rows.append(("all gates", len(gates), f"{min(g['registers'] for g in gates)}-{max(g['registers'] for g in gates)}",
                     behind_gates, f"{100 * statistics.mean(opens):.1f}",
                     f"{100 * min(opens):.1f}-{100 * max(opens):.1f}"))
    add(table(["family", "gates", "registers per gate", "registers", "mean % open", "range % open"], rows))
    nested = [gate for gate in gates if gate["later"]]
    strays = [gate for gate in gates if gate["other"]]
    if nested:
        paragraph(f"{len(nested)} gates drive further gates ({', '.join(literal(g['name']) for g in nested)}).\n")
    if strays:
        paragraph(f"{len(strays)} gates drive pins that are neither clock pins nor buffer inputs "
            f"({', '.join(literal(g['name']) for g in strays)}).\n")

    add("Register clock pins")
    add("-------------------\n")
    paragraph("Every register clock pin (the ``CLK`` pin of each flop and latch, and each macro's ``rclk`` and "
        "``wclk``) is followed up through buffers, inverters and gates to the port that clocks it.\n")
    rows = []
    for port, (count, flops, macros, gated) in pins.items():
        rows.append((literal(port), f"{count:,}", f"{flops:,}", macros, f"{gated:,}", share(gated, count),
                     f"{count - gated:,}"))
    total_pins = sum(entry[0] for entry in pins.values())
    rows.append(("all", f"{total_pins:,}", f"{sum(e[1] for e in pins.values()):,}", sum(e[2] for e in pins.values()),
                 f"{gated_pins:,}", share(gated_pins, total_pins), f"{total_pins - gated_pins:,}"))
    add(table(["clock", "clock pins", "flops", "macro pins", "behind a gate", "% behind a gate", "no gate (every cycle)"], rows))

    paragraph("The flops of each unit, split by whether a gate stands between them and the port, with the power of "
        "those flops alone (their clock pins, outputs and leakage; the logic they feed is counted elsewhere).\n")
    rows = []
    for unit in [category for category, _, _ in unit_names.categories] + sorted(flop_units):
        if unit not in flop_units or any(row[0] == unit for row in rows):
            continue
        free, free_w, gated, gated_w = flop_units[unit]
        rows.append((unit, f"{free:,}", f"{mw(free_w):.3f}", f"{gated:,}", f"{mw(gated_w):.3f}"))
    totals = [sum(entry[column] for entry in flop_units.values()) for column in range(4)]
    rows.append(("all", f"{totals[0]:,}", f"{mw(totals[1]):.3f}", f"{totals[2]:,}", f"{mw(totals[3]):.3f}"))
    add(table(["unit", "flops without a gate", "their mW", "flops behind a gate", "their mW"], rows))

    # Totals
    print(f"power_report: run {arguments.run}, power_mw {power_mw:.3f}, unit sum {unit_total_mw:.3f} ({100 * closure:+.3f} %)")
    print(f"power_report: macros {mw(sums['macros'][4]):.3f} mW over {macro_count} instances, "
          f"macro_power_mw {figures['macro_power_mw']:.3f}")
    print(f"power_report: {len(gates)} clock gates in {len(families)} families, {behind_gates} register clock pins behind them")
    for port, (count, _, _, gated) in pins.items():
        print(f"power_report: {port}: {count} register clock pins, {gated} behind a gate ({share(gated, count)} %)")

    # Closure
    if abs(closure) > closure_limit:
        raise InputError(f"the unit rows add up to {unit_total_mw:.3f} mW, {100 * closure:+.2f} % from "
                         f"power_mw {power_mw:.3f} (limit 0.5 %)")
    if abs(macro_closure) > closure_limit:
        raise InputError(f"the macro row misses macro_power_mw {figures['macro_power_mw']:.3f} by "
                         f"{100 * macro_closure:+.2f} % of power_mw")
    if behind_gates != gated_pins:
        raise InputError(f"the gates reach {behind_gates} register clock pins, and {gated_pins} pins trace up to a gate")
    strange = [port for port in pins if port not in ("clk", "axi_clk")]
    if strange:
        raise InputError(f"register clock pins trace up to {', '.join(strange)}, not to clk or axi_clk")

    # Files
    text = "\n".join(lines)
    with open(out, "w") as file:
        file.write(text)

    columns = ["gate", "family", "unit", "clock", "flops", "macro_clock_pins", "registers", "later_gates",
               "clock_cells", "other_loads", "clk_toggles_per_s", "gclk_toggles_per_s", "share_open", "ena_high"]
    with open(gate_list, "w") as file:
        file.write(f"# Generated by scripts/power_report.py from run {arguments.run}'s sign-off. Do not edit by hand.\n")
        file.write("\t".join(columns) + "\n")
        for gate in gates:
            values = [gate["name"], gate["family"], gate["unit"], gate["clock"], gate["flops"], gate["macros"],
                      gate["registers"], gate["later"], gate["clock_cells"], " ".join(gate["other"]) or "-",
                      f"{gate['clock_rate']:.6g}", f"{gate['gated_rate']:.6g}", f"{gate['open']:.4f}",
                      f"{gate['enable']:.4f}"]
            file.write("\t".join(str(value) for value in values) + "\n")
    print(f"power_report: wrote {out} and {gate_list}")


if __name__ == "__main__":
    sys.exit(main())
