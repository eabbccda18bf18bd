#!/usr/bin/env bash
# Usage: tools/eqcheck.sh LEVEL [NETLIST [GOLDEN_NETLIST]]
set -euo pipefail
synth_tool=${SYNTH_TOOL:-gatesyn}
eqcheck_tool=${EQCHECK_TOOL:-eqcheck}

level=${1:?usage: tools/eqcheck.sh LEVEL [NETLIST [GOLDEN_NETLIST]]}
root=$(cd "$(dirname "$0")/.." && pwd -P)
netlist=$(readlink -f "${2:-$root/build/$level/synth/1_2_yosys.v}")
[ -f "$netlist" ] || { echo "eqcheck $level: FAIL, no netlist $netlist"; exit 1; }
golden=""
if [ -n "${3:-}" ]; then
  golden=$(readlink -f "$3")
  [ -f "$golden" ] || { echo "eqcheck $level: FAIL, no golden netlist $3"; exit 1; }
fi

# LEVEL SETTINGS
case $level in
  lsw_port)
    clocks="core_clk, lane_clk"
    blackboxes=() ;;
  loden_lsw)
    clocks="core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, lane4_clk, lane5_clk, lane6_clk, lane7_clk, hclk"
    blackboxes=(--blackbox lsw_port) ;;
  *)
    echo "eqcheck $level: FAIL, unknown level"; exit 1 ;;
esac

# LIBRARIES
# The slow corner that synthesis reads, with the register files compared at their pins.
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=()
for vt in RVT LVT; do
  liberty+=("$libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
            "$libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
            "$libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
            "$libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
            "$libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
liberty+=("$libraries/fakeregfile_128x64.lib" "$libraries/fakeregfile_64x64.lib")

# WORK FOLDER
# The checker refuses paths through the build link and inputs in its own folder, so it runs
# in the real folder with every input one level below.
build=$(readlink -f "$root/build")
# EQCHECK_DIR and EQCHECK_RTL name another work folder and RTL folder (the ECO's copy).
eqcheck_dir=$(readlink -f "${EQCHECK_DIR:-$build/eqcheck}")
rtl_dir=$(readlink -f "${EQCHECK_RTL:-$root/rtl}")
ls "$rtl_dir"/*.v > /dev/null 2>&1 || { echo "eqcheck $level: FAIL, no RTL in $rtl_dir"; exit 1; }
work=$eqcheck_dir/$level${golden:+_netlists}
inputs=$work/inputs
rm -rf "$inputs"
mkdir -p "$inputs"
cd "$work"
start=$SECONDS

# SCAN
# A stitched netlist carries scan flops. Its scan outputs follow the chain order, which the
# RTL does not know, so they leave both sides and scan_en is held low.
without_scan_out() {
  python3 - "$1" "$2" "$level" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r'^module\s+%s\s*\(' % re.escape(top), text, re.M).start()
end = text.index('endmodule', start)
body = text[start:end]
header_end = body.index(';') + 1
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,\s*', '', body[:header_end], count=1)
declared = re.subn(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?scan_out\s*;)', r'\1wire\2',
                   body[header_end:], count=1, flags=re.M)
if 'scan_out' in header or declared[1] != 1:
    sys.exit('eqcheck: cannot take scan_out off the netlist')
open(target, 'w').write(text[:start] + header + declared[0] + text[end:])
EOF
}

remove_port=()
if grep -q '^ *SDFH[A-Za-z0-9_]* ' "$netlist"; then
  remove_port=(--remove-port scan_out)
  without_scan_out "$netlist" "$inputs/netlist.v"
else
  cp "$netlist" "$inputs/netlist.v"
fi

# NETLIST AGAINST NETLIST
# A routed netlist keeps every register's name, so it is compared register by register with
# the synthesized one, which the check against the RTL covers. The partition is a box.
if [ -n "$golden" ]; then
  without_scan_out "$golden" "$inputs/golden.v"
  boxes=()
  [ "$level" = loden_lsw ] && boxes=("${PORT_VIEW:-$build/lsw_port/views/lsw_port_slow.lib}")
  {
    echo "input_paths: ['inputs/golden.v', 'inputs/netlist.v']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${liberty[@]}" "${boxes[@]}" | sed 's/, $//')"
    echo "registers: paired"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "threads: ${EQCHECK_THREADS:-4}"
    echo "budget_wall_s: ${EQCHECK_WALL:-1800}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$work/job.yaml"
fi

if [ -z "$golden" ]; then

# HINTS
# The stages and hints of the synthesis run (synth_hints.tcl) guide the search, and the keys
# that they ask for join the job. The checker believes nothing in them, so older hints only
# slow it down.
hints=${EQCHECK_HINTS:-$build/$level/synth/hints}
[ -f "$hints/hints.lec" ] || hints=$eqcheck_dir/${level}_synth/hints
hint_keys=()
if [ -f "$hints/hints.lec" ]; then
  cp -rl "$hints" "$inputs/hints" 2>/dev/null || cp -r "$hints" "$inputs/hints"
  mapfile -t hint_keys < <(sed -n 's/^# the job needs \([a-z_]*: .*\)$/\1/p' "$hints/hints.lec")
  cmp -s "$hints/../1_2_yosys.v" "$netlist" || echo "eqcheck $level: note, hints from $hints/../1_2_yosys.v, not from this netlist"
else
  echo "eqcheck $level: note, no hints in $hints"
fi

# REFERENCE
lib_options=()
for file in "${liberty[@]}"; do lib_options+=(--lib "$file"); done
"$synth_tool" ref --top "$level" "${lib_options[@]}" "${blackboxes[@]}" "${remove_port[@]}" \
  --ignore-assertions --findings "$inputs/findings.txt" -o "$inputs/reference.v" \
  "$rtl_dir"/*.v > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; echo "eqcheck $level: FAIL, no reference"; exit 1; }

# JOB
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  [ ! -d "$inputs/hints" ] || echo "hints: ['inputs/hints']"
  for key in "${hint_keys[@]}"; do echo "$key"; done
  echo "threads: ${EQCHECK_THREADS:-4}"
  echo "budget_wall_s: ${EQCHECK_WALL:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

fi

# CHECK
status=0
"$eqcheck_tool" --config job.yaml > "$work/eqcheck.out" 2>&1 || status=$?
elapsed=$((SECONDS - start))
case $status in
  0) verdict="PASS, equivalent" ;;
  1) verdict="FAIL, not equivalent" ;;
  2) verdict="FAIL, no answer" ;;
  *) verdict="FAIL, checker exit $status" ;;
esac
[ $status -eq 0 ] || tail -15 "$work/eqcheck.out"
echo "eqcheck $level: $verdict (${elapsed} s, $netlist, log $work/eqcheck.out)"
exit $(( status == 0 ? 0 : 1 ))
