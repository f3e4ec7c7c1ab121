module rfe_stepper
  import rfe_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trap_valid,
  output logic        trap_ready,
  input  trap_t       trap,
  input  logic [15:0] band_y,
  input  logic [5:0]  tile_height_minus_1,
  input  logic [5:0]  tile_origin_y,
  input  logic [7:0]  mask_height_minus_1,
  input  logic [7:0]  mask_origin_y,
  output logic        span_valid,
  input  logic        span_ready,
  output span_t       span,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    CLIP,
    PREP,
    SETUP,
    STEP,
    MARK,
    WAIT
  } state_t;

  localparam logic signed [47:0] PRODUCT_LIMIT = 48'sh0010_0000_0000;
  localparam logic signed [21:0] BAND_WIDTH = 22'sd8192;

  state_t state;

  logic [7:0]  rop;
  logic        pattern_select;
  logic        mask_select;
  logic [15:0] top;
  logic [15:0] height;
  logic [31:0] left_edge;
  logic [31:0] right_edge;
  logic [31:0] left_slope;
  logic [31:0] right_slope;

  logic [15:0] first_line;
  logic [16:0] last_line;
  logic        no_line;

  logic [15:0] multiplier;
  logic [4:0]  setup_count;
  logic [47:0] left_acc;
  logic [47:0] right_acc;
  logic [16:0] tile_dividend;
  logic [16:0] mask_dividend;
  logic [5:0]  tile_row;
  logic [7:0]  mask_row;
  logic [3:0]  line;
  logic [3:0]  lines_left;

  logic        round_valid;
  logic        round_end;
  logic [3:0]  round_line;
  logic [5:0]  round_tile_row;
  logic [7:0]  round_mask_row;
  logic signed [21:0] round_left;
  logic signed [21:0] round_right;

  logic        stepper_clk;
  logic        advance;

  // saturate a product of skipped lines and slope at 2^20 pixels
  function automatic logic [37:0] clamp_product(input logic signed [47:0] product);
    if (product > PRODUCT_LIMIT) begin
      return PRODUCT_LIMIT[37:0];
    end else if (product < -PRODUCT_LIMIT) begin
      return 38'(-PRODUCT_LIMIT);
    end else begin
      return product[37:0];
    end
  endfunction

  // clip a pixel bound to the band width
  function automatic logic [13:0] clip_bound(input logic signed [21:0] bound);
    if (bound < 0) begin
      return 14'd0;
    end else if (bound > BAND_WIDTH) begin
      return 14'd8192;
    end else begin
      return bound[13:0];
    end
  endfunction

  rfe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (state != IDLE || trap_valid),
    .scan_en   (scan_en),
    .gated_clk (stepper_clk)
  );

  assign trap_ready = state == IDLE;
  assign busy = state != IDLE;
  assign advance = !span_valid || span_ready;

  // band clipping
  logic [15:0] clip_first;
  logic [16:0] clip_bottom;
  logic [16:0] band_bottom;
  logic        prep_empty;
  logic [6:0]  tile_height;
  logic [8:0]  mask_height;

  assign clip_first = top > band_y ? top : band_y;
  assign clip_bottom = {1'b0, top} + {1'b0, height} - 17'd1;
  assign band_bottom = {1'b0, band_y} + 17'd15;
  assign prep_empty = no_line || {1'b0, first_line} > last_line;
  assign tile_height = {1'b0, tile_height_minus_1} + 7'd1;
  assign mask_height = {1'b0, mask_height_minus_1} + 9'd1;

  // restoring remainder steps
  logic [6:0] tile_trial;
  logic [8:0] mask_trial;

  assign tile_trial = {tile_row, tile_dividend[16]};
  assign mask_trial = {mask_row, mask_dividend[16]};

  // rounding and clipping
  logic [21:0] left_ceiling;
  logic [21:0] right_ceiling;
  logic        round_nonempty;

  assign left_ceiling = 22'((left_acc[37:0] + 38'h0_FFFF) >> 16);
  assign right_ceiling = 22'((right_acc[37:0] + 38'h0_FFFF) >> 16);
  assign round_nonempty = round_left < round_right && round_right > 0 && round_left < BAND_WIDTH;

  // control
  always_ff @(posedge stepper_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (trap_valid) begin
            state <= CLIP;
          end
        end
        CLIP: begin
          state <= PREP;
        end
        PREP: begin
          if (prep_empty) begin
            state <= MARK;
          end else begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_count == 5'd16) begin
            state <= STEP;
          end
        end
        STEP: begin
          if (advance && lines_left == 4'd0) begin
            state <= MARK;
          end
        end
        MARK: begin
          if (advance) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (span_valid && span_ready && span.end_marker) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // trapezoid capture and clipping
  always_ff @(posedge stepper_clk) begin
    if (state == IDLE) begin
      rop <= trap.rop;
      pattern_select <= trap.pattern_select;
      mask_select <= trap.mask_select;
      top <= trap.top;
      height <= trap.height;
      left_edge <= trap.left;
      right_edge <= trap.right;
      left_slope <= trap.left_slope;
      right_slope <= trap.right_slope;
    end

    if (state == CLIP) begin
      first_line <= clip_first;
      last_line <= clip_bottom < band_bottom ? clip_bottom : band_bottom;
      no_line <= height == 16'd0;
    end
  end

  // setup and stepping loop
  always_ff @(posedge stepper_clk) begin
    case (state)
      PREP: begin
        multiplier <= first_line - top;
        setup_count <= 5'd0;
        left_acc <= '0;
        right_acc <= '0;
        tile_dividend <= {1'b0, first_line} + 17'(tile_height - {1'b0, tile_origin_y});
        mask_dividend <= {1'b0, first_line} + 17'(mask_height - {1'b0, mask_origin_y});
        tile_row <= '0;
        mask_row <= '0;
        line <= first_line[3:0] - band_y[3:0];
        lines_left <= last_line[3:0] - first_line[3:0];
      end
      SETUP: begin
        setup_count <= setup_count + 5'd1;

        if (setup_count == 5'd16) begin
          left_acc[37:0] <= {{6{left_edge[31]}}, left_edge} + clamp_product(left_acc);
          right_acc[37:0] <= {{6{right_edge[31]}}, right_edge} + clamp_product(right_acc);
        end else begin
          multiplier <= {multiplier[14:0], 1'b0};
          left_acc <= {left_acc[46:0], 1'b0} + (multiplier[15] ? {{16{left_slope[31]}}, left_slope} : 48'd0);
          right_acc <= {right_acc[46:0], 1'b0} + (multiplier[15] ? {{16{right_slope[31]}}, right_slope} : 48'd0);
        end

        tile_dividend <= {tile_dividend[15:0], 1'b0};
        mask_dividend <= {mask_dividend[15:0], 1'b0};
        tile_row <= tile_trial >= tile_height ? 6'(tile_trial - tile_height) : tile_trial[5:0];
        mask_row <= mask_trial >= mask_height ? 8'(mask_trial - mask_height) : mask_trial[7:0];
      end
      STEP: begin
        if (advance) begin
          left_acc[37:0] <= left_acc[37:0] + {{6{left_slope[31]}}, left_slope};
          right_acc[37:0] <= right_acc[37:0] + {{6{right_slope[31]}}, right_slope};
          tile_row <= tile_row == tile_height_minus_1 ? 6'd0 : tile_row + 6'd1;
          mask_row <= mask_row == mask_height_minus_1 ? 8'd0 : mask_row + 8'd1;
          line <= line + 4'd1;
          lines_left <= lines_left - 4'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // rounding stage
  always_ff @(posedge stepper_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (advance) begin
      round_valid <= state == STEP || state == MARK;
    end
  end

  always_ff @(posedge stepper_clk) begin
    if (advance) begin
      round_end <= state == MARK;
      if (state == MARK) begin
        round_line <= '0;
        round_tile_row <= '0;
        round_mask_row <= '0;
        round_left <= '0;
        round_right <= '0;
      end else begin
        round_line <= line;
        round_tile_row <= tile_row;
        round_mask_row <= mask_row;
        round_left <= left_ceiling;
        round_right <= right_ceiling;
      end
    end
  end

  // clipping stage and span output
  always_ff @(posedge stepper_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (advance) begin
      span_valid <= round_valid && (round_end || round_nonempty);
    end
  end

  always_ff @(posedge stepper_clk) begin
    if (advance) begin
      span.end_marker <= round_end;
      span.line <= round_line;
      span.x_start <= clip_bound(round_left);
      span.x_end <= clip_bound(round_right);
      span.tile_row <= round_tile_row;
      span.mask_row <= round_mask_row;
      span.rop <= rop;
      span.pattern_select <= pattern_select;
      span.mask_select <= mask_select;
    end
  end

endmodule
