# Spare cell reach and metal revision ties

# Stop with a verdict line
proc finish {verdict} {
  puts "spare_reach: $verdict"
  exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

set script [file normalize [info script]]
set reach_limit 110.0
set prefix spare_
set wrappers_expected 8

# List the cells of a full cluster
# The tie cells are counted apart, since their number follows from the fanout limit.
set cluster_content {
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_1     2
  and2  sg13g2_and2_1    1
  or2   sg13g2_or2_1     1
  xor2  sg13g2_xor2_1    1
  mux2  sg13g2_mux2_1    1
  buf4  sg13g2_buf_4     1
  flop  sg13g2_sdfrbpq_1 1
}

# Open a database of its own
proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return $db
}

# Find the centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Gather the spare clusters
# A spare is named spare_<cluster>_<cell>_<index>. Returns a dict of cluster number to its cells.
proc spare_clusters {block prefix} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name]} {
      continue
    }
    if {![regexp "^${prefix}(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> number kind index]} {
      error "spare $name does not read as ${prefix}<cluster>_<cell>_<index>"
    }
    dict lappend clusters $number $inst
  }
  return $clusters
}

# Find the centroid of each cluster
proc centroids {clusters} {
  set found [dict create]
  dict for {number cells} $clusters {
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $cells {
      lassign [centre $inst] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    dict set found $number [list [expr {$x_sum / [llength $cells]}] [expr {$y_sum / [llength $cells]}]]
  }
  return $found
}

# List the registers
# Every cell whose master is sequential counts, the clock gates and lockup latches too, and the
# macros and the spares do not.
proc registers {block prefix} {
  set found [list]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match $prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Rank the clusters nearest each register
# Returns register, nearest cluster, its distance and the second distance, all in um.
proc nearest_clusters {registers centroids dbu} {
  set found [list]
  foreach inst $registers {
    lassign [centre $inst] x y
    set first 1e30
    set second 1e30
    set best ""
    dict for {number point} $centroids {
      lassign $point cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $first} {
        set second $first
        set first $distance
        set best $number
      } elseif {$distance < $second} {
        set second $distance
      }
    }
    lappend found [list $inst $best [expr {$first / $dbu}] [expr {$second / $dbu}]]
  }
  return $found
}

# Tell whether an input is tied low in its own cluster
proc on_own_tie {iterm prefix number} {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo" &&
                [string match ${prefix}${number}_tielo_* [[$driver getInst] getName]]}]
}

