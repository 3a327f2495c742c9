// Fit engine with lane 1's read path: bank mux, read registers and abstract macros
//
// A macro holds its output between reads and the wrapper registers it on every
// clock. The memory is not modelled. A read of address key_address[b] in bank b
// returns key_data[b] and any other read returns other_data[b]. When the two
// copies read the same bank and address in the same cycle, they get the same
// word, which holds while their writes to lane 1 are equal (asserted below). When
// they read different addresses, a key equal to the original's address gives
// each copy its own free word, so every pair of real read results is covered.
module lane1_banks (
  input  logic             clk,
  input  logic [1:0]       rd_en,
  input  logic [1:0][7:0]  rd_addr,
  input  logic [1:0][7:0]  key_address,
  input  logic [1:0][47:0] key_data,
  input  logic [1:0][47:0] other_data,
  output logic [1:0][15:0] rd_count,
  output logic [1:0][31:0] rd_sum
);

  logic [1:0][47:0] macro_data;
  logic [1:0][47:0] read_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rd_en[b]) begin
        macro_data[b] <= (rd_addr[b] == key_address[b]) ? key_data[b] : other_data[b];
      end
    end
    read_data <= macro_data;
  end

  for (genvar b = 0; b < 2; b++) begin : per_bank
    assign rd_count[b] = read_data[b][47:32];
    assign rd_sum[b]   = read_data[b][31:0];
  end

endmodule

