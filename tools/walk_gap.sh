#!/bin/bash
set -uo pipefail

# Exit 1 means that the bench passed and the gap check failed, exit 2 anything else.
test=${1:?test name}
seed=${2:?seed}
work=${3:-build/checks/walk_gap_$test}
source_dir=${4:-.}
period_ns=0.889
mkdir -p "$work"

# SOURCES
sources="$source_dir/rtl/mesolite_pkg.sv $(ls "$source_dir"/rtl/*.sv | grep -v '/mesolite_pkg.sv$') $(ls "$source_dir"/tb/models/*.sv)"
sources="$sources $source_dir/tb/mesolite_ref_model.sv $source_dir/tb/mesolite_tb.sv $source_dir/tests/walk_gap/walk_gap_monitor.sv"
printf '%s\n' $sources > "$work/files.f"

# RUN
log="$work/walk_gap.log"
timeout 900 poppy sim -f "$work/files.f" --top mesolite_tb --timescale 1ns/1ps --threads 2 --seed "$seed" \
  +test="$test" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
sim_status=$?
grep -E "^(run |BENCH |FIGURE walk_gap|walk_gap)" "$log"

# VERDICT
if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
  echo "walk_gap: the bench run $test (seed $seed) did not pass (simulator exit $sim_status), see $log"
  exit 2
fi
figure=$(sed -n 's/^FIGURE walk_gap_max_cycles \([0-9]*\)$/\1/p' "$log" | tail -1)
if [ -z "$figure" ]; then
  echo "walk_gap: no figure in $log (simulator exit $sim_status)"
  exit 2
fi
if grep -q "^walk_gap: PASS" "$log" && [ "$sim_status" -eq 0 ]; then
  exit 0
fi
if grep -q "walk_gap: FAIL" "$log"; then
  exit 1
fi
echo "walk_gap: no verdict in $log (simulator exit $sim_status)"
exit 2
