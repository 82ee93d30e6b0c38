#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
shift 4

# INPUTS
# The checker refuses inputs in its own folder and paths through links, so
# everything goes one folder below the real work folder.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# PORTS LEFT OUT
# Scan outputs are stitched in layout and tied low in the RTL, so they are
# taken off both sides.
for port in ${EQ_REMOVE_PORTS:-}; do
  perl -0pi -e "s/(module\s+\S+\s*\([^;]*?)\s*,\s*\Q$port\E\b/\$1/s;
                s/^(\s*)output(\s+(\[[^\]]*\]\s*)?\Q$port\E\s*;)/\$1wire\$2/m" "$work/in/net.v"
done

# REFERENCE
ref_args=()
for lib in $EQ_LIBS; do ref_args+=(--lib "$lib"); done
for folder in ${EQ_INCLUDES:-}; do ref_args+=(-I "$folder"); done
for define in ${EQ_DEFINES:-}; do ref_args+=(-D "$define"); done
for port in ${EQ_REMOVE_PORTS:-}; do ref_args+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${ref_args[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" --threads "${EQ_THREADS:-1}" "$@"

golden_x=${EQ_GOLDEN_X:-free}
if grep -qE '^(x|z|undriven|full_case|parallel_case|stop)\b' "$work/in/ref.findings" && [ "$golden_x" = free ]; then
  echo "The reference holds unknown values; read $work/in/ref.findings and set EQ_GOLDEN_X." >&2
  grep -E '^(x|z|undriven|full_case|parallel_case|stop)\b' "$work/in/ref.findings" >&2
  exit 1
fi

# JOB
quote_list() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
constants=""
for pair in ${EQ_CONSTANTS:-}; do constants+="${constants:+, }${pair%%=*}: ${pair#*=}"; done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list $EQ_LIBS)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $EQ_CLOCKS)"
  echo "hints: ['in/stages']"
  [ -n "$constants" ] && echo "constants: {$constants}"
  [ -n "${EQ_CONTROL_RULE:-}" ] && echo "control_rule: $EQ_CONTROL_RULE"
  echo "threads: ${EQ_THREADS:-1}"
  echo "budget_wall_s: ${EQ_WALL_S:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# CHECK
# Only exit 0 is a pass. 1 is a difference, 2 no answer, 3 and above a refusal.
cd "$work"
eqcheck --config job.yaml
