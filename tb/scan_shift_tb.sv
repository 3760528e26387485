`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  // bits shifted beyond the longest chain, each compared at scan_out
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        tone_ready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        report_valid;
  logic [31:0] report_data;
  logic        report_last;
  /* verilator lint_on UNUSEDSIGNAL */

  // shift mode: both clocks at the shift rate, resets released, every functional input held low
  greenockite dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hrst_n        (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  int ones [CHAINS];
  bit sent [CHAINS][$];

  // one shift clock pulse on clk or hclk; the other clock stays low, so a chain that holds a register of
  // the other clock loses its pattern
  task automatic pulse(input bit on_hclk);
    #(PERIOD / 2);
    if (on_hclk) hclk = 1'b1;
    else clk = 1'b1;
    #(PERIOD / 2);
    if (on_hclk) hclk = 1'b0;
    else clk = 1'b0;
  endtask

  // the bit for each edge is driven half a period before it; after edge n, scan_out carries the bit
  // sent for edge n - length + 1, inverted where the chain holds an odd count of inversions
  task automatic shift(input int first, input int last, input bit on_hclk);
    int edges;

    edges = 0;
    for (int chain = first; chain <= last; chain++) begin
      edges = length[chain] > edges ? length[chain] : edges;
      sent[chain].push_back(1'($urandom));
      scan_in[chain] = sent[chain][0];
    end
    edges += EXTRA;
    for (int count = 1; count <= edges; count++) begin
      pulse(on_hclk);
      for (int chain = first; chain <= last; chain++) begin
        if (count >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = count;
          end else if (scan_out[chain] != (sent[chain][count - length[chain]] ^ invert[chain][0])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = count;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][count];
        ones[chain] += sent[chain][count];
      end
    end
  endtask

  initial begin
    int seed;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length or inversion for chain %0d", chain);
      end
      first_wrong[chain] = -1;
    end

    // chains 0 to 6 on clk, then chain 7 on hclk
    shift(0, CHAINS - 2, 1'b0);
    shift(CHAINS - 1, CHAINS - 1, 1'b1);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d invert %0d compared %0d wrong %0d unknown %0d ones %0d first_wrong %0d",
               chain, length[chain], invert[chain], compared[chain], wrong[chain], unknown[chain], ones[chain],
               first_wrong[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0) failed++;
    end
    $display("scan shift: done");
    if (failed != 0) $error("scan shift: %0d chains lost their pattern", failed);
    $finish;
  end

endmodule
