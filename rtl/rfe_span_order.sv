module rfe_span_order
  import rfe_pkg::*;
#(
  parameter int NUM_STEPPERS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    trap_valid,
  output logic                    trap_ready,
  input  trap_t                   trap,
  output logic [NUM_STEPPERS-1:0] stepper_trap_valid,
  input  logic [NUM_STEPPERS-1:0] stepper_trap_ready,
  output trap_t                   stepper_trap,
  input  logic [NUM_STEPPERS-1:0] stepper_span_valid,
  output logic [NUM_STEPPERS-1:0] stepper_span_ready,
  input  span_t [NUM_STEPPERS-1:0] stepper_span,
  output logic                    span_valid,
  input  logic                    span_ready,
  output span_t                   span,
  output logic                    busy
);

  localparam int INDEX_WIDTH = NUM_STEPPERS > 1 ? $clog2(NUM_STEPPERS) : 1;
  localparam int COUNT_WIDTH = $clog2(NUM_STEPPERS + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(NUM_STEPPERS - 1);

  logic [INDEX_WIDTH-1:0] give_index;
  logic [INDEX_WIDTH-1:0] take_index;
  logic [COUNT_WIDTH-1:0] in_flight;
  logic                   trap_moves;
  logic                   marker_moves;

  // hand-out in turn
  assign stepper_trap = trap;
  assign trap_ready = stepper_trap_ready[give_index];
  assign trap_moves = trap_valid && trap_ready;

  always_comb begin
    stepper_trap_valid = '0;
    stepper_trap_valid[give_index] = trap_valid;
  end

  // spans from the oldest trapezoid
  assign span_valid = stepper_span_valid[take_index];
  assign span = stepper_span[take_index];
  assign marker_moves = span_valid && span_ready && span.end_marker;

  always_comb begin
    stepper_span_ready = '0;
    stepper_span_ready[take_index] = span_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      give_index <= '0;
      take_index <= '0;
      in_flight <= '0;
    end else begin
      if (trap_moves) begin
        give_index <= give_index == LAST_INDEX ? '0 : give_index + 1'b1;
      end

      if (marker_moves) begin
        take_index <= take_index == LAST_INDEX ? '0 : take_index + 1'b1;
      end

      if (trap_moves && !marker_moves) begin
        in_flight <= in_flight + 1'b1;
      end else if (marker_moves && !trap_moves) begin
        in_flight <= in_flight - 1'b1;
      end
    end
  end

  assign busy = in_flight != '0;

endmodule
