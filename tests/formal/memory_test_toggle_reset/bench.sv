// memory_test with toggle_seen never reset, against the original
module toggle_reset_proof (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       ring_in_reset,
  input  logic       test_toggle,
  input  logic [5:0] test_backgrounds,
  input  logic       in_frame,
  input  logic       opens_frame,
  input  logic       fit_busy,
  input  logic       fit_start,
  input  logic       clear_done,
  input  logic [7:0] mismatch
);

  logic        hold           [2];
  logic        select_request [2];
  logic        op_read        [2];
  logic        op_write       [2];
  logic [7:0]  op_address     [2];
  logic [2:0]  op_background  [2];
  logic        op_polarity    [2];
  logic [31:0] test_status    [2];
  logic [31:0] test_failure   [2];

  memory_test original (
    .clk, .rst_n, .scan_en, .ring_in_reset, .test_toggle, .test_backgrounds, .in_frame, .opens_frame,
    .fit_busy, .fit_start, .clear_done, .mismatch,
    .hold(hold[0]), .select_request(select_request[0]), .op_read(op_read[0]), .op_write(op_write[0]),
    .op_address(op_address[0]), .op_background(op_background[0]), .op_polarity(op_polarity[0]),
    .test_status(test_status[0]), .test_failure(test_failure[0])
  );

  memory_test_mutant mutant (
    .clk, .rst_n, .scan_en, .ring_in_reset, .test_toggle, .test_backgrounds, .in_frame, .opens_frame,
    .fit_busy, .fit_start, .clear_done, .mismatch,
    .hold(hold[1]), .select_request(select_request[1]), .op_read(op_read[1]), .op_write(op_write[1]),
    .op_address(op_address[1]), .op_background(op_background[1]), .op_polarity(op_polarity[1]),
    .test_status(test_status[1]), .test_failure(test_failure[1])
  );

  // rising edges in reset
  // reset_open is set by the reset and cleared by a rising edge out of it.
  // edge_in_reset tells whether the last rising edge found the reset asserted.
  logic reset_open;
  logic edge_in_reset = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    edge_in_reset <= !rst_n;
  end

  // reset assumptions
  // A reset released before its first rising edge could leave the mutant's
  // toggle_seen set, so every reset must take one edge. The specification's
  // shortest reset takes 23.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    assume (!rst_n || !reset_open || edge_in_reset);
  end

  // same state but toggle_seen
  // The gate is compared by its clock, because the proof flow replaces the
  // latch with a flop and leaves the latch variable as a bare copy.
  logic same_state;

  assign same_state
    =  original.u_toggle_sync.first_stage  == mutant.u_toggle_sync.first_stage
    && original.u_toggle_sync.second_stage == mutant.u_toggle_sync.second_stage
    && original.u_clock_gate.in_reset      == mutant.u_clock_gate.in_reset
    && original.gated_clk                  == mutant.gated_clk
    && original.state                      == mutant.state
    && original.commit_count               == mutant.commit_count
    && original.was_done                   == mutant.was_done
    && original.requested_backgrounds      == mutant.requested_backgrounds
    && original.hold                       == mutant.hold
    && original.pad                        == mutant.pad
    && original.operating                  == mutant.operating
    && original.tail                       == mutant.tail
    && original.select_request             == mutant.select_request
    && original.element                    == mutant.element
    && original.second                     == mutant.second
    && original.remaining                  == mutant.remaining
    && original.op_address                 == mutant.op_address
    && original.op_background              == mutant.op_background
    && original.op_polarity                == mutant.op_polarity
    && original.op_read                    == mutant.op_read
    && original.op_write                   == mutant.op_write
    && original.read_address               == mutant.read_address
    && original.read_element               == mutant.read_element
    && original.read_background            == mutant.read_background
    && original.backgrounds                == mutant.backgrounds
    && original.fail_bits                  == mutant.fail_bits
    && original.pass                       == mutant.pass
    && original.fail                       == mutant.fail
    && original.failure_valid              == mutant.failure_valid
    && original.failure_address            == mutant.failure_address
    && original.failure_macro              == mutant.failure_macro
    && original.failure_element            == mutant.failure_element
    && original.failure_background         == mutant.failure_background;

  always_comb begin
    if (first_cycle) begin
      assume (same_state);
    end
  end

  // outputs
  always_comb begin
    assert (hold[0]           == hold[1]);
    assert (select_request[0] == select_request[1]);
    assert (op_read[0]        == op_read[1]);
    assert (op_write[0]       == op_write[1]);
    assert (op_address[0]     == op_address[1]);
    assert (op_background[0]  == op_background[1]);
    assert (op_polarity[0]    == op_polarity[1]);
    assert (test_status[0]    == test_status[1]);
    assert (test_failure[0]   == test_failure[1]);
  end

  // invariants for the induction
  // The search leaves them out, so that it stops at an output.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (same_state);
    assert (original.toggle_seen == mutant.toggle_seen || !rst_n);
    assert (!edge_in_reset || (!original.toggle_seen && !mutant.toggle_seen));
  end
`endif

endmodule
