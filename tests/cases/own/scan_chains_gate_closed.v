// the scan flush's small netlist with the clock gate's test enable tied low, so that chain 2 never shifts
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
  wire core_leaf;
  wire core_branch_1, core_branch_2, core_branch_3;
  wire core_leaf_deep;
  wire gated_clk;
  wire reg_leaf;
  wire reg_scan_en;
  wire scan_in_1;
  wire c0_0, c0_1, c0_2;
  wire c1_0, c1_0_hold, c1_1;
  wire c2_0, c2_1, c2_2, c2_3;
  wire c3_0, c3_0_n, c3_1;
  wire c4_0, c4_1;
  wire c5_0, c5_1;
  wire c6_0, c6_1;
  wire c7_0, c7_1;
  wire c8_0, c8_1, c8_2;

  sg13g2_tielo tie (.L_LO(low));
  assign cmd_ready = low;
  assign vid_valid = low;
  assign vid_last = low;
  assign reg_ack = low;
  assign reg_irq = low;
  assign vid_data = 64'd0;
  assign reg_rdata = 32'd0;

  // clock tree: a leaf for clk_core and one four levels deeper, a gated branch, a leaf for clk_reg
  sg13g2_buf_8 core_buffer (.A(clk_core), .X(core_leaf));
  sg13g2_buf_8 core_branch_buffer_1 (.A(core_leaf), .X(core_branch_1));
  sg13g2_buf_8 core_branch_buffer_2 (.A(core_branch_1), .X(core_branch_2));
  sg13g2_buf_8 core_branch_buffer_3 (.A(core_branch_2), .X(core_branch_3));
  sg13g2_buf_8 core_leaf_buffer_deep (.A(core_branch_3), .X(core_leaf_deep));
  sg13g2_slgcp_1 u_gate (.CLK(clk_core), .GATE(low), .SCE(low), .GCLK(gated_clk));
  sg13g2_buf_4 reg_buffer (.A(clk_reg), .X(reg_leaf));

  // chain 0: three flops, the last one four levels deeper in the tree, output buffer
  sg13g2_sdfrbpq_1 c0_f0 (.CLK(core_leaf), .D(c0_0), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(c0_0));
  sg13g2_sdfrbpq_1 c0_f1 (.CLK(core_leaf), .D(c0_1), .RESET_B(rst_core_n), .SCD(c0_0), .SCE(scan_en), .Q(c0_1));
  sg13g2_sdfrbpq_2 c0_f2 (.CLK(core_leaf_deep), .D(c0_2), .RESET_B(rst_core_n), .SCD(c0_1), .SCE(scan_en), .Q(c0_2));
  sg13g2_buf_4 scan_out_0_buffer (.A(c0_2), .X(scan_out[0]));

  // chain 1: input buffer and a hold delay cell on the scan path
  sg13g2_buf_2 scan_in_1_buffer (.A(scan_in[1]), .X(scan_in_1));
  sg13g2_sdfrbpq_1 c1_f0 (.CLK(core_leaf), .D(c1_0), .RESET_B(rst_core_n), .SCD(scan_in_1), .SCE(scan_en), .Q(c1_0));
  sg13g2_dlygate4sd3_1 hold1 (.A(c1_0), .X(c1_0_hold));
  sg13g2_sdfrbpq_1 c1_f1 (.CLK(core_leaf), .D(c1_1), .RESET_B(rst_core_n), .SCD(c1_0_hold), .SCE(scan_en), .Q(c1_1));
  assign scan_out[1] = c1_1;

  // chain 2: four flops behind the clock gate
  sg13g2_sdfrbpq_1 c2_f0 (.CLK(gated_clk), .D(c2_0), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(c2_0));
  sg13g2_sdfrbpq_1 c2_f1 (.CLK(gated_clk), .D(c2_1), .RESET_B(rst_core_n), .SCD(c2_0), .SCE(scan_en), .Q(c2_1));
  sg13g2_sdfrbpq_1 c2_f2 (.CLK(gated_clk), .D(c2_2), .RESET_B(rst_core_n), .SCD(c2_1), .SCE(scan_en), .Q(c2_2));
  sg13g2_sdfrbpq_1 c2_f3 (.CLK(gated_clk), .D(c2_3), .RESET_B(rst_core_n), .SCD(c2_2), .SCE(scan_en), .Q(c2_3));
  assign scan_out[2] = c2_3;

  // chain 3: an inverter on the scan path, so the chain inverts
  sg13g2_sdfrbpq_1 c3_f0 (.CLK(core_leaf), .D(c3_0), .RESET_B(rst_core_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(c3_0));
  sg13g2_inv_1 c3_invert (.A(c3_0), .Y(c3_0_n));
  sg13g2_sdfrbpq_1 c3_f1 (.CLK(core_leaf), .D(c3_1), .RESET_B(rst_core_n), .SCD(c3_0_n), .SCE(scan_en), .Q(c3_1));
  assign scan_out[3] = c3_1;

  // chains 4 to 7: two flops each
  sg13g2_sdfrbpq_1 c4_f0 (.CLK(core_leaf), .D(c4_0), .RESET_B(rst_core_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(c4_0));
  sg13g2_sdfrbpq_1 c4_f1 (.CLK(core_leaf), .D(c4_1), .RESET_B(rst_core_n), .SCD(c4_0), .SCE(scan_en), .Q(c4_1));
  assign scan_out[4] = c4_1;
  sg13g2_sdfrbpq_1 c5_f0 (.CLK(core_leaf), .D(c5_0), .RESET_B(rst_core_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(c5_0));
  sg13g2_sdfrbpq_1 c5_f1 (.CLK(core_leaf), .D(c5_1), .RESET_B(rst_core_n), .SCD(c5_0), .SCE(scan_en), .Q(c5_1));
  assign scan_out[5] = c5_1;
  sg13g2_sdfrbpq_1 c6_f0 (.CLK(core_leaf), .D(c6_0), .RESET_B(rst_core_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(c6_0));
  sg13g2_sdfrbpq_1 c6_f1 (.CLK(core_leaf), .D(c6_1), .RESET_B(rst_core_n), .SCD(c6_0), .SCE(scan_en), .Q(c6_1));
  assign scan_out[6] = c6_1;
  sg13g2_sdfrbpq_1 c7_f0 (.CLK(core_leaf), .D(c7_0), .RESET_B(rst_core_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(c7_0));
  sg13g2_sdfrbpq_1 c7_f1 (.CLK(core_leaf), .D(c7_1), .RESET_B(rst_core_n), .SCD(c7_0), .SCE(scan_en), .Q(c7_1));
  assign scan_out[7] = c7_1;

  // chain 8: three flops on clk_reg, with a buffered scan enable
  sg13g2_buf_2 scan_en_buffer (.A(scan_en), .X(reg_scan_en));
  sg13g2_sdfrbpq_1 c8_f0 (.CLK(reg_leaf), .D(c8_0), .RESET_B(rst_reg_n), .SCD(scan_in[8]), .SCE(reg_scan_en), .Q(c8_0));
  sg13g2_sdfrbpq_1 c8_f1 (.CLK(reg_leaf), .D(c8_1), .RESET_B(rst_reg_n), .SCD(c8_0), .SCE(reg_scan_en), .Q(c8_1));
  sg13g2_sdfrbpq_1 c8_f2 (.CLK(reg_leaf), .D(c8_2), .RESET_B(rst_reg_n), .SCD(c8_1), .SCE(reg_scan_en), .Q(c8_2));
  assign scan_out[8] = c8_2;

endmodule
