module descrambler #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         engine_active,
  input  logic         ds_start,
  input  logic         ds_branch,
  input  logic [11:0]  ds_first_tone,
  input  logic [1:0]   ds_comb,
  input  logic [10:0]  ds_count,
  input  logic [10:0]  ds_m0,
  input  logic [31:0]  ds_c,
  input  logic [1:0]   ds_nsize,
  input  logic         ds_buffer,
  output logic         ds_done,
  output logic         rd_en,
  output logic [2:0]   rd_macro,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic         wb_we,
  output logic         wb_buffer,
  output logic [7:0]   wb_addr,
  output logic [127:0] wb_data,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // the ring holds tones between the tone buffer and the lanes, sized to cover
  // the read latency at full rate with comb 2, which fills it 8 tones at a time
  localparam int RING = 8 * (LANES + 1);
  localparam int POINTER = $clog2(RING);

  logic halt;
  logic active;
  logic starting;
  logic closing;

  assign halt = reset || !engine_active;
  assign starting = ds_start && !active;

  always_ff @(posedge clk) begin
    if (halt) begin
      active <= 1'b0;
    end else if (starting) begin
      active <= 1'b1;
    end else if (closing) begin
      active <= 1'b0;
    end
  end

  // group constants, from fields held until ds_done
  logic        comb_two;
  logic        comb_four;
  logic [3:0]  block_size;
  logic [2:0]  start_offset;
  logic [7:0]  last_word;
  logic [11:0] end_position;

  assign comb_two = ds_comb == 2'd0;
  assign comb_four = ds_comb == 2'd1;
  assign block_size = comb_two ? 4'd8 : (comb_four ? 4'd4 : 4'd2);
  assign start_offset = comb_two ? ds_first_tone[3:1] : (comb_four ? {1'b0, ds_first_tone[3:2]} : {2'b00, ds_first_tone[3]});
  assign last_word = (ds_nsize == 2'd0) ? 8'd15 : ((ds_nsize == 2'd1) ? 8'd63 : 8'd255);

  always_ff @(posedge clk) begin
    if (starting) begin
      end_position <= {9'd0, start_offset} + {1'b0, ds_count};
    end
  end

  // tone fetch, one word per read; comb 2 reads two macros for each block of 8 tones
  logic [11:0] fetch_position;
  logic [7:0]  fetch_word;
  logic        fetch_high;
  logic [11:0] consume_position;
  logic        space;
  logic        issue_block;
  logic        issue;

  assign space = ({1'b0, fetch_position} + {9'd0, block_size}) <= ({1'b0, consume_position} + 13'(RING));
  assign issue_block = active && !fetch_high && fetch_position < end_position && space;
  assign issue = issue_block || (active && fetch_high);

  always_ff @(posedge clk) begin
    if (starting) begin
      fetch_position <= 12'd0;
      fetch_word <= ds_first_tone[11:4];
      fetch_high <= 1'b0;
    end else if (issue) begin
      if (issue_block) begin
        fetch_position <= fetch_position + {8'd0, block_size};
      end
      if (!comb_two || fetch_high) begin
        fetch_word <= fetch_word + 8'd1;
      end
      fetch_high <= comb_two && !fetch_high;
    end
  end

  always_ff @(posedge clk) begin
    if (halt) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= fetch_word;
    rd_macro <= {ds_branch, comb_two ? {fetch_high, ds_first_tone[0]} : ds_first_tone[1:0]};
  end

  // landing, 3 cycles after each read
  logic [2:0]         landing_delay;
  logic               landing;
  logic               land_high;
  logic               block_landed;
  logic [POINTER-1:0] land_base;
  logic [11:0]        filled_position;
  logic [POINTER:0]   land_base_next;

  assign landing = landing_delay[2];
  assign block_landed = landing && (!comb_two || land_high);
  assign land_base_next = {1'b0, land_base} + (POINTER + 1)'(block_size);

  always_ff @(posedge clk) begin
    if (halt) begin
      landing_delay <= 3'd0;
    end else begin
      landing_delay <= {landing_delay[1:0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      land_high <= 1'b0;
      land_base <= '0;
      filled_position <= 12'd0;
    end else begin
      if (landing && comb_two) begin
        land_high <= !land_high;
      end
      if (block_landed) begin
        filled_position <= filled_position + {8'd0, block_size};
        land_base <= (land_base_next >= (POINTER + 1)'(RING)) ? POINTER'(land_base_next - (POINTER + 1)'(RING)) : land_base_next[POINTER-1:0];
      end
    end
  end

  // packet: tone slot of the read word for each position of an 8-entry block
  logic [3:0][31:0] read_slot;
  logic [7:0][31:0] packet;

  assign read_slot = rd_data;

  for (genvar position = 0; position < 8; position++) begin : g_packet
    always_comb begin
      if (comb_two) begin
        packet[position] = read_slot[position / 2];
      end else if (comb_four) begin
        packet[position] = read_slot[position % 4];
      end else begin
        packet[position] = read_slot[{position[0], ds_first_tone[2]}];
      end
    end
  end

  // ring entries, each behind its own clock gate
  logic [RING-1:0][31:0] ring;

  for (genvar entry = 0; entry < RING; entry++) begin : g_ring
    localparam logic [POINTER-1:0] ENTRY = POINTER'(entry);
    logic        match;
    logic        gated_clock;
    logic [31:0] tone;

    always_comb begin
      if (comb_two) begin
        match = ENTRY[POINTER-1:3] == land_base[POINTER-1:3] && ENTRY[0] == land_high;
      end else if (comb_four) begin
        match = ENTRY[POINTER-1:2] == land_base[POINTER-1:2];
      end else begin
        match = ENTRY[POINTER-1:1] == land_base[POINTER-1:1];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (landing && match),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      tone <= packet[entry % 8];
    end

    assign ring[entry] = tone;
  end

  // issue to the lanes, lane l takes positions l, l+LANES, ...
  logic [LANES-1:0]              phase_ready;
  logic [LANES-1:0][9:0]         point;
  logic                          pop;
  logic                          pop_last;
  logic [LANES-1:0]              pop_valid;
  logic [LANES-1:0][POINTER-1:0] read_pointer;

  assign pop = active && (&phase_ready) && consume_position < end_position
    && (filled_position >= consume_position + 12'(LANES) || filled_position >= end_position);
  assign pop_last = consume_position + 12'(LANES) >= end_position;

  always_ff @(posedge clk) begin
    if (starting) begin
      consume_position <= {9'd0, start_offset};
    end else if (pop) begin
      consume_position <= consume_position + 12'(LANES);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pointer
    logic [POINTER:0] advanced;

    assign pop_valid[lane] = consume_position + 12'(lane) < end_position;
    assign advanced = {1'b0, read_pointer[lane]} + (POINTER + 1)'(LANES);

    always_ff @(posedge clk) begin
      if (starting) begin
        read_pointer[lane] <= POINTER'(start_offset) + POINTER'(lane);
      end else if (pop) begin
        read_pointer[lane] <= (advanced >= (POINTER + 1)'(RING)) ? POINTER'(advanced - (POINTER + 1)'(RING)) : advanced[POINTER-1:0];
      end
    end
  end

  // lane control pipeline
  logic [5:1][LANES-1:0] stage_valid;
  logic [5:1]            stage_last;

  always_ff @(posedge clk) begin
    if (halt) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], pop ? pop_valid : {LANES{1'b0}}};
      stage_last <= {stage_last[4:1], pop && pop_last};
    end
  end

  // lane data path, clocked only while a group runs
  logic lane_clock;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  logic                  configuring;
  logic [LANES-1:0][31:0] sine_data;
  logic [LANES-1:0][31:0] sample;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zc_phase #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_phase (
      .clk     (clk),
      .reset   (reset),
      .start   (starting),
      .c       (ds_c),
      .m0      (ds_m0),
      .advance (pop),
      .ready   (phase_ready[lane]),
      .point   (point[lane])
    );

    // the sine macro is read every cycle of a group at the current phase
    sram_256x32 u_sine (
      .clk        (clk),
      .test_enable (scan_en),
      .enable     (active || configuring),
      .write      (configuring && cfg_write),
      .address    (configuring ? cfg_addr : point[lane][7:0]),
      .write_data (cfg_wdata),
      .read_data  (sine_data[lane])
    );

    // tone and table word
    logic [POINTER-1:0] pointer_1;
    logic [1:0]         quadrant_1;
    logic [1:0]         quadrant_2;
    logic [31:0]        tone_1;
    logic [31:0]        tone_2;
    logic [31:0]        table_2;

    always_comb begin
      tone_1 = 32'd0;
      for (int entry = 0; entry < RING; entry++) begin
        if (pointer_1 == POINTER'(entry)) begin
          tone_1 = ring[entry];
        end
      end
    end

    always_ff @(posedge lane_clock) begin
      pointer_1 <= read_pointer[lane];
      quadrant_1 <= point[lane][9:8];
      quadrant_2 <= quadrant_1;
      tone_2 <= tone_1;
      table_2 <= sine_data[lane];
    end

    // quadrant rotation with saturating negation
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [15:0] cosine_negated;
    logic signed [15:0] sine_negated;
    logic signed [15:0] real_3;
    logic signed [15:0] imaginary_3;
    logic [31:0]        tone_3;

    assign cosine = table_2[15:0];
    assign sine = table_2[31:16];
    assign cosine_negated = (cosine == -16'sd32768) ? 16'sd32767 : -cosine;
    assign sine_negated = (sine == -16'sd32768) ? 16'sd32767 : -sine;

    always_ff @(posedge lane_clock) begin
      case (quadrant_2)
        2'd0: begin
          real_3 <= cosine;
          imaginary_3 <= sine;
        end
        2'd1: begin
          real_3 <= sine_negated;
          imaginary_3 <= cosine;
        end
        2'd2: begin
          real_3 <= cosine_negated;
          imaginary_3 <= sine_negated;
        end
        default: begin
          real_3 <= sine;
          imaginary_3 <= cosine_negated;
        end
      endcase
      tone_3 <= tone_2;
    end

    // partial products, the table value split into a signed high and an unsigned low byte
    logic signed [15:0] tone_i;
    logic signed [15:0] tone_q;
    logic signed [7:0]  real_high;
    logic signed [8:0]  real_low;
    logic signed [7:0]  imaginary_high;
    logic signed [8:0]  imaginary_low;
    logic signed [23:0] i_real_high;
    logic signed [23:0] i_real_low;
    logic signed [23:0] q_imaginary_high;
    logic signed [23:0] q_imaginary_low;
    logic signed [23:0] i_imaginary_high;
    logic signed [23:0] i_imaginary_low;
    logic signed [23:0] q_real_high;
    logic signed [23:0] q_real_low;

    assign tone_i = tone_3[15:0];
    assign tone_q = tone_3[31:16];
    assign real_high = real_3[15:8];
    assign real_low = {1'b0, real_3[7:0]};
    assign imaginary_high = imaginary_3[15:8];
    assign imaginary_low = {1'b0, imaginary_3[7:0]};

    always_ff @(posedge lane_clock) begin
      i_real_high <= tone_i * real_high;
      i_real_low <= tone_i * real_low;
      q_imaginary_high <= tone_q * imaginary_high;
      q_imaginary_low <= tone_q * imaginary_low;
      i_imaginary_high <= tone_i * imaginary_high;
      i_imaginary_low <= tone_i * imaginary_low;
      q_real_high <= tone_q * real_high;
      q_real_low <= tone_q * real_low;
    end

    // sums with rounding, keeping bits 32:16
    logic signed [16:0] real_5;
    logic signed [16:0] imaginary_5;

    always_ff @(posedge lane_clock) begin
      real_5 <= 17'(((33'(i_real_high) <<< 8) + 33'(i_real_low) - (33'(q_imaginary_high) <<< 8) - 33'(q_imaginary_low) + 33'sd32768) >>> 16);
      imaginary_5 <= 17'(((33'(i_imaginary_high) <<< 8) + 33'(i_imaginary_low) + (33'(q_real_high) <<< 8) + 33'(q_real_low) + 33'sd32768) >>> 16);
    end

    // saturation; both sums lie between -32768 and +32768 after the shift,
    // so +32768 is the only value that overflows
    logic [15:0] real_saturated;
    logic [15:0] imaginary_saturated;

    assign real_saturated = (real_5[16] != real_5[15]) ? 16'h7fff : real_5[15:0];
    assign imaginary_saturated = (imaginary_5[16] != imaginary_5[15]) ? 16'h7fff : imaginary_5[15:0];
    assign sample[lane] = {imaginary_saturated, real_saturated};
  end

  // word assembly; wb_data is the word register itself
  logic                  emit;
  logic                  ending;
  logic [7:0]            word_count;
  logic [3:0][31:0]      word;
  logic [LANES-1:0]      sample_valid;
  logic                  sample_last;

  assign sample_valid = stage_valid[5];
  assign sample_last = stage_last[5];
  assign wb_data = word;

  if (4 % LANES == 0) begin : g_pack
    // lanes fill whole groups of slots, so no sample crosses a word
    localparam int GROUPS = 4 / LANES;
    logic [1:0] fill;
    logic       full;

    assign full = sample_valid[0] && fill == 2'(GROUPS - 1);
    assign emit = sample_valid[0] ? (full || sample_last) : ending;

    always_ff @(posedge clk) begin
      if (starting) begin
        fill <= 2'd0;
      end else if (sample_valid[0]) begin
        fill <= emit ? 2'd0 : fill + 2'd1;
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic write;

      assign write = sample_valid[slot % LANES] && fill == 2'(slot / LANES);

      always_ff @(posedge lane_clock) begin
        if (write) begin
          word[slot] <= sample[slot % LANES];
        end else if (fill == 2'd0) begin
          word[slot] <= 32'd0;
        end
      end
    end
  end else begin : g_pack
    // three lanes: up to two samples spill into the next word
    logic [1:0]       fill;
    logic [1:0]       spill_count;
    logic [1:0][31:0] spill;
    logic [2:0]       arriving;
    logic [2:0]       total;
    logic [3:0]       level;
    logic             full;
    logic [7:0][31:0] queue;

    always_comb begin
      arriving = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sample_valid[lane]) begin
          arriving = 3'(lane + 1);
        end
      end
    end

    assign total = {1'b0, spill_count} + arriving;
    assign level = {2'b00, fill} + {1'b0, total};
    assign full = level >= 4'd4;
    assign emit = full || sample_last || ending;

    always_comb begin
      for (int position = 0; position < 8; position++) begin
        if (position < 32'(spill_count)) begin
          queue[position] = spill[position];
        end else if (position - 32'(spill_count) < LANES) begin
          queue[position] = sample[position - 32'(spill_count)];
        end else begin
          queue[position] = 32'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (starting) begin
        fill <= 2'd0;
        spill_count <= 2'd0;
      end else begin
        fill <= emit ? 2'd0 : level[1:0];
        spill_count <= full ? 2'(level - 4'd4) : 2'd0;
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic [3:0] offset;
      logic       write;

      assign offset = 4'(slot) - {2'b00, fill};
      assign write = !offset[3] && offset[2:0] < total;

      always_ff @(posedge lane_clock) begin
        if (write) begin
          word[slot] <= queue[offset[2:0]];
        end else if (fill == 2'd0) begin
          word[slot] <= 32'd0;
        end
      end
    end

    for (genvar index = 0; index < 2; index++) begin : g_spill
      logic [2:0] source;

      assign source = 3'd4 - {1'b0, fill} + 3'(index);

      always_ff @(posedge lane_clock) begin
        spill[index] <= queue[source];
      end
    end
  end

  // write port and completion
  logic send;

  assign send = active && emit && !closing;

  always_ff @(posedge clk) begin
    if (halt) begin
      ending <= 1'b0;
      wb_we <= 1'b0;
      closing <= 1'b0;
      ds_done <= 1'b0;
    end else begin
      if (starting) begin
        ending <= 1'b0;
      end else if (sample_last) begin
        ending <= 1'b1;
      end
      wb_we <= send;
      closing <= send && word_count == last_word;
      ds_done <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      word_count <= 8'd0;
      wb_buffer <= ds_buffer;
    end else if (send) begin
      word_count <= word_count + 8'd1;
    end
    if (send) begin
      wb_addr <= word_count;
    end
  end

  // sine table access while idle
  logic served;
  logic collecting;

  always_ff @(posedge clk) begin
    if (reset) begin
      configuring <= 1'b0;
      collecting <= 1'b0;
      cfg_ack <= 1'b0;
      served <= 1'b0;
    end else begin
      configuring <= cfg_req && !served && !configuring && !collecting && !active && !ds_start;
      collecting <= configuring;
      cfg_ack <= collecting;
      if (configuring) begin
        served <= 1'b1;
      end else if (!cfg_req) begin
        served <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (collecting && !cfg_write) begin
      cfg_rdata <= sine_data[0];
    end
  end

endmodule
