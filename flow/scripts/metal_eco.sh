#!/bin/bash
# Rhodesite-VCE metal revision 0x01 stage

# Read the whole script before running it, so that an edit during a run reaches no later step
{
set -u
step=${1:-}
start_results=${METAL_START:?}
base_results=${METAL_BASE:?}
results=${METAL_RESULTS:?}
logs=${METAL_LOGS:?}
threads=${METAL_THREADS:-4}
timeout=${METAL_TIMEOUT:-3600}
config=${SIGNOFF_CONFIG:?}
patch_list=${METAL_PATCH_LIST:?}
constraints=$(realpath flow/constraints)
scripts=$(realpath "$(dirname "$0")")
modes="func shift"
corners="slow typ fast"
work=$results/metal
mkdir -p "$work" "$logs"
work=$(realpath "$work")
started=$(date +%s)

fail() {
  echo "metal: $*"
  echo "metal: FAIL"
  exit 1
}

# Run one timed session
session() {
  local log=$1 script=$2
  shift 2
  local begin=$(date +%s)
  env METAL_WORK="$work" ECO_WORK="$work" ECO_CONSTRAINTS="$constraints" "$@" \
    timeout "$timeout" openroad -no_init -no_splash -exit -threads "${SESSION_THREADS:-$threads}" \
    "$scripts/$script" > "$logs/$log.log" 2>&1
  local status=$?
  echo "metal: $log took $(( $(date +%s) - begin )) s, exit $status"
  grep -h "^\(patch\|derive\|timing\): " "$logs/$log.log" | sed 's/^/metal:   /'
  if [ $status -ne 0 ]; then
    grep -h "^\[ERROR\|^Error" "$logs/$log.log" | head -n 5 | sed 's/^/metal:   /'
  fi
  return $status
}

# Extract a layout as sign-off does
extract() {
  local layout=$1 out=$2
  local begin=$(date +%s)
  signoff run "$config" --only parasitics -j "$threads" --out "$out" \
    -D flow="$(dirname "$layout")" -D layout="$(basename "$layout" .odb)" > "$out.log" 2>&1
  echo "metal: extraction of $layout took $(( $(date +%s) - begin )) s"
  grep -q "^PASS  parasitics" "$out.log" || { grep "parasitics" "$out.log" | head -n 3; return 1; }
  for spef in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    test -s "$out/parasitics/$spef.spef" || return 1
  done
}

# Time both modes at every corner
# Each session loads one mode and one corner, as sign-off does, and reports the slack of the
# changed nets listed in the given file.
time_all() {
  local label=$1 layout=$2 parasitics=$3 nets=$4
  local pids=() status=0
  for mode in $modes; do
    for corner in $corners; do
      SESSION_THREADS=1 session "8_${label}_${mode}_${corner}" metal_eco_timing.tcl ECO_STEP=$label \
        ECO_MODE=$mode ECO_CORNER=$corner ECO_INPUT="$layout" ECO_PARASITICS="$parasitics" METAL_NETS="$nets" &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

# Tabulate the slack of the changed nets
# One line a net: its worst setup and hold slack over both modes and every corner, and where.
net_table() {
  local label=$1
  cat "$work"/${label}_*_nets.txt | awk -F'\t' '
    {
      if ($4 != "-" && (!($1 in setup) || $4 + 0 < setup[$1] + 0)) { setup[$1] = $4; setup_at[$1] = $2 " " $3 }
      if ($5 != "-" && (!($1 in hold) || $5 + 0 < hold[$1] + 0)) { hold[$1] = $5; hold_at[$1] = $2 " " $3 }
      seen[$1] = 1
    }
    END {
      printf "%-56s %9s %-11s %9s %-11s\n", "net", "setup", "at", "hold", "at"
      for (net in seen) {
        printf "%-56s %9s %-11s %9s %-11s\n", net, (net in setup) ? setup[net] : "none", setup_at[net],
          (net in hold) ? hold[net] : "none", hold_at[net]
      }
    }' | { read -r header; echo "$header"; sort; }
}

# Count the misses of a step
# A miss is a failing register or macro pin, or a pin over a slew, capacitance, fanout or clock slew limit.
misses_of() {
  local label=$1
  local failing=$(awk -F'\t' -v label=$label '$1 == label { count += $6 + $10 } END { print count + 0 }' "$work/slacks.txt")
  local violators=$(awk -F'\t' -v label=$label '$1 == label { count += $4 } END { print count + 0 }' "$work/electrical.txt")
  echo $((failing + violators))
}

if [ "$step" = "patch" ]; then
  rm -f "$work/slacks.txt" "$work/electrical.txt"

  # Check the start against release 1.3
  # The rebuilt stage databases and the repaired DEF must be release 1.3's, byte for byte.
  echo "metal: checking the rebuilt release 1.3 against its recorded checksums"
  (cd "$(dirname "$start_results")" && grep -v '^#' "$OLDPWD/eco/release_1_3.sha1" | sha1sum -c -) ||
    fail "the rebuilt database is not release 1.3's"

  # Record the kit files that the GDS is streamed from
  echo "metal: checking the kit files that the GDS is streamed from"
  grep -v '^#' eco/kit.sha256 | sed -e "s|\$FLOW_HOME|$FLOW_HOME|" -e "s|\$PDK_ROOT|$PDK_ROOT|" > "$work/kit.sha256"
  sha256sum -c "$work/kit.sha256" || fail "a kit file differs from the recorded one"

  # Derive the patch and compare it with the committed list
  session 8_derive metal_eco_derive.tcl METAL_INPUT="$start_results/6_final.odb" \
    METAL_PATCH_LIST="$work/patch_list.txt" || fail "the derivation failed"
  diff -u "$patch_list" "$work/patch_list.txt" ||
    fail "the derived patch differs from $patch_list"
  echo "metal: the derived patch equals $patch_list"

  # Time release 1.3 as the reference
  extract "$start_results/6_final.odb" "$work/start" || fail "no parasitics of release 1.3"
  # The nets that the patch creates do not exist in release 1.3, so only those that it reconnects are timed there.
  grep -v '^#' "$patch_list" | awk '$1 == "net" { created[$2] = 1 } $1 == "connect" { used[$4] = 1 }
    END { for (net in used) if (!(net in created)) print net }' | sort -u | grep -v '^$' > "$work/patch_nets.txt"
  echo "metal: $(wc -l < "$work/patch_nets.txt") nets that the patch reconnects exist in release 1.3"
  time_all release_1_3 "$start_results/6_final.odb" "$work/start/parasitics" "$work/patch_nets.txt" ||
    fail "timing of release 1.3 failed"

  # Apply the patch and route it globally
  session 8_patch metal_eco_apply.tcl METAL_STEP=patch METAL_INPUT="$start_results/6_final.odb" \
    METAL_OUTPUT="$results/patched_grt.odb" METAL_PATCH_LIST="$patch_list" || fail "the patch failed"
  grep -q "GRT-0232" "$logs/8_patch.log" && fail "the global route of the patched nets overflows"
  echo "metal: global route of the patched nets without overflow (no GRT-0232)"

  # Time the global route
  # The patched nets have no wires yet and are estimated from placement.
  time_all global_route "$results/patched_grt.odb" "$work/start/parasitics" "$work/patched_nets.txt" ||
    fail "timing at global route failed"
  echo "metal: slack of the patched nets at global route"
  net_table global_route | sed 's/^/metal:   /'
  echo "metal: $(misses_of global_route) endpoints miss at global route"

  # Route in detail
  session 8_route metal_eco_apply.tcl METAL_STEP=route METAL_INPUT="$results/patched_grt.odb" \
    METAL_OUTPUT="$results/6_1_fill.odb" || fail "detailed routing failed"
  test -f "$work/route_drc.rpt" || fail "the detailed router wrote no violation report"
  violations=$(grep -c "^  *violation type\|^violation type" "$work/route_drc.rpt")
  test "$violations" -eq 0 || fail "the detailed router leaves $violations violations"
  antenna=$(sed -n 's/.*Found \([0-9]*\) net violations.*/\1/p' "$logs/8_route.log" | tail -n 1)
  test -n "$antenna" || fail "no antenna count in the route log"
  test "$antenna" -eq 0 || fail "$antenna nets break an antenna rule after routing"
  echo "metal: routed without violations or antenna breaks, wrote $results/6_1_fill.odb"
  echo "metal: patch step took $(( $(date +%s) - started )) s"
  echo "metal: PASS patch"
  exit 0
fi

if [ "$step" = "report" ]; then
  final=$results/6_final.odb
  test -f "$final" && test -f "$results/6_final.def" && test -f "$results/6_final.gds" ||
    fail "no final layout in $results"

  # List the nets that the patch or the router changed
  python3 "$scripts/def_net_changes.py" "$start_results/6_final.def" "$results/6_final.def" \
    --out "$work/changed_nets.txt" | sed 's/^/metal: /'
  test "${PIPESTATUS[0]}" -eq 0 || fail "the net comparison failed"
  cat "$work/changed_nets.txt" "$work/patched_nets.txt" | sort -u > "$work/touched_nets.txt"
  echo "metal: $(wc -l < "$work/touched_nets.txt") nets changed by the patch or the router"

  # Time the final layout
  extract "$final" "$work/final" || fail "no parasitics of the final layout"
  time_all final "$final" "$work/final/parasitics" "$work/touched_nets.txt" || fail "timing of the final layout failed"

  # Compare the masks with release 1.3's
  $PYTHON_EXE checks/gds_masks.py "$start_results/6_final.gds" "$results/6_final.gds" --out "$work/masks" \
    > "$logs/8_masks.log" 2>&1
  masks=$?
  sed 's/^/metal:   /' "$logs/8_masks.log" | tail -n 40

  # Write the report
  report=$results/metal_eco_report.txt
  {
    echo "Metal revision 0x01 stage report, generated by flow/scripts/metal_eco.sh"
    echo
    echo "Kit files that the GDS is streamed from (sha256):"
    sed 's/^/  /' "$work/kit.sha256"
    echo
    echo "Patch list: $patch_list, $(grep -c '^\(net\|connect\|disconnect\) ' "$patch_list") changes"
    grep -h "^derive: \(and2\|or2\)" "$logs/8_derive.log" | sed 's/^derive: /  /'
    echo
    echo "Worst slack of register and macro pins (ns), release 1.3 and after the patch:"
    printf "  %-5s %-5s %9s %9s %9s %9s\n" mode corner setup setup hold hold
    for mode in $modes; do
      for corner in $corners; do
        awk -F'\t' -v mode=$mode -v corner=$corner '
          $2 == mode && $3 == corner { setup[$1] = $4; hold[$1] = $8 }
          END { printf "  %-5s %-5s %9s %9s %9s %9s\n", mode, corner, setup["release_1_3"], setup["final"],
                hold["release_1_3"], hold["final"] }' "$work/slacks.txt"
      done
    done
    echo
    echo "Pins over a slew, capacitance, fanout or clock slew limit after the patch, both modes, every corner:" \
      "$(awk -F'\t' '$1 == "final" { count += $4 } END { print count + 0 }' "$work/electrical.txt")"
    echo
    echo "Nets that the patch or the router changed, worst slack over both modes and every corner (ns):"
    net_table final | sed 's/^/  /'
    echo
    echo "Masks against release 1.3:"
    sed 's/^/  /' "$work/masks/masks.txt" 2>/dev/null || echo "  no mask table"
  } > "$report"
  cat "$report"
  test $masks -eq 0 || fail "the mask comparison failed"
  misses=$(misses_of final)
  test "$misses" -eq 0 || fail "$misses endpoints miss after the patch"
  negative=$(cat "$work"/final_*_nets.txt | awk -F'\t' '($4 != "-" && $4 < 0) || ($5 != "-" && $5 < 0)' | wc -l)
  test "$negative" -eq 0 || fail "$negative changed nets have negative slack"
  echo "metal: report step took $(( $(date +%s) - started )) s"
  echo "metal: PASS report, wrote $report"
  exit 0
fi

fail "unknown step '$step', give patch or report"
}
