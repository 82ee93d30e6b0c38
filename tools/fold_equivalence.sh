#!/usr/bin/env bash
set -euo pipefail

# Exit 1 is kept for a difference that the checker finds, so every failure
# before the check leaves with 6.
trap 'exit 6' ERR
if [ $# -ne 4 ] || [ -z "${EQ_LIBS:-}" ] || [ -z "${EQ_CLOCKS:-}" ]; then
  echo "usage: EQ_LIBS=.. EQ_CLOCKS=.. $0 work top reference_rtl candidate_rtl" >&2
  exit 6
fi

work=$(realpath -m "$1")
top=$2
reference=$(realpath -m "$3")
candidate=$(realpath -m "$4")

# INPUTS
# The checker refuses inputs in its own folder and paths through links, so
# everything goes one folder below the real work folder.
for folder in "$reference" "$candidate"; do
  if ! compgen -G "$folder/*.v" > /dev/null; then
    echo "No Verilog sources in $folder" >&2
    exit 6
  fi
done
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $EQ_LIBS; do lib_args+=(--lib "$lib"); done
define_args=()
for define in ${EQ_DEFINES:-}; do define_args+=(-D "$define"); done

# REFERENCES
# Each RTL gets a word-level reference. The candidate's own proves the
# netlist below equal to the candidate RTL, which closes the chain.
for side in reference candidate; do
  folder=${!side}
  gatesyn ref --top "$top" "${lib_args[@]}" -I "$folder" "${define_args[@]}" -o "$work/in/$side.v" \
    --findings "$work/in/$side.findings" --threads "${EQ_THREADS:-1}" "$folder"/*.v
done

golden_x=${EQ_GOLDEN_X:-free}
if grep -qE '^(x|z|undriven|full_case|parallel_case|stop)\b' "$work/in/reference.findings" "$work/in/candidate.findings" \
    && [ "$golden_x" = free ]; then
  echo "The references hold unknown values; read $work/in/*.findings and set EQ_GOLDEN_X." >&2
  grep -E '^(x|z|undriven|full_case|parallel_case|stop)\b' "$work/in/reference.findings" "$work/in/candidate.findings" >&2
  exit 6
fi

# CANDIDATE
# The checker takes a word-level reference as the golden design only, so the
# candidate RTL is synthesized, with its stages as hints.
synth_args=()
for pattern in ${EQ_DONT_USE:-}; do synth_args+=(--dont-use "$pattern"); done
gatesyn --top "$top" "${lib_args[@]}" "${synth_args[@]}" -I "$candidate" "${define_args[@]}" \
  --same-polarity --registers keep --stages "$work/in/stages" --threads "${EQ_THREADS:-1}" \
  -o "$work/in/net.v" "$candidate"/*.v > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log" >&2; exit 6; }

# JOBS
quote_list() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
write_job() {
  echo "input_paths:"
  echo "  - ['in/$1.v', 'in/$1.v.boxes']"
  echo "  - ['in/net.v', 'in/$1.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list $EQ_LIBS)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $EQ_CLOCKS)"
  echo "hints: ['in/stages']"
  [ -n "${EQ_CONTROL_RULE:-}" ] && echo "control_rule: $EQ_CONTROL_RULE"
  echo "threads: ${EQ_THREADS:-1}"
  echo "budget_wall_s: ${EQ_WALL_S:-1800}"
  echo "report_json: '$1.json'"
  echo "log_file: '$1.log'"
}

# SUMMARY
summary() {
  python3 - "$1.json" "$2" "$1" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
points = report["comparison"]
counted = report["counted"]
first = "".join(f", first at {d['golden']}" for d in points["differences"][:1])
print(f"{sys.argv[3]}: {report['verdict']} (exit {sys.argv[2]}): {points['compare_points_compared']} of "
      f"{points['compare_points_comparable']} points compared, {counted['outputs_compared']} outputs and "
      f"{counted['box_pins_compared']} box pins, {points['differences_found']} differences{first}, "
      f"{report['resources']['wall_s']:.0f} s")
EOF
}

# CHECKS
# Only exit 0 is a pass. 1 is a difference, 2 no answer, 3 and above a refusal.
# A netlist that differs from its own RTL is a failure of the set-up, so it
# leaves with 6, and the exit is that of the proof against the reference. A
# pass whose report can't be read is not taken as one.
cd "$work"
trap - ERR
for side in candidate reference; do
  write_job $side > $side.yaml
  status=0
  eqcheck --config $side.yaml || status=$?
  summary $side $status || { [ "$status" -ne 0 ] || status=6; }
  if [ $side = candidate ] && [ "$status" -ne 0 ]; then
    exit 6
  fi
done
exit "$status"
