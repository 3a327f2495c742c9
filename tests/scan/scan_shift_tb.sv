// Shift through every scan chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int TAIL = 16;

  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #(PERIOD_NS / 2) pix_clk = ~pix_clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  kasungu_ate dut (
    .pix_clk(pix_clk),
    .ring_clk(ring_clk),
    .pix_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .pixel0_tvalid(1'b0),
    .pixel0_tdata(25'd0),
    .pixel0_tuser(1'b0),
    .pixel0_tlast(1'b0),
    .pixel1_tvalid(1'b0),
    .pixel1_tdata(25'd0),
    .pixel1_tuser(1'b0),
    .pixel1_tlast(1'b0),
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
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths[CHAINS];
  int inverted[CHAINS];
  int checked[CHAINS];
  int mismatches[CHAINS];
  logic [CHAINS-1:0] pattern[];

  initial begin
    int longest;
    int cycles;
    int seed;
    bit failed;

    // Chain lengths from the stitched netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("scan-check FAIL: no length for chain %0d", chain);
        $error("missing chain length");
        $finish;
      end
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])) inverted[chain] = 0;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    // Pseudo-random bits, one column a chain
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = 2 * longest + TAIL;
    pattern = new[cycles];
    void'($urandom(seed));
    foreach (pattern[cycle]) pattern[cycle] = CHAINS'($urandom);

    // Bit k is taken by rising edge k + 1, so after edge n the chain end holds bit n - length.
    // A falling-edge flop at a chain's end takes that bit at the falling edge after it, so scan_out
    // is read a quarter period later, ahead of the next rising edge.
    // A chain whose repair buffers hold an odd number of inverters returns every bit inverted.
    scan_in = pattern[0];
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge pix_clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[edges - lengths[chain]][chain] ^ inverted[chain][0])) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: scan_out is %b after %0d edges, expected %b", chain, scan_out[chain],
                       edges, pattern[edges - lengths[chain]][chain] ^ inverted[chain][0]);
            mismatches[chain]++;
          end
        end
      end
      if (edges < cycles) scan_in = pattern[edges];
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d shift cycles on %s, %0d bits checked, %0d wrong", chain, lengths[chain],
               chain == 7 ? "ring_clk" : "pix_clk", checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] < lengths[chain]) failed = 1'b1;
    end
    if (failed) begin
      $display("scan-check FAIL: a chain does not return its pattern after its length");
      $error("scan shift failed");
    end else begin
      $display("scan-check PASS: every chain returns its pattern after exactly its length");
    end
    $finish;
  end

endmodule
