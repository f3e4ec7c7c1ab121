module rfe_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic        hold_cmd,
  output logic        hold_vid,
  output logic        irq,

  input  logic        clear_busy,
  input  logic        render_busy,
  input  logic        band_open,
  input  logic        drain_busy,
  input  logic [1:0]  buffer_free,
  input  logic        render_buffer,

  input  logic        band_done,
  input  logic        error_valid,
  input  logic [3:0]  error_cause,
  input  logic [3:0]  error_opcode,
  input  logic        trap_accepted,
  input  logic        word_written
);

  localparam logic [31:0] BLOCK_ID = 32'h5246_4531;

  localparam logic [13:0] ADDR_ID         = 14'h0;
  localparam logic [13:0] ADDR_CONTROL    = 14'h1;
  localparam logic [13:0] ADDR_STATUS     = 14'h2;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h3;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h4;
  localparam logic [13:0] ADDR_ERROR_INFO = 14'h5;
  localparam logic [13:0] ADDR_BAND_COUNT = 14'h6;
  localparam logic [13:0] ADDR_TRAP_COUNT = 14'h7;
  localparam logic [13:0] ADDR_WORD_COUNT = 14'h8;

  logic        port_clk;
  logic [1:0]  control_q;
  logic [1:0]  irq_enable_q;
  logic [1:0]  irq_status_q;
  logic [3:0]  error_cause_q;
  logic [3:0]  error_opcode_q;
  logic [15:0] error_count_q;
  logic [31:0] band_count_q;
  logic [31:0] trap_count_q;
  logic [31:0] word_count_q;
  logic        irq_q;
  logic [31:0] rdata_q;

  logic        aligned;
  logic [13:0] index;
  logic        write_irq_status;
  logic [1:0]  irq_clear;
  logic [1:0]  irq_set;
  logic [31:0] read_value;

  assign aligned = access_addr[1:0] == 2'b00;
  assign index = access_addr[15:2];
  assign write_irq_status = access_valid && access_write && aligned && index == ADDR_IRQ_STATUS;

  // port-written registers and read data share the access enable
  rfe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= 2'b00;
      irq_enable_q <= 2'b00;
      rdata_q <= 32'd0;
    end else begin
      if (access_write && aligned && index == ADDR_CONTROL) begin
        control_q <= access_wdata[1:0];
      end
      if (access_write && aligned && index == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= access_wdata[1:0];
      end
      rdata_q <= access_write ? 32'd0 : read_value;
    end
  end

  // read mux
  always_comb begin
    read_value = 32'd0;
    if (aligned) begin
      case (index)
        ADDR_ID:         read_value = BLOCK_ID;
        ADDR_CONTROL:    read_value = {30'd0, control_q};
        ADDR_STATUS:     read_value = {25'd0, render_buffer, buffer_free, drain_busy, band_open, render_busy, clear_busy};
        ADDR_IRQ_STATUS: read_value = {30'd0, irq_status_q};
        ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable_q};
        ADDR_ERROR_INFO: read_value = {error_count_q, 8'd0, error_opcode_q, error_cause_q};
        ADDR_BAND_COUNT: read_value = band_count_q;
        ADDR_TRAP_COUNT: read_value = trap_count_q;
        ADDR_WORD_COUNT: read_value = word_count_q;
        default:         read_value = 32'd0;
      endcase
    end
  end

  // interrupt status, a set in the same cycle as a clear wins
  assign irq_set = {error_valid, band_done};
  assign irq_clear = write_irq_status ? access_wdata[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= 2'b00;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // error capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_cause_q <= 4'd0;
      error_opcode_q <= 4'd0;
      error_count_q <= 16'd0;
    end else if (error_valid) begin
      error_cause_q <= error_cause;
      error_opcode_q <= error_opcode;
      if (error_count_q != 16'hFFFF) begin
        error_count_q <= error_count_q + 16'd1;
      end
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_count_q <= 32'd0;
      trap_count_q <= 32'd0;
      word_count_q <= 32'd0;
    end else begin
      if (band_done) begin
        band_count_q <= band_count_q + 32'd1;
      end
      if (trap_accepted) begin
        trap_count_q <= trap_count_q + 32'd1;
      end
      if (word_written) begin
        word_count_q <= word_count_q + 32'd1;
      end
    end
  end

  assign hold_cmd = control_q[0];
  assign hold_vid = control_q[1];
  assign irq = irq_q;
  assign access_rdata = rdata_q;

endmodule
