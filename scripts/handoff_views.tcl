# Views written from a routed database, one corner per session: with several corners
# loaded, write_timing_model would give every corner the slow clock-to-output.
#   HANDOFF_VIEW=model  the top's Liberty at HANDOFF_CORNER into HANDOFF_OUT, and at SS
#                       its LEF abstract
#   HANDOFF_VIEW=sdc    HANDOFF_SDC with every budget placed, written to HANDOFF_FILE
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set library $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib*]
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The SPEF's hierarchy divider is '|', since flat net names keep the '/' of their
# module, and the reader takes the session's divider instead of the file's.
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1

# constraints of one mode
if {$view eq "sdc"} {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $::env(HANDOFF_FILE).part
  file rename -force $::env(HANDOFF_FILE).part $::env(HANDOFF_FILE)
  exit
}

# The model is written from the functional SDC without set_driving_cell, which
# write_timing_model would count into every arc, and with test_mode left free, so
# that scan_out keeps its arcs for the chip's shift mode.
set out $::env(HANDOFF_OUT)
set sdc [open $::env(KIAMARA_ROOT)/constraints/kiamara_dmm.func.sdc]
set text [regsub -all -line {^\s*set_driving_cell.*$} [read $sdc] {}]
close $sdc
if {![regsub -line {^\s*set_case_analysis 0 \[get_ports test_mode\]\s*$} $text {} text]} {
  error "no case analysis on test_mode in the top's functional SDC"
}
set copy $::env(HANDOFF_WORK)/kiamara_dmm_model_$corner.sdc
set file [open $copy w]
puts $file $text
close $file
read_sdc $copy

# mean arrival at the top's registers, which the port budgets count from
set file [open $out/kiamara_dmm_insertion_$corner.txt w]
foreach clock {clk clk_half} {
  puts $file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $file

set model $out/kiamara_dmm_$corner.lib
write_timing_model -library_name kiamara_dmm_$corner -cell_name kiamara_dmm $model.part

# supplies as pg_pins
set voltage [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
set file [open $model.part]
set text [read $file]
close $file
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pin $text "pg_pin($net) {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]} {
    error "no $net pin in the timing model"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.part

if {$corner eq "SS"} {
  # The supply pins of the layout also hold the ends of the rails and of the M8
  # straps at the die edge, slivers of 18 to 40 nm that the chip grid must not use.
  # The abstract keeps the M9 straps alone, where the grid feeds the block.
  foreach net {VDD VSS} {
    set term [lindex [[[ord::get_db_block] findNet $net] getBTerms] 0]
    set boxes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach box $boxes {
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] {*}$box
    }
    $pin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $out/kiamara_dmm.lef
}
