#!/usr/bin/env bash
# Proves a netlist of the layout equal to the RTL, scan held off.
# usage: tools/equiv.sh TOP NETLIST WORK_DIR STAGES_DIR LIBS -- RTL_FILES
# STAGES_DIR holds synthesis's inner stages of the same RTL, which the
# checker takes as hints: with them the tile's proof takes seconds, without
# them it took up to 14 minutes.
set -euo pipefail

top=$1
netlist=$2
work=$(realpath -m "$3")
stages=$4
shift 4
test -f "$stages/hints.lec" || { echo "no synthesis stages in $stages"; exit 1; }
libs=()
while [ "$1" != "--" ]; do
  libs+=("$1")
  shift
done
shift
rtl=("$@")

# The checker refuses inputs in its own folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
lib_list=""
for lib in "${libs[@]}"; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gunzip -c "$lib" > "$work/in/$name" ;;
    *) cp "$lib" "$work/in/$name" ;;
  esac
  lib_list="$lib_list'in/$name', "
done

# Scan outputs come off both sides; the RTL ties them low
sed -e "s/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/" \
    -e "/^module $top (/,/);/s/^\( *\)scan_out,/\1/" \
    -e "/^module $top (/,/);/s/,\n *scan_out)/)/" \
    "$netlist" > "$work/in/net.v"
python3 - "$work/in/net.v" "$top" <<'PYTHON'
import re
import sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(rf"module {top} \((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
open(path, "w").write(text)
PYTHON

gatesyn ref --top "$top" $(for lib in "$work"/in/*.lib; do echo --lib "$lib"; done) \
  --remove-port scan_out -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

cat > "$work/job.yaml" <<JOB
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
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
budget_wall_s: 900
threads: 8
report_json: 'report.json'
JOB

cp -r "$stages" "$work/in/stages"
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "EQUIVALENCE FAIL ($top, exit $status)"
  exit 1
fi
echo "EQUIVALENCE PASS ($top)"
