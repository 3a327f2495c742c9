// Original fit_engine with lane 0's mutant bank select
//
// The mutant's fit_wr_en_q has no reset. It keeps its value from the edge
// before pix_rst_n falls, and while the reset holds the engine's write request
// (the clear's first address), so it can write a bank where the original does
// not. Both copies take the same address and data into the other write
// registers, so a write of both leaves the same word. original_wr_en_q is the
// original's register. One address of each bank, tracked, is dirty after a
// write of the mutant alone and clean after a write of both. While no read of
// either port ever meets a dirty word, both copies read the same words, the
// engine and the lanes take the same data, and every output is equal.
//
// The write registers' clock gate is modelled open, which differs from the
// gated clock only in cycles in which no write is enabled.
//
// The engine's read data and the lane requests are free, which covers any
// memory content and any beat. A lane reads only from the second cycle after
// clear_done rises, because a beat accumulates only after the clear and reaches
// its read stage two edges after the front end takes it.
module write_enable_proof (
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
  input  logic [15:0]      lane0_rd_count,
  input  logic [31:0]      lane0_rd_sum,
  input  logic [15:0]      lane1_rd_count,
  input  logic [31:0]      lane1_rd_sum,
  input  logic             lane_rd_en,
  input  logic             lane_rd_bank,
  input  logic [7:0]       lane_rd_addr,
  input  logic             lane_data_bank,
  input  logic             lane_wr_en,
  input  logic             lane_wr_bank,
  input  logic [7:0]       lane_wr_addr,
  input  logic [15:0]      lane_wr_count,
  input  logic [31:0]      lane_wr_sum,
  input  logic [1:0][15:0] bank_rd_count,
  input  logic [1:0][31:0] bank_rd_sum
);

  logic            clear_done;
  logic            fit_bank;
  logic [1:0]      own;
  logic            fit_rd_en;
  logic [7:0]      fit_rd_addr;
  logic            fit_wr_en;
  logic [7:0]      fit_wr_addr;
  logic [15:0]     fit_wr_count;
  logic [31:0]     fit_wr_sum;
  logic [1:0]      bank_rd_en;
  logic [1:0][7:0] bank_rd_addr;
  logic [1:0]      bank_wr_en;
  logic [1:0][7:0] bank_wr_addr;

  fit_engine #(.SEGMENTS(8)) u_engine (
    .clk, .rst_n, .scan_en, .start, .start_bank, .busy(), .clear_done, .fit_bank, .own,
    .cfg_k2, .cfg_ratio, .cfg_min_count, .cfg_probe_bin,
    .lane0_rd_en(fit_rd_en), .lane0_rd_addr(fit_rd_addr), .lane0_wr_en(fit_wr_en),
    .lane0_wr_addr(fit_wr_addr), .lane0_wr_count(fit_wr_count), .lane0_wr_sum(fit_wr_sum),
    .lane1_rd_en(), .lane1_rd_addr(), .lane1_wr_en(), .lane1_wr_addr(), .lane1_wr_count(),
    .lane1_wr_sum(),
    .lane0_rd_count, .lane0_rd_sum, .lane1_rd_count, .lane1_rd_sum, .next_pending,
    .coef_wr_en(), .coef_wr_segment(), .coef_wr_a(), .coef_wr_b(), .coef_ready(), .fold_busy(),
    .passes(), .probe_count(), .probe_sum(), .fit_sequence(), .fit_cycles_last(), .fit_cycles_max(),
    .fit_waited()
  );

  bank_mux_mutant #(
    .FIT_WRITES_COUNT(1'b1),
    .FIT_SUM_BITS(22),
    .FIT_SUM_SIGNED(1'b0)
  ) u_mux (
    .clk, .rst_n, .scan_en, .own, .fit_bank,
    .lane_rd_en, .lane_rd_bank, .lane_rd_addr, .lane_data_bank, .lane_rd_count(), .lane_rd_sum(),
    .lane_wr_en, .lane_wr_bank, .lane_wr_addr, .lane_wr_count, .lane_wr_sum,
    .fit_rd_en, .fit_rd_addr, .fit_rd_count(), .fit_rd_sum(),
    .fit_wr_en, .fit_wr_addr, .fit_wr_count, .fit_wr_sum,
    .bank_rd_en, .bank_rd_addr, .bank_rd_count, .bank_rd_sum,
    .bank_wr_en, .bank_wr_addr, .bank_wr_count(), .bank_wr_sum()
  );

  // the original's write enable register
  logic original_wr_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      original_wr_en_q <= 1'b0;
    end else begin
      original_wr_en_q <= fit_wr_en;
    end
  end

  // one tracked address, any constant
  logic [7:0] tracked;
  logic [1:0] dirty = '0;

  always_ff @(posedge clk) begin
    tracked <= tracked;
    for (int b = 0; b < 2; b++) begin
      if (bank_wr_en[b] && bank_wr_addr[b] == tracked) begin
        dirty[b] <= u_mux.own_write[b] && !original_wr_en_q;
      end
    end
  end

  // lane reads after the clear
  logic clear_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= clear_done;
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
    assume (!lane_rd_en || clear_done_q);
    for (int b = 0; b < 2; b++) begin
      assert (!(bank_rd_en[b] && bank_rd_addr[b] == tracked && dirty[b]));
    end
  end

  // Invariants that make the proof one-step inductive
  // The two write enables differ only in the clear's first cycle, which is also
  // the cycle in reset. From then on the clear writes address counter - 1 in
  // both copies, with the banks still owned, so a dirty word is one that the
  // clear has not reached yet, or the last one in the cycle after the clear.
  logic in_clear;
  logic clear_pending;
  logic last_pending;

  // The reader cannot name enum values through the hierarchy, so the state
  // codes are written out: RESET_CLEAR 0, IDLE 1.
  assign in_clear      = u_engine.state == 4'd0;
  assign clear_pending = original_wr_en_q && u_mux.fit_wr_en_q && u_mux.own_write == 2'b11
                      && u_mux.fit_wr_addr_q == u_engine.counter - 8'd1;
  assign last_pending  = u_engine.state == 4'd1 && !clear_done_q && original_wr_en_q
                      && u_mux.fit_wr_en_q && u_mux.own_write == 2'b11 && u_mux.fit_wr_addr_q == 8'd255;

  always_comb begin
    assert (!original_wr_en_q || u_mux.fit_wr_en_q);
    assert (original_wr_en_q == u_mux.fit_wr_en_q || (in_clear && u_engine.counter == 8'd0));
    assert (!in_clear || (own == 2'b11 && !clear_done && !clear_done_q));
    assert (!in_clear || u_engine.counter == 8'd0 || clear_pending);
    assert (dirty == 2'b00 || (in_clear && (u_engine.counter == 8'd0 || tracked >= u_engine.counter - 8'd1))
            || (last_pending && tracked == 8'd255));
  end

endmodule
