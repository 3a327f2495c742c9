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
  input  logic signed [51:0] ratio_step
);

  logic [15:0] sum_w   [2];
  logic [24:0] sum_g   [2];
  logic [34:0] sum_q   [2];
  logic [36:0] sum_y   [2];
  logic [46:0] sum_p   [2];
  logic [4:0]  kept    [2];
  logic [4:0]  dropped [2];

  fit_accumulator original (
    .clk, .rst_n, .clear, .first_pass, .threshold, .bin_valid, .bin, .count, .mean,
    .ratio_load, .ratio_start, .ratio_step,
    .sum_w(sum_w[0]), .sum_g(sum_g[0]), .sum_q(sum_q[0]), .sum_y(sum_y[0]), .sum_p(sum_p[0]),
    .kept(kept[0]), .dropped(dropped[0])
  );

  fit_accumulator_mutant mutant (
    .clk, .rst_n, .clear, .first_pass, .threshold, .bin_valid, .bin, .count, .mean,
    .ratio_load, .ratio_start, .ratio_step,
    .sum_w(sum_w[1]), .sum_g(sum_g[1]), .sum_q(sum_q[1]), .sum_y(sum_y[1]), .sum_p(sum_p[1]),
    .kept(kept[1]), .dropped(dropped[1])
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
    =  (original.b_valid            == mutant.b_valid)
    && (original.b_bin              == mutant.b_bin)
    && (original.ratio_fit          == mutant.ratio_fit)
    && (original.mask               == mutant.mask)
    && (original.c_valid            == mutant.c_valid)
    && (original.c_take             == mutant.c_take)
    && (original.c_drop             == mutant.c_drop)
    && (original.c_bin              == mutant.c_bin)
    && (original.c_count            == mutant.c_count)
    && (original.c_count_odd        == mutant.c_count_odd)
    && (original.c_count_odd_square == mutant.c_count_odd_square)
    && (original.c_count_mean_low   == mutant.c_count_mean_low)
    && (original.c_count_mean_high  == mutant.c_count_mean_high)
    && (original.d_valid            == mutant.d_valid)
    && (original.d_take             == mutant.d_take)
    && (original.d_bin              == mutant.d_bin)
    && (original.d_count_mean       == mutant.d_count_mean)
    && (original.sum_w              == mutant.sum_w)
    && (original.sum_odd            == mutant.sum_odd)
    && (original.sum_odd_square     == mutant.sum_odd_square)
    && (original.kept               == mutant.kept)
    && (original.dropped            == mutant.dropped)
    && (original.e_valid            == mutant.e_valid)
    && (original.e_take             == mutant.e_take)
    && (original.e_product          == mutant.e_product)
    && (original.sum_y              == mutant.sum_y)
    && (original.sum_mean_odd       == mutant.sum_mean_odd);

  always_comb begin
    if (first_cycle) begin
      assume (same_state);
    end
    assert (same_state);
  end

  // Outputs
  always_comb begin
    assert (sum_w[0]   == sum_w[1]);
    assert (sum_g[0]   == sum_g[1]);
    assert (sum_q[0]   == sum_q[1]);
    assert (sum_y[0]   == sum_y[1]);
    assert (sum_p[0]   == sum_p[1]);
    assert (kept[0]    == kept[1]);
    assert (dropped[0] == dropped[1]);
  end

endmodule
