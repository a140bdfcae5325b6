# 200 ps on the wire into one bank's write clock pin, which only a report that
# measures the write clocks sees
set pin [lindex [get_pins -hierarchical */u_macro/wclk] 0]
set net [get_nets -of_objects $pin]
set driver [get_pins -of_objects $net -filter "direction == output"]
puts "NOTE 200 ps into [get_full_name $pin]"
set_assigned_delay -net -from $driver -to $pin 200
