`timescale 1ns/1ps

module scan_flush_tb;

  localparam real SHIFT_HALF = 25.0;
  localparam int MARKER = 3;
  localparam int TAIL = 8;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         cmd_ready;
  logic         vid_valid;
  logic [63:0]  vid_data;
  logic         vid_last;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         reg_irq;

  // shift mode, resets inactive, functional inputs quiet
  rfe dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (128'd0),
    .vid_valid  (vid_valid),
    .vid_ready  (1'b0),
    .vid_data   (vid_data),
    .vid_last   (vid_last),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .reg_irq    (reg_irq),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks at the shift period, clk_reg a quarter period later
  always #(SHIFT_HALF) clk_core = ~clk_core;
  initial begin
    #(SHIFT_HALF / 2);
    forever #(SHIFT_HALF) clk_reg = ~clk_reg;
  end

  int length [9];
  int invert [9];
  int errors [9];

  // 1100 until the chain is full, then a single one that must come out exactly one chain length later
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < length[chain]) begin
      return (cycle % 4) < 2;
    end
    return cycle == length[chain] + MARKER;
  endfunction

  // scan_out is sampled and scan_in driven at the falling edge ahead of each shift
  task automatic shift(input int first, input int last, input bit on_reg);
    int cycles;
    logic expected;
    cycles = 0;
    for (int chain = first; chain <= last; chain++) begin
      if (2 * length[chain] + TAIL > cycles) begin
        cycles = 2 * length[chain] + TAIL;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_reg) begin
        @(negedge clk_reg);
      end else begin
        @(negedge clk_core);
      end
      for (int chain = first; chain <= last; chain++) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + TAIL) begin
          expected = stimulus(chain, cycle - length[chain]) ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("scan_flush: chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
    end
  endtask

  int total;
  int value;
  int flag;

  initial begin
    for (int chain = 0; chain < 9; chain++) begin
      errors[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), flag)) begin
        $display("SCAN_FLUSH FAIL no length or inversion for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = flag;
    end
    fork
      shift(0, 7, 1'b0);
      shift(8, 8, 1'b1);
    join
    total = 0;
    for (int chain = 0; chain < 9; chain++) begin
      $display("scan_flush: chain %0d, %0d flops, %0d shifts checked, %0d mismatches",
               chain, length[chain], length[chain] + TAIL, errors[chain]);
      total += errors[chain];
    end
    if (total == 0) begin
      $display("SCAN_FLUSH PASS");
    end else begin
      $display("SCAN_FLUSH FAIL %0d", total);
    end
    $finish;
  end

endmodule
