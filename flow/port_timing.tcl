# Port timing as a Liberty model gives it, for the block and its models

# Ports timed on each clock in the functional mode, the scan ports of each
# chain and the reset inputs included. The resets get setup figures only,
# from the bound into their synchronizers.
proc clocked_ports {clock direction} {
  if {$clock eq "clk" && $direction eq "output"} {
    return [get_ports {luma_tready tile_tready res_tvalid res_tdata* res_tlast res_tuser* desc_valid desc_data*
      scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
  }
  if {$clock eq "clk"} {
    return [get_ports {luma_tvalid luma_tdata* luma_tlast tile_tvalid tile_tdata* tile_tlast res_tready desc_ready
      scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] rst_n}]
  }
  if {$direction eq "output"} {
    return [get_ports {prdata* pready pslverr irq scan_out[6] scan_out[7]}]
  }
  return [get_ports {psel penable pwrite paddr* pwdata* scan_in[6] scan_in[7] presetn}]
}

proc worst_path_end {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

# A path that passes an SRAM macro rests on its typical-only view.
proc through_sram {end} {
  foreach pin [[$end path] pins] {
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
      return 1
    }
  }
  return 0
}

# An input's setup or hold figure as write_timing_model counts it: data
# arrival less capture clock delay plus the library check for setup, the
# reverse for hold. With a zero input delay and no uncertainty this is the
# period less the setup slack, or the negative of the hold slack, since a
# path from a port shares no clock path. It also gives the model's figure for
# the resets, whose bound leaves out clock latency.
proc check_figure {end side} {
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set margin [sta::time_sta_ui [$end margin]]
  if {$side eq "max"} {
    return [expr {$arrival - $capture + $margin}]
  }
  return [expr {$capture - $arrival + $margin}]
}

# Latest and earliest clock arrival at the registers of each clock, by edge at
# its source port, with the internal insertion of any macro that has one, as
# the clock tree arcs of a model count it.
proc clock_insertion {} {
  set figures {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $clock -digits 5
    set text [sta::redirect_string_end]
    set edges 0
    set edge ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> edge]} {
      } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency\s*$} $line -> early late]} {
        dict set figures [list $port clock_tree_min $edge] [list $early 0]
        dict set figures [list $port clock_tree_max $edge] [list $late 0]
        set edge ""
        incr edges
      }
    }
    if {$edges != 2} {
      error "clock insertion of [get_property $clock name]: $edges edges in report_clock_latency"
    }
  }
  return $figures
}

# Figures in ps, keyed by port, figure and edge at the port, each with a flag
# for the SRAM. The caller sets every input delay and output delay of the
# clocked ports to 0 on its clock.
proc port_timing {} {
  set figures {}
  foreach clock {clk pclk} {
    foreach port [clocked_ports $clock output] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {max min} {
          set end [worst_path_end -path_delay $side -${edge}_to $port]
          if {$end ne ""} {
            dict set figures [list $name clock_to_output_$side $edge] \
              [list [sta::time_sta_ui [$end data_arrival_time]] [through_sram $end]]
          }
        }
      }
    }
    foreach port [clocked_ports $clock input] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {max min} figure {setup hold} {
          set end [worst_path_end -path_delay $side -${edge}_from $port]
          if {$end ne ""} {
            dict set figures [list $name $figure $edge] [list [check_figure $end $side] [through_sram $end]]
          }
        }
      }
    }
  }
  return [dict merge $figures [clock_insertion]]
}

proc write_port_timing {channel label figures} {
  dict for {key entry} $figures {
    lassign $entry value sram
    puts $channel [format "%s %s %.3f %s" $label [join $key " "] $value [expr {$sram ? "sram" : "logic"}]]
  }
}
