#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [lsw_port] [loden_lsw]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_OUT:-$root/build/scan}
threads=${THREADS:-4}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
port_netlist=${PORT_NETLIST:-$root/build/lsw_port/results/asap7/lsw_port/base/6_final.v}
top_netlist=${TOP_NETLIST:-$root/build/loden_lsw/results/asap7/loden_lsw/base/6_final.v}
port_log=${PORT_STITCH_LOG:-$root/build/lsw_port/logs/asap7/lsw_port/base/3_3_place_gp.log}
top_log=${TOP_STITCH_LOG:-$root/build/loden_lsw/logs/asap7/loden_lsw/base/3_3_place_gp.log}
levels=${*:-lsw_port loden_lsw}
mkdir -p "$out"

# CELL MODELS
# The kit models only the _R flavour. The _L and _SL cells are the same logic, so each gets a
# renamed copy without the shared primitives. Every register output also gets a 10 ps delay in
# the copies: the flops' tables update at once, so in zero delay a flop whose clock branch
# settles a delta later took the bit its neighbour had just taken, and chains shifted two places.
cell_models() {
  local list=$out/cells.f
  : > "$list"
  mkdir -p "$out/cells"
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    [ -f "$file" ] || { echo "missing cell models in $cells"; return 1; }
    for flavour in R L SL; do
      local copy=$out/cells/$(basename "$file" .v)_$flavour.v
      sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1assign #0.01 \2 = \3;/' "$file" \
        | if [ $flavour = R ]; then cat; else
            awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
              | sed -E "s/(_ASAP7_75t_)R\b/\1$flavour/g"
          fi > "$copy" || return 1
      echo "$copy" >> "$list"
    done
  done
  ls "$root"/tb/models/fakeregfile_*.v >> "$list" || return 1
}

# CHAIN LENGTHS
# Taken from the stitch log, so that the simulation checks the netlist against what was
# stitched. Prints one "length clock" line per chain.
stitched() {
  local log=$1 chain=$2
  sed -nE "s/^scan: chain $chain on ([A-Za-z0-9_]+), ([0-9]+) flops.*/\2 \1/p" "$log" | tail -1
}

chain_table() {
  local level=$1 log line length clock chain
  for log in "$port_log" $([ "$level" = loden_lsw ] && echo "$top_log"); do
    [ -f "$log" ] || { echo "missing stitch log $log"; return 1; }
  done
  if [ "$level" = lsw_port ]; then
    for chain in 0 1 2 3 4; do
      line=$(stitched "$port_log" $chain)
      [ -n "$line" ] || { echo "no chain $chain in $port_log"; return 1; }
      echo "$line"
    done
    return 0
  fi

  # Top chain N (0 to 7) runs through port N's four core chains, then the top's own flops.
  # Chains 8 to 15 are the ports' lane chains, and chain 16 is the top's hclk chain.
  local port_core=0
  for chain in 0 1 2 3; do
    line=$(stitched "$port_log" $chain)
    [ -n "$line" ] || { echo "no chain $chain in $port_log"; return 1; }
    port_core=$((port_core + ${line%% *}))
  done
  for chain in 0 1 2 3 4 5 6 7; do
    line=$(stitched "$top_log" $chain)
    [ -n "$line" ] || { echo "no chain $chain in $top_log"; return 1; }
    echo "$((port_core + ${line%% *})) ${line#* }"
  done
  line=$(stitched "$port_log" 4)
  [ -n "$line" ] || { echo "no chain 4 in $port_log"; return 1; }
  for chain in 0 1 2 3 4 5 6 7; do
    echo "${line%% *} lane${chain}_clk"
  done
  line=$(stitched "$top_log" 16)
  [ -n "$line" ] || { echo "no chain 16 in $top_log"; return 1; }
  echo "$line"
}

# BUILD AND RUN
failed=0
total_passed=0
total_failed=0
for level in $levels; do
  work=$out/$level
  mkdir -p "$work"
  case $level in
    lsw_port) netlists=$port_netlist ;;
    loden_lsw) netlists="$top_netlist $root/tests/scan/lsw_port_scan_model.sv" ;;
    *) echo "$level: FAIL (unknown level)"; failed=1; continue ;;
  esac

  reason=""
  for netlist in $netlists; do
    [ -f "$netlist" ] || reason="missing netlist $netlist"
  done
  [ -z "$reason" ] && ! command -v verilator > /dev/null && reason="verilator not found"
  [ -z "$reason" ] && ! table=$(chain_table "$level") && reason=${table##*$'\n'}
  [ -z "$reason" ] && ! reason_cells=$(cell_models) && reason=$reason_cells
  if [ -n "$reason" ]; then
    echo "$level: FAIL ($reason)"
    failed=1
    total_failed=$((total_failed + 1))
    continue
  fi

  lengths=$(echo "$table" | awk '{print $1}' | paste -sd,)
  clocks=$(echo "$table" | awk '{print $2}' | paste -sd,)

  # PARTITION MODEL
  # At the top, lsw_port is a behavioural model whose chains take the partition's stitched
  # lengths. The partition's own flops are flushed by the lsw_port level, so the top run
  # covers the top's flops and every wire to and from the partitions' scan ports.
  model_args=""
  if [ "$level" = loden_lsw ]; then
    model_args=+port_lengths=$(chain_table lsw_port | awk '{print $1}' | paste -sd,)
  fi

  # The netlists have no timescale of their own, and the cell models' timing checks and
  # unused timing nets only produce warnings. The C++ is built without optimization: the
  # evaluation of one clock edge becomes a single function of about 86,000 lines at the
  # partition, which the compiler at -Os had not finished after 30 minutes.
  start=$(date +%s)
  if ! verilator --binary --timing --x-initial unique --x-assign unique \
      --timescale 1ns/10ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
      -j "$threads" --top-module "${level}_scan_tb" -Mdir "$work/obj" -o "${level}_scan_tb" \
      -f "$out/cells.f" $netlists \
      "$root/tests/scan/scan_shift_driver.sv" "$root/tests/scan/${level}_scan_tb.sv" \
      > "$work/build.log" 2>&1; then
    grep -m 5 "%Error" "$work/build.log" | sed "s/^/  /"
    echo "$level: FAIL (build failed, log $work/build.log)"
    failed=1
    total_failed=$((total_failed + 1))
    continue
  fi
  built=$(date +%s)

  "$work/obj/${level}_scan_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} "+lengths=$lengths" "+clocks=$clocks" \
    $model_args > "$work/sim.log" 2>&1
  status=$?
  finished=$(date +%s)

  grep -E "^(chain|shifted)" "$work/sim.log" | sed "s/^/  /"
  echo "  build $((built - start)) s, shift $((finished - built)) s"
  counts=$(sed -nE "s/^scan: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/p" "$work/sim.log")
  if [ $status -eq 0 ] && grep -q "^SCAN PASS" "$work/sim.log" && [ -n "$counts" ]; then
    echo "$level: PASS"
  else
    grep -q "^SCAN" "$work/sim.log" || tail -5 "$work/sim.log" | sed "s/^/  /"
    echo "$level: FAIL (exit $status, log $work/sim.log)"
    failed=1
  fi
  if [ -n "$counts" ]; then
    total_passed=$((total_passed + ${counts% *}))
    total_failed=$((total_failed + ${counts#* }))
  else
    total_failed=$((total_failed + 1))
  fi
done

echo "scan chains: $total_passed passed, $total_failed failed"
exit $failed
