// A stand-in cluster whose ring_out_valid and tile 3's tx_valid come from
// flops that no reset reaches.
module four_state_tile (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  output logic rx_ready,
  output logic tx_valid,
  output logic lk_ready,
  output logic lk_rvalid,
  output logic cfg_ack,
  output logic vs0_ce,
  output logic vs1_ce,
  output logic mq0_wen,
  output logic mq0_ren,
  output logic mq1_wen,
  output logic mq1_ren
);
  logic state;
  always_ff @(posedge clk) begin
    if (!rst_n || !hold) state <= 1'b0;
    else state <= ~state;
  end
  assign rx_ready  = state;
  assign tx_valid  = state;
  assign lk_ready  = state;
  assign lk_rvalid = state;
  assign cfg_ack   = state;
  assign vs0_ce    = state;
  assign vs1_ce    = state;
  assign mq0_wen   = state;
  assign mq0_ren   = state;
  assign mq1_wen   = state;
  assign mq1_ren   = state;
endmodule

module gpc_cluster (
  input  logic        ring_in_valid,
  input  logic [71:0] ring_in_flit,
  output logic        ring_in_credit,
  output logic        ring_out_valid,
  output logic [71:0] ring_out_flit,
  input  logic        ring_out_credit,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,
  input  logic [4:0]  cluster_id,
  input  logic        net_in_valid,
  input  logic [63:0] net_in_data,
  output logic        net_in_ready,
  output logic        net_out_valid,
  output logic [63:0] net_out_data,
  input  logic        net_out_ready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [34:0] scan_in,
  output logic [34:0] scan_out
);
  logic loose;
  always_ff @(posedge clk) loose <= ring_in_valid ? ring_in_flit[0] : loose;

  assign ring_in_credit = 1'b0;
  assign ring_out_valid = loose;
  assign ring_out_flit  = '0;
  assign net_in_ready   = 1'b0;
  assign net_out_valid  = 1'b0;
  assign net_out_data   = '0;
  assign reg_ack        = 1'b0;
  assign reg_rdata      = '0;
  assign scan_out       = '0;

  four_state_tile u_tile0 (.clk(clk), .rst_n(rst_n), .hold(1'b1));
  four_state_tile u_tile1 (.clk(clk), .rst_n(rst_n), .hold(1'b1));
  four_state_tile u_tile2 (.clk(clk), .rst_n(rst_n), .hold(1'b1));
  four_state_tile u_tile3 (.clk(clk), .rst_n(1'b1), .hold(net_in_data[0]));
  four_state_tile u_tile4 (.clk(clk), .rst_n(rst_n), .hold(1'b1));
  four_state_tile u_tile5 (.clk(clk), .rst_n(rst_n), .hold(1'b1));
  four_state_tile u_tile6 (.clk(clk), .rst_n(rst_n), .hold(1'b1));
  four_state_tile u_tile7 (.clk(clk), .rst_n(rst_n), .hold(1'b1));
endmodule
