# CLOCK ECO ON THE ROUTED TOP
# Sourced by eco_delay.tcl in its second round (RBD_ECO_CLOCK = 1), with the flow's corners,
# the sign-off SDC of func and propagated clocks loaded.
#
# Run rbd_top_eco_route's fresh read showed the worst setup path (the bin table's swap
# exchange into a map state register) and the worst hold paths (the balancer's sample count
# into its hot counts) both turn on one late branch of the spine's core_clk tree: its first
# two buffers drive about 44 fF each through long wires, and its registers see their clock
# 60 to 120 ps after those of the other branches. rbd_clock_speed_late swaps the buffers of
# such branches to the same cell in the super-low threshold voltage, which keeps the cell's
# footprint and pins, so the routed clock wires stay as they are. rbd_clock_slew_split gives
# a register clock pin over the slew bound a buffer of its own beside it.

proc rbd_clock_arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The clock buffers between a register clock pin and the clock's port, nearest first, as
# database instances; an empty list when the walk meets a cell that is not a buffer or a
# clock gate, or no driver.
proc rbd_clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      # The net starts at a port.
      return $drivers
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend drivers $inst
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      return $drivers
    }
    if {$input eq "NULL"} {
      return $drivers
    }
    set net [$input getNet]
  }
  error "clock walk from [$iterm getName] did not end"
}

# Swaps to the super-low threshold voltage every low or regular threshold clock buffer of
# core_clk in the spine whose registers arrive on average more than $late_ps after those of
# the buffer that drives it (its branch is late against its sibling branches), the buffers
# nearest the root first and the arrivals read again after each depth. A first trial that
# compared each buffer with the mean of all spine registers swapped the spine's root buffers
# too, since about 1,900 of the spine's registers hang on the slices' branches and arrive
# early, and the arrivals were not read again between depths (961 swaps); the parent's mean
# leaves a chain of single buffers alone. Buffers that also drive a slice's clock pin stay as
# they are, since the slice's branch carries its own insertion delay. Returns the number of
# swapped buffers.
proc rbd_clock_speed_late {late_ps} {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_spine* $name]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set chain [lmap inst [lreverse [rbd_clock_drivers $iterm]] {$inst getName}]
    lappend clock_pins [list $pin $chain]
  }
  # Buffers in front of a slice's clock pin.
  set slice_side [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set iterm [$inst findITerm core_clk]
    if {$iterm eq "NULL"} continue
    foreach driver [rbd_clock_drivers $iterm] {
      dict set slice_side [$driver getName] 1
    }
  }
  set swapped 0
  for {set depth 1} {$depth < 64} {incr depth} {
    # The timer updates its arrivals only when asked for a result that needs them.
    sta::worst_slack_cmd max
    set sum [dict create]
    set count [dict create]
    set parent [dict create]
    set deepest 0
    foreach entry $clock_pins {
      lassign $entry pin chain
      set deepest [expr {max($deepest, [llength $chain])}]
      if {$depth >= [llength $chain]} continue
      set arrival [rbd_clock_arrival_ps $pin]
      if {$arrival eq ""} continue
      foreach name [lrange $chain [expr {$depth - 1}] $depth] {
        dict set sum $name [expr {([dict exists $sum $name] ? [dict get $sum $name] : 0.0) + $arrival}]
        dict incr count $name
      }
      dict set parent [lindex $chain $depth] [lindex $chain [expr {$depth - 1}]]
    }
    if {$depth >= $deepest} break
    dict for {name up} $parent {
      if {[dict exists $slice_side $name]} continue
      set mean [expr {[dict get $sum $name] / [dict get $count $name]}]
      set up_mean [expr {[dict get $sum $up] / [dict get $count $up]}]
      set excess [expr {$mean - $up_mean}]
      if {$excess <= $late_ps} continue
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      incr swapped
      puts [format "CLOCK ECO depth %d %s %s -> %sSL: %d registers at %.1f ps, %.1f ps after the %.1f ps of %s" \
        $depth $name $master $stem [dict get $count $name] $mean $excess $up_mean $up]
    }
  }
  puts "CLOCK ECO: $swapped clock buffers swapped to the super-low threshold voltage"
  return $swapped
}

# Gives every spine register clock pin of core_clk whose slew at the slow corner is over
# $limit_ps a buffer of its own, placed beside the register and fed from the pin's clock net.
# The new net is a clock net. Returns the number of buffers.
proc rbd_clock_slew_split {limit_ps cell prefix} {
  set block [ord::get_db_block]
  set buffers 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_spine* $name]} continue
    # The timer's user unit of time is the kit Liberty's picosecond.
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      lassign [list [$box xMin] [$box yMin]] x y
    }
    set tag ${prefix}_[string map {[ _ ] _ / _ . _ \$ _} $name]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $tag -net_name ${tag}_net
    # insert_buffer adds a number to the name that it is given, so the new net is read from
    # the register's pin.
    set net [$iterm getNet]
    if {$net eq "NULL" || [string first $prefix [$net getName]] != 0} {
      error "no clock slew buffer in front of $name"
    }
    $net setSigType CLOCK
    incr buffers
    puts [format "CLOCK SLEW %s: %.1f ps, net %s" $name $slew [$net getName]]
  }
  puts "CLOCK SLEW: $buffers register clock pins over $limit_ps ps given a buffer"
  return $buffers
}
