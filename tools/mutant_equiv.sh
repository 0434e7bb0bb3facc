#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 5 ] || [ "$4" != "--" ]; then
  echo "usage: SYNTH_LIBS=.. SYNTH_LEFS=.. SYNTH_DONT_USE=.. SYNTH_SDC=.. $0 TOP PATCH WORK_DIR -- RTL_FILES" >&2
  exit 5
fi
tools=$(dirname "$(realpath "$0")")
top=$1
patch_file=$(realpath "$2")
work=$(realpath -m "$3")
shift 4
rtl=()
for file in "$@"; do
  case " ${rtl[*]-} " in
    *" $file "*) ;;
    *) rtl+=("$file") ;;
  esac
done
threads=4
budget=${EQ_BUDGET_S:-2400}

# SOURCES
# The checker refuses inputs in its own folder and paths through links, so
# every run gets real copies one folder below it.
rm -rf "$work"
mkdir -p "$work/libs" "$work/logs"
for version in original mutant; do
  for file in "${rtl[@]}"; do
    mkdir -p "$work/$version/$(dirname "$file")"
    cp "$file" "$work/$version/$file"
  done
done
patch --batch --forward -s -p1 -d "$work/mutant" < "$patch_file"
diff -r "$work/original" "$work/mutant" > "$work/mutant.diff" || true
test -s "$work/mutant.diff" || { echo "the patch changes nothing"; exit 5; }

libs=()
for lib in $SYNTH_LIBS; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gunzip -c "$lib" > "$work/libs/$name" ;;
    *) cp "$lib" "$work/libs/$name" ;;
  esac
  libs+=("$work/libs/$name")
done

# SYNTHESIS AND REFERENCES
# Both versions are built flat by the flow's own script, from their copies
lefs=$(realpath $SYNTH_LEFS | tr '\n' ' ')
sdc=$(realpath $SYNTH_SDC | tr '\n' ' ')
build_version() {
  local version=$1
  mkdir -p "$work/$version/reports"
  cd "$work/$version"
  SECONDS=0
  env SYNTH_THREADS=$threads SYNTH_EFFORT=high SYNTH_TOP="$top" SYNTH_RTL="${rtl[*]}" \
    SYNTH_LIBS="${libs[*]}" SYNTH_LEFS="$lefs" SYNTH_SDC="$sdc" \
    SYNTH_REPORTS=reports SYNTH_NETLIST=net.v SYNTH_STAGES=stages \
    gatesyn "$tools/synth.tcl" > "$work/logs/synth_$version.log" 2>&1
  gatesyn ref --top "$top" $(for lib in "${libs[@]}"; do echo --lib "$lib"; done) \
    --findings ref_findings.txt -o ref.v "${rtl[@]}" > "$work/logs/ref_$version.log" 2>&1
  echo "synthesis $version: $SECONDS s" >> "$work/logs/times.txt"
}
build_version original &
original_build=$!
build_version mutant &
mutant_build=$!
status=0
wait $original_build || status=$?
wait $mutant_build || status=$?
if [ "$status" -ne 0 ]; then
  echo "synthesis or reference failed, see $work/logs"
  exit 5
fi

# PROOFS
# Registers are free, and every run starts with the specification's 16
# cycles of reset. Mode replace proves that each run of the netlist is a
# run of the golden RTL, whose unreset registers may power up as they
# please. Mode reset can't be used because unreset issue fields reach the
# ports, so it fails even the original netlist against its own RTL.
run_proof() {
  local name=$1 golden=$2 netlist=$3
  local dir="$work/$name"
  mkdir -p "$dir/in"
  cp -l "$work"/libs/*.lib "$dir/in/"
  cp "$work/$golden/ref.v" "$work/$golden/ref.v.boxes" "$dir/in/"
  cp "$work/$netlist/net.v" "$dir/in/net.v"
  cp -r "$work/$netlist/stages" "$dir/in/stages"
  local lib_list
  lib_list=$(for lib in "${libs[@]}"; do echo -n "'in/$(basename "$lib")', "; done)
  cat > "$dir/job.yaml" <<JOB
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
reset: {rst_n: 0}
reset_cycles: 16
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
trace_vcd: 'trace.vcd'
JOB
  local status
  SECONDS=0
  (cd "$dir" && eqcheck --config job.yaml > eqcheck.log 2>&1) && status=0 || status=$?
  echo "$status" > "$dir/status"
  echo "$name: exit $status, $SECONDS s" >> "$work/logs/times.txt"
}

# Each netlist against its own RTL, then each version's netlist against
# the other's RTL. The second pair runs two checks at a time.
proofs=(original_netlist:original:original mutant_netlist:mutant:mutant
        mutant_in_original:original:mutant original_in_mutant:mutant:original)
for pair in "0 1" "2 3"; do
  running=()
  for index in $pair; do
    IFS=: read -r name golden netlist <<< "${proofs[$index]}"
    run_proof "$name" "$golden" "$netlist" &
    running+=($!)
  done
  wait "${running[@]}"
done

# VERDICT
# Only exit 0 is a proof, and a time-out leaves the question open. A
# difference counts only once both netlists are proved against their RTL.
verdict=0
for proof in "${proofs[@]}"; do
  name=${proof%%:*}
  status=$(cat "$work/$name/status")
  grep -h -E "Found difference|Verdict" "$work/$name/eqcheck.log" | sed "s/^.*\] \[eqcheck\] /$name: /" | cut -c1-300 || true
  case "$name:$status" in
    *:0) ;;
    *_netlist:*) verdict=3 ;;
    *:1) [ "$verdict" -eq 3 ] || verdict=1 ;;
    *) [ "$verdict" -ne 0 ] || verdict=2 ;;
  esac
done
cat "$work/logs/times.txt"
case $verdict in
  0) echo "MUTANT EQUIVALENT ($top, $(basename "$patch_file"))" ;;
  1) echo "MUTANT DIFFERS ($top, $(basename "$patch_file"))" ;;
  3) echo "MUTANT UNDECIDED ($top, $(basename "$patch_file")): a netlist is not proved against its RTL"
     verdict=2 ;;
  *) echo "MUTANT UNDECIDED ($top, $(basename "$patch_file"))" ;;
esac
exit $verdict
