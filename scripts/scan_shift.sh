#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
ODB=build/flow/results/asap7/crimper_bpp/base/7_eco.odb
WORK=build/scan/run
NETLIST=""
TIME_LIMIT=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --work) WORK=${2:?}; shift 2 ;;
    --netlist) NETLIST=${2:?}; shift 2 ;;
    --time-limit) TIME_LIMIT=${2:?}; shift 2 ;;
    -*)
      echo "usage: scripts/scan_shift.sh [--work DIR] [--time-limit S] [--netlist FILE | ODB]"
      exit 2
      ;;
    *) ODB=$1; shift ;;
  esac
done
TOP=crimper_bpp_scan_tb
BENCH=(tb/crimper_bpp_scan_tb.sv tb/fakeram7_256x32_sim.sv)
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
CELLS=("$KIT"/asap7sc7p5t_*.v)
start=$(date +%s)

failed() {
  echo "FAIL $1"
  echo "SCAN FAIL"
  exit 1
}

# TOOLS AND FILES
TOOLS=(python3 iverilog vvp timeout)
[ -z "$NETLIST" ] && TOOLS+=(openroad)
for tool in "${TOOLS[@]}"; do
  command -v "$tool" > /dev/null || failed "$tool not found"
done
[ ${#CELLS[@]} -eq 5 ] && [ -f "${CELLS[0]}" ] || failed "cell models not found under $KIT"
for file in "${BENCH[@]}" scripts/scan_shift.py scripts/scan_netlist.tcl; do
  [ -f "$file" ] || failed "missing $file"
done
mkdir -p "$WORK" || failed "cannot create $WORK"
rm -f "$WORK"/{netlist.v,cells.v,chains.json,stimulus.mem,response.txt,scan.vvp,build.log,run.log}

# NETLIST
if [ -z "$NETLIST" ]; then
  [ -f "$ODB" ] || failed "missing database $ODB"
  NETLIST=$WORK/crimper_bpp.v
  rm -f "$NETLIST"
  echo "database $ODB"
  SCAN_ODB=$ODB SCAN_NETLIST=$NETLIST timeout 600 \
    openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl > "$WORK/netlist.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$NETLIST" ] || grep -q "^\[ERROR" "$WORK/netlist.log"; then
    grep -m 5 "ERROR" "$WORK/netlist.log"
    failed "netlist not written (exit $status), see $WORK/netlist.log"
  fi
else
  [ -f "$NETLIST" ] || failed "missing netlist $NETLIST"
  echo "netlist $NETLIST"
fi

# CHAINS FROM THE NETLIST
python3 scripts/scan_shift.py prepare --netlist "$NETLIST" --work "$WORK" \
  --models "${CELLS[@]}" "${BENCH[1]}" || exit 1
cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" "$WORK/chains.json") \
  || failed "no cycle count in $WORK/chains.json"

# SIMULATION
# The kit's ICG model draws notes on its specify block, which Icarus skips.
if ! iverilog -g2012 -s "$TOP" -o "$WORK/scan.vvp" "${BENCH[0]}" "$WORK/netlist.v" "$WORK/cells.v" \
    "${BENCH[1]}" "${CELLS[@]}" > "$WORK/build.log" 2>&1; then
  grep -m 5 -i "error" "$WORK/build.log"
  failed "compile, see $WORK/build.log"
fi
timeout "$TIME_LIMIT" vvp -n "$WORK/scan.vvp" +cycles="$cycles" +stimulus="$WORK/stimulus.mem" \
  +response="$WORK/response.txt" > "$WORK/run.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^SCAN SIM DONE $cycles cycles" "$WORK/run.log" \
    || grep -q "SCAN SIM ERROR" "$WORK/run.log"; then
  tail -n 3 "$WORK/run.log"
  failed "shift simulation, exit $status (124 is the time limit of $TIME_LIMIT s), see $WORK/run.log"
fi

# CHECK
python3 scripts/scan_shift.py check --work "$WORK"
status=$?
echo "run time $(( $(date +%s) - start )) s"
exit $status
