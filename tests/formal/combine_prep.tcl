# ------------------------------------------------------------------------------
# combine_prep.tcl : combining buffer and its variant for the term proofs
# ------------------------------------------------------------------------------
set files   $::env(FORMAL_RTL)
set variant $::env(FORMAL_VARIANT)
set output  $::env(FORMAL_DESIGN)

yosys read_slang --threads 1 {*}$files $variant tests/formal/clock_gate_cell.sv tests/formal/combine_env.sv \
  --top combine_env
yosys hierarchy -top combine_env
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
