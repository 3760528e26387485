module greenockite #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [63:0] tone_data,
  input  logic [3:0]  tone_symbol,
  input  logic [11:0] tone_index,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output logic        report_valid,
  input  logic        report_ready,
  output logic [31:0] report_data,
  output logic        report_last,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic reset;
  logic hreset;
  logic clk_in_reset;

  reset_sync u_reset_clk (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  reset_sync u_reset_hclk (
    .clk       (hclk),
    .reset_n   (hrst_n),
    .test_mode (test_mode),
    .reset     (hreset)
  );

  // the clk domain's reset as seen in hclk
  reset_sync u_reset_view (
    .clk       (hclk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (clk_in_reset)
  );

  // register file
  logic        ctrl_enable;
  logic        ctrl_branches;
  logic [2:0]  ctrl_avg_shift;
  logic [11:0] ctrl_last_tone;
  logic        report_event;
  logic        unsupported_event;
  logic        overflow_event;
  logic        host_start;
  logic        host_write;
  logic [1:0]  host_target;
  logic [7:0]  host_addr;
  logic [1:0]  host_part;
  logic [95:0] host_wdata;
  logic        host_ready;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_rdata;

  ahb_regs u_ahb (
    .hclk              (hclk),
    .hreset            (hreset),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .clk_in_reset      (clk_in_reset),
    .report_event      (report_event),
    .unsupported_event (unsupported_event),
    .overflow_event    (overflow_event),
    .ctrl_enable       (ctrl_enable),
    .ctrl_branches     (ctrl_branches),
    .ctrl_avg_shift    (ctrl_avg_shift),
    .ctrl_last_tone    (ctrl_last_tone),
    .host_start        (host_start),
    .host_write        (host_write),
    .host_target       (host_target),
    .host_addr         (host_addr),
    .host_part         (host_part),
    .host_wdata        (host_wdata),
    .host_ready        (host_ready),
    .host_done         (host_done),
    .host_error        (host_error),
    .host_rdata        (host_rdata)
  );

  // configuration handshake
  logic [3:0]  cfg_req;
  logic        cfg_write;
  logic [1:0]  cfg_target;
  logic [7:0]  cfg_addr;
  logic [1:0]  cfg_part;
  logic [95:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        sequencer_cfg_ack;
  logic [31:0] sequencer_cfg_rdata;
  logic        descrambler_cfg_ack;
  logic [31:0] descrambler_cfg_rdata;
  logic        ifft_cfg_ack;
  logic [31:0] ifft_cfg_rdata;

  cdc_handshake u_cdc (
    .hclk         (hclk),
    .hreset       (hreset),
    .clk_in_reset (clk_in_reset),
    .host_start   (host_start),
    .host_write   (host_write),
    .host_target  (host_target),
    .host_addr    (host_addr),
    .host_part    (host_part),
    .host_wdata   (host_wdata),
    .host_ready   (host_ready),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .clk          (clk),
    .reset        (reset),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_target   (cfg_target),
    .cfg_addr     (cfg_addr),
    .cfg_part     (cfg_part),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // only the addressed owner answers
  assign cfg_ack = sequencer_cfg_ack || descrambler_cfg_ack || ifft_cfg_ack;

  always_comb begin
    case (cfg_target)
      2'd1: cfg_rdata = descrambler_cfg_rdata;
      2'd2: cfg_rdata = ifft_cfg_rdata;
      default: cfg_rdata = sequencer_cfg_rdata;
    endcase
  end

  // engine enable
  // The other control fields are quasi-static: firmware changes them only
  // while the engine is disabled, and they are taken on the enable's rise.
  logic        enable_sync;
  logic        engine_active;
  logic        enable_rise;
  logic        tone_wait;
  logic        branches;
  logic [2:0]  avg_shift;
  logic [11:0] last_tone;

  sync_cell u_enable_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (ctrl_enable),
    .data_out (enable_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_active <= 1'b0;
      enable_rise <= 1'b0;
    end else begin
      engine_active <= enable_sync;
      enable_rise <= enable_sync && !engine_active;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_sync && !engine_active) begin
      branches <= ctrl_branches;
      avg_shift <= ctrl_avg_shift;
      last_tone <= ctrl_last_tone;
    end
  end

  // interrupt events into hclk
  // A toggle per event crosses through a synchronizer without reset, so an
  // hclk reset alone never shows a false edge. Edges are ignored while the clk
  // domain is in reset, because its reset clears the toggles.
  logic report_done;
  logic unsupported_found;
  logic report_toggle;
  logic unsupported_toggle;
  logic report_toggle_sync;
  logic unsupported_toggle_sync;
  logic report_toggle_seen;
  logic unsupported_toggle_seen;
  logic overflow_found;
  logic overflow_toggle;
  logic overflow_toggle_sync;
  logic overflow_toggle_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_toggle <= 1'b0;
      unsupported_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      report_toggle <= report_toggle ^ report_done;
      unsupported_toggle <= unsupported_toggle ^ unsupported_found;
      overflow_toggle <= overflow_toggle ^ overflow_found;
    end
  end

  sync_cell u_report_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (report_toggle),
    .data_out (report_toggle_sync)
  );

  sync_cell u_unsupported_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (unsupported_toggle),
    .data_out (unsupported_toggle_sync)
  );

  sync_cell u_overflow_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (overflow_toggle),
    .data_out (overflow_toggle_sync)
  );

  always_ff @(posedge hclk) begin
    report_toggle_seen <= report_toggle_sync;
    unsupported_toggle_seen <= unsupported_toggle_sync;
    overflow_toggle_seen <= overflow_toggle_sync;
  end

  assign report_event = (report_toggle_sync != report_toggle_seen) && !clk_in_reset;
  assign unsupported_event = (unsupported_toggle_sync != unsupported_toggle_seen) && !clk_in_reset;
  assign overflow_event = (overflow_toggle_sync != overflow_toggle_seen) && !clk_in_reset;

  // tone input
  logic [15:0]      wr_en;
  logic [15:0]      wr_half;
  logic [15:0][7:0] wr_addr;
  logic [1023:0] wr_data;
  logic          sym_closed;
  logic [3:0]    sym_number;
  logic          sym_slot_start;
  logic          sym_half;
  logic          half_release;
  logic          rd_en;
  logic          rd_half;
  logic [2:0]    rd_macro;
  logic [7:0]    rd_addr;
  logic [127:0]  rd_data;

  tone_writer u_tone_writer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .engine_active  (engine_active),
    .enable_rise    (enable_rise),
    .last_tone      (last_tone),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .tone_symbol    (tone_symbol),
    .tone_index     (tone_index),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .sym_closed     (sym_closed),
    .sym_number     (sym_number),
    .sym_slot_start (sym_slot_start),
    .sym_half       (sym_half),
    .half_release   (half_release),
    .tone_wait      (tone_wait)
  );

  tone_buffer u_tone_buffer (
    .clk      (clk),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_half  (wr_half),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_half  (rd_half),
    .rd_macro (rd_macro),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  // sequencer
  logic        ds_start;
  logic        ds_branch;
  logic [11:0] ds_first_tone;
  logic [1:0]  ds_comb;
  logic [10:0] ds_count;
  logic [10:0] ds_m0;
  logic [31:0] ds_c;
  logic [1:0]  ds_nsize;
  logic        ds_buffer;
  logic        ds_done;
  logic        tf_start;
  logic [1:0]  tf_nsize;
  logic        tf_buffer;
  logic        tf_done;
  logic        acc_start;
  logic [1:0]  acc_nsize;
  logic        acc_buffer;
  logic [2:0]  acc_set;
  logic        acc_first;
  logic [7:0]  acc_member;
  logic [79:0] acc_start_tap;
  logic [63:0] acc_width;
  logic        acc_done;
  logic        slot_begin;
  logic        eos_start;
  logic [3:0]  eos_count;
  logic [39:0] eos_entry;
  logic [23:0] eos_set;
  logic [63:0] eos_width;
  logic [23:0] eos_shift;
  logic [7:0]  eos_unsupported;
  logic [7:0]  eos_incomplete;
  logic [7:0]  eos_empty;
  logic [87:0] eos_noise_taps;
  logic [15:0] eos_header;
  logic        eos_done;

  group_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .engine_active     (engine_active),
    .tone_wait         (tone_wait),
    .enable_rise       (enable_rise),
    .branches          (branches),
    .sym_closed        (sym_closed),
    .sym_number        (sym_number),
    .sym_slot_start    (sym_slot_start),
    .sym_half          (sym_half),
    .half_release      (half_release),
    .rd_half           (rd_half),
    .cfg_req           (cfg_req[0] || cfg_req[3]),
    .cfg_write         (cfg_write),
    .cfg_target        (cfg_target),
    .cfg_addr          (cfg_addr[4:0]),
    .cfg_part          (cfg_part),
    .cfg_wdata         (cfg_wdata[45:0]),
    .cfg_ack           (sequencer_cfg_ack),
    .cfg_rdata         (sequencer_cfg_rdata),
    .ds_start          (ds_start),
    .ds_branch         (ds_branch),
    .ds_first_tone     (ds_first_tone),
    .ds_comb           (ds_comb),
    .ds_count          (ds_count),
    .ds_m0             (ds_m0),
    .ds_c              (ds_c),
    .ds_nsize          (ds_nsize),
    .ds_buffer         (ds_buffer),
    .ds_done           (ds_done),
    .tf_start          (tf_start),
    .tf_nsize          (tf_nsize),
    .tf_buffer         (tf_buffer),
    .tf_done           (tf_done),
    .acc_start         (acc_start),
    .acc_nsize         (acc_nsize),
    .acc_buffer        (acc_buffer),
    .acc_set           (acc_set),
    .acc_first         (acc_first),
    .acc_member        (acc_member),
    .acc_start_tap     (acc_start_tap),
    .acc_width         (acc_width),
    .acc_done          (acc_done),
    .slot_begin        (slot_begin),
    .eos_start         (eos_start),
    .eos_count         (eos_count),
    .eos_entry         (eos_entry),
    .eos_set           (eos_set),
    .eos_width         (eos_width),
    .eos_shift         (eos_shift),
    .eos_unsupported   (eos_unsupported),
    .eos_incomplete    (eos_incomplete),
    .eos_empty         (eos_empty),
    .eos_noise_taps    (eos_noise_taps),
    .eos_header        (eos_header),
    .eos_done          (eos_done),
    .unsupported_found (unsupported_found),
    .overflow_found    (overflow_found)
  );

  // descrambler
  logic         wb_we;
  logic         wb_buffer;
  logic [7:0]   wb_addr;
  logic [127:0] wb_data;

  descrambler #(
    .LANES (LANES)
  ) u_descrambler (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .engine_active (engine_active),
    .ds_start      (ds_start),
    .ds_branch     (ds_branch),
    .ds_first_tone (ds_first_tone),
    .ds_comb       (ds_comb),
    .ds_count      (ds_count),
    .ds_m0         (ds_m0),
    .ds_c          (ds_c),
    .ds_nsize      (ds_nsize),
    .ds_buffer     (ds_buffer),
    .ds_done       (ds_done),
    .rd_en         (rd_en),
    .rd_macro      (rd_macro),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .wb_we         (wb_we),
    .wb_buffer     (wb_buffer),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata[31:0]),
    .cfg_ack       (descrambler_cfg_ack),
    .cfg_rdata     (descrambler_cfg_rdata)
  );

  // transform
  logic         sr_en;
  logic         sr_buffer;
  logic [7:0]   sr_addr;
  logic [127:0] sr_data;

  ifft_r4 u_ifft (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .engine_active (engine_active),
    .tf_start      (tf_start),
    .tf_nsize      (tf_nsize),
    .tf_buffer     (tf_buffer),
    .tf_done       (tf_done),
    .wb_we         (wb_we),
    .wb_buffer     (wb_buffer),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .sr_en         (sr_en),
    .sr_buffer     (sr_buffer),
    .sr_addr       (sr_addr),
    .sr_data       (sr_data),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_part      (cfg_part),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (ifft_cfg_ack),
    .cfg_rdata     (ifft_cfg_rdata)
  );

  // search and report
  logic         rep_valid;
  logic [31:0]  rep_header;
  logic [3:0]   rep_count;
  logic [511:0] rep_records;
  logic         rep_taken;

  search u_search (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .engine_active   (engine_active),
    .acc_start       (acc_start),
    .acc_nsize       (acc_nsize),
    .acc_buffer      (acc_buffer),
    .acc_set         (acc_set),
    .acc_first       (acc_first),
    .acc_member      (acc_member),
    .acc_start_tap   (acc_start_tap),
    .acc_width       (acc_width),
    .acc_done        (acc_done),
    .slot_begin      (slot_begin),
    .eos_start       (eos_start),
    .eos_count       (eos_count),
    .eos_entry       (eos_entry),
    .eos_set         (eos_set),
    .eos_width       (eos_width),
    .eos_shift       (eos_shift),
    .eos_unsupported (eos_unsupported),
    .eos_incomplete  (eos_incomplete),
    .eos_empty       (eos_empty),
    .eos_noise_taps  (eos_noise_taps),
    .eos_header      (eos_header),
    .avg_shift       (avg_shift),
    .eos_done        (eos_done),
    .enable_rise     (enable_rise),
    .sr_en           (sr_en),
    .sr_buffer       (sr_buffer),
    .sr_addr         (sr_addr),
    .sr_data         (sr_data),
    .rep_valid       (rep_valid),
    .rep_header      (rep_header),
    .rep_count       (rep_count),
    .rep_records     (rep_records),
    .rep_taken       (rep_taken)
  );

  report_tx u_report (
    .clk           (clk),
    .reset         (reset),
    .engine_active (engine_active),
    .rep_valid     (rep_valid),
    .rep_header    (rep_header),
    .rep_count     (rep_count),
    .rep_records   (rep_records),
    .rep_taken     (rep_taken),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_data   (report_data),
    .report_last   (report_last),
    .report_done   (report_done)
  );

endmodule
