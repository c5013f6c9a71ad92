#!/bin/bash
# Synthesize one unit to the slow library and report its cells and worst paths
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: flow/unit_timing.sh TOP FILE... (PERIOD_NS, CLOCKS and OUT may be set)" >&2
  exit 2
fi
top=$1
shift
period=${PERIOD_NS:-8.695}
clocks=${CLOCKS:-clk}
out=${OUT:-build/unit/$top}
mkdir -p "$out"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=""
for m in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  macros="$macros $sram/${m}_slow_1p08V_125C.lib"
done
files="$*"

# synthesize and map
echo "unit_timing: synthesizing $top"
cat > "$out/synth.ys" <<YS
read_liberty -lib $lib
$(for m in $macros; do echo "read_liberty -lib $m"; done)
read_slang --top $top $files
hierarchy -check -top $top
chformal -remove
synth -top $top -flatten ${SYNTH_OPTS:-}
dfflibmap -liberty $lib
abc -liberty $lib -D $(awk "BEGIN{print $period*1000}")
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $lib
write_verilog -noattr $out/netlist.v
YS
TMPDIR=/tmp yosys -q -l "$out/synth.log" "$out/synth.ys" >/dev/null
grep -E "Number of cells|Chip area" "$out/synth.log" | tail -2

# time with ideal clocks
echo "unit_timing: timing at $period ns"
cat > "$out/sta.tcl" <<TCL
read_liberty $lib
$(for m in $macros; do echo "read_liberty $m"; done)
read_verilog $out/netlist.v
link_design $top
foreach c {$clocks} { create_clock -name \$c -period $period [get_ports \$c] }
set_clock_uncertainty 0.261 [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set inputs [list]
foreach p [get_ports * -filter "direction == input"] {
  if {[lsearch {$clocks} [get_name \$p]] < 0} { lappend inputs \$p }
}
set_input_delay 0 -clock [lindex {$clocks} 0] \$inputs
set_output_delay 0 -clock [lindex {$clocks} 0] [all_outputs]
set_load 0.02 [all_outputs]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 3
report_wns
TCL
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || true
grep -E "^wns|slack" "$out/sta.log" | head -8
echo "unit_timing: reports in $out"
