#!/usr/bin/env bash
# Builds and runs the AXI4-Lite reset bench (tests/bench/waxwing_axi_reset_tb.sv) on the RTL that
# design.json lists, in Verilator, outside the sign-off. The sign-off runs the same bench as an extra
# bench in its coverage and mutant checks; this target gives its result alone, and the [[fault]] of
# signoff/waxwing.toml calls it. It passes only when the run's last line is BENCH PASS.
# usage: scripts/axi_reset_bench.sh [OUT_DIR]   (THREADS sets the build jobs)
set -u -o pipefail

cd "$(dirname "$0")/.."
out=${1:-build/axi_reset_bench}
limit=${AXI_RESET_BENCH_TIMEOUT:-900}
threads=${THREADS:-4}

fail() {
  echo "axi_reset_bench FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sequential=$(ls "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null | head -1)
[ -n "$sequential" ] || fail "no sequential cell models in $kit"

# The RTL's clock gate is a kit cell of the LVT library. The kit ships behavioural models of its RVT
# cells only, with the same functions, so a run-time copy under OUT_DIR takes the LVT names.
mkdir -p "$out"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$sequential" > "$out/cells_lvt.v" || fail "could not write $out/cells_lvt.v"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "could not read design.json"
[ "${#files[@]}" -gt 0 ] || fail "design.json lists no files"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"
files+=(macros/fakeregfile_128x64.v tests/bench/waxwing_axi_reset_tb.sv "$out/cells_lvt.v")
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

# Build
rm -rf "$out/obj"
timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module waxwing_axi_reset_tb --Mdir "$out/obj" -o bench -j "$threads" "${files[@]}" > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build time-out after $limit s"
[ $status -eq 0 ] || { tail -20 "$out/build.log"; fail "verilator stopped with status $status, see $out/build.log"; }

# Run
timeout "$limit" "$out/obj/bench" +test=axi_reset +period_ns="$period" > "$out/run.log" 2>&1
status=$?
grep -E '^(ERROR|run axi_reset)' "$out/run.log" | head -20
[ $status -eq 124 ] && fail "run time-out after $limit s"
[ $status -eq 0 ] || fail "the run stopped with status $status, see $out/run.log"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
last=$(grep -v -e '^- ' -e '^$' "$out/run.log" | tail -1)
[ "$verdict" = "BENCH PASS" ] && [ "$last" = "BENCH PASS" ] || fail "$verdict, see $out/run.log"
echo "axi_reset_bench PASS: $(grep '^run axi_reset' "$out/run.log" | sed 's/^run axi_reset: //')"
