# Checks on the globally placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  utl::warn FLW 960 $message
  incr failures
}

# Constraints
# The committed SDC is read, not the copy that the flow writes back, because
# write_sdc drops every command whose objects were not found.
utl::teeStringBegin
read_sdc $::env(LULO_FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    fail "SDC: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_messages -> count]} {
  fail "$count unconstrained endpoints"
}

# Macros
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    fail "$name has orientation [$inst getOrient], which turns its pins off the vertical edges"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_step} {
      fail "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# Supplies
# Buffers that placement inserts are joined to the supplies only by the next
# global_connect, as in the final stage. A pin still open after it has no rule.
# Cells are not yet on their rows, so the grid check covers the fixed
# instances only.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "$net_name grid: $message"
  }
}

if {$failures} {
  utl::error FLW 961 "$failures checks failed after global placement."
}
utl::info FLW 962 "Constraints, [llength $macros] macros and the supplies pass after global placement."
