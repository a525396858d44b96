foreach name {RBD_DESIGN RBD_NETLIST RBD_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set needed [list $::env(RBD_NETLIST) $::env(RBD_SDC)]
if {[info exists ::env(RBD_SLICE_LIB)]} {
  lappend needed $::env(RBD_SLICE_LIB)
}
foreach path $needed {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}
set design $::env(RBD_DESIGN)

# The kit's cell libraries carry timing groups on output pins, which the reader skips.
suppress_msg 1212

# DESIGN
source [file dirname [info script]]/../flow/scripts/kit_libs.tcl
foreach lib [kit_libs SS] {
  read_liberty $lib
}
if {[info exists ::env(RBD_SLICE_LIB)]} {
  read_liberty $::env(RBD_SLICE_LIB)
}
read_verilog $::env(RBD_NETLIST)
link_design $design

# READ BACK
# Any message of the reader is a fault.
set sdc $::env(RBD_SDC)
set failures 0
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set log [string trim [sta::redirect_string_end]]
if {$read_error} {
  puts "FAIL $sdc does not read: $message"
  incr failures
}
if {$log ne ""} {
  set lines [split $log "\n"]
  puts "FAIL $sdc gives [llength $lines] messages, the first: [lindex $lines 0]"
  incr failures
}
set clocks [lmap clock [all_clocks] { format "%s %s" [get_name $clock] [get_property $clock period] }]
if {![llength $clocks]} {
  puts "FAIL $sdc defines no clock"
  incr failures
}
if {$failures} {
  puts "SDC CHECK FAILED: [file tail $sdc]"
  exit 1
}
puts "SDC CHECK PASSED: [file tail $sdc] on $design, clocks [join $clocks {, }]"
