`timescale 1ns/1ps

module rfe_gate_checker (
  input logic gated_clk,
  input logic enable,
  input logic scan_en,
  input logic test_mode,
  input logic armed
);

  // scan_en is the block's port and not the cell's test pin, so a test pin stuck high fails here too
  a_gated_clk_enable: assert property (@(posedge gated_clk) disable iff (!armed || test_mode)
    enable || scan_en)
    else begin
      $display("BENCH FAIL %0.1f ns: clock gate %m: gated edge with enable and scan_en low", $realtime);
      $error("gated clock edge with enable and scan_en low");
    end

endmodule
