read_db $::env(ECO_START)
source $::env(ECO_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)

# a bus bit that is no port keeps its brackets escaped in the database
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\[ \\[ \] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the start database"
  }
  return $net
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# nets whose pins change, and the cells that the change adds or takes out
set touched [dict create]
set added {}
set removed {}

# The fillers, decaps among them, come out for the new cells and for routing, as in
# the release's flow, and go back once the changed nets are routed.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out"

# new nets
set new_nets [dict create]
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block "u_regs/$name"]
  dict set touched "u_regs/$name" 1
}

proc patch_net {kind name} {
  if {$kind eq "new"} {
    return [dict get $::new_nets $name]
  }
  return [find_net $name]
}

# tie cells, then the new logic
foreach tie $eco_ties {
  lassign $tie master name pin net
  set inst [odb::dbInst_create $block [find_master $master] "u_regs/$name"]
  [$inst findITerm $pin] connect [dict get $new_nets $net]
  lappend added $inst
}

foreach cell $eco_cells {
  lassign $cell name master origin output net terms
  set inst [odb::dbInst_create $block [find_master $master] "u_regs/$name"]
  [$inst findITerm $output] connect [dict get $new_nets $net]
  foreach term $terms {
    lassign $term pin kind source
    set source_net [patch_net $kind $source]
    [$inst findITerm $pin] connect $source_net
    dict set touched [$source_net getName] 1
  }
  lappend added $inst
}

# the changed registers' data pins onto the new logic
set dead_candidates {}
foreach move $eco_moves {
  lassign $move inst_name pin kind source
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no register $inst_name"
  }
  set term [$inst findITerm $pin]
  set old [$term getNet]
  $term disconnect
  set source_net [patch_net $kind $source]
  $term connect $source_net
  dict set touched [$old getName] 1
  dict set touched [$source_net getName] 1
  lappend dead_candidates $old
  puts "eco: $inst_name/$pin from [$old getName] to [$source_net getName]"
}

# Gates that the change leaves without a load go, and then those that fed only them.
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept_nets 0
while {[llength $dead_candidates]} {
  set dead_candidates [lassign $dead_candidates net]
  if {[has_load $net]} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      error "eco: [$net getName] is left without a load but is driven by [$driver getName]"
    }
    foreach term [$driver getITerms] {
      set input [$term getNet]
      if {$input ne "NULL" && [$term isInputSignal]} {
        dict set touched [$input getName] 1
        lappend dead_candidates $input
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr swept_nets
}
puts "eco: [llength $added] cells added, [llength $removed] cells removed, $swept_nets nets removed"

# New cells start at the mean of the pins that they join, and are legalized with
# every released cell locked.
# a released net counts at its driver, or at its loads where the driver is new
proc pin_centre {net skip} {
  set points {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [$term getInst] ni $skip} {
      set points [list [$term getInst]]
      break
    }
    if {[$term getInst] ni $skip} {
      lappend points [$term getInst]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $points {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list $sum_x $sum_y [llength $points]]
}

set centre [dict create]
foreach inst $added {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_centre $net $added] x y n
    incr sum_x $x
    incr sum_y $y
    incr count $n
  }
  dict set centre $inst [list $sum_x $sum_y $count]
}

# new cells that touch no released pin take the place of their new neighbours
set place [dict create]
foreach inst $added {
  lassign [dict get $centre $inst] x y n
  if {$n} {
    dict set place $inst [list [expr {$x / $n}] [expr {$y / $n}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    lassign [dict get $centre $inst] x y n
    if {$n} {
      set sum_x $x
      set sum_y $y
      set count $n
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $place $neighbour]} {
          lassign [dict get $place $neighbour] nx ny
          incr sum_x $nx
          incr sum_y $ny
          incr count
        }
      }
    }
    if {$count} {
      dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $added {
  lassign [dict get $place $inst] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts "eco: largest legalization move [format %.1f [expr {$moved / 1000.0}]] um"

global_connect

# wires come off the nets whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"

set report [open $out/eco_changes.txt w]
puts $report "# generated by eco/1/eco.tcl"
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "nets_rerouted $rerouted"
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $removed {
  puts $report "removed [join $entry]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report

set report [open $out/eco_fillers.txt w]
puts $report "# generated by eco/1/eco.tcl"
foreach filler $fillers {
  puts $report $filler
}
close $report

write_db $out/eco_placed.odb
write_def $out/eco_placed.def
