`timescale 1ns/1ps
module ahb_master
  import greenockite_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq
);

  ahb_transfer requests[$];
  ahb_transfer address_item = null;
  ahb_transfer data_item = null;

  int errors = 0;
  int transfers = 0;
  int wait_limit = 20000;
  bit stop = 1'b0;
  longint cycle = 0;

  // bus as seen at the next posedge, sampled at each negedge
  bit ready_seen = 1'b1;
  bit response_seen = 1'b0;
  bit [31:0] read_seen = '0;
  bit unknown_seen = 1'b0;
  bit error_first = 1'b0;

  reset_tracker u_reset (
    .clk     (hclk),
    .reset_n (hrst_n)
  );

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  realtime edge_time = -1.0;

  always @(posedge hclk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  always @(hreadyout or hresp or hrdata or irq) begin
    if (edge_time >= 0.0 && $realtime != edge_time) complain("AHB outputs or irq changed away from a rising edge of hclk");
  end

  task automatic complain(string text);
    errors = errors + 1;
    $display("ERROR %0.1f ns: ahb: %s", $realtime, text);
  endtask

  // queue a transfer; it goes out at the next negedge with a free address bus
  task automatic issue(ahb_transfer item);
    item.done = 1'b0;
    requests.push_back(item);
  endtask

  task automatic drive_address(ahb_transfer item);
    if (item == null) begin
      hsel = 1'b0;
      htrans = 2'b00;
    end else begin
      hsel = item.sel;
      haddr = item.address;
      htrans = item.trans;
      hwrite = item.write;
      hsize = item.size;
      item.address_cycle = cycle + 1;
    end
  endtask

  // pipelined driver: the address phase of the next transfer overlaps the data phase of the last
  always @(negedge hclk) begin
    if (ready_seen) begin
      if (data_item != null) begin
        data_item.response = response_seen;
        data_item.read_data = read_seen;
        data_item.unknown = unknown_seen;
        data_item.end_cycle = cycle;
        data_item.done = 1'b1;
        transfers = transfers + 1;
        if (data_item.checked) check_item(data_item);
      end
      data_item = address_item;
      address_item = requests.size() != 0 ? requests.pop_front() : null;
      drive_address(address_item);
      if (data_item != null && data_item.write) hwdata = data_item.write_data;
    end else if (data_item != null) begin
      data_item.waits = data_item.waits + 1;
      if (data_item.waits == wait_limit) begin
        complain($sformatf("time-out: transfer to %h still waiting after %0d hclk cycles", data_item.address, wait_limit));
        stop = 1'b1;
      end
    end
    check_response();

    ready_seen = hreadyout;
    response_seen = hresp;
    read_seen = hrdata;
    unknown_seen = $isunknown(hrdata);
  end

  // response and read data against what the bench expects
  task automatic check_item(ahb_transfer item);
    string what;
    what = $sformatf("read %h", item.address);
    if (item.write) what = $sformatf("write %h", item.address);
    if (item.response != item.expected_response)
      complain($sformatf("%s: expected %s, seen %s", what, response_name(item.expected_response),
                         response_name(item.response)));
    else if (item.response == OKAY && item.address < 16'h0010 && item.size == 3'd2 && item.waits != 0)
      complain($sformatf("%s: %0d wait states from an hclk register", what, item.waits));
    else if (item.response == OKAY && !item.write && item.unknown)
      complain($sformatf("%s: unknown read data", what));
    else if (item.response == OKAY && !item.write && (item.read_data & item.mask) != (item.expected & item.mask))
      complain($sformatf("mismatch: %s under mask %h: expected %h, seen %h", what, item.mask, item.expected & item.mask,
                         item.read_data & item.mask));
  endtask

  // slave responses: two-cycle ERROR, zero-wait OKAY without a transfer, reset values while in reset
  task automatic check_response();
    bit selected;
    selected = data_item != null && data_item.sel && data_item.trans[1];
    if ($isunknown({hreadyout, hresp})) begin
      if (!u_reset.busy()) complain($sformatf("HREADYOUT or HRESP unknown (%b %b)", hreadyout, hresp));
    end else if (u_reset.held()) begin
      if (!hreadyout || hresp)
        complain($sformatf("in reset the slave must give HREADYOUT 1 and OKAY, seen %b %b", hreadyout, hresp));
      error_first = 1'b0;
    end else if (!u_reset.busy()) begin
      if (error_first && !(hreadyout && hresp)) complain("second cycle of an ERROR response missing");
      if (!error_first && hreadyout && hresp) complain("ERROR response without its first cycle");
      if (!selected && (!hreadyout || hresp))
        complain($sformatf("no transfer in data phase but HREADYOUT %b HRESP %b", hreadyout, hresp));
      error_first = !hreadyout && hresp;
    end else begin
      error_first = !hreadyout && hresp;
    end
    if (!u_reset.busy() && $isunknown(irq)) complain("irq unknown");
  endtask

endmodule
