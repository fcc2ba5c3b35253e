#!/bin/bash
set -uo pipefail

# Exit 1 means that the bench ran to its end and a case failed, exit 2 anything else.
work=${1:-build/checks/walk_order}
source_dir=${2:-.}
case_name=${3:-all}
mkdir -p "$work"

# SOURCES
sources="$source_dir/rtl/mesolite_pkg.sv $(ls "$source_dir"/rtl/*.sv | grep -v '/mesolite_pkg.sv$') $(ls "$source_dir"/tb/models/*.sv)"
printf '%s\n' $sources "$source_dir"/tests/walk_order/walk_order_tb.sv > "$work/files.f"

# FOUR-STATE RUN
log="$work/walk_order.log"
timeout 900 poppy sim -f "$work/files.f" --top walk_order_tb --timescale 1ns/1ps --threads 2 --seed 1 \
  +case="$case_name" > "$log" 2>&1
sim_status=$?
grep -E "^(ERROR|FATAL|walk_order)" "$log"

# VERDICT
if grep -q "^walk_order: PASS$" "$log" && [ "$sim_status" -eq 0 ]; then
  exit 0
fi
if grep -q "^walk_order: FAIL" "$log" && [ "$sim_status" -le 1 ]; then
  exit 1
fi
echo "walk_order: no verdict in $log (simulator exit $sim_status)"
exit 2
