// The RTL's ring slice sends a memory test request only for a write of 0x09 with bit 8 set
module idle_test_request (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        pix_in_reset,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  input  logic        rb_ack_toggle,
  input  logic [31:0] rb_hold_data,
  input  logic        rb_hold_error
);

  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic [15:0] cfg_k2_held;
  logic [15:0] cfg_ratio_held;
  logic [15:0] cfg_min_count_held;
  logic [7:0]  cfg_probe_bin_held;
  logic        cfg_toggle;
  logic [5:0]  test_backgrounds;
  logic        test_toggle;
  logic [7:0]  rb_index_held;
  logic        rb_index_status;
  logic        rb_req_toggle;

  ring_slice_mutant #(.SEGMENTS(8)) current (
    .ring_clk, .rst_n, .pix_in_reset, .ring_in_valid, .ring_in_first, .ring_in_data,
    .ring_out_valid, .ring_out_first, .ring_out_data,
    .cfg_k2_held, .cfg_ratio_held, .cfg_min_count_held, .cfg_probe_bin_held, .cfg_toggle,
    .test_backgrounds, .test_toggle, .rb_index_held, .rb_index_status, .rb_req_toggle,
    .rb_ack_toggle, .rb_hold_data, .rb_hold_error
  );

  // reset in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge ring_clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // packets
  // Words are taken one edge after the pins, as in the slice, and a packet is
  // a header and two more words. Only a packet with hop 0 that is no response
  // is served here.
  logic        word_valid;
  logic        word_first;
  logic [15:0] word_data;
  logic [1:0]  position;
  logic        test_write;
  logic        start_word;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_data  <= '0;
      position   <= 2'd0;
      test_write <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
      word_first <= ring_in_first;
      word_data  <= ring_in_data;
      if (word_valid && word_first) begin
        position   <= 2'd1;
        test_write <= word_data[15] && !word_data[14] && word_data[12:8] == 5'd0 && word_data[7:0] == 8'h09;
      end else if (word_valid && position != 2'd0) begin
        position <= position == 2'd1 ? 2'd2 : 2'd0;
      end
    end
  end

  assign start_word = word_valid && !word_first && position == 2'd2 && test_write && word_data[8];

  // toggle changes
  // The toggle changes only at the edge after such a word, but for its return
  // to 0 in a reset, and it is 1 only once such a word was taken since the
  // last ring reset.
  logic toggle_last;
  logic start_last;
  logic pix_in_reset_last;
  logic started;

  always_ff @(posedge ring_clk) begin
    toggle_last       <= test_toggle;
    start_last        <= start_word;
    pix_in_reset_last <= pix_in_reset;
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start_word) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!first_cycle) begin
      assert (!(test_toggle && !toggle_last) || start_last);
      assert (!(!test_toggle && toggle_last) || start_last || pix_in_reset_last || !rst_n);
    end
    assert (!test_toggle || started);
  end

  // Invariants that make the proof inductive
  always_comb begin
    assert (word_valid == current.word_valid);
    assert (word_first == current.word_first);
    assert (word_data == current.word_data);
    assert (position == current.position);
    assert (position != 2'd3);
    assert (!(position != 2'd0 && current.packet_served && current.packet_write && current.packet_address == 8'h09)
            || test_write);
  end

endmodule
