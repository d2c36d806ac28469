# Shared loader for the diagnosis scripts: DIAG_DB, DIAG_CORNER (SS, TT, FF),
# optional DIAG_SPEF and DIAG_SDC. Reads the kit's Liberty of one corner, the
# macros' views and the func constraints (or DIAG_SDC) with the tree marked as
# built.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_db $::env(DIAG_DB)
set block [ord::get_db_block]
set corner $::env(DIAG_CORNER)
suppress_message STA 1212
set kit_libs [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach tag {RVT LVT SLVT} {
    foreach file [list AO_${tag}_${corner}_nldm_211120.lib.gz INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
                      OA_${tag}_${corner}_nldm_211120.lib.gz SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
                      SEQ_${tag}_${corner}_nldm_220123.lib] {
        read_liberty [file join $kit_libs asap7sc7p5t_$file]
    }
}
foreach name {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty [file join $kit_libs $name.lib]
}
set ::clock_tree_built 1
if {[info exists ::env(DIAG_SDC)] && $::env(DIAG_SDC) ne ""} {
    read_sdc $::env(DIAG_SDC)
} else {
    read_sdc [file join $root constraints lulo_sce_func.sdc]
}
if {[info exists ::env(DIAG_SPEF)] && $::env(DIAG_SPEF) ne ""} {
    read_spef $::env(DIAG_SPEF)
} else {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    set_wire_rc -clock -layer M5
    if {[info exists ::env(DIAG_GRT)] && $::env(DIAG_GRT)} {
        if {![grt::have_routes]} {
            read_guides $::env(DIAG_GUIDES)
        }
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
