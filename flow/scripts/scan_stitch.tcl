# SCAN STITCHING
# Chains follow the placement in bands, one clock domain after another. A lockup latch on
# the launching clock sits at each change of domain, because in shift the ring domain is
# clocked through the spine's mux and its tree does not match the core tree.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(RBD_SCAN_CHAINS)
set first_port $::env(RBD_SCAN_FIRST)
set band_height [ord::microns_to_dbu 4.32]

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  utl::error FLW 911 "Clock of [$net getName] not traced"
}

# The flop that a synchronizer's first stage feeds, directly or through one inverter or buffer.
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[[$load getMTerm] getName] eq "D" && [regexp {^SDFH} [$master getName]]} {
      return [$load getInst]
    }
  }
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if {![regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]] || [$load isOutputSignal]} {
      continue
    }
    foreach second [[[$gate findITerm Y] getNet] getITerms] {
      if {[[$second getMTerm] getName] eq "D" && [regexp {^SDFH} [[[$second getInst] getMaster] getName]]} {
        return [$second getInst]
      }
    }
  }
  return ""
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 912 "Port $name not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A tie cell, possibly behind buffers, that drives nothing but this net goes with it.
proc remove_tie {net label} {
  while {$net ne "NULL"} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]} {
      utl::error FLW 915 "$label is not driven by a tie alone"
    }
    set driver [[lindex $iterms 0] getInst]
    set master [[$driver getMaster] getName]
    set input "NULL"
    if {[regexp {^(BUF|HB)} $master]} {
      set input [[$driver findITerm A] getNet]
    } elseif {![regexp {^TIE} $master]} {
      utl::error FLW 915 "$label is driven by [$driver getName] ($master)"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# FLOPS AND DOMAINS
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 913 "Only $flop_count scan flops for $chain_count chains"
}

# SYNCHRONIZER PAIRS
# A first stage is always followed by its own second stage, so no chain ends on one.
set follower {}
set followed {}
foreach inst $flops {
  if {[string match {*stage1*} [$inst getName]]} {
    set next [next_stage $inst]
    if {$next eq ""} {
      utl::error FLW 914 "No second stage found behind [$inst getName]"
    }
    dict set follower $inst $next
    dict set followed $next 1
  }
}

# ORDER
set by_domain {}
foreach inst $flops {
  if {[dict exists $followed $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend by_domain [dict get $domain $inst] [list $band $key $inst]
}
set ::scan_by_domain $by_domain
set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::scan_by_domain $b]] - [llength [dict get $::scan_by_domain $a]]}
}}} [dict keys $by_domain]]
set order {}
foreach name $domains {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_domain $name]]] {
    set inst [lindex $entry 2]
    lappend order $inst
    while {[dict exists $follower $inst]} {
      set inst [dict get $follower $inst]
      lappend order $inst
    }
  }
}

# CHAINS
# A pair that straddles a cut goes with its first stage, so lengths differ by two at most.
set chains [lrepeat $chain_count {}]
set position 0
set chain 0
foreach inst $order {
  if {![dict exists $followed $inst]} {
    set chain [expr {($position * $chain_count) / $flop_count}]
  }
  lset chains $chain [concat [lindex $chains $chain] [list $inst]]
  incr position
}

# STITCH
set lockups 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_port + $chain}]
  set previous_net [port_net $block "scan_in\[$index\]"]
  set previous_clock ""
  set previous_clock_net ""
  set suffix ""
  foreach inst [lindex $chains $chain] {
    set clock [dict get $domain $inst]
    regexp {_(ASAP7_75t_[LRS]+)$} [[$inst getMaster] getName] -> suffix
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_$suffix] "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous_net
    }
    set previous_clock $clock
    set previous_clock_net [[$inst findITerm CLK] getNet]
  }

  # The RTL ties scan_out low. The tie goes and the port takes the chain's last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    remove_tie $tied "scan_out\[$index\]"
  }
  $port connect $previous_net
  lappend report "chain $chain scan_in\[$index\] [llength [lindex $chains $chain]] flops"
}

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $report "\n"]
puts $file "lockup latches $lockups"
close $file
utl::info FLW 916 "Scan: $flop_count flops in $chain_count chains, $lockups lockup latches"
