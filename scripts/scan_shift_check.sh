#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=
LAYOUT_LOG=
WORK=$ROOT/build/checks/scan_shift

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) NETLIST=$2; shift 2 ;;
    --layout-log) LAYOUT_LOG=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    *) echo "scan_shift: FAIL unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# INPUTS
[ -n "${SIM_SCAN:-}" ] || fail "SIM_SCAN is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
TB=$ROOT/tests/scan_shift/tb_scan_shift.sv
TRACE=$ROOT/tests/scan_shift/trace_chains.py
OWN_MODELS=("$ROOT/tests/models/bondpad_70x70.v")

KIT_MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# The newest netlist of the layout, unless one is named.
if [ -z "$NETLIST" ]; then
  NETLIST=$(ls -t "$ROOT"/build/layout/*.v 2>/dev/null | head -n 1)
  [ -n "$NETLIST" ] || fail "no netlist in build/layout and none named"
fi
[ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
NETLIST=$(realpath "$NETLIST")
if [ -z "$LAYOUT_LOG" ] && [ -f "$(dirname "$NETLIST")/place.log" ]; then
  LAYOUT_LOG=$(dirname "$NETLIST")/place.log
fi

for file in "$TB" "$TRACE" "${OWN_MODELS[@]}" "${KIT_MODELS[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$WORK" || fail "cannot make $WORK"

# CHAINS
echo "scan_shift: netlist $NETLIST"
LOG_OPTION=()
if [ -n "$LAYOUT_LOG" ]; then
  echo "scan_shift: chain lengths compared with $LAYOUT_LOG"
  LOG_OPTION=(--layout-log "$LAYOUT_LOG")
else
  echo "scan_shift: no layout report of chain lengths, lengths from the trace alone"
fi
python3 "$TRACE" "$NETLIST" --models "${KIT_MODELS[@]}" "${OWN_MODELS[@]}" "${LOG_OPTION[@]}" \
  --out "$WORK/chains.tsv" || fail "chain trace"

# FILE LIST
LIST=$WORK/files.f
LOG=$WORK/scan_shift.log
{
  printf '%s\n' "$NETLIST" "${OWN_MODELS[@]}" "$TB"
  for file in "${KIT_MODELS[@]}"; do
    printf -- '-v %s\n' "$file"
  done
  tail -n +2 "$WORK/chains.tsv" | while IFS=$'\t' read -r chain flops lockups inverted rest; do
    printf '+chain_length_%s=%s\n+chain_inverted_%s=%s\n' "$chain" "$flops" "$chain" "$inverted"
  done
} > "$LIST"

# SHIFT
# SIM_SCAN runs the file list given as its last argument in four states.
$SIM_SCAN "$LIST" > "$LOG" 2>&1
status=$?

grep 'scan_shift: ' "$LOG"
if ! grep -q '^scan_shift: PASS ' "$LOG"; then
  [ $status -eq 0 ] && fail "no result line in $LOG"
  fail "simulator exit $status, log in $LOG"
fi
[ $status -eq 0 ] || fail "simulator exit $status after a pass line, log in $LOG"
exit 0
