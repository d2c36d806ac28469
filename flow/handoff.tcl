# Hand-off views of the routed block, one kind a session (HANDOFF_VIEW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LULO_FLOW_DIR)/port_timing.tcl

# The database is read without the flow's constraints, so that each session
# holds only the constraints that its view is written from.
set stem $::env(HANDOFF_STEM)
read_db $::env(RESULTS_DIR)/$stem.odb
set spef $::env(RESULTS_DIR)/$stem.spef
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set model_sdc $::env(REPORTS_DIR)/handoff_model.sdc
set constraints [file dirname $::env(LULO_FUNC_SDC)]

switch -- $::env(HANDOFF_VIEW) {
  layout {
    write_verilog -remove_cells [find_physical_only_masters] $out/$name.v
    write_verilog -include_pwr_gnd $out/${name}_pg.v
    file copy -force $spef $out/$name.spef

    # Abstract obstructions
    # The flow keeps the reserved M7 bands free by full-height obstructions,
    # which the abstract would pass on to the top as its own. They are taken
    # out in this session only, and the abstract covers M1 to M6 whole and M7
    # between the bands, so that the top routes over the block only in the
    # bands and above M7.
    set die [$block getDieArea]
    set m7 [$tech findLayer M7]
    set bands {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7} {
        lappend bands [list [$box xMin] [$box xMax]]
        odb::dbObstruction_destroy $obstruction
      }
    }
    if {[llength $bands] == 0} {
      error "no M7 band obstructions in $stem.odb"
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set left [$die xMin]
    foreach band [lsort -integer -index 0 $bands] {
      lassign $band band_left band_right
      if {$band_left > $left} {
        odb::dbObstruction_create $block $m7 $left [$die yMin] $band_left [$die yMax]
      }
      set left $band_right
    }
    if {$left < [$die xMax]} {
      odb::dbObstruction_create $block $m7 $left [$die yMin] [$die xMax] [$die yMax]
    }
    utl::info FLW 950 "Abstract: [llength $bands] M7 bands left open, M1 to M6 covered."

    # Shapes are not widened, since a widened M7 wire beside a band would
    # reach into it. M8 and M9 keep their real shapes.
    write_abstract_lef -bloat_factor 0 $out/$name.lef
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $constraints/${name}_$mode.sdc
    write_sdc -no_timestamp $out/${name}_$mode.sdc

    # Worst slack by corner, for the Vt report
    set record [open $::env(REPORTS_DIR)/handoff_timing_$mode.txt w]
    foreach corner {slow fast} side {max min} check {setup hold} {
      set scene [sta::find_scene $corner]
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
      set sram unknown
      if {$end ne "" && abs([sta::time_sta_ui [$end slack]] - $worst) < 0.01} {
        set sram [expr {[through_sram $end] ? "sram" : "logic"}]
      }
      puts $record [format "%s_wns_ps %.2f\n%s_tns_ps %.2f\n%s_path %s" $check $worst $check $total $check $sram]
    }
    close $record

    # Constraints of the timing models
    # write_timing_model counts the driving cell of an input into its arcs,
    # the clock's into every arc, so the models are written without them: the
    # top times its own drivers into the block's pins. The port delays lose
    # their reference pins, since a model holds none, and the later sessions
    # set them anew, which OpenSTA cannot do over a reference pin.
    if {$mode eq "func"} {
      set channel [open $out/${name}_$mode.sdc]
      set text [read $channel]
      close $channel
      set drives [regsub -all -line {^set_driving_cell .*\n} $text {} text]
      set references [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
      if {$drives == 0 || [string match *set_driving_cell* $text] || [string match *-reference_pin* $text]} {
        error "model constraints: $drives set_driving_cell lines taken out, some left in $out/${name}_$mode.sdc"
      }
      set channel [open $model_sdc w]
      puts -nonewline $channel $text
      close $channel
      utl::info FLW 951 "Model constraints: $drives driving cells and $references reference pins taken out."
    }
  }
  timing {
    if {[llength $::env(CORNERS)] != 1} {
      error "one corner a timing session, CORNERS is '$::env(CORNERS)'"
    }
    set corner [lindex $::env(CORNERS) 0]
    read_spef $spef
    read_sdc $model_sdc

    # write_timing_model swaps the derates out while it times the block, so
    # its view is nominal. It is written before any other timing is asked for
    # and gives the pins, the arcs and their index points, and every arc is
    # then measured on the block with the derates of the constraints.
    set raw_model $::env(REPORTS_DIR)/handoff_model_$corner.lib
    write_timing_model -scene $corner $raw_model
    set checks {}
    set outputs {}
    set trees {}
    foreach line [split [exec python3 $::env(LULO_FLOW_DIR)/model_arcs.py arcs $raw_model] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        check {
          lappend checks [lrange $words 1 3]
        }
        output {
          dict lappend outputs [lindex $words 1] [lrange $words 2 3]
        }
        tree {
          dict set trees [lindex $words 1] 1
        }
        default {
          error "model arcs: line not understood: $line"
        }
      }
    }

    # Every figure is taken from a zero input delay and without clock
    # uncertainty, as the model's arcs hold them.
    set_clock_uncertainty 0 [all_clocks]
    foreach check $checks {
      lassign $check port clock
      set_input_delay 0 -clock $clock [get_ports $port]
    }
    set tables $::env(REPORTS_DIR)/handoff_arcs_$corner.txt
    set record [open $tables w]

    # Input setup and hold
    foreach check $checks {
      lassign $check port clock kind
      set side [expr {$kind eq "setup" ? "max" : "min"}]
      foreach edge {rise fall} {
        set end [worst_path_end -path_delay $side -${edge}_from [get_ports $port]]
        if {$end eq ""} {
          continue
        }
        set capture [get_property [$end target_clk] name]
        if {$capture ne $clock} {
          error "$port: $kind $edge path is captured by $capture, its arc is to $clock"
        }
        puts $record [format "check %s %s %s %s %.5f" $port $clock $kind $edge [check_figure $end $side]]
      }
    }

    # Clock insertion
    dict for {key entry} [clock_insertion] {
      lassign $key port figure edge
      if {[dict exists $trees $port]} {
        puts $record [format "tree %s %s %s %.5f" $port [lindex [split $figure _] end] $edge [lindex $entry 0]]
      }
    }

    # Clock-to-output tables
    # write_timing_model gives each output one arc from its latest path, so
    # the earliest clock-to-output is lost, and it adds the port net's wire
    # capacitance to the pin as well as to the table. Both tables of every
    # clocked output arc are measured here instead, at the loads of the arc's
    # own tables.
    set clocks {}
    foreach clock [all_clocks] {
      dict set clocks [get_full_name [lindex [get_property $clock sources] 0]] $clock
    }
    set loads {}
    dict for {output sources} $outputs {
      foreach source $sources {
        foreach load [split [lindex $source 1] ,] {
          dict set loads $load 1
        }
      }
    }

    # Once timed, a port net keeps the parasitics it had before a new
    # set_load, or loses them (its wire then leaves the port's timing), so the
    # SPEF is read again after every set_load. A port with one clocked arc
    # takes its worst path, and one with two is searched by clock, since a
    # -from search times the whole block anew.
    set figures 0
    foreach load [lsort -real [dict keys $loads]] {
      set_load $load [all_outputs]
      read_spef $spef
      dict for {output sources} $outputs {
        set port [get_ports $output]
        foreach source $sources {
          lassign $source clock_port points
          if {$load ni [split $points ,]} {
            continue
          }
          set from {}
          if {[llength $sources] > 1} {
            set from [list -from [dict get $clocks $clock_port]]
          }
          foreach side {max min} {
            foreach edge {rise fall} {
              set end [worst_path_end -path_delay $side {*}$from -${edge}_to $port]
              if {$end eq ""} {
                error "$output: no $side $edge path for its arc from $clock_port"
              }

              # A path's pins run back to the clock's source port.
              set start [get_full_name [lindex [[$end path] pins] end]]
              if {$start ne $clock_port} {
                error "$output: $side $edge path starts at $start, its arc at $clock_port"
              }
              set arrival [sta::time_sta_ui [$end data_arrival_time]]
              set slew [get_property $port slew_${side}_$edge]
              puts $record [format "arc %s %s %s %s %s %.5f %.5f" $output $clock_port $side $edge $load $arrival $slew]
              incr figures
            }
          }
        }
      }
    }
    close $record
    utl::info FLW 952 "Model: [llength $checks] input checks, [dict size $trees] clock insertions and $figures clock-to-output figures at [dict size $loads] loads measured with OCV."

    # The block's own port timing, with its OCV and without, for
    # scripts/liberty_compare
    set output_load 10.0
    foreach clock {clk pclk} {
      set_input_delay 0 -clock $clock [clocked_ports $clock input]
      set_output_delay 0 -clock $clock [clocked_ports $clock output]
    }
    set_load $output_load [all_outputs]
    read_spef $spef
    set record [open $::env(REPORTS_DIR)/handoff_ports_$corner.txt w]
    puts $record [format "conditions period %.3f load %.1f" [sta::time_sta_ui [[sta::find_clock clk] period]] $output_load]
    write_port_timing $record ocv [port_timing]
    unset_timing_derate
    write_port_timing $record nominal [port_timing]
    close $record

    exec python3 $::env(LULO_FLOW_DIR)/model_arcs.py views $raw_model $tables \
      $out/${name}_${corner}_max.lib $out/${name}_${corner}_min.lib >@ stdout 2>@ stderr
  }
  default {
    error "unknown HANDOFF_VIEW '$::env(HANDOFF_VIEW)'"
  }
}
