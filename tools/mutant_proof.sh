#!/bin/bash
set -euo pipefail

# Exit 0 means proved, 1 a difference found, 2 no answer or a failed step.
# Options after the third argument go to scripts/mutant_miter.py (--unread, --differ).
patch_file=${1:?mutant patch under tests/mutants}
work=${2:-build/checks/mutant_proof}
source_dir=${3:-.}
if [ $# -ge 3 ]; then shift 3; else set --; fi
seconds=${MUTANT_PROOF_SECONDS:-1800}
method=${MUTANT_PROOF_STEP:-whole}
frames=${MUTANT_PROOF_FRAMES:-40}
mkdir -p "$work"
work=$(realpath "$work")
source_dir=$(realpath "$source_dir")
patch_file=$(realpath "$patch_file")
lemma_file=${patch_file%.patch}_lemmas.sv
[ -f "$lemma_file" ] || lemma_file=
[ "${MUTANT_PROOF_LEMMAS:-yes}" = no ] && lemma_file=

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
  files="$rtl_dir/mesolite_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/mesolite_pkg.sv$' | tr '\n' ' ') $lemma_file"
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

# MITERS
# The shared miter keeps one register for both copies wherever the names agree, except for
# the registers named by --differ, and checks the next states of every shared register.
# The plain miter keeps two whole copies and serves only to confirm a difference.
for kind in shared plain; do
  share=
  [ "$kind" = shared ] && share=--share
  [ "$kind" = shared ] && [ "$method" = groups ] && share="--share --terms"
  python3 "$source_dir/scripts/mutant_miter.py" $share "$@" "$work/original.json" "$work/mutant.json" \
    -o "$work/$kind.json" > "$work/$kind.txt" || { cat "$work/$kind.txt"; exit 2; }
  cat > "$work/$kind.ys" <<SCRIPT
read_json $work/$kind.json
hierarchy -top miter
check -assert
techmap
opt -fast
dffunmap
setundef -undriven -zero
setundef -init -zero
aigmap
opt_clean
write_aiger -zinit -map $work/$kind.map $work/$kind.aig
SCRIPT
  yosys -q -l "$work/$kind.log" "$work/$kind.ys" > /dev/null 2>&1 || { echo "mutant_proof: the $kind miter failed, see $work/$kind.log"; exit 2; }
done
grep -v "^miter: lemma" "$work/shared.txt"

# PROOF
# Induction over one cycle on the shared miter: every output is low in the reset state, and low
# in the next cycle of any state where all are low. Each lemma is one of those outputs. With
# MUTANT_PROOF_STEP=groups the step runs as one check for each group of outputs, each asking for
# a state with every output low whose next cycle raises one of the group, because the step as a
# whole did not finish on the chip-enable miter.
log="$work/proof.log"
step="$work/step"
jobs=${MUTANT_PROOF_JOBS:-4}
start=$SECONDS
status=0
timeout "$seconds" yosys-abc -c "read_aiger $work/shared.aig; print_stats; orpos; bmc3 -F 1" > "$log" 2>&1 || status=$?
if grep -q "No output asserted in 1 frames" "$log" && [ "$method" = whole ]; then
  timeout "$seconds" yosys-abc -c "read_aiger $work/shared.aig; orpos; ind -F 2 -v" >> "$log" 2>&1 || status=$?
fi
sed 's/\x1b\[[0-9;]*m//g' "$log" | grep -E "i/o =|asserted|No output|Networks are|Completed" | grep -v "^ *[0-9]* :"
if grep -q "No output asserted in 1 frames" "$log" && grep -q "Networks are equivalent" "$log"; then
  echo "mutant_proof: $(basename "$patch_file" .patch), $((SECONDS - start)) s in the prover"
  echo "mutant_proof: PASS, the ports agree in every cycle, rsp_data wherever rsp_valid is high"
  exit 0
fi

if grep -q "No output asserted in 1 frames" "$log" && [ "$method" = groups ]; then
  rm -rf "$step"
  python3 "$source_dir/scripts/induction_step.py" "$work/shared.aig" "$step" --names "$work/shared.map" \
    --shared "$work/shared.json.shared" || { echo "mutant_proof: the induction step could not be written"; exit 2; }
  cut -d' ' -f1 "$step/groups.txt" | xargs -P "$jobs" -I{} \
    sh -c "timeout --foreground $seconds yosys-abc -c 'read_aiger $step/{}; strash; iprove' > $step/{}.log 2>&1 || true"
  held=0
  failed=0
  while read -r check outputs inputs gates first last; do
    answer=$(sed 's/\x1b\[[0-9;]*m//g' "$step/$check.log" | grep -m1 -oE "^(UNSATISFIABLE|SATISFIABLE)" || true)
    case "$answer" in
      UNSATISFIABLE) held=$((held + 1)) ;;
      SATISFIABLE)
        failed=$((failed + 1))
        [ "$failed" -le 10 ] && echo "mutant_proof: the step fails for $outputs outputs from $first to $last" ;;
      *) echo "mutant_proof: no answer for $outputs outputs from $first to $last, see $step/$check.log" ;;
    esac
  done < "$step/groups.txt"
  groups=$(wc -l < "$step/groups.txt")
  echo "mutant_proof: the step holds for $held of $groups groups and fails for $failed"
  if [ "$groups" -gt 0 ] && [ "$held" -eq "$groups" ]; then
    echo "mutant_proof: $(basename "$patch_file" .patch), $((SECONDS - start)) s in the prover on $jobs processes"
    echo "mutant_proof: PASS, the ports agree in every cycle, rsp_data wherever rsp_valid is high"
    exit 0
  fi
fi

# DIFFERENCE SEARCH
# Only the plain miter's port output counts as a difference.
left=$((seconds - (SECONDS - start)))
[ "$left" -lt 60 ] && left=60
status=0
timeout "$((left + 60))" yosys-abc -c "read_aiger $work/plain.aig; &get; &cone -O 0; &put; print_stats; bmc3 -F $frames -T $left; write_cex -n $work/difference.cex" \
  > "$work/search.log" 2>&1 || status=$?
sed 's/\x1b\[[0-9;]*m//g' "$work/search.log" | grep -E "i/o =|asserted|No output|Reached|timeout" | grep -v "^ *[0-9]* :"
echo "mutant_proof: $(basename "$patch_file" .patch), $((SECONDS - start)) s in the prover"
if grep -q "was asserted in frame" "$work/search.log"; then
  echo "mutant_proof: FAIL, the copies differ at a port or a macro pin, see $work/difference.cex"
  exit 1
fi
echo "mutant_proof: no answer (prover exit $status), the induction did not close and no difference was found in $frames cycles, see $log and $work/search.log"
exit 2
