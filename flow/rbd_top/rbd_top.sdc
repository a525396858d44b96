source /opt/signoff/sdc.tcl

# Signoff names the mode. The flow times func, and repairs shift hold in a pass of its own
# (flow/rbd_top/shift_hold.tcl). Held at 0, test_mode keeps the tree builder off the ring
# clock mux's second clock, and scan_en keeps setup repair off the scan enable nets.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set ring_clock core_clk
} else {
  set core_period 909
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
  set ring_clock ring_clk
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
if {$mode eq "shift"} {
  # Shift holds the scan enable high, and test_mode selects core_clk onto the ring domain.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and BIST modes hold the scan enable low and the ring clock mux on ring_clk.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {clu*_ray_ready clu*_pkt_valid clu*_pkt_first clu*_pkt_last clu*_pkt_bin[*] clu*_pkt_data[*]}]
set_load 8 [get_ports -filter "direction == output" spill_*]
set_load 4 [get_ports {ring_out_* scan_out[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival $ring_clock]

# CLUSTER LINKS
set cluster_inputs [get_ports {clu*_ray_valid clu*_ray_data[*] clu*_pkt_credit}]
set cluster_outputs [get_ports {clu*_ray_ready clu*_pkt_valid clu*_pkt_first clu*_pkt_last clu*_pkt_bin[*] clu*_pkt_data[*]}]
set_input_delay {*}$core -max 320 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 320 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# SPILL PORT
set spill_inputs [get_ports -filter "direction == input" spill_*]
set spill_outputs [get_ports -filter "direction == output" spill_*]
set_input_delay {*}$core -max 500 $spill_inputs
set_input_delay {*}$core -min 0 $spill_inputs
set_output_delay {*}$core -max 500 $spill_outputs
set_output_delay {*}$core -min 0 $spill_outputs

# RING
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# The tester side of the scan pins takes 40% of the core period.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
if {$mode in {func bist}} {
  # No register loads scan_in while scan_en is held at 0: its loads are scan inputs alone and
  # every SE pin is on scan_en (make scan-isolation checks both final netlists). Into core_clk
  # registers the paths are false.
  set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
  # Some chains start at a ring_clk register, and a false path left those core_clk to ring_clk
  # crossings with no bound (signoff constrained, run rbd_top_fifth_route's base layout). They
  # get the ring period from the port, latency aside: a bound of one core period counted the
  # port's input delay from the mean core_clk register arrival and read -566.9 ps in flat
  # timing on paths that are dead while scan_en is 0 (same run). The chains exist once the
  # flow has stitched them; the synthesized netlist has no scan input pin, and there these two
  # exceptions would match no path (signoff exceptions in the early run).
  if {[llength [get_pins -quiet -hierarchical */SI]] > 0} {
    set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk] 5000
    set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]
  }
  # scan_out carries no data either. A chain that ends at a ring_clk register reaches it
  # through the slice's shift hold delay steps and across the spine to the south edge, which
  # the crossing bound of one core period less the scan budget cannot hold (scan_out[35] at
  # -63.2 ps after the tree of run rbd_top_repairs). These paths get the ring period, as the
  # scan_in paths into ring_clk registers do.
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports {scan_out[*]}] 5000
}

# RESETS
# core_rst_n and ring_rst_n are asynchronous and reach the first stage of rbd_reset_sync
# chains in the spine and the slices. core_rst_n also gates spill_awvalid, spill_wvalid and
# spill_arvalid, which AXI4 wants low from the assertion, and that path gets the same bound
# less the outputs' delay. They get a zero input delay so that their paths start, and a
# bound below. The delay counts from the clock edge itself: counted from the mean
# register arrival (about 700 ps), it would spend most of the latency-free bound before the
# port (run rbd_top_third_route, -53.2 ps into slice 3).
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock $ring_clock 0 [get_ports ring_rst_n]
# Each reset is bounded to one core period in place of its input delay.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 909
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
if {$mode ne "shift"} {
  # Every core_clk to ring_clk crossing enters an rbd_sync or rbd_event_sync, or is held
  # data loaded behind one, so the path is bounded to one core period.
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 909
  # Same bound for the ring_clk to core_clk crossings.
  set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 909
  # The clocks are asynchronous, so no hold relation exists between them.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Same for the other direction.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}
