// Two-port SRAM macros of the kit, with fault injection and the test-port select check
`timescale 1ns/1ps

module kasungu_sram_2p_model #(
  parameter int WIDTH = 16
) (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [7:0] A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [7:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM,
  input  logic B_CLK,
  input  logic B_MEN,
  input  logic B_WEN,
  input  logic B_REN,
  input  logic [7:0] B_ADDR,
  input  logic [WIDTH-1:0] B_DIN,
  output logic [WIDTH-1:0] B_DOUT,
  input  logic [WIDTH-1:0] B_BM,
  input  logic B_BIST_CLK,
  input  logic B_BIST_EN,
  input  logic B_BIST_MEN,
  input  logic B_BIST_WEN,
  input  logic B_BIST_REN,
  input  logic [7:0] B_BIST_ADDR,
  input  logic [WIDTH-1:0] B_BIST_DIN,
  input  logic [WIDTH-1:0] B_BIST_BM
);

  localparam string NAMES[8] = '{"lane0_count_bank0", "lane0_count_bank1", "lane0_sum_bank0",
                                 "lane0_sum_bank1", "lane1_count_bank0", "lane1_count_bank1",
                                 "lane1_sum_bank0", "lane1_sum_bank1"};

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] read_data [2];

  // Test-port multiplexer
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [WIDTH-1:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // Faults
  // +memory_faults=RUN:CLASS:MACRO:ADDRESS:ARGUMENT[:ARGUMENT],... puts a fault
  // into macro MACRO for self-test run RUN, counted from 1 by rising selects.
  // The classes:
  //   sa0, sa1    bit ARGUMENT of word ADDRESS stuck at 0 or 1
  //   tfr, tff    that bit cannot rise, or cannot fall
  //   alias       a write of word ADDRESS also writes word ARGUMENT
  //   cfw         a rise of bit ARGUMENT of word ADDRESS sets that bit of word ADDRESS ^ 1
  //   cfb         a rise of bit ARGUMENT of word ADDRESS sets its bit ARGUMENT2
  //   rsa0, rsa1  bit ARGUMENT of port A's read data stuck at 0 or 1, ADDRESS unused
  typedef enum int {NONE, SA0, SA1, TFR, TFF, ALIAS, CFW, CFB, RSA0, RSA1} kind_t;

  typedef struct {
    int run;
    kind_t kind;
    int address;
    int first;
    int second;
  } fault_t;

  int macro = -1;
  fault_t faults[$];
  int runs = 0;
  bit testing = 0;
  fault_t fault;
  bit fault_on = 0;

  function automatic void split(string text, byte separator, ref string parts[$]);
    int start = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string path, list;
    string entries[$], fields[$];
    path = $sformatf("%m");
    for (int m = 0; m < 8; m++)
      for (int i = 0; i + NAMES[m].len() <= path.len(); i++)
        if (path.substr(i, i + NAMES[m].len() - 1) == NAMES[m]) macro = m;
    runs = 0;
    testing = 0;
    fault_on = 0;
    if ($value$plusargs("memory_faults=%s", list)) begin
      split(list, ",", entries);
      foreach (entries[i]) begin
        fault_t entry;
        split(entries[i], ":", fields);
        if (fields.size() < 5) begin
          $error("memory fault entry %s has fewer than five fields", entries[i]);
          continue;
        end
        entry.run = fields[0].atoi();
        case (fields[1])
          "sa0": entry.kind = SA0;
          "sa1": entry.kind = SA1;
          "tfr": entry.kind = TFR;
          "tff": entry.kind = TFF;
          "alias": entry.kind = ALIAS;
          "cfw": entry.kind = CFW;
          "cfb": entry.kind = CFB;
          "rsa0": entry.kind = RSA0;
          "rsa1": entry.kind = RSA1;
          default: begin
            $error("memory fault class %s is unknown", fields[1]);
            entry.kind = NONE;
          end
        endcase
        entry.address = fields[3].atoi();
        entry.first = fields[4].atoi();
        entry.second = fields.size() > 5 ? fields[5].atoi() : 0;
        if (fields[2].atoi() == macro) faults.push_back(entry);
      end
      if (macro < 0) $error("memory model %s is none of the eight macros", path);
      else $display("memory model %s is macro %0d", path, macro);
    end
  end

  function automatic bit fault_is(kind_t kind);
    return fault_on && fault.kind == kind;
  endfunction

  // Word stored by a write of data over old at an address
  function automatic logic [WIDTH-1:0] stored_word(int address, logic [WIDTH-1:0] old,
                                                   logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] word = data;
    if (!fault_on || fault.address != address) return word;
    case (fault.kind)
      SA0: word[fault.first] = 1'b0;
      SA1: word[fault.first] = 1'b1;
      TFR: if (!old[fault.first] && data[fault.first]) word[fault.first] = 1'b0;
      TFF: if (old[fault.first] && !data[fault.first]) word[fault.first] = 1'b1;
      CFB: if (!old[fault.first] && data[fault.first]) word[fault.second] = 1'b1;
      default: ;
    endcase
    return word;
  endfunction

  // Runs, counted by the rising select
  // A fault is on for its own run only. Changes at time 0 are the start
  // values settling, not a run.
  always @(A_BIST_EN or B_BIST_EN) begin
    bit now_testing;
    now_testing = A_BIST_EN || B_BIST_EN;
    if ($realtime > 0 && now_testing && !testing) begin
      runs++;
      fault_on = 0;
      foreach (faults[i])
        if (faults[i].run == runs) begin
          fault = faults[i];
          fault_on = 1;
        end
      if (fault_is(SA0)) memory[fault.address][fault.first] = 1'b0;
      if (fault_is(SA1)) memory[fault.address][fault.first] = 1'b1;
    end
    if (!now_testing) fault_on = 0;
    testing = now_testing;
  end

  // Port accesses
  // A write with the read enable also returns the word written, as in the kit.
  task automatic access(int port, bit enable, bit write, bit read, logic [7:0] address,
                        logic [WIDTH-1:0] data, logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] old, word;
    if (!enable) return;
    old = memory[address];
    if (write) begin
      word = stored_word(address, old, (old & ~mask) | (data & mask));
      memory[address] <= word;
      if (fault_is(ALIAS) && fault.address == address) memory[fault.first] <= word;
      if (fault_is(CFW) && fault.address == address && !old[fault.first] && word[fault.first])
        memory[address ^ 8'h01][fault.first] <= 1'b1;
      if (read) read_data[port] <= (old & ~mask) | (data & mask);
    end else if (read) begin
      read_data[port] <= old;
    end
  endtask

  always @(posedge a_clock) access(0, a_enable, a_write, a_read, a_address, a_data, a_mask);
  always @(posedge b_clock) access(1, b_enable, b_write, b_read, b_address, b_data, b_mask);

  always_comb begin
    A_DOUT = read_data[0];
    if (fault_is(RSA0)) A_DOUT[fault.first] = 1'b0;
    if (fault_is(RSA1)) A_DOUT[fault.first] = 1'b1;
  end
  assign B_DOUT = read_data[1];

  // Select rule
  // Each select may change only while its clocks are low, with no access
  // enabled at the rising edges before and after the change. A pixel reset
  // clears the test enables between edges and the select at the next falling
  // edge, which ends a run that the reset cut. We accept such a change when
  // the enables fell after the last rising edge, where only a reset can
  // change them.
  wire quiet = !(A_MEN || B_MEN || A_BIST_MEN || B_BIST_MEN || A_BIST_WEN || A_BIST_REN ||
                 B_BIST_WEN || B_BIST_REN);
  bit quiet_at_edge[2] = '{1, 1};
  bit check_next_edge[2] = '{0, 0};
  realtime rising_edge[2] = '{-1.0, -1.0};
  realtime quiet_since = -1.0;

  always @(quiet) if (quiet) quiet_since = $realtime;

  task automatic select_edge(int port);
    if (check_next_edge[port] && !quiet)
      $error("%m: access enabled at the first edge after a change of the port %s select",
             port == 0 ? "A" : "B");
    check_next_edge[port] = 0;
    quiet_at_edge[port] = quiet;
    rising_edge[port] = $realtime;
  endtask

  always @(posedge A_CLK) select_edge(0);
  always @(posedge B_CLK) select_edge(1);

  task automatic select_change(int port, bit clock_high);
    bit reset_cut = quiet && quiet_since > rising_edge[port];
    if ($realtime == 0) return;
    if (clock_high)
      $error("%m: port %s select changed while its clock is high", port == 0 ? "A" : "B");
    if (!quiet_at_edge[port] && !reset_cut)
      $error("%m: access enabled at the last edge before a change of the port %s select",
             port == 0 ? "A" : "B");
    check_next_edge[port] = 1;
  endtask

  always @(A_BIST_EN) select_change(0, A_CLK || A_BIST_CLK);
  always @(B_BIST_EN) select_change(1, B_CLK || B_BIST_CLK);

  // Both ports on one word at one edge
  always @(posedge a_clock)
    if (A_BIST_EN && B_BIST_EN && a_enable && b_enable && (a_write || b_write) &&
        a_address == b_address)
      $error("%m: both ports access word %0d at one edge in a self-test", a_address);

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [7:0] A_ADDR,
  input  [15:0] A_DIN,
  input  A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [7:0] A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input  B_CLK,
  input  B_MEN,
  input  B_WEN,
  input  B_REN,
  input  [7:0] B_ADDR,
  input  [15:0] B_DIN,
  input  B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input  B_BIST_CLK,
  input  B_BIST_EN,
  input  B_BIST_MEN,
  input  B_BIST_WEN,
  input  B_BIST_REN,
  input  [7:0] B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  kasungu_sram_2p_model #(.WIDTH(16)) u_model (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [7:0] A_ADDR,
  input  [31:0] A_DIN,
  input  A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [7:0] A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input  B_CLK,
  input  B_MEN,
  input  B_WEN,
  input  B_REN,
  input  [7:0] B_ADDR,
  input  [31:0] B_DIN,
  input  B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input  B_BIST_CLK,
  input  B_BIST_EN,
  input  B_BIST_MEN,
  input  B_BIST_WEN,
  input  B_BIST_REN,
  input  [7:0] B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  kasungu_sram_2p_model #(.WIDTH(32)) u_model (.*);

endmodule
