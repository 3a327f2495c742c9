// Release 1.8's ring slice (rtl/ring_slice.sv of commit f2840c5) as released, the module renamed ring_slice_release18
// Register ring node on ring_clk. Every word is registered on the way in and
// again on the way out, so it leaves two cycles after it arrives. A request
// with hop 0 is served from the registers here. Configuration writes reach the
// pixel side as held values with a toggle, and a read-back index write sends
// one request at a time and waits for the answer toggle.
module ring_slice_release18 #(
  parameter int SEGMENTS = 8
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        pix_in_reset,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,
  output logic [15:0] cfg_k2_held,
  output logic [15:0] cfg_ratio_held,
  output logic [15:0] cfg_min_count_held,
  output logic [7:0]  cfg_probe_bin_held,
  output logic        cfg_toggle,
  output logic [7:0]  rb_index_held,
  output logic        rb_index_status,
  output logic        rb_req_toggle,
  input  logic        rb_ack_toggle,
  input  logic [31:0] rb_hold_data,
  input  logic        rb_hold_error
);

  localparam logic [7:0] ADDRESS_IDENTITY    = 8'h00;
  localparam logic [7:0] ADDRESS_K2          = 8'h01;
  localparam logic [7:0] ADDRESS_RATIO       = 8'h02;
  localparam logic [7:0] ADDRESS_MIN_COUNT   = 8'h03;
  localparam logic [7:0] ADDRESS_PROBE_BIN   = 8'h04;
  localparam logic [7:0] ADDRESS_RB_INDEX    = 8'h05;
  localparam logic [7:0] ADDRESS_RB_DATA     = 8'h06;
  localparam logic [7:0] ADDRESS_RB_STATUS   = 8'h07;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h08;

  localparam logic [31:0] IDENTITY = {16'h4B41, 8'(SEGMENTS), 8'h02};

  localparam logic [7:0] INDEX_PIXEL_STATUS = 8'h66;

  localparam logic [15:0] K2_DEFAULT        = 16'h0900;
  localparam logic [15:0] RATIO_DEFAULT     = 16'h2000;
  localparam logic [15:0] MIN_COUNT_DEFAULT = 16'd16;
  localparam logic [7:0]  PROBE_BIN_DEFAULT = 8'd0;

  localparam logic [1:0] POSITION_IDLE   = 2'd0;
  localparam logic [1:0] POSITION_SECOND = 2'd1;
  localparam logic [1:0] POSITION_THIRD  = 2'd2;

  // input registers
  logic        word_valid;
  logic        word_first;
  logic [15:0] word_data;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= ring_in_valid;
      word_first <= ring_in_first;
      word_data  <= ring_in_data;
    end
  end

  // word decode
  logic [1:0] position;
  logic       header;
  logic       second_word;
  logic       third_word;
  logic       stray_word;
  logic       header_write;
  logic       header_response;
  logic [4:0] header_hop;
  logic [7:0] header_address;
  logic       serve;

  assign header          = word_valid && word_first;
  assign second_word     = word_valid && !word_first && position == POSITION_SECOND;
  assign third_word      = word_valid && !word_first && position == POSITION_THIRD;
  assign stray_word      = word_valid && !word_first && position == POSITION_IDLE;
  assign header_write    = word_data[15];
  assign header_response = word_data[14];
  assign header_hop      = word_data[12:8];
  assign header_address  = word_data[7:0];
  assign serve           = header && !header_response && header_hop == 5'd0;

  // registers
  logic [15:0] k2;
  logic [15:0] ratio;
  logic [15:0] min_count;
  logic [7:0]  probe_bin;
  logic [7:0]  rb_index;
  logic [31:0] rb_data;
  logic        rb_ready;
  logic        rb_error;
  logic        rb_busy;
  logic [3:0]  ring_status;

  // access check
  logic known_address;
  logic read_only;
  logic status_read_busy;
  logic access_error;

  assign known_address = header_address <= ADDRESS_RING_STATUS;
  assign read_only     = header_address == ADDRESS_IDENTITY
                      || header_address == ADDRESS_RB_DATA
                      || header_address == ADDRESS_RB_STATUS;
  // The pixel side clears the status bits when it captures them, so a read-back
  // of the status item is never restarted, because its answer would be dropped.
  // While busy, rb_index names the item in flight or the one that a waiting
  // restart will send, so one compare covers both.
  assign status_read_busy = rb_busy && rb_index == INDEX_PIXEL_STATUS;
  assign access_error  = !known_address
                      || (header_write && read_only)
                      || (header_write && header_address == ADDRESS_RB_INDEX && pix_in_reset)
                      || (header_write && header_address == ADDRESS_RB_INDEX && status_read_busy);

  // register read
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (header_address)
      ADDRESS_IDENTITY:    register_value = IDENTITY;
      ADDRESS_K2:          register_value = {16'd0, k2};
      ADDRESS_RATIO:       register_value = {16'd0, ratio};
      ADDRESS_MIN_COUNT:   register_value = {16'd0, min_count};
      ADDRESS_PROBE_BIN:   register_value = {24'd0, probe_bin};
      ADDRESS_RB_INDEX:    register_value = {24'd0, rb_index};
      ADDRESS_RB_DATA:     register_value = rb_data;
      ADDRESS_RB_STATUS:   register_value = {29'd0, rb_busy, rb_error, rb_ready};
      ADDRESS_RING_STATUS: register_value = {28'd0, ring_status};
      default:             register_value = '0;
    endcase
  end

  // packet state
  logic        packet_served;
  logic        packet_write;
  logic        packet_error;
  logic [7:0]  packet_address;
  logic [31:0] read_value;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      position       <= POSITION_IDLE;
      packet_served  <= 1'b0;
      packet_write   <= 1'b0;
      packet_error   <= 1'b0;
      packet_address <= '0;
      read_value     <= '0;
    end else begin
      if (header) begin
        position       <= POSITION_SECOND;
        packet_served  <= serve;
        packet_write   <= header_write;
        packet_error   <= access_error;
        packet_address <= header_address;
      end else if (second_word) begin
        position <= POSITION_THIRD;
      end else if (third_word) begin
        position <= POSITION_IDLE;
      end

      if (serve) begin
        read_value <= register_value;
      end
    end
  end

  // outgoing word
  logic        replace_data;
  logic [15:0] out_data;

  assign replace_data = packet_served && !packet_write;

  always_comb begin
    out_data = word_data;
    if (header && !header_response) begin
      if (header_hop != 5'd0) begin
        out_data[12:8] = header_hop - 5'd1;
      end else begin
        out_data[14] = 1'b1;
        out_data[13] = access_error;
      end
    end else if (second_word && replace_data) begin
      out_data = read_value[31:16];
    end else if (third_word && replace_data) begin
      out_data = read_value[15:0];
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= word_valid;
      ring_out_first <= word_first;
      ring_out_data  <= out_data;
    end
  end

  // register writes
  logic write_now;
  logic index_write;
  logic config_write;

  assign write_now    = third_word && packet_served && packet_write && !packet_error;
  assign index_write  = write_now && packet_address == ADDRESS_RB_INDEX;
  assign config_write = write_now
                     && (packet_address == ADDRESS_K2
                      || packet_address == ADDRESS_RATIO
                      || packet_address == ADDRESS_MIN_COUNT
                      || packet_address == ADDRESS_PROBE_BIN);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      k2        <= K2_DEFAULT;
      ratio     <= RATIO_DEFAULT;
      min_count <= MIN_COUNT_DEFAULT;
      probe_bin <= PROBE_BIN_DEFAULT;
      rb_index  <= '0;
    end else if (write_now) begin
      case (packet_address)
        ADDRESS_K2:        k2        <= word_data;
        ADDRESS_RATIO:     ratio     <= word_data;
        ADDRESS_MIN_COUNT: min_count <= word_data;
        ADDRESS_PROBE_BIN: probe_bin <= word_data[7:0];
        ADDRESS_RB_INDEX:  rb_index  <= word_data[7:0];
        default:           ;
      endcase
    end
  end

  // configuration send
  // The registers serve as the held copy. A write changes them at most once a
  // packet, and the pixel side takes them within a few pix_clk cycles of the toggle.
  logic pix_in_reset_last;
  logic pix_reset_ended;

  assign cfg_k2_held        = k2;
  assign cfg_ratio_held     = ratio;
  assign cfg_min_count_held = min_count;
  assign cfg_probe_bin_held = probe_bin;

  assign pix_reset_ended = pix_in_reset_last && !pix_in_reset;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_in_reset_last <= 1'b1;
      cfg_toggle        <= 1'b0;
    end else begin
      pix_in_reset_last <= pix_in_reset;
      if (pix_in_reset) begin
        cfg_toggle <= 1'b0;
      end else if (config_write || pix_reset_ended) begin
        cfg_toggle <= !cfg_toggle;
      end
    end
  end

  // answer receiver
  logic ack_sync;
  logic ack_seen;
  logic answer;

  sync_bit #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (rb_ack_toggle),
    .q     (ack_sync)
  );

  assign answer = ack_sync != ack_seen && !pix_in_reset;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else if (pix_in_reset) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  // read-back request
  // Only one request is in flight. An index write while busy marks a restart,
  // the answer to the older request is then dropped and the new one is sent.
  // rb_index_status is the held index decoded as the status item, loaded with
  // rb_index_held. The pixel side clears the status on this one bit, because a
  // ring reset clears the eight index bits at slightly different times and the
  // index can pass through 0x66 on the way to 0.
  logic restart;
  logic readback_failed;

  assign readback_failed = (pix_in_reset && (rb_busy || index_write))
                        || (!pix_in_reset && !index_write && rb_busy && answer && !restart && rb_hold_error);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req_toggle   <= 1'b0;
      rb_index_held   <= '0;
      rb_index_status <= 1'b0;
      restart         <= 1'b0;
      rb_busy         <= 1'b0;
      rb_ready        <= 1'b0;
      rb_error        <= 1'b0;
      rb_data         <= '0;
    end else if (pix_in_reset) begin
      rb_req_toggle <= 1'b0;
      restart       <= 1'b0;
      if (rb_busy || index_write) begin
        rb_busy  <= 1'b0;
        rb_ready <= 1'b1;
        rb_error <= 1'b1;
        rb_data  <= '0;
      end
    end else if (index_write) begin
      rb_busy  <= 1'b1;
      rb_ready <= 1'b0;
      rb_error <= 1'b0;
      if (!rb_busy || answer) begin
        rb_req_toggle   <= !rb_req_toggle;
        rb_index_held   <= word_data[7:0];
        rb_index_status <= word_data[7:0] == INDEX_PIXEL_STATUS;
        restart         <= 1'b0;
      end else begin
        restart <= 1'b1;
      end
    end else if (rb_busy && answer) begin
      if (restart) begin
        rb_req_toggle   <= !rb_req_toggle;
        rb_index_held   <= rb_index;
        rb_index_status <= rb_index == INDEX_PIXEL_STATUS;
        restart         <= 1'b0;
      end else begin
        rb_busy  <= 1'b0;
        rb_ready <= 1'b1;
        rb_error <= rb_hold_error;
        rb_data  <= rb_hold_data;
      end
    end
  end

  // ring status
  // pix_in_reset starts at 1 after our own reset while its synchronizer fills,
  // so the sticky bit ignores the first two cycles.
  logic [1:0] settle;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign status_set[0] = pix_in_reset && settle[1];
  assign status_set[1] = readback_failed;
  assign status_set[2] = stray_word;
  assign status_set[3] = serve && access_error;

  assign status_clear = (write_now && packet_address == ADDRESS_RING_STATUS) ? word_data[3:0] : 4'd0;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_status <= '0;
    end else begin
      ring_status <= (ring_status & ~status_clear) | status_set;
    end
  end

endmodule
