#!/bin/bash
# Rhodesite-VCE ECO stage

# Read the whole script before running it, so that an edit during a run reaches no later step
{
set -u
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
elif [ $# -gt 0 ]; then
  echo "eco: unknown argument $1"
  exit 1
fi
input=${ECO_INPUT:?}
results=${ECO_RESULTS:?}
logs=${ECO_LOGS:?}
constraints=$(realpath "${ECO_CONSTRAINTS:-flow/constraints}")
threads=${ECO_THREADS:-4}
timeout=${ECO_TIMEOUT:-3600}
config=${SIGNOFF_CONFIG:-signoff/rhodesite_vce.toml}
modes="func shift"
corners="slow typ fast"

fail() {
  echo "eco: $*"
  echo "eco: FAIL"
  exit 1
}

# Check the inputs
test -f "$input" || fail "no layout $input"
test -f "$config" || fail "no sign-off configuration $config"
for mode in $modes; do
  test -f "$constraints/$mode.sdc" || fail "no constraints $constraints/$mode.sdc"
done
mkdir -p "$results/eco" "$logs" || fail "cannot create $results/eco or $logs"
input=$(realpath "$input")
results=$(realpath "$results")
logs=$(realpath "$logs")
work=$results/eco
started=$(date +%s)

# Copy the scripts
# A run takes an hour, and an edit made meanwhile must reach no later session.
scripts=$work/scripts
mkdir -p "$scripts"
cp "$(dirname "$0")"/eco.tcl "$(dirname "$0")"/eco_load.tcl "$(dirname "$0")"/eco_timing.tcl \
  "$(dirname "$0")"/eco_route.tcl "$(dirname "$0")"/route_setup.tcl "$(dirname "$0")"/macro_diodes.tcl "$scripts"/ || fail "cannot copy the scripts"
if [ $selftest -eq 1 ]; then
  cp "$(dirname "$0")"/eco_spoil.tcl "$scripts"/ || fail "cannot copy the scripts"
fi

# Run one timed session
session() {
  local log=$1 script=$2
  shift 2
  local begin=$(date +%s)
  env ECO_WORK="$work" ECO_CONSTRAINTS="$constraints" "$@" \
    timeout "$timeout" openroad -no_init -no_splash -exit -threads "${SESSION_THREADS:-$threads}" \
    "$scripts/$script" > "$logs/$log.log" 2>&1
  local status=$?
  echo "eco: $log took $(( $(date +%s) - begin )) s, exit $status"
  if [ $status -eq 124 ]; then
    echo "eco: $log stopped after $timeout s"
  fi
  return $status
}

# Extract the parasitics as sign-off does, from its own export of the layout
# extract_parasitics drops the router's patches from the database that it reads, and a later
# detailed_route then stops with DRT-1010, so no ECO session extracts.
extract() {
  local layout=$1 out=$2
  local begin=$(date +%s)
  signoff run "$config" --only parasitics -j "$threads" --out "$out" \
    -D flow="$(dirname "$layout")" -D layout="$(basename "$layout" .odb)" > "$out.log" 2>&1
  echo "eco: extraction of $(basename "$layout") took $(( $(date +%s) - begin )) s"
  for spef in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    test -s "$out/parasitics/$spef.spef" || return 1
  done
  if ! grep -q "^PASS  parasitics" "$out.log"; then
    grep -A3 "parasitics" "$out.log" | head -n 4
    return 1
  fi
}

# Time every mode and corner
time_all() {
  local step=$1 layout=$2 parasitics=$3
  local pids=() names=() status=0
  for mode in $modes; do
    for corner in $corners; do
      SESSION_THREADS=1 session "7_${step}_${mode}_${corner}" eco_timing.tcl ECO_STEP=$step ECO_MODE=$mode \
        ECO_CORNER=$corner ECO_INPUT="$layout" ECO_PARASITICS="$parasitics" &
      pids+=($!)
      names+=("$step $mode $corner")
      if [ ${#pids[@]} -ge "$threads" ]; then
        wait "${pids[0]}" || { echo "eco: timing ${names[0]} failed"; status=1; }
        pids=("${pids[@]:1}")
        names=("${names[@]:1}")
      fi
    done
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || { echo "eco: timing ${names[$index]} failed"; status=1; }
  done
  return $status
}

# Count the misses of a timed step and list them
# A step's misses are its failing register and macro endpoints in both modes at every corner, and
# its slew, capacitance, fanout and clock pin slew violators. Each miss stands in a list of its
# session, and a count without its lists counts as a miss too.
misses_of() {
  local step=$1 list=0
  local count=$(awk -F'\t' -v step=$step '$1 == step { fails += $6 + $10 } END { print fails + 0 }' \
    "$work/slacks.txt" 2>/dev/null)
  local violators=$(awk -F'\t' -v step=$step '$1 == step { count += $4 } END { print count + 0 }' \
    "$work/electrical.txt" 2>/dev/null)
  for mode in $modes; do
    for corner in $corners; do
      if [ -f "$work/${step}_${mode}_${corner}_misses.txt" ]; then
        list=$((list + $(wc -l < "$work/${step}_${mode}_${corner}_misses.txt")))
      else
        list=$((list + 1))
      fi
    done
  done
  echo "eco: $count endpoints miss and $violators pins break a slew, capacitance, fanout or clock slew limit after $step" >&2
  test $list -eq $((count + violators)) ||
    echo "eco: the lists of $step hold $list misses against $((count + violators)) counted" >&2
  echo $(( list > count + violators ? list : count + violators ))
}
check_sessions() {
  local step=$1
  local sessions=$(awk -F'\t' -v step=$step '$1 == step' "$work/electrical.txt" 2>/dev/null | wc -l)
  test "$sessions" -eq $(( $(echo $modes | wc -w) * $(echo $corners | wc -w) )) ||
    fail "$step has electrical counts from $sessions sessions"
}

# Judge the last round
# No later round repairs a miss of the last one, and sign-off would judge the layout with it, so
# each miss is printed and the stage fails.
last_round_check() {
  local step=$1 misses=$2
  if [ "$misses" -eq 0 ]; then
    echo "eco: no misses after $step"
    return 0
  fi
  for mode in $modes; do
    for corner in $corners; do
      if [ -f "$work/${step}_${mode}_${corner}_misses.txt" ]; then
        sed "s/^/eco: miss /" "$work/${step}_${mode}_${corner}_misses.txt"
      else
        echo "eco: miss $mode $corner, no list of misses"
      fi
    done
  done
  echo "eco: $misses misses remain after $step"
  return 1
}

# Check the round check on a spoiled copy
# The copy of the input gets extra loads on one clock net, past its fanout limit, and the check
# must pass on the input and fail on the copy.
if [ $selftest -eq 1 ]; then
  rm -f "$work/slacks.txt" "$work/electrical.txt" "$work"/*_misses.txt
  cp "$input" "$work/layout.odb" || fail "cannot copy $input"
  echo "eco: selftest on a copy of $input"
  extract "$work/layout.odb" "$work/layout" || fail "no parasitics of $input"
  session 7_selftest_spoil eco_spoil.tcl ECO_INPUT="$work/layout.odb" ECO_OUTPUT="$work/spoiled.odb" ||
    fail "cannot spoil the copy"
  grep "^eco:" "$logs/7_selftest_spoil.log"
  buffer=$(sed -n 's/^eco: spoiled \([^ ]*\) .*/\1/p' "$logs/7_selftest_spoil.log")
  test -n "$buffer" || fail "the spoil names no buffer"
  time_all clean "$work/layout.odb" "$work/layout/parasitics" || fail "timing of the copy failed"
  time_all spoiled "$work/spoiled.odb" "$work/layout/parasitics" || fail "timing of the spoiled copy failed"
  check_sessions clean
  check_sessions spoiled
  last_round_check clean $(misses_of clean) || fail "selftest: the check fails on the input"
  if last_round_check spoiled $(misses_of spoiled); then
    fail "selftest: the check passes on the spoiled copy"
  fi
  awk -v pin="$buffer/X" '$1 == "fanout" && $4 == pin' "$work"/spoiled_*_misses.txt | grep -q . ||
    fail "selftest: no fanout miss on $buffer"
  echo "eco: selftest PASS, the check passed on the input and failed on the spoiled copy"
  echo "eco: took $(( $(date +%s) - started )) s"
  exit 0
fi

# Time the layout before the change
# ECO_RESUME=roundN starts at round N of a stage that stopped there, from the layout, parasitics
# and slack table of the round before.
resume=${ECO_RESUME:-}
first=1
if [[ "$resume" =~ ^round([2-9])$ ]]; then
  first=${BASH_REMATCH[1]}
  previous=round$((first - 1))
  test -f "$results/eco_$previous.odb" && test -d "$work/$previous/parasitics" &&
    grep -q "^$previous" "$work/slacks.txt" || fail "no $previous to resume from in $results"
elif [ -n "$resume" ]; then
  fail "unknown ECO_RESUME $resume"
else
  rm -f "$work/slacks.txt" "$work/electrical.txt" "$work"/*_misses.txt
  extract "$input" "$work/before" || fail "no parasitics of $input"
  time_all before "$input" "$work/before/parasitics" || fail "timing before the change failed"
fi

# Repair design rules and setup, then hold, fast corner first
# Later rounds repair hold to at least 0.06 ns, because on the first run of the stage a macro
# address path that the repair's own figures read as met at +0.031 ns came back at -0.007 ns.
repair() {
  local step=$1 mode=$2 corner=$3 round=$4 parasitics=$5
  local output=$results/eco_${round}_${step}_${mode}_${corner}.odb
  local margin=${ECO_HOLD_MARGIN:?}
  if [ "$round" != round1 ]; then
    margin=$(awk -v margin="$margin" 'BEGIN { print (margin < 0.06) ? 0.06 : margin }')
  fi
  session "7_repair_${round}_${step}_${mode}_${corner}" eco.tcl ECO_STEP=$step ECO_MODE=$mode ECO_CORNER=$corner \
    ECO_GUARD=slow ECO_INPUT="$layout" ECO_OUTPUT="$output" ECO_PARASITICS="$parasitics" \
    ECO_HOLD_MARGIN="$margin" || return 1
  test -f "$output" || return 1
  layout=$output
}
round() {
  local round=$1 parasitics=$2
  repair setup func slow $round "$parasitics" || fail "setup repair failed in round $round"
  for corner in fast typ slow; do
    for mode in $modes; do
      repair hold $mode $corner $round "$parasitics" ||
        fail "hold repair in $mode mode at the $corner corner failed in round $round"
    done
  done

  # Route the changed nets
  session 7_route_$round eco_route.tcl ECO_STEP=route ECO_INPUT="$layout" ECO_OUTPUT="$results/eco_route_$round.odb" ||
    fail "routing failed in round $round"
  session 7_finish_$round eco_route.tcl ECO_STEP=finish ECO_INPUT="$results/eco_route_$round.odb" \
    ECO_OUTPUT="$results/eco_${round}.odb" || fail "antenna repair or fill failed in round $round"
  test -f "$results/eco_${round}.odb" || fail "routing wrote no layout in round $round"
  layout=$results/eco_${round}.odb

  # Time the layout after the round
  extract "$layout" "$work/$round" || fail "no parasitics of the layout of round $round"
  time_all "$round" "$layout" "$work/$round/parasitics" || fail "timing after round $round failed"
}

# Repeat while a round leaves misses, up to ECO_ROUNDS rounds
# The repair times the changed nets on estimated wires, and routed detours left up to 0.3 ns of
# shift hold on the scan inputs and 0.55 ns of setup. Each later round repairs what the one before
# left, on that round's extracted wires.
rounds=${ECO_ROUNDS:-3}
number=$first
if [ "$first" -gt 1 ]; then
  layout=$results/eco_round$((first - 1)).odb
  parasitics=$work/round$((first - 1))/parasitics
else
  layout=$input
  parasitics=$work/before/parasitics
fi
while :; do
  round round$number "$parasitics"
  check_sessions round$number
  misses=$(misses_of round$number)
  if [ "$misses" -eq 0 ] || [ "$number" -ge "$rounds" ]; then
    break
  fi
  parasitics=$work/round$number/parasitics
  number=$((number + 1))
done
final=round$number
awk -F'\t' -v OFS='\t' -v final=$final '{ print } $1 == final { $1 = "after"; print }' "$work/slacks.txt" \
  > "$work/slacks.tmp" && mv "$work/slacks.tmp" "$work/slacks.txt" || fail "cannot label the final round"

# Write the table
report=$results/eco_report.txt
awk -F'\t' -v modes="$modes" -v corners="$corners" '
  {
    key = $1 " " $2 " " $3
    if (!(key in line)) order[++count] = key
    line[key] = $0
    for (i = 4; i <= NF; i++) field[key, i] = $i
  }
  function row(check, mode, corner, first,   b, a) {
    b = "before " mode " " corner; a = "after " mode " " corner
    if (!(b in line) || !(a in line)) { missing = 1; return }
    printf "%-6s %-5s %-5s %9s %9s %10s %10s %6s %6s\n", check, mode, corner, field[b, first], field[a, first],
      field[b, first + 1], field[a, first + 1], field[b, first + 2], field[a, first + 2]
  }
  END {
    print "ECO stage slack, generated by flow/scripts/eco_run.sh"
    print "Register and macro pins only; sign-off items setup/MODE/CORNER and hold/MODE/CORNER. Times in ns."
    print ""
    printf "%-6s %-5s %-5s %9s %9s %10s %10s %6s %6s\n", "check", "mode", "corner", "WNS", "WNS", "TNS", "TNS", "fails", "fails"
    printf "%-6s %-5s %-5s %9s %9s %10s %10s %6s %6s\n", "", "", "", "before", "after", "before", "after", "before", "after"
    split(modes, mode_list, " "); split(corners, corner_list, " ")
    for (m = 1; m in mode_list; m++) for (c = 1; c in corner_list; c++) row("setup", mode_list[m], corner_list[c], 4)
    for (m = 1; m in mode_list; m++) for (c = 1; c in corner_list; c++) row("hold", mode_list[m], corner_list[c], 8)
    print ""
    print "Repair steps, on extracted wires with the changed nets estimated (setup WNS TNS fails, hold WNS TNS fails):"
    for (i = 1; i <= count; i++) if (order[i] !~ /^(before|after) /) print "  " line[order[i]]
    exit missing
  }' "$work/slacks.txt" > "$report" || fail "the slack table lacks a mode or corner"
cat "$report"
echo "eco: took $(( $(date +%s) - started )) s"
last_round_check $final $misses || fail "the last round leaves its layout $results/eco_$final.odb with misses"
cp "$layout" "$results/6_1_fill.odb" || fail "cannot copy the layout of $final"
echo "eco: PASS, wrote $results/6_1_fill.odb and $report"
exit 0
}
