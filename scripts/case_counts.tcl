# What each case analysis of one mode holds constant, on a routed database

set input_db $::env(CASE_DB)
source flow/common.tcl
set mode $::env(CASE_MODE)

# Case analysis calls with their line in the constraints. The timer looks up
# an SDC line from its own call frames and fails behind a wrapper, so that
# lookup is stubbed.
set cases {}
proc ::sta::sdc_filename {} { return SDC }
proc ::sta::sdc_file_line {} { return 1 }
rename ::sta::set_case_analysis ::sta::real_set_case_analysis
proc ::sta::set_case_analysis {value pins} {
  set line ?
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file tail [dict get $frame file]] eq "common.tcl"} {
      set line [dict get $frame line]
      break
    }
  }
  lappend ::cases [list $line $value $pins]
  real_set_case_analysis $value $pins
}
if {[info commands ::set_case_analysis] ne ""} {
  rename ::set_case_analysis {}
}
interp alias {} ::set_case_analysis {} ::sta::set_case_analysis

# Mode constraints on the extracted wires, clocks propagated
set ::clock_tree_built 1
source constraints/$mode.sdc
read_spef -corner ss $::env(CASE_SPEF)
if {![llength $cases]} {
  error "case_counts: constraints/$mode.sdc sets no case analysis"
}

# Recovery, removal and gating checks on, as in sign-off, so that set pins and
# gate inputs count as endpoints
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::find_timing

proc clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    dict set found [get_full_name $pin] [list [sta::pin_sim_logic_value $pin] $clocks]
  }
  return $found
}
set clocks_with [clock_pins]

# Each case lifted in turn
foreach case $cases {
  lassign $case line value pins
  unset_case_analysis $pins
  sta::find_timing
  set endpoints [sta::endpoints]
  set clocks_without [clock_pins]
  sta::real_set_case_analysis $value $pins
  sta::find_timing

  set held_ends 0
  foreach pin $endpoints {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held_ends
    }
  }
  set held_clocks 0
  set changed_clocks 0
  dict for {pin state} $clocks_with {
    lassign $state level clocks
    lassign [dict get $clocks_without $pin] level_without clocks_without_case
    if {$level in {0 1} && $level_without ni {0 1}} {
      incr held_clocks
    }
    if {$clocks ne $clocks_without_case} {
      incr changed_clocks
    }
  }
  set names [lmap pin $pins { get_full_name $pin }]
  puts "case_counts: $mode line $line, $value on $names: $held_ends endpoints held, $held_clocks clock pins held, $changed_clocks clock pins change clocks"
}
