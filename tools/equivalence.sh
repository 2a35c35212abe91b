#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, scan outputs left out
# usage: tools/equivalence.sh NETLIST STAGES OUT_DIR [RTL_FILE_LIST]
set -euo pipefail
netlist=$1
stages=$2
out=$3
rtl_files=${4:-rtl/files.f}
top=nzara_dil
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
slow_cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
slow_ram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses inputs behind a symbolic link or in its working folder
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

gatesyn ref --top $top --lib $slow_cells --lib $slow_ram --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/reference.v" $(cat "$rtl_files") > "$out/reference.log" 2>&1
python3 scripts/drop_output_port.py "$netlist" --top $top --port scan_out -o "$out/in/netlist.v"
cp -r "$(realpath "$stages")" "$out/in/stages"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$slow_cells', '$slow_ram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict" run.log | tail -1
exit $status
