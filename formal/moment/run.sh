#!/usr/bin/env bash
# Moment unit mutant proofs

set -u

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
here=$root/formal/moment
build=$root/build/formal/moment
jobs=${JOBS:-3}
limit=${TIME_LIMIT:-600}
failures=0

mkdir -p "$build/models" "$build/logs" "$build/results"
rm -f "$build/results"/*

# Print one result line and count failures
report() {
  local name=$1 status=$2 detail=$3
  printf '%-6s %-28s %s\n' "$status" "$name" "$detail"
  if [ "$status" != PASS ]; then
    failures=$((failures + 1))
  fi
}

# Run one sby task, expecting pass or a counterexample
prove() {
  local file=$1 task=$2 expect=$3 name=$4
  local start=$SECONDS code status detail
  (cd "$here" && timeout "$limit" sby -f -d "$build/sby/${file%.sby}_$task" "$file" "$task") \
    > "$build/logs/${file%.sby}_$task.log" 2>&1
  code=$?
  case $code in
    0) status=proved ;;
    2) status=counterexample ;;
    124) status=time-out ;;
    *) status="error $code" ;;
  esac
  detail="$status in $((SECONDS - start)) s"
  if { [ "$expect" = pass ] && [ "$status" = proved ]; } || \
     { [ "$expect" = fail ] && [ "$status" = counterexample ]; }; then
    echo "PASS|$name|$detail" > "$build/results/$name"
  else
    echo "FAIL|$name|$detail, expected $expect" > "$build/results/$name"
  fi
}

# Print the results written by background proofs
collect() {
  local line
  for name in "$@"; do
    if [ -f "$build/results/$name" ]; then
      IFS='|' read -r status task detail < "$build/results/$name"
      report "$task" "$status" "$detail"
    else
      report "$name" FAIL "no result"
    fi
  done
}

echo "moment unit proofs, build output in build/formal/moment"

# Build each variant of the moment unit
variants="gold seed5_variance seed6_at_most seed7_at_most forced_at_most"
for variant in $variants; do
  source_file=$build/models/$variant.sv
  if [ "$variant" = gold ]; then
    cp "$root/rtl/djc_moment.sv" "$source_file"
    module=moment_gold
  else
    patch -s -o "$source_file" "$root/rtl/djc_moment.sv" < "$here/$variant.patch" || { report "$variant" FAIL "patch does not apply"; continue; }
    module=moment_mutant
  fi
  yosys -q -l "$build/logs/model_$variant.log" -p "
    read_verilog -lib $here/cells.v
    read_slang --top djc_moment $root/rtl/djc_clock_gate.sv $source_file
    hierarchy -top djc_moment
    proc
    flatten
    opt_clean
    write_json $build/models/$variant.json
    techmap -map $here/collapse.v t:\$dff
    expose w:frame_word
    delete t:sg13g2_slgcp_1 t:\$aldff
    setundef -undriven -zero
    opt_clean
    rename djc_moment $module
    write_rtlil $build/models/$variant.il
    expose -input w:spread_m3
    write_rtlil $build/models/${variant}_cut.il
  " || { report "$variant" FAIL "model does not build"; continue; }
done

# Check that each variant is a balanced pipeline on one gated clock
for variant in $variants; do
  if output=$(python3 "$here/pipeline_check.py" "$build/models/$variant.json" 2>&1); then
    report "structure_$variant" PASS "${output#PASS }"
  else
    report "structure_$variant" FAIL "$(echo "$output" | head -n 1)"
  fi
done

# Prove the collapsed pipelines equal, and refute the forced bit
prove miter.sby seed5_variance pass seed5_variance
collect seed5_variance
prove miter.sby seed6_at_most pass seed6_at_most
collect seed6_at_most
prove miter.sby seed7_at_most pass seed7_at_most
collect seed7_at_most
prove miter.sby forced_at_most fail forced_at_most
collect forced_at_most

# Prove that an unmasked word was loaded with in_valid
prove alignment.sby proof pass alignment
collect alignment
prove alignment.sby inverted fail alignment_inverted_tag
collect alignment_inverted_tag

# Prove S1 <= 255 * E at the moment unit input, group by group
groups="crossing weighting lane_inputs lane_pair lane_triple lane_sum crossbar accumulator_add accumulator snapshot order selection ranking"
for group in $groups; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  prove upstream.sby "$group" pass "upstream_$group" &
done
wait
collect $(for group in $groups; do echo "upstream_$group"; done)

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of the checks above did not pass"
  exit 1
fi
echo "PASS: every proof is complete"
