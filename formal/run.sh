#!/usr/bin/env bash
# Run one proof file

set -uo pipefail
cd "$(dirname "$0")"

name=$1
expected=${2:-PASS}
work=../build/formal/$name
log=../build/formal/$name.log
mkdir -p ../build/formal
rm -rf "$work" "$work"_*

# Run every task of the file on one core
echo "proof $name: running, expecting $expected"
start=$SECONDS
sby -f -j 1 --prefix "$work" "$name.sby" > "$log" 2>&1
code=$?
seconds=$((SECONDS - start))

# Require the expected verdict from every task
mapfile -t verdicts < <(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$log")
if (( ${#verdicts[@]} == 0 )); then
  echo "proof $name: no verdict after ${seconds} s, see $log"
  exit 1
fi
for verdict in "${verdicts[@]}"; do
  if [[ $verdict != "DONE ($expected, rc=0)" ]]; then
    grep ' summary: \| DONE (' "$log" | sed "s/^/proof $name: /"
    echo "proof $name: $verdict instead of $expected after ${seconds} s"
    exit 1
  fi
done
if [[ $expected == FAIL ]] && ! grep -q 'summary: counterexample trace: ' "$log"; then
  echo "proof $name: FAIL without a counterexample trace"
  exit 1
fi
if (( code != 0 )); then
  echo "proof $name: sby returned $code after ${seconds} s"
  exit 1
fi
grep -o '\[[^]]*\] summary: engine_0 ([^)]*) returned [A-Z]*' "$log" | sed "s/^/proof $name: /"
echo "proof $name: ${#verdicts[@]} of ${#verdicts[@]} $expected in ${seconds} s"
