# HOLD DELAY BUFFERS
# Shared by the global-route hold stage (grt_hold.tcl) and the ECO on the routed top
# (eco_delay.tcl). The lists come from the route gate's sessions, one mode and corner a
# session with the sign-off SDC (route_gate.tcl, RBD_HOLD_LIST): each line holds an endpoint,
# its hold slack and its setup slack in ps; the file name ends in _SS.txt or _FF.txt.

#
# Beside a list, its .paths file (route_gate.tcl) holds each endpoint's worst hold path in
# that mode and corner as input pins from the endpoint back; the path of the list that gives
# the endpoint's worst slack at a corner is kept, as a fourth dictionary keyed "SS name" or
# "FF name".
proc rbd_hold_lists_read {files} {
  set hold_ss [dict create]
  set hold_ff [dict create]
  set setup_ss [dict create]
  set paths [dict create]
  foreach list_file $files {
    if {$list_file eq ""} continue
    if {![regexp {_(SS|FF)\.txt$} $list_file -> corner]} {
      error "hold list $list_file names no corner"
    }
    set list_paths [dict create]
    if {[file exists $list_file.paths]} {
      set stream [open $list_file.paths]
      foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 2} {
          error "hold paths $list_file.paths: cannot read '$line'"
        }
        dict set list_paths [lindex $line 0] [lindex $line 1]
      }
      close $stream
    }
    set stream [open $list_file]
    foreach line [split [read $stream] "\n"] {
      if {$line eq ""} continue
      if {[llength $line] != 3} {
        error "hold list $list_file: cannot read '$line'"
      }
      lassign $line name hold setup
      set worst_here [expr {$corner eq "SS" ? $hold_ss : $hold_ff}]
      if {[dict exists $list_paths $name] &&
          (![dict exists $worst_here $name] || $hold < [dict get $worst_here $name])} {
        dict set paths "$corner $name" [dict get $list_paths $name]
      }
      if {$corner eq "SS"} {
        if {![dict exists $hold_ss $name] || $hold < [dict get $hold_ss $name]} {
          dict set hold_ss $name $hold
        }
        if {![dict exists $setup_ss $name] || $setup < [dict get $setup_ss $name]} {
          dict set setup_ss $name $setup
        }
      } elseif {![dict exists $hold_ff $name] || $hold < [dict get $hold_ff $name]} {
        dict set hold_ff $name $hold
      }
    }
    close $stream
  }
  return [list $hold_ss $hold_ff $setup_ss $paths]
}

