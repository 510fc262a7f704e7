# Hand-off views of a routed level at one corner

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/handoff_budgets.tcl

set out $::env(HANDOFF_DIR)
read_db $build/6_final.odb

# Parasitics of this corner, scaled from the one extraction as sign-off scales them
read_corner_parasitics $build/6_final.spef
file rename -force $build/6_final_$corner.spef $out/${level}_$corner.spef

# Setup and hold value of every input against each clock port, worst over
# the endpoints, in ns. They are measured as write_timing_model measures
# them (arrival 0 at the port, data arrival less the capture clock's latency
# plus the check), but with the session's derates, which the model writer
# sets aside.
proc input_check_values {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] $clock
    }
  }
  set values {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    dict for {clock_port clock} $clock_ports {
      set_input_delay 0.0 -clock $clock $port
      # One search for both checks; the paths come worst first
      foreach edge {rise fall} {
        foreach path [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max \
                        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
          set check [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
          if {[dict exists $values $name $clock_port $check $edge]} continue
          set latency [$path target_clk_delay]
          set data [$path data_arrival_time]
          set value [expr {$check eq "setup" ? $data - $latency : $latency - $data}]
          dict set values $name $clock_port $check $edge [sta::time_sta_ui [expr {$value + [$path margin]}]]
        }
      }
      unset_input_delay -clock $clock $port
    }
  }
  return $values
}

# A copy of a Liberty view with each input's setup and hold value replaced,
# by a scalar or, given the table's axes, by rows over the data pin's slew.
# Every check in the view must get a value, and every value must find its check.
proc replace_check_values {source target values {table ""}} {
  set reading [open $source]
  set writing [open $target w]
  set replaced 0
  set check ""
  set template_written 0
  while {[gets $reading line] >= 0} {
    if {$table ne "" && !$template_written && [regexp {^(\s*)(lu_table_template|type|cell)\s*\(} $line -> indent]} {
      puts $writing "${indent}lu_table_template(check_slews) \{"
      puts $writing "${indent}  variable_1 : constrained_pin_transition;"
      puts $writing "${indent}  variable_2 : related_pin_transition;"
      puts $writing "${indent}  index_1(\"[join [dict get $table data] {, }]\");"
      puts $writing "${indent}  index_2(\"[join [dict get $table clock] {, }]\");"
      puts $writing "${indent}\}"
      set template_written 1
    }
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      if {$type in {setup_falling hold_falling}} {
        stop_flow "$source: $pin has a $type check, which the view's values do not cover"
      }
      set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]} {
      if {$check ne "" && $table ne ""} {
        set line "$indent${edge}_constraint(check_slews)$rest"
      }
    } elseif {$check ne "" && [regexp {^(\s*values\()"[-0-9.]+"(\);)$} $line -> head tail]} {
      if {![dict exists $values $pin $related $check $edge]} {
        stop_flow "$source: no measured $check value for $pin ($edge) against $related"
      }
      set rows {}
      foreach row [dict get $values $pin $related $check $edge] {
        lappend rows "\"[join [lmap value $row {format %.5f $value}] {, }]\""
      }
      set line "$head[join $rows {, }]$tail"
      dict unset values $pin $related $check $edge
      incr replaced
    }
    puts $writing $line
  }
  close $reading
  close $writing
  set left 0
  dict for {pin clocks} $values {
    dict for {clock checks} $clocks {
      dict for {check edges} $checks {
        incr left [dict size $edges]
      }
    }
  }
  if {$left} {
    stop_flow "$source: $left measured check values have no check in the view"
  }
  puts "replace_check_values: $replaced check values in $target"
}

