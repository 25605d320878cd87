#!/bin/bash
# tools/equiv.sh TOP BUILD_DIR NETLIST SOURCES..
# Proves a layout netlist of a level equal to its RTL in functional mode (scan_en low), with the
# scan outputs taken off both sides. eqcheck refuses symbolic links and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
set -euo pipefail
top=$1 build_dir=$2 netlist=$3
shift 3
work=$(realpath -m "$build_dir")/equiv
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
  done
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# The scan outputs become plain wires of the netlist copy.
perl -0777 -pe 's{^(module\s+\S+\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3);
    $ports =~ s/\s*\bscan_out\b\s*,?//; $ports =~ s/,\s*$//; "$head$ports$tail"}mse;
    s/^(\s*)output(\s*\[\d+:0\]\s*scan_out;)/$1wire$2/m' "$netlist" > "$work/in/net.v"
cp -r "$(dirname "$netlist")/stages" "$work/in/stages"

# An x that the reference names (a read past the end of a word, say) may take any value in the
# netlist; the findings list each one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/reference finding: /'
fi

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
reset: {$EQUIV_RESET}
reset_cycles: 3
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
echo "equivalence of $netlist: exit $status"
exit $status