# A BUFx2 (regular Vt) in such a chain adds about 25 ps at SS and 9 ps at FF (the two that the
# flow put on scan_in[58] in run rbd_top_grt_again: 26.8 and 33.1 ps at SS), so the counts
# are taken from those, and the setup cap from 35 ps a step at SS with 25 ps kept. The chain
# goes in front of the endpoint, or after the driver of an output port. The setup slack is
# the lower of the list's and this session's (func constraints, as loaded by the caller).
# Returns the number of buffers.
proc rbd_hold_delay_insert {lists target prefix} {
  lassign $lists hold_ss hold_ff setup_ss paths
  if {$paths eq ""} {
    set paths [dict create]
  }
  set block [ord::get_db_block]
  set step_ss 25.0
  set step_ff 9.0
  set step_setup 35.0
  set setup_keep 25.0
  set buffers 0
  set endpoints 0
  set capped 0
  set refused 0
  set names [lsort -unique [concat [dict keys $hold_ss] [dict keys $hold_ff]]]
  # Every endpoint's setup slack is read before the first buffer goes in: read between
  # insertions, each read updated the timing of the whole design again. A buffer in front of
  # one endpoint changes no other endpoint's path but by its pin load.
  set setup_now [dict create]
  foreach name $names {
    set port [get_ports -quiet $name]
    set object [expr {[llength $port] ? $port : [get_pins $name]}]
    # One path a path group comes back (core_clk, ring_clk, the crossing bounds), so the
    # worst of them is taken: with the first alone, the first run of this stage on the
    # repaired RTL's route put delay chains on u_regs.hash_rows' D pins and left func setup
    # at SS at -110.9 ps there (run rbd_top_repairs).
    set setup 1e6
    foreach setup_path [find_timing_paths -path_delay max -to $object -group_path_count 1] {
      set setup [expr {min($setup, [get_property $setup_path slack])}]
    }
    dict set setup_now $name $setup
  }
  foreach name $names {
    set need_ss [expr {[dict exists $hold_ss $name] ? $target - [dict get $hold_ss $name] : 0}]
    set need_ff [expr {[dict exists $hold_ff $name] ? $target - [dict get $hold_ff $name] : 0}]
    set steps [expr {max(int(ceil($need_ss / $step_ss)), int(ceil($need_ff / $step_ff)), 0)}]
    if {$steps == 0} continue
    set port [get_ports -quiet $name]
    set object [expr {[llength $port] ? $port : [get_pins $name]}]
    set setup [dict get $setup_now $name]
    if {[dict exists $setup_ss $name]} {
      set setup [expr {min($setup, [dict get $setup_ss $name])}]
    }
    set allowed [expr {max(0, int(floor(($setup - $setup_keep) / $step_setup)))}]
    if {$steps > $allowed && ![llength $port] && [env_var_equals RBD_HOLD_BRANCH 1]} {
      # The endpoint's fast path may leave the slow one before the endpoint: the delay then
      # goes in front of the first pin of the fast path, counted back from the endpoint,
      # whose own setup slack allows it (rbd_hold_branch_pin).
      # The listed path of the corner that sets the count, else this session's fast path.
      set corner_key [expr {int(ceil($need_ss / $step_ss)) >= int(ceil($need_ff / $step_ff)) ? "SS" : "FF"}]
      if {[dict exists $paths "$corner_key $name"]} {
        set branch [rbd_hold_branch_listed [dict get $paths "$corner_key $name"] $steps \
          $setup_keep $step_setup]
      } else {
        set branch [rbd_hold_branch_pin $object $steps $setup_keep $step_setup]
      }
      if {$branch ne ""} {
        lassign $branch branch_pin branch_setup
        puts [format "HOLD DELAY branch %s: %d buffers in front of %s (setup %.1f ps there, %.1f ps at the endpoint)" \
          $name $steps [get_full_name $branch_pin] $branch_setup $setup]
        set object $branch_pin
        set setup $branch_setup
        set allowed $steps
      }
    }
    if {$steps > $allowed} {
      puts [format "HOLD DELAY capped %s: %d buffers wanted, %d allowed by %.1f ps of setup" \
        $name $steps $allowed $setup]
      incr capped
      set steps $allowed
    }
    if {$steps == 0} continue
    if {[llength $port]} {
      set term [$block findBTerm $name]
      set box [$term getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set net [get_nets [[$term getNet] getName]]
    } else {
      # Database names keep the escaped brackets that the timer's names drop, so the pin is
      # found through the timer.
      set iterm [sta::sta_to_db_pin [lindex $object 0]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "no database pin for $name"
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        lassign [list [$box xMin] [$box yMin]] x y
      }
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    # A slice's cluster input takes its net from a cluster port buffer, and port_buffers.tcl
    # marks those nets dont_touch, so the resizer refused every buffer there (RSZ-3017 on
    # 767 slice pins in round rep1's first run, 427 of them under 0 ps at FF on the base
    # layout). The mark is lifted for the insertion and put back on the port buffer's net,
    # which then ends at the first delay buffer.
    set kept_net ""
    if {![llength $port]} {
      set db_net [[sta::sta_to_db_pin [lindex $object 0]] getNet]
      if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
        set kept_net [get_nets [$db_net getName]]
        unset_dont_touch $kept_net
      }
    }
    # The resizer may still refuse a load: such an endpoint keeps the buffers already in and
    # is named and counted.
    set placed 0
    for {set step 0} {$step < $steps} {incr step} {
      set tag ${prefix}_[string map {[ _ ] _ / _ . _ \$ _} $name]_$step
      if {[llength $port]} {
        set failed [catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
          -location $location -buffer_name $tag -net_name ${tag}_net} message]
      } else {
        set failed [catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $object \
          -location $location -buffer_name $tag -net_name ${tag}_net} message]
      }
      if {$failed} {
        puts "HOLD DELAY refused $name after $placed buffers: $message"
        incr refused
        break
      }
      incr buffers
      incr placed
    }
    if {$kept_net ne ""} {
      set_dont_touch $kept_net
    }
    if {$placed == 0} continue
    set steps $placed
    incr endpoints
    puts [format "HOLD DELAY %s: hold %s ps at SS, %s ps at FF, setup %.1f ps: %d buffers" $name \
      [expr {[dict exists $hold_ss $name] ? [dict get $hold_ss $name] : "-"}] \
      [expr {[dict exists $hold_ff $name] ? [dict get $hold_ff $name] : "-"}] $setup $steps]
  }
  puts "HOLD DELAY: $buffers buffers on $endpoints endpoints, $capped capped by setup, $refused refused"
  return $buffers
}

