// Memory self-test read check of one stack's four macros
module memory_test_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_rd_en,
  input  logic [2:0]  test_background,
  input  logic        test_polarity,
  input  logic [15:0] count_bank0_data,
  input  logic [15:0] count_bank1_data,
  input  logic [31:0] sum_bank0_data,
  input  logic [31:0] sum_bank1_data,
  output logic [3:0]  mismatch
);

  // The clock is the port unit's gated one, open while a run is active.
  // delay to the read registers
  logic [2:1]      read;
  logic [2:1][2:0] background;
  logic [2:1]      polarity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= '0;
    end else begin
      read <= {read[1], test_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    background <= {background[1], test_background};
    polarity   <= {polarity[1], test_polarity};
  end

  // expected word
  logic [31:0] pattern;
  logic [31:0] expected;

  always_comb begin
    case (background[2])
      3'd1:    pattern = 32'h5555_5555;
      3'd2:    pattern = 32'h3333_3333;
      3'd3:    pattern = 32'h0F0F_0F0F;
      3'd4:    pattern = 32'h00FF_00FF;
      3'd5:    pattern = 32'h0000_FFFF;
      default: pattern = 32'h0000_0000;
    endcase
  end

  assign expected = pattern ^ {32{polarity[2]}};

  // mismatch per macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch[0] <= read[2] && count_bank0_data != expected[15:0];
      mismatch[1] <= read[2] && count_bank1_data != expected[15:0];
      mismatch[2] <= read[2] && sum_bank0_data != expected;
      mismatch[3] <= read[2] && sum_bank1_data != expected;
    end
  end

endmodule
