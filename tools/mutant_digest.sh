#!/bin/bash
set -uo pipefail

# Runs one bench test on the original RTL and on a mutated copy and compares the port digests.
# Exit 0 when the defined digests agree, 1 when they differ, 2 when a run did not pass.
patch_file=${1:?mutant patch under tests/mutants}
test=${2:?test name}
seed=${3:?seed}
work=${4:-build/checks/mutant_digest}
source_dir=${5:-.}
period_ns=0.889
mkdir -p "$work"

# MUTATED COPY
rm -rf "$work/mutant"
mkdir -p "$work/mutant"
cp -r "$source_dir/rtl" "$work/mutant/rtl"
patch_file=$(realpath "$patch_file")
(cd "$work/mutant" && patch -s -p1 < "$patch_file") || { echo "mutant_digest: $patch_file does not apply"; exit 2; }

# RUNS
# Two-state from one random start, as the sign-off command's bench runs. In four states mutant 108
# fails the bench, because its macro then reads at an address that no reset has set, and the
# macro model spoils its whole array on an unknown address.
for side in original mutant; do
  rtl_dir="$source_dir/rtl"
  [ "$side" = mutant ] && rtl_dir="$work/mutant/rtl"
  sources="$rtl_dir/mesolite_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/mesolite_pkg.sv$') $(ls "$source_dir"/tb/models/*.sv)"
  sources="$sources $source_dir/tb/mesolite_ref_model.sv $source_dir/tb/mesolite_tb.sv $source_dir/tests/mutants/port_digest_monitor.sv"
  printf '%s\n' $sources > "$work/$side.f"
  timeout 900 poppy sim -f "$work/$side.f" --top mesolite_tb --timescale 1ns/1ps --threads 1 --seed "$seed" \
    --two-state=random:1 --two-state-module mesolite_spr \
    +test="$test" +seed="$seed" +period_ns=$period_ns > "$work/$side.log" 2>&1
  if ! grep -q "^BENCH PASS" "$work/$side.log" || grep -q "^BENCH FAIL" "$work/$side.log"; then
    echo "mutant_digest: the bench run $test (seed $seed) did not pass on the $side RTL, see $work/$side.log"
    exit 2
  fi
  echo "$side: $(grep '^port_digest:' "$work/$side.log" | tr '\n' ' ')"
done

# VERDICT
defined() { sed -n 's/^port_digest: defined \([0-9a-f]*\) idle.*/\1/p' "$work/$1.log"; }
idle() { sed -n 's/^port_digest: defined [0-9a-f]* idle \([0-9a-f]*\)$/\1/p' "$work/$1.log"; }
if [ "$(idle original)" != "$(idle mutant)" ]; then
  echo "mutant_digest: rsp_data differs in cycles with rsp_valid low"
else
  echo "mutant_digest: rsp_data is the same in cycles with rsp_valid low"
fi
if [ -n "$(defined original)" ] && [ "$(defined original)" = "$(defined mutant)" ]; then
  echo "mutant_digest: PASS, every result, credit and event is the same"
  exit 0
fi
echo "mutant_digest: FAIL, a defined output differs"
exit 1
