# ------------------------------------------------------------------------------
# equiv_netlist.tcl : netlist of a layout database for eqcheck
# ------------------------------------------------------------------------------

read_db $::env(EQUIV_DB)

# Taps, fillers and end caps carry no signal and have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(EQUIV_OUT)]
write_verilog -remove_cells $physical $::env(EQUIV_OUT)
