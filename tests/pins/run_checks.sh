#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
failed=0
output=$(mktemp)
fixtures=$(mktemp -d)
trap 'rm -rf "$output" "$fixtures"' EXIT

# The test layouts are written by make_fixtures.py, one fault in each.
python3 tests/pins/make_fixtures.py "$fixtures" || { echo "cannot write the test layouts"; exit 2; }

# Exit status, then lines that the output must hold, then "--" and the command.
expect() {
  local wanted=$1
  shift
  local lines=()
  while [ "$1" != "--" ]; do
    lines+=("$1")
    shift
  done
  shift
  "$@" > "$output" 2>&1
  local status=$?
  local missing=""
  for line in "${lines[@]}"; do
    grep -qF -- "$line" "$output" || missing="$missing '$line'"
  done
  if [ $status -eq "$wanted" ] && [ -z "$missing" ]; then
    echo "ok    exit $status: ${*#python3 }"
  else
    echo "WRONG exit $status, $wanted expected, lines not found:${missing:- none}: ${*#python3 }"
    sed 's/^/      /' "$output"
    failed=1
  fi
}

check() {
  python3 scripts/pin_table.py check --port-def "$fixtures/${2:-port.def}" \
    --port-lef "$fixtures/port.lef" --top-def "$fixtures/$1"
}

# PIN CHECK
# Each bad top differs from a passing one by one fault, so the count of misses is exact.
expect 1 "spine egr_data[0]: u_port1 y 10.860, u_port5 y 10.908" "pin check: FAIL, 5 misses" \
  -- check top_pair_offset.def
expect 1 "lane phy2_rx_data[1]: top y 6.992, u_port2 phy_rx_data[1] y 6.928" "pin check: FAIL, 1 miss" \
  -- check top_lane_offset.def
expect 1 "pair u_port2/u_port6: u_port6 placed N, expected FN" "pin check: FAIL, 1 miss" \
  -- check top_orientation.def
expect 1 "lane phy3_rx_data[0]: reaches u_port3 phy_rx_data[1], expected u_port3 phy_rx_data[0]" \
  "pin check: FAIL, 4 misses" -- check top_miswired.def
expect 2 "ends inside NETS" -- check top_truncated.def
expect 2 "missing DEF" -- check absent.def
expect 2 "cannot read LAYER shape" -- check top_lane_offset.def port_unparsed.def

# PIN TABLE
expect 1 "pin egr_data[0]: no budget" -- python3 scripts/pin_table.py table --def "$fixtures/port.def" \
  --sdc func=tests/pins/uncovered.sdc --out /dev/null
expect 2 "unknown command set_input_transition" -- python3 scripts/pin_table.py table --def "$fixtures/port.def" \
  --sdc func=tests/pins/unknown_command.sdc --out /dev/null

exit $failed
