#!/usr/bin/env bash
set -uo pipefail

name=idle_power
limit_pct=15
min_annotated_pct=95
seconds=1800
expect=""
idle_plusargs=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    --seconds) seconds=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --lane-spef) lane_spef=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --idle-plusarg) idle_plusargs+=("$2"); shift 2 ;;
    --expect-fail) expect=$2; shift 2 ;;
    *) echo "idle_power.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
shift

mkdir -p "$work"
rm -f "$work/result.txt" "$work"/*.vcd "$work"/*.log "$work"/*.rpt
start=$(date +%s)

verdict() {
  local elapsed=$(( $(date +%s) - start ))
  echo "$1"
  echo "$1 [${elapsed} s]" > "$work/result.txt"
  exit "$2"
}

# a bad input passes only by failing with the expected reason, and one that cannot run proves nothing
judge() {
  local line=$1
  local reason=${line#CHECK $name FAIL: }
  if [ -z "$expect" ]; then
    case $line in
      "CHECK $name PASS: "*) verdict "$line" 0 ;;
      *) verdict "$line" 1 ;;
    esac
  fi
  case $line in
    "CHECK $name FAIL: "*)
      if grep -Eq -- "$expect" <<< "$reason"; then
        verdict "CHECK $name-bad PASS: failed as expected: $reason" 0
      fi
      verdict "CHECK $name-bad FAIL: failed for another reason: $reason" 1
      ;;
    *) verdict "CHECK $name-bad FAIL: the bad input passed: ${line#CHECK $name PASS: }" 1 ;;
  esac
}

fail() {
  if [ -n "$expect" ]; then
    verdict "CHECK $name-bad FAIL: $1" 1
  fi
  judge "CHECK $name FAIL: $1"
}

elapsed_since() {
  echo $(( $(date +%s) - $1 ))
}

# netlists and parasitics, copied so that a flow that rewrites them cannot change a running check
scripts/check_netlist.sh "$lane_netlist" "$work/hzd_lane.v" 2> "$work/netlist.log" \
  || { cat "$work/netlist.log" >&2; fail "netlist $lane_netlist could not be read"; }
scripts/check_netlist.sh "$top_netlist" "$work/hzd_top.v" 2> "$work/netlist.log" \
  || { cat "$work/netlist.log" >&2; fail "netlist $top_netlist could not be read"; }
for spef in "$lane_spef" "$top_spef"; do
  [ -s "$spef" ] || fail "parasitics $spef are missing"
done
cp "$lane_spef" "$work/hzd_lane.spef" && cp "$top_spef" "$work/hzd_top.spef" \
  || fail "parasitics could not be copied"
[ -s "$cells" ] || fail "cell models $cells are missing"

# simulation
compile_start=$(date +%s)
if ! iverilog -g2012 -o "$work/sim.vvp" "$@" "$work/hzd_top.v" "$work/hzd_lane.v" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | tail -5 >&2
  fail "compile failed, see $work/compile.log"
fi
echo "compiled in $(elapsed_since "$compile_start") s"

# both scenarios side by side, each on one core
simulate() {
  local scenario=$1
  shift
  local begin
  begin=$(date +%s)
  timeout "$seconds" vvp -n "$work/sim.vvp" +scenario="$scenario" +vcd="$work/$scenario.vcd" "$@" \
    > "$work/sim_$scenario.log" 2>&1
  echo $? > "$work/sim_$scenario.status"
  echo "$scenario simulated in $(elapsed_since "$begin") s"
}
simulate load &
simulate idle "${idle_plusargs[@]}" &
wait

for scenario in load idle; do
  status=$(cat "$work/sim_$scenario.status")
  grep -E '^(load|idle|lanes|case)' "$work/sim_$scenario.log"
  if [ "$status" -eq 124 ]; then
    fail "$scenario simulation gave no result within $seconds s"
  fi
  line=$(grep -E "^SCENARIO $scenario (PASS|FAIL)" "$work/sim_$scenario.log" | tail -1)
  if [ -z "$line" ]; then
    fail "$scenario simulation ended with status $status and no result line"
  fi
  if [ "$status" -ne 0 ]; then
    fail "$scenario simulation ended with status $status"
  fi
  case $line in
    "SCENARIO $scenario PASS"*) ;;
    *) fail "${line#SCENARIO }" ;;
  esac
  [ -s "$work/$scenario.vcd" ] || fail "$scenario simulation wrote no activity"
done

# power, one session for each scenario with one thread each
analyse() {
  local scenario=$1
  local begin
  begin=$(date +%s)
  POWER_SCENARIO=$scenario POWER_VCD="$work/$scenario.vcd" POWER_SCOPE=check_power_tb/dut \
    POWER_LANE_NETLIST="$work/hzd_lane.v" POWER_TOP_NETLIST="$work/hzd_top.v" \
    POWER_LANE_SPEF="$work/hzd_lane.spef" POWER_TOP_SPEF="$work/hzd_top.spef" \
    POWER_REPORT="$work/power_$scenario.rpt" \
    timeout "$seconds" sta -no_init -no_splash -threads 1 -exit scripts/idle_power.tcl \
    > "$work/sta_$scenario.log" 2>&1
  echo $? > "$work/sta_$scenario.status"
  echo "$scenario analysed in $(elapsed_since "$begin") s"
}
analyse load &
analyse idle &
wait

declare -A stdcell total annotated pins
for scenario in load idle; do
  status=$(cat "$work/sta_$scenario.status")
  if [ "$status" -eq 124 ]; then
    fail "$scenario power analysis gave no result within $seconds s"
  fi
  line=$(grep -E "^POWER $scenario " "$work/sta_$scenario.log" | tail -1)
  if [ -z "$line" ]; then
    grep -E '^Error' "$work/sta_$scenario.log" | head -3 >&2
    fail "$scenario power analysis ended with status $status and no result line, see $work/sta_$scenario.log"
  fi
  echo "$line"
  pattern="^POWER $scenario stdcell_mw ([0-9.]+) macro_mw ([0-9.]+) total_mw ([0-9.]+) annotated ([0-9]+) pins ([0-9]+)$"
  if [[ ! $line =~ $pattern ]]; then
    fail "${line#POWER }"
  fi
  stdcell[$scenario]=${BASH_REMATCH[1]}
  total[$scenario]=${BASH_REMATCH[3]}
  annotated[$scenario]=${BASH_REMATCH[4]}
  pins[$scenario]=${BASH_REMATCH[5]}
  if [ "$status" -ne 0 ]; then
    fail "$scenario power analysis ended with status $status"
  fi

  # the sign-off's bar for its own workload power
  if (( annotated[$scenario] * 100 < min_annotated_pct * pins[$scenario] )); then
    fail "$scenario activity annotates ${annotated[$scenario]} of ${pins[$scenario]} pins, below ${min_annotated_pct}%"
  fi
done

if ! awk -v load="${stdcell[load]}" 'BEGIN { exit !(load > 0) }'; then
  fail "full-load standard-cell power is ${stdcell[load]} mW"
fi
echo "pins annotated: load ${annotated[load]} of ${pins[load]}, idle ${annotated[idle]} of ${pins[idle]}"
summary=$(awk -v idle="${stdcell[idle]}" -v load="${stdcell[load]}" \
  'BEGIN { printf "idle %.2f mW, full load %.2f mW, %.1f%%", idle, load, 100 * idle / load }')
if awk -v idle="${stdcell[idle]}" -v load="${stdcell[load]}" -v limit="$limit_pct" \
     'BEGIN { exit !(100 * idle <= limit * load) }'; then
  judge "CHECK $name PASS: $summary"
fi
judge "CHECK $name FAIL: $summary, above ${limit_pct}%"
