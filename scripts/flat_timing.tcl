# run by scripts/flat_timing.sh, one session for each mode and corner

proc flat_fail {text} {
  puts "FAIL $text"
  exit 1
}

proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
  return $::env($name)
}

set corner [flat_input FLAT_CORNER]
set mode [flat_input FLAT_MODE]
set out [flat_input FLAT_OUT]
file mkdir $out

# liberty
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set kit_libs [file join [flat_input FLOW_HOME] platforms asap7 lib NLDM]
set run_libs [flat_input FLAT_LIBERTY]
file mkdir $run_libs
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $kit_libs/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1 while its clock arcs
  # carry the kit's when condition, which leaves every gated register untimed in shift.
  # A run-time copy drops that condition.
  set seq asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  if {![file exists $run_libs/$seq]} {
    set channel [open $kit_libs/$seq]
    set text [read $channel]
    close $channel
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {!$count} {
      flat_fail "$seq has no ICG clock condition to remove: check the kit"
    }
    set channel [open $run_libs/$seq.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $run_libs/$seq.[pid] $run_libs/$seq
  }
  lappend libs $run_libs/$seq
}
# the SRAM and register-file views have one corner only
lappend libs $kit_libs/fakeram7_256x256.lib $kit_libs/fakeregfile_64x64.lib

suppress_msg 1212
foreach lib $libs {
  if {![file exists $lib]} {
    flat_fail "no liberty $lib"
  }
  read_liberty $lib
}

# netlists
# No view of dmm_slice is read, so link_design takes the slice's own netlist for every copy.
set top_netlist [flat_input FLAT_TOP_NETLIST]
set slice_netlist [flat_input FLAT_SLICE_NETLIST]
read_verilog $top_netlist
read_verilog $slice_netlist
if {![link_design -no_black_boxes kiamara_dmm]} {
  flat_fail "kiamara_dmm does not link from $top_netlist and $slice_netlist"
}
set slices [lsort [lmap cell [get_cells -filter "ref_name == dmm_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
  flat_fail "$top_netlist instantiates no dmm_slice"
}
puts "slice copies: $slices"

# parasitics
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set slice_spef [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : ""}]
if {$top_spef eq "" && $slice_spef eq ""} {
  puts "NOTE no parasitics were read: every wire counts as zero, so slacks are optimistic"
} elseif {$top_spef eq "" || $slice_spef eq ""} {
  flat_fail "parasitics are given for one level only"
} else {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }

  # A name that differs between a netlist and its SPEF leaves the net unannotated. Drivers
  # of nets without a load (unread inputs, spare macro outputs, tree dummy loads) don't count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count names partial]} {
    flat_fail "the parasitic annotation report could not be read"
  }
  set missing {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net in {NULL {}}} {
      set loads [expr {![llength $driver]}]
    } else {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
      lappend missing $name
    }
  }
  puts "parasitics: $count unannotated drivers, [llength $missing] of them with loads, $partial partly annotated"
  if {[llength $missing] || $partial} {
    flat_fail "nets without parasitics, first [lrange $missing 0 9]"
  }
}

# constraints
set ideal [expr {[info exists ::env(FLAT_IDEAL)] && $::env(FLAT_IDEAL)}]
if {$ideal} {
  puts "NOTE clocks are ideal: the netlists have no clock tree"
} else {
  set ::clock_tree_built 1
}
set sdc [flat_input FLAT_SDC]

# The port budgets count from the register nearest the mean arrival at the top's
# own registers, the insertion that the block presents. Linked flat, at_mean_arrival
# would take the mean over the slices' registers too, which came later than the
# top's in the first layout of release 1.2 and moved every budget by 15.7 ps. The
# reference pins are taken from sign-off's own run of the top in the same mode and
# corner instead.
set reference_map {}
if {[info exists ::env(FLAT_REFERENCE_SDC)] && $::env(FLAT_REFERENCE_SDC) ne ""} {
  set reference_sdc $::env(FLAT_REFERENCE_SDC)
  if {![file exists $reference_sdc]} {
    flat_fail "no constraints of sign-off's run at $reference_sdc"
  }
  set channel [open $reference_sdc]
  set effective [read $channel]
  close $channel
  foreach clock {clk clk_half} {
    set pattern [string map [list CLOCK $clock] {-clock \[get_clocks \{CLOCK\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]}]
    set names {}
    foreach line [split $effective \n] {
      if {[regexp -- $pattern $line -> name]} {
        dict set names $name 1
      }
    }
    if {[dict size $names] != 1} {
      flat_fail "sign-off's constraints in $reference_sdc name [dict size $names] reference pins for $clock"
    }
    set name [lindex [dict keys $names] 0]
    lappend reference_map "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
    puts "NOTE port budgets on $clock from $name, as in sign-off's run"
  }
}

# every file that the constraints source is read through the map
set reference_hits 0
rename ::source ::flat_source
proc ::source {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {call reference} $::reference_map {
    incr ::reference_hits [regexp -all -- [string map {[ \\[ ] \\]} $call] $text]
  }
  set outer [info script]
  info script $file
  set code [catch {uplevel #0 [string map $::reference_map $text]} result options]
  info script $outer
  return -options $options $result
}
source $sdc
rename ::source {}
rename ::flat_source ::source
if {[llength $reference_map] && $reference_hits < [llength $reference_map] / 2} {
  flat_fail "the constraints asked at_mean_arrival for $reference_hits of [expr {[llength $reference_map] / 2}] clocks"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# The slice's constraints give its register-file banks, which have a typical view only,
# twice the derate. The top's constraints never name them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  puts "NOTE extra constraints from $::env(FLAT_EXTRA)"
  source $::env(FLAT_EXTRA)
}

# clock_report.tcl takes over here
if {[info exists flat_load_only]} {
  return
}

# worst slack and endpoint of each level
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

proc worst_by_level {side} {
  set worst {}
  set failing {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_property $path endpoint]
    set level [level_of $endpoint]
    set slack [get_property $path slack]
    dict set failing $level [get_full_name $endpoint] 1
    if {![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack [get_full_name $endpoint]]
    }
  }
  set rows {}
  foreach level [concat top $::slices] {
    if {[dict exists $worst $level]} {
      lassign [dict get $worst $level] slack endpoint
      dict set rows $level [list $slack [dict size [dict get $failing $level]] $endpoint]
      continue
    }
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -to [level_ends $level]]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      dict set rows $level [list [get_property $path slack] 0 [get_full_name [get_property $path endpoint]]]
    } else {
      dict set rows $level [list {} 0 {}]
    }
  }
  return $rows
}

# path ends of a level, the top's outputs included
proc level_ends {level} {
  if {![info exists ::ends]} {
    set ::ends {}
    foreach pin [all_registers -data_pins] {
      dict lappend ::ends [level_of $pin] $pin
    }
    dict lappend ::ends top {*}[all_outputs]
  }
  return [expr {[dict exists $::ends $level] ? [dict get $::ends $level] : {}}]
}

set table [open $out/flat_timing_$mode.$corner.tsv w]
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    flat_fail "$mode $corner: no $check path is constrained"
  }
  set wns [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $table [join [list total $mode $corner $check $wns $tns $endpoint] \t]
  dict for {level entry} [worst_by_level $side] {
    lassign $entry slack failing end
    puts $table [join [list level $mode $corner $check $level $slack $failing $end] \t]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/flat_timing_$mode.$corner.$check.rpt
}
close $table
puts "flat timing $mode $corner: $out/flat_timing_$mode.$corner.tsv"
