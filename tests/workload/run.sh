#!/bin/bash
# Usage: tests/workload/run.sh [LOG...]
# Without logs, builds the testbench and runs workload, ppm_plus and ppm_minus.
# BUILD_DIR overrides the testbench build folder (build/checks/workload/tb),
# FIGURES the table file (build/checks/workload/figures.txt).
set -uo pipefail

work=build/checks/workload
figures=${FIGURES:-$work/figures.txt}
latency_limit=17
passed=0
failed=0
declare -A expected_ppm=([workload]=0 [ppm_plus]=100 [ppm_minus]=-100)

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# Sets fields to the groups of the single line of a log that matches a
# pattern. Groups are captured loosely, so that a garbled value is reported
# as such and not as a missing line.
fields_of() {
  local log=$1 label=$2 pattern=$3 field
  local matches=()
  fields=()
  problem=""
  mapfile -t matches < <(grep -E "$pattern" "$log")
  if [ ${#matches[@]} -eq 0 ]; then
    problem="no $label line"
    return 1
  fi
  if [ ${#matches[@]} -gt 1 ]; then
    problem="${#matches[@]} $label lines"
    return 1
  fi
  [[ ${matches[0]} =~ $pattern ]]
  fields=("${BASH_REMATCH[@]:1}")
  for field in "${fields[@]}"; do
    if ! [[ $field =~ ^[0-9]+$ ]]; then
      problem="unparsed value '$field' in '${matches[0]}'"
      return 1
    fi
  done
}

# WORDS PER CYCLE
# The ratio must be exactly one, so words and cycles are compared as integers.
# A printed 1.000 would also pass 5142 words in 5143 cycles.
judge_rate() {
  local log=$1 run=$2 item=$3 words cycles
  ratio=?
  if ! fields_of "$log" "FIGURE ${item}_words" "^FIGURE ${item}_words (.*)$"; then
    fail "$item $run: $problem"
    return
  fi
  words=${fields[0]}
  if ! fields_of "$log" "FIGURE ${item}_cycles" "^FIGURE ${item}_cycles (.*)$"; then
    fail "$item $run: $problem"
    return
  fi
  cycles=${fields[0]}
  ratio=$(awk -v words="$words" -v cycles="$cycles" 'BEGIN { if (cycles > 0) printf "%.4f", words / cycles; else print "-" }')
  if [ "$cycles" -gt 0 ] && [ "$words" -eq "$cycles" ]; then
    pass "$item $run $words words in $cycles cycles = 1.0"
  else
    fail "$item $run $words words in $cycles cycles = $ratio, not 1.0"
  fi
}

judge_log() {
  local log=$1 wanted=$2 run last loss_problem
  local latency_min=? latency_max=? forward_ratio=- extract_ratio=- drops=- deletions=? insertions=?

  if [ ! -s "$log" ]; then
    fail "log${wanted:+ $wanted}: $log is missing or empty"
    table+=("${wanted:-?} ? ? ? ? ? ? ?")
    return
  fi

  # RUN
  run=$(sed -n -E 's/^run ([^ ,]+), seed .*/\1/p' "$log" | head -n 1)
  if [ -z "$run" ]; then
    fail "log $log: no run header"
    table+=("${wanted:-?} ? ? ? ? ? ? ?")
    return
  fi
  if [ -n "$wanted" ] && [ "$run" != "$wanted" ]; then
    fail "log $log: holds run $run, not $wanted"
  fi
  if [ -z "${expected_ppm[$run]+set}" ]; then
    fail "log $log: run $run is not a workload run"
    table+=("$run ? ? ? ? ? ? ?")
    return
  fi

  # BENCH VERDICT
  last=$(grep -v "^- " "$log" | tail -n 1)
  if ! grep -q -E "^BENCH (PASS|FAIL)" "$log"; then
    fail "bench $run: no BENCH line, the run did not finish (last line '$last')"
  elif grep -q "^BENCH FAIL" "$log"; then
    fail "bench $run: $(grep -m 1 "^BENCH FAIL" "$log")"
  elif grep -q "^ERROR" "$log"; then
    fail "bench $run: BENCH PASS after $(grep -c "^ERROR" "$log") ERROR lines"
  elif [ "$last" != "BENCH PASS" ]; then
    fail "bench $run: '$last' after BENCH PASS"
  else
    pass "bench $run BENCH PASS"
  fi

  # CLOCK OFFSET
  # The rx period is printed to 1 fs, which resolves the offset to 0.1 ppm.
  local ppm
  ppm=$(sed -n -E 's/^run [^ ,]+, seed [^ ,]+, rx ([0-9.]+) ns, tx ([0-9.]+) ns,.*/\1 \2/p' "$log" |
        awk '{ if ($1 > 0) printf "%+.1f", ($2 / $1 - 1) * 1e6 }')
  if [ -z "$ppm" ]; then
    fail "clock $run: no rx and tx periods in the run header"
  elif awk -v ppm="$ppm" -v want="${expected_ppm[$run]}" 'BEGIN { exit !(ppm - want < 0.5 && want - ppm < 0.5) }'; then
    pass "clock $run rx at $ppm ppm"
  else
    fail "clock $run rx at $ppm ppm, not ${expected_ppm[$run]}"
  fi

  # LATENCY
  # latency_min stays at 2^30 when no frame was recorded.
  if fields_of "$log" "latency" "^[0-9.]+ ns: latency ([^ ]*)\.\.([^ ]*) cycles"; then
    latency_min=${fields[0]}
    latency_max=${fields[1]}
    if [ "$run" = workload ] && ! fields_of "$log" "FIGURE latency_cycles" "^FIGURE latency_cycles (.*)$"; then
      fail "latency $run: $problem"
    elif [ "$run" = workload ] && [ "${fields[0]}" -ne "$latency_max" ]; then
      fail "latency $run: FIGURE latency_cycles ${fields[0]} disagrees with latency $latency_min..$latency_max"
    elif [ "$latency_min" -lt 1 ] || [ "$latency_min" -gt "$latency_max" ]; then
      fail "latency $run: no frame recorded (latency $latency_min..$latency_max)"
    elif [ "$latency_max" -le "$latency_limit" ]; then
      pass "latency $run $latency_max <= $latency_limit (min $latency_min)"
    else
      fail "latency $run $latency_max > $latency_limit (min $latency_min)"
    fi
  else
    fail "latency $run: $problem"
  fi

  # FORWARDING AND EXTRACTION
  if [ "$run" = workload ]; then
    judge_rate "$log" "$run" forward
    forward_ratio=$ratio
    judge_rate "$log" "$run" extract
    extract_ratio=$ratio
    if fields_of "$log" "FIGURE extract_drops" "^FIGURE extract_drops (.*)$"; then
      drops=${fields[0]}
      if [ "$drops" -eq 0 ]; then
        pass "drops $run 0"
      else
        fail "drops $run $drops messages lost at ext"
      fi
    else
      drops=?
      fail "drops $run: $problem"
    fi
  fi

  # LOSS
  # Both drop counters and the bench's count of aborted and cut frames must be zero.
  local counter losses=()
  loss_problem=""
  for counter in EXT_DROPS FWD_OVERFLOWS; do
    if fields_of "$log" "$counter" "^[0-9.]+ ns: $run $counter = (.*)$"; then
      [ "${fields[0]}" -eq 0 ] || losses+=("$counter ${fields[0]}")
    else
      loss_problem=$problem
    fi
  done
  if fields_of "$log" "summary" "^$run: [^ ]* frames forwarded \(([^ ]*) aborted, ([^ ]*) cut by idles\)"; then
    [ "${fields[0]}" -eq 0 ] || losses+=("${fields[0]} frames aborted")
    [ "${fields[1]}" -eq 0 ] || losses+=("${fields[1]} frames cut by idles")
  else
    loss_problem=$problem
  fi
  if [ -n "$loss_problem" ]; then
    fail "loss $run: $loss_problem"
  elif [ ${#losses[@]} -gt 0 ]; then
    printf -v loss_problem '%s, ' "${losses[@]}"
    fail "loss $run: ${loss_problem%, }"
  else
    pass "loss $run EXT_DROPS 0, FWD_OVERFLOWS 0, no frame aborted or cut"
  fi

  # DELETIONS AND INSERTIONS
  if fields_of "$log" "COLUMN_DELETES" "^[0-9.]+ ns: $run COLUMN_DELETES = (.*)$"; then
    deletions=${fields[0]}
  else
    fail "deletions $run: $problem"
  fi
  if fields_of "$log" "IDLE_INSERTS" "^[0-9.]+ ns: $run IDLE_INSERTS = (.*)$"; then
    insertions=${fields[0]}
  else
    fail "insertions $run: $problem"
  fi
  if [ "$run" = ppm_plus ] && [ "$deletions" != "?" ]; then
    if [ "$deletions" -ge 3 ]; then
      pass "deletions $run $deletions >= 3"
    else
      fail "deletions $run $deletions < 3"
    fi
  fi
  if [ "$run" = ppm_minus ] && [ "$insertions" != "?" ]; then
    if [ "$insertions" -ge 1 ]; then
      pass "insertions $run $insertions >= 1"
    else
      fail "insertions $run none"
    fi
  fi

  table+=("$run $latency_min $latency_max $forward_ratio $extract_ratio $drops $deletions $insertions")
}

# RUNS
table=()
mkdir -p "$work" "$(dirname "$figures")"
if [ $# -gt 0 ]; then
  for log in "$@"; do
    judge_log "$log" ""
  done
else
  # Old logs are removed first, so that a failed build cannot leave them to be judged.
  build=${BUILD_DIR:-$PWD/$work/tb}
  for run in workload ppm_plus ppm_minus; do
    rm -f "$build/$run.log"
  done
  mkdir -p "$build"
  start=$(date +%s.%N)
  BUILD_DIR=$build JOBS=4 sh tb/run.sh workload ppm_plus ppm_minus > "$build/bench.log" 2>&1
  status=$?
  echo "tb/run.sh workload ppm_plus ppm_minus: exit $status, $(echo "$(date +%s.%N) $start" | awk '{printf "%.1f", $1 - $2}') s"
  if ! grep -q -E "^[0-9]+ passed, [0-9]+ failed$" "$build/bench.log"; then
    reason=$(grep -m 1 -E "^(%Error|tb/run.sh: )" "$build/bench.log")
    fail "build: ${reason:-tb/run.sh stopped before the runs}, see $build/bench.log"
  fi
  for run in workload ppm_plus ppm_minus; do
    judge_log "$build/$run.log" "$run"
  done
fi

# FIGURES
{
  echo "run latency_min latency_max forward_ratio extract_ratio drops deletions insertions"
  printf '%s\n' "${table[@]}"
} | column -t > "$figures"
cat "$figures"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
