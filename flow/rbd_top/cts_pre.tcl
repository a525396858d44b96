source $::env(RBD_FLOW)/scripts/cts_pre.tcl

# CORE CLOCK STRUCTURE
# core_clk enters on the south edge at the spine axis. A trunk of strong buffers carries it up
# the axis to a hub level with the midpoint of the south and north slice clock pins. From the
# hub, one branch per side splits north and south into the slices' clock pins, so all four are
# equal in length. The spine's registers and clock gates hang on a root of their own behind the
# hub, and the tree builder is run on that root and below it alone. cts_post.tcl then gives
# the spine root the delay that balances the spine's registers against the slices' registers.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set strip $::env(RBD_PORT_STRIP)
set slice_width [ord::dbu_to_microns [[[ord::get_db] findMaster rbd_slice] getWidth]]
set spine_left [expr {$strip + $slice_width}]
set spine_right [expr {$die_width - $strip - $slice_width}]
set axis [expr {$die_width / 2}]
set root_net [$block findNet core_clk]
set trunk_master BUFx12_ASAP7_75t_L

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output_net
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slice clock pins come off the root net before anything else is built.
set slice_pins {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [[$block findInst $slice] findITerm core_clk]
  dict set slice_pins $slice $pin
  $pin disconnect
}
set south_y [pin_y [dict get $slice_pins u_slice0]]
set north_y [pin_y [dict get $slice_pins u_slice1]]
set hub_y [expr {($south_y + $north_y) / 2}]

# TRUNK
# The sensor keep-out sits on the axis at 30% of the height, so the middle buffer stands 8 um
# east of it.
set net [clock_buffer clock_trunk_0 $trunk_master $axis 2.0 $root_net]
set net [clock_buffer clock_trunk_1 $trunk_master [expr {$axis + 8.0}] [expr {$hub_y / 2}] $net]
set hub_net [clock_buffer clock_hub $trunk_master $axis $hub_y $net]

# SLICE BRANCHES
foreach side {west east} x_side [list [expr {$spine_left + 10.0}] [expr {$spine_right - 10.0}]] \
    x_pin [list [expr {$spine_left + 3.0}] [expr {$spine_right - 3.0}]] \
    slices {{u_slice0 u_slice1} {u_slice2 u_slice3}} {
  set side_net [clock_buffer clock_branch_$side BUFx12_ASAP7_75t_L $x_side $hub_y $hub_net]
  foreach slice $slices {
    set pin [dict get $slice_pins $slice]
    set leaf_net [clock_buffer clock_branch_$slice BUFx8_ASAP7_75t_L $x_pin [pin_y $pin] $side_net]
    $pin connect $leaf_net
  }
}

# CROSSBAR CLOCK GATE SPLIT
# The crossbar's lane and skid entry gates take their enables from the slices' crossbar pins,
# so each gate's clock pin is the register at the spine end of a link and is held to the
# link's skew bound against the slice register that launches the enable. A gate hung where
# its registers, behind the gate and its own tree, arrive with the free registers has its
# clock pin ahead of them by that depth: with one gate over some 260 registers it was 130 to
# 190 ps against the 91 ps bound (layout check, runs rbd_top_eco12 and rbd_top_repairs_eco).
# Each such gate's registers are split by position into groups of at most RBD_GATE_GROUP,
# each group under a gate of its own (RBD_GATE_MASTER, the same enable and scan enable) at the
# group's centre with no tree below it. A trial that hung the 252 gates on the register tree
# like the other gates loaded its taps and left them 240 ps early to 60 ps late, so here the
# groups' registers join the spine root as free registers, the tree builder places their
# leaves, and cts_post.tcl puts each gate on the net above its group's leaf buffer and moves
# the group's registers behind it: the gate's clock pin then sits one leaf level ahead of the
# free registers and its registers one gate delay behind that level.
proc rbd_split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 0 : 1}] $loads]
  # Halves of whole groups, so that no group ends far below the size.
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * [llength $loads] / $groups}]
  return [concat [rbd_split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [rbd_split_groups [lrange $sorted $half end] $size]]
}

