# ------------------------------------------------------------------------------
# flat_lead.tcl : mean flop arrival over every flop against the top's own
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the cluster's
# registers. With the tiles as timing views that mean holds the top's own
# flops alone; across the hierarchy it holds the tiles' flops too, which
# arrive later. The ECO holds the ports to both, and this session measures
# the difference at one corner (LEAD_CORNER), with that corner alone loaded.

set corner $::env(LEAD_CORNER)
foreach lib $::env(CLUSTER_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(CLUSTER_DIR)/$::env(ECO_IN).odb
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLUSTER_DIR)/$::env(ECO_IN).spef

# the tiles' flops: count and mean arrival from the tile's clock pin
set clock_file [open $::env(TILE_VIEW_CLOCK)]
set tile_flops ""
set tile_mean  ""
foreach line [split [read $clock_file] "\n"] {
  if {[lindex $line 0] eq "flops"} {
    set tile_flops [lindex $line 1]
  } elseif {[lindex $line 0] eq "mean_flop_arrival_${corner}_ps"} {
    set tile_mean [lindex $line 1]
  }
}
close $clock_file
if {$tile_flops eq "" || $tile_mean eq ""} {
  error "flat_lead.tcl: no flop count or $corner mean arrival in $::env(TILE_VIEW_CLOCK)"
}

# the top's flops
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} {
  error "flat_lead.tcl: clock arrivals at [dict size $sinks] corners"
}
set top_pins  [lindex $sinks 1]
set top_flops [dict size $top_pins]
set top_mean  [::clock_arrival::mean $top_pins]

# each tile's flops, at its pin's arrival midway between early and late
set tile_sum 0.0
set tiles    0
foreach pin [get_pins -quiet u_tile*/clk] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set tile_sum [expr {$tile_sum + ($early + $late) / 2 + $tile_mean}]
  incr tiles
}
if {$tiles != 8 || $top_flops == 0} {
  error "flat_lead.tcl: $tiles tile clock pins and $top_flops top flops timed"
}

set all_mean [expr {($top_flops * $top_mean + $tile_flops * $tile_sum) / ($top_flops + $tiles * $tile_flops)}]
set lead     [expr {max(0.0, $all_mean - $top_mean)}]
set out [open $::env(CLUSTER_DIR)/reports/flat_lead_$corner.txt w]
puts $out [format "%-22s %d" top_flops $top_flops]
puts $out [format "%-22s %.1f" top_mean_${corner}_ps $top_mean]
puts $out [format "%-22s %d" all_flops [expr {$top_flops + $tiles * $tile_flops}]]
puts $out [format "%-22s %.1f" all_mean_${corner}_ps $all_mean]
puts $out [format "%-22s %.1f" flat_lead_${corner}_ps $lead]
close $out
puts [format "Mean flop arrival at %s: %.1f ps at the top's %d flops, %.1f ps over all, lead %.1f ps" \
  $corner $top_mean $top_flops $all_mean $lead]
