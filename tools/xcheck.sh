#!/bin/bash
set -euo pipefail

netlist=${1:-}
work=${2:-build/checks/xcheck}
source_dir=${3:-.}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# SOURCES
own_models=$(ls "$source_dir"/tb/models/*.sv)
if [ -z "$netlist" ]; then
  sources="$source_dir/rtl/mesolite_pkg.sv $(ls "$source_dir"/rtl/*.sv | grep -v '/mesolite_pkg.sv$') $own_models"
else
  models=$(ls "$stdcell"/asap7sc7p5t_*_RVT_*.v)
  python3 scripts/cell_wrappers.py "$netlist" --models $models --own $own_models -o "$work/wrappers.v"
  sources="$netlist $work/wrappers.v $models $own_models"
fi
printf '%s\n' $sources "$source_dir"/tests/xcheck/xcheck_tb.sv > "$work/files.f"

# FOUR-STATE RUN
timeout 900 poppy sim -f "$work/files.f" --top xcheck_tb -nospecify --timescale 1ns/1ps --threads 2 --seed 1 \
  | tee "$work/xcheck.log"
grep -q "^xcheck: PASS" "$work/xcheck.log"
