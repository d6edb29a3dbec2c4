# ------------------------------------------------------------------------------
# integration.tcl : clock figures of the hand-off views at one corner
# ------------------------------------------------------------------------------
# Reads the views of both levels flat, each tile with its own netlist and
# parasitics, and writes the clock arrival at each group of registers.

set corner  $::env(INTEGRATION_CORNER)
set cluster $::env(INTEGRATION_CLUSTER_VIEWS)
set tile    $::env(INTEGRATION_TILE_VIEWS)
set output  $::env(INTEGRATION_OUT)

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "integration.tcl: missing or empty file $path"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------------------
foreach lib $::env(INTEGRATION_LIBS) {
  read_liberty [need $lib]
}
read_verilog [need $cluster/gpc_cluster.v]
read_verilog [need $tile/gpc_tile.v]
link_design gpc_cluster

read_spef [need $cluster/gpc_cluster_$corner.spef]
set tiles [get_cells -filter "ref_name == gpc_tile"]
if {[llength $tiles] != 8} {
  error "integration.tcl: [llength $tiles] tiles in the netlist, not 8"
}
foreach instance $tiles {
  read_spef -path [get_full_name $instance] [need $tile/gpc_tile_$corner.spef]
}

set sdc [need $cluster/gpc_cluster_func.sdc]
read_sdc $sdc

# The figures describe the built tree, so the OCV derates of the constraints
# are taken off. Slack is where sign-off charges them.
set_propagated_clock [all_clocks]
unset_timing_derate

# ------------------------------------------------------------------------------
# Flop arrivals by clock
# ------------------------------------------------------------------------------
# Insertion counts from the clock's own port. Clock gates and memories are no
# flops here, and the SRAMs, which Liberty alone does not mark as macros, hang
# on taps that are early by plan.
set arrival {}
set domain  {}
foreach name {clk reg_clk} {
  set clock  [get_clocks $name]
  set edge   [get_property [get_property $clock sources] arrival_max_rise]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_clock_gate] ||
        ![string match *_ASAP7_75t_* [get_property $instance ref_name]]} {
      continue
    }
    set key [get_full_name $instance]
    dict set arrival $key [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict set domain  $key $name
  }
  dict set source $name $edge
}

set report [open $output w]
puts $report "# clock arrivals in ps at $corner from the clock port, without derates"
puts $report [format "%-18s %-8s %8s %10s %10s" group clock count earliest latest]

proc group_line {name clock keys} {
  set times {}
  foreach key [lsort -unique $keys] {
    if {[dict exists $::arrival $key] && [dict get $::domain $key] eq $clock} {
      lappend times [dict get $::arrival $key]
    }
  }
  if {![llength $times]} {
    error "integration.tcl: no $clock flop in group $name"
  }
  puts $::report [format "%-18s %-8s %8d %10.1f %10.1f" $name $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------------------
# Port registers of each interface
# ------------------------------------------------------------------------------
# A port register captures an input or launches an output with only buffers
# between it and the pin.
proc port_registers {inputs outputs} {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from [get_ports $inputs] -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]
  }
  set keys {}
  foreach cell $cells {
    lappend keys [get_full_name $cell]
  }
  return $keys
}

group_line ring_west clk [port_registers {ring_in_valid ring_in_flit[*]} {ring_in_credit}]
group_line ring_east clk [port_registers {ring_out_credit} {ring_out_valid ring_out_flit[*]}]
group_line link      clk [port_registers {net_in_valid net_in_data[*] net_out_ready} \
                            {net_in_ready net_out_valid net_out_data[*]}]
group_line register_port reg_clk [port_registers {reg_req reg_write reg_addr[*] reg_wdata[*]} \
                                    {reg_ack reg_rdata[*]}]

# ------------------------------------------------------------------------------
# Every flop, the top's own and the tiles'
# ------------------------------------------------------------------------------
set top_keys  {}
set tile_keys {}
dict for {key time} $arrival {
  if {[string match u_tile?/* $key]} {
    lappend tile_keys $key
  } else {
    lappend top_keys $key
  }
}
group_line top_flops  clk     $top_keys
group_line tile_flops clk     $tile_keys
group_line all_flops  clk     [dict keys $arrival]
group_line all_flops  reg_clk [dict keys $arrival]

# ------------------------------------------------------------------------------
# Tile clock pins and insertion inside the tiles
# ------------------------------------------------------------------------------
# The timer gives a hierarchical pin the arrival of the first cell that it
# drives, which is the tile's root buffer beside the pin.
set pins   {}
set inside {}
foreach instance $tiles {
  set name  [get_full_name $instance]
  set start [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [dict get $source clk]}]
  lappend pins $start
  dict for {key time} $arrival {
    if {[string match $name/* $key]} {
      lappend inside [expr {$time - $start}]
    }
  }
}
puts $report [format "%-18s %-8s %8d %10.1f %10.1f" tile_clock_pins clk [llength $pins] \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
puts $report [format "%-18s %-8s %8d %10.1f %10.1f" inside_tiles clk [llength $inside] \
  [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside]]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
set times {}
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set clock_pins [get_pins -of_objects $memory -filter "direction == input && lib_pin_name =~ *clk"]
  if {![llength $clock_pins]} {
    error "integration.tcl: no clock pin on [get_full_name $memory]"
  }
  foreach pin $clock_pins {
    lappend times [expr {[get_property $pin arrival_max_rise] - [dict get $source clk]}]
  }
}
if {[llength $times] != 48} {
  error "integration.tcl: [llength $times] SRAM clock pins, not 48"
}
puts $report [format "%-18s %-8s %8d %10.1f %10.1f" sram_clock_pins clk [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# ------------------------------------------------------------------------------
# Budget references
# ------------------------------------------------------------------------------
# The port budgets of the constraints count from one register of each clock.
set file [open $sdc]
set text [read $file]
close $file
set references [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
if {![llength $references]} {
  error "integration.tcl: $sdc names no reference register"
}
foreach {match clock pin} $references {
  dict set reference $clock $pin
}
dict for {clock pin} $reference {
  set time [expr {[get_property [get_pins $pin] arrival_max_rise] - [dict get $source $clock]}]
  puts $report [format "%-18s %-8s %8d %10.1f %10.1f %s" reference $clock 1 $time $time $pin]
}
close $report
