#!/bin/sh
# Equivalence of a layout netlist against the RTL
set -eu

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$STAGES")
root=$(pwd)
rm -rf "$3"
mkdir -p "$3/in"
# eqcheck refuses paths through symbolic links and inputs in its own folder
work=$(realpath "$3")
cd "$work"

lib_args=""
lib_list=""
for lib in $LIBS $MACRO_LIBS; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list'$lib', "
done
rtl=""
for file in $RTL_FILES; do
  rtl="$rtl $root/$file"
done

echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" $lib_args --remove-port scan_out \
  --findings in/findings.txt --threads "$THREADS" -o in/ref.v $rtl
# Names in use are listed too; show only the findings that bear on the proof
if grep -v -E '^(wire|memory|module|file|box) ' in/findings.txt > in/notable.txt; then
  echo "equiv: reference findings:"
  cat in/notable.txt
fi

echo "equiv: taking scan_out off the netlist copy"
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if count != 1:
    sys.exit("no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + rest)
PY
cp -r "$stages" in/st

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
${EQUIV_RULES:-}
constants: {scan_en: 0}
hints: ['in/st']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

echo "equiv: proving $netlist against the RTL"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -eq 0 ]; then
  echo "equiv: PASS"
else
  echo "equiv: FAIL (exit $status; only 0 passes)"
fi
exit $status
