# Stream port timing as a Liberty model gives it, for the block and its models

# The block's budgets apply to the streams on clk. Clock-to-output is taken at
# every stream output, setup and hold at every stream input.
proc stream_ports {direction} {
  if {$direction eq "output"} {
    return [get_ports {luma_tready tile_tready res_tvalid res_tdata* res_tlast res_tuser* desc_valid desc_data*}]
  }
  return [get_ports {luma_tvalid luma_tdata* luma_tlast tile_tvalid tile_tdata* tile_tlast res_tready desc_ready}]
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

# Figures in ps, keyed by port, figure and edge at the port, each with a flag
# for the SRAM. The caller sets every stream input delay and output delay to 0
# on clk, so that an input's setup figure is the period less its setup slack
# and its hold figure the negative of its hold slack, as the model's setup and
# hold arcs count them.
proc port_timing {} {
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set figures {}
  foreach port [stream_ports output] {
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
  foreach port [stream_ports input] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set end [worst_path_end -path_delay max -${edge}_from $port]
      if {$end ne ""} {
        dict set figures [list $name setup $edge] \
          [list [expr {$period - [sta::time_sta_ui [$end slack]]}] [through_sram $end]]
      }
      set end [worst_path_end -path_delay min -${edge}_from $port]
      if {$end ne ""} {
        dict set figures [list $name hold $edge] \
          [list [expr {-[sta::time_sta_ui [$end slack]]}] [through_sram $end]]
      }
    }
  }
  return $figures
}

proc write_port_timing {channel label figures} {
  dict for {key entry} $figures {
    lassign $entry value sram
    puts $channel [format "%s %s %.3f %s" $label [join $key " "] $value [expr {$sram ? "sram" : "logic"}]]
  }
}