# Clocks and mode, and no port delays, which would be folded into the arcs
create_clock -name clk_smp -period 7.352 [get_ports clk_smp]
if {$level eq "pna_top"} {
  create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The top's view is measured in sign-off's environment, with its driver on
# every input, so that each pin sees the driver's slew and its delay into the
# pin's routed net rather than an ideal edge. The chip-level timer adds the
# driver's delay into the pin's capacitance again, and
# flow/handoff_drive.tcl takes that back out of the view.
if {$level eq "pna_top"} {
  set_case_analysis 0 [get_ports clk_scan]
  read_sdc [file join [file dirname $settings(sdc_func)] environment.sdc]
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/handoff_$corner.lib

  # The model writer sets the port loads aside, and the delays computed
  # after it still lacked them: an AHB input's drive delay came out 0.013 ns
  # short (placed top, slow). Reading the parasitics again brings them back.
  # The model must come first for the same reason, since written after the
  # checks it kept the output loads and put 0.054 ns into its arcs.
  read_spef $out/${level}_$corner.spef
}

# The level's own OCV goes into the checks of the view. The delay arcs stay
# nominal, because the user's derates apply to them as to any cell but never
# to a check.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$level eq "pna_top"} {
  replace_check_values $build/handoff_$corner.lib $out/${level}_$corner.lib [input_check_values]
} else {
  # The top drives the tile's pins through its own wires and tree, so each of
  # the tile's checks is a table over the slew at the data pin and at the
  # clock pin. The two slews act on separate paths, the data pin's cone and
  # the clock tree, so each check is its value at the grid's second point
  # plus its change along each axis, and only that row and column are timed.
  # The broadcast nets give the tile's data pins up to 1.0 ns at slow.
  set slews {data {0.02 0.1 0.25 0.5 1.0} clock {0.02 0.1 0.25 0.5}}
  proc checks_at_slews {data_slew clock_slew} {
    set_input_transition $data_slew [get_ports -filter "direction == input"]
    set_input_transition $clock_slew [get_ports clk_smp]
    return [input_check_values]
  }
  lassign [lmap axis {data clock} {lindex [dict get $slews $axis] 1}] data_middle clock_middle
  set along_data [lmap slew [dict get $slews data] {checks_at_slews $slew $clock_middle}]
  set along_clock [lmap slew [dict get $slews clock] {
    if {$slew == $clock_middle} {lindex $along_data 1} else {checks_at_slews $data_middle $slew}
  }]
  set middle [lindex $along_data 1]
  set checks [dict map {pin clocks} $middle {
    dict map {clock sides} $clocks {
      dict map {check edges} $sides {
        dict map {edge value} $edges {
          set key [list $pin $clock $check $edge]
          lmap by_data $along_data {
            set data_value [dict get $by_data {*}$key]
            lmap by_clock $along_clock {expr {$data_value + [dict get $by_clock {*}$key] - $value}}
          }
        }
      }
    }
  }]
  replace_check_values $build/views/${level}_$corner.lib $out/${level}_$corner.lib $checks $slews
}

# Register arrival of each clock, from which the port budgets count: the mean,
# and the early and late arrival of the register that sign-off takes as the
# reference of every budget
if {$level eq "pna_top"} {
  set ::clock_tree_built 1
  read_sdc $settings(sdc_func)
  set arrivals [open $out/${level}_clock_arrival_$corner.txt w]
  puts $arrivals "corner clock mean_ns early_ns late_ns reference"
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach clock {clk_smp clk_fab} {
    set pin $::clock_arrival::chosen([lindex [array names ::clock_arrival::chosen $clock,*] 0])
    set reference [reference_arrival $clock $pin]
    puts $arrivals [format "%s %s %.3f %.3f %.3f %s" $corner $clock [mean_clock_arrival $clock] \
      [dict get $reference min] [dict get $reference max] [sta::get_full_name $pin]]
  }
  close $arrivals

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/handoff_abstract.lef
  }
}

# Cell pins on the net of every signal port, from which flow/handoff_lef.py
# sums the abstract's antenna figures
if {$corner eq "slow"} {
  set listing [open $build/handoff_port_pins.txt w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins {}
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      }
    }
    puts $listing [join [concat [list [$bterm getName] [string tolower [$bterm getIoType]]] [lsort $pins]]]
  }
  close $listing
}

# Netlists, for LVS with every instance and its supply pins, and for simulation
# without the cells of LEF class CORE SPACER or CORE WELLTAP (fill, decap, taps)
if {$corner eq "slow"} {
  write_verilog -include_pwr_gnd $out/${level}_lvs.v
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
}
