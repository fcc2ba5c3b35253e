#!/bin/bash
set -euo pipefail

netlist=$(realpath "${1:?netlist with stitched scan chains}")
work=${2:?work folder}
stages=$(realpath "$SYNTH_STAGES")
budget=${EQUIV_BUDGET_S:-1800}
threads=${THREADS:-8}
top=$DESIGN
root=$PWD

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"
cd "$work"

# LIBRARIES
libraries=()
for file in $SYNTH_LIBERTY $MACRO_LIBERTY; do
  name=$(basename "$file" .gz)
  case "$file" in
    *.gz) gunzip -c "$file" > "in/lib/$name" ;;
    *) cp "$file" "in/lib/$name" ;;
  esac
  libraries+=("'in/lib/$name'")
done
library_list=$(IFS=,; echo "${libraries[*]}")

# REFERENCE
# The RTL ties scan_out to 0 and the layout drives it from the chains, so the port is compared in
# neither design.
rtl=()
for file in $RTL_FILES; do
  rtl+=("$root/$file")
done
gatesyn ref --top "$top" $(printf -- '--lib %s ' in/lib/*.lib) --remove-port scan_out \
  --findings in/findings.txt --threads "$threads" -o in/ref.v "${rtl[@]}" > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }

# NETLIST COPY
cp -al "$stages" in/stages
python3 - "$netlist" in/netlist.v <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
text, declarations = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if "scan_out" not in names or declarations != 1:
    sys.exit("scan_out is not an output of the netlist")
kept = ",\n    ".join(name for name in names if name != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
open(target, "w").write(text)
EOF

# JOB
# Behind the clock tree a gate's registers hang on copies of the gate, which the job must allow.
# EQUIV_CLONED_GATES=allow does that, and the pass line then names it.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF
if [ -n "${EQUIV_CLONED_GATES:-}" ]; then
  echo "cloned_gates: $EQUIV_CLONED_GATES" >> job.yaml
fi
if [ -n "${EQUIV_RESET:-}" ]; then
  echo "reset: {$EQUIV_RESET}" >> job.yaml
  echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}" >> job.yaml
fi

# PROOF
# Only exit 0 is a proof. A real difference can also end as 2 (no answer).
start=$SECONDS
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence: exit $status after $((SECONDS - start)) s"
exit $status
