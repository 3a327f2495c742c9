// The self-test units in the RTL's top level stay idle while no request arrives
module idle_test_units (
  input  logic        pix_clk,
  input  logic        ring_clk,
  input  logic        pix_rst_n,
  input  logic        ring_rst_n,
  input  logic        pixel0_tvalid,
  input  logic [24:0] pixel0_tdata,
  input  logic        pixel0_tuser,
  input  logic        pixel0_tlast,
  input  logic        pixel1_tvalid,
  input  logic [24:0] pixel1_tdata,
  input  logic        pixel1_tuser,
  input  logic        pixel1_tlast,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in
);

  logic        flag0_tvalid;
  logic [16:0] flag0_tdata;
  logic        flag0_tuser;
  logic        flag0_tlast;
  logic        flag1_tvalid;
  logic [16:0] flag1_tdata;
  logic        flag1_tuser;
  logic        flag1_tlast;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;

  // Every other unit is cut free, so its outputs, the local pixel reset and
  // the SRAM read data take any value at any time. Only the ring slice's
  // memory test toggle is held.
  kasungu_ate #(.SEGMENTS(8)) dut (.*);

  // pixel reset in the first cycle, no request
  logic first_cycle = 1'b1;

  always_ff @(posedge pix_clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!dut.pix_rst_local_n);
    end
    assume (!dut.test_toggle);
  end

  // The test selects have no reset and take the cleared request at the first falling edge of their port
  // unit's clock
  logic [1:0] fallen = 2'b00;

  always_ff @(negedge dut.u_lane0_memory_test_port.port_clk) begin
    fallen[0] <= 1'b1;
  end

  always_ff @(negedge dut.u_lane1_memory_test_port.port_clk) begin
    fallen[1] <= 1'b1;
  end

  // idle outputs
  always_comb begin
    assert (!dut.test_hold);
    assert (!dut.test_select_request);
    assert (!dut.test_op_read);
    assert (!dut.test_op_write);
    assert (dut.test_op_address == '0);
    assert (dut.test_op_background == '0);
    assert (!dut.test_op_polarity);
    assert (dut.test_status == '0);
    assert (dut.test_failure == '0);
    assert (!fallen[0] || !dut.test_select[0]);
    assert (!fallen[1] || !dut.test_select[1]);
    assert (dut.test_rd_en == '0);
    assert (dut.test_wr_en == '0);
    assert (dut.test_mismatch == '0);
  end

  // Invariants that make the proof inductive
  always_comb begin
    assert (!dut.u_memory_test.u_toggle_sync.first_stage);
    assert (!dut.u_memory_test.toggle_sync);
    assert (!dut.u_memory_test.toggle_seen);
    assert (dut.u_memory_test.state == 2'd0);
    assert (!dut.u_memory_test.operating);
    assert (!dut.u_memory_test.tail);
    assert (!fallen[0] || !dut.u_lane0_memory_test_port.select);
    assert (!fallen[1] || !dut.u_lane1_memory_test_port.select);
    assert (dut.u_lane0_memory_test_compare.read == '0);
    assert (dut.u_lane1_memory_test_compare.read == '0);
  end

endmodule
