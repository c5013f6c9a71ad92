#!/usr/bin/env bash
# Prove the folded store wrapper equal to each old wrapper
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
gate=$root/rtl/sram_1p.v
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Prove one size
prove() {
  local size=$1 file=$2
  local log=$work/equiv_$size.log
  if EQUIV_DEPTH=${size%x*} EQUIV_WIDTH=${size#*x} EQUIV_GOLD=$here/sram_1p_$size.v EQUIV_GATE=$file \
       yosys -q -l "$log" -c "$here/sram_1p.tcl" >/dev/null 2>&1 &&
     grep -q "Equivalence successfully proven" "$log"; then
    echo "equiv: sram_1p_$size $(grep -o 'Found [0-9]* \$equiv cells.*' "$log" | tail -1)"
    echo "equiv: sram_1p_$size PASS"
    return 0
  fi
  grep -E "ERROR|Unproven|unproven" "$log" | head -5 | sed 's/^/equiv:   /'
  echo "equiv: sram_1p_$size FAIL"
  return 1
}

# Spoil two copies, so every size must fail on each
# The first reads on a write, the second clears the request registers at once in reset again.
if [ "${1:-}" = "--selftest" ]; then
  sed 's/\(ren_q *<= *\)en \& ~we;/\1en;/' "$gate" > "$work/read_on_write.v"
  sed '0,/always @(posedge clk) begin/s//always @(posedge clk or negedge rst_n) begin/' "$gate" > "$work/async_request.v"
  caught=0
  for spoiled in read_on_write async_request; do
    if cmp -s "$gate" "$work/$spoiled.v"; then
      echo "equiv selftest: could not make the $spoiled copy"
      echo "FAIL"
      exit 1
    fi
    echo "equiv selftest: $spoiled copy"
    for size in 512x64 256x64 256x48; do
      prove "$size" "$work/$spoiled.v" || caught=$((caught + 1))
    done
  done
  echo "equiv selftest: $caught of 6 spoiled sizes fail"
  [ "$caught" -eq 6 ] && { echo "PASS"; exit 0; }
  echo "FAIL"
  exit 1
fi

failed=0
for size in 512x64 256x64 256x48; do
  prove "$size" "$gate" || failed=$((failed + 1))
done
echo "equiv: $((3 - failed)) of 3 sizes proven"
[ "$failed" -eq 0 ] && { echo "PASS"; exit 0; }
echo "FAIL"
exit 1
