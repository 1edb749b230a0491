#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
DESIGN=${BENCH_DESIGN:-design.json}
LANES=""
if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: tests/run_bench.sh [--lanes N] [TEST | +PLUSARGS ...]   (default: every run in $DESIGN)"
  exit 0
fi
if [ "${1:-}" = "--lanes" ]; then
  LANES=$2
  shift 2
fi
WORK=build/bench${LANES:+/lanes$LANES}
JOBS=${BENCH_JOBS:-4}
KIT=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$WORK/models" "$WORK/logs"

# FILE LISTS
read_design() {
  python3 -c "import json; d = json.load(open('$DESIGN')); print('\n'.join($1))"
}
mapfile -t RTL < <(read_design "d['files']") || exit 1
mapfile -t BENCH < <(read_design "d['bench']['files']") || exit 1
TOP=$(read_design "[d['bench']['top']]") || exit 1
if [ ${#RTL[@]} -eq 0 ] || [ ${#BENCH[@]} -eq 0 ]; then
  echo "FAIL $DESIGN lists no RTL or no bench files"
  exit 1
fi
if [ $# -gt 0 ]; then
  RUNS=("$@")
else
  mapfile -t RUNS < <(read_design "d['bench']['plusargs']") || exit 1
fi
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "FAIL no runs given and none in $DESIGN"
  exit 1
fi

# THREE-LANE COPY
if [ -n "$LANES" ]; then
  mkdir -p "$WORK/rtl"
  for file in "${RTL[@]}"; do
    cp "$file" "$WORK/rtl/"
  done
  sed -i "s/parameter int LANES = [0-9]*/parameter int LANES = $LANES/" "$WORK/rtl/crimper_bpp.sv"
  if ! grep -q "parameter int LANES = $LANES" "$WORK/rtl/crimper_bpp.sv"; then
    echo "FAIL could not set LANES = $LANES in the copy of crimper_bpp.sv"
    exit 1
  fi
  RTL=("${RTL[@]/#rtl\//$WORK/rtl/}")
fi

# MODELS
# The kit's fakeram model ORs each write into the old word, so the build takes a copy with a plain write.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$KIT/fakeram7_256x32.v" > "$WORK/models/fakeram7_256x32.v"
if ! grep -q "mem\[addr_in\] <= wd_in;" "$WORK/models/fakeram7_256x32.v"; then
  echo "FAIL could not correct the write of the fakeram7_256x32 model"
  exit 1
fi
MODELS=("$WORK/models/fakeram7_256x32.v" "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

# BUILD
start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --build-jobs "$JOBS" --top-module "$TOP" -Mdir "$WORK/obj" \
    "${RTL[@]}" "${BENCH[@]}" "${MODELS[@]}" > "$WORK/logs/build.log" 2>&1; then
  grep -m 5 "%Error" "$WORK/logs/build.log"
  echo "FAIL build, see $WORK/logs/build.log"
  exit 1
fi
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
failed=0
for run in "${RUNS[@]}"; do
  case "$run" in
    +*) args=($run) ;;
    *) args=("+test=$run") ;;
  esac
  [ -n "$LANES" ] && args+=("+lanes=$LANES")
  args+=("+period_ns=1.0")
  name=$(echo "${args[*]}" | sed 's/+period_ns=[^ ]*//; s/+//g; s/ *$//; s/ /,/g')
  log="$WORK/logs/${name//[^A-Za-z0-9=,_]/_}.log"
  start=$(date +%s.%N)
  timeout 120 "$WORK/obj/V$TOP" "${args[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator prints its own lines from the $finish on
  last=$(sed '/Verilog \$finish/,$d' "$log" | grep -v '^- ' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    printf "PASS %-28s %6.2f s\n" "$name" "$seconds"
  else
    printf "FAIL %-28s %6.2f s  exit %d, %s\n" "$name" "$seconds" "$status" "$(grep -m 1 -E '^ERROR|%Error' "$log")"
    failed=1
  fi
  grep "^FIGURE" "$log" | sed 's/^/     /'
done
exit $failed
