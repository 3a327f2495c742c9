// No unknown control output after both resets, on the RTL or a netlist
`timescale 1ns / 1ps

`ifndef DUT_PARAMETERS
`define DUT_PARAMETERS
`endif

module xcheck_tb;

  localparam real PIX_PERIOD_NS = 7.142;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int RESET_RING_CYCLES = 4;

  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic pixel0_tvalid = 1'b0, pixel1_tvalid = 1'b0;
  logic [24:0] pixel0_tdata = '0, pixel1_tdata = '0;
  logic pixel0_tuser = 1'b0, pixel1_tuser = 1'b0;
  logic pixel0_tlast = 1'b0, pixel1_tlast = 1'b0;
  wire flag0_tvalid, flag1_tvalid;
  wire [16:0] flag0_tdata, flag1_tdata;
  wire flag0_tuser, flag1_tuser;
  wire flag0_tlast, flag1_tlast;

  logic ring_in_valid = 1'b0, ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid, ring_out_first;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  // Clocks, ring_clk offset so that no edges meet
  always #(PIX_PERIOD_NS / 2) pix_clk = ~pix_clk;
  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  kasungu_ate `DUT_PARAMETERS dut (
    .pix_clk(pix_clk),
    .ring_clk(ring_clk),
    .pix_rst_n(pix_rst_n),
    .ring_rst_n(ring_rst_n),
    .pixel0_tvalid(pixel0_tvalid),
    .pixel0_tdata(pixel0_tdata),
    .pixel0_tuser(pixel0_tuser),
    .pixel0_tlast(pixel0_tlast),
    .pixel1_tvalid(pixel1_tvalid),
    .pixel1_tdata(pixel1_tdata),
    .pixel1_tuser(pixel1_tuser),
    .pixel1_tlast(pixel1_tlast),
    .flag0_tvalid(flag0_tvalid),
    .flag0_tdata(flag0_tdata),
    .flag0_tuser(flag0_tuser),
    .flag0_tlast(flag0_tlast),
    .flag1_tvalid(flag1_tvalid),
    .flag1_tdata(flag1_tdata),
    .flag1_tuser(flag1_tuser),
    .flag1_tlast(flag1_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Unknown outputs, counted by name once both resets are released
  bit checking = 1'b0;
  int unknown_cycles[string];
  int pix_cycles = 0;
  int ring_cycles = 0;
  int flag_beats = 0;
  int beats_in = 0;
  int ring_words = 0;

  function automatic void note(string name, logic [31:0] value, bit known_needed);
    if (known_needed && $isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $display("%t: %s is unknown", $realtime, name);
      end
      unknown_cycles[name]++;
    end
  endfunction

  always @(negedge pix_clk) if (checking) begin
    pix_cycles++;
    note("flag0_tvalid", flag0_tvalid, 1'b1);
    note("flag1_tvalid", flag1_tvalid, 1'b1);
    note("flag0_tuser", flag0_tuser, 1'b1);
    note("flag1_tuser", flag1_tuser, 1'b1);
    note("flag0_tlast", flag0_tlast, 1'b1);
    note("flag1_tlast", flag1_tlast, 1'b1);
    note("scan_out", scan_out, 1'b1);
    note("flag0_tdata while valid", flag0_tdata, flag0_tvalid === 1'b1);
    note("flag1_tdata while valid", flag1_tdata, flag1_tvalid === 1'b1);
    flag_beats += (flag0_tvalid === 1'b1) + (flag1_tvalid === 1'b1);
  end

  always @(negedge ring_clk) if (checking) begin
    ring_cycles++;
    note("ring_out_valid", ring_out_valid, 1'b1);
    note("ring_out_first", ring_out_first, 1'b1);
    note("scan_out", scan_out, 1'b1);
    note("ring_out_data while valid", ring_out_data, ring_out_valid === 1'b1);
    if (ring_out_valid === 1'b1) begin
      ring_words++;
      $display("%t: ring word %h%s", $realtime, ring_out_data, ring_out_first === 1'b1 ? " first" : "");
    end
  end

  task automatic beat(bit valid, bit user, bit last);
    @(posedge pix_clk);
    #0.5;
    pixel0_tvalid = valid;
    pixel1_tvalid = valid;
    pixel0_tdata = 25'($urandom);
    pixel1_tdata = 25'($urandom);
    pixel0_tuser = user;
    pixel1_tuser = user;
    pixel0_tlast = last;
    pixel1_tlast = last;
    beats_in += 2 * valid;
  endtask

  task automatic ring_word(bit first, logic [15:0] data);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    string label;
    bit failed;

    if (!$value$plusargs("label=%s", label)) label = "design";

    // Both resets for their minimum length
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #2;
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    // Idle through the SRAM clear
    repeat (300) @(posedge pix_clk);

    // A frame start and a few beats, one of them the end of a line
    beat(1'b1, 1'b1, 1'b0);
    for (int index = 0; index < 12; index++) beat(1'b1, 1'b0, index == 7);
    beat(1'b0, 1'b0, 1'b0);
    beat(1'b1, 1'b0, 1'b0);
    beat(1'b0, 1'b0, 1'b0);
    repeat (20) @(posedge pix_clk);

    // Identity read, then a write of k2
    ring_word(1'b1, 16'h0000);
    ring_word(1'b0, 16'h0000);
    ring_word(1'b0, 16'h0000);
    ring_word(1'b1, 16'h8001);
    ring_word(1'b0, 16'h0000);
    ring_word(1'b0, 16'h0a00);
    repeat (40) @(posedge ring_clk);

    failed = 1'b0;
    foreach (unknown_cycles[name]) begin
      $display("%s: unknown in %0d cycles", name, unknown_cycles[name]);
      failed = 1'b1;
    end
    $display("%0d pix_clk and %0d ring_clk cycles checked, %0d flag beats, %0d ring words out",
             pix_cycles, ring_cycles, flag_beats, ring_words);
    if (flag_beats != beats_in || ring_words != 6) begin
      $display("expected %0d flag beats and 6 ring words", beats_in);
      failed = 1'b1;
    end
    if (failed) begin
      $display("xcheck FAIL: %s has unknown or missing outputs after reset", label);
      $error("xcheck failed");
    end else begin
      $display("xcheck PASS: %s outputs are known in every cycle after reset", label);
    end
    $finish;
  end

endmodule
