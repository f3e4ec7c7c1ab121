`timescale 1ns/1ps

// every clock gate, at its kit cell
bind sg13g2_slgcp_1 rfe_gate_checker u_gate_checker (
  .gated_clk (GCLK),
  .enable    (GATE),
  .scan_en   (rfe_tb.scan_en),
  .test_mode (rfe_tb.test_mode),
  .armed     (rfe_tb.u_check.armed)
);

// register bridge payload
bind rfe_reg_bridge rfe_bridge_checker u_bridge_checker (
  .clk_reg    (clk_reg),
  .clk_core   (clk_core),
  .armed      (rfe_tb.u_check.armed),
  .test_mode  (rfe_tb.test_mode),
  .rst_reg_n  (rst_reg_n),
  .start      (start),
  .abandon    (abandon),
  .hold_write (hold_write),
  .hold_addr  (hold_addr),
  .hold_wdata (hold_wdata),
  .take       (take),
  .write_q    (write_q),
  .addr_q     (addr_q),
  .wdata_q    (wdata_q),
  .read_done  (read_done),
  .rdata_hold (rdata_hold)
);
