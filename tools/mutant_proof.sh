#!/bin/bash
set -euo pipefail

# Exit 0 means proved, 1 a difference found, 2 no answer or a failed step.
patch_file=${1:?mutant patch under tests/mutants}
work=${2:-build/checks/mutant_proof}
source_dir=${3:-.}
unread=${4:-}
conflicts=${MUTANT_PROOF_CONFLICTS:-10000}
seconds=${MUTANT_PROOF_SECONDS:-2400}
mkdir -p "$work"
work=$(realpath "$work")
source_dir=$(realpath "$source_dir")
patch_file=$(realpath "$patch_file")

# MUTATED COPY
rm -rf "$work/mutant"
mkdir -p "$work/mutant"
cp -r "$source_dir/rtl" "$work/mutant/rtl"
(cd "$work/mutant" && patch -s -p1 < "$patch_file") || { echo "mutant_proof: $patch_file does not apply"; exit 2; }

# FLATTENED COPIES
# Macros and clock-gating cells stay as boxes, and every register is a plain flip-flop.
for side in original mutant; do
  rtl_dir="$source_dir/rtl"
  [ "$side" = mutant ] && rtl_dir="$work/mutant/rtl"
  files="$rtl_dir/mesolite_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/mesolite_pkg.sv$' | tr '\n' ' ')"
  cat > "$work/$side.ys" <<SCRIPT
read_verilog -lib $source_dir/tests/mutants/proof_boxes.v
read_slang --top mesolite_spr --single-unit --ignore-timing --ignore-assertions $files
proc
flatten
opt_clean
memory -nomap
memory_map
opt_clean
dffunmap
opt_clean
write_json $work/$side.json
SCRIPT
  yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null || { echo "mutant_proof: reading the $side RTL failed, see $work/$side.log"; exit 2; }
done

# MITER
# A macro whose chip enable the mutant changes gets a free word in each copy after an idle edge.
python3 "$source_dir/scripts/mutant_miter.py" ${unread:+--unread "$unread"} "$work/original.json" "$work/mutant.json" -o "$work/miter.json" || exit 2
cat > "$work/miter.ys" <<SCRIPT
read_json $work/miter.json
hierarchy -top miter
check -assert
techmap
opt -fast
dffunmap
setundef -undriven -zero
setundef -init -zero
aigmap
opt_clean
write_aiger -zinit -map $work/miter.map $work/miter.aig
SCRIPT
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null || { echo "mutant_proof: the miter failed, see $work/miter.log"; exit 2; }

# PROOF
# Register correspondence with a high conflict limit merges the two copies wherever they agree,
# and property-directed reachability then works on what is left.
log="$work/proof.log"
start=$SECONDS
status=0
timeout "$seconds" yosys-abc -c "read_aiger $work/miter.aig; print_stats; &get; &scorr -C $conflicts; &put; print_stats; pdr -T $((seconds - 600)); write_cex -n $work/difference.cex" \
  > "$log" 2>&1 || status=$?
sed 's/\x1b\[[0-9;]*m//g' "$log" | grep -E "i/o =|Property|asserted|Reached|timeout|Timeout" | grep -v "^ *[0-9]* :"
echo "mutant_proof: $(basename "$patch_file" .patch), $((SECONDS - start)) s in the prover"
if grep -q "Property proved" "$log"; then
  echo "mutant_proof: PASS, the ports agree in every cycle, rsp_data wherever rsp_valid is high"
  exit 0
fi
if grep -q "was asserted in frame" "$log"; then
  echo "mutant_proof: FAIL, the copies differ at a port or a macro pin, see $work/difference.cex"
  exit 1
fi
echo "mutant_proof: no answer (prover exit $status), see $log"
exit 2
