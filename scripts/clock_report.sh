#!/usr/bin/env bash
set -uo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: $0 DATABASE" >&2
  exit 2
fi
design=$1
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
sdc=${CLOCK_SDC:?CLOCK_SDC is not set}
limit=${CLOCK_LIMIT_NS:?CLOCK_LIMIT_NS is not set}
work=${CLOCK_REPORT_DIR:-build/clock_report}
here=$(cd "$(dirname "$0")" && pwd)
report=$work/report.txt
mkdir -p "$work"
rm -f "$report" "$work"/*.log "$work"/*.sinks "$work"/*.as_read.sdc

failures=()
fail() {
  failures+=("FAIL $*")
}

# INPUTS
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
declare -A cell_lib=(
  [slow]=$cell_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
  [typical]=$cell_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
  [fast]=$cell_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
)
# The SRAMs have a typical view only, and it stands in every corner.
sram_libs=$(ls build/views/*_TT_1p8V_25C.lib 2>/dev/null | tr '\n' ' ')

[[ -f $design ]] || fail "database $design does not exist"
[[ -f $sdc ]] || fail "constraints $sdc do not exist"
[[ -n $sram_libs ]] || fail "no SRAM Liberty view in build/views (make views)"
for corner in slow typical fast; do
  [[ -f ${cell_lib[$corner]} ]] || fail "Liberty ${cell_lib[$corner]} does not exist"
done
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limit '$limit' is not a number of ns"

# SESSIONS
result_pattern='^RESULT (slow|typical|fast) (func|shift) (spef|global_route|placement) sinks=([0-9]+) registers=([0-9]+) gates=([0-9]+) srams=([0-9]+) min=(-?[0-9.]+) mean=(-?[0-9.]+) max=(-?[0-9.]+) skew=(-?[0-9.]+) tool_skew=(-?[0-9.]+) slew=([0-9.]+) slew_limit=(none|[0-9.]+) worst=(.+)$'
rows=()
if [[ ${#failures[@]} -eq 0 ]]; then
  for corner in slow typical fast; do
    for mode in func shift; do
      log=$work/${corner}_$mode.log
      spef_name=CLOCK_SPEF_$corner
      echo "clock report: $corner $mode"
      CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_DESIGN=$design CLOCK_SDC=$sdc CLOCK_LIMIT_NS=$limit \
        CLOCK_LIBERTY="${cell_lib[$corner]} $sram_libs" CLOCK_SPEF=${!spef_name:-} CLOCK_REPORT_DIR=$work \
        openroad -no_init -no_splash -exit -threads 4 "$here/clock_report.tcl" > "$log" 2>&1
      status=$?

      if [[ $status -ne 0 ]]; then
        fail "$corner $mode: openroad stopped with status $status: $(grep -m1 -E '^(Error|\[ERROR)' "$log" || tail -1 "$log")"
        rows+=("$(printf '%-8s %-6s no result, see %s' "$corner" "$mode" "$log")")
        continue
      fi
      results=$(grep -c '^RESULT ' "$log")
      line=$(grep '^RESULT ' "$log")
      if [[ $results -ne 1 || ! $line =~ $result_pattern ]] || ! grep -qx "END $corner $mode" "$log"; then
        fail "$corner $mode: result not understood, see $log"
        rows+=("$(printf '%-8s %-6s no result, see %s' "$corner" "$mode" "$log")")
        continue
      fi
      match=("${BASH_REMATCH[@]}")
      rows+=("$(printf '%-8s %-6s %-12s %6s %7s %7s %7s %7s %9s %8s %-10s %s' "$corner" "$mode" "${match[3]}" \
        "${match[4]}" "${match[8]}" "${match[9]}" "${match[10]}" "${match[11]}" "${match[12]}" "${match[13]}" \
        "${match[14]}" "${match[15]}")")
      while IFS= read -r failure; do
        failures+=("$failure")
      done < <(grep '^FAIL ' "$log")
    done
  done
fi

# REPORT
{
  echo "Clock insertion delay and skew of clk, limit $limit ns"
  echo "database $design"
  echo "constraints $sdc"
  echo
  echo "Insertion delay is the late arrival of the rising edge at every register, clock gate and SRAM clock pin,"
  echo "with the derates of the constraints. Skew is the spread of those arrivals over the register and SRAM"
  echo "clock pins. The tool skew is the setup skew of report_clock_skew, which adds the clock uncertainty and"
  echo "takes early against late latency. Slew is the largest at any pin of the tree."
  echo
  printf '%-8s %-6s %-12s %6s %7s %7s %7s %7s %9s %8s %-10s %s\n' corner mode parasitics sinks min_ns mean_ns max_ns \
    skew_ns tool_skew slew_ns slew_limit "worst sink"
  [[ ${#rows[@]} -eq 0 ]] || printf '%s\n' "${rows[@]}"
  echo
  if [[ ${#failures[@]} -gt 0 ]]; then
    printf '%s\n' "${failures[@]}"
    echo "CLOCK REPORT FAIL"
  else
    echo "CLOCK REPORT PASS"
  fi
} > "$report"
cat "$report"
[[ ${#failures[@]} -eq 0 ]]
