// Release 1.8's read-back responder (rtl/readback_responder.sv of commit f2840c5) as released, the module renamed readback_responder_release18
// Pixel-side end of the read-back crossing. A change of the synchronized
// request toggle selects the item named by rb_index_held, captures it into the
// holding register and toggles the answer. The capture waits while hold is
// high, so an answer never mixes items of two fits.
module readback_responder_release18 #(
  parameter int SEGMENTS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     ring_in_reset,
  input  logic                     rb_req_toggle,
  input  logic [7:0]               rb_index_held,
  input  logic                     rb_index_status,
  input  logic                     hold,
  input  logic [24*SEGMENTS-1:0]   next_a,
  input  logic [24*SEGMENTS-1:0]   next_b,
  input  logic [3*SEGMENTS-1:0]    passes,
  input  logic [15:0]              probe_count,
  input  logic [32:0]              probe_sum,
  input  logic [31:0]              fit_sequence,
  input  logic [23:0]              fit_cycles_last,
  input  logic [23:0]              fit_cycles_max,
  input  logic [6:0]               pixel_status,
  output logic                     status_clear,
  input  logic [15:0]              flag_count0,
  input  logic [15:0]              flag_count1,
  input  logic [31:0]              frame_sequence,
  output logic [31:0]              rb_hold_data,
  output logic                     rb_hold_error,
  output logic                     rb_ack_toggle
);

  localparam logic [2:0] GROUP_COEF_A = 3'd0;
  localparam logic [2:0] GROUP_COEF_B = 3'd1;
  localparam logic [2:0] GROUP_PASSES = 3'd2;
  localparam logic [2:0] GROUP_FIT    = 3'd3;

  localparam logic [4:0] ITEM_PROBE_COUNT     = 5'h00;
  localparam logic [4:0] ITEM_PROBE_SUM_LOW   = 5'h01;
  localparam logic [4:0] ITEM_PROBE_SUM_HIGH  = 5'h02;
  localparam logic [4:0] ITEM_FIT_SEQUENCE    = 5'h03;
  localparam logic [4:0] ITEM_FIT_CYCLES_LAST = 5'h04;
  localparam logic [4:0] ITEM_FIT_CYCLES_MAX  = 5'h05;
  localparam logic [4:0] ITEM_PIXEL_STATUS    = 5'h06;
  localparam logic [4:0] ITEM_FLAG_COUNT0     = 5'h07;
  localparam logic [4:0] ITEM_FLAG_COUNT1     = 5'h08;
  localparam logic [4:0] ITEM_FRAME_SEQUENCE  = 5'h09;

  logic request_sync;
  logic request_seen;
  logic capture;

  // request receiver
  sync_bit #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rb_req_toggle),
    .q     (request_sync)
  );

  assign capture = request_sync != request_seen && !hold;

  // item select
  logic [2:0]  group;
  logic [4:0]  member;
  logic        segment_valid;
  logic [23:0] segment_a;
  logic [23:0] segment_b;
  logic [2:0]  segment_passes;
  logic [31:0] item_value;
  logic        item_error;

  assign group         = rb_index_held[7:5];
  assign member        = rb_index_held[4:0];
  assign segment_valid = 32'(member) < SEGMENTS;

  always_comb begin
    segment_a      = '0;
    segment_b      = '0;
    segment_passes = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (member == 5'(s)) begin
        segment_a      = next_a[24*s +: 24];
        segment_b      = next_b[24*s +: 24];
        segment_passes = passes[3*s +: 3];
      end
    end
  end

  always_comb begin
    item_value = '0;
    item_error = 1'b0;
    case (group)
      GROUP_COEF_A: begin
        item_value = {{8{segment_a[23]}}, segment_a};
        item_error = !segment_valid;
      end
      GROUP_COEF_B: begin
        item_value = {{8{segment_b[23]}}, segment_b};
        item_error = !segment_valid;
      end
      GROUP_PASSES: begin
        item_value = {29'd0, segment_passes};
        item_error = !segment_valid;
      end
      GROUP_FIT: begin
        case (member)
          ITEM_PROBE_COUNT:     item_value = {16'd0, probe_count};
          ITEM_PROBE_SUM_LOW:   item_value = probe_sum[31:0];
          ITEM_PROBE_SUM_HIGH:  item_value = {31'd0, probe_sum[32]};
          ITEM_FIT_SEQUENCE:    item_value = fit_sequence;
          ITEM_FIT_CYCLES_LAST: item_value = {8'd0, fit_cycles_last};
          ITEM_FIT_CYCLES_MAX:  item_value = {8'd0, fit_cycles_max};
          ITEM_PIXEL_STATUS:    item_value = {25'd0, pixel_status};
          default:              item_error = 1'b1;
        endcase
      end
      default: item_error = 1'b1;
    endcase

    if (item_error) begin
      item_value = '0;
    end
  end

  // flag count items
  // They are selected after the release 1.2 items rather than inside their case,
  // so the item select above is the same logic as before and the layout change
  // stays at the holding register's inputs.
  logic        count_item;
  logic [31:0] answer_value;
  logic        answer_error;

  always_comb begin
    count_item = (group == GROUP_FIT) && (member >= ITEM_FLAG_COUNT0) && (member <= ITEM_FRAME_SEQUENCE);
    answer_value = item_value;
    answer_error = item_error;
    if (count_item) begin
      answer_error = 1'b0;
      case (member)
        ITEM_FLAG_COUNT0: answer_value = {16'd0, flag_count0};
        ITEM_FLAG_COUNT1: answer_value = {16'd0, flag_count1};
        default:          answer_value = frame_sequence;
      endcase
    end
  end

  // status clear
  // Not registered: the status is captured and cleared at one edge, so an
  // event at that edge is kept for the next read. It takes the ring side's
  // decode flop and not a compare of rb_index_held, whose bits a ring reset
  // clears at different times. The flop crosses as the index does, qualified
  // by the request toggle.
  assign status_clear = capture && !ring_in_reset && rb_index_status;

  // answer toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen  <= 1'b0;
      rb_ack_toggle <= 1'b0;
    end else if (ring_in_reset) begin
      request_seen  <= 1'b0;
      rb_ack_toggle <= 1'b0;
    end else if (capture) begin
      request_seen  <= request_sync;
      rb_ack_toggle <= !rb_ack_toggle;
    end
  end

  // holding register
  // No reset here on purpose. The ring side can sample these up to three ring
  // cycles after a pixel reset has started, before it sees that reset, so a
  // reset must never change an answer already given. The clock gate opens
  // during a pixel reset, but capture is low then, so nothing loads.
  logic hold_clk;

  clock_gate u_hold_clock_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(capture && !ring_in_reset),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (capture && !ring_in_reset) begin
      rb_hold_data  <= answer_value;
      rb_hold_error <= answer_error;
    end
  end

endmodule
