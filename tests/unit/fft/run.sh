#!/bin/bash
# FFT engine unit bench
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/unit/fft
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
units="rtl/fft_butterfly.v rtl/booth_recoder.v rtl/fft_partial_products.v rtl/fft_compressor.v rtl/fft_adder.v rtl/fft_saturate.v
       rtl/work_store.v rtl/sram_1p.v rtl/sine_table.v rtl/sine_port.v rtl/sine_rom.v
       $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
passed=0
failed=0

build() {
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module fft_tb -Mdir "$1" tests/unit/fft/fft_tb.sv "$2" $units > "$1.log" 2>&1
}

# Generate the cases and schedule
echo "run.sh: generating vectors"
if ! python3 tests/unit/fft/make_cases.py --out "$out"; then
  echo "0 passed, 1 failed"
  exit 1
fi
cases=$(cat "$out/count.txt")

# Build and run the bench
echo "run.sh: building with Verilator"
if ! build "$out/engine" rtl/fft_engine.v; then
  tail -20 "$out/engine.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "run.sh: running $cases cases"
"$out/engine/Vfft_tb" +vectors="$out" +cases="$cases" 2>&1 | tee "$out/fft_tb.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/fft_tb.log" | tail -1)
if [ -z "$summary" ]; then
  echo "run.sh: FAIL  the bench stopped before its summary"
  failed=$((failed + 1))
else
  passed=$((passed + $(echo "$summary" | awk '{print $1}')))
  failed=$((failed + $(echo "$summary" | awk '{print $3}')))
fi

# Check the write-back assertion stays quiet
errors=$(grep -c "Assertion failed\|%Error" "$out/fft_tb.log")
if [ "$errors" -eq 0 ]; then
  echo "run.sh: pass  no assertion failed"
  passed=$((passed + 1))
else
  echo "run.sh: FAIL  $errors assertion failures"
  failed=$((failed + 1))
fi

# Delay the write-back by one slot in a copy, so the assertion must fire
echo "run.sh: building the engine with its write-back one slot later"
late="$out/fft_engine_late.v"
sed -e 's/^\( *\)next_valid <= issuing;/\1next_valid <= early_valid;\n\1early_valid <= issuing;/' \
    -e 's/^\( *\)next_last <= \(.*\);/\1next_last <= early_last;\n\1early_last <= \2;/' \
    -e 's/^\( *\)next_top <= top;/\1next_top <= early_top;\n\1early_top <= top;/' \
    -e 's/^\( *\)next_bottom <= bottom;/\1next_bottom <= early_bottom;\n\1early_bottom <= bottom;/' \
    -e 's/^  reg        next_valid;/&\n  reg        early_valid;\n  reg        early_last;/' \
    -e 's/^  reg \[8:0\]  next_top;/&\n  reg [8:0]  early_top;\n  reg [8:0]  early_bottom;/' \
    rtl/fft_engine.v > "$late"
if [ "$(grep -c early_ "$late")" -ne 14 ]; then
  echo "run.sh: FAIL  the late write-back copy was not made"
  failed=$((failed + 1))
elif ! build "$out/late" "$late"; then
  tail -20 "$out/late.log"
  echo "run.sh: FAIL  the late write-back copy does not build"
  failed=$((failed + 1))
else
  "$out/late/Vfft_tb" +vectors="$out" +cases=1 > "$out/fft_late.log" 2>&1
  if grep -q "cycles after its butterfly's first read" "$out/fft_late.log"; then
    echo "run.sh: pass  the assertion caught the late write-back"
    grep -m 1 "cycles after its butterfly's first read" "$out/fft_late.log"
    passed=$((passed + 1))
  else
    echo "run.sh: FAIL  the assertion missed the late write-back"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
