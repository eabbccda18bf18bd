#!/usr/bin/env bash
# Usage: tools/gate_bench.sh [TOP_NETLIST]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${GATE_BENCH_OUT:-$root/build/gate_bench}
jobs=${JOBS:-4}
seed=${SEED:-1}
netlist=${1:-$root/build/loden_lsw/results/asap7/loden_lsw/base/6_final.v}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out/cells"

fail() {
  echo "gate bench: FAIL ($*)"
  exit 1
}
command -v poppy > /dev/null || fail "poppy not found"
[ -f "$netlist" ] || fail "no netlist $netlist"

# CELL MODELS
# The kit's models in zero delay, the _L and _SL flavours as renamed copies of the _R ones.
list=$out/sim.f
: > "$list"
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$file" ] || fail "no cell models in $cells"
  echo "$file" >> "$list"
  for flavour in L SL; do
    copy=$out/cells/$(basename "$file" .v)_$flavour.v
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" \
      | sed -E "s/(_ASAP7_75t_)R\b/\1$flavour/g" > "$copy" || fail "cannot write $copy"
    echo "$copy" >> "$list"
  done
done

# DESIGN AND BENCH
# The top's netlist with the partitions as their RTL, then the top's bench.
python3 - "$root" "$netlist" >> "$list" <<'EOF' || fail "cannot read the design files"
import json, sys
root, netlist = sys.argv[1:]
port = json.load(open(f"{root}/designs/lsw_port.json"))
top = json.load(open(f"{root}/designs/loden_lsw.json"))
for path in ["tb/models/fakeregfile_128x64.v", "tb/models/fakeregfile_64x64.v"]:
    print(f"{root}/{path}")
print(netlist)
for path in port["files"] + top["bench"]["files"]:
    print(f"{root}/{path}")
print("-nospecify")
EOF
python3 -c "import json; print('\n'.join(json.load(open('$root/designs/loden_lsw.json'))['bench']['plusargs']))" \
  > "$out/plusargs.txt" || fail "no bench runs in designs/loden_lsw.json"

# RUNS
run() {
  local number=$1
  shift
  timeout 900 poppy sim -f "$out/sim.f" --top loden_lsw_tb --seed "$seed" --timescale 1ns/1ps "$@" \
    > "$out/run$number.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$out/run$number.log"; then
    echo "PASS $*"
  else
    echo "FAIL $* (exit $status, log $out/run$number.log)"
  fi
}
export -f run
export out seed
nl -nln "$out/plusargs.txt" | xargs -P "$jobs" -L 1 bash -c 'run "$@"' _ > "$out/summary.txt"
cat "$out/summary.txt"
runs=$(wc -l < "$out/plusargs.txt")
passed=$(grep -c '^PASS' "$out/summary.txt")
echo "gate bench: $passed of $runs runs passed on $netlist"
[ "$runs" -gt 0 ] && [ "$passed" -eq "$runs" ]
