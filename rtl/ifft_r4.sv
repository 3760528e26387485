module ifft_r4 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         engine_active,
  input  logic         tf_start,
  input  logic [1:0]   tf_nsize,
  input  logic         tf_buffer,
  output logic         tf_done,
  input  logic         wb_we,
  input  logic         wb_buffer,
  input  logic [7:0]   wb_addr,
  input  logic [127:0] wb_data,
  input  logic         sr_en,
  input  logic         sr_buffer,
  input  logic [7:0]   sr_addr,
  output logic [127:0] sr_data,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [1:0]   cfg_part,
  input  logic [95:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // Word r of a stage is read at stage cycle r. It leaves the read register
  // at r+3, the input transposer at r+7, the butterfly at r+9 (where its
  // twiddle word must also be registered) and the multipliers at r+11. The
  // output transposer hands it to the write register at r+15.
  localparam int TWIDDLE_LAG = 6;
  localparam int WRITE_LAG = 15;

  function automatic logic [7:0] word_address(input logic [7:0] index, input logic [2:0] level);
    case (level)
      3'd5: word_address = {index[1:0], index[7:2]};
      3'd4: word_address = {index[7:6], index[1:0], index[5:2]};
      3'd3: word_address = {index[7:4], index[1:0], index[3:2]};
      default: word_address = index;
    endcase
  endfunction

  function automatic logic [7:0] twiddle_address(input logic [7:0] index, input logic [2:0] level);
    case (level)
      3'd5: twiddle_address = index;
      3'd4: twiddle_address = {index[5:0], 2'b00};
      3'd3: twiddle_address = {index[3:0], 4'b0000};
      3'd2: twiddle_address = {index[1:0], 6'b000000};
      default: twiddle_address = 8'h00;
    endcase
  endfunction

  // stage sequencing
  logic       running;
  logic [2:0] level;
  logic [1:0] size;
  logic       source;
  logic [8:0] stage_cycle;
  logic [8:0] quarter;
  logic [8:0] twiddle_index;
  logic [8:0] write_index;
  logic       read_active;
  logic       twiddle_active;
  logic       write_active;
  logic       stage_end;

  assign quarter = size[1] ? 9'd256 : (size[0] ? 9'd64 : 9'd16);
  assign twiddle_index = stage_cycle - 9'(TWIDDLE_LAG);
  assign write_index = stage_cycle - 9'(WRITE_LAG);
  assign read_active = running && engine_active && (stage_cycle < quarter);
  assign twiddle_active = running && engine_active && (twiddle_index < quarter);
  assign write_active = running && engine_active && (write_index < quarter);
  assign stage_end = (stage_cycle == quarter + 9'(WRITE_LAG - 1));

  always_ff @(posedge clk) begin
    if (reset || !engine_active) begin
      running <= 1'b0;
      tf_done <= 1'b0;
    end else begin
      tf_done <= running && stage_end && (level == 3'd1);
      if (!running) begin
        running <= tf_start;
      end else if (stage_end && (level == 3'd1)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      level <= tf_nsize[1] ? 3'd5 : (tf_nsize[0] ? 3'd4 : 3'd3);
      size <= tf_nsize;
      source <= tf_buffer;
      stage_cycle <= 9'd0;
    end else if (stage_end) begin
      level <= level - 3'd1;
      source <= !source;
      stage_cycle <= 9'd0;
    end else begin
      stage_cycle <= stage_cycle + 9'd1;
    end
  end

  // Transposer direction, held over a group of 4 and alternated between
  // groups. A group enters the input transposer at stage cycles 4g+3 to 4g+6
  // and the output transposer at 4g+11 to 4g+14, so both follow bit 2 of
  // stage_cycle + 1, taken here one cycle ahead. The last stage stays
  // horizontal, where the transposers only delay.
  logic vertical;

  always_ff @(posedge clk) begin
    vertical <= (level != 3'd1) && (stage_cycle[2] ^ stage_cycle[1]);
  end

  // working buffer pins
  logic       datapath_clk;
  logic [1:0] work_enable;
  logic [1:0] work_write;
  logic [7:0] work_address [2];
  logic [127:0] write_data;
  logic [1:0] search_select;
  logic [127:0] work_read_data [2];
  logic [7:0] read_address;
  logic [7:0] write_address;

  assign read_address = word_address(stage_cycle[7:0], level);
  assign write_address = word_address(write_index[7:0], level);

  for (genvar k = 0; k < 2; k++) begin : g_work
    logic transform_read;
    logic transform_write;
    logic buffer_write;

    assign transform_read = read_active && (source == 1'(k));
    assign transform_write = write_active && (source != 1'(k));
    assign buffer_write = !running && wb_we && (wb_buffer == 1'(k));

    always_ff @(posedge clk) begin
      if (reset) begin
        work_enable[k] <= 1'b0;
        work_write[k] <= 1'b0;
      end else begin
        work_enable[k] <= transform_read || transform_write || buffer_write;
        work_write[k] <= transform_write || buffer_write;
      end
    end

    always_ff @(posedge clk) begin
      if (transform_read) begin
        work_address[k] <= read_address;
      end else if (transform_write) begin
        work_address[k] <= write_address;
      end else begin
        work_address[k] <= wb_addr;
      end
    end

    // The search drives the pins from its own registers through this
    // select, so that its data comes 2 cycles after sr_en. The unit's own
    // access wins a collision, which the protocol never allows.
    assign search_select[k] = sr_en && (sr_buffer == 1'(k)) && !work_enable[k];
  end

  sram_256x128 u_work0 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (work_enable[0] || search_select[0]),
    .write      (work_write[0]),
    .address    (search_select[0] ? sr_addr : work_address[0]),
    .write_data (write_data),
    .read_data  (work_read_data[0])
  );

  sram_256x128 u_work1 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (work_enable[1] || search_select[1]),
    .write      (work_write[1]),
    .address    (search_select[1] ? sr_addr : work_address[1]),
    .write_data (write_data),
    .read_data  (work_read_data[1])
  );

  // the read select, one copy for each 32-bit quarter of the read register, loaded in the same cycle
  logic [3:0] read_second;
  logic       read_pending;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_read_select
    always_ff @(posedge clk) begin
      read_second[quarter] <= (work_enable[1] && !work_write[1]) || search_select[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sr_en;
    end
  end

  // twiddle pins and configuration access
  logic         twiddle_enable;
  logic         twiddle_write;
  logic [7:0]   twiddle_word_address;
  logic [95:0]  twiddle_word;
  // bits 127:96 of a twiddle word are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] twiddle_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         cfg_serve;
  logic         cfg_hold;
  logic         cfg_macro;
  logic         cfg_capture;

  assign cfg_serve = cfg_req && !running && !cfg_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_enable <= 1'b0;
      twiddle_write <= 1'b0;
    end else begin
      twiddle_enable <= twiddle_active || cfg_serve;
      twiddle_write <= cfg_serve && cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_serve) begin
      twiddle_word_address <= cfg_addr;
    end else begin
      twiddle_word_address <= twiddle_address(twiddle_index[7:0], level);
    end
  end

  // A served request blocks the next one until cfg_req has been seen low,
  // so a request still held in or after its acknowledge cycle is never
  // served twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_hold <= 1'b0;
      cfg_macro <= 1'b0;
      cfg_capture <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_hold <= cfg_serve || (cfg_hold && (cfg_req || cfg_macro || cfg_capture));
      cfg_macro <= cfg_serve;
      cfg_capture <= cfg_macro;
      cfg_ack <= cfg_capture;
    end
  end

  sram_256x128 u_twiddle (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (twiddle_enable),
    .write      (twiddle_write),
    .address    (twiddle_word_address),
    .write_data ({32'h0, twiddle_word}),
    .read_data  (twiddle_read_data)
  );

  // datapath clock: runs for the transform and for single accesses
  logic datapath_enable;

  assign datapath_enable = running || wb_we || read_pending || cfg_serve || cfg_capture;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // read register, shared by the transform and the search
  logic [127:0] read_data;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_read_data
    always_ff @(posedge datapath_clk) begin
      read_data[32*quarter +: 32] <= read_second[quarter] ? work_read_data[1][32*quarter +: 32]
                                                          : work_read_data[0][32*quarter +: 32];
    end
  end

  assign sr_data = read_data;

  // butterflies
  logic [127:0] butterfly_in;
  logic [127:0] butterfly_out;

  ifft_transpose u_transpose_in (
    .clk      (datapath_clk),
    .vertical (vertical),
    .data_in  (read_data),
    .data_out (butterfly_in)
  );

  ifft_butterfly u_butterfly (
    .clk        (datapath_clk),
    .sample_in  (butterfly_in),
    .sample_out (butterfly_out)
  );

  // twiddle register, also the write data of a configuration write
  always_ff @(posedge datapath_clk) begin
    if (!running) begin
      twiddle_word <= cfg_wdata;
    end else begin
      twiddle_word <= twiddle_read_data[95:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    case (cfg_part)
      2'd0: cfg_rdata <= twiddle_read_data[31:0];
      2'd1: cfg_rdata <= twiddle_read_data[63:32];
      2'd2: cfg_rdata <= twiddle_read_data[95:64];
      default: cfg_rdata <= 32'h0;
    endcase
  end

  // twiddle multipliers, with output 0 delayed to match
  logic [127:0] twiddled;
  logic [31:0]  direct_delay;
  logic [31:0]  direct;

  for (genvar i = 1; i < 4; i++) begin : g_multiplier
    ifft_twiddle_multiplier u_multiplier (
      .clk     (datapath_clk),
      .sample  (butterfly_out[32*i +: 32]),
      .weight  (twiddle_word[32*(i-1) +: 32]),
      .product (twiddled[32*i +: 32])
    );
  end

  always_ff @(posedge datapath_clk) begin
    direct_delay <= butterfly_out[31:0];
    direct <= direct_delay;
  end

  assign twiddled[31:0] = direct;

  // output words
  logic [127:0] result_word;

  ifft_transpose u_transpose_out (
    .clk      (datapath_clk),
    .vertical (vertical),
    .data_in  (twiddled),
    .data_out (result_word)
  );

  always_ff @(posedge datapath_clk) begin
    if (running) begin
      write_data <= result_word;
    end else begin
      write_data <= wb_data;
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sr_en && (sr_buffer ? work_enable[1] : work_enable[0])));
      assert (!(wb_we && running));
      assert (!(tf_start && running && engine_active));
      assert (!(tf_start && (tf_nsize == 2'd3)));
    end
  end

endmodule
