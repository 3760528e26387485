module cdc_handshake (
  input  logic        hclk,
  input  logic        hreset,
  input  logic        clk_in_reset,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [1:0]  host_target,
  input  logic [7:0]  host_addr,
  input  logic [1:0]  host_part,
  input  logic [95:0] host_wdata,
  output logic        host_ready,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,

  input  logic        clk,
  input  logic        reset,
  output logic [3:0]  cfg_req,
  output logic        cfg_write,
  output logic [1:0]  cfg_target,
  output logic [7:0]  cfg_addr,
  output logic [1:0]  cfg_part,
  output logic [95:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  logic        request;
  logic        waiting;
  logic        busy;
  logic        acknowledge;
  logic        request_sync;
  logic        busy_sync;
  logic        acknowledge_sync;
  logic        held_write;
  logic [1:0]  held_target;
  logic [7:0]  held_addr;
  logic [1:0]  held_part;
  logic [95:0] held_wdata;
  logic [31:0] return_data;

  // held access fields
  // These have no reset: an hclk reset in the middle of a transfer must leave
  // the values that the clk side may still be using untouched.
  always_ff @(posedge hclk) begin
    if (host_start) begin
      held_write <= host_write;
      held_target <= host_target;
      held_addr <= host_addr;
      held_part <= host_part;
      held_wdata <= host_wdata;
    end
  end

  // hclk side
  // The request rises one cycle after the fields are loaded and drops on the
  // acknowledge or when the clk domain is seen in reset.
  always_ff @(posedge hclk) begin
    if (hreset) begin
      request <= 1'b0;
      waiting <= 1'b0;
      host_done <= 1'b0;
      host_error <= 1'b0;
    end else begin
      host_done <= 1'b0;
      host_error <= 1'b0;
      if (host_start) begin
        waiting <= 1'b1;
      end else if (waiting && !request) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        waiting <= 1'b0;
        host_done <= 1'b1;
      end else if (waiting && clk_in_reset) begin
        request <= 1'b0;
        waiting <= 1'b0;
        host_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (request && acknowledge_sync) begin
      host_rdata <= return_data;
    end
  end

  // A new access starts only when the clk side is seen idle, so a clk side
  // still serving an access cut short by hreset keeps its fields.
  assign host_ready = !waiting && !busy_sync && !acknowledge_sync && !clk_in_reset;

  // These two synchronizers have no reset, so they show the clk side's state
  // in the first cycle after an hclk reset.
  sync_cell u_busy_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (busy),
    .data_out (busy_sync)
  );

  sync_cell u_acknowledge_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // clk side
  sync_cell u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      cfg_req <= 4'b0000;
    end else begin
      if (!busy) begin
        if (request_sync) begin
          busy <= 1'b1;
          cfg_req <= 4'b0001 << held_target;
        end
      end else if (!acknowledge) begin
        if (cfg_ack) begin
          cfg_req <= 4'b0000;
          acknowledge <= 1'b1;
        end
      end else if (!request_sync) begin
        busy <= 1'b0;
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !acknowledge && cfg_ack) begin
      return_data <= cfg_rdata;
    end
  end

  assign cfg_write = held_write;
  assign cfg_target = held_target;
  assign cfg_addr = held_addr;
  assign cfg_part = held_part;
  assign cfg_wdata = held_wdata;

endmodule
