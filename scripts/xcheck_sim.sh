#!/usr/bin/env bash
# Four-state reset simulation of waxwing in Icarus Verilog
# usage: scripts/xcheck_sim.sh rtl|NETLIST.v [OUT_DIR]
set -u -o pipefail

cd "$(dirname "$0")/.."
design=${1:-}
out=${2:-build/gatechecks/xcheck}
limit=${XCHECK_TIMEOUT:-900}

fail() {
  echo "xcheck_sim FAIL ($design): $*"
  exit 1
}

[ -n "$design" ] || fail "no design given (rtl or a netlist)"
command -v iverilog > /dev/null || fail "iverilog not found"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "missing $kit"

# Cell models
# The kit ships behavioural models of its RVT cells only. The LVT and SLVT cells have the same
# functions, so we rename them in a run-time copy under build/.
cells=build/gatechecks/cells/asap7_cells.v
if [ ! -s "$cells" ] || [ -n "$(find "$kit" -newer "$cells" -name '*.v')" ]; then
  mkdir -p "$(dirname "$cells")"
  sources=("$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v)
  for source in "${sources[@]}"; do
    [ -s "$source" ] || fail "missing cell model $source"
  done
  {
    cat "${sources[@]}"
    cat "${sources[@]}" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'
    cat "${sources[@]}" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g'
  } > "$cells.new" && mv "$cells.new" "$cells" || fail "could not write $cells"
fi

# Design files
mkdir -p "$out"
if [ "$design" = rtl ]; then
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "could not read design.json"
  [ "${#files[@]}" -gt 0 ] || fail "design.json lists no files"
else
  files=("$design")
fi
files+=(macros/fakeregfile_128x64.v)
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

# Compile
name=$(basename "$design" .v)
log=$out/$name.log
timeout "$limit" iverilog -g2012 -s xcheck_tb -o "$out/$name.vvp" tests/gate/xcheck_tb.v "${files[@]}" "$cells" \
  > "$out/$name.compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'Timing checks are not supported' \
  "$out/$name.compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $out/$name.compile.log"

# Run
start=$(date +%s)
timeout "$limit" vvp -n "$out/$name.vvp" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^xcheck:' "$log" | head -20
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $log"
grep -q '^XCHECK FAIL' "$log" && fail "$(grep '^XCHECK FAIL' "$log" | sed 's/^XCHECK FAIL: //')"
grep -q '^XCHECK PASS' "$log" || fail "no verdict in $log"
echo "xcheck_sim PASS ($design): $(grep '^XCHECK PASS' "$log" | sed 's/^XCHECK PASS: //'), $seconds s"
