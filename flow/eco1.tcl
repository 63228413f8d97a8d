# ECO 1: offset-binary samples, a metal-only change on release 1.0's final
# database. Steps, a session each: edit, route (flow/eco1_route.py), finish,
# and report for each mode.

set step $::env(ECO1_STEP)
set input_db $::env(ECO1_INPUT_DB)
source flow/common.tcl

set block [ord::get_db_block]
set msb_ports {dac_data[13] dac_data[27] dac_data[41] dac_data[55]}
set edited_file $report_dir/eco1_edited_nets.txt
set summary_file $report_dir/eco1.summary.rpt

proc report_line {text} {
  global summary_file
  puts "eco1: $text"
  set summary [open $summary_file a]
  puts $summary $text
  close $summary
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# dont_touch is cleared on each object that an edit changes and set again
# after it, because the netlist editor refuses a dont_touch cell or net
proc with_touch {objects body} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
  return [llength $held]
}

# Path of one sample MSB from its port back to the output register:
# port <- BUFx4 port buffer <- INVx1 <- register QN
proc msb_path {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: no port $port"
  }
  set buffer_out [driver_of [$bterm getNet]]
  if {$buffer_out eq "" || ![string match BUFx4* [master_of $buffer_out]]} {
    error "eco1: $port is not driven by a BUFx4 port buffer"
  }
  set buffer_in [signal_input_of [$buffer_out getInst]]
  set inverter_net [$buffer_in getNet]
  set inverter_out [driver_of $inverter_net]
  set path [dict create port $port buffer_in $buffer_in inverter_net $inverter_net]
  if {$inverter_out eq "" || ![string match INVx* [master_of $inverter_out]]} {
    return $path
  }
  set register_net [[signal_input_of [$inverter_out getInst]] getNet]
  set register_out [driver_of $register_net]
  if {$register_out ne "" && [[$register_out getMTerm] getName] eq "QN"
      && [regexp {^(SDF|DFF)} [master_of $register_out]]} {
    dict set path register_net $register_net
    dict set path register [[$register_out getInst] getName]
    dict set path inverter [[$inverter_out getInst] getName]
  }
  return $path
}

# Spare gates of the east cluster nearest the MSB pins: two INVx1 and two
# NOR2x1 whose B input stays on the cluster's tie-low net, so Y = !A
proc spare_inverters {} {
  global block msb_ports
  set pin_y 0
  foreach port $msb_ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_y [expr {$pin_y / [llength $msb_ports]}]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_east_\d+)_inverter_0$} [$inst getName] -> prefix]} {
      dict set clusters $prefix [expr {abs([lindex [$inst getLocation] 1] - $pin_y)}]
    }
  }
  if {[dict size $clusters] == 0} {
    error "eco1: no east spare cluster"
  }
  set prefix [lindex [lsort -stride 2 -index 1 -integer $clusters] 0]
  set gates {}
  foreach kind {inverter_0 inverter_1 nor2_0 nor2_1} {
    set inst [$block findInst ${prefix}_$kind]
    if {$inst eq "NULL"} {
      error "eco1: no spare ${prefix}_$kind"
    }
    lappend gates $inst
  }
  return $gates
}

