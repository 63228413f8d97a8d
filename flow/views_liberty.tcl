# A timing model read back in OpenSTA, with the block's ports

set view_dir $::env(VIEW_DIR)
set check_dir $view_dir/checks
file mkdir $check_dir
source flow/views_ports.tcl

set wanted [dict create]
foreach bit [port_bits [netlist_ports $view_dir/txeq.v]] {
  dict set wanted {*}$bit
}

# One library a session: with two libraries that hold the same cell, OpenSTA
# takes the second as a corner of the first and warns about every arc that
# the two do not share.
set library $::env(VIEW_LIBRARY)
set faults {}

# Any warning or error while reading fails the model.
set read_log $check_dir/read_$library.log
log_begin $read_log
read_liberty $view_dir/$library.lib
log_end
set source [open $read_log]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $source]]
close $source
foreach message $messages {
  lappend faults $message
}

if {[llength [get_lib_cells -quiet $library/txeq]] != 1} {
  error "views: $library.lib has no cell txeq"
}

# Bit by bit against the netlist. The supply pins come from the database
# and have no arcs.
set found [dict create]
foreach pin [get_lib_pins $library/txeq/*] {
  if {![$pin is_bus]} {
    dict set found [get_full_name $pin] [get_property $pin direction]
  }
}
dict for {name direction} $wanted {
  if {![dict exists $found $name]} {
    lappend faults "port $name missing"
  } elseif {[dict get $found $name] ne $direction} {
    lappend faults "port $name is [dict get $found $name], the netlist's is $direction"
  }
}
dict for {name direction} $found {
  if {![dict exists $wanted $name] && $name ni {VDD VSS}} {
    lappend faults "port $name is not in the netlist"
  }
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "views: [llength $faults] faults in $library.lib"
}
puts "views: $library.lib read without a message, with the [dict size $wanted] ports of the netlist"
