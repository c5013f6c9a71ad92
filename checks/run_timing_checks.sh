#!/usr/bin/env bash
# Clock tree, hold buffer and utilization checks
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
build=${CHECKS_BUILD:-$root/build/checks_timing}
results=$root/build/flow/results/ihp-sg13g2/rhodesite_vce/base
signoff_spef=$root/build/signoff/rhodesite_vce/parasitics
limit=${CHECKS_TIMEOUT:-1800}
mkdir -p "$build/logs"

usage() {
  cat <<EOF
usage: checks/run_timing_checks.sh clock_tree DATABASE SPEF|none slow|typical|fast func|shift
       checks/run_timing_checks.sh hold_buffers DATABASE
       checks/run_timing_checks.sh utilization FLOORPLAN_DATABASE [FINAL_DATABASE]
       checks/run_timing_checks.sh all [RESULTS_FOLDER] [SPEF|SPEF_FOLDER|none]
       checks/run_timing_checks.sh selftest [DATABASE] [FLOORPLAN_DATABASE]
EOF
  exit 2
}

# Run one OpenROAD session
session() {
  local name=$1 log=$2 script=$3
  shift 3
  echo "run_timing_checks: $name, log $log"
  env "$@" timeout "$limit" openroad -no_init -no_splash -threads 4 -exit "$script" >"$log" 2>&1
  local status=$?
  grep -E "^(clock_tree|hold_buffers|utilization|selftest):" "$log"
  if [ $status -eq 124 ]; then
    echo "$name: FAIL time-out after $limit s"
  elif [ $status -ne 0 ] && ! grep -q -E "^[a-z_]+: FAIL" "$log"; then
    tail -5 "$log"
    echo "$name: FAIL openroad stopped with status $status"
  fi
  return $status
}

