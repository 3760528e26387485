`timescale 1ns/1ps
package greenockite_tb_pkg;

  // register map
  localparam logic [15:0] CTRL_ADDRESS = 16'h0000;
  localparam logic [15:0] IRQ_ADDRESS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h0008;
  localparam logic [15:0] HSTATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0010;
  localparam logic [15:0] PERF_ADDRESS = 16'h0014;
  localparam logic [15:0] IRQ_SET_ADDRESS = 16'h0018;
  localparam logic [15:0] TABLE_ADDRESS = 16'h1000;
  localparam logic [15:0] SINE_ADDRESS = 16'h2000;
  localparam logic [15:0] TWIDDLE_ADDRESS = 16'h4000;

  localparam logic [31:0] CTRL_RESET = 32'h0FFF_0002;
  localparam logic [31:0] CTRL_FIELDS = 32'h0FFF_0073;

  // STATUS fields of release 2.1
  localparam logic [31:0] STATUS_FIELDS = 32'h000F_FFFF;
  localparam logic [31:0] STATUS_ACTIVE = 32'h0001_0000;
  localparam logic [31:0] STATUS_TONE_WAIT = 32'h0008_0000;

  localparam bit OKAY = 1'b0;
  localparam bit ERROR = 1'b1;

  // one AHB-Lite transfer, filled in by the master as it runs
  class ahb_transfer;
    bit sel = 1'b1;
    bit [1:0] trans = 2'b10;
    bit [15:0] address = '0;
    bit write = 1'b0;
    bit [31:0] write_data = '0;
    bit [2:0] size = 3'd2;
    bit checked = 1'b1;
    bit expected_response = 1'b0;
    bit [31:0] mask = '0;
    bit [31:0] expected = '0;
    bit done = 1'b0;
    bit response = 1'b0;
    bit [31:0] read_data = '0;
    bit unknown = 1'b0;
    int waits = 0;
    longint address_cycle = 0;
    longint end_cycle = 0;

    function new(bit [15:0] address, bit write, bit [31:0] write_data, bit [2:0] size);
      this.address = address;
      this.write = write;
      this.write_data = write_data;
      this.size = size;
    endfunction
  endclass

  // xorshift generator, so that every simulator draws the same stimulus
  class random_source;
    bit [31:0] state = 32'h1234_5678;

    function new(int seed);
      state = 32'h9E37_79B9 ^ 32'(seed);
      if (state == 0) state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // table entry layout
  function automatic bit [45:0] table_entry(bit [1:0] tag, bit [3:0] first_symbol, bit [1:0] repetition,
                                            bit [1:0] comb, bit [11:0] first_tone, bit [8:0] m_rb,
                                            bit [10:0] root, bit [3:0] cyclic_shift);
    return {cyclic_shift, root, m_rb, first_tone, comb, repetition, first_symbol, tag};
  endfunction

  function automatic bit [31:0] ctrl_word(bit enable, bit branches, bit [2:0] average_shift, bit [11:0] last_tone);
    return {4'b0, last_tone, 9'b0, average_shift, 2'b0, branches, enable};
  endfunction

  function automatic bit [15:0] q15(real value);
    int scaled;
    scaled = int'(value * 32767.0);
    if (scaled > 32767) scaled = 32767;
    if (scaled < -32768) scaled = -32768;
    return 16'(scaled);
  endfunction

  // {sin, cos} of k/1024 of a turn
  function automatic bit [31:0] sine_word(int k);
    real angle;
    angle = 2.0 * 3.14159265358979 * real'(k) / 1024.0;
    return {q15($sin(angle)), q15($cos(angle))};
  endfunction

  // {wi, wr} of exp(+j*2*pi*e/1024)
  function automatic bit [31:0] twiddle_part(int e);
    return sine_word(e % 1024);
  endfunction

  function automatic string response_name(bit response);
    if (response) return "ERROR";
    return "OKAY";
  endfunction

  // records counted in a header
  function automatic int header_count(bit [31:0] word);
    return int'(word[11:8]);
  endfunction

endpackage
