# Context check of one mode's timing model: the model, placed alone in a
# wrapper and timed with its boundary constraints, against the block's own
# timing of the same mode and corner at every port

set platform $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set check_dir $view_dir/checks
source flow/views_ports.tcl

# The model is the one of the block's corner unless VIEW_MODEL_CORNER names
# another, which is how the check is shown failing.
set model_corner $corner
if {[info exists ::env(VIEW_MODEL_CORNER)] && $::env(VIEW_MODEL_CORNER) ne ""} {
  set model_corner $::env(VIEW_MODEL_CORNER)
}
set model ${mode}_$model_corner

# Tolerances, derived in the integration notes. The model's checks carry no
# OCV, which is worth the derate on a check's span, and its arcs are timed
# with an ideal edge at every port, which the margin covers for each port of
# a check.
set derate 0.05
set margin [dict get {ss 10.0 ff 5.0} $corner]

# the driving cell of the boundary constraints, and the model
set tag [dict get {ss SS ff FF} $model_corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
set read_log $check_dir/read_context_$model.log
log_begin $read_log
read_liberty $view_dir/txeq_$model.lib

# wrapper with the block's ports
set ports [netlist_ports $view_dir/txeq.v]
set names {}
set declarations {}
set connections {}
foreach port $ports {
  lassign $port name direction msb lsb
  lappend names $name
  lappend declarations [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
  lappend connections ".$name\($name\)"
}
set wrapper $check_dir/context_$model.v
set output [open $wrapper w]
puts $output "module txeq_context ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  txeq u_block ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design txeq_context

read_sdc $view_dir/boundary/txeq_$model.sdc
log_end

# The boundary constraints must read without a message.
set source [open $read_log]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $source]]
close $source
if {[llength $messages]} {
  puts [join [lrange $messages 0 19] \n]
  error "views: [llength $messages] warnings reading the model and boundary/txeq_$model.sdc"
}

set model_figures [port_timing [port_bits $ports]]

# Only ports with a budget are compared. The asynchronous inputs are bounded
# to their synchronizers' first stages, which the model does not have.
set source [open $view_dir/boundary/txeq_$model.sdc]
set budgeted {}
foreach {line name} [regexp -all -inline -line {^set_(?:input|output)_delay .* \[get_ports \{([^\}]+)\}\]$} [read $source]] {
  lappend budgeted $name
}
close $source
set budgeted [lsort -unique $budgeted]

# the block's figures, written by views_block.tcl
set block_file $check_dir/block_${mode}_$corner.txt
set source [open $block_file]
set block_figures [dict create]
foreach line [split [read $source] \n] {
  if {[regexp {^(\S+) \S+ (\S+ \S+ \S+ \S+ \S+ \S+)$} $line -> name values]} {
    dict set block_figures $name [split $values]
  }
}
close $source

# Port by port. Setup and hold at inputs may differ by the derate on the
# span, output setup and the latest arrival by the margin alone. The model
# keeps only the longest path to an output, so its earliest arrival and
# output hold may read later and better than the block's, never earlier.
set report [open $check_dir/context_${mode}_$corner.txt w]
puts $report "# model txeq_$model against the block's timing of $mode at $corner, ps"
puts $report "# port figure block model difference allowed"
set failures 0
set compared 0
set worst [dict create]
foreach row $model_figures {
  set name [lindex $row 0]
  if {$name ni $budgeted} {
    continue
  }
  if {![dict exists $block_figures $name]} {
    error "views: no block timing for port $name in $block_file"
  }
  set block_row [dict get $block_figures $name]
  set spans [dict create setup [lindex $block_row 4] hold [lindex $block_row 5]]
  foreach figure {setup hold latest earliest} model_value [lrange $row 2 5] block_value [lrange $block_row 0 3] {
    if {$model_value eq "-" && $block_value eq "-"} {
      continue
    }
    if {$model_value eq "INF" && $block_value eq "INF"} {
      continue
    }
    if {"INF" in [list $model_value $block_value] || "-" in [list $model_value $block_value]} {
      puts $report "$name $figure $block_value $model_value missing"
      incr failures
      continue
    }
    set difference [expr {$model_value - $block_value}]
    set output_port [expr {[lindex $row 1] eq "output"}]
    if {!$output_port} {
      set allowed [format %.1f [expr {$derate * [dict get $spans $figure] + 2 * $margin}]]
      set fault [expr {abs($difference) > $allowed}]
    } elseif {$figure in {setup latest}} {
      set allowed $margin
      set fault [expr {abs($difference) > $allowed}]
    } else {
      set allowed "-$margin"
      set fault [expr {$difference < -$margin}]
    }
    set class [expr {$output_port ? "output_$figure" : "input_$figure"}]
    if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
      dict set worst $class [list $difference $name]
    }
    puts $report [format "%s %s %.2f %.2f %+.2f %s%s" $name $figure $block_value $model_value $difference $allowed \
      [expr {$fault ? " over" : ""}]]
    incr failures $fault
    incr compared
  }
}
close $report

foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] difference name
  puts [format "views: %s at %s, %s, worst difference %+.1f ps at %s" $mode $corner [string map {_ " "} $class] $difference $name]
}
puts "views: context of txeq_$model against $mode at $corner, [llength $budgeted] ports with a budget, $compared figures, $failures outside"
if {$failures} {
  error "views: $failures port figures of txeq_$model outside the tolerance or missing on one side, see [file tail $check_dir]/context_${mode}_$corner.txt"
}
