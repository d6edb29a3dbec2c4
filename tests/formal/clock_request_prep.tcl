# ------------------------------------------------------------------------------
# clock_request_prep.tcl : tile elaborated as a gated and an open copy
# ------------------------------------------------------------------------------
set files  $::env(FORMAL_RTL)
set output $::env(FORMAL_DESIGN)
set drop   [expr {[info exists ::env(DROP_REQUEST)] ? $::env(DROP_REQUEST) : ""}]

yosys read_slang --threads 1 {*}$files tests/formal/clock_gate_cell.sv --top gpc_tile
yosys hierarchy -top gpc_tile
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map

# Undefined values become 0, the same choice in both copies.
yosys setundef -zero
yosys opt_clean

yosys rename gpc_tile tile_gated
yosys copy tile_gated tile_open

# open copy: the root gate passes every edge
yosys cd tile_open
yosys connect -port u_core_gate.u_icg ENA 1'b1
yosys cd ..

# bad input: one request term held low in the gated copy
if {$drop ne ""} {
  yosys cd tile_gated
  yosys connect -set $drop 1'b0
  yosys cd ..
}

yosys write_json $output
