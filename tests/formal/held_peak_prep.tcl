# ------------------------------------------------------------------------------
# held_peak_prep.tcl : tile registers and the rule elaborated
# ------------------------------------------------------------------------------
set files  $::env(HELD_PEAK_RTL)
set output $::env(FORMAL_DESIGN)
set late   [expr {[info exists ::env(LATE_COUNT)] ? $::env(LATE_COUNT) : 0}]

yosys read_slang --threads 1 {*}$files tests/formal/clock_gate_cell.sv tests/formal/held_peak_env.sv \
  --top held_peak_env -G LATE_COUNT=$late
yosys hierarchy -top held_peak_env
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys chformal -lower

# Undefined values become free inputs, which covers every choice of them.
yosys setundef -undriven -anyseq
yosys setundef -anyseq
yosys opt_clean

yosys write_json $output
