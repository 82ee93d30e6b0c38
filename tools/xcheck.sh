#!/bin/bash
# usage: xcheck.sh OUT_FOLDER BENCH NETLISTS [PLUSARGS...]
set -uo pipefail

out=$1
bench=$2
netlists=$3
shift 3

cell_models=${XCHECK_CELL_MODELS:?XCHECK_CELL_MODELS must name the RVT cell models}
sram_model=${XCHECK_SRAM_MODEL:?XCHECK_SRAM_MODEL must name the SRAM model}
threads=${XCHECK_THREADS:-4}
time_limit=${XCHECK_TIME_LIMIT:-1800}
name=$(basename "$out")

rm -rf "$out"
mkdir -p "$out/models"

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells behave
# the same, so run-time copies under their names stand in for them.
libraries=""
for model in $cell_models; do
  [ -f "$model" ] || { echo "FAIL  $name  (no cell model $model)"; exit 1; }
  libraries="$libraries -v $model"
  for vt in L:LVT SL:SLVT; do
    copy=$out/models/$(basename "${model/_RVT_/_${vt#*:}_}")
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt%%:*}/g" "$model" > "$copy"
    libraries="$libraries -v $copy"
  done
done

# SOURCES
for file in $netlists $sram_model $bench; do
  [ -f "$file" ] || { echo "FAIL  $name  (no file $file)"; exit 1; }
done
{
  for file in $netlists; do echo "$file"; done
  echo "$sram_model"
  echo "$bench"
} > "$out/files.f"

# RUN
# Every register and SRAM row starts unknown and the cells have no delays.
top=$(basename "$bench" .sv)
log=$out/run.log
/usr/bin/time -f 'wall %e s, peak %M kB' -o "$out/time.txt" \
  timeout "$time_limit" poppy sim -f "$out/files.f" $libraries --top "$top" -nospecify \
  --timescale 1ns/1ps --seed 1 --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
status=$?
usage=$(tail -1 "$out/time.txt")

grep -E '^XCHECK (PASS|FAIL)' "$log"
if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q '^XCHECK FAIL' "$log"; then
  echo "PASS  $name  ($usage)"
else
  [ $status -eq 124 ] && echo "Time limit of $time_limit s reached"
  grep -q '^XCHECK' "$log" || tail -20 "$log"
  echo "FAIL  $name  (exit $status, $usage, $log)"
  exit 1
fi
