set root $::env(KIAMARA_ROOT)
set odb [file normalize $::env(ECO_ODB)]
set out [file normalize $::env(ECO_OUT)]
file mkdir $out
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set here [file dirname [file normalize [info script]]]
set started [clock seconds]

# names as sign-off reads them
read_db $odb
source $here/names.tcl

# parasitics
# Cut resistances in ohms as sign-off sets them before extraction. The kit's LEF
# has the same values up to V8 and none on V9. One extraction serves every corner.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/kiamara_dmm.spef
write_spef $spef

# Flat names keep the '/' of their module, so sign-off's SPEF names '|' as the
# divider, and '/' stays part of each name.
exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $spef
puts "eco-timing: extracted in [expr {[clock seconds] - $started}] s"

# OpenSTA passes no rising edge through an ICG whose enable or test enable is held
# at 1 while its clock-to-output arc carries the kit's when condition, so sign-off
# times from a copy without it there. Power and pulse width keep theirs.
set kit $platform/lib/NLDM
file mkdir $out/liberty
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $kit/$name]
    set text [read $channel]
    close $channel
    set arc {(timing_type : combinational_\w+;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $arc $text {\1} text]} {
      error "$name has no ICG clock condition to remove"
    }
    set channel [open $out/liberty/$name w]
    puts -nonewline $channel $text
    close $channel
  }
}

# slice views, as sign-off's configuration names them
set config $root/signoff/kiamara_dmm_eco1.toml
set channel [open $config]
set text [read $channel]
close $channel
if {![regexp {name = "dmm_slice"[^\[]*\nlib = \{ slow = "([^"]+)", typical = "[^"]+", fast = "([^"]+)" \}} $text -> slow fast]} {
  error "no slow and fast view of dmm_slice in $config"
}
set slice_views [dict create SS $root/$slow FF $root/$fast]

# one session for each mode and corner, as sign-off times them
set sessions {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    set ::env(ECO_TIMING_MODE) $mode
    set ::env(ECO_TIMING_CORNER) $corner
    set ::env(ECO_TIMING_SPEF) $spef
    set ::env(ECO_TIMING_SLICE) [dict get $slice_views $corner]
    set log $out/${mode}_$corner.log
    set command [list openroad -no_splash -no_init -threads 1 -exit $here/timing_session.tcl]
    lappend sessions [list $mode $corner $log [open "|$command >& $log" w]]
  }
}

# results
set failed 0
foreach session $sessions {
  lassign $session mode corner log channel
  if {[catch {close $channel} message]} {
    puts "eco-timing: $mode $corner session failed: $message"
    incr failed
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^eco-timing: \S+ \S+ setup .*$} $text]} {
    puts "eco-timing: $mode $corner gave no slack, see $log"
    incr failed
    continue
  }
  puts [join [regexp -all -inline -line {^eco-timing: .*$} $text] \n]
}
puts "eco-timing: done in [expr {[clock seconds] - $started}] s"
if {$failed} {
  exit 1
}
