# Ports of the hand-off netlist, and the timing seen at them

# {name direction msb lsb} for every port of module txeq, msb and lsb empty
# for a single bit
proc netlist_ports {netlist} {
  set source [open $netlist]
  set ports {}
  set inside 0
  while {[gets $source line] >= 0} {
    if {!$inside} {
      set inside [regexp {^module txeq\M} $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $source
  if {![llength $ports]} {
    error "views: no port of module txeq in $netlist"
  }
  return $ports
}

# {bit direction} for every bit of those ports
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
      lappend bits [list $name $direction]
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits [list "$name\[$bit\]" $direction]
    }
  }
  return $bits
}

# a figure in ps, or INF where OpenSTA has none
proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.2f $value]
}

# Worst setup and hold slack at every port, for outputs the latest and
# earliest arrival from the clock edge, and for inputs the span of each of
# the two worst paths (data path from the port plus the capturing clock's
# latency), all in ps. A port without a check reads INF, a figure that does
# not apply "-". Clock ports are left out.
proc port_timing {bits} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # Spans come from one search a side over every path from the inputs,
  # because a search from each input alone took three minutes. Each input
  # takes the span of its worst path. An input that the search misses gets
  # the longest span seen.
  set inputs {}
  foreach bit $bits {
    lassign $bit name direction
    if {$direction eq "input" && [lsearch -exact $clock_ports $name] < 0} {
      lappend inputs [get_ports $name]
    }
  }
  set spans [dict create]
  set worst [dict create]
  set longest [dict create max 0.0 min 0.0]
  foreach kind {max min} {
    set ends [find_timing_paths -from $inputs -path_delay $kind -group_path_count 1000000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach end $ends {
      set first [lindex [get_property $end points] 0]
      set start [get_full_name [get_property $first pin]]
      set slack [$end slack]
      set span [expr {1e12 * ([$end data_arrival_time] + [$end target_clk_delay]) - [get_property $first arrival]}]
      if {![dict exists $worst $kind $start] || $slack < [dict get $worst $kind $start]} {
        dict set worst $kind $start $slack
        dict set spans $kind $start $span
      }
      dict set longest $kind [expr {max([dict get $longest $kind], $span)}]
    }
    set own [expr {[dict exists $spans $kind] ? [dict size [dict get $spans $kind]] : 0}]
    puts "views: [llength $inputs] inputs, $own with a $kind path of their own"
  }

  set figures {}
  foreach bit $bits {
    lassign $bit name direction
    if {[lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    set port [get_ports $name]
    if {$direction eq "output"} {
      set slacks {}
      set arrivals {}
      foreach kind {max min} {
        set ends [find_timing_paths -to $port -path_delay $kind]
        if {[llength $ends] == 0} {
          lappend slacks INF
          lappend arrivals INF
        } else {
          lappend slacks [picoseconds [expr {1e12 * [[lindex $ends 0] slack]}]]
          lappend arrivals [picoseconds [expr {1e12 * [[lindex $ends 0] data_arrival_time]}]]
        }
      }
      lappend figures [list $name $direction {*}$slacks {*}$arrivals - -]
      continue
    }

    # An input that drives nothing has no check. OpenSTA still gives its
    # vertex a slack.
    set loads 0
    foreach net [get_nets -quiet $name] {
      foreach pin [get_pins -quiet -of_objects $net] {
        incr loads [expr {[get_property $pin direction] eq "input"}]
      }
    }
    set row [list $name $direction]
    foreach kind {max min} {
      if {$loads} {
        lappend row [picoseconds [get_property $port slack_$kind]]
      } else {
        lappend row INF
      }
    }
    lappend row - -
    foreach kind {max min} {
      if {[dict exists $spans $kind $name]} {
        lappend row [picoseconds [dict get $spans $kind $name]]
      } else {
        lappend row [picoseconds [dict get $longest $kind]]
      }
    }
    lappend figures $row
  }
  return $figures
}
