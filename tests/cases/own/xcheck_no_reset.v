// a netlist with the top's ports whose cmd_ready comes from a flop without reset
module rfe (clk_core, clk_reg, rst_core_n, rst_reg_n, cmd_valid, cmd_ready, cmd_data, vid_valid, vid_ready,
    vid_data, vid_last, reg_req, reg_write, reg_addr, reg_wdata, reg_rdata, reg_ack, reg_irq, scan_en, test_mode,
    scan_in, scan_out);
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input rst_reg_n;
  input cmd_valid;
  output cmd_ready;
  input [127:0] cmd_data;
  output vid_valid;
  input vid_ready;
  output [63:0] vid_data;
  output vid_last;
  input reg_req;
  input reg_write;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  output reg_ack;
  output reg_irq;
  input scan_en;
  input test_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;

  wire low;
  wire held;

  sg13g2_tielo tie (.L_LO(low));
  assign vid_valid = low;
  assign vid_last = low;
  assign reg_irq = low;
  assign vid_data = 64'd0;
  assign reg_rdata = 32'd0;
  assign scan_out = 9'd0;

  // the command link's ready flop has its reset tied off, so it holds an unknown value
  sg13g2_tiehi tie_reset (.L_HI(held));
  sg13g2_dfrbpq_1 ready_flop (.CLK(clk_core), .D(cmd_ready), .RESET_B(held), .Q(cmd_ready));

  // register port: acknowledge one clk_reg cycle after the request, read data 0
  sg13g2_dfrbpq_1 ack_flop (.CLK(clk_reg), .D(reg_req), .RESET_B(rst_reg_n), .Q(reg_ack));

endmodule
