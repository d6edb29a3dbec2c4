// -----------------------------------------------------------------------------
// clock_gate_cell.sv : kit clock gate, a box for the proof
// -----------------------------------------------------------------------------
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
