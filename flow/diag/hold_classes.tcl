# Hold buffers by the class of path they serve, with the clock skew of each
# class, on a routed database read with its extraction.
#
# DIAG_DB, DIAG_CORNER (FF), DIAG_SPEF and DIAG_SDC as for load.tcl (the flow
# constraints leave scan_en free, as the repair saw it). DIAG_CTS_NAMES is a
# file with the names of the hold buffers that the tree stage inserted; every
# other hold buffer counts as inserted after global routing. Writes one line
# per hold buffer (BUF) and per endpoint (END) to DIAG_OUT.
#
# A hold buffer is any instance named hold<N> (the resizer's name) or
# eco_hold*. Its endpoints are the non-hold-buffer loads behind it, and its
# source is the first driver ahead of it that is not a hold buffer.
# Class, first match wins:
#   sram          an endpoint is an SRAM pin
#   port          the source is an input port, or an endpoint is an output port
#   scan_within   every endpoint is a scan input (SI) and the source is a
#                 flop output in the same clock group as each endpoint
#   scan_across   every endpoint is a scan input, some in another group
#   functional    anything else
# A clock group is what a register's clock pin reaches first when traced back
# through clock buffers: a clock gate (gate:NAME), a port-register branch
# buffer (port:NAME), or the clock port through the ungated tree (free:PORT).
source [file join [file dirname [info script]] load.tcl]

set cts_names [dict create]
set f [open $::env(DIAG_CTS_NAMES)]
foreach name [split [string trim [read $f]] \n] {
    dict set cts_names $name 1
}
close $f

proc is_hold {inst} {
    return [regexp {(^|/)(hold[0-9]+|eco_hold[A-Za-z0-9_]*)$} [$inst getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock group of a register, cached
set group_cache [dict create]
proc clock_group {inst} {
    global group_cache
    if {[dict exists $group_cache $inst]} {
        return [dict get $group_cache $inst]
    }
    set ck ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
            set ck $iterm
        }
    }
    set group none
    if {$ck ne "" && [$ck getNet] ne "NULL"} {
        set net [$ck getNet]
        while {1} {
            lassign [driver_of $net] kind driver
            if {$kind eq "bterm"} {
                set group "free:[$driver getName]"
                break
            }
            if {$kind eq ""} {
                break
            }
            set d [$driver getInst]
            set name [$d getName]
            set master [[$d getMaster] getName]
            if {[string match ICG* $master]} {
                set group "gate:$name"
                break
            }
            if {[regexp {^clkbranch_port_[0-9]+} $name base]} {
                set group "port:$base"
                break
            }
            set a [input_iterm $d]
            if {$a eq "" || [$a getNet] eq "NULL"} {
                break
            }
            set net [$a getNet]
        }
    }
    dict set group_cache $inst $group
    return $group
}

proc clock_branches_sequential {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc endpoints_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            set y [output_iterm $inst]
            if {$y ne "" && [$y getNet] ne "NULL"} {
                lappend found {*}[endpoints_of [$y getNet]]
            }
        } else {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list bterm $bterm]
        }
    }
    return $found
}

proc source_of {inst} {
    while {1} {
        set a [input_iterm $inst]
        if {$a eq "" || [$a getNet] eq "NULL"} {
            return {}
        }
        lassign [driver_of [$a getNet]] kind driver
        if {$kind eq "iterm" && [is_hold [$driver getInst]]} {
            set inst [$driver getInst]
            continue
        }
        return [list $kind $driver]
    }
}

set out [open $::env(DIAG_OUT) w]
set endpoint_class [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set name [$inst getName]
    set stage [expr {[dict exists $cts_names $name] ? "cts" : "grt"}]
    if {[string match *eco_hold* $name]} {
        set stage eco
    }
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lassign [source_of $inst] skind source
    set ends [endpoints_of [[output_iterm $inst] getNet]]
    set sram 0
    set port [expr {$skind eq "bterm"}]
    set all_si [llength $ends]
    set across 0
    set source_group ""
    if {$skind eq "iterm"} {
        set sinst [$source getInst]
        if {[clock_branches_sequential [$sinst getMaster]]} {
            set source_group [clock_group $sinst]
        }
    }
    foreach end $ends {
        lassign $end kind term
        if {$kind eq "bterm"} {
            set port 1
            set all_si 0
            continue
        }
        set einst [$term getInst]
        if {[[$einst getMaster] isBlock]} {
            set sram 1
        }
        if {[[$term getMTerm] getName] ne "SI"} {
            set all_si 0
        } elseif {$source_group eq "" || [clock_group $einst] ne $source_group} {
            set across 1
        }
    }
    if {$sram} {
        set class sram
    } elseif {$port} {
        set class port
    } elseif {$all_si && $source_group ne ""} {
        set class [expr {$across ? "scan_across" : "scan_within"}]
    } else {
        set class functional
    }
    set source_name [expr {$skind eq "iterm" ? "[[$source getInst] getName]/[[$source getMTerm] getName]" : ($skind eq "bterm" ? [$source getName] : "-")}]
    puts $out [format "BUF %s %s %s %s %.5f %s %s %d" $name $stage $class [$master getName] $area $source_name \
        [expr {$source_group eq "" ? "-" : $source_group}] [llength $ends]]
    foreach end $ends {
        lassign $end kind term
        if {$kind eq "iterm"} {
            set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
            if {![dict exists $endpoint_class $pin]} {
                dict set endpoint_class $pin [list $class [clock_group [$term getInst]] $source_group]
            }
        }
    }
}

# Endpoint timing, in ps: hold slack of the worst hold path; the earliest
# rising clock arrival at its launching and capturing register (derated
# early, as a launch sees it); and the skew that the hold check sees, the
# capture's late arrival less the launch's early one less the common-path
# credit, taken from the required time less the library hold time and the
# 8 ps hold uncertainty of the flow constraints. (The path end's clk_skew
# counts the common-path credit with the other sign.)
proc clock_arrival {inst_name} {
    foreach pin_name {CLK clk} {
        set pin [get_pins -quiet "$inst_name/$pin_name"]
        if {[llength $pin]} {
            set value [get_property $pin arrival_min_rise]
            if {$value ne "" && [string is double $value]} {
                return [format %.2f $value]
            }
        }
    }
    return -
}
dict for {pin entry} $endpoint_class {
    lassign $entry class group source_group
    set pe [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1] 0]
    if {$pe eq ""} {
        puts $out [format "END %s %s %s %s untimed" $pin $class $group [expr {$source_group eq "" ? "-" : $source_group}]]
        continue
    }
    set slack [expr {[get_property $pe slack]}]
    set start [get_full_name [get_property $pe startpoint]]
    # Read before any pin query, which can free the path end
    set capture_credit_ps [expr {([$pe data_required_time] - [$pe margin]) * 1e12 - 8.0}]
    set launch -
    if {[regexp {^(.*)/(QN|Q)$} $start -> start_inst]} {
        set launch [clock_arrival $start_inst]
    }
    set capture [clock_arrival [file dirname $pin]]
    set skew -
    if {$launch ne "-" && $capture ne "-"} {
        set skew [format %.2f [expr {$capture - $launch}]]
    }
    set hold_skew -
    if {$launch ne "-"} {
        set hold_skew [format %.2f [expr {$capture_credit_ps - $launch}]]
    }
    puts $out [format "END %s %s %s %s %.2f %s %s %s %s %s" $pin $class $group \
        [expr {$source_group eq "" ? "-" : $source_group}] $slack $launch $capture $skew $hold_skew $start]
}
close $out
puts "hold_classes: written $::env(DIAG_OUT)"
