source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures 0

proc report_failure {message} {
  global failures
  puts "ci_check: FAIL $message"
  incr failures
}

# CONSTRAINTS AS WRITTEN
# The committed SDC is read again, so that a name that matches nothing shows
# as the warning that the flow's own canonical copy would have hidden.
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    report_failure "constraints: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
tee -variable setup_messages -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [lrange [split [string trim $setup_messages] "\n"] 0 20] {
  if {$line ne ""} {
    report_failure "timing setup: $line"
  }
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set bbox [$inst getBBox]
  lappend macros [list $name [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {[$inst getPlacementStatus] ni {FIXED LOCKED}} {
    report_failure "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    report_failure "macro $name is turned to [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    report_failure "macro $name is off the manufacturing grid"
  }
  if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin]
      || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
    report_failure "macro $name leaves the core"
  }
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect xMin] < [$bbox xMax] && [$bbox xMin] < [$rect xMax]
        && [$rect yMin] < [$bbox yMax] && [$bbox yMin] < [$rect yMax]} {
      report_failure "macro $name stands on row [$row getName]"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name ax0 ay0 ax1 ay1
  foreach other [lrange $macros [expr {$i + 1}] end] {
    lassign $other other_name bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      report_failure "macros $name and $other_name overlap"
    }
  }
}
puts "ci_check: [llength $macros] macros"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {[incr unconnected] <= 10} {
        report_failure "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}

if {$failures} {
  puts "ci_check: $failures failure(s)"
  exit 1
}
puts "ci_check: pass"
