// Mutant fit_engine with both lanes' read paths, and the original's merge count
//
// A bank's macro holds its output between reads and the wrapper registers it
// on every clock. The engine reads the bank it owns, and while it does not own
// it, a lane read (lane_read) can change the macro's output at any edge. A read
// returns a free word, so any memory content is covered.
//
// The mutant loads merge_write_count in every cycle but the merged_valid one,
// and this is its only change. original_count is the original's register,
// loaded from the same merged count. Where they agree at every merge write,
// the two engines write the same words and so read the same words later, and
// every output is equal. The engine's clock gate is modelled open, as it is
// through the drain and the merge.
module merge_count_proof (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             start_bank,
  input  logic [15:0]      cfg_k2,
  input  logic [15:0]      cfg_ratio,
  input  logic [15:0]      cfg_min_count,
  input  logic [7:0]       cfg_probe_bin,
  input  logic             next_pending,
  input  logic [1:0]       lane_read,
  input  logic [1:0][47:0] read_word
);

  logic            busy;
  logic            clear_done;
  logic            fit_bank;
  logic [1:0]      own;
  logic [1:0]      rd_en;
  logic [1:0][7:0] rd_addr;
  logic [15:0]     lane0_rd_count;
  logic [31:0]     lane0_rd_sum;
  logic [15:0]     lane1_rd_count;
  logic [31:0]     lane1_rd_sum;

  fit_engine_mutant #(.SEGMENTS(8)) u_engine (
    .clk, .rst_n, .scan_en, .start, .start_bank, .busy, .clear_done, .fit_bank, .own,
    .cfg_k2, .cfg_ratio, .cfg_min_count, .cfg_probe_bin,
    .lane0_rd_en(rd_en[0]), .lane0_rd_addr(rd_addr[0]), .lane0_wr_en(), .lane0_wr_addr(),
    .lane0_wr_count(), .lane0_wr_sum(),
    .lane1_rd_en(rd_en[1]), .lane1_rd_addr(rd_addr[1]), .lane1_wr_en(), .lane1_wr_addr(),
    .lane1_wr_count(), .lane1_wr_sum(),
    .lane0_rd_count, .lane0_rd_sum, .lane1_rd_count, .lane1_rd_sum, .next_pending,
    .coef_wr_en(), .coef_wr_segment(), .coef_wr_a(), .coef_wr_b(), .coef_ready(), .fold_busy(),
    .passes(), .probe_count(), .probe_sum(), .fit_sequence(), .fit_cycles_last(), .fit_cycles_max(),
    .fit_waited()
  );

  // read paths of the banks at fit_bank
  logic [1:0][47:0] macro_data;
  logic [1:0][47:0] read_data;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (own[fit_bank] ? rd_en[lane] : lane_read[lane]) begin
        macro_data[lane] <= read_word[lane];
      end
      read_data[lane] <= macro_data[lane];
    end
  end

  assign lane0_rd_count = read_data[0][47:32];
  assign lane0_rd_sum   = read_data[0][31:0];
  assign lane1_rd_count = read_data[1][47:32];
  assign lane1_rd_sum   = read_data[1][31:0];

  // the original's merge count
  logic [15:0] original_count;

  always_ff @(posedge clk) begin
    if (u_engine.merged_valid) begin
      original_count <= u_engine.merged_count;
    end
  end

  // reset in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (u_engine.merge_write) begin
      assert (u_engine.merge_write_count == original_count);
    end
  end

  // Invariants for the induction
  // In the merge a slot is 12 cycles. The read at slot 0 reaches the read
  // registers at slot 2, the engine's lane registers at slot 3 and the merged
  // count at slot 4, where merged_valid loads the divider. It runs from slot 5
  // to slot 3 and its done comes with the next slot 4, the merge write. The
  // merge is entered only from the drain, which follows an idle engine with
  // the divider stopped. The reader cannot name enum values through the
  // hierarchy, so the state codes are written out.
  localparam logic [3:0] STATE_RESET_CLEAR = 4'd0;
  localparam logic [3:0] STATE_IDLE        = 4'd1;
  localparam logic [3:0] STATE_DRAIN       = 4'd2;
  localparam logic [3:0] STATE_MERGE       = 4'd3;
  localparam logic [3:0] STATE_CLEAR       = 4'd8;

  logic       merging;
  logic [3:0] slot;
  logic       divider_running;
  logic [4:0] divider_remaining;
  logic       divider_done;
  logic       bin_in_flight;

  assign merging           = u_engine.state == STATE_MERGE;
  assign slot              = u_engine.merge_slot;
  assign divider_running   = u_engine.u_divider.running;
  assign divider_remaining = u_engine.u_divider.remaining;
  assign divider_done      = u_engine.u_divider.done;
  assign bin_in_flight     = merging && (divider_running || divider_done);

  always_comb begin
    assert (slot <= 4'd11);
    assert (!u_engine.merge_read_valid[0] || (merging && slot == 4'd1));
    assert (!u_engine.merge_read_valid[1] || (merging && slot == 4'd2));
    assert (!u_engine.lanes_valid || (merging && slot == 4'd3));
    assert (!u_engine.merged_valid || (merging && slot == 4'd4));
    assert (!merging || own[fit_bank]);
    assert (!divider_running || (divider_remaining >= 5'd1 && divider_remaining <= 5'd16));
    assert (!merging || !divider_running
            || divider_remaining == (slot >= 4'd5 ? 5'd16 - 5'(slot) : 5'd4 - 5'(slot)));
    assert (!merging || !divider_done || slot == 4'd4);
    assert (!(u_engine.state == STATE_IDLE || u_engine.state == STATE_DRAIN
              || u_engine.state == STATE_RESET_CLEAR) || (!divider_running && !divider_done));
    assert (u_engine.state != STATE_CLEAR || !divider_running
            || 9'(u_engine.counter) + 9'(divider_remaining) <= 9'd16);
    assert (u_engine.state != STATE_CLEAR || u_engine.counter <= 8'd16 || !divider_done);
    if (bin_in_flight) begin
      if (slot != 4'd1) begin
        assert (macro_data == read_data);
      end
      if (slot != 4'd2) begin
        assert (u_engine.lane0_count_q == read_data[0][47:32]);
        assert (u_engine.lane1_count_q == read_data[1][47:32]);
      end
      if (slot != 4'd3) begin
        assert (u_engine.merged_count == u_engine.lane0_count_q + u_engine.lane1_count_q);
      end
      if (slot != 4'd4) begin
        assert (original_count == u_engine.merged_count);
      end
      if (slot != 4'd4 && slot != 4'd5) begin
        assert (u_engine.merge_write_count == u_engine.merged_count);
      end
    end
  end

endmodule
