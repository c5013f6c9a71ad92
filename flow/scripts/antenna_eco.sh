#!/bin/bash
# Rhodesite-VCE antenna stage
#
# Runs on the ECO stage's result. Each round runs the strict antenna check on the layout's GDS
# (checks/antenna_strict.py), then one OpenROAD session (flow/scripts/antenna_eco.tcl) that puts a
# diode beside each gate under a marker, each pin that check_antennas flags and the other gates on
# their nets, routes those nets again and fills the rows; the layout is then reported and streamed
# again (ANTENNA_FINISH). The stage passes on the first round whose check and session find no gate
# to protect, and fails when ANTENNA_ROUNDS rounds of diodes leave one, or when a check or session
# cannot run.

# Read the whole script before running it, so that an edit during a run reaches no later step
{
set -u
results=$(realpath "${ANTENNA_RESULTS:?}")
logs=$(realpath "${ANTENNA_LOGS:?}")
finish=${ANTENNA_FINISH:?}
threads=${ANTENNA_THREADS:-8}
rounds=${ANTENNA_ROUNDS:-3}
timeout=${ANTENNA_TIMEOUT:-3600}
python=${PYTHON_EXE:-python3}
work=$results/antenna
started=$(date +%s)

fail() {
  echo "antenna: $*"
  echo "antenna: stage FAIL"
  exit 1
}

# Copy the scripts
rm -rf "$work" && mkdir -p "$work/scripts" "$logs" || fail "cannot create $work or $logs"
cp "$(dirname "$0")"/antenna_eco.tcl "$(dirname "$0")"/route_setup.tcl "$work/scripts/" || fail "cannot copy the scripts"
cp checks/antenna_strict.py "$work/scripts/" || fail "cannot copy checks/antenna_strict.py"

# Start from the ECO stage's layout
# The ECO stage leaves its layout as eco_layout.odb beside 6_1_fill.odb. A stage that runs again finds
# 6_1_fill.odb changed by its last run, and reports and streams the ECO's layout once more.
test -f "$results/eco_layout.odb" || fail "no ECO layout $results/eco_layout.odb"
if ! cmp -s "$results/eco_layout.odb" "$results/6_1_fill.odb" || ! test -f "$results/6_final.gds"; then
  cp "$results/eco_layout.odb" "$results/6_1_fill.odb" || fail "cannot copy the ECO layout"
  echo "antenna: reporting and streaming the ECO layout again"
  eval "$finish" > "$logs/8_antenna_restore.log" 2>&1 || fail "report or GDS of the ECO layout failed, see $logs/8_antenna_restore.log"
fi

round=1
while :; do
  # Check the GDS
  dir=$work/round$round
  mkdir -p "$dir"
  begin=$(date +%s)
  $python "$work/scripts/antenna_strict.py" "$results/6_final.gds" --def "$results/6_final.def" --out "$dir" \
    --threads "$threads" --markers "$dir/markers.tsv" > "$logs/8_antenna_check_round$round.log" 2>&1
  status=$?
  echo "antenna: strict check of round $round took $(( $(date +%s) - begin )) s, exit $status"
  grep "^antenna: \(PASS\|FAIL\)" "$logs/8_antenna_check_round$round.log" | tail -n 1
  test -f "$dir/markers.tsv" || fail "the strict check of round $round wrote no markers, see $logs/8_antenna_check_round$round.log"
  markers=$(grep -vc "^#" "$dir/markers.tsv")
  if [ "$status" -ne 0 ] && [ "$markers" -eq 0 ]; then
    fail "the strict check of round $round failed without a marker"
  fi

  # Put diodes beside the flagged gates
  begin=$(date +%s)
  output=$results/antenna_round$round.odb
  rm -f "$output"
  env ANTENNA_WORK="$dir" ANTENNA_INPUT="$results/6_1_fill.odb" ANTENNA_MARKERS="$dir/markers.tsv" \
    ANTENNA_OUTPUT="$output" timeout "$timeout" openroad -no_init -no_splash -exit -threads "$threads" \
    "$work/scripts/antenna_eco.tcl" > "$logs/8_antenna_round$round.log" 2>&1
  status=$?
  echo "antenna: diode session of round $round took $(( $(date +%s) - begin )) s, exit $status"
  test "$status" -eq 0 || fail "the diode session of round $round failed, see $logs/8_antenna_round$round.log"
  grep "^antenna: " "$logs/8_antenna_round$round.log"
  if grep -q "^antenna: no change" "$logs/8_antenna_round$round.log"; then
    break
  fi
  test -f "$output" || fail "the diode session of round $round wrote no layout"
  if [ "$round" -gt "$rounds" ]; then
    fail "$rounds rounds of diodes leave gates to protect"
  fi

  # Report and stream the layout with the new diodes
  cp "$output" "$results/6_1_fill.odb" || fail "cannot copy $output"
  begin=$(date +%s)
  eval "$finish" > "$logs/8_antenna_finish_round$round.log" 2>&1 ||
    fail "report or GDS of round $round failed, see $logs/8_antenna_finish_round$round.log"
  echo "antenna: report and GDS of round $round took $(( $(date +%s) - begin )) s"
  round=$((round + 1))
done
echo "antenna: took $(( $(date +%s) - started )) s"
echo "antenna: stage PASS, no strict antenna marker and no check_antennas violation on $results/6_final.gds after $((round - 1)) rounds of diodes"
exit 0
}