# Tell whether a net has a driver
proc driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getFirstOutput] ne "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# Run the check on one block
# Returns a dict of the failures, the spares used and, for each gate kind, the registers over the
# limit from a cluster with a free gate of that kind and the worst distance.
proc judge_block {block} {
  global prefix reach_limit cluster_content wrappers_expected
  set failures [list]
  set dbu [$block getDbUnitsPerMicron]

  # Check the contents of each cluster
  # A spare is used when its output drives a net or an input has left its cluster's ties, and a tie
  # is used when its net reaches a cell outside its cluster. An input without a driver fails.
  set clusters [spare_clusters $block $prefix]
  set incomplete [list]
  set floating [list]
  set used [list]
  set free [dict create]
  set unplaced 0
  set cells 0
  set area 0.0
  dict for {number members} $clusters {
    set counts [dict create]
    foreach inst $members {
      dict incr counts [[$inst getMaster] getName]
      incr cells
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      if {![$inst isPlaced]} {
        incr unplaced
      }
      regexp "^${prefix}${number}_(\[a-z0-9\]+)_" [$inst getName] -> kind
      set reasons [list]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tielo"} {
          foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {![string match ${prefix}${number}_* [[$load getInst] getName]]} {
              lappend reasons "[$net getName] reaches [[$load getInst] getName]/[[$load getMTerm] getName]"
              break
            }
          }
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          if {$net ne "NULL"} {
            lappend reasons "[$mterm getName] drives [$net getName]"
          }
        } elseif {![on_own_tie $iterm $prefix $number]} {
          if {![driven $net]} {
            lappend floating "[$inst getName]/[$mterm getName]"
          } else {
            lappend reasons "[$mterm getName] on [$net getName]"
          }
        }
      }
      if {[llength $reasons]} {
        lappend used [list [$inst getName] $kind [centre $inst] [join $reasons ", "]]
      } else {
        dict lappend free $kind $number
      }
    }
    foreach {kind master count} $cluster_content {
      set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$have != $count} {
        lappend incomplete "$number ($have $master, not $count)"
      }
    }
    if {![dict exists $counts sg13g2_tielo]} {
      lappend incomplete "$number (no sg13g2_tielo)"
    }
  }
  puts [format "spare_reach: %d clusters, %d cells, %.0f um2" [dict size $clusters] $cells $area]
  if {[dict size $clusters] == 0} {
    lappend failures "no spare cluster in the database"
  }
  if {[llength $incomplete]} {
    lappend failures "[llength $incomplete] clusters incomplete, such as [lrange $incomplete 0 2]"
  }
  if {[llength $floating]} {
    lappend failures "[llength $floating] spare inputs without a driver, such as [lrange $floating 0 2]"
  }
  if {$unplaced} {
    lappend failures "$unplaced spares not placed"
  }

  # List the spares used
  foreach entry $used {
    lassign $entry name kind point reason
    lassign $point x y
    puts [format "spare_reach: used %s (%s) at (%.1f, %.1f) um, %s" $name $kind [expr {$x / $dbu}] [expr {$y / $dbu}] \
      $reason]
  }
  set gates_used [llength [lsearch -all -inline -not -index 1 $used tielo]]
  puts "spare_reach: $gates_used spare gates used, [expr {[llength $used] - $gates_used}] spare ties used"

  # Measure each register to its nearest cluster
  set centroids [centroids $clusters]
  set registers [registers $block $prefix]
  if {[llength $registers] == 0} {
    lappend failures "no register in the database"
  }
  set over 0
  set worst ""
  if {[dict size $centroids] == 0} {
    set registers [list]
    puts "spare_reach: no cluster, so no register is measured"
  }
  foreach entry [nearest_clusters $registers $centroids $dbu] {
    lassign $entry inst number distance
    if {$distance > $reach_limit} {
      incr over
    }
    if {$worst eq "" || $distance > [lindex $worst 2]} {
      set worst $entry
    }
  }
  if {$worst ne ""} {
    lassign $worst inst number distance
    lassign [centre $inst] x y
    puts [format "spare_reach: %d registers, worst %s at (%.1f, %.1f) um, %.1f um from cluster %s (limit %.0f)" \
      [llength $registers] [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $distance $number $reach_limit]
    puts [format "spare_reach: %d registers over %.0f um" $over $reach_limit]
  }
  if {$over} {
    lappend failures [format "%d registers over %.0f um from a cluster, worst %.1f um" $over $reach_limit \
      [lindex $worst 2]]
  }

  # Measure each register to the nearest cluster with a free gate of each kind
  # This is a figure, not a limit, because a metal-only change cannot add a cluster. A kind that is
  # free in every cluster has the grid's figure.
  set figure [dict create]
  foreach {kind master count} $cluster_content {
    set clusters_free [lsort -unique [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}]]
    if {[llength $clusters_free] == [dict size $centroids]} {
      set kind_over $over
      set kind_worst [expr {$worst eq "" ? 0.0 : [lindex $worst 2]}]
    } else {
      set kind_over [llength $registers]
      set kind_worst Inf
      if {[llength $clusters_free]} {
        set kind_over 0
        set kind_worst 0.0
        set subset [dict filter $centroids script {number point} {expr {$number in $clusters_free}}]
        foreach entry [nearest_clusters $registers $subset $dbu] {
          set distance [lindex $entry 2]
          if {$distance > $reach_limit} {
            incr kind_over
          }
          set kind_worst [expr {max($kind_worst, $distance)}]
        }
      }
    }
    dict set figure $kind [list $kind_over $kind_worst]
    puts [format "spare_reach: %-5s %d registers over %.0f um from a cluster with a free %s (%d such clusters, worst %.1f um)" \
      $kind $kind_over $reach_limit $kind [llength $clusters_free] $kind_worst]
  }

  # Gather the metal revision ties by wrapper
  set wrappers [dict create]
  set ties 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![string match *metal_rev* $name] || $master ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    if {![regexp {^(.*)\.[^.]+$} $name -> wrapper]} {
      set wrapper $name
    }
    dict lappend wrappers $wrapper $inst
    incr ties
  }
  puts "spare_reach: $ties metal revision ties in [dict size $wrappers] wrappers ([expr {2 * $wrappers_expected}] in $wrappers_expected expected)"
  if {[dict size $wrappers] != $wrappers_expected || $ties != 2 * $wrappers_expected} {
    lappend failures "[dict size $wrappers] metal revision wrappers with $ties ties, not $wrappers_expected with\
      [expr {2 * $wrappers_expected}]"
  }

  # Check that each wrapper's two ties stand side by side
  # They must share a row, with a gap under one site width and 0.5 um, so a metal-only change moves
  # the bit's connection from one tie to the other.
  set sites [dict create]
  foreach row [$block getRows] {
    dict set sites [[$row getBBox] yMin] [[$row getSite] getWidth]
  }
  set apart [list]
  dict for {wrapper members} $wrappers {
    set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
    if {$masters ne {sg13g2_tiehi sg13g2_tielo}} {
      lappend apart "$wrapper holds $masters"
      continue
    }
    lassign $members one other
    set first [$one getBBox]
    set second [$other getBBox]
    if {[$second xMin] < [$first xMin]} {
      lassign [list $second $first] first second
    }
    set row_y [$first yMin]
    set site [expr {[dict exists $sites $row_y] ? [dict get $sites $row_y] : 0}]
    set gap [expr {[$second xMin] - [$first xMax]}]
    set allowed [expr {$site + 0.5 * $dbu}]
    if {![$one isPlaced] || ![$other isPlaced] || $site == 0 || [$second yMin] != $row_y || $gap < 0 || $gap >= $allowed} {
      lappend apart [format "%s ties %.2f um apart, rows at %.2f and %.2f um" $wrapper [expr {$gap / double($dbu)}] \
        [expr {$row_y / double($dbu)}] [expr {[$second yMin] / double($dbu)}]]
    }
  }
  if {[llength $apart]} {
    foreach entry $apart {
      puts "spare_reach: $entry"
    }
    lappend failures "[llength $apart] metal revision pairs not side by side"
  }
  return [dict create failures $failures used $used figure $figure]
}

