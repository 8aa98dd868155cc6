#!/usr/bin/env bash
set -euo pipefail

work_arg=$1
top=$2

case "${SCAN:-low}" in
  low | free) ;;
  *) echo "SCAN is low or free, not $SCAN" >&2; exit 5 ;;
esac
if [ -z "${CLOCKS:-}" ]; then
  echo "no clock named for $top" >&2
  exit 5
fi

# eqcheck refuses paths through a symbolic link and inputs in its working folder.
mkdir -p "$work_arg"
work=$(readlink -f "$work_arg")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work/job.yaml"
mkdir -p "$work/in"

lib_words=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  lib_words+=(--lib "$lib")
done

parameter_words=()
for parameter in ${PARAMETERS//,/ }; do
  parameter_words+=(-G "$parameter")
done

# BOTH COPIES AS WORD-LEVEL REFERENCES
${SYNTH_EXE:-gatesyn} ref --top "$top" --threads "${THREADS:-1}" "${lib_words[@]}" "${parameter_words[@]}" \
  --findings "$work/golden.found" -o "$work/in/golden.v" $REFERENCE_FILES 2> "$work/golden.log"
${SYNTH_EXE:-gatesyn} ref --top "$top" --threads "${THREADS:-1}" "${lib_words[@]}" "${parameter_words[@]}" \
  --findings "$work/candidate.found" -o "$work/candidate_words.v" $CANDIDATE_FILES 2> "$work/candidate.log"

# The checker takes word-level cells in the golden only, so the working copy is lowered to Yosys gate
# cells. The lowered shifts leave x on bits selected past the end of an operand, which are tied to 0.
TMPDIR=/tmp ${YOSYS_EXE:-yosys} -q -l "$work/lower.log" -p "read_verilog -icells $work/candidate_words.v; techmap; setundef -zero; \
  opt_clean; write_verilog -noexpr -noattr $work/in/candidate.v"
cp "$work/candidate_words.v.boxes" "$work/in/candidate.v.boxes"

# JOB
quoted_libs=$(printf "'%s', " $CELL_LIBS $MACRO_LIBS)
quoted_clocks=$(printf "'%s', " ${CLOCKS//,/ })
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/candidate.v', 'in/candidate.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${quoted_libs%, }]"
  echo "mode: strict"
  echo "registers: free"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: [${quoted_clocks%, }]"
  echo "clock_gates: as_enables"
  if [ "${CLOCKS//,/ }" != "${CLOCKS%%,*}" ]; then
    echo "control_rule: off"
    echo "crossings: best_effort"
  fi
  if [ "${SCAN:-low}" = low ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "threads: ${THREADS:-1}"
  echo "budget_wall_s: ${EQUIV_WALL:-600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# CHECK
cd "$work"
status=0
${EQUIV_EXE:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" eqcheck.log || tail -5 run.log
exit $status
