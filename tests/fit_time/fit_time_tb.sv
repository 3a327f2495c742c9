// Worst-case fit time: one frame in which every segment takes four passes
`timescale 1ns / 1ps

module fit_time_tb #(
  parameter int SEGMENTS = 8
);

  localparam real PIX_PERIOD_NS = 7.142;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int LINES = 32;
  localparam int LINE_BEATS = 512;
  localparam int RESET_CLEAR_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 50000;
  localparam int AGREEMENT_CYCLES = 4;
  localparam int WORST_PASSES = 4;

  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tvalid = 1'b0;
  logic tuser = 1'b0;
  logic tlast = 1'b0;
  logic [24:0] tdata[2] = '{default: '0};

  always #(PIX_PERIOD_NS / 2) pix_clk = ~pix_clk;

  // Offset so that no ring edge meets a pixel edge
  initial begin
    #13.3;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  kasungu_ate #(.SEGMENTS(SEGMENTS)) dut (
    .pix_clk(pix_clk),
    .ring_clk(ring_clk),
    .pix_rst_n(pix_rst_n),
    .ring_rst_n(ring_rst_n),
    .pixel0_tvalid(tvalid),
    .pixel0_tdata(tdata[0]),
    .pixel0_tuser(tuser),
    .pixel0_tlast(tlast),
    .pixel1_tvalid(tvalid),
    .pixel1_tdata(tdata[1]),
    .pixel1_tuser(tuser),
    .pixel1_tlast(tlast),
    .flag0_tvalid(),
    .flag0_tdata(),
    .flag0_tuser(),
    .flag0_tlast(),
    .flag1_tvalid(),
    .flag1_tdata(),
    .flag1_tuser(),
    .flag1_tlast(),
    .ring_in_valid(1'b0),
    .ring_in_first(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(),
    .ring_out_first(),
    .ring_out_data(),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  int cycle = 0;

  always @(posedge pix_clk) cycle++;

  // Beat data
  // Segment and bin take turns through the frame, so every bin of every segment
  // gets about the same count. All bins sit on a floor (magnitude 32) except
  // three outliers of falling size, bins 8, 7 and 9 at 200, 25 and 4 times the
  // floor's mean square. Each fit then leaves only the largest remaining outlier
  // above twice its line, so passes 2, 3 and 4 each run without one more of them.
  // With +flat every bin sits on the floor and the first fit ends the segment.
  bit flat;

  function automatic logic [24:0] beat_data(int lane, int index);
    int segment = index % SEGMENTS;
    int bin = (index / SEGMENTS) % 16;
    int magnitude = 32;
    int difference;

    if (!flat) begin
      case (bin)
        7: magnitude = 160;
        8: magnitude = 452;
        9: magnitude = 64;
        default: magnitude = 32;
      endcase
    end
    difference = (lane == 0) ? magnitude : -magnitude;
    return {4'(segment), 11'(difference), 4'(bin), 6'(index)};
  endfunction

  // Stimulus and checks
  int limit = 9000;
  int last_beat_edge;
  int ready_edge = -1;
  int engine_cycles;
  int bench_cycles;
  int segment_passes;
  int short_segments = 0;
  string pass_list = "";
  logic [31:0] sequence_before;
  string problems[$];

  initial begin
    flat = $test$plusargs("flat");
    void'($value$plusargs("limit=%d", limit));

    repeat (6) @(posedge ring_clk);
    #2;
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    // A frame that starts before the SRAM clear (256 cycles) is never accumulated, so we wait it out by count.
    repeat (RESET_CLEAR_CYCLES) @(posedge pix_clk);
    sequence_before = dut.u_fit_engine.fit_sequence;

    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        automatic int index = line * LINE_BEATS + beat;
        @(posedge pix_clk);
        #1;
        tvalid = 1'b1;
        tuser = (index == 0);
        tlast = (beat == LINE_BEATS - 1);
        tdata[0] = beat_data(0, index);
        tdata[1] = beat_data(1, index);
      end
    end

    // The edge after the last drive takes the last beat
    @(posedge pix_clk);
    #1;
    last_beat_edge = cycle;
    tvalid = 1'b0;
    tuser = 1'b0;
    tlast = 1'b0;

    while (cycle - last_beat_edge < TIMEOUT_CYCLES) begin
      @(posedge pix_clk);
      #1;
      if (dut.u_fit_engine.fit_sequence !== sequence_before) begin
        ready_edge = cycle;
        break;
      end
    end

    if (ready_edge < 0) begin
      problems.push_back($sformatf("no coefficients ready within %0d cycles of the last beat", TIMEOUT_CYCLES));
    end else begin
      engine_cycles = int'(dut.u_fit_engine.fit_cycles_last);
      bench_cycles = ready_edge - last_beat_edge;
      $display("fit time: engine %0d cycles from frame end, bench %0d cycles from the edge that took the last beat",
               engine_cycles, bench_cycles);

      if (dut.u_fit_engine.fit_sequence !== sequence_before + 32'd1) begin
        problems.push_back($sformatf("fit_sequence went from %0d to %0d", sequence_before,
                                     dut.u_fit_engine.fit_sequence));
      end

      for (int segment = 0; segment < SEGMENTS; segment++) begin
        segment_passes = int'(dut.u_fit_engine.passes[3*segment +: 3]);
        pass_list = {pass_list, $sformatf(" %0d", segment_passes)};
        if (segment_passes != WORST_PASSES) begin
          short_segments++;
        end
      end
      $display("passes by segment:%s", pass_list);
      if (short_segments > 0) begin
        problems.push_back($sformatf("%0d of %0d segments took other than %0d passes, %s",
                                     short_segments, SEGMENTS, WORST_PASSES, "so the input is not the worst case"));
      end

      if (engine_cycles - bench_cycles > AGREEMENT_CYCLES || bench_cycles - engine_cycles > AGREEMENT_CYCLES) begin
        problems.push_back($sformatf("the engine counts %0d cycles and the bench %0d", engine_cycles, bench_cycles));
      end

      if (problems.size() == 0) begin
        $display("FIGURE fit_cycles_worst SEGMENTS=%0d %0d", SEGMENTS, engine_cycles);
      end

      if (engine_cycles > limit) begin
        problems.push_back($sformatf("fit time %0d cycles exceeds the limit of %0d", engine_cycles, limit));
      end
    end

    if (problems.size() == 0) begin
      $display("fit-time PASS: SEGMENTS=%0d, %0d cycles with every segment at %0d passes, limit %0d", SEGMENTS,
               engine_cycles, WORST_PASSES, limit);
    end else begin
      for (int index = 1; index < problems.size(); index++) begin
        $display("also: %s", problems[index]);
      end
      $display("fit-time FAIL: %s", problems[0]);
      $error("fit-time failed");
    end
    $finish;
  end

endmodule
