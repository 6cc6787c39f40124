#!/usr/bin/env bash
set -euo pipefail

lane_build=build/hzd_lane
top_build=build/hzd_top
out=build/integration
threads=2
while [ $# -gt 0 ]; do
  case $1 in
    --lane-build) lane_build=$2; shift 2 ;;
    --top-build) top_build=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "clock_insertion.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

# the top is timed on the partition's views in the lane build, which must be those it was built on
mkdir -p "$out"
for level in hzd_lane hzd_top; do
  build=$lane_build
  [ $level = hzd_top ] && build=$top_build
  INSERTION_LEVEL=$level INSERTION_BUILD=$build INSERTION_LANE_VIEWS=$lane_build/views \
    INSERTION_OUT=$out/clock_$level.txt \
    openroad -exit -no_init -no_splash -threads "$threads" scripts/clock_insertion.tcl > "$out/clock_$level.log" 2>&1 \
    || { tail -5 "$out/clock_$level.log"; echo "clock_insertion.sh: $level failed, see $out/clock_$level.log" >&2; exit 1; }
done

cat "$out/clock_hzd_lane.txt" <(echo) "$out/clock_hzd_top.txt" > "$out/clock_insertion.txt"
echo "clock_insertion.sh: $out/clock_insertion.txt"