clock_tree() {
  [ $# -eq 4 ] || usage
  session "clock_tree $4 $3" "$build/logs/clock_tree_$4_$3.log" "$root/checks/clock_tree.tcl" \
    DATABASE="$1" SPEF="$2" CORNER="$3" MODE="$4"
}

hold_buffers() {
  [ $# -eq 1 ] || usage
  rm -f "$build/logs/hold_buffers_list.txt"
  session hold_buffers "$build/logs/hold_buffers.log" "$root/checks/hold_buffers.tcl" DATABASE="$1" \
    LISTING="$build/logs/hold_buffers_list.txt"
}

utilization() {
  [ $# -ge 1 ] && [ $# -le 2 ] || usage
  session utilization "$build/logs/utilization.log" "$root/checks/utilization.tcl" \
    FLOORPLAN_DATABASE="$1" FINAL_DATABASE="${2:-}"
}

# Pick the SPEF of one corner
corner_spef() {
  local spef=$1 corner=$2
  declare -A names=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
  if [ -d "$spef" ]; then
    echo "$spef/${names[$corner]}.spef"
  else
    echo "$spef"
  fi
}

all() {
  local folder=${1:-$results}
  local spef=${2:-}
  if [ -z "$spef" ]; then
    if [ -d "$signoff_spef" ]; then
      spef=$signoff_spef
    else
      spef=$folder/6_final.spef
    fi
  fi
  if [ -f "$spef" ]; then
    echo "run_timing_checks: note: one SPEF for every corner, $spef"
  fi
  local failed=() passed=0
  for mode in func shift; do
    for corner in slow typical fast; do
      if clock_tree "$folder/6_final.odb" "$(corner_spef "$spef" $corner)" $corner $mode; then
        passed=$((passed + 1))
      else
        failed+=("clock_tree $mode $corner")
      fi
    done
  done
  if hold_buffers "$folder/6_final.odb"; then passed=$((passed + 1)); else failed+=(hold_buffers); fi
  if utilization "$folder/2_floorplan.odb" "$folder/6_final.odb"; then
    passed=$((passed + 1))
  else
    failed+=(utilization)
  fi
  if [ ${#failed[@]} -gt 0 ]; then
    local list=$(printf ', %s' "${failed[@]}")
    echo "run_timing_checks: FAIL $passed passed, ${#failed[@]} failed: ${list:2}"
    return 1
  fi
  echo "run_timing_checks: PASS $passed passed"
}

# Read one figure from a log
figure() {
  sed -n -E "$2" "$1" | head -1
}

# Expect a check to fail
expect_failure() {
  local name=$1 status=$2 log=$3 reason=$4
  if [ "$status" -eq 0 ]; then
    echo "selftest: $name passed a bad input"
    return 1
  fi
  if ! grep -q -E "^$name: FAIL .*$reason" "$log"; then
    echo "selftest: $name failed, but not for '$reason'"
    return 1
  fi
  echo "selftest: $name fails on the bad input, as it must"
}

selftest() {
  local database=${1:-$results/6_final.odb}
  local floorplan=${2:-$results/2_floorplan.odb}
  local folder=$build/selftest
  local failed=0
  mkdir -p "$folder"

  # Delay one core_clk leaf
  # Eight delay cells ahead of one leaf buffer of the sequencer add about 3 ns at the slow corner,
  # so that leaf's registers arrive late and the domain's skew and insertion grow by as much.
  cat >"$folder/late_leaf.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set leaf ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[string match u_sequencer.* [$inst getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      set leaf [$driver getInst]
      break
    }
  }
}
if {$leaf eq ""} {
  error "no buffered sequencer clock pin"
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set input [$leaf findITerm A]
set net [$input getNet]
lassign [$leaf getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set delay [odb::dbInst_create $block $master selftest_clock_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set next [odb::dbNet_create $block selftest_clock_net_$index]
  $next setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $next
  set net $next
}
$input disconnect
$input connect $net
puts "selftest: 8 delay cells ahead of [$leaf getName]"
write_db $::env(OUTPUT)
EOF
  echo "selftest: clock tree"
  session selftest "$folder/late_leaf.log" "$folder/late_leaf.tcl" DATABASE="$database" \
    OUTPUT="$folder/late_leaf.odb" || failed=1
  clock_tree "$database" none slow func
  cp "$build/logs/clock_tree_func_slow.log" "$folder/clock_tree_good.log"
  clock_tree "$folder/late_leaf.odb" none slow func
  local status=$?
  cp "$build/logs/clock_tree_func_slow.log" "$folder/clock_tree_bad.log"
  expect_failure clock_tree $status "$folder/clock_tree_bad.log" "core_clk (skew|insertion)" || failed=1
  local pattern='s/^clock_tree: core_clk .* insertion [0-9.]+ to ([0-9.]+) ns.*/\1/p'
  local good=$(figure "$folder/clock_tree_good.log" "$pattern")
  local bad=$(figure "$folder/clock_tree_bad.log" "$pattern")
  if [ -z "$good" ] || [ -z "$bad" ] || ! awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad > good + 1.0) }'; then
    echo "selftest: core_clk latest insertion '$good' ns before and '$bad' ns after, expected over 1 ns more"
    failed=1
  else
    echo "selftest: core_clk latest insertion $good ns before, $bad ns after"
  fi

  # Check the hold buffers of the good database
  echo "selftest: hold buffers"
  if ! hold_buffers "$database"; then
    echo "selftest: hold_buffers fails on the good database"
    failed=1
  fi
  cp "$build/logs/hold_buffers.log" "$folder/hold_buffers_good.log"

  # Add hold buffers in bulk
  # One hold<N> buffer ahead of every flop's D pin is far beyond the budget and reaches the
  # synchronizer first stages, so the crossing class fills too.
  cat >"$folder/bulk_hold.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set added 0
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set net [$data getNet]
  set buffer [odb::dbInst_create $block $master hold[expr {900000 + $added}]]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block selftest_hold_net_$added]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $next
  $data disconnect
  $data connect $next
  incr added
}
puts "selftest: $added hold buffers added"
write_db $::env(OUTPUT)
EOF
  session selftest "$folder/bulk_hold.log" "$folder/bulk_hold.tcl" DATABASE="$database" \
    OUTPUT="$folder/bulk_hold.odb" || failed=1
  hold_buffers "$folder/bulk_hold.odb"
  status=$?
  cp "$build/logs/hold_buffers.log" "$folder/hold_buffers_bad.log"
  expect_failure hold_buffers $status "$folder/hold_buffers_bad.log" "hold buffers take" || failed=1
  local crossings=$(figure "$folder/hold_buffers_bad.log" 's/^hold_buffers: crossings +([0-9]+) .*/\1/p')
  if [ -z "$crossings" ] || [ "$crossings" -eq 0 ]; then
    echo "selftest: no crossing hold buffer found among those added"
    failed=1
  fi

  # Mark known paths with hold buffers
  # Each buffer goes ahead of one D pin and must take the class given with it. The FIFO word takes
  # s_axis_tdata from its port in host_clk, so it is no crossing. The last buffer feeds a converter
  # register from a core register, a crossing that no entry lists, on which the check must fail.
  cat >"$folder/marked_hold.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Find the first register that matches
proc register {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm D] ne "NULL"} {
      return $inst
    }
  }
  error "no register matches $pattern"
}

