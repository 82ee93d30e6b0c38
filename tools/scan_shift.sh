#!/bin/bash
# Shifts random data through every scan chain of a netlist in the four-state
# simulator and prints one line per chain.
# usage: scan_shift.sh OUT_FOLDER DEFINES SEED CHAIN_TABLE NETLIST...
set -uo pipefail

out=$1
defines=$2
seed=$3
table=$4
shift 4
netlists=("$@")

bench=tb/netlist/gec_scan_tb.sv
sram=tb/models/fakeregfile_128x64.v
models=${SCAN_CELL_MODELS:?SCAN_CELL_MODELS must name the cell models}
threads=${SCAN_THREADS:-4}

missing=0
for file in "$bench" "$sram" "$table" "${netlists[@]}" $models; do
  if [ ! -s "$file" ]; then
    echo "FAIL  missing input $file"
    missing=1
  fi
done
if [ ${#netlists[@]} -eq 0 ] || [ -z "$models" ]; then
  echo "FAIL  no netlist or no cell model given"
  missing=1
fi
[ $missing -eq 0 ] || exit 1

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells behave the
# same, so run-time copies are made with the cell names renamed.
mkdir -p "$out/models"
libraries=()
for model in $models; do
  libraries+=(-v "$model")
  case $(basename "$model") in
    *_RVT_*)
      for threshold in L:LVT SL:SLVT; do
        copy=$out/models/$(basename "$model" | sed "s/_RVT_/_${threshold#*:}_/")
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold%%:*}/g" "$model" > "$copy"
        libraries+=(-v "$copy")
      done
      ;;
  esac
done

# SOURCES
files=$out/files.f
{
  for define in $defines; do
    echo "+define+$define"
  done
  echo "$bench"
  echo "$sram"
  printf '%s\n' "${netlists[@]}"
} > "$files"

# RUN
# Zero delay: specify blocks and timing checks are off.
log=$out/sim.log
usage=$out/usage.txt
simulate=(poppy sim -f "$files" "${libraries[@]}" --top gec_scan_tb --seed "$seed" --threads "$threads"
          -nospecify +chains="$table")
start=$SECONDS
if [ -x /usr/bin/time ]; then
  /usr/bin/time -f '%e s, peak %M kB' -o "$usage" "${simulate[@]}" > "$log" 2>&1
  status=$?
else
  "${simulate[@]}" > "$log" 2>&1
  status=$?
  echo "$((SECONDS - start)) s, peak not measured" > "$usage"
fi

# RESULT
grep -E '^(PASS|FAIL)  chain' "$log"
summary=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
chains=$(grep -cE '^(PASS|FAIL)  chain' "$log")
echo "simulator: exit $status, $(tail -1 "$usage"), log $log"
if [ $status -eq 0 ] && [[ $summary == "SCAN PASS"* ]] && ! grep -qE '^FAIL' "$log" && [ "$chains" -gt 0 ]; then
  echo "$summary"
  exit 0
fi
if [ -z "$summary" ]; then
  tail -20 "$log" | sed 's/^/  /'
  summary="SCAN FAIL  the simulation did not finish"
fi
echo "$summary"
exit 1
