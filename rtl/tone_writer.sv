module tone_writer (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          engine_active,
  input  logic          enable_rise,
  input  logic [11:0]   last_tone,
  input  logic          tone_valid,
  output logic          tone_ready,
  input  logic [63:0]   tone_data,
  input  logic [3:0]    tone_symbol,
  input  logic [11:0]   tone_index,
  output logic [15:0]       wr_en,
  output logic [15:0]       wr_half,
  output logic [15:0][7:0]  wr_addr,
  output logic [1023:0] wr_data,
  output logic          sym_closed,
  output logic [3:0]    sym_number,
  output logic          sym_slot_start,
  output logic          sym_half,
  input  logic          half_release,
  output logic          tone_wait
);

  // port registers
  logic        port_valid;
  logic        port_taken;
  logic [63:0] port_data;
  logic [3:0]  port_symbol;
  logic [11:0] port_index;
  logic        accepted;

  always_ff @(posedge clk) begin
    port_valid <= tone_valid;
    port_data <= tone_data;
    port_symbol <= tone_symbol;
    port_index <= tone_index;
  end

  // a transfer counts only when the engine was active in its cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= tone_ready && engine_active;
    end
  end

  assign accepted = port_valid && port_taken;

  // STATUS.TONE_WAIT: a tone was held while the engine was active; taken from the port registers, so
  // that tone_valid and tone_ready reach no logic before a flip-flop. Cleared where SLOT restarts.
  always_ff @(posedge clk) begin
    if (reset || enable_rise) begin
      tone_wait <= 1'b0;
    end else if (port_valid && !port_taken && engine_active) begin
      tone_wait <= 1'b1;
    end
  end

  // skid buffer
  logic [1:0]  skid_count;
  logic [79:0] skid_first;
  logic [79:0] skid_second;
  logic [79:0] port_entry;
  logic [79:0] head_entry;
  logic        head_valid;
  logic        pop;
  logic        bypass;
  logic        push;
  logic        shift;
  logic [1:0]  skid_count_next;

  assign port_entry = {port_index, port_symbol, port_data};
  assign head_valid = (skid_count != 2'd0) || accepted;
  assign head_entry = (skid_count != 2'd0) ? skid_first : port_entry;
  assign bypass = (skid_count == 2'd0) && pop;
  assign push = accepted && !bypass;
  assign shift = (skid_count != 2'd0) && pop;

  always_comb begin
    skid_count_next = skid_count;
    if (push && !shift) begin
      skid_count_next = skid_count + 2'd1;
    end else if (shift && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !engine_active) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      skid_first <= (skid_count == 2'd2) ? skid_second : port_entry;
    end else if (push && skid_count == 2'd0) begin
      skid_first <= port_entry;
    end
    if (push && (skid_count_next == 2'd2)) begin
      skid_second <= port_entry;
    end
  end

  // ready looks one transfer ahead, because the transfer in flight lands a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      tone_ready <= 1'b0;
    end else if (!engine_active) begin
      tone_ready <= 1'b1;
    end else begin
      tone_ready <= (skid_count_next + {1'b0, tone_ready}) <= 2'd1;
    end
  end

  // head tone
  logic [63:0] head_data;
  logic [3:0]  head_symbol;
  logic [11:0] head_index;
  logic [7:0]  head_word;

  assign head_data = head_entry[63:0];
  assign head_symbol = head_entry[67:64];
  assign head_index = head_entry[79:68];
  assign head_word = head_index[11:4];

  // symbol state
  logic       started;
  logic       open;
  logic       close_due;
  logic [3:0] open_symbol;
  logic       open_slot_start;
  logic [7:0] stage_word;
  logic       fill_half;
  logic       other_held;

  logic need_close;
  logic blocked;
  logic stage_tone;
  logic opening;
  logic close;
  logic flush;
  logic clear;

  assign need_close = open && (close_due || (head_valid && head_symbol != open_symbol));
  assign blocked = need_close && other_held;
  assign pop = head_valid && !blocked;
  assign stage_tone = pop && (started || head_symbol == 4'd0);
  assign opening = stage_tone && (!open || need_close);
  assign close = need_close && !blocked;
  assign flush = close || (stage_tone && !opening && head_word != stage_word);
  assign clear = flush || opening;

  always_ff @(posedge clk) begin
    if (reset || !engine_active) begin
      started <= 1'b0;
      open <= 1'b0;
      close_due <= 1'b0;
      fill_half <= 1'b0;
      other_held <= 1'b0;
    end else begin
      if (stage_tone) begin
        started <= 1'b1;
        open <= 1'b1;
        close_due <= head_index == last_tone;
      end else if (close) begin
        open <= 1'b0;
        close_due <= 1'b0;
      end
      if (close) begin
        fill_half <= !fill_half;
        other_held <= 1'b1;
      end else if (half_release) begin
        other_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      open_symbol <= head_symbol;
      open_slot_start <= !started || head_symbol <= open_symbol;
    end
    if (stage_tone) begin
      stage_word <= head_word;
    end
  end

  // staged words, one clock gate per slot position shared by both branches
  logic [1023:0] stage;

  for (genvar position = 0; position < 16; position++) begin : g_stage
    localparam int MACRO = position % 4;
    localparam int SLOT = position / 4;
    logic hit;
    logic gated_clock;

    assign hit = stage_tone && head_index[1:0] == MACRO[1:0] && head_index[3:2] == SLOT[1:0];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit || clear),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    logic [63:0] tones;

    always_ff @(posedge gated_clock) begin
      tones <= hit ? head_data : 64'd0;
    end

    assign stage[128*MACRO+32*SLOT +: 32] = tones[31:0];
    assign stage[128*(MACRO+4)+32*SLOT +: 32] = tones[63:32];
  end

  // write port
  for (genvar macro = 0; macro < 8; macro++) begin : g_write
    logic gated_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (flush),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    logic [127:0] word;

    always_ff @(posedge gated_clock) begin
      word <= stage[128*macro +: 128];
    end

    assign wr_data[128*macro +: 128] = word;
  end

  // Each of the 16 tone banks takes its write enable, half select and address from a copy of its own,
  // loaded in the same cycle as the others, so that every bank's pins are driven from beside the bank
  // and no register drives all 16 banks across the die. The flushed half stays on wr_half for the
  // write cycle after a swap.
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank_port
    always_ff @(posedge clk) begin
      if (reset || !engine_active) begin
        wr_en[bank] <= 1'b0;
      end else begin
        wr_en[bank] <= flush;
      end
    end

    always_ff @(posedge clk) begin
      wr_addr[bank] <= stage_word;
      wr_half[bank] <= fill_half;
    end
  end

  // symbol hand-over
  always_ff @(posedge clk) begin
    if (reset || !engine_active) begin
      sym_closed <= 1'b0;
    end else begin
      sym_closed <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      sym_number <= open_symbol;
      sym_slot_start <= open_slot_start;
      sym_half <= fill_half;
    end
  end

endmodule
