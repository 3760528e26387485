// bound in from outside, so the design and the testbench stay untouched
module access_counter #(
  parameter string MACRO = "",
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 128
) (
  input logic                    clk,
  input logic                    macro_clk,
  input logic                    test_enable,
  input logic                    enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    write_data,
  input logic [DATA_BITS-1:0]    read_data
);

  longint cycles = 0;
  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;
  longint macro_edges = 0;
  longint test_cycles = 0;
  longint enable_toggles = 0;
  longint write_toggles = 0;
  longint address_toggles = 0;
  longint write_data_toggles = 0;
  longint read_data_toggles = 0;

  logic                    last_enable = 1'b0;
  logic                    last_write = 1'b0;
  logic [ADDRESS_BITS-1:0] last_address = '0;
  logic [DATA_BITS-1:0]    last_write_data = '0;
  logic [DATA_BITS-1:0]    last_read_data = '0;

  // values before the edge, as the macro and its gate take them
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      enabled++;
      if (write === 1'b1) writes++;
      else reads++;
    end
    if (test_enable === 1'b1) test_cycles++;
    enable_toggles += (enable !== last_enable);
    write_toggles += (write !== last_write);
    address_toggles += $countones(address ^ last_address);
    write_data_toggles += $countones(write_data ^ last_write_data);
    read_data_toggles += $countones(read_data ^ last_read_data);
    last_enable = enable;
    last_write = write;
    last_address = address;
    last_write_data = write_data;
    last_read_data = read_data;
  end

  always @(posedge macro_clk) macro_edges++;

  final
    $display("ACCESS %m macro=%s cycles=%0d enabled=%0d reads=%0d writes=%0d macro_edges=%0d test_cycles=%0d toggles_ce=%0d toggles_we=%0d toggles_addr=%0d toggles_wd=%0d toggles_rd=%0d",
             MACRO, cycles, enabled, reads, writes, macro_edges, test_cycles, enable_toggles, write_toggles,
             address_toggles, write_data_toggles, read_data_toggles);

endmodule

module clock_counter (
  input logic clk,
  input logic rst_n
);

  longint cycles = 0;
  longint reset_cycles = 0;
  realtime released = 0;

  always @(posedge clk) begin
    cycles++;
    if (rst_n !== 1'b1) reset_cycles++;
  end

  always @(posedge rst_n) released = $realtime;

  final
    $display("WINDOW %m cycles=%0d reset_cycles=%0d released_ns=%0.3f end_ns=%0.3f",
             cycles, reset_cycles, released, $realtime);

endmodule

// the tone buffer's premise: at most one of its 16 macros is read in a cycle, and a macro is written at
// most once in 16 beats of the tone stream
module tone_premise (
  input logic clk,
  input logic rst_n,
  input logic tone_valid,
  input logic tone_ready
);

  logic [15:0] enabled;
  logic [15:0] written;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    assign enabled[bank] = u_tone_buffer.g_bank[bank].u_ram.enable;
    assign written[bank] = u_tone_buffer.g_bank[bank].u_ram.write;
  end

  longint beats = 0;
  longint last_write [16];
  longint closest = -1;
  longint close_pairs = 0;
  longint writes = 0;
  int most_reads = 0;
  longint crowded_cycles = 0;

  initial foreach (last_write[bank]) last_write[bank] = -1;

  always @(posedge clk) begin
    int reads;
    reads = 0;
    if (rst_n === 1'b1) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (enabled[bank] === 1'b1 && written[bank] !== 1'b1) reads++;
        if (enabled[bank] === 1'b1 && written[bank] === 1'b1) begin
          writes++;
          if (last_write[bank] >= 0 && (closest < 0 || beats - last_write[bank] < closest))
            closest = beats - last_write[bank];
          if (last_write[bank] >= 0 && beats - last_write[bank] < 16)
            close_pairs++;
          last_write[bank] = beats;
        end
      end
      if (reads > most_reads) most_reads = reads;
      if (reads > 1) crowded_cycles++;
      if (tone_valid === 1'b1 && tone_ready === 1'b1) beats++;
    end
  end

  final
    $display("TONE_PREMISE %m beats=%0d writes=%0d most_reads_in_a_cycle=%0d cycles_with_two_reads=%0d closest_writes_beats=%0d write_pairs_under_16_beats=%0d",
             beats, writes, most_reads, crowded_cycles, closest, close_pairs);

endmodule

bind sram_256x128 access_counter #(.MACRO("fakeram_256x128"), .ADDRESS_BITS(8), .DATA_BITS(128)) u_access_counter (.*);
bind sram_256x32 access_counter #(.MACRO("fakeram7_256x32"), .ADDRESS_BITS(8), .DATA_BITS(32)) u_access_counter (.*);
bind sram_32x46 access_counter #(.MACRO("fakeram_32x46"), .ADDRESS_BITS(5), .DATA_BITS(46)) u_access_counter (.*);
bind greenockite clock_counter u_clock_counter (.clk(clk), .rst_n(rst_n));
bind greenockite tone_premise u_tone_premise (.clk(clk), .rst_n(rst_n), .tone_valid(tone_valid), .tone_ready(tone_ready));
