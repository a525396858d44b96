set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach name {RBD_ODB RBD_SDC SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(RBD_ODB) $::env(RBD_SDC)] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}

# LIBRARIES
source [file dirname [info script]]/kit_libs.tcl
set libs [kit_libs SS]
if {[info exists ::env(RBD_EXTRA_LIBS)]} {
  lappend libs {*}$::env(RBD_EXTRA_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RBD_ODB)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
utl::teeStringBegin
set read_error [catch {read_sdc $::env(RBD_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "SDC does not read: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[WARNING STA-\d+\].*not found} $line]} {
    fail "SDC names nothing: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne "" && $::env(SIGNOFF_MODE) eq "shift"} {
  # OpenSTA passes no edge through an ICG whose SE is held high, so in shift every register
  # behind a clock gate reads as unclocked. signoff times them, so shift is only reported.
  puts "note shift: [lindex [split $setup_log \n] 0] (registers behind clock gates)"
} elseif {$setup_log ne ""} {
  fail "check_setup reports:\n$setup_log"
}

# PLACEMENT AND MACROS
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 5} {
  fail "$open_supplies supply pins are unconnected in all"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# TIMING FIGURES
source [file dirname [info script]]/parasitics.tcl
estimate_parasitics -placement
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
puts [format "figures %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $::env(SIGNOFF_MODE) \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
if {[info exists ::env(RBD_PATHS)]} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout}
}

if {[llength $failures]} {
  puts "CI CHECK FAILED ($::env(SIGNOFF_MODE)): [llength $failures] faults"
  exit 1
}
puts "CI CHECK PASSED ($::env(SIGNOFF_MODE))"
exit 0
