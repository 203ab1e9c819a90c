#!/bin/bash
# Equivalence of a placed partition netlist against its RTL, with scan held off:
# tools/equivalence.sh LEVEL NETLIST OUT THREADS "PIN"
set -euo pipefail
level=$1 netlist=$2 out=$3 threads=$4 pin=${5:-}
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/inputs"
mkdir -p "$out/inputs"

libs=()
for vt in L R SL; do
  libs+=("$platform/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do libs+=("$platform/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz"); done
  libs+=("$platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_64x256 fakeregfile_64x64; do libs+=("$platform/$macro.lib"); done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# a derivative's defines (RTL_DEFINES), such as DDE_LANE_RATE=2
define_flags=()
for define in ${RTL_DEFINES:-}; do define_flags+=(-D "$define"); done

# scan outputs are tied low in the RTL and driven by the chains in the netlist
$pin gatesyn ref --top "$level" "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out \
  --findings "$out/inputs/findings.txt" -o "$out/inputs/reference.v" \
  -y "$root/rtl" "$root/rtl/dde_pkg.sv" "$root/rtl/$level.sv" > "$out/ref.log" 2>&1
python3 tools/remove_ports.py "$netlist" scan_out > "$out/inputs/candidate.v"
cp -r "$(dirname "$netlist")/synth/stages" "$out/inputs/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['inputs/stages']
threads: $threads
budget_wall_s: 900
report_json: report.json
JOB

cd "$out"
$pin eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
