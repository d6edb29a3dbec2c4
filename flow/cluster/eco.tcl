# ------------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed cluster
# ------------------------------------------------------------------------------

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(CLUSTER_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
# One pass a mode, each in a session of its own: func repairs setup, hold,
# slew and bare ports, and shift then repairs the hold of the scan paths,
# which are timed only there (the first scan flop of a chain missed hold by
# 2.9 ps at FF in run C13's sign-off).
set mode    $::env(ECO_MODE)
set eco_in  $::env(CLUSTER_DIR)/$::env(ECO_IN)
set eco_out $::env(CLUSTER_DIR)/$::env(ECO_OUT)
set report_tag [expr {$mode eq "func" ? "eco" : "eco_$mode"}]
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
read_db $eco_in.odb
set SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CLUSTER_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {SS FF} {
  read_spef -corner $corner $eco_in.spef
}

set block   [ord::get_db_block]
set reports $::env(CLUSTER_DIR)/reports
source [file dirname [info script]]/report.tcl

# ------------------------------------------------------------------------------
# Port budgets against every flop
# ------------------------------------------------------------------------------
# Here the budgets' reference is the top's mean flop arrival. Across the
# hierarchy the tiles' flops join the mean and move it later: ring_in_credit,
# at +35 ps here, missed hold by 5.1 ps in flat timing at FF (run C20), and
# the ring inputs kept only 3.1 ps of setup at SS there (C22). Each port on
# clk is therefore also held to the reference moved by the lead that
# flat_lead.tcl measured: outputs at FF for hold, inputs at SS for setup.
proc flat_lead {corner} {
  set file [open $::env(CLUSTER_DIR)/reports/flat_lead_$corner.txt]
  set lead ""
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "flat_lead_${corner}_ps"} {
      set lead [lindex $line 1]
    }
  }
  close $file
  if {$lead eq ""} {
    error "eco.tcl: no flat_lead_${corner}_ps in reports/flat_lead_$corner.txt"
  }
  return $lead
}
set hold_lead  [flat_lead FF]
set setup_lead [flat_lead SS]
set flat_clock [at_mean_arrival clk]
set_output_delay -min [expr {-$hold_lead}] {*}$flat_clock -add_delay [concat $::ring_outputs $::net_outputs]
set_input_delay -max [expr {$::ring_budget + $setup_lead}] {*}$flat_clock -add_delay $::ring_inputs
set_input_delay -max [expr {$::net_budget + $setup_lead}] {*}$flat_clock -add_delay $::net_inputs
puts "ECO: outputs also held $hold_lead ps and inputs $setup_lead ps after the top's mean flop arrival"

# ------------------------------------------------------------------------------
# Misses on the extracted layout
# ------------------------------------------------------------------------------
set setup_miss 0
# The flow's extraction reads hold a few ps better than sign-off's: on the
# first scan flop of chain 32 the flow had +1.1 ps in shift at FF where
# sign-off had -2.9 (run C13). Hold is therefore mended up to a margin.
set hold_margin 5.0
set hold_miss  0
foreach corner {SS FF} {
  set setup_miss [expr {$setup_miss || [worst_slack -max -corner $corner] < 0}]
  set hold_miss  [expr {$hold_miss  || [worst_slack -min -corner $corner] < $hold_margin}]
}

# Routed detours can leave a long net over the slew limit that placement
# estimates met. The scan enable tree is constant in both modes, so the timer
# sees no edge on it, but sign-off holds it to the limits as well: its case
# analysis is lifted while slew and capacitance are counted and repaired.
unset_case_analysis [get_ports scan_en]
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set slew_miss   [expr {$slew_misses > 0}]
puts "ECO: $slew_misses slew and capacitance misses"

if {!$slew_miss} {
  set_case_analysis $scan_value [get_ports scan_en]
}

