# run by scripts/flat_timing.sh --clocks, one session for each corner

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set limits {clk 600.0 clk_half 700.0}
set skew_limit 100.0
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  set limits $::env(CLOCK_LIMITS)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

set report [open $out/clock_report_$mode.$corner.tsv w]
set failures 0
proc item {status name text} {
  puts $::report "$status\t$name\t$text"
  if {$status ne "PASS"} {
    incr ::failures
  }
}

proc finish {} {
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

if {$ideal} {
  item FAIL clocks/$corner "the clocks are ideal, so no arrival can be measured"
  finish
}
foreach clock [dict keys $limits] {
  if {![llength [get_clocks -quiet $clock]]} {
    item FAIL clocks/$corner "$sdc defines no clock $clock"
    finish
  }
}
# the active edge of a clock pin, from its clock-to-output arc or else from the
# setup checks that it clocks
proc active_edge {pin} {
  set edge ""
  set check ""
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    set role [$arc role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      break
    }
    if {$role eq "setup" && $check eq ""} {
      set check [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  if {$edge eq ""} {
    set edge $check
  }
  return $edge
}

# all_registers leaves out a clock pin without a clock-to-output arc, such as the
# register file's wclk, so every input pin of the macros that clocks a setup check
# is added
set pins [all_registers -clock_pins]
foreach pin $pins {
  set listed([get_full_name $pin]) 1
}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory] && [string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {![info exists listed([get_full_name $pin])] && [active_edge $pin] ne ""} {
      lappend pins $pin
    }
  }
}
if {![llength $pins]} {
  item FAIL clocks/$corner "no register clock pin was found"
  finish
}

# early and late latency (ps) of each pin's active edge, by clock and level
# The arrivals can be read only once the timing is brought up to date.
sta::worst_slack_cmd max
set unmeasured {}
set latencies {}
foreach pin $pins {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge [active_edge $pin]
  if {$edge eq ""} {
    lappend unmeasured "$name (no clock-to-output arc or setup check)"
    continue
  }
  set level top
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set level $slice
    }
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clocks {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || ![regexp {\S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      break
    }
    if {$kind ne "prop"} {
      break
    }
    lappend clocks $clock
    set origin [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    lappend times [sta::time_sta_ui [expr {[$path arrival] - $origin}]]
  }
  if {[llength $times] != 2} {
    lappend unmeasured "$name (no propagated clock)"
    continue
  }
  if {[lindex $clocks 0] ne [lindex $clocks 1]} {
    lappend unmeasured "$name (early on [lindex $clocks 0], late on [lindex $clocks 1])"
    continue
  }
  dict lappend latencies [lindex $clocks 0] [list $level {*}$times $name [expr {![string match *_ASAP7_75t_* $cell]}]]
}

if {[llength $unmeasured]} {
  item FAIL measured/$corner "[llength $unmeasured] of [llength $pins] clock pins: [lrange $unmeasured 0 4]"
} else {
  item PASS measured/$corner "[llength $pins] clock pins"
}

# Skew compares the mean of early and late arrival at each pin, so the 5% derate of a
# shared tree branch doesn't count as skew. Insertion is the late arrival.
puts $report "clock\tlevel\tpins\tmacro pins\tearliest (ps)\tlatest (ps)\tmean spread (ps)"
dict for {clock limit} $limits {
  if {![dict exists $latencies $clock]} {
    item FAIL insertion/$clock/$corner "no register clock pin is on $clock"
    continue
  }
  set rows [dict get $latencies $clock]
  foreach level [concat top $slices all] {
    set early {}
    set late {}
    set mean {}
    set macros 0
    foreach row $rows {
      lassign $row at min max name macro
      if {$level eq "all" || $at eq $level} {
        lappend early $min
        lappend late $max
        lappend mean [expr {($min + $max) / 2}]
        incr macros $macro
      }
    }
    if {![llength $early]} {
      continue
    }
    puts $report [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f" $clock $level [llength $early] $macros \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathfunc::max {*}$mean] - [tcl::mathfunc::min {*}$mean]}]]
  }

  set latest [lindex [lsort -real -index 2 $rows] end]
  set insertion [lindex $latest 2]
  item [expr {$insertion <= $limit ? "PASS" : "FAIL"}] insertion/$clock/$corner \
    [format "%.1f ps at most %.1f, at %s" $insertion $limit [lindex $latest 3]]

  set ranked [lsort -real -index 0 [lmap row $rows {list [expr {([lindex $row 1] + [lindex $row 2]) / 2}] [lindex $row 3]}]]
  set skew [expr {[lindex $ranked end 0] - [lindex $ranked 0 0]}]
  item [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] skew/$clock/$corner \
    [format "%.1f ps at most %.1f, from %s (%.1f) to %s (%.1f)" $skew $skew_limit \
      [lindex $ranked 0 1] [lindex $ranked 0 0] [lindex $ranked end 1] [lindex $ranked end 0]]
}

finish
