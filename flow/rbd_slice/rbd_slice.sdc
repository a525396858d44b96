source /opt/signoff/sdc.tcl

# Signoff names the mode. The flow has its own, which is func with scan_en left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  # In test mode the top's clock mux drives the ring pin from core_clk, so both pins carry one clock.
  create_clock -name core_clk -period $core_period [get_ports {core_clk ring_clk}]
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
if {[info exists ::env(RBD_ABSTRACT)]} {
  # The top's views serve every mode, so they keep the arcs of the test controls.
} elseif {$mode eq "shift"} {
  # Shift holds the scan enable and test select high.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "flow"} {
  # The flow leaves scan_en and test_mode free, so that shift paths get hold repair with the
  # functional ones and both nets are buffered. Inputs under case analysis are not.
  # Scan enable reaches ring_clk registers only while shifting, when core_clk clocks them.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
} else {
  # Functional and BIST modes hold the scan enable and test select low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Abstract views are written without drivers, since the timing model would otherwise count
# the clock driver into every arc.
if {![info exists ::env(RBD_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {clu_ray_ready clu_pkt_*}]
set_load 8 [get_ports {xbar_tx_* xbar_rx_ready xbar_credit_*}]
set_load 4 [get_ports {ring_out_* scan_out[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram7_64x256 has only a typical view, so it gets twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival $ring_clock]

# CLUSTER LINKS
# The top budgets its cluster ports at 320 ps outside. The slice pins lie behind them at
# the die edge, with one port buffer and a wire of a few microns between (30 ps at SS),
# so the slice sees 320 + 30 = 350 ps outside.
set cluster_inputs [get_ports {clu_ray_valid clu_ray_data[*] clu_pkt_credit}]
set cluster_outputs [get_ports {clu_ray_ready clu_pkt_valid clu_pkt_first clu_pkt_last clu_pkt_bin[*] clu_pkt_data[*]}]
set_input_delay {*}$core -max 350 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 350 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# SPINE LINKS
# Each side of the slice boundary keeps 40% of the 909 ps period and the top's wire across
# the spine gets the other 20%, so 0.6 x 909 = 545 ps lies outside the slice.
set spine_inputs [get_ports {xbar_tx_ready xbar_rx_valid xbar_rx_flush xbar_rx_bin[*] xbar_rx_data[*]}]
set spine_outputs [get_ports {xbar_tx_valid xbar_tx_data[*] xbar_tx_hash[*] xbar_rx_ready xbar_credit_valid xbar_credit_bin[*]}]
set_input_delay {*}$core -max 545 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 545 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# RING
# Ring hops follow the same split on the 5000 ps ring period, 0.6 x 5000 = 3000 ps outside.
set_input_delay {*}$ring -max 3000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 3000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# Scan pins are wired through the spine from the south edge, with the spine split of the period.
set scan_budget [expr {0.6 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  # Scan enable and test select are held in func and bist and have 4 ns in shift, so the flow
  # gives them the whole period and spends no repair on their trees.
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
}

# RESETS
# core_rst_n and ring_rst_n are asynchronous and reach only the first stage of rbd_reset_sync
# chains. They get a zero input delay so that their paths start, and a bound below. The delay
# counts from the clock edge itself, as at the top: counted from the mean register arrival, it
# would spend the register latency of the level out of the latency-free bound before the port,
# and the two levels would bound one reset path differently.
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
  if {$mode eq "flow"} {
    # In shift both domains run on core_clk, so each crossing is a same-clock hold path
    # there. The flow gives it that hold check, with the two trees' latencies counted.
    set_min_delay 20 -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_min_delay 20 -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # A scan chain that passes between the domains is a shift path, timed in shift alone.
    set scan_inputs [get_pins -quiet -hierarchical */SI]
    if {[llength $scan_inputs]} {
      set_false_path -setup -from [get_clocks core_clk] -to [get_clocks ring_clk] -through $scan_inputs
      set_false_path -setup -from [get_clocks ring_clk] -to [get_clocks core_clk] -through $scan_inputs
    }
  } else {
    # The clocks are asynchronous, so no hold relation exists between them.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # Same for the other direction.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  }
}
