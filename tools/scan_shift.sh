#!/bin/bash
set -euo pipefail

netlist=${1:?netlist with stitched scan chains}
work=${2:-build/checks/scan_shift}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# CHAINS FROM THE NETLIST
python3 scripts/scan_chains.py "$netlist" --plusargs "$work/chains.f"

# CELL MODELS
models=$(ls "$stdcell"/asap7sc7p5t_*_RVT_*.v)
own_models=$(ls tb/models/*.sv)
python3 scripts/cell_wrappers.py "$netlist" --models $models --own $own_models -o "$work/wrappers.v"

# SHIFT
{
  echo "$netlist"
  echo "$work/wrappers.v"
  echo "$models"
  echo "$own_models"
  echo tests/scan/scan_shift_tb.sv
} > "$work/files.f"
timeout 1200 poppy sim -f "$work/files.f" -f "$work/chains.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads 2 --seed 1 \
  | tee "$work/scan_shift.log"
grep -q "^scan shift: PASS" "$work/scan_shift.log"
