// Original fit_engine with a mutant copy of its accumulator beside it
//
// The mutant's b_valid has no reset. When pix_rst_n falls while it is high, it
// stays high until the next edge, where it steps ratio_fit, writes a mask bit
// and issues a product, and after that edge it follows the engine's bin valid,
// which the reset holds low. The copy takes the same inputs as the engine's
// own accumulator. Its outputs are proved equal to the original's at every
// edge, product_issue aside in that first reset cycle. There product_issue
// only selects the multiplier's operands, whose product is not taken two
// edges later, also proved here. So the mutant engine behaves as the original
// after any reset, not only the first.
//
// After a reset a mask bit is equal again once the first pass has scanned its
// bin, and ratio_fit once the fit has loaded it, and a later pass, the only
// user of both, starts after that. The engine's read data are free, and its
// clock gate is modelled open, as the reset and every scan hold it.
module valid_reset_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_bank,
  input  logic [15:0] cfg_k2,
  input  logic [15:0] cfg_ratio,
  input  logic [15:0] cfg_min_count,
  input  logic [7:0]  cfg_probe_bin,
  input  logic        next_pending,
  input  logic [15:0] lane0_rd_count,
  input  logic [31:0] lane0_rd_sum,
  input  logic [15:0] lane1_rd_count,
  input  logic [31:0] lane1_rd_sum
);

  fit_engine #(.SEGMENTS(8)) u_engine (
    .clk, .rst_n, .scan_en, .start, .start_bank, .busy(), .clear_done(), .fit_bank(), .own(),
    .cfg_k2, .cfg_ratio, .cfg_min_count, .cfg_probe_bin,
    .lane0_rd_en(), .lane0_rd_addr(), .lane0_wr_en(), .lane0_wr_addr(), .lane0_wr_count(),
    .lane0_wr_sum(), .lane1_rd_en(), .lane1_rd_addr(), .lane1_wr_en(), .lane1_wr_addr(),
    .lane1_wr_count(), .lane1_wr_sum(),
    .lane0_rd_count, .lane0_rd_sum, .lane1_rd_count, .lane1_rd_sum, .next_pending,
    .coef_wr_en(), .coef_wr_segment(), .coef_wr_a(), .coef_wr_b(), .coef_ready(), .fold_busy(),
    .passes(), .probe_count(), .probe_sum(), .fit_sequence(), .fit_cycles_last(), .fit_cycles_max(),
    .fit_waited()
  );

  logic        product_issue;
  logic [15:0] sum_w;
  logic [19:0] total_w;
  logic [23:0] total_total_w;
  logic [36:0] sum_y;
  logic [40:0] total_y;
  logic [4:0]  kept;
  logic [4:0]  dropped;

  fit_accumulator_mutant u_mutant (
    .clk,
    .rst_n,
    .clear        (u_engine.u_accumulator.clear),
    .first_pass   (u_engine.u_accumulator.first_pass),
    .threshold    (u_engine.u_accumulator.threshold),
    .bin_valid    (u_engine.u_accumulator.bin_valid),
    .bin          (u_engine.u_accumulator.bin),
    .count        (u_engine.u_accumulator.count),
    .mean         (u_engine.u_accumulator.mean),
    .ratio_load   (u_engine.u_accumulator.ratio_load),
    .ratio_start  (u_engine.u_accumulator.ratio_start),
    .ratio_step   (u_engine.u_accumulator.ratio_step),
    .product_issue,
    .product      (u_engine.u_accumulator.product),
    .sum_w, .total_w, .total_total_w, .sum_y, .total_y, .kept, .dropped
  );

  // bins whose mask bit the first pass wrote, and the ratio loaded, since the reset
  logic [15:0] rewritten;
  logic        ratio_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewritten    <= '0;
      ratio_loaded <= 1'b0;
    end else begin
      if (u_engine.u_accumulator.b_valid && u_engine.u_accumulator.first_pass) begin
        rewritten[u_engine.u_accumulator.b_bin] <= 1'b1;
      end
      if (u_engine.u_accumulator.ratio_load) begin
        ratio_loaded <= 1'b1;
      end
    end
  end

  // cycles since product_issue differed
  logic issue_differs;
  logic differed_1;
  logic differed_2;

  assign issue_differs = product_issue != u_engine.u_accumulator.product_issue;

  always_ff @(posedge clk) begin
    differed_1 <= issue_differs;
    differed_2 <= differed_1;
  end

  // reset in the first cycle, from the same state but b_valid
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (!differed_1 && !differed_2);
      assume (u_mutant.b_bin     == u_engine.u_accumulator.b_bin);
      assume (u_mutant.ratio_fit == u_engine.u_accumulator.ratio_fit);
      assume (u_mutant.mask      == u_engine.u_accumulator.mask);
      assume (u_mutant.c_take    == u_engine.u_accumulator.c_take);
      assume (u_mutant.c_drop    == u_engine.u_accumulator.c_drop);
      assume (u_mutant.c_count   == u_engine.u_accumulator.c_count);
      assume (u_mutant.d_take    == u_engine.u_accumulator.d_take);
      assume (sum_w              == u_engine.u_accumulator.sum_w);
      assume (total_w            == u_engine.u_accumulator.total_w);
      assume (total_total_w      == u_engine.u_accumulator.total_total_w);
      assume (sum_y              == u_engine.u_accumulator.sum_y);
      assume (total_y            == u_engine.u_accumulator.total_y);
      assume (kept               == u_engine.u_accumulator.kept);
      assume (dropped            == u_engine.u_accumulator.dropped);
    end
  end

  // Outputs, and no product taken two edges after product_issue differed
  always_comb begin
    assert (!rst_n || !issue_differs);
    assert (sum_w         == u_engine.u_accumulator.sum_w);
    assert (total_w       == u_engine.u_accumulator.total_w);
    assert (total_total_w == u_engine.u_accumulator.total_total_w);
    assert (sum_y         == u_engine.u_accumulator.sum_y);
    assert (total_y       == u_engine.u_accumulator.total_y);
    assert (kept          == u_engine.u_accumulator.kept);
    assert (dropped       == u_engine.u_accumulator.dropped);
    assert (!differed_2 || !((u_engine.u_accumulator.d_valid && u_engine.u_accumulator.d_take)
                             || u_engine.u_multiplier.control_2.valid));
  end

  // Invariants for the induction
  // A pass reads its bins at steps 0 to 15, and bin j reaches the scan's stage B
  // at step j + 3, so its mask bit is written by step j + 4. The ratio is loaded
  // at step 2 of the next pass, through the alpha products of steps 71 and 72.
  // The reader cannot name enum values through the hierarchy, so the state
  // code is written out.
  localparam logic [3:0] STATE_FIT = 4'd4;

  logic fitting;
  logic later_pass;

  assign fitting    = u_engine.state == STATE_FIT;
  assign later_pass = fitting && u_engine.pass != 3'd1;

  always_comb begin
    assert (fitting || u_engine.pass == 3'd1);
    assert (!fitting || u_engine.step <= 7'd72);
    assert (!u_engine.fit_read_valid[0] || (fitting && u_engine.step >= 7'd1 && u_engine.step <= 7'd16));
    assert (!u_engine.fit_read_valid[1] || (fitting && u_engine.step >= 7'd2 && u_engine.step <= 7'd17
                                            && u_engine.fit_read_bin_2 == 4'(u_engine.step - 7'd2)));
    assert (!u_engine.u_accumulator.b_valid || (fitting && u_engine.step >= 7'd3 && u_engine.step <= 7'd18
                                                && u_engine.u_accumulator.b_bin == 4'(u_engine.step - 7'd3)));
    assert (!(fitting && u_engine.step == 7'd71) || u_engine.alpha_pipe[0]);
    assert (!(fitting && u_engine.step == 7'd72) || u_engine.alpha_pipe[1]);
    assert (!(later_pass && u_engine.step == 7'd0) || u_engine.alpha_pipe[2]);
    assert (!(later_pass && u_engine.step == 7'd1) || u_engine.alpha_pipe[3]);
    assert (!(later_pass && u_engine.step == 7'd2) || u_engine.alpha_pipe[4]);
    assert (!(later_pass && u_engine.step >= 7'd3) || ratio_loaded);
    assert (!later_pass || rewritten == '1);
    for (int j = 0; j < 16; j++) begin
      assert (!(fitting && u_engine.pass == 3'd1 && 7'(j) + 7'd4 <= u_engine.step) || rewritten[j]);
      assert (!rewritten[j] || u_mutant.mask[j] == u_engine.u_accumulator.mask[j]);
    end
    assert (!ratio_loaded || u_mutant.ratio_fit == u_engine.u_accumulator.ratio_fit);
    assert (!rst_n || u_mutant.b_valid == u_engine.u_accumulator.b_valid);
    assert (u_mutant.b_bin == u_engine.u_accumulator.b_bin);
    assert (u_mutant.c_valid == u_engine.u_accumulator.c_valid);
    assert (!u_mutant.c_valid || (u_mutant.c_take == u_engine.u_accumulator.c_take
                                  && u_mutant.c_drop == u_engine.u_accumulator.c_drop
                                  && u_mutant.c_count == u_engine.u_accumulator.c_count));
    assert (u_mutant.d_valid == u_engine.u_accumulator.d_valid);
    assert (u_mutant.e_valid == u_engine.u_accumulator.e_valid);
    assert (!u_mutant.d_valid || u_mutant.d_take == u_engine.u_accumulator.d_take);
  end

endmodule
