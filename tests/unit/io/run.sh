#!/bin/bash
# Converter interface and frame I/O unit bench
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/io/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Generate the cases from the reference model
python3 tests/unit/io/make_cases.py "$out/cases" "${SEED:-1}"

# Build the bench with the kit's functional SRAM models
echo "run.sh: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$out/io_tb.vvp" \
  tests/unit/io/io_tb.sv \
  rtl/conv_if.v rtl/frame_io.v rtl/window_multiplier.v rtl/booth_recoder.v rtl/frame_io_scale.v \
  rtl/bit_sync.v rtl/sram_2p_512x32.v rtl/sram_1p.v \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Run it and end on the count line
echo "run.sh: running"
vvp -n "$out/io_tb.vvp" +cases="$out/cases" | grep -v '\$finish called' | tee "$out/io_tb.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/io_tb.log"
