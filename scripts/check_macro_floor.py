# Each register-file macro must enter the sign-off's power and IR drop at 2 mW or more
# python3 scripts/check_macro_floor.py --signoff build/signoff/full --config signoff/waxwing.toml

import argparse
import csv
import json
import os
import sys
import tomllib

MASTER = "fakeregfile_128x64"
MACROS = 10

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--floor-mw", type=float, default=2.0)
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# The addition that the configuration gives each instance
with open(args.config, "rb") as file:
    config = tomllib.load(file)
addition = config.get("power", {}).get("macro_mw", {}).get(MASTER, 0.0)
if not isinstance(addition, (int, float)) or addition < 0:
    fail(f"{args.config}: [power] macro_mw.{MASTER} is not a power in mW")

# Sign-off figures
report_path = os.path.join(args.signoff, "report.json")
if not os.path.exists(report_path):
    fail(f"{report_path} is missing")
with open(report_path) as file:
    figures = json.load(file).get("figures", {})
for key in ("power_mw", "macro_power_mw"):
    if not isinstance(figures.get(key), (int, float)):
        fail(f"{report_path} has no figure {key}")

# Macro rows of the instance table
table_path = os.path.join(args.signoff, "power", "instances.tsv")
if not os.path.exists(table_path):
    fail(f"{table_path} is missing")
macros = {}
with open(table_path, newline="") as file:
    rows = csv.reader(file, delimiter="\t")
    header = next(rows, None)
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table_path}: unexpected header {header}")
    for number, row in enumerate(rows, start=2):
        if len(row) != 6:
            fail(f"{table_path}:{number}: {len(row)} fields")
        if row[1] != MASTER:
            continue
        try:
            macros[row[0]] = float(row[5]) * 1e3
        except ValueError:
            fail(f"{table_path}:{number}: total {row[5]!r} is not a number")
if len(macros) != MACROS:
    fail(f"{table_path} has {len(macros)} {MASTER} rows, expected {MACROS}")

# The table may give Liberty's power alone or with the addition, and the macro figure, which holds the
# addition, tells which: where the figure equals the table's sum, the table holds it too; where it equals
# that sum with the addition, the table does not. Until REL15 the two branches were the wrong way round,
# which no run had shown while the addition was 0, and REL15's B1 read its second header macro at
# 1.995 mW, without the addition.
liberty_sum = sum(macros.values())
with_addition = liberty_sum + MACROS * addition
if abs(figures["macro_power_mw"] - liberty_sum) <= 0.01 * figures["macro_power_mw"]:
    counted = "with"
    taken = dict(macros)
elif abs(figures["macro_power_mw"] - with_addition) <= 0.01 * figures["macro_power_mw"]:
    counted = "without"
    taken = {name: value + addition for name, value in macros.items()}
else:
    fail(f"macro_power_mw {figures['macro_power_mw']:.3f} matches neither the table's sum {liberty_sum:.3f} nor "
         f"that sum with {MACROS} x {addition} mW")

# Result
print(f"note  addition {addition} mW a macro; the instance table gives the power {counted} it")
print(f"note  macro_power_mw {figures['macro_power_mw']:.3f} mW of power_mw {figures['power_mw']:.3f} mW")
failures = 0
for name in sorted(taken):
    ok = taken[name] >= args.floor_mw
    failures += not ok
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {taken[name]:.3f} mW taken (floor {args.floor_mw} mW)")
if failures:
    print(f"check_macro_floor: {failures} of {MACROS} macros below {args.floor_mw} mW")
    sys.exit(1)
print(f"check_macro_floor: all {MACROS} macros at {min(taken.values()):.3f} mW or more")
