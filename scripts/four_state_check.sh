#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL_DIR=$ROOT/rtl
NETLIST=
WORK=$ROOT/build/checks/four_state

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL_DIR=$2; shift 2 ;;
    --netlist) NETLIST=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    *) echo "four_state: FAIL unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# INPUTS
[ -n "${SIM_FOURSTATE:-}" ] || fail "SIM_FOURSTATE is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
TB=$ROOT/tests/four_state/tb_four_state.sv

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

for file in "$TB" "${KIT_MODELS[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
  # A layout netlist also holds the bond pads, which have no logic.
  DESIGN=("$(realpath "$NETLIST")" "$ROOT/tests/models/bondpad_70x70.v")
  LABEL="netlist $NETLIST"
else
  [ -f "$RTL_DIR/hamlet_fbdec.sv" ] || fail "missing $RTL_DIR/hamlet_fbdec.sv"
  RTL_DIR=$(realpath "$RTL_DIR")
  DESIGN=("$RTL_DIR/hamlet_fbdec_pkg.sv")
  for file in "$RTL_DIR"/*.sv; do
    [ "$file" = "$RTL_DIR/hamlet_fbdec_pkg.sv" ] || DESIGN+=("$file")
  done
  LABEL="RTL in $RTL_DIR"
fi

# FILE LIST
# The kit's models go in as libraries, so that the project's delay cell model
# takes the place of the kit's and the testbench is the only top.
mkdir -p "$WORK" || fail "cannot make $WORK"
LIST=$WORK/files.f
LOG=$WORK/four_state.log
{
  printf '%s\n' "${DESIGN[@]}" "$TB"
  for file in "${KIT_MODELS[@]}"; do
    printf -- '-v %s\n' "$file"
  done
} > "$LIST"

# RUN
# SIM_FOURSTATE runs the file list given as its last argument in four states.
echo "four_state: $LABEL"
$SIM_FOURSTATE "$LIST" > "$LOG" 2>&1
status=$?

grep 'four_state: ' "$LOG"
if ! grep -q '^four_state: PASS ' "$LOG"; then
  [ $status -eq 0 ] && fail "no result line in $LOG"
  fail "simulator exit $status, log in $LOG"
fi
[ $status -eq 0 ] || fail "simulator exit $status after a pass line, log in $LOG"
exit 0
