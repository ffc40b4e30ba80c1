#!/usr/bin/env bash
# Usage: equiv.sh TOP WORK_DIR NETLIST STAGES KIT_DIR THREADS SOURCES...
set -euo pipefail

top=$1
work=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
kit=$(realpath "$5")
threads=$6
shift 6
sources=$(for file in "$@"; do realpath "$file"; done)

libraries=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries+=("$kit/lib/NLDM/asap7sc7p5t_$group")
  done
done
libraries+=("$kit/lib/NLDM/fakeram7_256x32.lib")

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder, inputs one below.
mkdir -p "$work"
cd "$(realpath "$work")"
rm -rf in
mkdir -p in
cp "$netlist" in/net.v
cp -r "$stages" in/stages

lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done
# shellcheck disable=SC2086
${SYNTH:-gatesyn} ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --findings in/findings.txt -o in/ref.v $sources

quoted=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
JOB
${EQUIV:-eqcheck} --config job.yaml
