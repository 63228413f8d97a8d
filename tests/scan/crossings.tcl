# Clock crossings and the scan_en fall, one mode at one corner, on a final
# database and its extracted wires
set mode $::env(CROSSINGS_MODE)
set corner $::env(CROSSINGS_CORNER)
set out $::env(CROSSINGS_OUT)
set database $::env(CROSSINGS_DB)
set spef $::env(CROSSINGS_SPEF)
set constraints $::env(CROSSINGS_CONSTRAINTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

foreach {name file} [list database $database parasitics $spef constraints $constraints/$mode.sdc] {
  if {![file readable $file]} {
    error "crossings: the $name $file is missing"
  }
}
if {[lsearch -exact {capture func shift} $mode] < 0 || [lsearch -exact {ss ff} $corner] < 0} {
  error "crossings: no reading for $mode at $corner"
}
foreach name {DAC_PERIOD_PS CTL_PERIOD_PS SCAN_PERIOD_PS} {
  if {![info exists ::env($name)]} {
    error "crossings: $name is not set, so the grade's clocks are unknown"
  }
}

# Database, one corner's Liberty, wires
read_db $database
source flow/corner_libraries.tcl
read_corner_libraries $corner
read_spef $spef

# Every loaded driver needs its wire
source tests/read_extracted.tcl
check_annotation crossings $spef

# Constraints
# The mode files source constraints/common.tcl by that path, so a folder
# other than constraints/ gets its own common.tcl put in.
set file [open $constraints/$mode.sdc]
set text [read $file]
close $file
set text [string map [list {source constraints/common.tcl} "source $constraints/common.tcl"] $text]
set sdc $out/${mode}_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    error "crossings: $constraints/$mode.sdc does not read clean: $line"
  }
}

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

proc start_name {path_end} {
  return [get_full_name [[[$path_end path] start_path] pin]]
}

set figures [open $out/${mode}_$corner.txt w]
puts $figures "crossings $mode $corner"
puts $figures "database $database"
puts $figures "parasitics $spef"
puts $figures "constraints $constraints/$mode.sdc"
puts $figures "periods dac $::env(DAC_PERIOD_PS) ctl $::env(CTL_PERIOD_PS) scan $::env(SCAN_PERIOD_PS)"

# Crossing slack, each way: scan_clk and dac_clk in capture, ctl_clk and
# dac_clk in func
# Every endpoint keeps its worst path, so the count is of endpoints. The
# crossing bounds of the constraints are timed as written, and an endpoint
# that no bound covers counts as unbounded.
proc crossing {delay from to} {
  global figures out mode corner
  set check [dict get {max setup min hold} $delay]
  set path_ends [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    puts $figures "slack $check $from $to none"
    return
  }
  set negative 0
  set unbounded 0
  foreach path_end $path_ends {
    if {[$path_end slack] < 0} {
      incr negative
    }
    if {![$path_end is_path_delay]} {
      incr unbounded
    }
  }
  set worst [lindex $path_ends 0]
  puts $figures "slack $check $from $to [ps [$worst slack]] endpoints [llength $path_ends] negative $negative\
    unbounded $unbounded from [start_name $worst] to [get_full_name [$worst pin]]"
  report_checks -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 \
    >> $out/paths_${mode}_$corner.rpt
}

file delete $out/paths_${mode}_$corner.rpt
sta::find_timing
if {$mode eq "capture"} {
  set delays [dict get {ss max ff min} $corner]
  set pairs {scan_clk dac_clk dac_clk scan_clk}
} elseif {$mode eq "func"} {
  set delays [dict get {ss {max min} ff min} $corner]
  set pairs {ctl_clk dac_clk dac_clk ctl_clk}
}

# The mode's worst slack, for a look against the flow's final report
if {$mode ne "shift"} {
  foreach delay $delays {
    puts $figures "worst [dict get {max setup min hold} $delay] [ps [sta::worst_slack_cmd $delay]]"
    foreach {from to} $pairs {
      crossing $delay $from $to
    }
  }
}

# Fall of scan_en ahead of the scan_clk edge that enters capture
# The shift set-up holds at that edge, since every scan leg latched its
# enable while scan_clk was low. With scan_en freed, the latest fall at the
# pin that an endpoint takes at that edge is its arrival at the port plus its
# slack, and the lead is the time from there to the edge at the scan_clk pin.
# It includes the setup time, the derates and the setup uncertainty.
if {$mode eq "shift"} {
  if {$corner ne "ss"} {
    error "crossings: the scan_en lead is read at SS"
  }
  unset_case_analysis [get_ports scan_en]
  sta::find_timing

  set leads [dict create controller {} scan_enable {} clock_gate {} other {}]
  foreach path_end [find_timing_paths -path_delay max -fall_from [get_ports scan_en] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || [get_name $clock] ne "scan_clk"} {
      continue
    }
    set start_arrival [[[$path_end path] start_path] arrival]
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set lead [expr {[$clock period] - $start_arrival - [$path_end slack]}]
    if {[get_ports -quiet $name] ne ""} {
      set kind other
    } elseif {[string match u_occ_*/scan_on*/D $name]} {
      set kind controller
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match SDF* $cell] && [$pin port_name] eq "SE"} {
        set kind scan_enable
      } elseif {[string match ICG* $cell] && [$pin port_name] eq "SE"} {
        set kind clock_gate
      } else {
        set kind other
      }
    }
    dict lappend leads $kind [list $lead $name]
  }

  foreach kind {controller scan_enable clock_gate other} {
    set sorted [lsort -real -decreasing -index 0 [dict get $leads $kind]]
    if {[llength $sorted] == 0} {
      puts $figures "lead $kind none"
      continue
    }
    lassign [lindex $sorted 0] lead name
    puts $figures "lead $kind [ps $lead] endpoints [llength $sorted] to $name"
  }
  foreach controller {u_occ_dac u_occ_fb} {
    set found ""
    foreach sample [dict get $leads controller] {
      if {[string match $controller/* [lindex $sample 1]]} {
        set found $sample
      }
    }
    if {$found eq ""} {
      puts $figures "lead $controller none"
    } else {
      puts $figures "lead $controller [ps [lindex $found 0]] to [lindex $found 1]"
      report_checks -path_delay max -fall_from [get_ports scan_en] -to [get_pins [lindex $found 1]] \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 \
        >> $out/paths_${mode}_$corner.rpt
    }
  }
  set worst_gate [lindex [lsort -real -decreasing -index 0 [concat [dict get $leads scan_enable] [dict get $leads clock_gate]]] 0 1]
  if {$worst_gate ne ""} {
    report_checks -path_delay max -fall_from [get_ports scan_en] -to [get_pins $worst_gate] \
      -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 \
      >> $out/paths_${mode}_$corner.rpt
  }
}

puts $figures "end"
close $figures
puts "crossings: read $mode $corner"
