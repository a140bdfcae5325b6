# run by scripts/handoff_readback.sh: lef in openroad, the other kinds in sta
set kind $::env(READBACK_KIND)
set file $::env(READBACK_FILE)
set name $::env(READBACK_NAME)

proc finish {status text} {
  puts "$status $::kind $::file: $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Reads a file with one command and fails on an error or on any warning it gives.
proc read_clean {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    finish FAIL "$what: $error"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    finish FAIL "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

if {![file exists $file]} {
  finish FAIL "missing"
}

# abstract
if {$kind eq "lef"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  if {[catch {read_lef $file} error]} {
    finish FAIL $error
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    finish FAIL "no macro $name"
  }
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      lappend supplies "[$term getName] on [lsort -unique $layers]"
    }
  }
  finish PASS [format "%s %s, %.2f x %.2f um, %d pins, supplies: %s" [$master getType] $name \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [llength [$master getMTerms]] [join $supplies ", "]]
}

# timing model
if {$kind eq "liberty"} {
  read_clean "read_liberty" [list read_liberty $file]
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} {
    finish FAIL "no cell $name"
  }
  finish PASS "cell $name with [llength [get_lib_pins -quiet */$name/*]] pins"
}

# netlist, and with timing its parasitics and constraints
set corner $::env(READBACK_CORNER)
set library $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib*]
  }
}
foreach lib $::env(READBACK_LIBS) {
  read_clean "read_liberty [file tail $lib]" [list read_liberty $lib]
}
set netlist [expr {$kind eq "netlist" ? $file : $::env(READBACK_NETLIST)}]
read_clean "read_verilog [file tail $netlist]" [list read_verilog $netlist]
if {[catch {link_design -no_black_boxes $name} linked] || !$linked} {
  finish FAIL "$name does not link from [file tail $netlist]"
}
set instances [llength [get_cells -hierarchical *]]
if {$kind eq "netlist"} {
  set blocks [lsort [lmap cell [get_cells -quiet -filter "ref_name == dmm_slice" *] {get_name $cell}]]
  finish PASS "$name links with $instances instances, dmm_slice netlist in [expr {[llength $blocks] ? $blocks : {none}}]"
}

set sdc $::env(READBACK_SDC)
if {![file exists $sdc]} {
  finish FAIL "missing [file tail $sdc]"
}
read_clean "read_spef" [list read_spef $file]
read_clean "read_sdc [file tail $sdc]" [list read_sdc $sdc]
finish PASS "with [file tail $netlist] ($instances instances) and [file tail $sdc], [llength [all_clocks]] clocks"
