// Release 1.8's 256 x 16 SRAM wrapper (rtl/sram_2p_256x16.sv of commit f2840c5) as released, the module renamed sram_2p_256x16_release18
// Two-port 256 x 16 macro, port A reads and port B writes
module sram_2p_256x16_release18 (
  input  logic clk,
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  output logic [15:0] rd_data_q,
  input  logic wr_en,
  input  logic [7:0] wr_addr,
  input  logic [15:0] wr_data
);

  logic [15:0] read_data;
  logic [15:0] unused_write_port_data;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(rd_en),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(rd_addr),
    .A_DIN('0),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM('1),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk),
    .B_MEN(wr_en),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_DLY(1'b1),
    .B_DOUT(unused_write_port_data),
    .B_BM('1),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

  // read register at the macro pins, on the ungated clock
  always_ff @(posedge clk) begin
    rd_data_q <= read_data;
  end

endmodule
