`timescale 1ns/1ps
module reset_xcheck_tb;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.7913;
  // 16 cycles of hclk, the slower clock
  localparam real RESET_LENGTH = 40.0;
  localparam int WATCH_CYCLES = 200;
  localparam int OUTPUTS = 14;

  // the design's clk period unless +period_ns gives another
  real clk_period = 0.8138;
  logic clk;
  logic hclk;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  logic        tone_ready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ahb_hrdata;
  logic [31:0] report_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        irq;
  logic        report_valid;
  logic        report_last;
  logic [7:0]  scan_out;

  // functional mode with every input idle and known from the start
  greenockite dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .tone_valid    (1'b0),
    .tone_ready    (tone_ready),
    .tone_data     (64'd0),
    .tone_symbol   (4'd0),
    .tone_index    (12'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .report_valid  (report_valid),
    .report_ready  (1'b1),
    .report_data   (report_data),
    .report_last   (report_last),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #HCLK_PHASE;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // the control outputs of each domain, as named in the results
  string names [OUTPUTS] = '{"tone_ready", "report_valid", "report_last", "scan_out[0]", "scan_out[1]",
                             "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
                             "ahb_hreadyout", "ahb_hresp", "irq", "scan_out[7]"};
  logic [OUTPUTS-1:0] values;
  assign values = {scan_out[7], irq, ahb_hresp, ahb_hreadyout, scan_out[6:0], report_last, report_valid, tone_ready};
  localparam logic [OUTPUTS-1:0] ON_HCLK = 14'b11110000000000;

  bit watching = 1'b0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  logic at_release [OUTPUTS];

  // each output is sampled at the falling edge of its own clock, clear of the rising edge that updates it
  task automatic sample(input bit on_hclk);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (ON_HCLK[index] == on_hclk) begin
        samples[index]++;
        if ($isunknown(values[index])) begin
          if (unknown[index] == 0) first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) if (watching) sample(1'b0);
  always @(negedge hclk) if (watching) sample(1'b1);

  initial begin
    int failed;

    // both resets from the start, for the minimum length, then released together
    #RESET_LENGTH;
    for (int index = 0; index < OUTPUTS; index++) at_release[index] = values[index];
    rst_n = 1'b1;
    hrst_n = 1'b1;
    watching = 1'b1;
    #(WATCH_CYCLES * HCLK_PERIOD);
    watching = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset x: output %s clock %s samples %0d unknown %0d first_unknown_ns %0.3f at_release %b last %b",
               names[index], ON_HCLK[index] ? "hclk" : "clk", samples[index], unknown[index],
               unknown[index] != 0 ? first_unknown[index] : 0.0, at_release[index], values[index]);
      if (unknown[index] != 0) failed++;
    end
    $display("reset x: released at %0.3f ns, watched %0.3f ns", RESET_LENGTH, WATCH_CYCLES * HCLK_PERIOD);
    $display("reset x: done");
    if (failed != 0) $error("reset x: %0d control outputs were unknown after reset", failed);
    $finish;
  end

endmodule
