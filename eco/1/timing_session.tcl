set root $::env(KIAMARA_ROOT)
set out [file normalize $::env(ECO_OUT)]
set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
set spef $::env(ECO_TIMING_SPEF)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}

# liberty of one corner
set kit $platform/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $out/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# the SRAM and register-file views have one corner only
read_liberty $kit/fakeram7_256x256.lib
read_liberty $kit/fakeregfile_64x64.lib
read_liberty $::env(ECO_TIMING_SLICE)

read_db [file normalize $::env(ECO_ODB)]
source [file dirname [file normalize [info script]]]/names.tcl

# The SPEF's divider is '|', and the reader takes the session's in place of the file's.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::spef] 1]
  read_spef $::spef
  sta::set_path_divider /
}
read_parasitics

# constraints
set ::clock_tree_built 1
cd $root
source constraints/kiamara_dmm.$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for the mean arrival, each net keeps the reduced model it
# had then, and set_load no longer reaches it. The parasitics are read again.
read_parasitics

# nets with loads and no parasitics, as an unrouted net of the change would be
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed {}
foreach line [split $annotation \n] {
  dict set listed [string map {\\ {}} [string trim $line]] 1
}
set bare {}
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} continue
  foreach pin $pins {
    if {[dict exists $listed [string map {\\ {}} [$pin getName]]]} {
      lappend bare [$net getName]
      break
    }
  }
}
set line "eco-timing: $mode $corner [llength $bare] loaded nets without parasitics"
if {[llength $bare]} {
  append line ", first [lrange $bare 0 4]"
}
puts $line

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# worst paths, one for each endpoint
foreach {delay check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_begin $out/${mode}_${corner}_$check.rpt
  sta::report_path_ends [lrange $ends 0 19]
  sta::redirect_file_end
}
puts [format "eco-timing: %s %s setup %.2f ps hold %.2f ps" $mode $corner $setup $hold]
