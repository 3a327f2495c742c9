// Self-test units whose controller gate is not held open in reset, against the original
module gate_reset_proof (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic                  ring_in_reset,
  input  logic                  test_toggle,
  input  logic [5:0]            test_backgrounds,
  input  logic                  in_frame,
  input  logic                  opens_frame,
  input  logic                  fit_busy,
  input  logic                  fit_start,
  input  logic                  clear_done,
  input  logic [1:0][1:0][15:0] bank_rd_count,
  input  logic [1:0][1:0][31:0] bank_rd_sum
);

  logic                  test_hold           [2];
  logic                  test_select_request [2];
  logic                  test_op_read        [2];
  logic                  test_op_write       [2];
  logic [7:0]            test_op_address     [2];
  logic [2:0]            test_op_background  [2];
  logic                  test_op_polarity    [2];
  logic [31:0]           test_status         [2];
  logic [31:0]           test_failure        [2];
  logic [1:0]            test_select         [2];
  logic [1:0]            test_rd_en          [2];
  logic [1:0]            test_wr_en          [2];
  logic [1:0][7:0]       test_addr           [2];
  logic [1:0][31:0]      test_wr_data        [2];
  logic [1:0][2:0]       test_background     [2];
  logic [1:0]            test_polarity       [2];
  logic [1:0]            test_unit_clk       [2];

  // copies, the mutant's gate set by the configuration below
  memory_test_units original (
    .clk, .rst_n, .scan_en, .scan_mode, .ring_in_reset, .test_toggle, .test_backgrounds, .in_frame,
    .opens_frame, .fit_busy, .fit_start, .clear_done, .bank_rd_count, .bank_rd_sum,
    .test_hold          (test_hold[0]),
    .test_select_request(test_select_request[0]),
    .test_op_read       (test_op_read[0]),
    .test_op_write      (test_op_write[0]),
    .test_op_address    (test_op_address[0]),
    .test_op_background (test_op_background[0]),
    .test_op_polarity   (test_op_polarity[0]),
    .test_status        (test_status[0]),
    .test_failure       (test_failure[0]),
    .test_select        (test_select[0]),
    .test_rd_en         (test_rd_en[0]),
    .test_wr_en         (test_wr_en[0]),
    .test_addr          (test_addr[0]),
    .test_wr_data       (test_wr_data[0]),
    .test_background    (test_background[0]),
    .test_polarity      (test_polarity[0]),
    .test_unit_clk      (test_unit_clk[0])
  );

  memory_test_units mutant (
    .clk, .rst_n, .scan_en, .scan_mode, .ring_in_reset, .test_toggle, .test_backgrounds, .in_frame,
    .opens_frame, .fit_busy, .fit_start, .clear_done, .bank_rd_count, .bank_rd_sum,
    .test_hold          (test_hold[1]),
    .test_select_request(test_select_request[1]),
    .test_op_read       (test_op_read[1]),
    .test_op_write      (test_op_write[1]),
    .test_op_address    (test_op_address[1]),
    .test_op_background (test_op_background[1]),
    .test_op_polarity   (test_op_polarity[1]),
    .test_status        (test_status[1]),
    .test_failure       (test_failure[1]),
    .test_select        (test_select[1]),
    .test_rd_en         (test_rd_en[1]),
    .test_wr_en         (test_wr_en[1]),
    .test_addr          (test_addr[1]),
    .test_wr_data       (test_wr_data[1]),
    .test_background    (test_background[1]),
    .test_polarity      (test_polarity[1]),
    .test_unit_clk      (test_unit_clk[1])
  );

  // reset at start
  // Later resets are free, since the mutation needs no minimum length.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // same state but the controller's read pipelines and gate
  // The read pipelines have no reset and the mutant's gate skips the edges of a
  // reset, so both copies' pipelines start free. Gates are compared by their
  // clocks, because the proof flow replaces each latch with a flop and leaves the
  // latch variable as a bare copy.
  localparam int LANES = 2;

  logic same_controller;
  logic [LANES-1:0] same_lane;

  assign same_controller
    =  original.u_memory_test.u_toggle_sync.first_stage
         == mutant.u_memory_test.u_toggle_sync.first_stage
    && original.u_memory_test.u_toggle_sync.second_stage
         == mutant.u_memory_test.u_toggle_sync.second_stage
    && original.u_memory_test.u_clock_gate.in_reset
         == mutant.u_memory_test.u_clock_gate.in_reset
    && original.u_memory_test.toggle_seen        == mutant.u_memory_test.toggle_seen
    && original.u_memory_test.state              == mutant.u_memory_test.state
    && original.u_memory_test.commit_count       == mutant.u_memory_test.commit_count
    && original.u_memory_test.was_done           == mutant.u_memory_test.was_done
    && original.u_memory_test.requested_backgrounds == mutant.u_memory_test.requested_backgrounds
    && original.u_memory_test.hold               == mutant.u_memory_test.hold
    && original.u_memory_test.pad                == mutant.u_memory_test.pad
    && original.u_memory_test.operating          == mutant.u_memory_test.operating
    && original.u_memory_test.tail               == mutant.u_memory_test.tail
    && original.u_memory_test.select_request     == mutant.u_memory_test.select_request
    && original.u_memory_test.element            == mutant.u_memory_test.element
    && original.u_memory_test.second             == mutant.u_memory_test.second
    && original.u_memory_test.remaining          == mutant.u_memory_test.remaining
    && original.u_memory_test.op_address         == mutant.u_memory_test.op_address
    && original.u_memory_test.op_background      == mutant.u_memory_test.op_background
    && original.u_memory_test.op_polarity        == mutant.u_memory_test.op_polarity
    && original.u_memory_test.op_read            == mutant.u_memory_test.op_read
    && original.u_memory_test.op_write           == mutant.u_memory_test.op_write
    && original.u_memory_test.backgrounds        == mutant.u_memory_test.backgrounds
    && original.u_memory_test.fail_bits          == mutant.u_memory_test.fail_bits
    && original.u_memory_test.pass               == mutant.u_memory_test.pass
    && original.u_memory_test.fail               == mutant.u_memory_test.fail
    && original.u_memory_test.failure_valid      == mutant.u_memory_test.failure_valid
    && original.u_memory_test.failure_address    == mutant.u_memory_test.failure_address
    && original.u_memory_test.failure_macro      == mutant.u_memory_test.failure_macro
    && original.u_memory_test.failure_element    == mutant.u_memory_test.failure_element
    && original.u_memory_test.failure_background == mutant.u_memory_test.failure_background;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_same_lane
    assign same_lane[lane]
      =  original.g_lane[lane].u_port.u_clock_gate.in_reset
           == mutant.g_lane[lane].u_port.u_clock_gate.in_reset
      && original.g_lane[lane].u_port.port_clk        == mutant.g_lane[lane].u_port.port_clk
      && original.g_lane[lane].u_port.select          == mutant.g_lane[lane].u_port.select
      && original.g_lane[lane].u_port.test_rd_en      == mutant.g_lane[lane].u_port.test_rd_en
      && original.g_lane[lane].u_port.test_wr_en      == mutant.g_lane[lane].u_port.test_wr_en
      && original.g_lane[lane].u_port.test_addr       == mutant.g_lane[lane].u_port.test_addr
      && original.g_lane[lane].u_port.test_background == mutant.g_lane[lane].u_port.test_background
      && original.g_lane[lane].u_port.test_polarity   == mutant.g_lane[lane].u_port.test_polarity
      && original.g_lane[lane].u_compare.read         == mutant.g_lane[lane].u_compare.read
      && original.g_lane[lane].u_compare.background   == mutant.g_lane[lane].u_compare.background
      && original.g_lane[lane].u_compare.polarity     == mutant.g_lane[lane].u_compare.polarity
      && original.g_lane[lane].u_compare.mismatch     == mutant.g_lane[lane].u_compare.mismatch;
  end

  always_comb begin
    if (first_cycle) begin
      assume (same_controller);
      assume (&same_lane);
    end
  end

  // outputs and the macros' test pins
  always_comb begin
    assert (test_hold[0]           == test_hold[1]);
    assert (test_select_request[0] == test_select_request[1]);
    assert (test_op_read[0]        == test_op_read[1]);
    assert (test_op_write[0]       == test_op_write[1]);
    assert (test_op_address[0]     == test_op_address[1]);
    assert (test_op_background[0]  == test_op_background[1]);
    assert (test_op_polarity[0]    == test_op_polarity[1]);
    assert (test_status[0]         == test_status[1]);
    assert (test_failure[0]        == test_failure[1]);
    assert (test_select[0]         == test_select[1]);
    assert (test_rd_en[0]          == test_rd_en[1]);
    assert (test_wr_en[0]          == test_wr_en[1]);
    assert (test_addr[0]           == test_addr[1]);
    assert (test_wr_data[0]        == test_wr_data[1]);
    assert (test_background[0]     == test_background[1]);
    assert (test_polarity[0]       == test_polarity[1]);
    assert (test_unit_clk[0]       == test_unit_clk[1]);
  end

  // invariants for the induction
  // The search leaves them out, so that it stops at an output. The state codes
  // are written out because the RTL's localparams cannot be named through the
  // hierarchy.
