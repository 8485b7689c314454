// TXL testbench package

`timescale 1ns / 1ps

package txl_tb_pkg;

  // Header classes, as indices and as slot codes
  localparam int SNP = 0;
  localparam int RSP = 1;
  localparam int WB = 2;
  localparam logic [1:0] CODE_SNP = 2'b01;
  localparam logic [1:0] CODE_RSP = 2'b10;
  localparam logic [1:0] CODE_WB = 2'b11;

  // Sizes fixed by the specification
  localparam int LOOKAHEAD = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int LINE_BUFFERS = 64;
  localparam int MAX_OUTSTANDING = 255;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CREDIT_SNP = 12'h010;
  localparam logic [11:0] REG_CREDIT_RSP = 12'h014;
  localparam logic [11:0] REG_CREDIT_WB = 12'h018;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h01C;
  localparam logic [11:0] REG_ACK_TIMEOUT = 12'h020;
  localparam logic [11:0] REG_ERR_INJECT = 12'h024;
  localparam logic [11:0] REG_CNT_CORRECTED = 12'h040;
  localparam logic [11:0] REG_CNT_UNCORRECTED = 12'h044;
  localparam logic [11:0] REG_CNT_NACK = 12'h048;
  localparam logic [11:0] REG_CNT_TIMEOUT = 12'h04C;
  localparam logic [11:0] REG_CNT_PROTOCOL = 12'h050;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h54584C01;

  // STATUS bits
  localparam int ST_LINK_ACTIVE = 0;
  localparam int ST_CORE_RESET_SEEN = 1;
  localparam int ST_CORE_IN_RESET = 2;
  localparam int ST_LINK_FAILED = 3;
  localparam int ST_DATA_FAULT = 4;

  // Check results shared by every model
  int unsigned error_count = 0;
  int unsigned error_limit = 25;
  longint unsigned cycle_now = 0;

  function automatic void fail(string message);
    error_count++;
    $display("[%0d] ERROR %s", cycle_now, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // Queue held in an object, because Verilator loses pushes made directly to an element of a queue array
  class fifo #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function T front();
      return items[0];
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Pseudo-random source, own state so that runs repeat from the seed
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed * 64'h2545F4914F6CDD1D + 64'h9E3779B97F4A7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return random_below(1000) < per_mille;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int k = 0; k < 8; k++)
      line[64*k +: 64] = random64();
    return line;
  endfunction

  // CRC-16 over {seq, slot2, slot1, slot0}, most significant bit first
  function automatic logic [15:0] flit_crc(logic [7:0] seq, logic [191:0] payload);
    logic [199:0] message;
    logic [15:0] crc;
    message = {seq, payload};
    crc = 16'hFFFF;
    for (int i = 199; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ message[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic bit crc_matches(logic [207:0] flit, logic [7:0] seq);
    return flit_crc(seq, flit[191:0]) == flit[207:192];
  endfunction

  // Slot codes written by the block
  function automatic logic [1:0] class_code(int kind);
    case (kind)
      SNP: return CODE_SNP;
      RSP: return CODE_RSP;
      default: return CODE_WB;
    endcase
  endfunction

  function automatic int code_class(logic [1:0] code);
    case (code)
      CODE_SNP: return SNP;
      CODE_RSP: return RSP;
      CODE_WB: return WB;
      default: return -1;
    endcase
  endfunction

  function automatic string class_name(int kind);
    case (kind)
      SNP: return "snoop";
      RSP: return "response";
      WB: return "write-back";
      default: return "none";
    endcase
  endfunction

  // Data class on the line channel: 0 response, 1 write-back
  function automatic int data_class(int kind);
    return kind == WB ? 1 : 0;
  endfunction

endpackage
