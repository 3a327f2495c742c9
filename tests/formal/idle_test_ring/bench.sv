// Release 1.8's ring slice and the RTL's on the same inputs, while no memory test is requested
module idle_test_ring (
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

  logic        ring_out_valid     [2];
  logic        ring_out_first     [2];
  logic [15:0] ring_out_data      [2];
  logic [15:0] cfg_k2_held        [2];
  logic [15:0] cfg_ratio_held     [2];
  logic [15:0] cfg_min_count_held [2];
  logic [7:0]  cfg_probe_bin_held [2];
  logic        cfg_toggle         [2];
  logic [7:0]  rb_index_held      [2];
  logic        rb_index_status    [2];
  logic        rb_req_toggle      [2];
  logic [5:0]  test_backgrounds;
  logic        test_toggle;

  ring_slice_release18 #(.SEGMENTS(8)) released (
    .ring_clk, .rst_n, .pix_in_reset, .ring_in_valid, .ring_in_first, .ring_in_data,
    .ring_out_valid(ring_out_valid[0]), .ring_out_first(ring_out_first[0]), .ring_out_data(ring_out_data[0]),
    .cfg_k2_held(cfg_k2_held[0]), .cfg_ratio_held(cfg_ratio_held[0]),
    .cfg_min_count_held(cfg_min_count_held[0]), .cfg_probe_bin_held(cfg_probe_bin_held[0]),
    .cfg_toggle(cfg_toggle[0]), .rb_index_held(rb_index_held[0]), .rb_index_status(rb_index_status[0]),
    .rb_req_toggle(rb_req_toggle[0]), .rb_ack_toggle, .rb_hold_data, .rb_hold_error
  );

  ring_slice_mutant #(.SEGMENTS(8)) current (
    .ring_clk, .rst_n, .pix_in_reset, .ring_in_valid, .ring_in_first, .ring_in_data,
    .ring_out_valid(ring_out_valid[1]), .ring_out_first(ring_out_first[1]), .ring_out_data(ring_out_data[1]),
    .cfg_k2_held(cfg_k2_held[1]), .cfg_ratio_held(cfg_ratio_held[1]),
    .cfg_min_count_held(cfg_min_count_held[1]), .cfg_probe_bin_held(cfg_probe_bin_held[1]),
    .cfg_toggle(cfg_toggle[1]), .test_backgrounds, .test_toggle,
    .rb_index_held(rb_index_held[1]), .rb_index_status(rb_index_status[1]),
    .rb_req_toggle(rb_req_toggle[1]), .rb_ack_toggle, .rb_hold_data, .rb_hold_error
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

  // host
  // The host reads no identity, whose revision byte changed, accesses no
  // memory_test and has no write of 0x6A or 0x6B taken into rb_index.
  function automatic logic changed_access(input logic write, input logic [7:0] address);
    return (address == 8'h00 && !write) || address == 8'h09;
  endfunction

  function automatic logic test_item(input logic [7:0] index);
    return index == 8'h6A || index == 8'h6B;
  endfunction

  logic served_header_in;

  assign served_header_in = ring_in_valid && ring_in_first && !ring_in_data[14] && ring_in_data[12:8] == 5'd0;

  always_comb begin
    assume (!(served_header_in && changed_access(ring_in_data[15], ring_in_data[7:0])));
    assume (!(released.index_write && test_item(released.word_data[7:0])));
  end

  // Same state in both copies
  // A header for another hop may still name 0x09, which only release 1.8
  // marks as an error, and a served write of 0x00 loads each release's
  // identity into read_value. So packet_error is compared for served packets
  // and read_value for served reads, the only ones that use them.
  logic same_state;

  assign same_state
    =  (released.word_valid             == current.word_valid)
    && (released.word_first             == current.word_first)
    && (released.word_data              == current.word_data)
    && (released.position               == current.position)
    && (released.packet_served          == current.packet_served)
    && (released.packet_write           == current.packet_write)
    && (!released.packet_served || released.packet_error == current.packet_error)
    && (released.packet_address         == current.packet_address)
    && (!(released.packet_served && !released.packet_write) || released.read_value == current.read_value)
    && (released.k2                     == current.k2)
    && (released.ratio                  == current.ratio)
    && (released.min_count              == current.min_count)
    && (released.probe_bin              == current.probe_bin)
    && (released.rb_index               == current.rb_index)
    && (released.pix_in_reset_last      == current.pix_in_reset_last)
    && (released.u_ack_sync.first_stage == current.u_ack_sync.first_stage)
    && (released.ack_sync               == current.ack_sync)
    && (released.ack_seen               == current.ack_seen)
    && (released.restart                == current.restart)
    && (released.rb_busy                == current.rb_busy)
    && (released.rb_ready               == current.rb_ready)
    && (released.rb_error               == current.rb_error)
    && (released.rb_data                == current.rb_data)
    && (released.settle                 == current.settle)
    && (released.ring_status            == current.ring_status);

  // Invariants that make the proof inductive
  always_comb begin
    assert (same_state);
    assert (!(released.serve && changed_access(released.header_write, released.header_address)));
    assert (!(released.packet_served && changed_access(released.packet_write, released.packet_address)));
    assert (!test_item(released.rb_index));
  end

  // Outputs, the toggle and the index
  always_comb begin
    assert (ring_out_valid[0]     == ring_out_valid[1]);
    assert (ring_out_first[0]     == ring_out_first[1]);
    assert (ring_out_data[0]      == ring_out_data[1]);
    assert (cfg_k2_held[0]        == cfg_k2_held[1]);
    assert (cfg_ratio_held[0]     == cfg_ratio_held[1]);
    assert (cfg_min_count_held[0] == cfg_min_count_held[1]);
    assert (cfg_probe_bin_held[0] == cfg_probe_bin_held[1]);
    assert (cfg_toggle[0]         == cfg_toggle[1]);
    assert (rb_index_held[0]      == rb_index_held[1]);
    assert (rb_index_status[0]    == rb_index_status[1]);
    assert (rb_req_toggle[0]      == rb_req_toggle[1]);
    assert (!test_toggle);
    assert (!test_item(rb_index_held[1]));
  end

endmodule