if {$step eq "edit"} {
  file delete $summary_file
  set paths {}
  set direct 1
  foreach port $msb_ports {
    set path [msb_path $port]
    lappend paths $path
    if {![dict exists $path register_net]} {
      set direct 0
    }
  }
  if {[info exists ::env(ECO1_USE_SPARES)] && $::env(ECO1_USE_SPARES) eq "1"} {
    set direct 0
  }

  # Each edit removes a pin from a routed net or adds one. A net that loses a
  # pin loses its wire and is routed again. A net that gains one keeps its
  # wire, and the route step adds a link from the new pin to one of the
  # net's own pins (the links file), because some QN nets reach M5 and M6,
  # which a full reroute would change.
  set edited {}
  set stripped {}
  set links {}
  set cleared 0
  if {$direct} {
    # The port buffer's input moves from the inverter to the register's QN.
    # The inverter stays on QN with no load.
    foreach path $paths {
      set buffer_in [dict get $path buffer_in]
      set register_net [dict get $path register_net]
      set inverter_net [dict get $path inverter_net]
      incr cleared [with_touch [list [$buffer_in getInst] $register_net $inverter_net] {
        $buffer_in disconnect
        $buffer_in connect $register_net
      }]
      lappend edited $register_net $inverter_net
      lappend stripped $inverter_net
      lappend links [list [$register_net getName] [[$buffer_in getInst] getName] [[$buffer_in getMTerm] getName] \
        [dict get $path inverter] A]
      report_line [format "%s: port buffer %s moved from %s (%s out) to %s (%s QN)" \
        [dict get $path port] [[$buffer_in getInst] getName] [$inverter_net getName] \
        [dict get $path inverter] [$register_net getName] [dict get $path register]]
    }
  } else {
    # A spare inverter between the inverter's output and the port buffer.
    # The tie net is taken from the gate's pin, since the finish stage renames
    # the tie nets.
    foreach path $paths gate [spare_inverters] {
      set buffer_in [dict get $path buffer_in]
      set inverter_net [dict get $path inverter_net]
      set gate_in [$gate findITerm A]
      set gate_out [$gate findITerm Y]
      set tie_net [$gate_in getNet]
      set msb_net [odb::dbNet_create $block eco1_[string map {[ _ ] {}} [dict get $path port]]]
      incr cleared [with_touch [list $gate [$buffer_in getInst] $tie_net $inverter_net] {
        $gate_in disconnect
        $gate_in connect $inverter_net
        $gate_out connect $msb_net
        $buffer_in disconnect
        $buffer_in connect $msb_net
      }]
      lappend edited $inverter_net $tie_net $msb_net
      lappend stripped $inverter_net $tie_net
      report_line [format "%s: spare %s (%s) between %s and port buffer %s, on new net %s" \
        [dict get $path port] [$gate getName] [[$gate getMaster] getName] [$inverter_net getName] \
        [[$buffer_in getInst] getName] [$msb_net getName]]
    }
  }
  set edited [lsort -unique $edited]
  report_line "edits: [llength $edited] nets edited, dont_touch cleared and set again on $cleared objects"

  set list_file [open $edited_file w]
  foreach net $edited {
    puts $list_file [$net getName]
  }
  close $list_file
  foreach net [lsort -unique $stripped] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set links_file [open $report_dir/eco1_links.txt w]
  foreach link $links {
    puts $links_file [join $link \t]
  }
  close $links_file
  write_db $::env(ECO1_OUTPUT_DB)
  exit
}

# The route step is flow/eco1_route.py, which routes the edited nets alone

if {$step eq "finish"} {
  set output_dir $::env(ECO1_OUTPUT_DIR)

  # Fill goes back into the same gaps. No cell moved, so the filler placer
  # must find every row site taken.
  set fillers {}
  foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  set cells_before [llength [$block getInsts]]
  filler_placement -prefix FILLER_ECO1_ $fillers
  set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
  report_line "fill: $cells_added filler cells added, $cells_before cells in all"
  if {$cells_added != 0} {
    error "eco1: the filler placer found $cells_added free sites, so a cell moved"
  }
  global_connect
  check_placement -verbose

  write_db $output_dir/6_final.odb
  write_def $output_dir/6_final.def
  write_verilog $output_dir/6_final.v

  # Extraction only after the database is written (see flow/eco_route.tcl)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output_dir/6_final.spef
  exit
}

# Slack of the sample MSB ports and of the worst dac_data port, one mode,
# on a final database and its SPEF
if {$step eq "report"} {
  source flow/constraints.tcl
  set mode $::env(MODE)
  set label $::env(ECO1_LABEL)
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc eco1_$mode
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO1_SPEF)
  }
  set table [open $report_dir/eco1_ports_${mode}_$label.txt w]
  foreach port [concat $msb_ports {dac_data[*]}] {
    set fields [list $mode $label $port]
    foreach corner {ss ff} {
      foreach {kind check} {max setup min hold} {
        set worst ""
        foreach path [find_timing_paths -to [get_ports $port] -path_delay $kind -scenes $corner -group_path_count 100] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend fields "$corner $check" [expr {$worst eq "" ? "unconstrained" : [format %.1f $worst]}]
      }
    }
    puts $table [join $fields \t]
    puts "eco1: [join $fields { }]"
  }
  close $table
  exit
}

error "eco1: unknown step $step"
