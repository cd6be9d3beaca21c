#!/usr/bin/env bash
# Power-up simulation of the register port's unreset state
# Runs tb/djc_power_up_tb.sv on the RTL once for each case and passes only
# when every case gives VERDICT PASS.

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "power-up: $*"
  echo "POWER-UP FAIL"
  exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
rtl_dir=${RTL_DIR:-rtl}
design_json=${DESIGN_JSON:-design.json}
work=${POWER_UP_WORK:-build/power_up}
bench=tb/djc_power_up_tb.sv
cases=(quality quality_ready control)
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in iverilog python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>/dev/null | head -n 1 || true)
[[ $version == *"version 13."* ]] || fail "need Icarus Verilog 13, found '$version'"
vvp=$(dirname "$(command -v iverilog)")/vvp
[[ -x $vvp ]] || fail "no vvp beside iverilog"

# List the RTL in the order of design.json
mapfile -t rtl_files < <(python3 -c '
import json, sys
for path in json.load(open(sys.argv[2]))["files"]:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
' "$rtl_dir" "$design_json") || fail "cannot read the file list in $design_json"
(( ${#rtl_files[@]} > 0 )) || fail "$design_json lists no RTL"
models=("$sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v")
for path in "${rtl_files[@]}" "${models[@]}" "$bench"; do
  [[ -r $path ]] || fail "cannot read $path"
done
rm -rf "$work"
mkdir -p "$work"
echo "power-up: ${#rtl_files[@]} RTL files from $rtl_dir, work in $work"

status=0
timeout 300 iverilog -g2012 -DFUNCTIONAL -s djc_power_up_tb -o "$work/power_up.vvp" \
  "${rtl_files[@]}" "${models[@]}" "$bench" >"$work/compile.log" 2>&1 || status=$?
grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" || true
(( status == 0 )) || fail "iverilog could not compile the design (exit $status)"
[[ -s $work/power_up.vvp ]] || fail "iverilog wrote no simulation"

failed=0
for name in "${cases[@]}"; do
  status=0
  timeout 120 "$vvp" -n "$work/power_up.vvp" "+case=$name" >"$work/$name.log" 2>&1 || status=$?
  cat "$work/$name.log"
  verdicts=$(grep -c '^VERDICT ' "$work/$name.log" || true)
  if (( status != 0 )); then
    echo "power-up: case $name: vvp failed or timed out (exit $status)"
    failed=$((failed + 1))
  elif (( verdicts != 1 )); then
    echo "power-up: case $name gave $verdicts verdicts, expected one"
    failed=$((failed + 1))
  elif ! grep -qx 'VERDICT PASS' "$work/$name.log"; then
    echo "power-up: case $name failed"
    failed=$((failed + 1))
  fi
done
(( failed == 0 )) || fail "$failed of ${#cases[@]} cases failed"
echo "POWER-UP PASS"
