#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${IDLE_POWER_OUT:-$root/build/idle_power}
threads=${THREADS:-4}
limit=${IDLE_LIMIT:-18}                      # percent of full load
unannotated_limit=${UNANNOTATED_LIMIT:-1}    # percent of pins without activity from the dump
unextracted_limit=${UNEXTRACTED_LIMIT:-5}    # percent of nets whose driver has no parasitics
sim_timeout=${SIM_TIMEOUT:-900}
power_timeout=${POWER_TIMEOUT:-900}
port_netlist=${PORT_NETLIST:-$root/build/lsw_port/results/asap7/lsw_port/base/6_final.v}
port_spef=${PORT_SPEF:-$root/build/lsw_port/results/asap7/lsw_port/base/6_final.spef}
port_view=${PORT_VIEW:-$root/build/lsw_port/views/lsw_port_slow.lib}
top_netlist=${TOP_NETLIST:-$root/build/loden_lsw/results/asap7/loden_lsw/base/6_final.v}
top_spef=${TOP_SPEF:-$root/build/loden_lsw/results/asap7/loden_lsw/base/6_final.spef}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
mkdir -p "$out" && out=$(cd "$out" && pwd)

fail() {
  echo "idle power: FAIL ($*)"
  exit 1
}

design() {
  python3 -c "import json; d = json.load(open('$root/designs/$1.json')); print($2)"
}

for tool in poppy laypnr python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# CELL MODELS
# The kit models only the _R flavour, and the _L and _SL cells get renamed copies without
# the shared primitives. Register outputs get a 10 ps delay in every copy, because in zero
# delay a register whose clock comes a few deltas later through the tree would take its
# neighbour's new value.
cell_list=$out/cells.f
mkdir -p "$out/cells"
: > "$cell_list"
for file in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$file" ] || fail "no cell models in $platform/verilog/stdcell"
  for flavour in R L SL; do
    copy=$out/cells/$(basename "$file" .v)_$flavour.v
    sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1assign #0.01 \2 = \3;/' "$file" \
      | if [ $flavour = R ]; then cat; else
          awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
            | sed -E "s/(_ASAP7_75t_)R\b/\1$flavour/g"
        fi > "$copy" || fail "cannot write $copy"
    echo "$copy" >> "$cell_list"
  done
done
for file in "$root"/tb/models/fakeregfile_128x64.v "$root"/tb/models/fakeregfile_64x64.v; do
  [ -f "$file" ] || fail "missing $file"
  echo "$file" >> "$cell_list"
done

for level in lsw_port loden_lsw; do
  work=$out/$level
  mkdir -p "$work"
  macro_libs="$platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib"
  case $level in
    lsw_port)
      netlist=$port_netlist
      spef=$port_spef
      views="" ;;
    loden_lsw)
      netlist=$top_netlist
      spef=$top_spef
      views=$port_view
      macro_libs="$macro_libs $work/$(basename "$port_view")" ;;
  esac

  # INPUTS
  # Flow runs rewrite the results folders, so each level works on copies.
  : > "$work/inputs.txt"
  for file in "$netlist" "$spef" $views "$root/constraints/${level}_func.sdc"; do
    [ -s "$file" ] || fail "$level: missing $file"
    ls -l --time-style=+%Y-%m-%dT%H:%M:%S "$file" >> "$work/inputs.txt"
  done
  [ "$netlist" -ef "$work/6_final.v" ] || cp "$netlist" "$work/6_final.v" || fail "$level: copy of $netlist"
  [ "$spef" -ef "$work/6_final.spef" ] || cp "$spef" "$work/6_final.spef" || fail "$level: copy of $spef"
  for file in $views; do
    [ "$file" -ef "$work/$(basename "$file")" ] || cp "$file" "$work/" || fail "$level: copy of $file"
  done
  awk '{ print "  " $NF " (" $(NF - 1) ")" }' "$work/inputs.txt"
  head -20 "$work/6_final.spef" | grep -q "^\*DESIGN \"$level\"" || fail "$level: $spef is not extracted from $level"

  # SIMULATION
  # The whole run is dumped at the depth of the flat netlist, which leaves out the signals
  # inside the cell models, and the power step cuts the two windows from it.
  bench_top=$(design "$level" "d['bench']['top']") || fail "$level: no bench in designs/$level.json"
  plusargs=$(design "$level" "[p for p in d['bench']['plusargs'] if '+test=workload' in p.split()][0]") \
    || fail "$level: no workload run in designs/$level.json"
  cat > "$work/dump.sv" <<EOF
