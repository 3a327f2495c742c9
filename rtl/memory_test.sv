// Memory self-test controller. A start request from the ring is captured like a
// configuration write and waits until no frame is open or opening and the fit
// engine is idle. The run then holds clear_done low for both frame trackers,
// raises the test select of all eight macros and steps March C- over the
// selected backgrounds, one operation a cycle, ending with a zero write of every
// word. The compare units report mismatches, which give the fail bits and the
// first failure.
module memory_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_reset,
  input  logic        test_toggle,
  input  logic [5:0]  test_backgrounds,
  input  logic        in_frame,
  input  logic        opens_frame,
  input  logic        fit_busy,
  input  logic        fit_start,
  input  logic        clear_done,
  input  logic [7:0]  mismatch,
  output logic        hold,
  output logic        select_request,
  output logic        op_read,
  output logic        op_write,
  output logic [7:0]  op_address,
  output logic [2:0]  op_background,
  output logic        op_polarity,
  output logic [31:0] test_status,
  output logic [31:0] test_failure
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_WAITING = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_DONE    = 2'd3;

  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST  = 3'd5;
  localparam logic [2:0] ELEMENT_FINAL = 3'd6;

  localparam logic [2:0] PAD_END = 3'd7;

  logic [1:0] state;

  // request receiver
  logic toggle_sync;
  logic toggle_seen;
  logic capture;

  sync_bit #(.RESET_VALUE(1'b0)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (test_toggle),
    .q     (toggle_sync)
  );

  assign capture      = toggle_sync != toggle_seen && !ring_in_reset;
  // commit of a captured request, three cycles after it
  logic [1:0] commit_count;
  logic       commit;

  assign commit = state == STATE_WAITING && commit_count == 2'd1 && !ring_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else if (ring_in_reset) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  // clock gate
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (capture || state == STATE_WAITING || state == STATE_RUNNING),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // start condition
  logic block_quiet;

  assign block_quiet = !in_frame && !opens_frame && !fit_busy && !fit_start && clear_done;

  // phases of a run
  // Eight cycles lead in, to let the accumulate pipelines drain before the select
  // rises, then the operations, then eight cycles with the select falling in
  // the third, so a run lasts 2,560 cycles a background plus 272.
  logic [2:0] pad;
  logic       operating;
  logic       tail;
  logic       lead_end;
  logic       sequence_end;
  logic       operate_end;
  logic       run_end;

  assign lead_end    = state == STATE_RUNNING && !operating && !tail && pad == PAD_END;
  assign operate_end = operating && sequence_end;
  assign run_end     = tail && pad == PAD_END;

  // A ring reset toggles the request as it clears it, and its synchronizer can
  // resolve a cycle after the request's. A request therefore waits three cycles
  // before it is committed, and a ring reset seen in that time drops it and
  // returns the state it found, results included. The backgrounds are copied
  // at the capture, since a ring reset that the pixel side sees only after the
  // commit has cleared the ring register by then.
  logic       was_done;
  logic [5:0] requested_backgrounds;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state                 <= STATE_IDLE;
      hold                  <= 1'b0;
      commit_count          <= '0;
      was_done              <= 1'b0;
      requested_backgrounds <= '0;
    end else begin
      case (state)
        STATE_WAITING: begin
          if (commit_count != 2'd0) begin
            commit_count <= commit_count - 2'd1;
            if (ring_in_reset) begin
              state        <= was_done ? STATE_DONE : STATE_IDLE;
              commit_count <= '0;
            end
          end else if (block_quiet) begin
            state <= STATE_RUNNING;
            hold  <= 1'b1;
          end
        end
        STATE_RUNNING: begin
          if (run_end) begin
            state <= STATE_DONE;
            hold  <= 1'b0;
          end
        end
        default: begin
          if (capture) begin
            state                 <= STATE_WAITING;
            commit_count          <= 2'd3;
            was_done              <= state == STATE_DONE;
            requested_backgrounds <= test_backgrounds;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad            <= '0;
      operating      <= 1'b0;
      tail           <= 1'b0;
      select_request <= 1'b0;
    end else begin
      if (state == STATE_RUNNING && !operating) begin
        pad <= pad + 3'd1;
      end

      if (lead_end) begin
        operating      <= 1'b1;
        select_request <= 1'b1;
      end

      if (operate_end) begin
        operating <= 1'b0;
        tail      <= 1'b1;
      end

      if (tail && pad == 3'd1) begin
        select_request <= 1'b0;
      end

      if (run_end) begin
        tail <= 1'b0;
      end
    end
  end

  // operation sequence
  // The registers describe the operation on the outputs. Elements 1 to 4 read a
  // word and write it in the next cycle, and element 6 is the final zero write.
  logic [2:0] element;
  logic       second;
  logic [5:0] remaining;
  logic [2:0] lowest_remaining;
  logic       two_ops;
  logic       descending;
  logic       word_done;
  logic       last_word;
  logic       element_done;
  logic       begin_background;
  logic       issue;

  assign two_ops          = element != ELEMENT_FIRST && element < ELEMENT_LAST;
  assign descending       = element == 3'd3 || element == 3'd4;
  assign word_done        = !two_ops || second;
  assign last_word        = descending ? op_address == 8'h00 : op_address == 8'hFF;
  assign element_done     = word_done && last_word;
  assign sequence_end     = element_done && element == ELEMENT_FINAL;
  assign begin_background = lead_end || (operating && element_done && element == ELEMENT_LAST);
  assign issue            = lead_end || (operating && !sequence_end);

  always_comb begin
    lowest_remaining = '0;
    for (int b = 5; b >= 0; b--) begin
      if (remaining[b]) begin
        lowest_remaining = 3'(b);
      end
    end
  end

  logic [2:0] element_next;
  logic       second_next;
  logic [7:0] address_next;
  logic [2:0] background_next;
  logic [5:0] remaining_next;

  always_comb begin
    element_next    = element;
    second_next     = 1'b0;
    address_next    = op_address;
    background_next = op_background;
    remaining_next  = remaining;
    if (begin_background) begin
      address_next = '0;
      if (|remaining) begin
        element_next    = ELEMENT_FIRST;
        background_next = lowest_remaining;
        remaining_next  = remaining & (remaining - 6'd1);
      end else begin
        element_next    = ELEMENT_FINAL;
        background_next = 3'd0;
      end
    end else if (!word_done) begin
      second_next = 1'b1;
    end else begin
      // Elements 3 and 5 start on the word where 2 and 4 ended
      if (!(element_done && (element == 3'd2 || element == 3'd4))) begin
        address_next = descending ? op_address - 8'd1 : op_address + 8'd1;
      end
      if (element_done) begin
        element_next = element + 3'd1;
      end
    end
  end

  // operation decode
  logic two_ops_next;
  logic read_next;
  logic write_next;
  logic polarity_next;

  assign two_ops_next  = element_next != ELEMENT_FIRST && element_next < ELEMENT_LAST;
  assign read_next     = (two_ops_next && !second_next) || element_next == ELEMENT_LAST;
  assign write_next    = !read_next;
  assign polarity_next = two_ops_next && (second_next ^ !element_next[0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      element       <= '0;
      second        <= 1'b0;
      remaining     <= '0;
      op_address    <= '0;
      op_background <= '0;
      op_polarity   <= 1'b0;
      op_read       <= 1'b0;
      op_write      <= 1'b0;
    end else begin
      if (commit) begin
        remaining <= requested_backgrounds;
      end else if (issue) begin
        remaining <= remaining_next;
      end

      if (issue) begin
        element       <= element_next;
        second        <= second_next;
        op_address    <= address_next;
        op_background <= background_next;
        op_polarity   <= polarity_next;
      end

      op_read  <= issue && read_next;
      op_write <= issue && write_next;
    end
  end

  // operation of each read result
  // A read's mismatch bits arrive four cycles after the read is on the outputs,
  // one each for the port register, the macro, its read register and the compare.
  logic [4:1][7:0] read_address;
  logic [4:1][2:0] read_element;
  logic [4:1][2:0] read_background;

  always_ff @(posedge gated_clk) begin
    read_address    <= {read_address[3:1], op_address};
    read_element    <= {read_element[3:1], element};
    read_background <= {read_background[3:1], op_background};
  end

  // results
  logic [5:0] backgrounds;
  logic [7:0] fail_bits;
  logic       pass;
  logic       fail;
  logic       failure_valid;
  logic [7:0] failure_address;
  logic [2:0] failure_macro;
  logic [2:0] failure_element;
  logic [2:0] failure_background;
  logic [2:0] lowest_mismatch;

  always_comb begin
    lowest_mismatch = '0;
    for (int m = 7; m >= 0; m--) begin
      if (mismatch[m]) begin
        lowest_mismatch = 3'(m);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      backgrounds        <= '0;
      fail_bits          <= '0;
      pass               <= 1'b0;
      fail               <= 1'b0;
      failure_valid      <= 1'b0;
      failure_address    <= '0;
      failure_macro      <= '0;
      failure_element    <= '0;
      failure_background <= '0;
    end else if (commit) begin
      backgrounds        <= requested_backgrounds;
      fail_bits          <= '0;
      pass               <= 1'b0;
      fail               <= 1'b0;
      failure_valid      <= 1'b0;
      failure_address    <= '0;
      failure_macro      <= '0;
      failure_element    <= '0;
      failure_background <= '0;
    end else begin
      fail_bits <= fail_bits | mismatch;

      if (|mismatch && !failure_valid) begin
        failure_valid      <= 1'b1;
        failure_address    <= read_address[4];
        failure_macro      <= lowest_mismatch;
        failure_element    <= read_element[4];
        failure_background <= read_background[4];
      end

      if (run_end) begin
        pass <= !failure_valid;
        fail <= failure_valid;
      end
    end
  end

  // read-back items
  assign test_status  = {10'd0, backgrounds, fail_bits, 4'd0, fail, pass, state};
  assign test_failure = {failure_valid, 12'd0, failure_background, 1'b0, failure_element, 1'b0,
                         failure_macro, failure_address};

endmodule