`ifndef OUTPUTS_ONLY
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_WAITING = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_DONE    = 2'd3;

  logic [1:0] state;
  logic [1:0] commit_count;
  logic       fresh_wait;
  logic       settled;
  logic       read_in_flight;
  logic [4:1] same_stage;

  assign state        = original.u_memory_test.state;
  assign commit_count = original.u_memory_test.commit_count;
  assign fresh_wait   = state == STATE_WAITING && !original.u_memory_test.was_done;
  assign settled      = state == STATE_RUNNING || state == STATE_DONE
                     || (state == STATE_WAITING && original.u_memory_test.was_done);

  assign read_in_flight
    =  original.u_memory_test.op_read
    || original.g_lane[0].u_port.test_rd_en || original.g_lane[1].u_port.test_rd_en
    || |original.g_lane[0].u_compare.read   || |original.g_lane[1].u_compare.read
    || |original.g_lane[0].u_compare.mismatch || |original.g_lane[1].u_compare.mismatch;

  for (genvar stage = 1; stage <= 4; stage++) begin : g_stage
    assign same_stage[stage]
      =  original.u_memory_test.read_address[stage]
           == mutant.u_memory_test.read_address[stage]
      && original.u_memory_test.read_element[stage]
           == mutant.u_memory_test.read_element[stage]
      && original.u_memory_test.read_background[stage]
           == mutant.u_memory_test.read_background[stage];
  end

  always_comb begin
    assert (same_controller);
    assert (&same_lane);

    // controller gates differ only while idle
    assert (!original.u_memory_test.u_clock_gate.in_reset || state == STATE_IDLE);
    assert (original.u_memory_test.gated_clk == mutant.u_memory_test.gated_clk
            || state == STATE_IDLE);

    // no operation outside a run
    assert (state == STATE_RUNNING
            || !(original.u_memory_test.operating || original.u_memory_test.tail
                 || original.u_memory_test.op_read || original.u_memory_test.op_write));
    assert (!original.u_memory_test.operating || !original.u_memory_test.tail);

    // pipelines filled before a read
    // From a reset, a capture and three waiting cycles give both copies the same
    // four stages before a run can issue its first read.
    assert (!(state == STATE_IDLE || fresh_wait) || !read_in_flight);
    assert (!settled || &same_stage);
    for (int stage = 1; stage <= 4; stage++) begin
      assert (!(fresh_wait && stage + int'(commit_count) <= 4) || same_stage[stage]);
    end
  end
`endif

