# Boundary constraints for one mode's timing model at one corner, from the
# mode's hand-off SDC. Sourced by views.tcl once the model is written.
#
# A port budget counts from a register's clock pin inside the block
# (-reference_pin), which the model does not have. Each such delay is moved to
# the clock port by that pin's clock arrival here, the late one for -max and
# the early one for -min: an input delay grows by it and an output delay
# shrinks by it. The clock ports get their driving cell first, as in the
# hand-off SDC, because the model's clock pin is driven by it at the top too.
# Statements on inner pins, cells or library cells are left out, since the
# model has none of them.

set source [open $view_dir/txeq_$mode.sdc]
set text [regsub -all {\\\n\s*} [read $source] " "]
close $source

# clock drivers
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set drivers 0
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell .* \[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    eval $line
    incr drivers
  }
}
if {$drivers != [llength $clock_ports]} {
  error "views: $drivers driving cells for the [llength $clock_ports] clock ports of $mode"
}

# Timing first: asking a pin for its arrival before the graph is built
# crashes OpenROAD.
report_worst_slack -max

file mkdir $view_dir/boundary
set boundary_sdc $view_dir/boundary/txeq_${mode}_$corner.sdc
set boundary [open $boundary_sdc w]
puts $boundary "# txeq $mode mode at $corner, boundary of the timing model txeq_${mode}_$corner.lib (written by flow/views_boundary.tcl)"
set kept 0
set moved 0
set left_out 0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line] || [string match "current_design *" $line]} {
    continue
  }
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
        -> command delay middle reference rest]} {
    set side [expr {[string match "* -max*" " $middle"] ? "max" : "min"}]
    set pin [get_pins $reference]
    set arrival [get_property $pin arrival_${side}_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "views: no $side clock arrival at $reference for the $mode boundary"
    }
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + $arrival}]
    } else {
      set delay [expr {$delay - $arrival}]
    }
    puts $boundary [format "%s %.2f %s %s" $command $delay $middle $rest]
    incr moved
  } elseif {[regexp {get_pins|get_cells|get_lib_cells|get_nets|-reference_pin} $line]} {
    incr left_out
  } elseif {$mode eq "shift" && [regexp {^set_case_analysis \S+ \[get_ports \{scan_en\}\]$} $line]} {
    # scan_en stays free in shift, as in the model
    incr left_out
  } else {
    puts $boundary $line
    incr kept
  }
}
close $boundary
if {$moved == 0} {
  error "views: no port delay with a reference pin in the $mode constraints"
}
puts "views: boundary/txeq_${mode}_$corner.sdc written, $moved port delays moved to the clock ports, $kept statements kept, $left_out on inner objects left out"
