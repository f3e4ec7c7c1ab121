`timescale 1ns/1ps

module rfe_port_checker (
  input logic         clk_core,
  input logic         clk_reg,
  input logic         rst_core_n,
  input logic         rst_reg_n,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic [127:0] cmd_data,
  input logic         vid_valid,
  input logic         vid_ready,
  input logic [63:0]  vid_data,
  input logic         vid_last,
  input logic         reg_req,
  input logic         reg_write,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic [31:0]  reg_rdata,
  input logic         reg_ack,
  input logic         reg_irq
);

  int failures = 0;
  bit armed = 1'b0;

  function automatic void report(string message);
    if (!armed)
      return;
    failures++;
    $display("BENCH FAIL %0.1f ns: port check: %s", $realtime, message);
  endfunction

  // last clock and reset edges
  realtime core_edge = -1.0;
  realtime reg_edge = -1.0;
  realtime core_reset_edge = -1.0;
  realtime reg_reset_edge = -1.0;

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_reg) reg_edge = $realtime;
  always @(rst_core_n) core_reset_edge = $realtime;
  always @(rst_reg_n) reg_reset_edge = $realtime;

  // sampling points half a nanosecond after each falling edge, where every port is settled
  // and holds the value that the next rising edge will see
  logic core_tick = 1'b0;
  logic reg_tick = 1'b0;

  always @(negedge clk_core) begin
    #0.5;
    core_tick = 1'b1;
    #0.5;
    core_tick = 1'b0;
  end

  always @(negedge clk_reg) begin
    #0.5;
    reg_tick = 1'b1;
    #0.5;
    reg_tick = 1'b0;
  end

  // video link, as a source
  a_vid_valid_hold: assert property (@(posedge core_tick) disable iff (!rst_core_n || !armed)
    vid_valid && !vid_ready |=> vid_valid)
    else begin report("vid_valid fell before the word moved"); $error("vid_valid fell before the word moved"); end

  a_vid_data_stable: assert property (@(posedge core_tick) disable iff (!rst_core_n || !armed)
    vid_valid && !vid_ready |=> $stable(vid_data) && $stable(vid_last))
    else begin report("vid_data or vid_last changed while waiting"); $error("vid_data or vid_last changed while waiting"); end

  // command link, the bench's own side
  a_cmd_valid_hold: assert property (@(posedge core_tick) disable iff (!rst_core_n || !armed)
    cmd_valid && !cmd_ready |=> cmd_valid && $stable(cmd_data))
    else begin report("bench lowered cmd_valid or changed cmd_data while waiting"); $error("bench command source broke the link rule"); end

  // register handshake; the block sees at a rising edge what the previous tick sampled
  a_ack_after_req: assert property (@(posedge reg_tick) disable iff (!rst_reg_n || !armed)
    $rose(reg_ack) |-> $past(reg_req))
    else begin report("reg_ack rose without a request"); $error("reg_ack rose without a request"); end

  a_ack_falls_after_req: assert property (@(posedge reg_tick) disable iff (!rst_reg_n || !armed)
    $fell(reg_ack) |-> !$past(reg_req))
    else begin report("reg_ack fell while reg_req was high"); $error("reg_ack fell while reg_req was high"); end

  a_rdata_stable: assert property (@(posedge reg_tick) disable iff (!rst_reg_n || !armed)
    reg_ack && $past(reg_ack) |-> $stable(reg_rdata))
    else begin report("reg_rdata changed while reg_ack was high"); $error("reg_rdata changed while reg_ack was high"); end

  a_write_rdata_zero: assert property (@(posedge reg_tick) disable iff (!rst_reg_n || !armed)
    $rose(reg_ack) && $past(reg_write) |-> reg_rdata == 32'd0)
    else begin report("reg_rdata not 0 on a write"); $error("reg_rdata not 0 on a write"); end

  a_req_hold: assert property (@(posedge reg_tick) disable iff (!rst_reg_n || !armed)
    $past(reg_req) && !reg_ack |-> reg_req && $stable(reg_write) && $stable(reg_addr) && $stable(reg_wdata))
    else begin report("bench dropped or changed a request before reg_ack"); $error("bench register master broke the handshake"); end

  a_req_after_ack_low: assert property (@(posedge reg_tick) disable iff (!rst_reg_n || !armed)
    $rose(reg_req) |-> !reg_ack)
    else begin report("bench raised reg_req while reg_ack was high"); $error("bench register master broke the handshake"); end

  // outputs held low in reset, checked at both clock edges and just after the reset falls
  always @(posedge clk_core or negedge clk_core) begin
    if (!rst_core_n && $realtime != core_reset_edge && (cmd_ready || vid_valid))
      report("cmd_ready or vid_valid high during rst_core_n");
  end

  always @(posedge clk_reg or negedge clk_reg) begin
    if (!rst_reg_n && $realtime != reg_reset_edge && (reg_ack || reg_irq))
      report("reg_ack or reg_irq high during rst_reg_n");
  end

  always @(negedge rst_core_n) begin
    #0.5;
    if (!rst_core_n && (cmd_ready || vid_valid))
      report("cmd_ready or vid_valid not low 0.5 ns after rst_core_n fell");
  end

  always @(negedge rst_reg_n) begin
    #0.5;
    if (!rst_reg_n && (reg_ack || reg_irq))
      report("reg_ack or reg_irq not low 0.5 ns after rst_reg_n fell");
  end

  // outputs change only at their own clock edge or a reset edge
  realtime core_change = -1.0;
  realtime reg_change = -1.0;

  always @(cmd_ready or vid_valid or vid_data or vid_last)
    core_change = $realtime;

  always @(reg_ack or reg_rdata or reg_irq)
    reg_change = $realtime;

  always @(posedge core_tick) begin
    if (core_change > 0 && core_change != core_edge && core_change != core_reset_edge)
      report($sformatf("a clk_core output changed at %0.3f ns, away from a clk_core edge", core_change));
    core_change = -1.0;
  end

  always @(posedge reg_tick) begin
    if (reg_change > 0 && reg_change != reg_edge && reg_change != reg_reset_edge && reg_change != core_reset_edge)
      report($sformatf("a clk_reg output changed at %0.3f ns, away from a clk_reg edge", reg_change));
    reg_change = -1.0;
  end

endmodule
