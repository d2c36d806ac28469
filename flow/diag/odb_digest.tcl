# Digest of a database for comparing two runs: one line per section
# (instances with master, place and orientation; nets with their pins; wires)
# with the SHA-256 of its sorted lines. DIGEST_DB names the database.
package require sha256
read_db $::env(DIGEST_DB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
set instances [lsort $lines]

set lines {}
set wires {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lappend lines "[$net getName] [lsort $pins]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend wires "[$net getName] [$wire getLength] [$wire count]"
    }
}
set nets [lsort $lines]
set wires [lsort $wires]

foreach section {instances nets wires} {
    set text [join [set $section] \n]
    puts [format "DIGEST %s %d %s" $section [llength [set $section]] [sha2::sha256 -hex $text]]
}
