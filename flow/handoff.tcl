# Hand-off views of a routed level at one corner

source $::env(FLOW_DIR)/load.tcl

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
      foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
          set path [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
          if {$path eq ""} continue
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

# A copy of a Liberty view with each input's setup and hold value replaced.
# Every check in the view must get a value, and every value must find its check.
proc replace_check_values {source target values} {
  set reading [open $source]
  set writing [open $target w]
  set replaced 0
  set check ""
  while {[gets $reading line] >= 0} {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      if {$type in {setup_falling hold_falling}} {
        stop_flow "$source: $pin has a $type check, which the view's values do not cover"
      }
      set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]} {
      if {![dict exists $values $pin $related $check $edge]} {
        stop_flow "$source: no measured $check value for $pin ($edge) against $related"
      }
      set line [format "%s%.5f%s" $head [dict get $values $pin $related $check $edge] $tail]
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

# Clocks and mode only, as for the tile's views: port delays would be folded
# into the arcs, and a driving cell on a clock port would be counted into
# every arc of the view
create_clock -name clk_smp -period 7.352 [get_ports clk_smp]
if {$level eq "pna_top"} {
  create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
if {$level eq "pna_top"} {
  set_case_analysis 0 [get_ports clk_scan]
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/handoff_$corner.lib
}

# The level's own OCV goes into the checks of the view. The delay arcs stay
# nominal, because the user's derates apply to them as to any cell but never
# to a check.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set checks [input_check_values]
if {$level eq "pna_top"} {
  replace_check_values $build/handoff_$corner.lib $out/${level}_$corner.lib $checks
} else {
  replace_check_values $build/views/${level}_$corner.lib $out/${level}_$corner.lib $checks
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
    set reference {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          dict set reference $side [sta::time_sta_ui $time]
        }
      }
    }
    if {[dict size $reference] != 2} {
      stop_flow "no early and late arrival of $clock at [sta::get_full_name $pin]"
    }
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
