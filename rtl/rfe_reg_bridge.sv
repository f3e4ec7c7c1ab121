module rfe_reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        core_alive,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_irq,

  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,

  input  logic        irq_core
);

  // register port side
  logic        request_in;
  logic        request_level;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_seen;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        irq_seen;
  logic        irq_q;
  logic        start;
  logic        complete;
  logic        abandon;
  logic [1:0]  start_history;
  logic        opened_late;

  // core side
  logic        request_seen;
  logic        request_prev;
  logic        take;
  logic        valid_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        read_done;
  logic        acknowledge_level;
  logic [31:0] rdata_hold;

  // request
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // The acknowledge synchronizer resets to 1, so that after rst_reg_n no
  // access starts before the core's acknowledge has been seen low.
  rfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  assign start = request_in && !ack_q && !request_level && !acknowledge_seen && core_alive;
  assign complete = request_level && acknowledge_seen;
  assign abandon = request_level && !core_alive;

  // The core reset reaches these decisions two edges after the synchronizer first samples it. A
  // request that opened at either of those edges opened after the reset, so it is withdrawn
  // without reg_ack and waits for the core.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[0], start};
    end
  end

  assign opened_late = |start_history;

  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // a core reset ends an access opened before it with read data 0
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      if (abandon) begin
        request_level <= 1'b0;
        if (!opened_late) begin
          ack_q <= 1'b1;
          rdata_q <= 32'd0;
        end
      end else if (complete) begin
        request_level <= 1'b0;
        ack_q <= 1'b1;
        rdata_q <= rdata_hold;
      end else if (start) begin
        request_level <= 1'b1;
      end else if (!request_in) begin
        ack_q <= 1'b0;
        rdata_q <= 32'd0;
      end
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // interrupt
  rfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (irq_core),
    .data_out (irq_seen)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_seen;
    end
  end

  assign reg_irq = irq_q;

  // The request synchronizer and edge detector reset to 1, so a request
  // level still high when the core leaves reset is never taken as new.
  rfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_prev <= 1'b1;
    end else begin
      request_prev <= request_seen;
    end
  end

  assign take = request_seen && !request_prev;

  // access to the register file
  always_ff @(posedge clk_core) begin
    if (take) begin
      write_q <= hold_write;
      addr_q <= hold_addr;
      wdata_q <= hold_wdata;
    end
    if (read_done) begin
      rdata_hold <= access_rdata;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_q <= 1'b0;
      read_done <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      valid_q <= take;
      read_done <= valid_q;
      acknowledge_level <= request_seen && (acknowledge_level || read_done);
    end
  end

  assign access_valid = valid_q;
  assign access_write = write_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

endmodule
