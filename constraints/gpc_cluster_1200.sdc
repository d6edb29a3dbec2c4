# ------------------------------------------------------------------------------
# gpc_cluster_1200.sdc : cluster clocks and interfaces, 1200 MHz grade
# ------------------------------------------------------------------------------
# Units are the kit's: ps and fF.

# mode: func or shift
if {[info exists ::SIGNOFF_MODE]} {
  set cluster_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set cluster_mode $::env(SIGNOFF_MODE)
} else {
  set cluster_mode func
}
if {$cluster_mode ni {func shift}} {
  error "gpc_cluster_1200.sdc: unknown mode $cluster_mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set func_period  833
set shift_period 10000
set reg_period   10000

if {$cluster_mode eq "func"} {
  create_clock -name clk -period $func_period [get_ports clk]
} else {
  create_clock -name clk -period $shift_period [get_ports clk]
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their delays carry 10% each way.
# An empty list would derate the whole design, hence the guard.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late  1.10 -cell_delay $memories
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# scan_en selects the scan path of every flop and opens every clock gate, so it
# is held at its value for the mode: low in func, high in shift.
if {$cluster_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Views are written with SDC_DRIVERS=0: the timing model would count the clock
# ports' driver into every arc.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}

# a neighbouring cluster's port buffer and the wire to it
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the cluster's own registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival reg_clk]

# ring to the abutting clusters, west and east: 40% of the period
set ring_budget  334
set ring_inputs  [get_ports {ring_in_valid ring_in_flit[*] ring_out_credit}]
set ring_outputs [get_ports {ring_out_valid ring_out_flit[*] ring_in_credit}]
set_input_delay  {*}$core_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$core_clock -min 0            $ring_inputs
set_output_delay {*}$core_clock -max $ring_budget $ring_outputs
set_output_delay {*}$core_clock -min 0            $ring_outputs

# network link, north: half the period
set net_budget  417
set net_inputs  [get_ports {net_in_valid net_in_data[*] net_out_ready}]
set net_outputs [get_ports {net_in_ready net_out_valid net_out_data[*]}]
set_input_delay  {*}$core_clock -max $net_budget $net_inputs
set_input_delay  {*}$core_clock -min 0           $net_inputs
set_output_delay {*}$core_clock -max $net_budget $net_outputs
set_output_delay {*}$core_clock -min 0           $net_outputs

# register port, south, on reg_clk
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_clock -max 5000 $reg_inputs
set_input_delay  {*}$reg_clock -min 0    $reg_inputs
set_output_delay {*}$reg_clock -max 5000 $reg_outputs
set_output_delay {*}$reg_clock -min 0    $reg_outputs

# scan chains, south: chain 34 holds the reg_clk flops, the others clk flops
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in  [format {scan_in[%d]} $chain]
  lappend core_scan_out [format {scan_out[%d]} $chain]
}
set_input_delay  {*}$core_clock -max 5000 [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$reg_clock  -max 5000 [get_ports {scan_in[34]}]
set_input_delay  {*}$reg_clock  -min 0    [get_ports {scan_in[34]}]
set_output_delay {*}$reg_clock  -max 5000 [get_ports {scan_out[34]}]
set_output_delay {*}$reg_clock  -min 0    [get_ports {scan_out[34]}]

if {$cluster_mode eq "func"} {
  # Scan data means nothing while scan_en is low; shift mode times these paths.
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to   [get_ports {scan_out[*]}]
}

# ------------------------------------------------------------------------------
# Asynchronous and static inputs
# ------------------------------------------------------------------------------
# The resets are asynchronous at the pins and each enters a three-flop
# synchronizer, so no clock times them and hold does not apply. The bound of one
# functional cycle keeps each pin's wire to its first stage short.
set reset_inputs [get_ports {rst_n fabric_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs $func_period
set_false_path -hold -from $reset_inputs

# cluster_id is strapped by the chip and held constant from before any reset is
# released, so no clock times it either. The same bound keeps its wires to the
# stops and tiles within one functional cycle.
set_max_delay -ignore_clock_latency -from [get_ports {cluster_id[*]}] $func_period
set_false_path -hold -from [get_ports {cluster_id[*]}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# The register block's request crosses into clk through a three-flop
# synchronizer, and the address and data registers that the handshake holds
# are taken only after it. These paths are bounded by one functional cycle
# instead of timed, and hold between the asynchronous clocks does not apply.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $func_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The completion crosses back the same way, and the read data register is
# taken in reg_clk only once the synchronized completion is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $func_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
