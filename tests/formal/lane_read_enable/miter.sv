// Original and mutant lane 1 accumulate pipeline, each with its bank mux and an abstract pair of banks
module lane_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accumulate,
  input  logic        bank,
  input  logic [7:0]  bin,
  input  logic [16:0] square,
  input  logic        guard_restart,

  // fit engine side of the bank muxes
  input  logic [1:0]  own,
  input  logic        fit_bank,
  input  logic        fit_rd_en,
  input  logic [7:0]  fit_rd_addr,
  input  logic        fit_wr_en,
  input  logic [7:0]  fit_wr_addr,
  input  logic [15:0] fit_wr_count,
  input  logic [31:0] fit_wr_sum,

  // read data of the banks
  input  logic [1:0][47:0] shared_data,
  input  logic [1:0][47:0] extra_data
);

  logic        guard_hit  [2];
  logic        rd_en      [2];
  logic        rd_bank    [2];
  logic [7:0]  rd_addr    [2];
  logic        data_bank  [2];
  logic [15:0] rd_count   [2];
  logic [31:0] rd_sum     [2];
  logic        wr_en      [2];
  logic        wr_bank    [2];
  logic [7:0]  wr_addr    [2];
  logic [15:0] wr_count   [2];
  logic [31:0] wr_sum     [2];

  logic [1:0]       bank_rd_en    [2];
  logic [1:0][7:0]  bank_rd_addr  [2];
  logic [1:0][15:0] bank_rd_count [2];
  logic [1:0][31:0] bank_rd_sum   [2];
  logic [1:0]       bank_wr_en    [2];
  logic [1:0][7:0]  bank_wr_addr  [2];
  logic [1:0][15:0] bank_wr_count [2];
  logic [1:0][31:0] bank_wr_sum   [2];

  accumulate_lane original (
    .clk, .rst_n, .scan_en, .accumulate, .bank, .bin, .square, .guard_restart,
    .guard_hit(guard_hit[0]), .rd_en(rd_en[0]), .rd_bank(rd_bank[0]), .rd_addr(rd_addr[0]),
    .data_bank(data_bank[0]), .rd_count(rd_count[0]), .rd_sum(rd_sum[0]),
    .wr_en(wr_en[0]), .wr_bank(wr_bank[0]), .wr_addr(wr_addr[0]), .wr_count(wr_count[0]), .wr_sum(wr_sum[0])
  );

  accumulate_lane_mutant mutant (
    .clk, .rst_n, .scan_en, .accumulate, .bank, .bin, .square, .guard_restart,
    .guard_hit(guard_hit[1]), .rd_en(rd_en[1]), .rd_bank(rd_bank[1]), .rd_addr(rd_addr[1]),
    .data_bank(data_bank[1]), .rd_count(rd_count[1]), .rd_sum(rd_sum[1]),
    .wr_en(wr_en[1]), .wr_bank(wr_bank[1]), .wr_addr(wr_addr[1]), .wr_count(wr_count[1]), .wr_sum(wr_sum[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : side
    bank_mux #(
      .FIT_WRITES_COUNT(1'b0),
      .FIT_SUM_BITS(24),
      .FIT_SUM_SIGNED(1'b1)
    ) mux (
      .clk, .rst_n, .scan_en, .own, .fit_bank,
      .lane_rd_en(rd_en[copy]), .lane_rd_bank(rd_bank[copy]), .lane_rd_addr(rd_addr[copy]),
      .lane_data_bank(data_bank[copy]), .lane_rd_count(rd_count[copy]), .lane_rd_sum(rd_sum[copy]),
      .lane_wr_en(wr_en[copy]), .lane_wr_bank(wr_bank[copy]), .lane_wr_addr(wr_addr[copy]),
      .lane_wr_count(wr_count[copy]), .lane_wr_sum(wr_sum[copy]),
      .fit_rd_en, .fit_rd_addr, .fit_rd_count(), .fit_rd_sum(),
      .fit_wr_en, .fit_wr_addr, .fit_wr_count, .fit_wr_sum,
      .bank_rd_en(bank_rd_en[copy]), .bank_rd_addr(bank_rd_addr[copy]),
      .bank_rd_count(bank_rd_count[copy]), .bank_rd_sum(bank_rd_sum[copy]),
      .bank_wr_en(bank_wr_en[copy]), .bank_wr_addr(bank_wr_addr[copy]),
      .bank_wr_count(bank_wr_count[copy]), .bank_wr_sum(bank_wr_sum[copy])
    );
  end

  // Abstract banks
  // A bank holds its macro output between reads and the wrapper registers it on
  // every clock. The memory itself is not modelled. While the writes of both copies
  // are equal, so are their memories, and a read of the same bank and address in
  // the same cycle returns the same word (shared_data). Any other read of the
  // mutant returns a free word (extra_data), which also covers a read that
  // collides with a write.
  logic [1:0][47:0] macro_data [2];
  logic [1:0][47:0] read_data  [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_rd_en[0][b]) begin
        macro_data[0][b] <= shared_data[b];
      end
      if (bank_rd_en[1][b]) begin
        if (bank_rd_en[0][b] && bank_rd_addr[0][b] == bank_rd_addr[1][b]) begin
          macro_data[1][b] <= shared_data[b];
        end else begin
          macro_data[1][b] <= extra_data[b];
        end
      end
    end
    read_data[0] <= macro_data[0];
    read_data[1] <= macro_data[1];
  end

  for (genvar copy = 0; copy < 2; copy++) begin : unpack
    for (genvar b = 0; b < 2; b++) begin : per_bank
      assign bank_rd_count[copy][b] = read_data[copy][b][47:32];
      assign bank_rd_sum[copy][b]   = read_data[copy][b][31:0];
    end
  end

  // Reset at the start
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Registers that never depend on read data
  logic same_control;

  assign same_control
    =  (original.guard_count           == mutant.guard_count)
    && (original.valid_a1              == mutant.valid_a1)
    && (original.bank_a1               == mutant.bank_a1)
    && (original.bin_a1                == mutant.bin_a1)
    && (original.square_a1             == mutant.square_a1)
    && (original.valid_a2              == mutant.valid_a2)
    && (original.bank_a2               == mutant.bank_a2)
    && (original.bin_a2                == mutant.bin_a2)
    && (original.square_a2             == mutant.square_a2)
    && (original.valid_a3              == mutant.valid_a3)
    && (original.bank_a3               == mutant.bank_a3)
    && (original.bin_a3                == mutant.bin_a3)
    && (original.square_a3             == mutant.square_a3)
    && (original.match_a3              == mutant.match_a3)
    && (original.write_valid           == mutant.write_valid)
    && (original.write_bank            == mutant.write_bank)
    && (original.write_bin             == mutant.write_bin)
    && (original.u_clock_gate.in_reset == mutant.u_clock_gate.in_reset)
    && (side[0].mux.own_write          == side[1].mux.own_write)
    && (side[0].mux.fit_wr_en_q        == side[1].mux.fit_wr_en_q)
    && (side[0].mux.fit_wr_addr_q      == side[1].mux.fit_wr_addr_q)
    && (side[0].mux.fit_wr_count_q     == side[1].mux.fit_wr_count_q)
    && (side[0].mux.fit_wr_sum_q       == side[1].mux.fit_wr_sum_q);

  // Same power-up state
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (same_control);
      assume (original.write_count == mutant.write_count);
      assume (original.write_sum   == mutant.write_sum);
      assume (macro_data[0]        == macro_data[1]);
      assume (read_data[0]         == read_data[1]);
    end
  end

  // Data is equal wherever it can still be used
  // The invariants are proved one-step inductive with the clock gate modelled open.
  // The gate only closes with every valid bit low, where each invariant holds
  // trivially and both lanes hold their registers, so the proof also covers the
  // gated clock.
  logic read_a2;
  logic read_a3;

  assign read_a2 = original.valid_a2 && !original.match_a2[3];
  assign read_a3 = original.valid_a3 && !original.match_a3[3];

  always_comb begin
    assert (same_control);
    assert (!original.match_a3[1] || original.write_valid[1]);
    assert (!original.match_a3[2] || original.write_valid[2]);
    if (original.write_valid[1]) begin
      assert (original.write_count[1] == mutant.write_count[1]);
      assert (original.write_sum[1]   == mutant.write_sum[1]);
    end
    if (original.write_valid[2]) begin
      assert (original.write_count[2] == mutant.write_count[2]);
      assert (original.write_sum[2]   == mutant.write_sum[2]);
    end
    if (original.match_a3[3]) begin
      assert (original.write_count[3] == mutant.write_count[3]);
      assert (original.write_sum[3]   == mutant.write_sum[3]);
    end
    if (read_a2) begin
      assert (macro_data[0][original.bank_a2] == macro_data[1][original.bank_a2]);
    end
    if (read_a3) begin
      assert (read_data[0][original.bank_a3] == read_data[1][original.bank_a3]);
    end
  end

  // The engine takes a bank only after the lanes have drained it, so a beat never
  // issues its read to a bank that the engine owns.
  always_comb begin
    assume (!(original.valid_a1 && own[original.bank_a1]));
  end

  // Outputs other than rd_en, and the writes that reach the banks
  always_comb begin
    assert (guard_hit[0] == guard_hit[1]);
    assert (rd_bank[0]   == rd_bank[1]);
    assert (rd_addr[0]   == rd_addr[1]);
    assert (data_bank[0] == data_bank[1]);
    assert (wr_en[0]     == wr_en[1]);
    if (wr_en[0]) begin
      assert (wr_bank[0]  == wr_bank[1]);
      assert (wr_addr[0]  == wr_addr[1]);
      assert (wr_count[0] == wr_count[1]);
      assert (wr_sum[0]   == wr_sum[1]);
    end
    assert (bank_wr_en[0] == bank_wr_en[1]);
    for (int b = 0; b < 2; b++) begin
      if (bank_wr_en[0][b]) begin
        assert (bank_wr_addr[0][b]  == bank_wr_addr[1][b]);
        assert (bank_wr_count[0][b] == bank_wr_count[1][b]);
        assert (bank_wr_sum[0][b]   == bank_wr_sum[1][b]);
      end
    end
  end

endmodule