# Put a buffer ahead of a register's D pin
proc add_buffer {number inst net} {
  global block master
  set data [$inst findITerm D]
  set buffer [odb::dbInst_create $block $master hold$number]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block selftest_marked_net_$number]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $data disconnect
  $data connect $output
  puts "selftest: hold$number ahead of [$inst getName]/D"
}

# Buffer known paths
foreach {number pattern} {
  990001 u_host_if.u_input_fifo.memory*
  990002 u_host_if.input_word*
  990003 u_conv_if.u_mute_sync.stage?0?*
  990004 u_conv_if.mute_sync*
  990005 u_conv_if.offset*
} {
  set inst [register $pattern]
  add_buffer $number $inst [[$inst findITerm D] getNet]
}

# Feed a converter register from a core register
add_buffer 990006 [register u_conv_if.toggle_seen*] [[[register dac_mute*] findITerm Q] getNet]
write_db $::env(OUTPUT)
EOF
  session selftest "$folder/marked_hold.log" "$folder/marked_hold.tcl" DATABASE="$database" \
    OUTPUT="$folder/marked_hold.odb" || failed=1
  hold_buffers "$folder/marked_hold.odb"
  status=$?
  cp "$build/logs/hold_buffers.log" "$folder/hold_buffers_marked.log"
  cp "$build/logs/hold_buffers_list.txt" "$folder/hold_buffers_marked_list.txt"
  expect_failure hold_buffers $status "$folder/hold_buffers_marked.log" "does not list" || failed=1
  local expected buffer class found
  for expected in 990001:other 990002:crossing 990003:crossing 990004:other 990005:crossing 990006:crossing; do
    buffer=hold${expected%:*}
    class=${expected#*:}
    found=$(figure "$folder/hold_buffers_marked_list.txt" "s/^$buffer ([a-z]+).*/\1/p")
    if [ "$found" != "$class" ]; then
      echo "selftest: $buffer classed '$found', expected $class"
      failed=1
    else
      echo "selftest: $buffer classed $class, as it must"
    fi
  done
  local unlisted=$(figure "$folder/hold_buffers_marked.log" 's/^hold_buffers: unlisted crossings at (.*)/\1/p')
  if [[ "$unlisted" != *hold990006* ]] || [[ "$unlisted" =~ hold99000[1-5] ]]; then
    echo "selftest: unlisted crossings '$unlisted', expected hold990006 alone among the marked buffers"
    failed=1
  fi

  # Shrink the core
  # A core 6% narrower and lower holds the same cells and macros in 88% of the area.
  cat >"$folder/small_core.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMin] + round(0.94 * $width)}] [expr {[$core yMin] + round(0.94 * $height)}]]
puts "selftest: core now [[$block getCoreArea] dx] x [[$block getCoreArea] dy]"
write_db $::env(OUTPUT)
EOF
  echo "selftest: utilization"
  session selftest "$folder/small_core.log" "$folder/small_core.tcl" DATABASE="$floorplan" \
    OUTPUT="$folder/small_core.odb" || failed=1
  utilization "$floorplan"
  cp "$build/logs/utilization.log" "$folder/utilization_good.log"
  utilization "$folder/small_core.odb"
  status=$?
  cp "$build/logs/utilization.log" "$folder/utilization_bad.log"
  expect_failure utilization $status "$folder/utilization_bad.log" "at the floorplan" || failed=1
  pattern='s/^utilization: +cells and macros over the core ([0-9.]+)%.*/\1/p'
  good=$(figure "$folder/utilization_good.log" "$pattern")
  bad=$(figure "$folder/utilization_bad.log" "$pattern")
  if [ -z "$good" ] || [ -z "$bad" ] ||
     ! awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad > good / 0.8836 - 0.1 && bad < good / 0.8836 + 0.1) }'; then
    echo "selftest: utilization '$good'% before and '$bad'% after, expected the core's 0.8836 to show"
    failed=1
  fi

  if [ $failed -ne 0 ]; then
    echo "selftest: FAIL a check passed a bad input or could not be run"
    return 1
  fi
  echo "selftest: PASS"
}

[ $# -ge 1 ] || usage
command=$1
shift
case $command in
  clock_tree|hold_buffers|utilization|all|selftest) $command "$@" ;;
  *) usage ;;
esac
