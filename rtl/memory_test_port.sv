// Memory self-test operation at the test ports of one stack's four macros
module memory_test_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        active,
  input  logic        select_request,
  input  logic        op_read,
  input  logic        op_write,
  input  logic [7:0]  op_address,
  input  logic [2:0]  op_background,
  input  logic        op_polarity,
  output logic        test_select,
  output logic        test_rd_en,
  output logic        test_wr_en,
  output logic [7:0]  test_addr,
  output logic [31:0] test_wr_data,
  output logic [2:0]  test_background,
  output logic        test_polarity,
  output logic        unit_clk
);

  // operation registers and their clock, which the compare unit shares
  logic port_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  assign unit_clk = port_clk;

  // test select
  // It changes on the falling edge only, while the macro clock is low, because
  // the select also switches the macro between its two clock pins. It has no
  // reset of its own: a pixel reset clears the request, and the select follows
  // at the next falling edge, while the gate is held open by the reset, so a
  // reset in the high phase clips no pulse.
  logic select;

  always_ff @(negedge port_clk) begin
    select <= select_request;
  end

  // low in scan mode, where the register shifts with its chain
  assign test_select = select & ~scan_mode;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_rd_en <= 1'b0;
      test_wr_en <= 1'b0;
    end else begin
      test_rd_en <= op_read;
      test_wr_en <= op_write;
    end
  end

  always_ff @(posedge port_clk) begin
    test_addr       <= op_address;
    test_background <= op_background;
    test_polarity   <= op_polarity;
  end

  // background word
  logic [31:0] pattern;

  always_comb begin
    case (test_background)
      3'd1:    pattern = 32'h5555_5555;
      3'd2:    pattern = 32'h3333_3333;
      3'd3:    pattern = 32'h0F0F_0F0F;
      3'd4:    pattern = 32'h00FF_00FF;
      3'd5:    pattern = 32'h0000_FFFF;
      default: pattern = 32'h0000_0000;
    endcase
  end

  assign test_wr_data = pattern ^ {32{test_polarity}};

endmodule
