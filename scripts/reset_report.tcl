# run by scripts/flat_timing.sh --resets, one session for each mode and corner

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# the synchronizers' last stages, the top's unit registers and each slice's own register
set registers {
  u_core_reset_sync/stage2_n$_DFF_P_
  u_axi_reset_sync/stage2_n$_DFF_P_
  buffer_reset$_DFF_P_
  counter_reset$_DFF_P_
  dispatch_reset$_DFF_P_
  exchange_reset$_DFF_P_
  merge_reset$_DFF_P_
  slice_rst_n[0]$_DFF_P_
  slice_rst_n[1]$_DFF_P_
  slice_rst_n[2]$_DFF_P_
  slice_rst_n[3]$_DFF_P_
}
foreach slice $::slices {
  lappend registers $slice/reset_n_q\$_DFF_P_
}

set check [dict get {slow setup fast hold typical setup} $corner]
set side [dict get {setup max hold min} $check]
set report [open $out/reset_report_$mode.$corner.tsv w]
set failures 0
foreach name $registers {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    puts $report "FAIL\t$name\t--\t--\tno such register"
    incr failures
    continue
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set paths [find_timing_paths -from $cell -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $report "FAIL\t$name\t$loads\t--\tno constrained $check path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set status [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    incr failures
  }

  # the scan hop out of the register is usually the worst hold path, so the worst path
  # into the logic that the register resets is given as well
  set logic "--\t--"
  foreach other $paths {
    set end [get_full_name [get_property $other endpoint]]
    if {![string match */SI $end]} {
      set logic [format "%.1f\t%s" [get_property $other slack] $end]
      break
    }
  }
  puts $report [format "%s\t%s\t%d\t%.1f\t%s\t%s" $status $name $loads $slack [get_full_name [get_property $path endpoint]] $logic]
}
close $report
exit [expr {$failures ? 1 : 0}]
