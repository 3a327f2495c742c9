// Release 1.8's pixel front end (rtl/pixel_front_end.sv of commit f2840c5) as released, the module renamed pixel_front_end_release18
// Pixel front end of both lanes. We register the pins, form the clipped
// square, the bin and the segment check, and follow the frames on lane 0 to
// decide which beats accumulate and into which bank. A frame end starts the
// fit engine and flips the open bank when the engine is idle. The sticky
// pixel status bits are kept here as well, and a read-back of them clears
// the bits it returns.
module pixel_front_end_release18 #(
  parameter int SEGMENTS = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic pixel0_tvalid,
  input  logic [24:0] pixel0_tdata,
  input  logic pixel0_tuser,
  input  logic pixel0_tlast,
  input  logic pixel1_tvalid,
  input  logic [24:0] pixel1_tdata,
  input  logic pixel1_tuser,
  input  logic pixel1_tlast,

  input  logic busy,
  input  logic clear_done,
  input  logic fit_waited,
  input  logic [1:0] guard_hit,
  input  logic status_clear,

  output logic start,
  output logic start_bank,
  output logic frame_start,

  output logic [1:0] beat_valid,
  output logic [1:0] beat_tuser,
  output logic [1:0] beat_tlast,
  output logic [1:0][3:0] beat_segment,
  output logic [1:0] beat_segment_ok,
  output logic [1:0][9:0] beat_gray,

  output logic [1:0][16:0] square,         // bits 17:2 and 0, bit 1 of a square is 0
  output logic [1:0] accumulate,
  output logic accumulate_bank,
  output logic [1:0][7:0] accumulate_bin,
  output logic guard_restart,

  output logic [6:0] pixel_status
);

  // pin registers
  logic [1:0] pin_valid;
  logic [1:0] pin_tuser;
  logic [1:0] pin_tlast;
  logic [1:0][24:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= {pixel1_tvalid, pixel0_tvalid};
    end
  end

  always_ff @(posedge clk) begin
    pin_tuser <= {pixel1_tuser, pixel0_tuser};
    pin_tlast <= {pixel1_tlast, pixel0_tlast};
    pin_data <= {pixel1_tdata, pixel0_tdata};
  end

  // frame tracking on lane 0
  logic in_frame;
  logic [4:0] line_count;
  logic open_bank;
  logic opens_frame;
  logic [1:0] belongs;
  logic frame_end;

  assign frame_start = pin_valid[0] & pin_tuser[0];
  assign opens_frame = frame_start & clear_done;
  assign belongs[0] = pin_valid[0] & (opens_frame | in_frame);
  assign belongs[1] = pin_valid[1] & (pin_valid[0] ? belongs[0] : in_frame);
  assign frame_end = belongs[0] & pin_tlast[0] & ~pin_tuser[0] & (line_count == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      line_count <= '0;
    end else begin
      if (opens_frame) begin
        in_frame <= 1'b1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end

      if (belongs[0]) begin
        line_count <= (pin_tuser[0] ? 5'd0 : line_count) + {4'd0, pin_tlast[0]};
      end
    end
  end

  // frame end: start the engine and flip the open bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_bank <= 1'b0;
      start <= 1'b0;
      start_bank <= 1'b0;
      guard_restart <= 1'b0;
    end else begin
      start <= frame_end & ~busy;
      start_bank <= open_bank;
      guard_restart <= start;
      if (frame_end & ~busy) begin
        open_bank <= ~open_bank;
      end
    end
  end

  // beat decode
  logic [1:0] segment_ok;
  logic [1:0][11:0] absolute;
  logic [1:0][8:0] magnitude;
  logic [1:0] accumulate_stage2;
  logic bank_stage2;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      segment_ok[lane] = {1'b0, pin_data[lane][24:21]} < 5'(SEGMENTS);
      if (pin_data[lane][20]) begin
        absolute[lane] = 12'd0 - {pin_data[lane][20], pin_data[lane][20:10]};
      end else begin
        absolute[lane] = {1'b0, pin_data[lane][20:10]};
      end
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_tuser <= '0;
      beat_tlast <= '0;
      accumulate_stage2 <= '0;
    end else begin
      beat_valid <= pin_valid;
      beat_tuser <= pin_valid & pin_tuser;
      beat_tlast <= pin_valid & pin_tlast;
      accumulate_stage2 <= belongs & segment_ok;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      beat_segment[lane] <= pin_data[lane][24:21];
      beat_gray[lane] <= pin_data[lane][9:0];
      magnitude[lane] <= (absolute[lane] > 12'd511) ? 9'd511 : absolute[lane][8:0];
    end
    beat_segment_ok <= segment_ok;
    bank_stage2 <= open_bank;
  end

  // stage 3, also stage A0 of the accumulate lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= '0;
    end else begin
      accumulate <= accumulate_stage2;
    end
  end

  logic [1:0][17:0] full_square;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      full_square[lane] = magnitude[lane] * magnitude[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      square[lane] <= {full_square[lane][17:2], full_square[lane][0]};
      accumulate_bin[lane] <= {beat_segment[lane], beat_gray[lane][9:6]};
    end
    accumulate_bank <= bank_stage2;
  end

  // sticky status
  logic [5:0] status_set;
  logic [6:0] status;

  assign status_set[0] = |(pin_valid & ~segment_ok);
  assign status_set[1] = (pin_valid[0] != pin_valid[1])
                       | (&pin_valid & ((pin_tuser[0] != pin_tuser[1]) | (pin_tlast[0] != pin_tlast[1])));
  assign status_set[2] = frame_end & busy;
  assign status_set[3] = frame_start & in_frame;
  assign status_set[4] = |(pin_valid & ~belongs);
  assign status_set[5] = |guard_hit;

  // The clear acts at the edge that captures the status for a read-back, and
  // an event at that edge stays set for the next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (status_clear) begin
      status <= {fit_waited, status_set};
    end else begin
      status <= status | {fit_waited, status_set};
    end
  end

  assign pixel_status = status;

endmodule
