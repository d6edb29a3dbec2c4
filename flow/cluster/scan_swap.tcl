# ------------------------------------------------------------------------------
# scan_swap.tcl : the top's DFFHQN flops to SDFH scan flops
# ------------------------------------------------------------------------------
# SDFH has D, SI, SE, CLK and only QN, like DFFHQN, so every net stays on its
# pin. SI is stitched after global placement. A flop fenced into a stop's or
# the centre's region stays in it.

read_db $::env(CLUSTER_DIR)/2_pdn.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  error "scan_swap.tcl: scan_en drives no net"
}

set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+_)} $name {SDF\1\2} twin_name]} {
    if {[string match DFF* $name]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: no scan twin $twin_name for [$inst getName]"
  }

  # swapMaster wants equal pins, so the twin is made afresh under the same name
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]
  set group     [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  $scan setLocation {*}$location
  $scan setOrient $orient
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable

  # the new cell keeps the old one's region
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

if {[llength $left]} {
  error "scan_swap.tcl: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "Scan flops swapped: $swapped"

# supplies of the new cells
global_connect

write_db  $::env(CLUSTER_DIR)/3_scan.odb
write_def $::env(CLUSTER_DIR)/3_scan.def
