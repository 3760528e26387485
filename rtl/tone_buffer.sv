module tone_buffer (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [15:0]       wr_en,
  input  logic [15:0]       wr_half,
  input  logic [15:0][7:0]  wr_addr,
  input  logic [1023:0] wr_data,
  input  logic          rd_en,
  input  logic          rd_half,
  input  logic [2:0]    rd_macro,
  input  logic [7:0]    rd_addr,
  output logic [127:0]  rd_data
);

  // read select pipeline
  logic       read_valid;
  logic [3:0] read_bank;
  logic       group_valid;
  logic [1:0] group_select;

  always_ff @(posedge clk) begin
    read_valid <= rd_en;
    read_bank <= {rd_half, rd_macro};
    group_valid <= read_valid;
    group_select <= read_bank[3:2];
  end

  logic [15:0][127:0] bank_data;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    localparam int HALF = bank / 8;
    localparam int MACRO = bank % 8;
    logic filling;
    logic selected;

    // each bank has its own copy of the write enable, half select and address
    assign filling = wr_half[bank] == HALF[0];
    assign selected = rd_en && rd_half == HALF[0] && rd_macro == MACRO[2:0];

    sram_256x128 u_ram (
      .clk        (clk),
      .test_enable (scan_en),
      .enable     (filling ? wr_en[bank] : selected),
      .write      (filling),
      .address    (filling ? wr_addr[bank] : rd_addr),
      .write_data (wr_data[128*MACRO +: 128]),
      .read_data  (bank_data[bank])
    );
  end

  // first select, one register per group of four macros
  logic [3:0][127:0] group_data;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic gated_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && read_bank[3:2] == group[1:0]),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    logic [127:0] word;

    always_ff @(posedge gated_clock) begin
      word <= bank_data[4*group + read_bank[1:0]];
    end

    assign group_data[group] = word;
  end

  // final select
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rd_data <= group_data[group_select];
  end

endmodule
