#!/usr/bin/env bash
# Register-port and crossing proofs

set -u

if [ ! -f rtl/djc_top.sv ]; then
  echo "run.sh: run from the repository root" >&2
  exit 2
fi

build=build/formal/ports
limit=${PROOF_TIMEOUT:-1800}
failures=0

mkdir -p $build/mutants $build/cones

# Write the crossing mutants
python3 formal/ports/mutate.py rtl/djc_crossing.sv inverted $build/mutants/crossing_inverted.sv || exit 2
python3 formal/ports/mutate.py rtl/djc_crossing.sv never $build/mutants/crossing_never.sv || exit 2

# Run one sby task and compare its status with the expected one
check() {
  local name=$1 sby=$2 task=$3 expected=$4
  local start=$SECONDS
  local status

  timeout $limit sby -f -d $build/$name formal/ports/$sby $task > $build/$name.log 2>&1
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $build/$name.log | tail -1)
  status=${status:-TIMEOUT}

  if [ "$status" = "$expected" ]; then
    printf "%-30s %-8s expected %-5s %5d s\n" $name ok $expected $((SECONDS - start))
  else
    printf "%-30s %-8s expected %-5s got %s, %d s, see %s\n" $name FAILED $expected $status $((SECONDS - start)) $build/$name.log
    failures=$((failures + 1))
  fi
}

# Check the structural cones of the frame path
cones() {
  local start=$SECONDS
  local moment rank

  rm -f $build/cones/*.txt
  if ! yosys -q -s formal/ports/cones.ys > $build/cones.log 2>&1; then
    printf "%-30s %-8s see %s\n" frame_cones FAILED $build/cones.log
    failures=$((failures + 1))
    return
  fi

  moment=$(sort -V $build/cones/moment.txt | sed 's/.*frame_data\[\([0-9]*\)\]/\1/' | tr '\n' ' ')
  rank=$(sed 's/.*\///; s/\[.*//' $build/cones/rank.txt | sort -u | tr '\n' ' ')
  if [ "$moment" = "36 37 38 39 40 41 42 43 " ] && [ "$rank" = "out_cone out_energy out_sum_t out_sum_t2 " ]; then
    printf "%-30s %-8s %23d s\n" frame_cones ok $((SECONDS - start))
  else
    printf "%-30s %-8s moment bits: %s, ranking outputs: %s\n" frame_cones FAILED "$moment" "$rank"
    failures=$((failures + 1))
  fi
}

echo "Seed 3 mutant 108, compute_ready in ack_set"
check ack_set_proof ack_set.sby proof PASS
check ack_set_reach ack_set.sby reach PASS
check ack_set_free_clocks ack_set.sby free_clocks PASS
check ack_set_ack_clear_mutant ack_set.sby ack_clear_mutant FAIL

echo "Seed 5 mutant 98, phase[0] in shift_lookup"
check shift_copy_proof shift_copy.sby proof PASS
check shift_copy_never_loaded shift_copy.sby never_loaded FAIL
check frame_fields_proof frame_fields.sby proof PASS
check frame_fields_wrong_edge frame_fields.sby wrong_edge FAIL
cones

if [ $failures -ne 0 ]; then
  echo "PROOFS FAILED ($failures)"
  exit 1
fi
echo "PROOFS PASSED"
