#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [lsw_port] [loden_lsw]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_OUT:-$root/build/scan}
threads=${THREADS:-4}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
port_netlist=${PORT_NETLIST:-$root/build/lsw_port/results/asap7/lsw_port/base/6_final.v}
top_netlist=${TOP_NETLIST:-$root/build/loden_lsw/results/asap7/loden_lsw/base/6_final.v}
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

# CHAIN TRACE
# The expectation comes from the netlist itself. scan_chains.py follows each chain from its
# scan input to its scan output and writes the table that the bench reads. Exit 1 means the
# chains differ from the level's plan in tests/scan: the table is still written and the
# netlist is shifted, but the level fails. Any other exit means there is no table.
trace() {
  local level=$1 netlist=$2
  shift 2
  mkdir -p "$out/$level"
  python3 "$root/scripts/scan_chains.py" "$netlist" --plan "$root/tests/scan/${level}_chains.txt" \
    --out "$out/$level/chains.txt" "$@" > "$out/$level/trace.log" 2>&1
}

# BUILD AND RUN
failed=0
total_passed=0
total_failed=0
port_table=""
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
  [ -z "$reason" ] && ! command -v python3 > /dev/null && reason="python3 not found"

  # The top's trace and its partition model take the partition's own table.
  if [ -z "$reason" ] && [ "$level" = loden_lsw ] && [ -z "$port_table" ]; then
    if [ ! -f "$port_netlist" ]; then
      reason="missing netlist $port_netlist"
    elif trace lsw_port "$port_netlist" || [ $? -eq 1 ]; then
      port_table=$out/lsw_port/chains.txt
    else
      reason="no partition chain table, log $out/lsw_port/trace.log"
    fi
  fi

  trace_status=0
  if [ -z "$reason" ]; then
    if [ "$level" = loden_lsw ]; then
      trace loden_lsw "$top_netlist" --partition "$port_table"
    else
      trace lsw_port "$port_netlist"
    fi
    trace_status=$?
    sed -nE "s/^(FAULT|ERROR|trace|[a-z_]+: [0-9]+ chains)/  \1/p" "$work/trace.log"
    if [ $trace_status -gt 1 ]; then
      reason="no chain table, log $work/trace.log"
    elif [ "$level" = lsw_port ]; then
      port_table=$work/chains.txt
    fi
  fi
  [ -z "$reason" ] && ! reason_cells=$(cell_models) && reason=$reason_cells
  if [ -n "$reason" ]; then
    echo "$level: FAIL ($reason)"
    failed=1
    total_failed=$((total_failed + 1))
    continue
  fi

  # PARTITION MODEL
  # At the top, lsw_port is a behavioural model whose chains take the partition's traced
  # lengths and polarities and start out holding a mark of their own. The partition's own
  # flops are flushed by the lsw_port level, so the top run covers the top's flops, every
  # wire to and from the partitions' scan ports, and the order of the partition chains.
  model_args=""
  if [ "$level" = loden_lsw ]; then
    model_args="+port_lengths=$(awk '$1 == "chain" {print $4}' "$port_table" | paste -sd,)"
    model_args="$model_args +port_inverts=$(awk '$1 == "chain" {print $5}' "$port_table" | paste -sd,)"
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
      "$root/tests/scan/scan_mark.sv" "$root/tests/scan/scan_shift_driver.sv" "$root/tests/scan/${level}_scan_tb.sv" \
      > "$work/build.log" 2>&1; then
    grep -m 5 "%Error" "$work/build.log" | sed "s/^/  /"
    echo "$level: FAIL (build failed, log $work/build.log)"
    failed=1
    total_failed=$((total_failed + 1))
    continue
  fi
  built=$(date +%s)

  "$work/obj/${level}_scan_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} "+chains=$work/chains.txt" \
    $model_args > "$work/sim.log" 2>&1
  status=$?
  finished=$(date +%s)

  grep -E "^(chain|shifted)" "$work/sim.log" | sed "s/^/  /"
  echo "  build $((built - start)) s, shift $((finished - built)) s"
  counts=$(sed -nE "s/^scan: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/p" "$work/sim.log")
  grep "^trace:" "$work/sim.log" | sed "s/^/  /"
  if [ $status -eq 0 ] && [ $trace_status -eq 0 ] && grep -q "^SCAN PASS" "$work/sim.log" && [ -n "$counts" ]; then
    echo "$level: PASS"
  else
    grep -q "^SCAN" "$work/sim.log" || tail -5 "$work/sim.log" | sed "s/^/  /"
    echo "$level: FAIL (exit $status, trace exit $trace_status, log $work/sim.log)"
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