\`timescale 1ns/1ps
module idle_power_dump;
  initial begin
    \$dumpfile("$work/activity.vcd");
    \$dumpvars(1, $bench_top.dut);
  end
endmodule
EOF
  {
    cat "$cell_list"
    echo "$work/6_final.v"
    [ "$level" = loden_lsw ] && design lsw_port "'\n'.join(d['files'])" | sed "s|^|$root/|"
    design "$level" "'\n'.join(d['bench']['files'])" | sed "s|^|$root/|"
    echo "$work/dump.sv"
    echo "-nospecify"
  } > "$work/sim.f"

  rm -f "$work/activity.vcd"
  start=$SECONDS
  (cd "$work" && timeout "$sim_timeout" poppy sim -f sim.f --top "$bench_top" --top idle_power_dump \
    --seed 1 --timescale 1ns/1ps --threads "$threads" $plusargs) > "$work/sim.log" 2>&1
  status=$?
  sim_seconds=$((SECONDS - start))
  grep -E "^(FIGURE (busy|idle)_|BENCH)" "$work/sim.log" | sed "s/^/  /"
  [ $status -eq 124 ] && fail "$level: simulation time-out after $sim_timeout s"
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log"; then
    tail -5 "$work/sim.log" | sed "s/^/  /"
    fail "$level: simulation failed (exit $status, log $work/sim.log)"
  fi

  # WINDOWS
  figure() {
    sed -nE "s/^FIGURE $1 ([0-9]+(\.[0-9]+)?)$/\1/p" "$work/sim.log" | tail -1
  }
  busy_start=$(figure busy_start_ns)
  busy_end=$(figure busy_end_ns)
  idle_start=$(figure idle_start_ns)
  idle_end=$(figure idle_end_ns)
  [ -n "$busy_start" ] && [ -n "$busy_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
    || fail "$level: the run printed no busy or idle window"
  awk -v a="$busy_start" -v b="$busy_end" -v c="$idle_start" -v d="$idle_end" \
    'BEGIN { exit !(a < b && b <= c && c < d) }' \
    || fail "$level: windows out of order ($busy_start, $busy_end, $idle_start, $idle_end ns)"

  # The power tool takes the window in the dump's own time steps.
  vcd=$work/activity.vcd
  [ -s "$vcd" ] || fail "$level: empty dump $vcd"
  step=$(head -c 4096 "$vcd" | tr '\n' ' ' | sed -nE 's/.*\$timescale *([0-9]+) *([munpf]?s) *\$end.*/\1 \2/p')
  step_ns=$(echo "$step" | awk '{ split("s ms us ns ps fs", units); split("1e9 1e6 1e3 1 1e-3 1e-6", scales)
    for (i in units) if ($2 == units[i]) print $1 * scales[i] }')
  [ -n "$step_ns" ] || fail "$level: no time scale in $vcd"
  last=$(tail -c 65536 "$vcd" | sed -nE 's/^#([0-9]+)$/\1/p' | tail -1)
  steps() {
    awk -v time="$1" -v step="$step_ns" 'BEGIN { printf "%.0f", time / step }'
  }
  [ -n "$last" ] && [ "$last" -ge "$(steps "$idle_end")" ] || fail "$level: the dump ends before the idle window"
  windows="busy $(steps "$busy_start") $(steps "$busy_end") idle $(steps "$idle_start") $(steps "$idle_end")"

  # POWER
  start=$SECONDS
  LEVEL=$level NETLIST=$work/6_final.v SPEF=$work/6_final.spef SDC=$root/constraints/${level}_func.sdc \
  MACRO_LIBS=$macro_libs VCD=$vcd SCOPE=$bench_top/dut WINDOWS=$windows REPORTS=$work \
    timeout "$power_timeout" laypnr -threads "$threads" -exit "$root/tools/idle_power.tcl" > "$work/power.log" 2>&1
  status=$?
  power_seconds=$((SECONDS - start))
  [ $status -eq 124 ] && fail "$level: power time-out after $power_timeout s"
  if [ $status -ne 0 ]; then
    grep -m 5 -E "ERROR|Error" "$work/power.log" | sed "s/^/  /"
    fail "$level: power run failed (exit $status, log $work/power.log)"
  fi

  # SUMMARY
  # Standard cells are the sequential, combinational and clock groups. The macro group holds
  # the register files, or the partitions at the top, with the wires that their outputs drive.
  nets=$(sed -nE 's/^nets ([0-9]+)$/\1/p' "$work/power.log")
  unextracted=$(sed -nE 's/^Found ([0-9]+) unannotated drivers\.$/\1/p' "$work/parasitics.rpt")
  [ -n "$nets" ] && [ -n "$unextracted" ] || fail "$level: no parasitics count in $work/parasitics.rpt"
  python3 - "$work" > "$work/summary.txt" <<'EOF' || fail "$level: power report not parsed"
import json
import re
import sys

work = sys.argv[1]
for window in ("busy", "idle"):
    with open(f"{work}/{window}_power.json") as report:
        groups = json.load(report)
    cells = sum(groups[name]["total"] for name in ("Sequential", "Combinational", "Clock"))
    macros = groups["Macro"]["total"]
    counts = {}
    with open(f"{work}/{window}_activity.rpt") as report:
        for line in report:
            match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
            if match:
                counts[match[1]] = int(match[2])
    pins = sum(counts.values())
    if "unannotated" not in counts or pins == 0:
        sys.exit(f"no activity counts in {window}_activity.rpt")
    annotated = 100.0 * (pins - counts["unannotated"]) / pins
    print(f"{window} {1e3 * cells:.3f} {1e3 * macros:.3f} {annotated:.2f} {pins}")
EOF
  echo "  simulation $sim_seconds s, power $power_seconds s"
  awk -v nets="$nets" -v missing="$unextracted" -v bound="$unextracted_limit" 'BEGIN {
    share = 100 * missing / nets
    printf "  parasitics: %d of %d nets without, %.2f %% (bound %s %%)\n", missing, nets, share, bound
    exit (share > bound) }' || fail "$level: too many nets without parasitics"
  while read -r window cells macros annotated pins; do
    printf "  %s: standard cells %.3f mW, left out %.3f mW, %s %% of %s pins annotated\n" \
      "$window" "$cells" "$macros" "$annotated" "$pins"
    awk -v share="$annotated" -v bound="$unannotated_limit" 'BEGIN { exit (100 - share > bound) }' \
      || fail "$level $window: $annotated % of pins annotated, more than $unannotated_limit % without activity"
  done < "$work/summary.txt"
done

# RATIO
copies=$(grep -cE "^\s*lsw_port\s" "$out/loden_lsw/6_final.v")
[ "$copies" -gt 0 ] || fail "no lsw_port instance in the top netlist"
read -r _ port_busy _ < <(grep "^busy " "$out/lsw_port/summary.txt")
read -r _ port_idle _ < <(grep "^idle " "$out/lsw_port/summary.txt")
read -r _ top_busy _ < <(grep "^busy " "$out/loden_lsw/summary.txt")
read -r _ top_idle _ < <(grep "^idle " "$out/loden_lsw/summary.txt")
awk -v copies="$copies" -v port_busy="$port_busy" -v port_idle="$port_idle" \
    -v top_busy="$top_busy" -v top_idle="$top_idle" -v limit="$limit" 'BEGIN {
  busy = copies * port_busy + top_busy
  idle = copies * port_idle + top_idle
  ratio = 100 * idle / busy
  printf "%-10s %10s %10s\n", "level", "busy mW", "idle mW"
  printf "%-10s %10.3f %10.3f\n", "lsw_port", port_busy, port_idle
  printf "%-10s %10.3f %10.3f\n", "loden_lsw", top_busy, top_idle
  printf "%-10s %10.3f %10.3f\n", "chip", busy, idle
  verdict = (ratio > limit) ? "FAIL" : "PASS"
  printf "idle power ratio %.2f %% with %d partitions (limit %s %%): %s\n", ratio, copies, limit, verdict
  exit (verdict == "FAIL") }'
