read_db $::env(ECO_START)
set box [[ord::get_db_block] getCoreArea]
set channel [open $::env(ECO_CORE_FILE) w]
puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
close $channel
