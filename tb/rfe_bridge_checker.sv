`timescale 1ns/1ps

module rfe_bridge_checker (
  input logic        clk_reg,
  input logic        clk_core,
  input logic        armed,
  input logic        test_mode,
  input logic        rst_reg_n,
  input logic        start,
  input logic        abandon,
  input logic        hold_write,
  input logic [15:0] hold_addr,
  input logic [31:0] hold_wdata,
  input logic        take,
  input logic        write_q,
  input logic [15:0] addr_q,
  input logic [31:0] wdata_q,
  input logic        read_done,
  input logic [31:0] rdata_hold
);

  // clk_reg side
  a_hold_load_on_start: assert property (@(posedge clk_reg) disable iff (!armed)
    !start |=> $stable({hold_write, hold_addr, hold_wdata}))
    else begin
      $display("BENCH FAIL %0.1f ns: register bridge: request payload changed without start", $realtime);
      $error("request payload changed without start");
    end

  // The register side's decisions may change only at a clk_reg edge, or in its own reset. A core
  // reset that reached them between edges would let some of their registers see it and others not.
  realtime reg_edge_time = -1.0;

  always @(posedge clk_reg)
    reg_edge_time = $realtime;

  always @(start or abandon)
    if (armed && !test_mode && rst_reg_n && $realtime != reg_edge_time) begin
      $display("BENCH FAIL %0.1f ns: register bridge: start or abandon changed between clk_reg edges", $realtime);
      $error("start or abandon changed between clk_reg edges");
    end

  // clk_core side
  a_payload_load_on_take: assert property (@(posedge clk_core) disable iff (!armed)
    !take |=> $stable({write_q, addr_q, wdata_q}))
    else begin
      $display("BENCH FAIL %0.1f ns: register bridge: access payload changed without take", $realtime);
      $error("write_q, addr_q or wdata_q changed without take");
    end

  a_rdata_load_on_read: assert property (@(posedge clk_core) disable iff (!armed)
    !read_done |=> $stable(rdata_hold))
    else begin
      $display("BENCH FAIL %0.1f ns: register bridge: read data changed without read_done", $realtime);
      $error("rdata_hold changed without read_done");
    end

endmodule
