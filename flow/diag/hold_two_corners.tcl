# Hold slack per endpoint at the fast corner of a two-corner session, loaded
# as the flow loads it. DIAG_SLOW_SIMPLE_RVT replaces the kit's slow RVT
# SIMPLE library (the flow's run-time copy).
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set kit_libs [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
define_corners slow fast
suppress_message STA 1212
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            set path [file join $kit_libs asap7sc7p5t_$file]
            if {$tag eq "SS" && $vt eq "RVT" && [string match SIMPLE* $file] && [info exists ::env(DIAG_SLOW_SIMPLE_RVT)]} {
                set path $::env(DIAG_SLOW_SIMPLE_RVT)
            }
            read_liberty -corner $corner $path
        }
    }
    foreach name {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
        read_liberty -corner $corner [file join $kit_libs $name.lib]
    }
}
read_db $::env(DIAG_DB)
set ::clock_tree_built 1
read_sdc [file join $root constraints lulo_sce_func.sdc]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(DIAG_SPEF)
}
set count [expr {[info exists ::env(DIAG_COUNT)] ? $::env(DIAG_COUNT) : 3000}]
foreach path [find_timing_paths -corner fast -path_delay min -group_path_count $count -endpoint_path_count 1 -slack_max 20] {
    puts [format "HOLD %s %.2f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
