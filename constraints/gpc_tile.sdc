# ------------------------------------------------------------------------------
# gpc_tile.sdc : clocks and port budgets of the tile
# ------------------------------------------------------------------------------
# Units are the kit's: ps and fF.

# mode: func or shift
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "gpc_tile.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
if {$mode eq "func"} {
  set period 909
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# scan_en selects the scan path of every flop and opens every clock gate, so it
# is held at its value for the mode: low in func, high in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set sram_inputs  {}
set sram_outputs {}
set inputs       {}
set outputs      {}
foreach port [all_inputs -no_clocks] {
  if {[string match {[vm][sq][01]_rdata*} [get_full_name $port]]} {
    lappend sram_inputs $port
  } else {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  if {[string match {[vm][sq][01]_*} [get_full_name $port]]} {
    lappend sram_outputs $port
  } else {
    lappend outputs $port
  }
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Views are written with SDC_DRIVERS=0: the timing model would count the clock
# port's driver into every arc.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}

# top wire and buffer; an SRAM pin adds 5 fF
set_load 5  $outputs
set_load 10 $sram_outputs

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port has a tile flop behind it with only buffers between, so a quarter
# period on the tile's side covers the buffer, the wire and setup. The top keeps
# three quarters to or from its own flops. It registers rx_ready and lk_ready
# before use, so no top path turns a tile output back into a tile input. The
# top's flops are clocked 26 to 34 ps ahead of the tiles' mean (specification,
# section 7.4), which the flat timing check and the tile's hold margin cover.
#
# The SRAMs are clocked 120 ps before the mean tile flop (410 ps at SS), from a
# typical-only view (218 ps clock-to-output, 50 ps setup and hold, derated 10%).
#   outputs, latest:   120 lead + 47 OCV on 940 ps of tree + 55 setup + 40 wire = 262
#   outputs, earliest: the lead shrinks to 68 ps at FF and OCV takes 27 of it, so
#                      the tile must hold its data 55 - 41 = 14 ps past its edge
#   inputs, latest:    -41 lead at FF + 240 clock-to-output + 30 wire            = 229
#   inputs, earliest:  -167 lead at SS + 196 clock-to-output + 5 wire           =  34
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max [expr {0.75 * $period}] $inputs
set_input_delay  {*}$outside -min 0                        $inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] $outputs
set_output_delay {*}$outside -min 0                        $outputs

set_input_delay  {*}$outside -max 230 $sram_inputs
set_input_delay  {*}$outside -min 30  $sram_inputs
set_output_delay {*}$outside -max 265 $sram_outputs
set_output_delay {*}$outside -min -15 $sram_outputs
