// Formal model of the kit's clock gate cell
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

`ifdef GATE_LATCH
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
`else
  // Always open: both copies of a miter see the same gate enable, so a gated
  // run is the open run over the cycles in which the gate opens.
  assign GCLK = CLK;
`endif

endmodule
