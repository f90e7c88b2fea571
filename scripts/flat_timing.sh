#!/usr/bin/env bash
# =============================================================================
# flat_timing.sh
# Flat timing at both corners and modes, summarized
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

flat_dir=${FLAT_DIR:?}
logs=$flat_dir/logs
summary=$flat_dir/flat_summary.txt
mkdir -p "$logs"
rm -f "$summary"

status=0
verdicts=()
checks=()
figures=()

# -----------------------------------------------------------------------------
# Sections and side files that each report must have
# -----------------------------------------------------------------------------
declare -A sections files
sections[pme_lane_func]="1. Clock latency|2. Slack|3. Scan port paths"
sections[pme_lane_shift]="1. Clock latency|2. Slack|3. Scan port paths"
sections[pme_top_func]="1. Slack|2. Worst slack across the lane edge|3. Lane clock latency|4. Lane port budgets|5. Scan port paths|6. Latest rising clock arrival|7. Figures"
sections[pme_top_shift]="1. Slack|2. Lane port budgets|3. Scan port paths|4. Figures"
files[pme_lane_func]="lane_alone_func_@.tcl lane_clock_arrival_@.txt"
files[pme_lane_shift]="lane_alone_shift_@.tcl"
files[pme_top_func]="flat_figures_func_@.tcl clock_arrival_@.txt flat_paths_func_@.txt"
files[pme_top_shift]="flat_figures_shift_@.tcl flat_paths_shift_@.txt"

# -----------------------------------------------------------------------------
# Lane alone then flat, since the flat run reads the lane's figures
# -----------------------------------------------------------------------------
for corner in SS FF; do
  lower=${corner,,}
  for level in pme_lane pme_top; do
    for mode in func shift; do
      key=${level}_$mode
      if [ "$level" = pme_lane ]; then
        report=$flat_dir/lane_alone_${mode}_$lower.txt
      else
        report=$flat_dir/flat_timing_${mode}_$lower.txt
      fi
      lane_sdc=LANE_SDC_${mode^^}
      top_sdc=TOP_SDC_${mode^^}
      side_files=()
      for name in ${files[$key]}; do
        side_files+=("$flat_dir/${name//@/$lower}")
      done
      rm -f "$report" "${side_files[@]}"
      log=$logs/${key}_$lower.log

      start=$(date +%s)
      FLAT_LEVEL=$level FLAT_MODE=$mode CORNER=$corner LANE_SDC=${!lane_sdc:?} TOP_SDC=${!top_sdc:?} \
        "${STA:-sta}" -no_init -no_splash -threads "${FLAT_THREADS:-2}" -exit scripts/flat_timing.tcl >"$log" 2>&1
      code=$?
      elapsed=$(( $(date +%s) - start ))

      problems=()
      if [ -f "$report" ]; then
        IFS='|' read -ra titles <<<"${sections[$key]}"
        for title in "${titles[@]}"; do
          grep -q "^${title//./\\.}" "$report" || problems+=("section '$title' missing")
        done
        while IFS= read -r line; do
          checks+=("$corner $mode $level $line")
        done < <(grep -E '^(PASS|FAIL) ' "$report")
        while IFS= read -r line; do
          figures+=("$(printf '%-4s %-6s %-9s %s' "$corner" "$mode" "$level" "$line")")
        done < <(sed -n '/^[0-9]\. Figures/,/^$/p' "$report" | grep -E '_ps ')
      else
        problems+=("no report, exit status $code (see $log)")
      fi
      for path in "${side_files[@]}"; do
        [ -s "$path" ] || problems+=("$(basename "$path") missing")
      done

      if [ $code -eq 0 ] && [ ${#problems[@]} -eq 0 ] && grep -qx "FLAT TIMING $level $mode $corner PASS" "$report"; then
        verdict=PASS
      else
        verdict=FAIL
        status=1
      fi
      for problem in "${problems[@]}"; do
        checks+=("$corner $mode $level FAIL $problem")
      done
      verdicts+=("$(printf '%-4s %-6s %-9s %-5s %4d s   %s' "$corner" "$mode" "$level" "$verdict" "$elapsed" "$log")")
    done
  done
done

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
{
  echo "Flat timing of pme_top with both levels and extracted parasitics"
  echo
  echo "Runs"
  printf '%s\n' "${verdicts[@]}"
  echo
  echo "Figures"
  printf '%s\n' "${figures[@]}"
  echo
  echo "Checks"
  printf '%s\n' "${checks[@]}"
  echo
  if [ $status -eq 0 ]; then
    echo "FLAT TIMING PASS"
  else
    echo "FLAT TIMING FAIL"
  fi
} >"$summary"

cat "$summary"
exit $status
