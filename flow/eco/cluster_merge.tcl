# ------------------------------------------------------------------------------
# cluster_merge.tcl : the release cluster over the ECO tile's abstract
# ------------------------------------------------------------------------------
# The top's layout is read from release 1.0's DEF over the ECO tile's LEF,
# which equals release 1.0's, and written again as the ECO cluster. Nothing
# of the top is edited.

foreach lef $::env(ECO_CLUSTER_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gpc_tile"} {
    incr tiles
  }
}
if {$tiles != 8} {
  error "cluster_merge.tcl: $tiles tiles in the release cluster, 8 expected"
}

write_db  $::env(ECO_CLUSTER_DIR)/final.odb
write_def $::env(ECO_CLUSTER_DIR)/final.def
