# ------------------------------------------------------------------------------
# ready_queue_prep.tcl : tile and its partner elaborated for the queue proof
# ------------------------------------------------------------------------------
set files  $::env(FORMAL_RTL)
set output $::env(FORMAL_DESIGN)
set one_request [expr {[info exists ::env(ONE_REQUEST)] ? $::env(ONE_REQUEST) : 1}]
set queue_limit [expr {[info exists ::env(QUEUE_LIMIT)] ? $::env(QUEUE_LIMIT) : 10}]

yosys read_slang --threads 1 {*}$files tests/formal/clock_gate_cell.sv tests/formal/ready_queue_env.sv \
  --top ready_queue_env -G ONE_REQUEST=$one_request -G QUEUE_LIMIT=$queue_limit
yosys hierarchy -top ready_queue_env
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
