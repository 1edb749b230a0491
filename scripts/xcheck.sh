#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
RTL_DIR=rtl
WORK=build/xcheck
LANES=""
PLUSARGS=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) RTL_DIR=${2:?}; shift 2 ;;
    --work) WORK=${2:?}; shift 2 ;;
    --lanes) LANES=${2:?}; shift 2 ;;
    +*) PLUSARGS+=("$1"); shift ;;
    *)
      echo "usage: scripts/xcheck.sh [--rtl DIR] [--work DIR] [--lanes N] [+watchdog_ns=NS]"
      exit 2
      ;;
  esac
done
TOP=crimper_bpp_xcheck_tb
BENCH=(tb/crimper_bpp_xcheck_tb.sv tb/fakeram7_256x32_sim.sv)
# The kit's ICG model is read as it is. Its other cells only draw notes on their specify blocks.
KIT=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$WORK"

# TOOLS AND FILES
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL Icarus Verilog 13 or later is needed, found '$(iverilog -V 2>&1 | head -n 1)'"
  exit 1
fi
mapfile -t NAMES < <(python3 -c "import json, os; print('\n'.join(os.path.basename(f) for f in json.load(open('design.json'))['files']))")
if [ ${#NAMES[@]} -eq 0 ]; then
  echo "FAIL design.json lists no RTL files"
  exit 1
fi
RTL=()
for name in "${NAMES[@]}"; do
  RTL+=("$RTL_DIR/$name")
done
for file in "${RTL[@]}" "${BENCH[@]}" "$KIT"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# BUILD
# The bench comes first, so its timescale also covers the RTL.
start=$(date +%s.%N)
PARAMS=()
[ -n "$LANES" ] && PARAMS=(-P "$TOP.LANES=$LANES")
if ! iverilog -g2012 -s "$TOP" "${PARAMS[@]}" -o "$WORK/xcheck.vvp" \
    "${BENCH[0]}" "${RTL[@]}" "${BENCH[1]}" "$KIT" > "$WORK/build.log" 2>&1; then
  grep -m 5 -i "error" "$WORK/build.log"
  echo "FAIL compile, see $WORK/build.log"
  exit 1
fi

# RUN
timeout 600 vvp -n "$WORK/xcheck.vvp" "${PLUSARGS[@]}" > "$WORK/run.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep "^XCHECK" "$WORK/run.log"
last=$(grep -v "\$finish called" "$WORK/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ] || grep -q "XCHECK ERROR" "$WORK/run.log"; then
  printf "FAIL four-state reset simulation, exit %d, %.1f s, see %s\n" "$status" "$seconds" "$WORK/run.log"
  exit 1
fi
printf "PASS four-state reset simulation, %.1f s\n" "$seconds"
