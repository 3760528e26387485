module search (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         engine_active,
  input  logic         acc_start,
  input  logic [1:0]   acc_nsize,
  input  logic         acc_buffer,
  input  logic [2:0]   acc_set,
  input  logic         acc_first,
  input  logic [7:0]   acc_member,
  input  logic [79:0]  acc_start_tap,
  input  logic [63:0]  acc_width,
  output logic         acc_done,
  input  logic         slot_begin,
  input  logic         eos_start,
  input  logic [3:0]   eos_count,
  input  logic [39:0]  eos_entry,
  input  logic [23:0]  eos_set,
  input  logic [63:0]  eos_width,
  input  logic [23:0]  eos_shift,
  input  logic [7:0]   eos_unsupported,
  input  logic [7:0]   eos_incomplete,
  input  logic [7:0]   eos_empty,
  input  logic [87:0]  eos_noise_taps,
  input  logic [15:0]  eos_header,
  input  logic [2:0]   avg_shift,
  output logic         eos_done,
  input  logic         enable_rise,
  output logic         sr_en,
  output logic         sr_buffer,
  output logic [7:0]   sr_addr,
  input  logic [127:0] sr_data,
  output logic         rep_valid,
  output logic [31:0]  rep_header,
  output logic [3:0]   rep_count,
  output logic [511:0] rep_records,
  input  logic         rep_taken
);

  typedef enum logic [4:0] {
    END_IDLE,
    END_WAIT,
    END_RESOURCE,
    END_SCAN,
    END_SCAN_DRAIN,
    END_GUARD_SETUP,
    END_GUARD,
    END_GUARD_DRAIN,
    END_NOISE,
    END_RECORD,
    END_FLOOR,
    END_DIVIDE,
    END_VALUE0,
    END_VALUE1,
    END_VALUE2,
    END_VALUE3,
    END_HANDOFF
  } end_state_t;

  logic         flush;

  // gated clocks of wide registers
  logic         hold_clk;
  logic         stage_clk;
  logic         turn_clk;
  logic         decode_clk;
  logic         profile_read_clk;
  logic         profile_write_clk;
  logic         recent_clk;
  logic         total_clk;
  logic [7:0]   noise_clk;
  logic [7:0]   record_clk;

  // group sizes
  logic [7:0]   last_word;
  logic [7:0]   offset_mask;

  // read issue
  logic         issue_active;
  logic         issue_phase;
  logic [7:0]   issue_word;
  logic [7:0]   issue_address;

  // tap power
  logic         read_wait;
  logic         read_arrive;
  logic         hold_valid;
  logic [63:0]  hold_taps;
  logic         power_valid;
  logic         power_half;
  logic [27:0]  power0;
  logic [27:0]  power1;

  // corner turn
  logic [27:0]  turn [4][4];
  logic [55:0]  turn_stage;
  logic [27:0]  arriving [4];
  logic [27:0]  leaving [4];
  logic         insert_go;
  logic         leave_go;
  logic         vertical;
  logic [7:0]   insert_count;
  logic [7:0]   leave_count;
  logic [7:0]   block_delay;

  // window decode, ahead of the block
  logic [7:0]   decode_index;
  logic [7:0]   block_tap;
  logic [7:0]   window_offset [8];
  logic [7:0]   window_hit;
  logic [7:0]   block_hit;
  logic [5:0]   block_offset [8];
  logic         block_last;
  logic         hit_any;
  logic [2:0]   hit_resource;
  logic         rmw_hit;
  logic         rmw_macro;
  logic [7:0]   rmw_address;
  logic         rmw_last;
  logic         write_hit;
  logic         write_macro;
  logic [7:0]   write_address;
  logic         write_last;
  logic [12:0]  header;

  // profile update
  logic [31:0]  profile_base [4];
  logic [32:0]  profile_sum [4];
  logic [127:0] profile_update;
  logic         profile_overflow;
  logic [29:0]  block_sum;
  logic [29:0]  noise_block;
  logic         noise_pending;

  // profile macros
  logic         profile_enable0;
  logic         profile_enable1;
  logic         profile_write;
  logic [7:0]   profile_address;
  logic [127:0] profile_write_data;
  logic [127:0] profile_read0;
  logic [127:0] profile_read1;
  logic         read_pending;
  logic         read_from1;
  logic [127:0] profile_word;

  // noise and saturation of the slot
  logic [31:0]  noise_sum [8];
  logic [10:0]  noise_count [8];
  logic [7:0]   noise_saturated;
  logic [7:0]   profile_saturated;
  logic [2:0]   noise_index;
  logic [31:0]  noise_selected;
  logic [39:0]  noise_addend;
  logic [40:0]  noise_total;
  logic         noise_update;

  // end-of-slot control
  end_state_t   end_state;
  logic [3:0]   resource;
  logic [2:0]   resource_low;
  logic [2:0]   current_set;
  logic [7:0]   current_width;
  logic [4:0]   current_entry;
  logic [2:0]   current_shift;
  logic         current_normal;
  logic         current_empty;
  logic [7:0]   stream_tap;
  logic [7:0]   stream_end;
  logic [7:0]   guard_first;
  logic [7:0]   guard_end;
  logic [7:0]   peak_low;
  logic [7:0]   peak_high;
  logic [7:0]   guard_length;
  logic         token;
  logic         token_last;
  logic         token_guard;
  logic         token_read;

  // tokens follow each tap from its read to the span search
  logic [3:0]   tag_valid;
  logic [2:0]   tag_first;
  logic [3:0]   tag_last;
  logic [3:0]   tag_guard;
  logic [7:0]   tag_tap [4];

  // span search
  logic [31:0]  tap_value;
  logic [31:0]  recent [4];
  logic [33:0]  span_sum;
  logic [31:0]  span;
  logic         span_over;
  logic         span_saturated;
  logic [39:0]  window_total;
  logic [31:0]  best;
  logic [7:0]   best_peak;

  // floor, value and average
  logic         divide_start;
  logic         divide_done;
  logic [31:0]  quotient;
  logic [31:0]  floor_value;
  logic [33:0]  excess;
  logic [31:0]  level;
  logic [31:0]  shifted_level;
  logic [31:0]  old_average;
  logic         first_occasion;
  logic [32:0]  difference;
  logic [32:0]  step_change;
  logic [31:0]  new_value;
  logic [31:0]  read_average;
  logic         read_mark;
  logic         average_write;
  logic [4:0]   average_write_entry;
  logic [31:0]  average_write_value;

  // records
  logic [4:0]   record_entry [8];
  logic         record_unsupported [8];
  logic         record_no_noise [8];
  logic         record_incomplete [8];
  logic         record_saturated [8];
  logic [7:0]   record_peak [8];
  logic [31:0]  record_value [8];

  assign flush = !engine_active;

  always_comb begin
    case (acc_nsize)
      2'd0: begin
        last_word = 8'd15;
        offset_mask = 8'h0f;
      end
      2'd1: begin
        last_word = 8'd63;
        offset_mask = 8'h3f;
      end
      default: begin
        last_word = 8'd255;
        offset_mask = 8'hff;
      end
    endcase
  end

  // result word of issue count k is the base-4 reversal of k
  always_comb begin
    case (acc_nsize)
      2'd0: issue_address = {4'd0, issue_word[1:0], issue_word[3:2]};
      2'd1: issue_address = {2'd0, issue_word[1:0], issue_word[3:2], issue_word[5:4]};
      default: issue_address = {issue_word[1:0], issue_word[3:2], issue_word[5:4], issue_word[7:6]};
    endcase
  end

  // one read every other cycle
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      issue_active <= 1'b0;
      sr_en <= 1'b0;
    end else if (acc_start) begin
      issue_active <= 1'b1;
      sr_en <= 1'b0;
    end else begin
      sr_en <= issue_active && !issue_phase;
      if (issue_active && !issue_phase && issue_word == last_word) begin
        issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_start) begin
      issue_phase <= 1'b0;
      issue_word <= 8'd0;
      sr_buffer <= acc_buffer;
    end else if (issue_active) begin
      issue_phase <= !issue_phase;
      if (!issue_phase) begin
        sr_addr <= issue_address;
        issue_word <= issue_word + 8'd1;
      end
    end
  end

  // two taps a cycle into the power pipeline
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_wait <= sr_en;
      read_arrive <= read_wait;
      hold_valid <= read_arrive;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_arrive),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_taps <= sr_data[127:64];
  end

  search_power u_power (
    .clk        (clk),
    .reset      (reset),
    .flush      (flush),
    .in_valid   (read_arrive || hold_valid),
    .in_half    (hold_valid),
    .in_taps    (hold_valid ? hold_taps : sr_data[63:0]),
    .out_valid  (power_valid),
    .out_half   (power_half),
    .out_power0 (power0),
    .out_power1 (power1)
  );

  // corner turn
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (power_valid && !power_half),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    turn_stage <= {power1, power0};
  end

  assign arriving[0] = turn_stage[27:0];
  assign arriving[1] = turn_stage[55:28];
  assign arriving[2] = power0;
  assign arriving[3] = power1;
  assign insert_go = power_valid && power_half;
  assign leave_go = block_delay[7];

  // Words of even rows enter column 3 and their blocks leave from row 0,
  // odd rows the other way round, so one shift moves a block out and the
  // word of the next row in. Block i of row q leaves 8 cycles after word i.
  assign vertical = insert_go ? insert_count[2] : !leave_count[2];

  clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (insert_go || leave_go),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 4; y++) begin
        if (vertical) begin
          turn[x][y] <= x == 3 ? arriving[y] : turn[x+1][y];
        end else begin
          turn[x][y] <= y == 3 ? arriving[x] : turn[x][y+1];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      leaving[t] = leave_count[2] ? turn[t][0] : turn[0][t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      block_delay <= 8'd0;
    end else begin
      block_delay <= {block_delay[6:0], insert_go};
    end
  end

  always_ff @(posedge clk) begin
    if (acc_start) begin
      insert_count <= 8'd0;
      leave_count <= 8'd0;
      decode_index <= 8'd0;
    end else begin
      if (insert_go) begin
        insert_count <= insert_count + 8'd1;
      end
      if (leave_go) begin
        leave_count <= leave_count + 8'd1;
      end
      if (block_delay[3]) begin
        decode_index <= decode_index + 8'd1;
      end
    end
  end

  // window decode 4 cycles ahead of the block
  always_comb begin
    case (acc_nsize)
      2'd0: block_tap = {4'd0, decode_index[1:0], decode_index[3:2]};
      2'd1: block_tap = {2'd0, decode_index[1:0], decode_index[5:2]};
      default: block_tap = {decode_index[1:0], decode_index[7:2]};
    endcase
    for (int r = 0; r < 8; r++) begin
      window_offset[r] = (block_tap - acc_start_tap[10*r+2 +: 8]) & offset_mask;
      window_hit[r] = acc_member[r] && window_offset[r][7:6] == 2'd0 && window_offset[r][5:0] < acc_width[8*r+2 +: 6];
    end
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (block_delay[3]),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    for (int r = 0; r < 8; r++) begin
      block_offset[r] <= window_offset[r][5:0];
    end
    block_hit <= window_hit;
    block_last <= decode_index == last_word;
  end

  // windows do not overlap, so at most one resource hits
  always_comb begin
    hit_any = |block_hit;
    hit_resource = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (block_hit[r]) begin
        hit_resource = 3'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_delay[4]) begin
      rmw_hit <= hit_any;
      rmw_macro <= hit_resource[2];
      rmw_address <= {hit_resource[1:0], block_offset[hit_resource]};
      rmw_last <= block_last;
    end
    if (block_delay[6]) begin
      write_hit <= rmw_hit;
      write_macro <= rmw_macro;
      write_address <= rmw_address;
      write_last <= rmw_last;
    end
  end

  // profile update, the first pass adds to zero
  always_comb begin
    profile_overflow = 1'b0;
    for (int t = 0; t < 4; t++) begin
      profile_base[t] = acc_first ? 32'd0 : profile_word[32*t +: 32];
      profile_sum[t] = {1'b0, profile_base[t]} + {5'd0, leaving[t]};
      if (profile_sum[t][32]) begin
        profile_update[32*t +: 32] = 32'hffff_ffff;
        profile_overflow = 1'b1;
      end else begin
        profile_update[32*t +: 32] = profile_sum[t][31:0];
      end
    end
    block_sum = {2'd0, leaving[0]} + {2'd0, leaving[1]} + {2'd0, leaving[2]} + {2'd0, leaving[3]};
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      acc_done <= 1'b0;
      noise_pending <= 1'b0;
    end else begin
      acc_done <= leave_go && write_last;
      noise_pending <= leave_go && !write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (leave_go) begin
      noise_block <= block_sum;
    end
  end

  // A block is read 2 cycles before it leaves and written 1 cycle after,
  // so reads and writes of blocks 2 cycles apart never meet.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      profile_enable0 <= 1'b0;
      profile_enable1 <= 1'b0;
      profile_write <= 1'b0;
    end else begin
      profile_enable0 <= 1'b0;
      profile_enable1 <= 1'b0;
      profile_write <= 1'b0;
      if (block_delay[4] && hit_any && !acc_first) begin
        profile_enable0 <= !hit_resource[2];
        profile_enable1 <= hit_resource[2];
      end else if (leave_go && write_hit) begin
        profile_enable0 <= !write_macro;
        profile_enable1 <= write_macro;
        profile_write <= 1'b1;
      end else if (token_read) begin
        profile_enable0 <= !resource_low[2];
        profile_enable1 <= resource_low[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_delay[4]) begin
      profile_address <= {hit_resource[1:0], block_offset[hit_resource]};
    end else if (leave_go) begin
      profile_address <= write_address;
    end else if (token_read) begin
      profile_address <= {resource_low[1:0], stream_tap[7:2]};
    end
  end

  clock_gate u_profile_write_gate (
    .clk         (clk),
    .enable      (leave_go),
    .test_enable (scan_en),
    .gated_clk   (profile_write_clk)
  );

  always_ff @(posedge profile_write_clk) begin
    profile_write_data <= profile_update;
  end

  sram_256x128 u_profile0 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (profile_enable0),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (profile_write_data),
    .read_data  (profile_read0)
  );

  sram_256x128 u_profile1 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (profile_enable1),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (profile_write_data),
    .read_data  (profile_read1)
  );

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (profile_enable0 || profile_enable1) && !profile_write;
    end
  end

  always_ff @(posedge clk) begin
    read_from1 <= profile_enable1;
  end

  clock_gate u_profile_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (profile_read_clk)
  );

  always_ff @(posedge profile_read_clk) begin
    profile_word <= read_from1 ? profile_read1 : profile_read0;
  end

  // noise sums of the slot, one port shared by groups and the search
  assign noise_index = end_state == END_IDLE ? acc_set : current_set;
  assign noise_selected = noise_sum[noise_index];
  assign noise_addend = end_state == END_NOISE ? window_total : {10'd0, noise_block};
  assign noise_total = {9'd0, noise_selected} + {1'b0, noise_addend};
  assign noise_update = noise_pending || end_state == END_NOISE;

  for (genvar s = 0; s < 8; s++) begin : g_noise
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_begin || (noise_update && noise_index == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (noise_clk[s])
    );

    logic [31:0] sum;

    always_ff @(posedge noise_clk[s]) begin
      if (slot_begin) begin
        sum <= 32'd0;
      end else begin
        sum <= noise_total[40:32] != 9'd0 ? 32'hffff_ffff : noise_total[31:0];
      end
    end

    assign noise_sum[s] = sum;
  end

  always_ff @(posedge clk) begin
    if (reset || slot_begin) begin
      noise_saturated <= 8'd0;
      profile_saturated <= 8'd0;
    end else begin
      if (noise_update && noise_total[40:32] != 9'd0) begin
        noise_saturated[noise_index] <= 1'b1;
      end
      if (leave_go && write_hit && profile_overflow) begin
        profile_saturated[{write_macro, write_address[7:6]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_state == END_WAIT) begin
      for (int s = 0; s < 8; s++) begin
        noise_count[s] <= eos_noise_taps[11*s +: 11];
      end
    end else if (end_state == END_NOISE) begin
      noise_count[current_set] <= noise_count[current_set] + 11'(current_width) - 11'(guard_length);
    end
  end

  // end-of-slot sequence
  assign resource_low = resource[2:0];
  assign peak_low = best_peak < 8'd2 ? 8'd0 : best_peak - 8'd2;
  assign peak_high = best_peak + 8'd6 < current_width ? best_peak + 8'd5 : current_width - 8'd1;
  assign guard_length = guard_end - guard_first + 8'd1;

  // one tap a cycle, a word is read at its first tap
  assign token = end_state == END_SCAN || end_state == END_GUARD;
  assign token_guard = end_state == END_GUARD;
  assign token_last = stream_tap == stream_end;
  assign token_read = token && (stream_tap[1:0] == 2'd0 || (token_guard && stream_tap == guard_first));

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      end_state <= END_IDLE;
      eos_done <= 1'b0;
    end else begin
      eos_done <= 1'b0;
      case (end_state)
        END_IDLE: begin
          if (eos_start) begin
            end_state <= END_WAIT;
          end
        end
        END_WAIT: begin
          if (!rep_valid) begin
            end_state <= END_RESOURCE;
          end
        end
        END_RESOURCE: begin
          if (resource == eos_count) begin
            end_state <= END_RECORD;
          end else if (!eos_unsupported[resource_low] && !eos_empty[resource_low]) begin
            end_state <= END_SCAN;
          end
        end
        END_SCAN: begin
          if (token_last) begin
            end_state <= END_SCAN_DRAIN;
          end
        end
        END_SCAN_DRAIN: begin
          if (tag_valid[3] && tag_last[3]) begin
            end_state <= END_GUARD_SETUP;
          end
        end
        END_GUARD_SETUP: begin
          end_state <= END_GUARD;
        end
        END_GUARD: begin
          if (token_last) begin
            end_state <= END_GUARD_DRAIN;
          end
        end
        END_GUARD_DRAIN: begin
          if (tag_valid[2] && tag_last[2]) begin
            end_state <= END_NOISE;
          end
        end
        END_NOISE: begin
          end_state <= END_RESOURCE;
        end
        END_RECORD: begin
          if (resource == eos_count) begin
            end_state <= END_HANDOFF;
          end else begin
            end_state <= END_FLOOR;
          end
        end
        END_FLOOR: begin
          if (current_normal && noise_count[current_set] != 11'd0) begin
            end_state <= END_DIVIDE;
          end else begin
            end_state <= END_VALUE0;
          end
        end
        END_DIVIDE: begin
          if (divide_done) begin
            end_state <= END_VALUE0;
          end
        end
        END_VALUE0: begin
          end_state <= END_VALUE1;
        end
        END_VALUE1: begin
          end_state <= END_VALUE2;
        end
        END_VALUE2: begin
          end_state <= END_VALUE3;
        end
        END_VALUE3: begin
          end_state <= END_RECORD;
        end
        END_HANDOFF: begin
          end_state <= END_IDLE;
          eos_done <= 1'b1;
        end
        default: begin
          end_state <= END_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (end_state)
      END_WAIT: begin
        resource <= 4'd0;
      end
      END_RESOURCE: begin
        current_set <= eos_set[3*resource_low +: 3];
        current_width <= eos_width[8*resource_low +: 8];
        stream_tap <= 8'd0;
        stream_end <= eos_width[8*resource_low +: 8] - 8'd1;
        if (resource == eos_count) begin
          resource <= 4'd0;
        end else if (eos_unsupported[resource_low] || eos_empty[resource_low]) begin
          resource <= resource + 4'd1;
        end
      end
      END_SCAN, END_GUARD: begin
        stream_tap <= stream_tap + 8'd1;
      end
      END_GUARD_SETUP: begin
        guard_first <= peak_low;
        guard_end <= peak_high;
        stream_tap <= peak_low;
        stream_end <= peak_high;
      end
      END_NOISE: begin
        resource <= resource + 4'd1;
      end
      END_RECORD: begin
        current_set <= eos_set[3*resource_low +: 3];
        current_entry <= eos_entry[5*resource_low +: 5];
        current_shift <= eos_shift[3*resource_low +: 3];
        current_normal <= !eos_unsupported[resource_low] && !eos_empty[resource_low];
        current_empty <= !eos_unsupported[resource_low] && eos_empty[resource_low];
      end
      END_VALUE3: begin
        resource <= resource + 4'd1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], token};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[1:0], !token_guard && stream_tap == 8'd0};
    tag_last <= {tag_last[2:0], token_last};
    tag_guard <= {tag_guard[2:0], token_guard};
    tag_tap[0] <= stream_tap;
    for (int i = 1; i < 4; i++) begin
      tag_tap[i] <= tag_tap[i-1];
    end
  end

  // sliding sum of the last 4 taps, and the window total
  assign tap_value = profile_word[32*tag_tap[2][1:0] +: 32];

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (tag_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (tag_guard[2]) begin
      window_total <= window_total - {8'd0, tap_value};
    end else if (tag_first[2]) begin
      window_total <= {8'd0, tap_value};
    end else begin
      window_total <= window_total + {8'd0, tap_value};
    end
  end

  clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (tag_valid[2] && !tag_guard[2]),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    if (tag_first[2]) begin
      span_sum <= {2'd0, tap_value};
      recent[0] <= tap_value;
      recent[1] <= 32'd0;
      recent[2] <= 32'd0;
      recent[3] <= 32'd0;
    end else begin
      span_sum <= span_sum + {2'd0, tap_value} - {2'd0, recent[3]};
      recent[0] <= tap_value;
      recent[1] <= recent[0];
      recent[2] <= recent[1];
      recent[3] <= recent[2];
    end
  end

  // peak search over the spans s = e - 3, ties keep the lower start
  assign span_over = span_sum[33:32] != 2'd0;
  assign span = span_over ? 32'hffff_ffff : span_sum[31:0];

  always_ff @(posedge clk) begin
    if (tag_valid[3] && !tag_guard[3] && tag_tap[3] >= 8'd3) begin
      if (tag_tap[3] == 8'd3 || span > best) begin
        best <= span;
        best_peak <= tag_tap[3] - 8'd3;
      end
      span_saturated <= (tag_tap[3] != 8'd3 && span_saturated) || span_over;
    end
  end

  // floor
  assign divide_start = end_state == END_FLOOR && current_normal && noise_count[current_set] != 11'd0;

  search_divider u_divider (
    .clk      (clk),
    .reset    (reset),
    .flush    (flush),
    .start    (divide_start),
    .dividend (noise_selected),
    .divisor  (noise_count[current_set]),
    .done     (divide_done),
    .quotient (quotient)
  );

  // value and average
  assign floor_value = record_no_noise[resource_low] ? 32'd0 : quotient;
  assign excess = {2'd0, record_value[resource_low]} - {floor_value, 2'b00};
  assign shifted_level = level >> current_shift;
  assign step_change = $signed(difference) >>> avg_shift;

  always_comb begin
    if (current_normal) begin
      new_value = first_occasion ? level : old_average + step_change[31:0];
    end else if (current_empty && !first_occasion) begin
      new_value = old_average;
    end else begin
      new_value = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_state == END_VALUE0) begin
      level <= excess[33] ? 32'd0 : excess[31:0];
      old_average <= read_average;
      first_occasion <= !read_mark;
    end
    if (end_state == END_VALUE1) begin
      level <= shifted_level;
    end
    if (end_state == END_VALUE2) begin
      difference <= {1'b0, level} - {1'b0, old_average};
    end
  end

  search_average u_average (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (enable_rise),
    .write       (average_write),
    .write_entry (average_write_entry),
    .write_value (average_write_value),
    .read_entry  (current_entry),
    .read_value  (read_average),
    .read_mark   (read_mark)
  );

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      average_write <= 1'b0;
    end else begin
      average_write <= end_state == END_VALUE3 && current_normal;
    end
  end

  always_ff @(posedge clk) begin
    if (end_state == END_VALUE3) begin
      average_write_entry <= current_entry;
      average_write_value <= new_value;
    end
  end

  // records in shadow order
  always_ff @(posedge clk) begin
    case (end_state)
      END_NOISE: begin
        record_peak[resource_low] <= best_peak;
        record_saturated[resource_low] <= profile_saturated[resource_low] || span_saturated;
      end
      END_RECORD: begin
        if (resource != eos_count) begin
          record_entry[resource_low] <= eos_entry[5*resource_low +: 5];
          record_unsupported[resource_low] <= eos_unsupported[resource_low];
          record_incomplete[resource_low] <= !eos_unsupported[resource_low] && (eos_incomplete[resource_low] || eos_empty[resource_low]);
          record_no_noise[resource_low] <= 1'b0;
          if (eos_unsupported[resource_low] || eos_empty[resource_low]) begin
            record_saturated[resource_low] <= 1'b0;
            record_peak[resource_low] <= 8'd0;
          end
        end
      end
      END_FLOOR: begin
        record_no_noise[resource_low] <= current_normal && noise_count[current_set] == 11'd0;
      end
      END_VALUE3: begin
        record_saturated[resource_low] <= record_saturated[resource_low] || (current_normal && noise_saturated[current_set]);
      end
      default: begin
      end
    endcase
  end

  // the peak sum waits in the value until the average replaces it
  for (genvar r = 0; r < 8; r++) begin : g_record
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((end_state == END_NOISE || end_state == END_VALUE3) && resource_low == 3'(r)),
      .test_enable (scan_en),
      .gated_clk   (record_clk[r])
    );

    logic [31:0] value;

    always_ff @(posedge record_clk[r]) begin
      value <= end_state == END_NOISE ? best : new_value;
    end

    assign record_value[r] = value;

    assign rep_records[64*r +: 64] = {record_value[r], 8'd0, record_peak[r], 4'd0, record_saturated[r], record_incomplete[r], record_no_noise[r], record_unsupported[r], 3'd0, record_entry[r]};
  end

  // hand-off to the report unit
  always_ff @(posedge clk) begin
    if (reset) begin
      rep_valid <= 1'b0;
    end else if (rep_taken) begin
      rep_valid <= 1'b0;
    end else if (end_state == END_HANDOFF && engine_active) begin
      rep_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_state == END_HANDOFF) begin
      header <= {eos_header[12], eos_count, eos_header[7:0]};
    end
  end

  assign rep_header = {19'd0, header};
  assign rep_count = header[11:8];

endmodule
