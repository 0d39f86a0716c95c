#!/bin/sh
# CI checks on a placed database in both modes: scripts/check_ci.sh [database] [log folder]
database=${1:-build/waxwing/3_place.odb}
logs=${2:-build/waxwing/checks}
mkdir -p "$logs"
status=0

for mode in func shift; do
  log="$logs/check_ci_$mode.log"
  DATABASE="$database" MODE="$mode" openroad -exit -no_init scripts/check_ci.tcl > "$log" 2>&1
  result=$?
  grep -E '^(ok|FAIL|check_ci)' "$log"
  if [ $result -ne 0 ] || ! grep -q "^check_ci $mode: all passed" "$log"; then
    echo "FAIL  check_ci.tcl in $mode (exit $result), see $log"
    status=1
  fi

  # An SDC warning usually means a name that matches nothing.
  warnings=$(sed -n '/^--- read_sdc .* begin/,/^--- read_sdc end/p' "$log" | grep -E '\[(WARNING|ERROR) ')
  if [ -n "$warnings" ]; then
    echo "$warnings"
    echo "FAIL  constraints/$mode.sdc raised warnings"
    status=1
  else
    echo "ok    constraints/$mode.sdc read without warnings"
  fi
done

exit $status
