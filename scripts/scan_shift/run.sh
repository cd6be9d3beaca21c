#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
database=${1:-${DATABASE:-build/djc_top/3_place.odb}}
work=${SCAN_WORK:-build/scan_shift}
script_dir=scripts/scan_shift
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
margin=512

# Check tools and inputs
for tool in openroad yosys verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for path in "$database" "$cell_lib" "$sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/djc_scan_tb.sv \
    "$script_dir/chains.tcl" "$script_dir/sg13g2_slgcp_1.v"; do
  [[ -r $path ]] || fail "cannot read $path"
done
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: database $database, work in $work"

# Write the netlist and count each chain's flip-flops
echo "scan_shift: tracing chains with openroad"
status=0
DATABASE=$database NETLIST_OUT=$work/netlist.v \
  timeout 300 openroad -no_init -no_splash -exit -threads 4 "$script_dir/chains.tcl" \
  >"$work/chains.log" 2>&1 || status=$?
grep -E '^(CHAIN|TOTAL|chains:|FAIL|Error|\[ERROR)' "$work/chains.log" || true
(( status == 0 )) || fail "openroad chain trace failed (exit $status)"

# Read each chain's flip-flop count
declare -A expected
chained=0
while read -r _ chain _ flops _ inverted _ clock; do
  [[ $inverted == 0 ]] || fail "chain $chain inverts between scan_in and scan_out"
  [[ $clock == clk || $clock == cfg_clk ]] || fail "chain $chain is clocked from $clock"
  expected[$chain]=$flops
  chained=$((chained + flops))
done < <(grep '^CHAIN ' "$work/chains.log")
(( ${#expected[@]} == 8 )) || fail "found ${#expected[@]} chains in the database, expected 8"
total=$(awk '/^TOTAL FLOPS/ { print $3 }' "$work/chains.log")
[[ $chained == "$total" ]] || fail "the chains hold $chained of ${total:-no} scan flip-flops"
longest=0
for chain in "${!expected[@]}"; do
  if (( expected[$chain] > longest )); then
    longest=${expected[$chain]}
  fi
done

# Take a given netlist in place of the written one
netlist=${NETLIST:-$work/netlist.v}
[[ -r $netlist ]] || fail "cannot read $netlist"
echo "scan_shift: simulating $netlist"

# Model the cells from Liberty
# read_liberty leaves out the clock gate, whose model is in the script folder.
timeout 120 yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
  >"$work/cells.log" 2>&1 || { tail -5 "$work/cells.log"; fail "yosys could not model the cells"; }
echo "scan_shift: $(grep -c '^module' "$work/cells.v") cell models from $(basename "$cell_lib")"

# Build the simulation
echo "scan_shift: building with verilator"
start=$SECONDS
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -j 4 -O1 --top-module djc_scan_tb -DFUNCTIONAL -Mdir "$work/obj" \
  tb/djc_scan_tb.sv "$netlist" "$work/cells.v" "$script_dir/sg13g2_slgcp_1.v" \
  "$sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$work/build.log" 2>&1 || { grep -m 10 -E '%Error' "$work/build.log" || tail -10 "$work/build.log"; fail "verilator build failed"; }
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift past the longest chain
shift_cycles=$((longest + margin))
start=$SECONDS
timeout 600 "$work/obj/Vdjc_scan_tb" +shift_cycles=$shift_cycles +verilator+rand+reset+2 +verilator+seed+7 \
  2>&1 | tee "$work/sim.log" || fail "simulation failed or timed out"
echo "scan_shift: simulated in $((SECONDS - start)) s"
grep -qE '^SCAN (SHIFTED$|FAIL)' "$work/sim.log" || fail "the testbench did not finish its comparison"

# Compare each measured length with the database
failures=0
measured_count=0
printf '%-6s %-10s %-10s %-10s %s\n' chain flip-flops measured compared result
while read -r _ chain length compared; do
  result=pass
  if [[ $length == NONE || -z ${expected[$chain]:-} || $length != "${expected[$chain]}" ]]; then
    result=FAIL
    failures=$((failures + 1))
  fi
  measured_count=$((measured_count + 1))
  printf '%-6s %-10s %-10s %-10s %s\n' "$chain" "${expected[$chain]:-none}" "$length" "${compared:--}" "$result"
done < <(grep '^MEASURED ' "$work/sim.log")
(( measured_count == 8 )) || fail "the testbench measured $measured_count chains, expected 8"
(( failures == 0 )) || fail "$failures chains differ from the database"
echo "SCAN SHIFT PASS"
