`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 4.34;
  localparam real REG_HALF = 25.0;
  localparam int RESET_NS = 200;
  localparam int ARM_NS = 100;
  localparam int CLEAR_TIMEOUT = 2000;
  localparam int CYCLES_AFTER_CLEAR = 300;
  localparam int ACK_TIMEOUT = 40;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         vid_valid;
  logic         vid_ready = 1'b1;
  logic [63:0]  vid_data;
  logic         vid_last;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         reg_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  rfe dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .vid_valid  (vid_valid),
    .vid_ready  (vid_ready),
    .vid_data   (vid_data),
    .vid_last   (vid_last),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, clk_reg offset so that no edges coincide
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #7;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  // control outputs once reset has acted, sampled mid-cycle in each domain
  logic armed = 1'b0;
  int errors = 0;

  task automatic check_controls(input string where);
    // reduction xor in place of $isunknown, which Icarus gets wrong on a concatenation
    if ((^{cmd_ready, vid_valid, vid_last, reg_ack, reg_irq}) === 1'bx) begin
      errors++;
      if (errors <= 5) begin
        $display("xcheck: unknown control output at %0.2f ns (%s): cmd_ready %b vid_valid %b vid_last %b reg_ack %b reg_irq %b",
                 $realtime, where, cmd_ready, vid_valid, vid_last, reg_ack, reg_irq);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (armed) begin
      check_controls("clk_core");
    end
  end
  always @(negedge clk_reg) begin
    if (armed) begin
      check_controls("clk_reg");
    end
  end

  // resets, clear pass, one register read; outputs are read mid-cycle to stay clear of the edges
  int cycles;
  logic [31:0] read_data;

  initial begin
    #30;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(ARM_NS);
    armed = 1'b1;
    check_controls("reset");
    #(RESET_NS - ARM_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("xcheck: both resets asserted for %0d ns, released at %0.2f ns", RESET_NS, $realtime);

    cycles = 0;
    while (cmd_ready !== 1'b1 && cycles < CLEAR_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (cmd_ready !== 1'b1) begin
      errors++;
      $display("xcheck: cmd_ready did not rise within %0d clk_core cycles of the release", CLEAR_TIMEOUT);
    end else begin
      $display("xcheck: cmd_ready rose %0d clk_core cycles after the release", cycles);
    end
    repeat (CYCLES_AFTER_CLEAR) @(posedge clk_core);

    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      cycles++;
    end
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("xcheck: no reg_ack within %0d clk_reg cycles of the read of ID", ACK_TIMEOUT);
    end else if ((^read_data) === 1'bx) begin
      errors++;
      $display("xcheck: reg_rdata %b is unknown on the read of ID", read_data);
    end else begin
      $display("xcheck: read of ID returned 0x%08h after %0d clk_reg cycles", read_data, cycles);
    end
    repeat (8) @(posedge clk_reg);

    $display("xcheck: checked to %0.2f ns", $realtime);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

endmodule
