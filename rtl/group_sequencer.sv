module group_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        engine_active,
  input  logic        tone_wait,
  input  logic        enable_rise,
  input  logic        branches,

  input  logic        sym_closed,
  input  logic [3:0]  sym_number,
  input  logic        sym_slot_start,
  input  logic        sym_half,
  output logic        half_release,
  output logic        rd_half,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_target,
  input  logic [4:0]  cfg_addr,
  input  logic [1:0]  cfg_part,
  input  logic [45:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        ds_start,
  output logic        ds_branch,
  output logic [11:0] ds_first_tone,
  output logic [1:0]  ds_comb,
  output logic [10:0] ds_count,
  output logic [10:0] ds_m0,
  output logic [31:0] ds_c,
  output logic [1:0]  ds_nsize,
  output logic        ds_buffer,
  input  logic        ds_done,

  output logic        tf_start,
  output logic [1:0]  tf_nsize,
  output logic        tf_buffer,
  input  logic        tf_done,

  output logic        acc_start,
  output logic [1:0]  acc_nsize,
  output logic        acc_buffer,
  output logic [2:0]  acc_set,
  output logic        acc_first,
  output logic [7:0]  acc_member,
  output logic [79:0] acc_start_tap,
  output logic [63:0] acc_width,
  input  logic        acc_done,

  output logic        slot_begin,
  output logic        eos_start,
  output logic [3:0]  eos_count,
  output logic [39:0] eos_entry,
  output logic [23:0] eos_set,
  output logic [63:0] eos_width,
  output logic [23:0] eos_shift,
  output logic [7:0]  eos_unsupported,
  output logic [7:0]  eos_incomplete,
  output logic [7:0]  eos_empty,
  output logic [87:0] eos_noise_taps,
  output logic [15:0] eos_header,
  input  logic        eos_done,

  output logic        unsupported_found,
  output logic        overflow_found
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    SEARCH,
    COPY_BEGIN,
    COPY,
    SYMBOL,
    SELECT,
    GROUPS,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_CAPTURE,
    SCAN_CHECK,
    SCAN_DERIVE,
    SCAN_MATCH,
    SCAN_WRITE
  } scan_state_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_CAPTURE,
    PORT_END
  } port_state_t;

  logic        stop;
  state_t      state;
  scan_state_t scan_state;
  port_state_t port_state;

  // slot
  logic [7:0]  slot_count;
  logic [7:0]  unsupported_count;
  logic        first_slot;
  logic        slot_open;
  logic        searched;
  logic        copy_then;
  logic        copied;
  logic        overflow;
  logic        found_unsupported;
  logic        scan_done;
  logic        search_launch;
  logic        busy;

  // symbol waiting and in progress
  logic        pending;
  logic [3:0]  pending_number;
  logic        pending_slot_start;
  logic        pending_half;
  logic [3:0]  symbol;

  // shadow per resource
  logic [3:0]  resource_count;
  logic [7:0]  resource_unsupported;
  logic [4:0]  resource_entry [8];
  logic [2:0]  resource_set [8];
  logic [7:0]  resource_width [8];
  logic [9:0]  resource_start [8];
  logic [2:0]  resource_shift [8];

  // shadow per set
  logic [3:0]  set_total;
  logic [3:0]  set_first_symbol [8];
  logic [1:0]  set_repetition [8];
  logic [1:0]  set_comb [8];
  logic [11:0] set_first_tone [8];
  logic [10:0] set_count [8];
  logic [7:0]  set_halves;
  logic [1:0]  set_nsize [8];
  logic [31:0] set_c [8];
  logic [10:0] set_noise [8];
  logic [4:0]  set_passes [8];

  // table port
  logic        table_enable;
  logic        table_write;
  logic [4:0]  table_address;
  logic [45:0] table_wdata;
  logic [45:0] table_rdata;
  logic [45:0] entry;
  logic [4:0]  entry_index;
  logic        entry_active;
  logic        scan_uses_port;
  logic [31:0] status_word;
  logic [31:0] perf_word;
  logic [15:0] group_total;
  logic [15:0] group_gap;
  logic        group_gap_full;
  // the second half's first tone, summed while the group's fields load and taken in the next cycle
  logic [11:0] first_tone_sum;
  logic [15:0] group_longest;
  logic        group_seen;

  // derivation and set matching
  logic        derive_start;
  logic        derive_done;
  logic        derive_unsupported;
  logic [10:0] derive_count;
  logic        derive_halves;
  logic [1:0]  derive_nsize;
  logic [7:0]  derive_width;
  logic [9:0]  derive_start_tap;
  logic [31:0] derive_c;
  logic [2:0]  derive_shift;
  logic [2:0]  match_index;
  logic        match_found;
  logic        key_equal;
  logic [10:0] derive_points;

  // set record read port
  logic [2:0]  record_index;
  logic [3:0]  record_first_symbol;
  logic [1:0]  record_repetition;
  logic [1:0]  record_comb;
  logic [11:0] record_first_tone;
  logic [10:0] record_count;
  logic        record_halves;
  logic [1:0]  record_nsize;
  logic [31:0] record_c;

  // group order
  logic [7:0]  symbol_sets;
  logic [7:0]  remaining_sets;
  logic [7:0]  remaining_after;
  logic [2:0]  next_set;
  logic [2:0]  group_set;
  logic        group_branch;
  logic        group_half;
  logic        group_valid;
  logic        fetched;
  logic        prepared;
  logic        last_half;
  logic        last_branch;
  logic [2:0]  ds_set;
  logic        ds_last;

  // descramble, transform and accumulation
  logic        ds_busy;
  logic        transform_waiting;
  logic [2:0]  waiting_set;
  logic [1:0]  waiting_nsize;
  logic        waiting_buffer;
  logic        tf_busy;
  logic [2:0]  tf_set;
  logic        acc_busy;
  logic        free_buffer;
  logic        result_buffer;
  logic        pipeline_idle;
  logic        ds_launch;
  logic        tf_launch;
  logic [7:0]  set_members;
  logic        entry_unsupported;
  logic        shift_repeated;
  logic [7:0]  resource_valid;
  logic        repeated_window;

  assign stop = reset || !engine_active;

  // set record read port
  always_comb begin
    record_index = (state == COPY) ? match_index : group_set;
    record_first_symbol = set_first_symbol[record_index];
    record_repetition = set_repetition[record_index];
    record_comb = set_comb[record_index];
    record_first_tone = set_first_tone[record_index];
    record_count = set_count[record_index];
    record_halves = set_halves[record_index];
    record_nsize = set_nsize[record_index];
    record_c = set_c[record_index];
  end

  // symbol waiting for the read side
  always_ff @(posedge clk) begin
    if (stop) begin
      pending <= 1'b0;
    end else if (sym_closed) begin
      pending <= 1'b1;
      pending_number <= sym_number;
      pending_slot_start <= sym_slot_start;
      pending_half <= sym_half;
    end else if (state == IDLE) begin
      pending <= 1'b0;
    end
  end

  assign pipeline_idle = !ds_busy && !transform_waiting && !tf_busy && !acc_busy;
  assign search_launch = pipeline_idle && ((state == DRAIN && slot_open && !searched) || state == FINISH);
  assign busy = (state != IDLE) || !pipeline_idle;

  // slot and symbol control
  always_ff @(posedge clk) begin
    if (stop) begin
      state <= IDLE;
      rd_half <= 1'b0;
      slot_open <= 1'b0;
      searched <= 1'b0;
      copy_then <= 1'b0;
      copied <= 1'b0;
      first_slot <= 1'b1;
      half_release <= 1'b0;
      slot_begin <= 1'b0;
      eos_start <= 1'b0;
      unsupported_found <= 1'b0;
      overflow_found <= 1'b0;
    end else begin
      half_release <= 1'b0;
      slot_begin <= 1'b0;
      eos_start <= search_launch;
      unsupported_found <= 1'b0;
      overflow_found <= 1'b0;
      if (search_launch) begin
        copied <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (pending) begin
            symbol <= pending_number;
            rd_half <= pending_half;
            if (pending_slot_start) begin
              state <= DRAIN;
            end else if (slot_open && !searched) begin
              state <= SYMBOL;
            end else begin
              half_release <= 1'b1;
            end
          end
        end

        // the previous slot's groups and search end before the copy
        DRAIN: begin
          if (search_launch) begin
            copy_then <= 1'b1;
            state <= SEARCH;
          end else if (pipeline_idle) begin
            state <= COPY_BEGIN;
          end
        end

        SEARCH: begin
          if (eos_done) begin
            searched <= 1'b1;
            state <= copy_then ? COPY_BEGIN : IDLE;
          end
        end

        COPY_BEGIN: begin
          slot_begin <= 1'b1;
          slot_open <= 1'b1;
          searched <= 1'b0;
          copy_then <= 1'b0;
          copied <= 1'b0;
          first_slot <= 1'b0;
          state <= COPY;
        end

        COPY: begin
          if (scan_done) begin
            copied <= 1'b1;
            unsupported_found <= found_unsupported;
            overflow_found <= overflow;
            state <= SYMBOL;
          end
        end

        SYMBOL: begin
          state <= SELECT;
        end

        SELECT: begin
          if (remaining_sets == 8'd0) begin
            half_release <= 1'b1;
            state <= (symbol == 4'd13) ? FINISH : IDLE;
          end else begin
            state <= GROUPS;
          end
        end

        // the half goes back once its last group is descrambled
        GROUPS: begin
          if (ds_done && ds_last) begin
            half_release <= 1'b1;
            state <= (symbol == 4'd13) ? FINISH : IDLE;
          end
        end

        FINISH: begin
          if (search_launch) begin
            state <= SEARCH;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // counters since enable
  always_ff @(posedge clk) begin
    if (reset || enable_rise) begin
      slot_count <= 8'd0;
      unsupported_count <= 8'd0;
    end else begin
      if (state == COPY_BEGIN && !first_slot) begin
        slot_count <= slot_count + 8'd1;
      end
      if (scan_state == SCAN_WRITE && entry_unsupported && unsupported_count != 8'hff) begin
        unsupported_count <= unsupported_count + 8'd1;
      end
    end
  end

  assign status_word = {12'd0, tone_wait, busy, copied, engine_active, unsupported_count, slot_count};

  // group period monitor
  always_ff @(posedge clk) begin
    if (reset || enable_rise) begin
      group_total <= 16'd0;
      group_gap <= 16'd0;
      group_gap_full <= 1'b0;
      group_longest <= 16'd0;
      group_seen <= 1'b0;
    end else if (engine_active) begin
      // the saturation flag is set one count ahead, as the count steps to 16'hffff
      if (!group_gap_full) begin
        group_gap <= group_gap + 16'd1;
        group_gap_full <= group_gap == 16'hfffe;
      end
      if (search_launch) begin
        group_seen <= 1'b0;
      end else if (acc_busy && acc_done) begin
        group_total <= group_total + 16'd1;
        group_gap <= 16'd1;
        group_gap_full <= 1'b0;
        group_seen <= 1'b1;
        if (group_seen && group_gap > group_longest) begin
          group_longest <= group_gap;
        end
      end
    end
  end

  assign perf_word = {group_total, group_longest};

  // table macro
  sram_32x46 u_table (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_wdata),
    .read_data  (table_rdata)
  );

  assign scan_uses_port = (scan_state == SCAN_READ) || (scan_state == SCAN_WAIT) || (scan_state == SCAN_CAPTURE);

  // table port: the slot copy first, then configuration accesses
  always_ff @(posedge clk) begin
    if (reset) begin
      port_state <= PORT_IDLE;
      table_enable <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      table_enable <= 1'b0;
      cfg_ack <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (scan_state == SCAN_READ) begin
            table_enable <= 1'b1;
            table_write <= 1'b0;
            table_address <= entry_index;
          end else if (cfg_req && cfg_target == 2'd3) begin
            cfg_rdata <= cfg_addr[0] ? perf_word : status_word;
            cfg_ack <= 1'b1;
            port_state <= PORT_END;
          end else if (cfg_req && !scan_uses_port) begin
            table_enable <= 1'b1;
            table_write <= cfg_write;
            table_address <= cfg_addr;
            table_wdata <= cfg_wdata;
            port_state <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          port_state <= PORT_CAPTURE;
        end

        PORT_CAPTURE: begin
          cfg_rdata <= (cfg_part == 2'd1) ? {18'd0, table_rdata[45:32]} : table_rdata[31:0];
          cfg_ack <= 1'b1;
          port_state <= PORT_END;
        end

        // the request is still high while the acknowledge is seen
        PORT_END: begin
          port_state <= PORT_IDLE;
        end

        default: port_state <= PORT_IDLE;
      endcase
    end
  end

  // slot copy
  assign entry_active = (entry[1:0] == slot_count[1:0]) && (entry[30:22] != 9'd0);
  assign key_equal = (record_first_symbol == entry[5:2]) && (record_repetition == entry[7:6])
                     && (record_comb == entry[9:8]) && (record_first_tone == entry[21:10])
                     && (record_count == derive_count) && (record_halves == derive_halves)
                     && (record_c == derive_c);
  assign derive_points = 11'd64 << {derive_nsize, 1'b0};

  always_ff @(posedge clk) begin
    if (stop) begin
      scan_state <= SCAN_IDLE;
      scan_done <= 1'b0;
      derive_start <= 1'b0;
      resource_count <= 4'd0;
      set_total <= 4'd0;
      overflow <= 1'b0;
      found_unsupported <= 1'b0;
    end else begin
      scan_done <= 1'b0;
      derive_start <= 1'b0;
      case (scan_state)
        SCAN_IDLE: begin
          if (state == COPY_BEGIN) begin
            entry_index <= 5'd0;
            resource_count <= 4'd0;
            set_total <= 4'd0;
            overflow <= 1'b0;
            found_unsupported <= 1'b0;
            resource_unsupported <= 8'd0;
            scan_state <= SCAN_READ;
          end
        end

        SCAN_READ: begin
          if (port_state == PORT_IDLE) begin
            scan_state <= SCAN_WAIT;
          end
        end

        SCAN_WAIT: begin
          scan_state <= SCAN_CAPTURE;
        end

        SCAN_CAPTURE: begin
          entry <= table_rdata;
          scan_state <= SCAN_CHECK;
        end

        SCAN_CHECK: begin
          if (entry_active && resource_count == 4'd8) begin
            overflow <= 1'b1;
            scan_done <= 1'b1;
            scan_state <= SCAN_IDLE;
          end else if (entry_active) begin
            derive_start <= 1'b1;
            scan_state <= SCAN_DERIVE;
          end else if (entry_index == 5'd31) begin
            scan_done <= 1'b1;
            scan_state <= SCAN_IDLE;
          end else begin
            entry_index <= entry_index + 5'd1;
            scan_state <= SCAN_READ;
          end
        end

        SCAN_DERIVE: begin
          match_index <= 3'd0;
          if (derive_done) begin
            scan_state <= derive_unsupported ? SCAN_WRITE : SCAN_MATCH;
          end
        end

        // a resource joins the first set with the same sequence
        SCAN_MATCH: begin
          if ({1'b0, match_index} == set_total) begin
            match_found <= 1'b0;
            shift_repeated <= 1'b0;
            scan_state <= SCAN_WRITE;
          end else if (key_equal) begin
            match_found <= 1'b1;
            shift_repeated <= repeated_window;
            scan_state <= SCAN_WRITE;
          end else begin
            match_index <= match_index + 3'd1;
          end
        end

        SCAN_WRITE: begin
          resource_entry[resource_count[2:0]] <= entry_index;
          resource_unsupported[resource_count[2:0]] <= entry_unsupported;
          if (entry_unsupported) begin
            found_unsupported <= 1'b1;
          end else begin
            resource_set[resource_count[2:0]] <= match_index;
            resource_width[resource_count[2:0]] <= derive_width;
            resource_start[resource_count[2:0]] <= derive_start_tap;
            resource_shift[resource_count[2:0]] <= derive_shift;
            if (match_found) begin
              set_noise[match_index] <= set_noise[match_index] - {3'd0, derive_width};
            end else begin
              set_first_symbol[match_index] <= entry[5:2];
              set_repetition[match_index] <= entry[7:6];
              set_comb[match_index] <= entry[9:8];
              set_first_tone[match_index] <= entry[21:10];
              set_count[match_index] <= derive_count;
              set_halves[match_index] <= derive_halves;
              set_nsize[match_index] <= derive_nsize;
              set_c[match_index] <= derive_c;
              set_noise[match_index] <= derive_points - {3'd0, derive_width};
              set_total <= set_total + 4'd1;
            end
          end
          resource_count <= resource_count + 4'd1;
          if (entry_index == 5'd31) begin
            scan_done <= 1'b1;
            scan_state <= SCAN_IDLE;
          end else begin
            entry_index <= entry_index + 5'd1;
            scan_state <= SCAN_READ;
          end
        end

        default: scan_state <= SCAN_IDLE;
      endcase
    end
  end

  // a member that repeats the cyclic shift of an earlier one is unsupported
  assign entry_unsupported = derive_unsupported || shift_repeated;

  always_comb begin
    repeated_window = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (resource_valid[r] && !resource_unsupported[r] && resource_set[r] == match_index
          && resource_start[r] == derive_start_tap) begin
        repeated_window = 1'b1;
      end
    end
  end

  sequencer_derive u_derive (
    .clk         (clk),
    .reset       (stop),
    .start       (derive_start),
    .entry       (entry[45:2]),
    .branches    (branches),
    .done        (derive_done),
    .unsupported (derive_unsupported),
    .count       (derive_count),
    .halves      (derive_halves),
    .nsize       (derive_nsize),
    .width       (derive_width),
    .start_tap   (derive_start_tap),
    .phase_step  (derive_c),
    .shift       (derive_shift)
  );

  // sets sounding in the symbol
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      symbol_sets[j] = (j < set_total) && (symbol >= set_first_symbol[j])
                       && ((symbol - set_first_symbol[j]) < (4'd1 << set_repetition[j]));
    end
  end

  always_comb begin
    remaining_after = remaining_sets & ~(8'd1 << group_set);
    next_set = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (remaining_after[j]) begin
        next_set = 3'(j);
      end
    end
  end

  assign last_half = !record_halves || group_half;
  assign last_branch = !branches || group_branch;

  // group order: sets, then branches, then halves
  // The second half starts K*M_g tones later; halves occur only with comb 2,
  // so the offset is 2*m0.
  always_ff @(posedge clk) begin
    if (stop) begin
      group_valid <= 1'b0;
      fetched <= 1'b0;
      prepared <= 1'b0;
    end else begin
      if (ds_launch) begin
        prepared <= 1'b0;
      end
      if (state == SYMBOL) begin
        remaining_sets <= symbol_sets;
      end else if (state == SELECT) begin
        group_set <= 3'd0;
        for (int j = 7; j >= 0; j--) begin
          if (remaining_sets[j]) begin
            group_set <= 3'(j);
          end
        end
        group_branch <= 1'b0;
        group_half <= 1'b0;
        group_valid <= (remaining_sets != 8'd0);
      end else if (fetched) begin
        ds_first_tone <= first_tone_sum;
        fetched <= 1'b0;
        prepared <= 1'b1;
      end else if (state == GROUPS && group_valid && !prepared && !ds_busy) begin
        ds_set <= group_set;
        ds_branch <= group_branch;
        ds_first_tone <= record_first_tone;
        first_tone_sum <= record_first_tone + (group_half ? {record_count, 1'b0} : 12'd0);
        ds_m0 <= group_half ? record_count : 11'd0;
        ds_count <= record_count;
        ds_comb <= record_comb;
        ds_c <= record_c;
        ds_nsize <= record_nsize;
        ds_last <= last_half && last_branch && (remaining_after == 8'd0);
        fetched <= 1'b1;
        if (!last_half) begin
          group_half <= 1'b1;
        end else if (!last_branch) begin
          group_branch <= 1'b1;
          group_half <= 1'b0;
        end else begin
          remaining_sets <= remaining_after;
          group_set <= next_set;
          group_branch <= 1'b0;
          group_half <= 1'b0;
          group_valid <= (remaining_after != 8'd0);
        end
      end
    end
  end

  // interlocks
  // The descrambler writes the buffer that the search does not read. Stage 0
  // of the transform writes the buffer other than its input, so it waits
  // while the search reads that one.
  assign ds_launch = prepared && !ds_busy && !transform_waiting && !tf_busy;
  assign tf_launch = transform_waiting && !tf_busy && !(acc_busy && acc_buffer != waiting_buffer);
  assign result_buffer = (tf_nsize == 2'd1) ? tf_buffer : !tf_buffer;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      resource_valid[r] = (r < resource_count);
      set_members[r] = resource_valid[r] && !resource_unsupported[r] && (resource_set[r] == tf_set);
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      ds_start <= 1'b0;
      ds_busy <= 1'b0;
      transform_waiting <= 1'b0;
      tf_start <= 1'b0;
      tf_busy <= 1'b0;
      acc_start <= 1'b0;
      acc_busy <= 1'b0;
      free_buffer <= 1'b0;
    end else begin
      ds_start <= 1'b0;
      tf_start <= 1'b0;
      acc_start <= 1'b0;

      if (ds_launch) begin
        ds_start <= 1'b1;
        ds_busy <= 1'b1;
        ds_buffer <= free_buffer;
      end

      if (ds_busy && ds_done) begin
        ds_busy <= 1'b0;
        transform_waiting <= 1'b1;
        waiting_set <= ds_set;
        waiting_nsize <= ds_nsize;
        waiting_buffer <= ds_buffer;
      end

      if (tf_launch) begin
        tf_start <= 1'b1;
        tf_busy <= 1'b1;
        tf_nsize <= waiting_nsize;
        tf_buffer <= waiting_buffer;
        tf_set <= waiting_set;
        transform_waiting <= 1'b0;
        free_buffer <= (waiting_nsize == 2'd1) ? !waiting_buffer : waiting_buffer;
      end

      if (acc_busy && acc_done) begin
        acc_busy <= 1'b0;
      end

      if (tf_busy && tf_done) begin
        tf_busy <= 1'b0;
        acc_start <= 1'b1;
        acc_busy <= 1'b1;
        acc_nsize <= tf_nsize;
        acc_buffer <= result_buffer;
        acc_set <= tf_set;
        acc_first <= (set_passes[tf_set] == 5'd0);
        acc_member <= set_members;
      end
    end
  end

  // passes per set
  always_ff @(posedge clk) begin
    if (stop || state == COPY_BEGIN) begin
      for (int j = 0; j < 8; j++) begin
        set_passes[j] <= 5'd0;
      end
    end else if (tf_busy && tf_done) begin
      set_passes[tf_set] <= set_passes[tf_set] + 5'd1;
    end
  end

  // end-of-slot search fields
  always_ff @(posedge clk) begin
    if (search_launch) begin
      for (int r = 0; r < 8; r++) begin
        eos_incomplete[r] <= resource_valid[r] && !resource_unsupported[r]
                             && (set_passes[resource_set[r]] != (5'd1 << resource_shift[r]));
        eos_empty[r] <= resource_valid[r] && !resource_unsupported[r]
                        && (set_passes[resource_set[r]] == 5'd0);
      end
    end
  end

  assign eos_count = resource_count;
  assign eos_unsupported = resource_unsupported;
  assign eos_header = {3'd0, overflow, resource_count, slot_count};

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      eos_entry[5*r +: 5] = resource_entry[r];
      eos_set[3*r +: 3] = resource_set[r];
      eos_width[8*r +: 8] = resource_width[r];
      eos_shift[3*r +: 3] = resource_shift[r];
      eos_noise_taps[11*r +: 11] = set_noise[r];
      acc_start_tap[10*r +: 10] = resource_start[r];
    end
  end

  assign acc_width = eos_width;

endmodule