# Logic rebuilt in the tree stage's repair can hang a gate straight on an input
# port (five ring_in_flit bits in run C11), where sign-off wants a buffer
# between every switching port and its logic.
proc port_logic_pins {} {
  set ports {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk scan_en}} {
      continue
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
      set cell [lindex [get_lib_cells -quiet */[get_property [get_property $pin instance] ref_name]] 0]
      if {$cell ne "" && [string match *_ASAP7_75t_* [get_full_name $cell]] && ![get_property $cell is_buffer]} {
        lappend loads $pin
      }
    }
    if {[llength $loads]} {
      lappend ports [list $name $loads]
    }
  }
  return $ports
}
set port_misses [port_logic_pins]
puts "ECO: [llength $port_misses] input ports drive logic with no buffer"

if {!$setup_miss && !$hold_miss && !$slew_miss && ![llength $port_misses]} {
  puts "ECO: setup, hold with its margin, slew and capacitance are met at SS and FF, the routed layout stands"
  write_db  $eco_out.odb
  write_def $eco_out.def
  file copy -force $eco_in.spef $eco_out.spef
  cluster_timing_report $report_tag
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every net's pins and every cell's master and place before the repair, so
# that the wires of the nets it touches can be taken up afterwards.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ------------------------------------------------------------------------------
# Slew and capacitance: stronger drivers
# ------------------------------------------------------------------------------
# The resizer's repair prices every net by its own estimate, not by the
# extracted parasitics: on the routed cluster (run C10) it read 1,100 slew
# misses where extraction had one, put in 2,665 buffers, and the setup misses
# rose from 2 to 273. So each miss that extraction shows is mended here by
# giving its net's driver the next stronger buffer or inverter of its family,
# which keeps every wire, until none is left or five rounds have passed.
proc slew_miss_pins {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $pins] != $count} {
    error "eco.tcl: [llength $pins] slew and capacitance misses read of $count"
  }
  return $pins
}

proc stronger_master {master} {
  set name [$master getName]
  if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $name -> family vt]} {
    error "eco.tcl: no stronger cell for the driver $name"
  }
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set best ""
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set other [get_property $cell name]
    if {[get_property $cell dont_use] || ![regexp "^${family}x\[0-9\]+f?_" $other]} {
      continue
    }
    set other_area [get_property $cell area]
    if {$other_area > $area && ($best eq "" || $other_area < [lindex $best 1])} {
      set best [list $other $other_area]
    }
  }
  if {$best eq ""} {
    error "eco.tcl: $name is the strongest of its family"
  }
  return [lindex $best 0]
}

for {set round 1} {$slew_miss && $round <= 5} {incr round} {
  set drivers {}
  foreach name [slew_miss_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco.tcl: the slew miss at $name is not on a cell pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_property $driver instance]]
    }
  }
  foreach name [lsort -unique $drivers] {
    set inst   [$block findInst $name]
    set master [stronger_master [$inst getMaster]]
    puts "ECO: round $round, $name from [[$inst getMaster] getName] to $master"
    replace_cell $name $master
  }
  set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set slew_miss   [expr {$slew_misses > 0}]
}
if {$slew_miss} {
  puts "ECO: $slew_misses slew and capacitance misses remain after five rounds"
}
set_case_analysis $scan_value [get_ports scan_en]

# Only what misses is mended, hold with the margin above.
remove_fillers
global_route -start_incremental
foreach port $port_misses {
  lassign $port name loads
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -load_pins $loads -buffer_name port_buffer
  puts "ECO: buffer between $name and [llength $loads] gates"
}
if {$setup_miss} {
  repair_timing -setup
}
if {$hold_miss} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

# nets of new, resized or moved cells, and nets whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/${report_tag}_drc.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set fillers {}
foreach vt $::env(CLUSTER_VT) {
  set vt_tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$vt_tag FILLER_ASAP7_75t_$vt_tag
}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/${report_tag}_fill_drc.rpt

write_db  $eco_out.odb
write_def $eco_out.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(CLUSTER_RCX)
write_spef $eco_out.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_out.spef
}
cluster_timing_report $report_tag
