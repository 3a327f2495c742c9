// Release 1.7's ring slice and the RTL's side by side on the same inputs
//
// The RTL's slice compares only rb_index with 0x66 for the refused index
// write, where release 1.7 also compared rb_index_held, and it adds the decode
// flop rb_index_status. From release 1.9 on it also has the memory test
// register 0x09 and a new identity revision, so no request served here may
// address 0x00 or 0x09. From a reset in the first cycle, with every other input
// free after it and the ring reset free as well, every output of the two must
// be equal in every cycle, the decode flop must equal release 1.7's compare of
// the held index, which its status clear used, and the memory test request
// must never leave.
module ring_slice_refusal (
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

  localparam logic [7:0] INDEX_PIXEL_STATUS = 8'h66;

  logic        ring_out_valid     [2];
  logic        ring_out_first     [2];
  logic [15:0] ring_out_data      [2];
  logic [15:0] cfg_k2_held        [2];
  logic [15:0] cfg_ratio_held     [2];
  logic [15:0] cfg_min_count_held [2];
  logic [7:0]  cfg_probe_bin_held [2];
  logic        cfg_toggle         [2];
  logic [7:0]  rb_index_held      [2];
  logic        rb_req_toggle      [2];
  logic        rb_index_status;

  ring_slice_release17 #(.SEGMENTS(8)) released (
    .ring_clk, .rst_n, .pix_in_reset, .ring_in_valid, .ring_in_first, .ring_in_data,
    .ring_out_valid(ring_out_valid[0]), .ring_out_first(ring_out_first[0]), .ring_out_data(ring_out_data[0]),
    .cfg_k2_held(cfg_k2_held[0]), .cfg_ratio_held(cfg_ratio_held[0]),
    .cfg_min_count_held(cfg_min_count_held[0]), .cfg_probe_bin_held(cfg_probe_bin_held[0]),
    .cfg_toggle(cfg_toggle[0]), .rb_index_held(rb_index_held[0]), .rb_req_toggle(rb_req_toggle[0]),
    .rb_ack_toggle, .rb_hold_data, .rb_hold_error
  );

  ring_slice_mutant #(.SEGMENTS(8)) folded (
    .ring_clk, .rst_n, .pix_in_reset, .ring_in_valid, .ring_in_first, .ring_in_data,
    .ring_out_valid(ring_out_valid[1]), .ring_out_first(ring_out_first[1]), .ring_out_data(ring_out_data[1]),
    .cfg_k2_held(cfg_k2_held[1]), .cfg_ratio_held(cfg_ratio_held[1]),
    .cfg_min_count_held(cfg_min_count_held[1]), .cfg_probe_bin_held(cfg_probe_bin_held[1]),
    .cfg_toggle(cfg_toggle[1]), .rb_index_held(rb_index_held[1]), .rb_index_status,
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

  // No served request for identity or the memory test register
  always_comb begin
    if (ring_in_valid && ring_in_first && !ring_in_data[14] && ring_in_data[12:8] == 5'd0) begin
      assume (ring_in_data[7:0] != 8'h00 && ring_in_data[7:0] != 8'h09);
    end
  end

  // Same state in both copies
  // The error of a packet that is not served is never used, and it differs for 0x09 from release 1.9 on.
  logic same_state;

  assign same_state
    =  (released.word_valid             == folded.word_valid)
    && (released.word_first             == folded.word_first)
    && (released.word_data              == folded.word_data)
    && (released.position               == folded.position)
    && (released.packet_served          == folded.packet_served)
    && (released.packet_write           == folded.packet_write)
    && (released.packet_error           == folded.packet_error || !released.packet_served)
    && (released.packet_address         == folded.packet_address)
    && (released.read_value             == folded.read_value)
    && (released.k2                     == folded.k2)
    && (released.ratio                  == folded.ratio)
    && (released.min_count              == folded.min_count)
    && (released.probe_bin              == folded.probe_bin)
    && (released.rb_index               == folded.rb_index)
    && (released.pix_in_reset_last      == folded.pix_in_reset_last)
    && (released.u_ack_sync.first_stage == folded.u_ack_sync.first_stage)
    && (released.ack_sync               == folded.ack_sync)
    && (released.ack_seen               == folded.ack_seen)
    && (released.restart                == folded.restart)
    && (released.rb_busy                == folded.rb_busy)
    && (released.rb_ready               == folded.rb_ready)
    && (released.rb_error               == folded.rb_error)
    && (released.rb_data                == folded.rb_data)
    && (released.settle                 == folded.settle)
    && (released.ring_status            == folded.ring_status);

  // Invariants that make the proof inductive
  // While busy, a held index of 0x66 means rb_index is 0x66 too, since every
  // write of rb_index in that time is refused. So the dropped term never
  // decides the refusal. An accepted write of rb_index that waits for its
  // third word had its header taken while no status read was busy, and
  // nothing but that write can start one.
  logic status_busy;
  logic index_write_waits;

  assign status_busy       = released.rb_busy && released.rb_index == INDEX_PIXEL_STATUS;
  assign index_write_waits = released.position != 2'd0 && released.packet_served && released.packet_write
                          && !released.packet_error && released.packet_address == 8'h05;

  always_comb begin
    assert (same_state);
    assert (!(folded.packet_served && folded.packet_address == 8'h09));
    assert (folded.test_toggle == 1'b0);
    assert (folded.test_backgrounds == 6'h3F);
    assert (!(released.rb_busy && rb_index_held[0] == INDEX_PIXEL_STATUS) || status_busy);
    assert (!(index_write_waits && status_busy));
  end

  // Outputs, and the decode flop against release 1.7's compare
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
    assert (rb_req_toggle[0]      == rb_req_toggle[1]);
    assert (rb_index_status       == (rb_index_held[0] == INDEX_PIXEL_STATUS));
  end

endmodule
