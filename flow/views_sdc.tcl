# A mode's constraints for the hand-off, and the same without the input
# driving cell for the timing models

source flow/views_setup.tcl

# The port budgets' reference registers are picked on the extracted wires, as
# in the final report.
read_spef $pnr_dir/6_final.spef
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $view_dir/txeq_$mode.sdc

# write_timing_model counts the driving cell into every arc of the model, and
# the top level counts its own driver again, so the models are written from a
# copy without it.
set source [open $view_dir/txeq_$mode.sdc]
set lines [split [read $source] \n]
close $source
file mkdir $view_dir/model
set copy [open $view_dir/model/txeq_$mode.sdc w]
set dropped 0
set continued 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line] || $continued} {
    incr dropped [expr {!$continued}]
    set continued [string match {*\\} $line]
  } else {
    puts $copy $line
  }
}
close $copy
if {$dropped == 0} {
  error "views: no set_driving_cell in the $mode constraints to leave out"
}
puts "views: $mode constraints written, $dropped driving cell lines left out of the model copy"
