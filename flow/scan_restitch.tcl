# ------------------------------------------------------------------------------
# scan_restitch.tcl : scan chains regrouped by clock leaf after the tree
# ------------------------------------------------------------------------------
# Sourced by each level's cts.tcl once the tree stands, with restitch_chains
# and restitch_report set. Stitched by place alone, a chain hops between leaves
# of the tree at nearly every stage, and each hop to a later-clocked flop costs
# hold buffers on SI. Here each chain keeps its flops and its serpentine, but
# the flops of one leaf follow each other, in the order in which the chain
# first reached that leaf, so a chain changes leaf only a few hundred times.
# The leaf that holds the chain's old last flop goes last, so the chain still
# ends near its scan_out pin.

set block [ord::get_db_block]

# The flop whose SI a net reaches, through the buffers and inverters that
# placement's repair may have put on the way.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} $name]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [next_flop $net]
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Buffers and inverters left driving nothing go, with their nets.
proc sweep_unloaded {block} {
  set swept 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr swept
      set again 1
    }
  }
  return $swept
}

proc leaf_of {flop} {
  [[$flop findITerm CLK] getNet] getName
}

set chain_report [open $restitch_report w]
puts $chain_report [format "%-6s %-6s %s" chain stage flop]
foreach chain $restitch_chains {
  set flops [chain_flops $block $chain]
  if {![llength $flops]} {
    error "scan_restitch.tcl: chain $chain has no flops"
  }

  # leaves in the order first reached, each with its flops in chain order
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set last_leaf [leaf_of [lindex $flops end]]
  set order {}
  dict for {leaf members} $leaves {
    if {$leaf ne $last_leaf} {
      lappend order {*}$members
    }
  }
  lappend order {*}[dict get $leaves $last_leaf]

  # a synchronizer's first stage must not drive scan_out
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match {*stage\[0\]*} [string map {\\ {}} [[lindex $order $last] getName]]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # rewire SI, then scan_out from the new last flop
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $port_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [lindex [$old getITerms] 0]
    $driver disconnect
    odb::dbNet_destroy $old
  }

  # The new last flop's output also feeds its own logic, and every port needs
  # a buffer of its own between it and that logic (T8 left scan_out[2] and
  # [3] on logic, which sign-off's port check failed).
  set last_flop [lindex $order end]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$last_flop getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set box [$last_flop getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  set stage 0
  foreach flop $order {
    puts $chain_report [format "%-6d %-6d %s" $chain $stage [$flop getName]]
    incr stage
  }
  puts "Scan chain $chain: [llength $order] flops on [dict size $leaves] leaves"
}
close $chain_report
puts "Scan buffers left unloaded and removed: [sweep_unloaded $block]"
