`timescale 1ns / 1ps

package memory_fault;

  localparam int MEMORIES = 9;

  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int TRANSITION = 2;
  localparam int INVERSION = 3;
  localparam int IDEMPOTENT = 4;
  localparam int DECODER = 5;
  localparam int DECODER_NO_WORD = 6;
  localparam int MASK = 7;
  localparam int STATE = 8;

  typedef struct {
    int kind;
    int word;
    int bit_index;
    int value;
    bit rise;
    int aggressor;
    int aggressor_bit;
  } fault_t;

  fault_t faults [MEMORIES];

  // Each model clears its words at its first clock edge after this changes, so that a case starts from zeros.
  int generation = 0;

  function automatic void clear_faults();
    foreach (faults[memory])
      faults[memory] = '{kind: NONE, word: 0, bit_index: 0, value: 0, rise: 1'b0, aggressor: 0, aggressor_bit: 0};
  endfunction

  // memory number from an instance path: buffer_macros[0] to [3], history_banks[0] to [3], u_tap_memory
  function automatic int memory_number(input string path);
    string buffer = "buffer_macros[";
    string history = "history_banks[";
    string tap = "u_tap_memory";
    for (int index = 0; index < path.len(); index++) begin
      if (path.substr(index, index + buffer.len() - 1) == buffer)
        return path.getc(index + buffer.len()) - "0";
      if (path.substr(index, index + history.len() - 1) == history)
        return 4 + path.getc(index + history.len()) - "0";
      if (path.substr(index, index + tap.len() - 1) == tap)
        return 8;
    end
    return -1;
  endfunction

endpackage

module memory_fault_array #(
  parameter int WORDS = 1024,
  parameter int BITS = 64,
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [BITS-1:0]         data,
  input  logic [BITS-1:0]         mask,
  output logic [BITS-1:0]         dout
);

  import memory_fault::*;

  logic [BITS-1:0] cells [WORDS];
  int number = -1;
  int generation_seen = 0;

  initial begin
    number = memory_number($sformatf("%m"));
    if (number < 0 || number >= MEMORIES)
      $fatal(1, "memory fault model: no memory number in %m");
  end

  function automatic fault_t own_fault();
    return faults[number];
  endfunction

  // word that an address reaches, or -1 for none
  function automatic int target(input int requested);
    fault_t fault = own_fault();
    if (fault.kind == DECODER && fault.word == requested)
      return fault.aggressor;
    if (fault.kind == DECODER_NO_WORD && fault.word == requested)
      return -1;
    return requested;
  endfunction

  function automatic logic [BITS-1:0] held(input int word, input logic [BITS-1:0] old, input logic [BITS-1:0] new_word);
    fault_t fault = own_fault();
    logic [BITS-1:0] result = new_word;
    if (fault.word == word && fault.kind == TRANSITION && old[fault.bit_index] != new_word[fault.bit_index]
        && old[fault.bit_index] == !fault.rise)
      result[fault.bit_index] = old[fault.bit_index];
    if (fault.word == word && fault.kind == STUCK)
      result[fault.bit_index] = fault.value[0];
    if (fault.word == word && fault.kind == STATE
        && (fault.aggressor == word ? new_word[fault.aggressor_bit] : cells[fault.aggressor][fault.aggressor_bit])
           == fault.rise)
      result[fault.bit_index] = fault.value[0];
    return result;
  endfunction

  task automatic couple(input int word, input logic [BITS-1:0] old, input logic [BITS-1:0] new_word);
    fault_t fault = own_fault();
    logic [BITS-1:0] victim;
    if (fault.kind == STATE && fault.aggressor == word && fault.word != word) begin
      cells[fault.word] = held(fault.word, cells[fault.word], cells[fault.word]);
      return;
    end
    if (!(fault.kind inside {INVERSION, IDEMPOTENT}) || fault.aggressor != word)
      return;
    if (old[fault.aggressor_bit] == new_word[fault.aggressor_bit] || new_word[fault.aggressor_bit] != fault.rise)
      return;
    victim = cells[fault.word];
    if (fault.kind == INVERSION)
      victim[fault.bit_index] = !victim[fault.bit_index];
    else
      victim[fault.bit_index] = fault.value[0];
    cells[fault.word] = held(fault.word, cells[fault.word], victim);
  endtask

  always @(posedge clk) begin
    fault_t fault;
    logic [BITS-1:0] effective;
    logic [BITS-1:0] old;
    logic [BITS-1:0] new_word;
    int word;
    fault = own_fault();

    if (generation_seen != generation) begin
      generation_seen = generation;
      for (int index = 0; index < WORDS; index++)
        cells[index] = '0;
      for (int index = 0; index < WORDS; index++)
        cells[index] = held(index, '0, '0);
    end

    word = target(int'(address));
    if (enable && write) begin
      effective = mask;
      if (fault.kind == MASK)
        effective[fault.bit_index] = fault.value[0];
      if (word >= 0) begin
        old = cells[word];
        new_word = held(word, old, (old & ~effective) | (data & effective));
        cells[word] = new_word;
        couple(word, old, new_word);
      end
      if (read)
        dout <= word >= 0 ? cells[word] : '0;
    end else if (enable && read) begin
      dout <= word >= 0 ? cells[word] : '0;
    end
  end

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  memory_fault_array #(.WORDS(1024), .BITS(64), .ADDRESS_BITS(10)) u_array (
    .clk(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read(A_BIST_EN ? A_BIST_REN : A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data(A_BIST_EN ? A_BIST_DIN : A_DIN),
    .mask(A_BIST_EN ? A_BIST_BM : A_BM),
    .dout(A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  memory_fault_array #(.WORDS(512), .BITS(64), .ADDRESS_BITS(9)) u_array (
    .clk(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read(A_BIST_EN ? A_BIST_REN : A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data(A_BIST_EN ? A_BIST_DIN : A_DIN),
    .mask(A_BIST_EN ? A_BIST_BM : A_BM),
    .dout(A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  memory_fault_array #(.WORDS(256), .BITS(32), .ADDRESS_BITS(8)) u_array (
    .clk(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read(A_BIST_EN ? A_BIST_REN : A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data(A_BIST_EN ? A_BIST_DIN : A_DIN),
    .mask(A_BIST_EN ? A_BIST_BM : A_BM),
    .dout(A_DOUT)
  );

endmodule
