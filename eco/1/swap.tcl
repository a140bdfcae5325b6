read_db $::env(ECO_SWAP_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set channel [open $::env(ECO_SWAP_LIST)]
set swaps 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no instance $name or master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco: $name could not take $master_name"
  }
  incr swaps
}
close $channel
puts "eco: $swaps cells swapped"

# The database came back from DEF, which keeps no core box, and the core was taken
# from the rows. The start's core box goes back.
set channel [open $::env(ECO_CORE_FILE)]
lassign [read $channel] x0 y0 x1 y1
close $channel
set core [odb::Rect]
$core init $x0 $y0 $x1 $y1
$block setCoreArea $core
puts "eco: core $x0 $y0 $x1 $y1"
write_db $::env(ECO_SWAP_OUT)
