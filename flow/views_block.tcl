# Hand-off netlist and SPEF of one corner read back in OpenSTA, and the
# block's own timing at its ports in one mode

set platform $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set check_dir $view_dir/checks
file mkdir $check_dir
source flow/views_ports.tcl
sta::set_thread_count $::env(PNR_THREADS)

# cell libraries of the corner
source flow/corner_libraries.tcl
read_corner_libraries $corner

# Netlist and SPEF. Every message of the read goes to its own log, and any
# warning there fails the check: OpenSTA only warns about a SPEF net that the
# netlist lacks.
set read_log $check_dir/read_${mode}_$corner.log
log_begin $read_log
read_verilog $view_dir/txeq.v
link_design txeq
read_spef $view_dir/txeq_$corner.spef
log_end
set source [open $read_log]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $source]]
close $source
if {[llength $messages]} {
  puts [join [lrange $messages 0 19] \n]
  error "views: [llength $messages] warnings reading the netlist and txeq_$corner.spef"
}

# A driver without parasitics fails only when its net has a load. Tie cells
# left without a load and the unused address bits are listed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {[llength [get_ports -quiet $name]]} {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads 0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      incr loads [expr {[get_property $pin direction] eq "input"}]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      incr loads [expr {[get_property $port direction] eq "output"}]
    }
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "views: no annotation summary from report_parasitic_annotation"
}
if {$partial} {
  error "views: $partial drivers partly without parasitics in txeq_$corner.spef"
}
if {$unannotated != $unloaded + [llength $missing]} {
  error "views: $unannotated unannotated drivers reported, [expr {$unloaded + [llength $missing]}] read"
}
if {[llength $missing]} {
  error "views: [llength $missing] loaded nets without parasitics in txeq_$corner.spef: [lrange $missing 0 9]"
}
puts "views: txeq.v and txeq_$corner.spef read, $unannotated drivers unannotated, none of them loaded"

# The mode's constraints, as the final report reads them
set ::clock_tree_built 1
source constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set figures [port_timing [port_bits [netlist_ports $view_dir/txeq.v]]]
set output [open $check_dir/block_${mode}_$corner.txt w]
puts $output "# port direction setup hold latest earliest setup_span hold_span, ps"
foreach row $figures {
  puts $output [join $row " "]
}
close $output
puts "views: block timing of [llength $figures] ports written for $mode at $corner"