# Each entry: the gate, its gated net and the register clock pins of its group.
set ::rbd_gate_groups {}
set ::rbd_split_nets {}
if {[info exists ::env(RBD_GATE_SPLIT)] && $::env(RBD_GATE_SPLIT) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(RBD_GATE_MASTER)]
  if {$gate_master eq "NULL"} {
    utl::error FLW 980 "no master $::env(RBD_GATE_MASTER) for the crossbar clock gates"
  }
  set group_size $::env(RBD_GATE_GROUP)
  set split_gates 0
  set split_copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set matched 0
    foreach pattern $::env(RBD_GATE_SPLIT) {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $root_net} {
      utl::error FLW 981 "clock gate $name is not on core_clk"
    }
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    $inst swapMaster $gate_master
    # Off the clock until cts_post.tcl hangs it.
    $clock_pin disconnect
    set enable [[$inst findITerm ENA] getNet]
    set scan_enable [[$inst findITerm SE] getNet]
    set index 0
    foreach group [rbd_split_groups $loads $group_size] {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$index == 0} {
        # The gate itself keeps the first group.
        set gate $inst
        set net $gated
      } else {
        set gate [odb::dbInst_create $block $gate_master ${name}_split_$index]
        set net [odb::dbNet_create $block ${name}_split_${index}_gclk]
        $net setSigType CLOCK
        [$gate findITerm ENA] connect $enable
        [$gate findITerm SE] connect $scan_enable
        [$gate findITerm GCLK] connect $net
        incr split_copies
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set pins {}
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $root_net
        lappend pins $iterm
      }
      lappend ::rbd_gate_groups [list $gate $net $pins]
      lappend ::rbd_split_nets [$net getName]
      incr index
    }
    incr split_gates
  }
  utl::info FLW 982 "$split_gates crossbar clock gates on $::env(RBD_GATE_MASTER), $split_copies copies added, [llength $::rbd_gate_groups] groups of at most $group_size registers, their registers on the spine root for the tree"
}

# SPINE ROOT
# Every remaining register of core_clk moves to the spine root. The clock gates come off the
# clock until the tree is built: the builder would put them on a tree of their own and balance
# them as macros, and cts_post.tcl hangs each on the register tree instead.
set spine_net [clock_buffer clock_spine_root BUFx12_ASAP7_75t_L $axis [expr {$hub_y + 3.0}] $hub_net]
set ::rbd_gate_clock_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} continue
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ::rbd_gate_clock_pins $iterm
  } else {
    $iterm connect $spine_net
  }
}

# CLOCK GATES
# Each spine clock gate stands at the centre of its registers, so that its own tree starts
# where its sinks are.
set gated_nets {}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  # A split crossbar gate drives its group without a tree of its own.
  if {[lsearch -exact $::rbd_split_nets [$gated getName]] < 0} {
    lappend gated_nets [$gated getName]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} continue
  set x [expr {int($sum_x / $count)}]
  set y [expr {int($sum_y / $count)}]
  set box [$inst getBBox]
  if {hypot([$box xMin] - $x, [$box yMin] - $y) > [ord::microns_to_dbu 5.0]} {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 961 "[llength $gated_nets] clock gates with a tree of their own, $moved gates moved to the centre of their registers"

# TREE BUILDER NETS
# The builder works on the spine root, the gated nets and the ring clock, and leaves the trunk
# and branches as built.
set ring_net [[[$block findInst u_spine.u_clock_mux.u_mux] findITerm Y] getNet]
# The builder splits the net list on spaces and looks each name up as written, escapes included.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [concat [list [$spine_net getName] [$ring_net getName]] $gated_nets] " "]]
set ::rbd_spine_root_net [$spine_net getName]
