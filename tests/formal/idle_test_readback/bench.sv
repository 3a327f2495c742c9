// Release 1.8's read-back responder and the RTL's on the same inputs, for items other than 0x6A and 0x6B
module idle_test_readback (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ring_in_reset,
  input  logic          rb_req_toggle,
  input  logic [7:0]    rb_index_held,
  input  logic          rb_index_status,
  input  logic          hold,
  input  logic [191:0]  next_a,
  input  logic [191:0]  next_b,
  input  logic [23:0]   passes,
  input  logic [15:0]   probe_count,
  input  logic [32:0]   probe_sum,
  input  logic [31:0]   fit_sequence,
  input  logic [23:0]   fit_cycles_last,
  input  logic [23:0]   fit_cycles_max,
  input  logic [6:0]    pixel_status,
  input  logic [15:0]   flag_count0,
  input  logic [15:0]   flag_count1,
  input  logic [31:0]   frame_sequence,
  input  logic [31:0]   test_status,
  input  logic [31:0]   test_failure
);

  logic        status_clear  [2];
  logic [31:0] rb_hold_data  [2];
  logic        rb_hold_error [2];
  logic        rb_ack_toggle [2];

  readback_responder_release18 #(.SEGMENTS(8)) released (
    .clk, .rst_n, .scan_en, .ring_in_reset, .rb_req_toggle, .rb_index_held, .rb_index_status, .hold,
    .next_a, .next_b, .passes, .probe_count, .probe_sum, .fit_sequence, .fit_cycles_last, .fit_cycles_max,
    .pixel_status, .status_clear(status_clear[0]), .flag_count0, .flag_count1, .frame_sequence,
    .rb_hold_data(rb_hold_data[0]), .rb_hold_error(rb_hold_error[0]), .rb_ack_toggle(rb_ack_toggle[0])
  );

  readback_responder_mutant #(.SEGMENTS(8)) current (
    .clk, .rst_n, .scan_en, .ring_in_reset, .rb_req_toggle, .rb_index_held, .rb_index_status, .hold,
    .next_a, .next_b, .passes, .probe_count, .probe_sum, .fit_sequence, .fit_cycles_last, .fit_cycles_max,
    .pixel_status, .status_clear(status_clear[1]), .flag_count0, .flag_count1, .frame_sequence,
    .test_status, .test_failure,
    .rb_hold_data(rb_hold_data[1]), .rb_hold_error(rb_hold_error[1]), .rb_ack_toggle(rb_ack_toggle[1])
  );

  // reset in the first cycle
  // The holding register has no reset, so both copies power up with the same
  // content there.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (rb_hold_data[0] == rb_hold_data[1]);
      assume (rb_hold_error[0] == rb_hold_error[1]);
    end
  end

  // host
  // The memory test items stay free, since no other index selects them.
  always_comb begin
    assume (rb_index_held != 8'h6A && rb_index_held != 8'h6B);
  end

  // Same state in both copies
  always_comb begin
    assert (released.u_request_sync.first_stage == current.u_request_sync.first_stage);
    assert (released.request_sync == current.request_sync);
    assert (released.request_seen == current.request_seen);
  end

  // Outputs
  always_comb begin
    assert (status_clear[0]  == status_clear[1]);
    assert (rb_hold_data[0]  == rb_hold_data[1]);
    assert (rb_hold_error[0] == rb_hold_error[1]);
    assert (rb_ack_toggle[0] == rb_ack_toggle[1]);
  end

endmodule