# Hold lists from this session's own reading (func constraints, as loaded by the caller):
# every endpoint under $target ps at either corner, in the form of rbd_hold_lists_read, for
# a second pass after the first one's buffers. Setup slacks are left to the session.
proc rbd_hold_lists_session {target} {
  set hold_ss [dict create]
  set hold_ff [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $target \
        -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {$corner eq "slow"} {
        dict set hold_ss $name $slack
      } else {
        dict set hold_ff $name $slack
      }
    }
  }
  puts "HOLD SESSION: [dict size $hold_ss] endpoints under $target ps at SS, [dict size $hold_ff] at FF"
  return [list $hold_ss $hold_ff [dict create]]
}

# The first input pin on the endpoint's worst hold path at the fast corner, counted back
# from the endpoint (the endpoint left out), whose worst setup slack allows $steps buffers
# ($keep ps kept, $step ps a buffer), as {pin slack}; empty when none does. Hold delay there
# delays the fast path and every path through that pin, and none that avoids it.
proc rbd_hold_branch_pin {endpoint steps keep step} {
  set paths [find_timing_paths -path_delay min -to $endpoint -corner fast -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  # One path a path group: the worst is taken.
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set points [get_property $worst points]
  set pins {}
  foreach point $points {
    lappend pins [get_property $point pin]
  }
  # From the endpoint back, the endpoint and the path's first point (the launch register's
  # clock pin or an input port) left out.
  foreach pin [lreverse [lrange $pins 1 end-1]] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {int(floor(($slack - $keep) / $step)) >= $steps} {
      return [list $pin $slack]
    }
  }
  return ""
}

# The first of a listed path's input pins (from the endpoint back) whose worst setup slack in
# this session allows $steps buffers, as {pin slack}; empty when none does.
proc rbd_hold_branch_listed {names steps keep step} {
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || ![string is double -strict $slack]} continue
    if {int(floor(($slack - $keep) / $step)) >= $steps} {
      return [list $pin $slack]
    }
  }
  return ""
}

# Legalizes with every cell that existed before and keeps its footprint locked, so that only
# new and resized cells move. $masters_before maps cell names to master names.
proc rbd_legalize_new {masters_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    # A threshold voltage swap keeps the footprint, and the cell its place.
    if {[regsub {_ASAP7_75t_[A-Z]+$} [dict get $masters_before $name] ""] ne
        [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Hold slack of each listed endpoint in this session (func constraints, as loaded by the
# caller) at the slow and the fast corner, in ps: a dict from name to {slow fast}.
proc rbd_hold_session {lists} {
  lassign $lists hold_ss hold_ff setup_ss
  set result [dict create]
  foreach name [lsort -unique [concat [dict keys $hold_ss] [dict keys $hold_ff]]] {
    set port [get_ports -quiet $name]
    set object [expr {[llength $port] ? $port : [get_pins $name]}]
    set slacks {}
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay min -to $object -corner $corner -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    }
    dict set result $name $slacks
  }
  return $result
}

# After a change in this session that moves hold at many endpoints (the clock ECO), each
# listed slack moves by what this session's own reading of it moved since $before
# (rbd_hold_session), corner by corner, and every endpoint that this session now reads under
# $margin ps at either corner and the lists lack joins them with this session's slack.
# Returns the lists in the form of rbd_hold_lists_read.
proc rbd_hold_lists_shift {lists before margin} {
  lassign $lists hold_ss hold_ff setup_ss paths
  set after [rbd_hold_session $lists]
  set moved 0
  dict for {name slacks} $before {
    lassign $slacks slow0 fast0
    lassign [dict get $after $name] slow1 fast1
    if {$slow0 < 1e5 && $slow1 < 1e5 && [dict exists $hold_ss $name]} {
      dict set hold_ss $name [expr {[dict get $hold_ss $name] + $slow1 - $slow0}]
    }
    if {$fast0 < 1e5 && $fast1 < 1e5 && [dict exists $hold_ff $name]} {
      dict set hold_ff $name [expr {[dict get $hold_ff $name] + $fast1 - $fast0}]
    }
    if {abs($slow1 - $slow0) > 1.0 || abs($fast1 - $fast0) > 1.0} {
      incr moved
    }
  }
  set added 0
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {$corner eq "slow"} {
        if {[dict exists $hold_ss $name]} continue
        dict set hold_ss $name $slack
      } else {
        if {[dict exists $hold_ff $name]} continue
        dict set hold_ff $name $slack
      }
      incr added
    }
  }
  puts "HOLD LISTS: $moved listed endpoints moved by more than 1 ps in this session, $added added"
  return [list $hold_ss $hold_ff $setup_ss $paths]
}
