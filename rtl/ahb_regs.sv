module ahb_regs (
  input  logic        hclk,
  input  logic        hreset,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        clk_in_reset,
  input  logic        report_event,
  input  logic        unsupported_event,
  input  logic        overflow_event,

  output logic        ctrl_enable,
  output logic        ctrl_branches,
  output logic [2:0]  ctrl_avg_shift,
  output logic [11:0] ctrl_last_tone,

  output logic        host_start,
  output logic        host_write,
  output logic [1:0]  host_target,
  output logic [7:0]  host_addr,
  output logic [1:0]  host_part,
  output logic [95:0] host_wdata,
  input  logic        host_ready,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] TARGET_TABLE = 2'd0;
  localparam logic [1:0] TARGET_SINE = 2'd1;
  localparam logic [1:0] TARGET_TWIDDLE = 2'd2;
  localparam logic [1:0] TARGET_STATUS = 2'd3;

  // hclk register writes pending in the data phase
  typedef enum logic [2:0] {
    WRITE_NONE,
    WRITE_CTRL,
    WRITE_IRQ,
    WRITE_IRQ_ENABLE,
    WRITE_TABLE_STAGE,
    WRITE_TWIDDLE_STAGE0,
    WRITE_TWIDDLE_STAGE1,
    WRITE_IRQ_SET
  } write_kind_t;

  write_kind_t pending_write;
  logic        error_first;
  logic        started;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] table_stage;
  logic [31:0] twiddle_stage0;
  logic [31:0] twiddle_stage1;

  logic        ctrl_enable_next;
  logic        ctrl_branches_next;
  logic [2:0]  ctrl_avg_shift_next;
  logic [11:0] ctrl_last_tone_next;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;

  logic        transfer;
  logic        size_ok;
  logic        in_registers;
  logic        in_irq_set;
  logic        in_table;
  logic        in_sine;
  logic        in_twiddle;
  logic        mapped;
  logic        window_locked;
  logic        clk_target;
  logic        access_error;
  logic        clk_access;
  logic        hclk_read;
  logic [2:0]  register_index;
  logic [1:0]  twiddle_part;
  logic [31:0] read_value;
  write_kind_t write_kind;

  // register updates, forwarded so that a read right after a write sees it
  always_comb begin
    ctrl_enable_next = ctrl_enable;
    ctrl_branches_next = ctrl_branches;
    ctrl_avg_shift_next = ctrl_avg_shift;
    ctrl_last_tone_next = ctrl_last_tone;
    if (pending_write == WRITE_CTRL) begin
      ctrl_enable_next = ahb_hwdata[0];
      if (!ctrl_enable) begin
        ctrl_branches_next = ahb_hwdata[1];
        ctrl_avg_shift_next = ahb_hwdata[6:4];
        ctrl_last_tone_next = ahb_hwdata[27:16];
      end
    end
  end

  always_comb begin
    irq_status_next = irq_status;
    if (pending_write == WRITE_IRQ) begin
      irq_status_next = irq_status & ~ahb_hwdata[2:0];
    end
    if (pending_write == WRITE_IRQ_SET) begin
      irq_status_next = irq_status | ahb_hwdata[2:0];
    end
    irq_status_next = irq_status_next | {overflow_event, unsupported_event, report_event};
  end

  assign irq_enable_next = (pending_write == WRITE_IRQ_ENABLE) ? ahb_hwdata[2:0] : irq_enable;

  // address phase decode
  assign transfer = ahb_hsel && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && ahb_hready;
  assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign register_index = ahb_haddr[4:2];
  assign in_registers = (ahb_haddr[15:5] == 11'd0) && (register_index <= 3'd5);
  // IRQ_SET (0x0018) is a write-only hclk register, outside the read decode of the others
  assign in_irq_set = (ahb_haddr[15:5] == 11'd0) && (register_index == 3'd6);
  assign in_table = (ahb_haddr[15:8] == 8'h10);
  assign in_sine = (ahb_haddr[15:10] == 6'b001000);
  assign in_twiddle = (ahb_haddr[15:12] == 4'h4);
  assign twiddle_part = ahb_haddr[3:2];
  assign mapped = in_registers || in_irq_set || in_table || in_sine || in_twiddle;
  assign window_locked = (in_sine || in_twiddle) && ctrl_enable_next;
  assign clk_target = in_table || in_sine || in_twiddle || (in_registers && register_index >= 3'd4);
  assign access_error = !size_ok || !mapped || window_locked || (clk_target && clk_in_reset);

  always_comb begin
    clk_access = 1'b0;
    write_kind = WRITE_NONE;
    if (in_registers) begin
      clk_access = (register_index >= 3'd4) && !ahb_hwrite;
      if (ahb_hwrite) begin
        case (register_index)
          3'd0: write_kind = WRITE_CTRL;
          3'd1: write_kind = WRITE_IRQ;
          3'd2: write_kind = WRITE_IRQ_ENABLE;
          default: write_kind = WRITE_NONE;
        endcase
      end
    end else if (in_irq_set) begin
      if (ahb_hwrite) begin
        write_kind = WRITE_IRQ_SET;
      end
    end else if (in_table) begin
      clk_access = !ahb_hwrite || ahb_haddr[2];
      if (ahb_hwrite && !ahb_haddr[2]) begin
        write_kind = WRITE_TABLE_STAGE;
      end
    end else if (in_sine) begin
      clk_access = 1'b1;
    end else begin
      clk_access = (twiddle_part != 2'd3) && (!ahb_hwrite || twiddle_part == 2'd2);
      if (ahb_hwrite && twiddle_part == 2'd0) begin
        write_kind = WRITE_TWIDDLE_STAGE0;
      end else if (ahb_hwrite && twiddle_part == 2'd1) begin
        write_kind = WRITE_TWIDDLE_STAGE1;
      end
    end
  end

  assign hclk_read = !ahb_hwrite && !clk_access;

  always_comb begin
    read_value = 32'd0;
    if (in_registers) begin
      case (register_index)
        3'd0: read_value = {4'd0, ctrl_last_tone_next, 9'd0, ctrl_avg_shift_next, 2'd0, ctrl_branches_next, ctrl_enable_next};
        3'd1: read_value = {29'd0, irq_status_next};
        3'd2: read_value = {29'd0, irq_enable_next};
        3'd3: read_value = {31'd0, clk_in_reset};
        default: read_value = 32'd0;
      endcase
    end
  end

  // hclk registers
  always_ff @(posedge hclk) begin
    if (hreset) begin
      ctrl_enable <= 1'b0;
      ctrl_branches <= 1'b1;
      ctrl_avg_shift <= 3'd0;
      ctrl_last_tone <= 12'hfff;
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      ctrl_branches <= ctrl_branches_next;
      ctrl_avg_shift <= ctrl_avg_shift_next;
      ctrl_last_tone <= ctrl_last_tone_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // staging registers
  always_ff @(posedge hclk) begin
    if (pending_write == WRITE_TABLE_STAGE) begin
      table_stage <= ahb_hwdata;
    end
    if (pending_write == WRITE_TWIDDLE_STAGE0) begin
      twiddle_stage0 <= ahb_hwdata;
    end
    if (pending_write == WRITE_TWIDDLE_STAGE1) begin
      twiddle_stage1 <= ahb_hwdata;
    end
  end

  // response
  // A clk-domain access holds HREADYOUT low from its address phase on. An
  // ERROR takes two cycles, the first with HREADYOUT low.
  always_ff @(posedge hclk) begin
    if (hreset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      error_first <= 1'b0;
      started <= 1'b0;
      pending_write <= WRITE_NONE;
    end else if (!ahb_hreadyout) begin
      pending_write <= WRITE_NONE;
      if (error_first) begin
        ahb_hreadyout <= 1'b1;
        error_first <= 1'b0;
      end else if (!started) begin
        if (clk_in_reset) begin
          ahb_hresp <= 1'b1;
          error_first <= 1'b1;
        end else if (host_ready) begin
          started <= 1'b1;
        end
      end else if (host_done) begin
        ahb_hreadyout <= 1'b1;
        started <= 1'b0;
      end else if (host_error) begin
        ahb_hresp <= 1'b1;
        error_first <= 1'b1;
        started <= 1'b0;
      end
    end else begin
      ahb_hresp <= 1'b0;
      pending_write <= WRITE_NONE;
      if (transfer) begin
        if (access_error) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
          error_first <= 1'b1;
        end else if (clk_access) begin
          ahb_hreadyout <= 1'b0;
        end else begin
          pending_write <= write_kind;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hreadyout && transfer && !access_error && hclk_read) begin
      ahb_hrdata <= read_value;
    end else if (!ahb_hreadyout && started && host_done && !host_write) begin
      ahb_hrdata <= host_rdata;
    end
  end

  // clk-domain access fields, taken in the address phase
  always_ff @(posedge hclk) begin
    if (ahb_hreadyout && transfer) begin
      host_write <= ahb_hwrite;
      if (in_table) begin
        host_target <= TARGET_TABLE;
        host_addr <= {3'd0, ahb_haddr[7:3]};
        host_part <= {1'b0, ahb_haddr[2]};
      end else if (in_sine) begin
        host_target <= TARGET_SINE;
        host_addr <= ahb_haddr[9:2];
        host_part <= 2'd0;
      end else if (in_twiddle) begin
        host_target <= TARGET_TWIDDLE;
        host_addr <= ahb_haddr[11:4];
        host_part <= twiddle_part;
      end else begin
        host_target <= TARGET_STATUS;
        host_addr <= {7'd0, register_index == 3'd5};
        host_part <= 2'd0;
      end
    end
  end

  assign host_start = !ahb_hreadyout && !error_first && !started && !clk_in_reset && host_ready;

  always_comb begin
    case (host_target)
      TARGET_TABLE: host_wdata = {50'd0, ahb_hwdata[13:0], table_stage};
      TARGET_TWIDDLE: host_wdata = {ahb_hwdata, twiddle_stage1, twiddle_stage0};
      default: host_wdata = {64'd0, ahb_hwdata};
    endcase
  end

endmodule
