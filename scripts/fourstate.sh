#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "fourstate: $*"
  echo "FOURSTATE FAIL"
  exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
rtl_dir=${RTL_DIR:-rtl}
design_json=${DESIGN_JSON:-design.json}
work=${FOURSTATE_WORK:-build/fourstate}
bench=tb/djc_fourstate_tb.sv
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Check tools and inputs
# Icarus 12 leaves the delayed inputs of the kit's cell models undriven. Its
# clock gates then pass no clock and no access is answered, so require 13.
for tool in iverilog python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>/dev/null | head -n 1 || true)
[[ $version == *"version 13."* ]] || fail "need Icarus Verilog 13, found '$version'"
vvp=$(dirname "$(command -v iverilog)")/vvp
[[ -x $vvp ]] || fail "no vvp beside iverilog"
echo "fourstate: $version"

# List the RTL in the order of design.json
mapfile -t rtl_files < <(python3 -c '
import json, sys
for path in json.load(open(sys.argv[2]))["files"]:
    print(sys.argv[1] + path[len("rtl"):] if path.startswith("rtl/") else path)
' "$rtl_dir" "$design_json") || fail "cannot read the file list in $design_json"
(( ${#rtl_files[@]} > 0 )) || fail "$design_json lists no RTL"

# Take a netlist in place of the RTL
# A layout's netlist holds every cell of the design, so it replaces the
# whole file list.
defines=()
if [[ -n ${NETLIST:-} ]]; then
  rtl_files=("$NETLIST")
  defines=(-DNETLIST)
fi
models=("$sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v")
for path in "${rtl_files[@]}" "${models[@]}" "$bench"; do
  [[ -r $path ]] || fail "cannot read $path"
done
rm -rf "$work"
mkdir -p "$work"
if [[ -n ${NETLIST:-} ]]; then
  echo "fourstate: netlist $NETLIST, work in $work"
else
  echo "fourstate: ${#rtl_files[@]} RTL files from $rtl_dir, work in $work"
fi

# Compile with the kit's SRAM and clock gate models
# The cell library's specify blocks draw one 'sorry' line per timing arc.
# They are counted and left out of the listing, because no delay is used.
echo "fourstate: compiling with iverilog -g2012"
status=0
timeout 300 iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s djc_fourstate_tb -o "$work/fourstate.vvp" \
  "${rtl_files[@]}" "${models[@]}" "$bench" >"$work/compile.log" 2>&1 || status=$?
echo "fourstate: $(grep -c 'ifnone with an edge-sensitive path' "$work/compile.log" || true) specify notes from the cell models"
grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" || true
(( status == 0 )) || fail "iverilog could not compile the design (exit $status)"
[[ -s $work/fourstate.vvp ]] || fail "iverilog wrote no simulation"

# Run the simulation
echo "fourstate: simulating"
start=$SECONDS
status=0
timeout 600 "$vvp" -n "$work/fourstate.vvp" 2>&1 | tee "$work/sim.log" || status=$?
echo "fourstate: simulated in $((SECONDS - start)) s"
(( status == 0 )) || fail "vvp failed or timed out (exit $status)"
verdicts=$(grep -c '^VERDICT ' "$work/sim.log" || true)
(( verdicts == 1 )) || fail "the testbench gave $verdicts verdicts, expected one"
grep -qx 'VERDICT PASS' "$work/sim.log" || fail "the testbench found errors"
echo "FOURSTATE PASS"