# Run the check on one database
proc judge {path} {
  set db [open_block $path]
  puts "spare_reach: $path"
  set result [judge_block [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
  return [dict get $result failures]
}

# Run the check on a copy in a session of its own
# Returns the exit status and the output.
proc run_copy {path} {
  global script
  set status [catch {exec env DATABASE=$path SPARE_REACH_SELFTEST=0 openroad -no_init -no_splash -exit -threads 1 \
                       $script 2>@1} output]
  return [list $status $output]
}

# Read the verdict from a copy's output
proc verdict_line {output} {
  if {![regexp -line {^spare_reach: (PASS|FAIL).*$} $output line]} {
    return "no verdict"
  }
  return $line
}

# Read one figure from a copy's output
proc over_count {output} {
  if {![regexp -line {^spare_reach: (\d+) registers over} $output -> count]} {
    error "the check printed no count of registers over the limit"
  }
  return $count
}

# List the metal revision ties
proc pair_ties {block} {
  set found [list]
  foreach inst [$block getInsts] {
    if {[string match *metal_rev* [$inst getName]] &&
        [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend found $inst
    }
  }
  return $found
}

# Add eight tie pairs side by side in the lowest row
proc add_pairs {block} {
  global wrappers_expected
  set row [lindex [lsort -integer -command {apply {{a b} {
      expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
  set box [$row getBBox]
  set x [$box xMin]
  set step [expr {20 * [$block getDbUnitsPerMicron]}]
  for {set bit 0} {$bit < $wrappers_expected} {incr bit} {
    foreach master {sg13g2_tiehi sg13g2_tielo} name {high low} {
      set inst [odb::dbInst_create $block [[$block getDb] findMaster $master] selftest_metal_rev_$bit.$name]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x + ($name eq "low" ? [[$inst getMaster] getWidth] : 0)}] [$box yMin]
      $inst setPlacementStatus PLACED
    }
    incr x $step
  }
}

# Use spare gates in a scratch copy held in memory
# One gate of a kind that the cluster holds once drives a new net, and a gate of a kind that it
# holds twice takes that net on an input. Both must be listed, the single kind's figure must rise and
# the grid must still be judged as before. An input then left without a driver must fail.
proc use_gates {path chosen} {
  global prefix cluster_content
  set db [open_block $path]
  set block [[$db getChip] getBlock]
  set passed 1
  puts "selftest: judging the database in memory before any gate is used"
  set before [judge_block $block]

  # Pick a free single gate and a free paired gate of the cluster
  # The flop is left alone because its clock would need a tree, and the inverter because the paired
  # gate needs a second input.
  set single ""
  set paired ""
  foreach {kind master count} $cluster_content {
    if {$kind in {flop inv}} {
      continue
    }
    set name ${prefix}${chosen}_${kind}_0
    if {[$block findInst $name] eq "NULL" || $name in [lmap entry [dict get $before used] {lindex $entry 0}]} {
      continue
    }
    if {$count == 1 && $single eq ""} {
      set single $name
      set single_kind $kind
    } elseif {$count == 2 && $paired eq ""} {
      set paired $name
      set paired_kind $kind
    }
  }
  if {$single eq "" || $paired eq ""} {
    puts "selftest: cluster $chosen has no free single and paired gates to use"
    odb::dbDatabase_destroy $db
    return 0
  }

  # Connect the single gate's output and the paired gate's first input to a new net
  set net [odb::dbNet_create $block selftest_spare_used]
  set driver [$block findInst $single]
  set load [$block findInst $paired]
  foreach inst [list $driver $load] {
    $inst setDoNotTouch 0
  }
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
  foreach iterm [$load getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      set moved_pin [$mterm getName]
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  puts "selftest: $single drives selftest_spare_used, which $paired/$moved_pin now takes"
  set after [judge_block $block]

  # Compare the lists and figures
  set added [list]
  foreach entry [dict get $after used] {
    if {$entry ni [dict get $before used]} {
      lappend added [lindex $entry 0]
    }
  }
  lassign [dict get $before figure $single_kind] single_before
  lassign [dict get $after figure $single_kind] single_after
  lassign [dict get $before figure $paired_kind] paired_before
  lassign [dict get $after figure $paired_kind] paired_after
  puts "selftest: used list gains [lsort $added]; $single_kind figure $single_before to $single_after,\
    $paired_kind figure $paired_before to $paired_after"
  if {[lsort $added] ne [lsort [list $single $paired]]} {
    puts "selftest: the used list did not gain exactly $single and $paired"
    set passed 0
  } elseif {$single_after <= $single_before || $paired_after != $paired_before} {
    puts "selftest: the $single_kind figure did not rise or the $paired_kind figure moved"
    set passed 0
  } elseif {[dict get $after failures] ne [dict get $before failures]} {
    puts "selftest: using gates changed the verdict on the grid: [dict get $after failures]"
    set passed 0
  } else {
    puts "selftest: both gates are listed as used, the $single_kind figure rises and the grid verdict stays, as it must"
  }

  # Leave the paired gate's second input without a driver
  foreach iterm [$load getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne $moved_pin} {
      set open_pin [$mterm getName]
      $iterm disconnect
      break
    }
  }
  set open [judge_block $block]
  if {![string match "*spare inputs without a driver*$paired/$open_pin*" [dict get $open failures]]} {
    puts "selftest: $paired/$open_pin left open did not fail"
    set passed 0
  } else {
    puts "selftest: $paired/$open_pin left open fails, as it must"
  }
  odb::dbDatabase_destroy $db
  return $passed
}

# Remove one cluster, then spoil the tie pairs
# The removed cluster is the one whose loss leaves a register farthest from the others.
proc selftest {path folder} {
  global prefix reach_limit
  set db [open_block $path]
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set clusters [spare_clusters $block $prefix]
  if {[dict size $clusters] < 2} {
    error "the self-test needs a database with spare clusters"
  }
  set loss [dict create]
  foreach entry [nearest_clusters [registers $block $prefix] [centroids $clusters] $dbu] {
    lassign $entry inst number distance second
    if {![dict exists $loss $number] || $second > [dict get $loss $number]} {
      dict set loss $number $second
    }
  }
  set chosen ""
  dict for {number second} $loss {
    if {$chosen eq "" || $second > [dict get $loss $chosen]} {
      set chosen $number
    }
  }
  if {[dict get $loss $chosen] <= $reach_limit} {
    error "no single cluster is the only one within $reach_limit um of a register"
  }
  foreach inst [dict get $clusters $chosen] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}${chosen}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set copy $folder/cluster_removed.odb
  odb::write_db $db $copy
  odb::dbDatabase_destroy $db
  puts [format "selftest: cluster %s removed, which leaves a register %.1f um from the next, in %s" $chosen \
    [dict get $loss $chosen] $copy]

  # Judge the database and the copy
  set failed 0
  lassign [run_copy $path] good_status good_output
  lassign [run_copy $copy] bad_status bad_output
  set good_over [over_count $good_output]
  set bad_over [over_count $bad_output]
  puts "selftest: $good_over registers over $reach_limit um in the database, $bad_over in the copy"
  if {$bad_status == 0 || ![regexp -line {^spare_reach: FAIL .*registers over} $bad_output] || $good_over != 0 ||
      $bad_over == 0} {
    puts "selftest: the copy without cluster $chosen did not fail on the reach"
    puts [join [lrange [split $bad_output "\n"] end-5 end] "\n"]
    set failed 1
  } else {
    puts "selftest: the copy without cluster $chosen fails on the reach, as it must"
    puts "selftest: [verdict_line $bad_output]"
  }

  # Take the database's tie pairs, or add eight that stand side by side
  # The pairs come with the IDENT register, and until then the pair rules are shown on made-up ones.
  set db [open_block $path]
  set block [[$db getChip] getBlock]
  if {[llength [pair_ties $block]] == 0} {
    add_pairs $block
    set paired $folder/pairs_added.odb
    odb::write_db $db $paired
    lassign [run_copy $paired] status output
    if {$status != 0} {
      puts "selftest: the copy with eight made-up pairs side by side did not pass"
      puts [join [lrange [split $output "\n"] end-5 end] "\n"]
      set failed 1
    } else {
      puts "selftest: the copy with eight made-up pairs side by side passes"
    }
  } else {
    set paired $path
  }
  odb::dbDatabase_destroy $db

  # Move one tie off its partner
  # The ties of the layout are locked, so the moved one is unlocked first.
  set db [open_block $paired]
  set block [[$db getChip] getBlock]
  set moved [lindex [pair_ties $block] 0]
  lassign [$moved getLocation] x y
  $moved setDoNotTouch 0
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
  set copy $folder/tie_moved.odb
  odb::write_db $db $copy
  odb::dbDatabase_destroy $db
  lassign [run_copy $copy] status output
  if {$status == 0 || ![regexp -line {^spare_reach: FAIL .*pairs not side by side} $output]} {
    puts "selftest: the copy with one tie moved 10 um did not fail on the pair"
    set failed 1
  } else {
    puts "selftest: the copy with one tie moved 10 um fails on the pair, as it must"
    puts "selftest: [verdict_line $output]"
  }

  # Remove one tie
  set db [open_block $paired]
  set block [[$db getChip] getBlock]
  set removed [lindex [pair_ties $block] end]
  $removed setDoNotTouch 0
  odb::dbInst_destroy $removed
  set copy $folder/tie_removed.odb
  odb::write_db $db $copy
  odb::dbDatabase_destroy $db
  lassign [run_copy $copy] status output
  if {$status == 0 || ![regexp -line {^spare_reach: FAIL .*metal revision wrappers with 15 ties} $output]} {
    puts "selftest: the copy with one tie removed did not fail on the count"
    set failed 1
  } else {
    puts "selftest: the copy with one tie removed fails on the count, as it must"
    puts "selftest: [verdict_line $output]"
  }

  # Use two gates of the removed cluster in memory
  if {![use_gates $path $chosen]} {
    set failed 1
  }
  return [expr {!$failed}]
}

if {[catch {

# Read the arguments
if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
  error "DATABASE is not set"
}
if {[info exists ::env(SPARE_REACH_SELFTEST)] && $::env(SPARE_REACH_SELFTEST) eq "1"} {
  # Keep the spoiled copies out of the checkout
  set temporary [expr {[info exists ::env(TMPDIR)] && $::env(TMPDIR) ne "" ? $::env(TMPDIR) : "/tmp"}]
  set folder [file join $temporary spare_reach_selftest_[pid]]
  file mkdir $folder
  try {
    set passed [selftest $::env(DATABASE) $folder]
  } finally {
    file delete -force $folder
  }
  if {$passed} {
    finish "PASS self-test: the copies failed for their spoils, and used gates were listed and counted"
  }
  finish "FAIL self-test: a spoiled copy passed or failed for another reason"
}

set failures [judge $::env(DATABASE)]
if {[llength $failures]} {
  finish "FAIL [join $failures {; }]"
}
finish PASS

} message]} {
  finish "FAIL error: $message"
}
