#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/murphi
threads=4
limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found; install the rumur package (apt-get install rumur)" >&2
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "model: no C compiler (cc) found" >&2
  exit 1
fi

mkdir -p "$build"
failed=0

for model in reorder bank; do
  source=$root/model/murphi/$model.m
  verifier=$build/$model
  log=$build/$model.log

  if ! rumur --quiet --threads "$threads" --output "$verifier.c" "$source"; then
    echo "model: $model: rumur failed" >&2
    failed=1
    continue
  fi

  if ! cc -std=c11 -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread; then
    echo "model: $model: verifier did not compile" >&2
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$verifier" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$log" | tail -n 1)

  # the verifier prints no summary when it is cut off, so judge by exit status and text together
  if [ "$status" -eq 124 ]; then
    echo "model: $model: FAIL, ran past $limit s (see $log)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model: $model: FAIL, exit status $status (see $log)"
    grep -A 2 "error trace for" "$log" | tail -n 1
    failed=1
  else
    echo "model: $model: pass, ${states:-?} states, $seconds s"
  fi
done

exit $failed
