#!/bin/bash
# Runs bench runs in the four-state simulator and prints one line for each.
# usage: simulate.sh OUT_FOLDER DEFINES SEED PLUSARGS...
set -uo pipefail

out=$1
defines=$2
seed=$3
shift 3

mkdir -p "$out"
files=$out/files.f
{
  echo "+incdir+rtl"
  echo "+incdir+tb"
  for define in $defines; do
    echo "+define+$define"
  done
  ls rtl/*.v
  echo tb/models/fakeregfile_128x64.v
  ls tb/*.sv
} > "$files"

# The kit's cell models give the clock gates that the RTL instantiates.
models=${SIM_CELL_MODELS:?SIM_CELL_MODELS must name the cell models}
libraries=""
for model in $models; do
  libraries="$libraries -v $model"
done

failed=0
for plusarg in "$@"; do
  name=${plusarg#+test=}
  log=$out/$name.log
  poppy sim -f "$files" $libraries --top gec_top_tb --seed "$seed" "$plusarg" +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name  (exit $status, ${last:-no BENCH line}, $log)"
    failed=1
  fi
done
exit $failed
