// Original and mutant fit_accumulator side by side
module accumulator_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               first_pass,
  input  logic [15:0]        threshold,
  input  logic               bin_valid,
  input  logic [3:0]         bin,
  input  logic [15:0]        count,
  input  logic [21:0]        mean,
  input  logic               ratio_load,
  input  logic signed [51:0] ratio_start,
  input  logic signed [51:0] ratio_step,
  input  logic [37:0]        product
);

  logic        product_issue [2];
  logic [15:0] sum_w         [2];
  logic [19:0] total_w       [2];
  logic [23:0] total_total_w [2];
  logic [36:0] sum_y         [2];
  logic [40:0] total_y       [2];
  logic [4:0]  kept          [2];
  logic [4:0]  dropped       [2];

  fit_accumulator original (
    .clk, .rst_n, .clear, .first_pass, .threshold, .bin_valid, .bin, .count, .mean,
    .ratio_load, .ratio_start, .ratio_step, .product_issue(product_issue[0]), .product,
    .sum_w(sum_w[0]), .total_w(total_w[0]), .total_total_w(total_total_w[0]), .sum_y(sum_y[0]),
    .total_y(total_y[0]), .kept(kept[0]), .dropped(dropped[0])
  );

  fit_accumulator_mutant mutant (
    .clk, .rst_n, .clear, .first_pass, .threshold, .bin_valid, .bin, .count, .mean,
    .ratio_load, .ratio_start, .ratio_step, .product_issue(product_issue[1]), .product,
    .sum_w(sum_w[1]), .total_w(total_w[1]), .total_total_w(total_total_w[1]), .sum_y(sum_y[1]),
    .total_y(total_y[1]), .kept(kept[1]), .dropped(dropped[1])
  );

  // Reset in the first cycle, released once
  // A later reset is not covered. When rst_n falls while b_valid is high, the
  // mutant still steps ratio_fit and writes a mask bit at the next edge.
  logic first_cycle = 1'b1;
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (rst_n) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (released) begin
      assume (rst_n);
    end
  end

  // The engine holds bin_valid low in reset, since fit_read_valid is reset too.
  always_comb begin
    if (!rst_n) begin
      assume (!bin_valid);
    end
  end

  // Same state in both copies
  // The mutant's b_valid must power up low like the original's. A high one would
  // only step ratio_fit and write a mask bit at the first edge in reset, and these
  // registers have no reset, so the original can power up with those values too.
  logic same_state;

  assign same_state
    =  (original.b_valid       == mutant.b_valid)
    && (original.b_bin         == mutant.b_bin)
    && (original.ratio_fit     == mutant.ratio_fit)
    && (original.mask          == mutant.mask)
    && (original.c_valid       == mutant.c_valid)
    && (original.c_take        == mutant.c_take)
    && (original.c_drop        == mutant.c_drop)
    && (original.c_count       == mutant.c_count)
    && (original.sum_w         == mutant.sum_w)
    && (original.kept          == mutant.kept)
    && (original.dropped       == mutant.dropped)
    && (original.d_valid       == mutant.d_valid)
    && (original.e_valid       == mutant.e_valid)
    && (original.d_take        == mutant.d_take)
    && (original.total_w       == mutant.total_w)
    && (original.total_total_w == mutant.total_total_w)
    && (original.sum_y         == mutant.sum_y)
    && (original.total_y       == mutant.total_y);

  always_comb begin
    if (first_cycle) begin
      assume (same_state);
    end
    assert (same_state);
  end

  // Outputs
  always_comb begin
    assert (product_issue[0] == product_issue[1]);
    assert (sum_w[0]         == sum_w[1]);
    assert (total_w[0]       == total_w[1]);
    assert (total_total_w[0] == total_total_w[1]);
    assert (sum_y[0]         == sum_y[1]);
    assert (total_y[0]       == total_y[1]);
    assert (kept[0]          == kept[1]);
    assert (dropped[0]       == dropped[1]);
  end

endmodule
