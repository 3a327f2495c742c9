// Pixel-to-flag latency of each lane, from a few directed beats
`timescale 1ns / 1ps

module latency_tb #(
  parameter int SEGMENTS = 8
);

  localparam real PIX_PERIOD_NS = 7.142;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int LATENCY = 8;
  localparam int BEATS = 4;

  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] tvalid = '0, tuser = '0, tlast = '0;
  logic [24:0] tdata[2] = '{default: '0};
  wire [1:0] flag_tvalid, flag_tuser, flag_tlast;

  always #(PIX_PERIOD_NS / 2) pix_clk = ~pix_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  kasungu_ate #(.SEGMENTS(SEGMENTS)) dut (
    .pix_clk(pix_clk),
    .ring_clk(ring_clk),
    .pix_rst_n(pix_rst_n),
    .ring_rst_n(ring_rst_n),
    .pixel0_tvalid(tvalid[0]),
    .pixel0_tdata(tdata[0]),
    .pixel0_tuser(tuser[0]),
    .pixel0_tlast(tlast[0]),
    .pixel1_tvalid(tvalid[1]),
    .pixel1_tdata(tdata[1]),
    .pixel1_tuser(tuser[1]),
    .pixel1_tlast(tlast[1]),
    .flag0_tvalid(flag_tvalid[0]),
    .flag0_tdata(),
    .flag0_tuser(flag_tuser[0]),
    .flag0_tlast(flag_tlast[0]),
    .flag1_tvalid(flag_tvalid[1]),
    .flag1_tdata(),
    .flag1_tuser(flag_tuser[1]),
    .flag1_tlast(flag_tlast[1]),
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

  // A beat sits on the input pins in the cycle after the edge that counts it, as its flag does on the outputs.
  int cycle = 0;
  bit started = 1'b0;
  int sent_cycle[2][$];
  bit [1:0] sent_marks[2][$];
  int measured = 0;
  int wrong = 0;

  always @(posedge pix_clk) cycle++;

  always @(negedge pix_clk) if (started) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (flag_tvalid[lane] !== 1'b0) begin
        int latency;
        bit [1:0] marks;
        if (flag_tvalid[lane] !== 1'b1 || sent_cycle[lane].size() == 0) begin
          $display("lane %0d: flag_tvalid %b in cycle %0d with no beat in flight", lane, flag_tvalid[lane], cycle);
          wrong++;
          continue;
        end
        latency = cycle - sent_cycle[lane].pop_front();
        marks = sent_marks[lane].pop_front();
        measured++;
        $display("lane %0d: latency %0d cycles", lane, latency);
        if (latency != LATENCY || {flag_tuser[lane], flag_tlast[lane]} !== marks) begin
          $display("lane %0d: latency %0d, tuser and tlast %b%b for %b", lane, latency, flag_tuser[lane],
                   flag_tlast[lane], marks);
          wrong++;
        end
      end
    end
  end

  task automatic send(bit [1:0] lanes, bit user, bit last);
    @(posedge pix_clk);
    #1;
    for (int lane = 0; lane < 2; lane++) begin
      tvalid[lane] = lanes[lane];
      tuser[lane] = lanes[lane] && user;
      tlast[lane] = lanes[lane] && last;
      tdata[lane] = 25'($urandom);
      if (lanes[lane]) begin
        sent_cycle[lane].push_back(cycle);
        sent_marks[lane].push_back({user, last});
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    #2;
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge pix_clk);
    started = 1'b1;

    // One beat alone, then lanes apart and back to back
    send(2'b11, 1'b1, 1'b1);
    send(2'b00, 1'b0, 1'b0);
    repeat (12) @(posedge pix_clk);
    send(2'b01, 1'b0, 1'b0);
    send(2'b10, 1'b0, 1'b1);
    send(2'b11, 1'b0, 1'b0);
    send(2'b00, 1'b0, 1'b0);
    repeat (3 * LATENCY) @(posedge pix_clk);

    if (measured != 2 * BEATS - 2 || wrong > 0 || sent_cycle[0].size() + sent_cycle[1].size() > 0) begin
      $display("latency FAIL: %0d of %0d flags out, %0d wrong, exactly %0d cycles wanted", measured,
               2 * BEATS - 2, wrong, LATENCY);
      $error("latency failed");
    end else begin
      $display("latency PASS: %0d flags out, each exactly %0d cycles after its beat", measured, LATENCY);
    end
    $finish;
  end

endmodule
