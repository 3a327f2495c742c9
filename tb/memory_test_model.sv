// March C- over faulty macros, for the memory self-test's reference
`timescale 1ns/1ps
package memory_test_model;

  localparam logic [31:0] BACKGROUND_WORDS[6] = '{32'h0000_0000, 32'h5555_5555, 32'h3333_3333,
                                                  32'h0F0F_0F0F, 32'h00FF_00FF, 32'h0000_FFFF};
  localparam longint BACKGROUND_CYCLES = 2560;
  localparam longint RUN_OVERHEAD = 272;
  localparam longint RUN_BOUND = 20000;
  localparam int MACRO_WIDTH[8] = '{16, 16, 32, 32, 16, 16, 32, 32};

  typedef enum int {
    NO_FAULT, STUCK_0, STUCK_1, NO_RISE, NO_FALL, ALIAS, WORD_COUPLING, BIT_COUPLING,
    READ_STUCK_0, READ_STUCK_1
  } fault_kind_t;

  // One entry of +memory_faults, with the same fields as the macro model reads
  typedef struct {
    int run;
    fault_kind_t kind;
    int macro;
    int address;
    int first;
    int second;
  } memory_fault_t;

  typedef struct {
    bit failed;
    longint first_read;
    int address;
    int element;
    int background;
  } macro_result_t;

  // Self-test runs started since time 0, as the macros count their selects
  int runs_started = 0;

  function automatic longint run_cycles(logic [5:0] backgrounds);
    return BACKGROUND_CYCLES * $countones(backgrounds) + RUN_OVERHEAD;
  endfunction

  function automatic string kind_name(fault_kind_t kind);
    case (kind)
      STUCK_0: return "sa0";
      STUCK_1: return "sa1";
      NO_RISE: return "tfr";
      NO_FALL: return "tff";
      ALIAS: return "alias";
      WORD_COUPLING: return "cfw";
      BIT_COUPLING: return "cfb";
      READ_STUCK_0: return "rsa0";
      READ_STUCK_1: return "rsa1";
      default: return "none";
    endcase
  endfunction

  function automatic void split(string text, byte separator, ref string parts[$]);
    int start = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Entries RUN:CLASS:MACRO:ADDRESS:ARGUMENT[:ARGUMENT] separated by commas
  // Returns the number of entries that could not be read.
  function automatic int parse_faults(string text, ref memory_fault_t faults[$]);
    string entries[$], fields[$];
    int bad = 0;
    faults.delete();
    split(text, ",", entries);
    foreach (entries[i]) begin
      memory_fault_t entry;
      bit known = 0;
      split(entries[i], ":", fields);
      if (fields.size() < 5) begin
        bad++;
        continue;
      end
      for (int kind = STUCK_0; kind <= READ_STUCK_1; kind++)
        if (kind_name(fault_kind_t'(kind)) == fields[1]) begin
          entry.kind = fault_kind_t'(kind);
          known = 1;
        end
      entry.run = fields[0].atoi();
      entry.macro = fields[2].atoi();
      entry.address = fields[3].atoi();
      entry.first = fields[4].atoi();
      entry.second = fields.size() > 5 ? fields[5].atoi() : 0;
      if (!known || entry.macro < 0 || entry.macro > 7 || entry.address < 0 || entry.address > 255 ||
          entry.first < 0 || entry.first >= (entry.kind == ALIAS ? 256 : MACRO_WIDTH[entry.macro]) ||
          entry.second < 0 || entry.second >= MACRO_WIDTH[entry.macro]) begin
        bad++;
        continue;
      end
      faults.push_back(entry);
    end
    return bad;
  endfunction

  // One macro's words under at most one fault
  class faulty_memory;
    int width;
    logic [31:0] mask;
    logic [31:0] words[256];
    memory_fault_t fault;

    function new(int width);
      this.width = width;
      mask = width == 32 ? 32'hFFFF_FFFF : 32'h0000_FFFF;
      fault.kind = NO_FAULT;
      foreach (words[i]) words[i] = 0;
    endfunction

    // At the rising select a stuck cell takes its value
    function void activate();
      if (fault.kind == STUCK_0) words[fault.address][fault.first] = 1'b0;
      if (fault.kind == STUCK_1) words[fault.address][fault.first] = 1'b1;
    endfunction

    function logic [31:0] read(int address);
      logic [31:0] word = words[address];
      if (fault.kind == READ_STUCK_0) word[fault.first] = 1'b0;
      if (fault.kind == READ_STUCK_1) word[fault.first] = 1'b1;
      return word & mask;
    endfunction

    function void write(int address, logic [31:0] data);
      logic [31:0] old = words[address];
      logic [31:0] word = data & mask;
      int b = fault.first;
      if (fault.address == address)
        case (fault.kind)
          STUCK_0: word[b] = 1'b0;
          STUCK_1: word[b] = 1'b1;
          NO_RISE: if (!old[b] && word[b]) word[b] = 1'b0;
          NO_FALL: if (old[b] && !word[b]) word[b] = 1'b1;
          BIT_COUPLING: if (!old[b] && word[b]) word[fault.second] = 1'b1;
          default: ;
        endcase
      words[address] = word;
      if (fault.kind == ALIAS && fault.address == address) words[fault.first] = word;
      if (fault.kind == WORD_COUPLING && fault.address == address && !old[b] && word[b])
        words[address ^ 1][b] = 1'b1;
    endfunction
  endclass

  // March C- over the selected backgrounds and the final zero write
  // Reads are numbered in the run's order, which every macro shares.
  function automatic macro_result_t march(faulty_memory memory, logic [5:0] backgrounds);
    macro_result_t result;
    longint reads = 0;
    result = '{failed: 0, first_read: -1, address: 0, element: 0, background: 0};
    memory.activate();
    for (int background = 0; background < 6; background++) begin
      logic [31:0] zero, one;
      if (!backgrounds[background]) continue;
      zero = BACKGROUND_WORDS[background] & memory.mask;
      one = ~BACKGROUND_WORDS[background] & memory.mask;
      for (int element = 0; element < 6; element++)
        for (int step = 0; step < 256; step++) begin
          int address = element == 3 || element == 4 ? 255 - step : step;
          logic [31:0] expected = element == 2 || element == 4 ? one : zero;
          if (element > 0) begin
            if (memory.read(address) != expected && !result.failed) begin
              result.failed = 1;
              result.first_read = reads;
              result.address = address;
              result.element = element;
              result.background = background;
            end
            reads++;
          end
          if (element == 0 || element == 2 || element == 4) memory.write(address, zero);
          if (element == 1 || element == 3) memory.write(address, one);
        end
    end
    for (int address = 0; address < 256; address++) memory.write(address, 0);
    return result;
  endfunction

endpackage
