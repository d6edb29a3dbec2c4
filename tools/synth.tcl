# ------------------------------------------------------------------------------
# synth.tcl : gatesyn script for the tile and the cluster
# ------------------------------------------------------------------------------

# A setting NAME comes from the word NAME=VALUE, else from SYNTH_NAME.
proc setting {name {default ""}} {
  foreach word $::argv {
    if {[string match "$name=*" $word]} {
      return [string range $word [string length "$name="] end]
    }
  }
  if {[info exists ::env(SYNTH_$name)] && $::env(SYNTH_$name) ne ""} {
    return $::env(SYNTH_$name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set (word $name=VALUE or SYNTH_$name)"
  }
  return $default
}

set top        [setting TOP]
set files      [setting FILES]
set sdc        [setting SDC]
set out        [setting OUT]
set vt_list    [setting VT "LVT RVT SLVT"]
set macro_libs [setting MACRO_LIBS none]
set blackboxes [setting BLACKBOX none]
set dont_use   [setting DONT_USE none]
set threads    [setting THREADS 4]
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
} else {
  set platform $env(FLOW_HOME)/platforms/asap7
}
file mkdir $out
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# SS corner (0.63 V, 100 C); the first threshold read sets the units.
array set vt_tag {LVT L RVT R SLVT SL}
foreach vt $vt_list {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
if {$macro_libs ne "none"} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# ------------------------------------------------------------------------------
# Cells barred
# ------------------------------------------------------------------------------
# Flops must map to DFFHQN, whose scan twin SDFH (QN only) the layout swaps in.
# DFFHQx4, DFFLQx4 and the set/reset flop have no twin, and latches have none.
set first_tag $vt_tag([lindex $vt_list 0])
set barred {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF*}
lappend barred *x1p*_ASAP7_* *xp*_ASAP7_*

# Flops from the first threshold only, so clock pins stay on one flavour.
foreach vt [lrange $vt_list 1 end] {
  lappend barred DFF*_ASAP7_75t_$vt_tag($vt)
}
if {$dont_use ne "none"} {
  lappend barred {*}$dont_use
}
set_dont_use -quiet $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first_tag H] \
              -low  [list TIELOx1_ASAP7_75t_$first_tag L]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set rtl_options [list -top $top]
if {$blackboxes ne "none"} {
  foreach module $blackboxes {
    lappend rtl_options -blackbox $module
  }
}
read_rtl {*}$rtl_options {*}$files

# Sign-off pairs registers by name with the RTL, so none may be joined, dropped
# as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival. Without a latency
# gatesyn would count them from the clock pin and charge outputs the tree.
set_clock_latency 0 [all_clocks]

# An always-enabled gate would otherwise be dissolved into the clock net.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_self_check > $out/self_check.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_check_types > $out/design_rules.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set count 0
set area 0.0
set flops 0
set gated 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  incr count
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> tag]} {
    incr by_vt($tag)
  }
  if {![string match DFF* $ref] && ![string match SDF* $ref]} {
    continue
  }
  incr flops
  set clock_net [[get_pins -of_objects $cell -filter {name == CLK}] net]
  foreach pin [get_pins -of_objects $clock_net -filter {direction == output}] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      incr gated
    }
  }
}

set summary [open $out/summary.rpt w]
puts $summary [format "%-22s %s" top $top]
puts $summary [format "%-22s %d" cells $count]
puts $summary [format "%-22s %.1f" area_um2 $area]
puts $summary [format "%-22s %d" flops $flops]
puts $summary [format "%-22s %d" gated_flops $gated]
puts $summary [format "%-22s %.1f" gated_pct [expr {$flops ? 100.0 * $gated / $flops : 0}]]
foreach tag {L R SL} {
  puts $summary [format "%-22s %d" cells_$tag $by_vt($tag)]
}
puts $summary [format "%-22s %.1f" slvt_pct [expr {$count ? 100.0 * $by_vt(SL) / $count : 0}]]

# The estimate times buffered wide nets; the plain timing leaves them bare.
set estimate [open $out/estimate.rpt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack
close $estimate
puts $summary [format "%-22s %.1f" setup_slack_estimate $estimate_slack]
puts $summary [format "%-22s %.1f" setup_wns_unbuffered [worst_slack -max]]
puts $summary [format "%-22s %.1f" setup_tns_unbuffered [total_negative_slack -max]]
close $summary
