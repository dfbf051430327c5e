#!/bin/sh
# usage: model/murphi/run.sh [model ...]   (default: messages pipeline)
set -u

here=$(dirname "$0")
out=${MODEL_OUT:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
models=${*:-messages pipeline}

command -v rumur >/dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
mkdir -p "$out"
failed=0

for model in $models; do
  log=$out/$model.log

  if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuck --output "$out/$model.c" "$here/$model.m" >"$log" 2>&1; then
    echo "$model: rumur failed, see $log"
    failed=1
    continue
  fi

  if ! cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread >>"$log" 2>&1; then
    echo "$model: compile failed, see $log"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$model" >>"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^State Space Explored:.*$//p; s/^[[:space:]]*\([0-9]*\) states, .*$/\1/p' "$log" | tail -1)

  # the verifier exits 0 only when the whole space was explored without error
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$model: pass, ${states:-?} states, ${seconds} s"
  elif [ $status -eq 124 ]; then
    echo "$model: fail, over the $limit s limit, see $log"
    failed=1
  else
    echo "$model: fail, see $log"
    failed=1
  fi
done

exit $failed