endmodule

// self-test units as the top connects them
module memory_test_units (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic                  ring_in_reset,
  input  logic                  test_toggle,
  input  logic [5:0]            test_backgrounds,
  input  logic                  in_frame,
  input  logic                  opens_frame,
  input  logic                  fit_busy,
  input  logic                  fit_start,
  input  logic                  clear_done,
  input  logic [1:0][1:0][15:0] bank_rd_count,
  input  logic [1:0][1:0][31:0] bank_rd_sum,
  output logic                  test_hold,
  output logic                  test_select_request,
  output logic                  test_op_read,
  output logic                  test_op_write,
  output logic [7:0]            test_op_address,
  output logic [2:0]            test_op_background,
  output logic                  test_op_polarity,
  output logic [31:0]           test_status,
  output logic [31:0]           test_failure,
  output logic [1:0]            test_select,
  output logic [1:0]            test_rd_en,
  output logic [1:0]            test_wr_en,
  output logic [1:0][7:0]       test_addr,
  output logic [1:0][31:0]      test_wr_data,
  output logic [1:0][2:0]       test_background,
  output logic [1:0]            test_polarity,
  output logic [1:0]            test_unit_clk
);

  logic [1:0][3:0] test_mismatch;

  memory_test u_memory_test (
    .clk, .rst_n, .scan_en, .ring_in_reset, .test_toggle, .test_backgrounds, .in_frame, .opens_frame,
    .fit_busy, .fit_start, .clear_done,
    .mismatch      ({test_mismatch[1], test_mismatch[0]}),
    .hold          (test_hold),
    .select_request(test_select_request),
    .op_read       (test_op_read),
    .op_write      (test_op_write),
    .op_address    (test_op_address),
    .op_background (test_op_background),
    .op_polarity   (test_op_polarity),
    .test_status, .test_failure
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    memory_test_port u_port (
      .clk, .rst_n, .scan_en, .scan_mode,
      .active         (test_hold),
      .select_request (test_select_request),
      .op_read        (test_op_read),
      .op_write       (test_op_write),
      .op_address     (test_op_address),
      .op_background  (test_op_background),
      .op_polarity    (test_op_polarity),
      .test_select    (test_select[lane]),
      .test_rd_en     (test_rd_en[lane]),
      .test_wr_en     (test_wr_en[lane]),
      .test_addr      (test_addr[lane]),
      .test_wr_data   (test_wr_data[lane]),
      .test_background(test_background[lane]),
      .test_polarity  (test_polarity[lane]),
      .unit_clk       (test_unit_clk[lane])
    );

    memory_test_compare u_compare (
      .clk             (test_unit_clk[lane]),
      .rst_n,
      .test_rd_en      (test_rd_en[lane]),
      .test_background (test_background[lane]),
      .test_polarity   (test_polarity[lane]),
      .count_bank0_data(bank_rd_count[lane][0]),
      .count_bank1_data(bank_rd_count[lane][1]),
      .sum_bank0_data  (bank_rd_sum[lane][0]),
      .sum_bank1_data  (bank_rd_sum[lane][1]),
      .mismatch        (test_mismatch[lane])
    );
  end

endmodule

// mutated gate in the mutant's controller only
config gate_reset_config;
  design gate_reset_proof;
  instance gate_reset_proof.mutant.u_memory_test.u_clock_gate use clock_gate_mutant;
endconfig
