# CLOCK STRUCTURE REPORT
# Latency of each sink group and the unshared clock delay of the worst crossbar path, at SS
# with the parasitics of the stage, written to $::rbd_clock_report.
proc arrival_spread {pins} {
  set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / max([llength $values], 1)}] [lindex $values end]]
}

proc report_spread {handle name pins} {
  lassign [arrival_spread $pins] count low mean high
  if {$count == 0} return
  puts $handle [format "%-64s %6d  %7.1f  %7.1f  %7.1f  %6.1f" $name $count $low $mean $high [expr {$high - $low}]]
}

set gate_of_net {}
foreach icg [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gated_net [get_nets -of_objects [get_pins [get_full_name $icg]/GCLK]]
  dict set gate_of_net [get_full_name $gated_net] [get_full_name $icg]
}

# Each spine register belongs to the first clock gate above it, or to the free tree.
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match u_slice* [get_full_name $cell]]} continue
  if {![regexp {^(SDF|DFF|DLL)} [get_property $cell ref_name]]} continue
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] core_clk] < 0} continue
  lappend register_pins $pin
}
set by_gate {}
set free {}
foreach pin $register_pins {
  set net [get_nets -of_objects $pin]
  set gate ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set name [get_full_name $net]
    if {[dict exists $gate_of_net $name]} {
      set gate [dict get $gate_of_net $name]
      break
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set input [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
    if {$input eq ""} break
    set net [get_nets -of_objects $input]
  }
  if {$gate eq ""} {
    lappend free $pin
  } else {
    dict lappend by_gate $gate $pin
  }
}

set handle [open $::rbd_clock_report w]
puts $handle "core_clk arrival (ps, rise, late) at SS, propagated clocks"
puts $handle "slice insertion delay from the slice view: $::env(RBD_SLICE_INSERTION_PS) ps"
puts $handle [format "%-64s %6s  %7s  %7s  %7s  %6s" group pins min mean max spread]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  report_spread $handle "$slice/core_clk" [get_pins $slice/core_clk]
}
report_spread $handle "spine free registers" $free
set gated_all {}
dict for {gate pins} $by_gate {
  report_spread $handle "gate $gate" $pins
  lappend gated_all {*}$pins
}
report_spread $handle "spine gated registers" $gated_all
report_spread $handle "spine registers (core skew)" $register_pins

# UNSHARED CLOCK DELAY
# For the worst setup path between two crossbar registers, the clock delay from the last pin
# that launch and capture share to each register. Path pins come end first.
# Path objects do not survive a later timing query, so their pins and slack are copied first.
set worst ""
set crossbar_ends [get_pins -quiet u_spine.u_xbar*/D]
foreach path_end [find_timing_paths -path_delay max -to $crossbar_ends -group_path_count 2000 -endpoint_path_count 1] {
  set end_pin [get_full_name [$path_end pin]]
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -glob [lmap pin $pins {get_full_name $pin}] u_spine.u_xbar*/CLK]
  if {$start < 0} continue
  set launch [lrange $pins 0 $start]
  set capture [lreverse [[$path_end target_clk_path] pins]]
  set worst [list $end_pin [expr {[$path_end slack] * 1e12}]]
  break
}
if {$worst eq ""} {
  puts $handle "no setup path between two crossbar registers among the 2,000 worst into the crossbar"
} else {
  lassign $worst end_pin slack
  set common ""
  foreach a $launch b $capture {
    if {$a ne $b} break
    set common $a
  }
  set common_time [get_property $common arrival_max_rise]
  set launch_time [get_property [lindex $launch end] arrival_max_rise]
  set capture_time [get_property [lindex $capture end] arrival_max_rise]
  puts $handle [format "worst crossbar path %s -> %s, slack %.1f ps" [get_full_name [lindex $launch end]] $end_pin $slack]
  puts $handle [format "last shared clock pin %s at %.1f ps, unshared launch %.1f ps, unshared capture %.1f ps" \
    [get_full_name $common] $common_time [expr {$launch_time - $common_time}] [expr {$capture_time - $common_time}]]
}
close $handle