`define ENGINE_BENCH(NAME, ENGINE) \
module NAME ( \
  input  logic             clk, \
  input  logic             rst_n, \
  input  logic             scan_en, \
  input  logic             start, \
  input  logic             start_bank, \
  input  logic [15:0]      cfg_k2, \
  input  logic [15:0]      cfg_ratio, \
  input  logic [15:0]      cfg_min_count, \
  input  logic [7:0]       cfg_probe_bin, \
  input  logic [15:0]      lane0_rd_count, \
  input  logic [31:0]      lane0_rd_sum, \
  input  logic             next_pending, \
  input  logic             lane_rd_en, \
  input  logic             lane_rd_bank, \
  input  logic [7:0]       lane_rd_addr, \
  input  logic             lane_wr_en, \
  input  logic             lane_wr_bank, \
  input  logic [7:0]       lane_wr_addr, \
  input  logic [15:0]      lane_wr_count, \
  input  logic [31:0]      lane_wr_sum, \
  input  logic [1:0][7:0]  key_address, \
  input  logic [1:0][47:0] key_data, \
  input  logic [1:0][47:0] other_data, \
  output logic             busy, \
  output logic             clear_done, \
  output logic             fit_bank, \
  output logic [1:0]       own, \
  output logic             lane0_rd_en, \
  output logic [7:0]       lane0_rd_addr, \
  output logic             lane0_wr_en, \
  output logic [7:0]       lane0_wr_addr, \
  output logic [15:0]      lane0_wr_count, \
  output logic [31:0]      lane0_wr_sum, \
  output logic [7:0]       lane1_rd_addr, \
  output logic             lane1_wr_en, \
  output logic [7:0]       lane1_wr_addr, \
  output logic [15:0]      lane1_wr_count, \
  output logic [31:0]      lane1_wr_sum, \
  output logic             coef_wr_en, \
  output logic [3:0]       coef_wr_segment, \
  output logic [23:0]      coef_wr_a_written, \
  output logic [23:0]      coef_wr_b_written, \
  output logic             coef_ready, \
  output logic             fold_busy, \
  output logic [23:0]      passes, \
  output logic [15:0]      probe_count, \
  output logic [32:0]      probe_sum, \
  output logic [31:0]      fit_sequence, \
  output logic [23:0]      fit_cycles_last, \
  output logic [23:0]      fit_cycles_max, \
  output logic             fit_waited, \
  output logic [1:0]       bank_wr_en, \
  output logic [1:0][7:0]  bank_wr_addr_written, \
  output logic [1:0][15:0] bank_wr_count_written, \
  output logic [1:0][31:0] bank_wr_sum_written \
); \
  logic             lane1_rd_en; \
  logic [15:0]      lane1_rd_count; \
  logic [31:0]      lane1_rd_sum; \
  logic [23:0]      coef_wr_a; \
  logic [23:0]      coef_wr_b; \
  logic [1:0]       bank_rd_en; \
  logic [1:0][7:0]  bank_rd_addr; \
  logic [1:0][15:0] bank_rd_count; \
  logic [1:0][31:0] bank_rd_sum; \
  logic [1:0][7:0]  bank_wr_addr; \
  logic [1:0][15:0] bank_wr_count; \
  logic [1:0][31:0] bank_wr_sum; \
  ENGINE #(.SEGMENTS(8)) u_engine ( \
    .clk, .rst_n, .scan_en, .start, .start_bank, .busy, .clear_done, .fit_bank, .own, \
    .cfg_k2, .cfg_ratio, .cfg_min_count, .cfg_probe_bin, \
    .lane0_rd_en, .lane0_rd_addr, .lane0_wr_en, .lane0_wr_addr, .lane0_wr_count, .lane0_wr_sum, \
    .lane1_rd_en, .lane1_rd_addr, .lane1_wr_en, .lane1_wr_addr, .lane1_wr_count, .lane1_wr_sum, \
    .lane0_rd_count, .lane0_rd_sum, .lane1_rd_count, .lane1_rd_sum, .next_pending, \
    .coef_wr_en, .coef_wr_segment, .coef_wr_a, .coef_wr_b, .coef_ready, .fold_busy, .passes, \
    .probe_count, .probe_sum, .fit_sequence, .fit_cycles_last, .fit_cycles_max, .fit_waited \
  ); \
  bank_mux #(.FIT_WRITES_COUNT(1'b0), .FIT_SUM_BITS(24), .FIT_SUM_SIGNED(1'b1)) u_bank_mux ( \
    .clk, .rst_n, .scan_en, .own, .fit_bank, \
    .lane_rd_en, .lane_rd_bank, .lane_rd_addr, .lane_data_bank(1'b0), .lane_rd_count(), .lane_rd_sum(), \
    .lane_wr_en, .lane_wr_bank, .lane_wr_addr, .lane_wr_count, .lane_wr_sum, \
    .fit_rd_en(lane1_rd_en), .fit_rd_addr(lane1_rd_addr), .fit_rd_count(lane1_rd_count), .fit_rd_sum(lane1_rd_sum), \
    .fit_wr_en(lane1_wr_en), .fit_wr_addr(lane1_wr_addr), .fit_wr_count(lane1_wr_count), .fit_wr_sum(lane1_wr_sum), \
    .bank_rd_en, .bank_rd_addr, .bank_rd_count, .bank_rd_sum, \
    .bank_wr_en, .bank_wr_addr, .bank_wr_count, .bank_wr_sum \
  ); \
  lane1_banks u_banks ( \
    .clk, .rd_en(bank_rd_en), .rd_addr(bank_rd_addr), .key_address, .key_data, .other_data, \
    .rd_count(bank_rd_count), .rd_sum(bank_rd_sum) \
  ); \
  assign coef_wr_a_written = coef_wr_en ? coef_wr_a : '0; \
  assign coef_wr_b_written = coef_wr_en ? coef_wr_b : '0; \
  for (genvar b = 0; b < 2; b++) begin : written \
    assign bank_wr_addr_written[b]  = bank_wr_en[b] ? bank_wr_addr[b] : '0; \
    assign bank_wr_count_written[b] = bank_wr_en[b] ? bank_wr_count[b] : '0; \
    assign bank_wr_sum_written[b]   = bank_wr_en[b] ? bank_wr_sum[b] : '0; \
  end \
endmodule

`ENGINE_BENCH(engine_bench, fit_engine)
`ENGINE_BENCH(engine_bench_mutant, fit_engine_mutant)
