#!/usr/bin/env bash
set -uo pipefail

top_netlist=build/hzd_top/6_final.v
lane_netlist=build/hzd_lane/6_final.v
top_spef=build/hzd_top/6_final_%.spef
lane_spef=build/hzd_lane/6_final_%.spef
sdc_dir=constraints/hzd_top
modes="func func_iso shift bist"
corners="slow fast"
out=build/flat
seconds=3600
threads=2
label=""
expect=""
while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --lane-spef) lane_spef=$2; shift 2 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seconds) seconds=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --label) label=$2; shift 2 ;;
    --expect-fail) expect=$2; shift 2 ;;
    *) echo "flat_timing.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

name=flat_timing${label:+.$label}
mkdir -p "$out"
rm -f "$out/result.txt" "$out/failures.txt" "$out/summary.txt"
start=$(date +%s)

verdict() {
  echo "$1"
  echo "$1 [$(( $(date +%s) - start )) s]" > "$out/result.txt"
  exit "$2"
}

# a bad input passes only by failing with the expected reason
judge() {
  local reason=$1
  if [ -z "$expect" ]; then
    [ -z "$reason" ] && verdict "CHECK $name PASS" 0
    verdict "CHECK $name FAIL: $reason" 1
  fi
  [ -z "$reason" ] && verdict "CHECK $name FAIL: the bad input passed" 1
  if grep -Eq -- "$expect" <<< "$reason"; then
    verdict "CHECK $name PASS: failed as expected: $reason" 0
  fi
  verdict "CHECK $name FAIL: failed for another reason: $reason" 1
}

command -v sta > /dev/null || judge "sta is not on PATH"
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || judge "FLOW_HOME or PDK_ROOT is not set"

# inputs are fingerprinted, so that a flow that rewrites them during the run cannot pass unseen
inputs=("$top_netlist" "$lane_netlist")
for corner in $corners; do
  inputs+=("${top_spef//%/$corner}" "${lane_spef//%/$corner}")
done
for mode in $modes; do
  inputs+=("$sdc_dir/$mode.sdc")
done
fingerprint() {
  for file in "${inputs[@]}"; do
    if [ -f "$file" ]; then stat -c '%n %s %Y' "$file"; else echo "$file absent"; fi
  done
}
before=$(fingerprint)

first_mode=${modes%% *}
failures=()
results=()
paths=()
notes=()
times=()
for corner in $corners; do
  corner_start=$(date +%s)
  for mode in $modes; do
    work=$out/$corner/$mode
    mkdir -p "$work"
    log=$work/sta.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc_dir/$mode.sdc FLAT_REPORTS=$work \
      FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
      FLAT_TOP_SPEF=${top_spef//%/$corner} FLAT_LANE_SPEF=${lane_spef//%/$corner} \
      timeout --kill-after=60 "$seconds" sta -no_splash -no_init -threads "$threads" -exit scripts/flat_timing.tcl \
      > "$log" 2>&1
    status=$?
    mapfile -t failed < <(sed -n 's/^FLAT FAIL: //p' "$log")
    result=$(grep -E '^FLAT RESULT ' "$log" | tail -1)
    for reason in "${failed[@]}"; do
      failures+=("$mode $corner: $reason")
    done
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
      failures+=("$mode $corner: no result within $seconds s")
    elif [ $status -ne 0 ] && [ ${#failed[@]} -eq 0 ]; then
      failures+=("$mode $corner: sta ended with status $status: $(grep -m 1 -E '^Error' "$log")")
    elif [ -z "$result" ] && [ ${#failed[@]} -eq 0 ]; then
      failures+=("$mode $corner: no result line, see $log")
    fi
    [ -n "$result" ] && results+=("${result#FLAT RESULT }")
    mapfile -t found < <(sed -n 's/^FLAT PATH //p' "$log")
    paths+=("${found[@]}")
    pattern='hierarchical|case|check_setup'
    [ "$mode" = "$first_mode" ] && pattern="$pattern|insertion|port budgets|parasitics"
    mapfile -t found < <(grep -E "^flat: .*($pattern)" "$log" | sed "s/^flat: /$mode $corner: /")
    notes+=("${found[@]}")
    grep -q '^FLAT DEVELOPMENT' "$log" && development=1
  done
  times+=("$corner $(( $(date +%s) - corner_start )) s")
done

if [ "$(fingerprint)" != "$before" ]; then
  failures+=("an input changed during the run")
fi

{
  echo "mode       corner  setup ns  hold ns  setup and hold violations"
  worst_setup=""
  worst_hold=""
  for line in "${results[@]}"; do
    read -r mode corner _ setup _ hold _ setup_count hold_count _ <<< "$line"
    printf '%-10s %-7s %8s %8s  %s %s\n' "$mode" "$corner" "$setup" "$hold" "$setup_count" "$hold_count"
    if [ -z "$worst_setup" ] || awk "BEGIN { exit !($setup < ${worst_setup%% *}) }"; then worst_setup="$setup ns in $mode $corner"; fi
    if [ -z "$worst_hold" ] || awk "BEGIN { exit !($hold < ${worst_hold%% *}) }"; then worst_hold="$hold ns in $mode $corner"; fi
  done
  [ -n "$worst_setup" ] && echo "worst setup $worst_setup, worst hold $worst_hold"
  if [ ${#paths[@]} -gt 0 ]; then
    echo "worst paths (mode corner check slack role startpoint -> endpoint):"
    printf '  %s\n' "${paths[@]}"
  fi
  [ ${#notes[@]} -gt 0 ] && printf '%s\n' "${notes[@]}"
  echo "time per corner: ${times[*]}"
} | tee "$out/summary.txt"

if [ ${#failures[@]} -gt 0 ]; then
  printf '%s\n' "${failures[@]}" > "$out/failures.txt"
  more=""
  [ ${#failures[@]} -gt 3 ] && more="; and $(( ${#failures[@]} - 3 )) more in $out/failures.txt"
  judge "$(printf '%s; ' "${failures[@]:0:3}" | sed 's/; $//')$more"
fi
if [ ${#results[@]} -ne $(( $(wc -w <<< "$modes") * $(wc -w <<< "$corners") )) ]; then
  judge "only ${#results[@]} of the mode and corner runs gave a result"
fi
if [ -n "${development:-}" ] && [ -z "$expect" ]; then
  verdict "CHECK $name DEVELOPMENT: clean without the top's SPEF, not a sign-off result" 0
fi
judge ""
