# ------------------------------------------------------------------------------
# scan_stitch.tcl : the top's three scan chains, stitched by location
# ------------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement. Chains 32 and 33 take
# the west and east halves of the flops on clk, and chain 34 the flops on
# reg_clk, so that no chain mixes clocks and none needs a lockup latch. The
# tiles' chains 0 to 31 are joined to their ports in the netlist already.
# SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip [expr {int(4.32 * $dbu)}]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# A flop belongs to the port whose net reaches its CLK pin through clock gates,
# buffers and inverters.
proc clock_sinks {net seen} {
  upvar $seen visited
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set pin  [[$iterm getMTerm] getName]
    if {[string match SDF* $name]} {
      if {$pin eq "CLK"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(ICG|BUF|INV|HB|CKINV)} $name] && $pin in {CLK A}} {
      if {[info exists visited([$inst getName])]} {
        continue
      }
      set visited([$inst getName]) 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend flops {*}[clock_sinks [$out getNet] visited]
        }
      }
    }
  }
  return $flops
}

set domains {}
foreach port {clk reg_clk} {
  array unset visited
  set flops {}
  foreach inst [clock_sinks [[$block findBTerm $port] getNet] visited] {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set domains $port $flops
}

set total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr total
  }
}
set found [expr {[llength [dict get $domains clk]] + [llength [dict get $domains reg_clk]]}]
if {$found != $total} {
  error "scan_stitch.tcl: $found of $total scan flops traced to clk or reg_clk"
}
if {[llength [dict get $domains clk]] < 2 || [llength [dict get $domains reg_clk]] < 1} {
  error "scan_stitch.tcl: too few flops on a clock"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The spine is wide and low, so a chain runs in upright strips: out along the
# spine through the lower half of its flops and back through the upper half,
# which brings both ends near the centre, where the scan ports are.
proc strips {flops strip eastward} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $strip}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

proc out_and_back {flops strip outward_east} {
  set sorted [lsort -integer -index 2 $flops]
  set half   [expr {[llength $sorted] / 2}]
  concat [strips [lrange $sorted 0 $half-1] $strip $outward_east] \
         [strips [lrange $sorted $half end] $strip [expr {!$outward_east}]]
}

# A synchronizer's first stage (register stage[0] of gpc_sync) must not drive
# scan_out, so it is moved off the end of its chain.
proc first_stage {flop} {
  string match {*stage\[0\]*} [string map {\\ {}} [[lindex $flop 0] getName]]
}

proc last_not_first_stage {order} {
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch.tcl: a chain holds only synchronizer first stages"
  }
  concat [lreplace $order $last $last] [list [lindex $order $last]]
}

set by_x [lsort -integer -index 1 [dict get $domains clk]]
set half [expr {[llength $by_x] / 2}]
set orders [dict create]
dict set orders 32 [last_not_first_stage [out_and_back [lrange $by_x 0 $half-1] $strip 0]]
dict set orders 33 [last_not_first_stage [out_and_back [lrange $by_x $half end] $strip 1]]
dict set orders 34 [last_not_first_stage [out_and_back [dict get $domains reg_clk] $strip 1]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# The net on QN, made where the flop's output was unread.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads any more goes, with the tie cells and buffers that
# only it kept.
proc sweep_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name] && ![string match BUF* $name]} {
      error "scan_stitch.tcl: [$net getName] is driven by [$inst getName] ($name), not a constant"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_constant $input
    }
  }
  odb::dbNet_destroy $net
}

file mkdir $::env(CLUSTER_DIR)/reports
set chain_report [open $::env(CLUSTER_DIR)/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-6s %s" chain stage flop]
dict for {chain order} $orders {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set stage 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    puts $chain_report [format "%-6d %-6d %s" $chain $stage [$inst getName]]
    set net [output_net $inst]
    incr stage
  }

  # scan_out leaves its constant for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    sweep_constant $tied
  }
  $port connect $net
  puts "Scan chain $chain: [llength $order] flops"
}
close $chain_report
