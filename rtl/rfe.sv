module rfe #(
  parameter int NUM_STEPPERS = 1
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         vid_valid,
  input  logic         vid_ready,
  output logic [63:0]  vid_data,
  output logic         vid_last,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import rfe_pkg::*;

  // resets
  logic core_rst_n;
  logic reg_rst_n;
  logic core_alive;

  rfe_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rfe_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  // The core reset as the register side sees it: both edges of the pin are synchronized, so that
  // every register-side decision takes the assertion at one clk_reg edge.
  rfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .data_in  (rst_core_n),
    .data_out (core_alive)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // control and status nets
  logic        hold_cmd;
  logic        hold_vid;
  logic        irq_core;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic        clear_busy;
  logic        write_idle;
  logic        word_written;
  logic [1:0]  buffer_free;
  logic        drain_busy;
  logic        band_done;
  logic        band_open;
  logic [15:0] band_y;
  logic        render_buffer;
  logic        band_start;
  logic        band_end;
  logic        band_buffer;
  logic        error_valid;
  logic [3:0]  error_cause;
  logic [3:0]  error_opcode;
  logic        trap_accepted;
  logic        front_idle;
  logic        render_idle;

  // command input
  logic         trap_valid;
  logic         trap_ready;
  trap_t        trap;
  logic         load_valid;
  logic [127:0] load_data;

  rfe_cmd_in u_cmd_in (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .hold_cmd      (hold_cmd),
    .clear_busy    (clear_busy),
    .trap_valid    (trap_valid),
    .trap_ready    (trap_ready),
    .trap          (trap),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .front_idle    (front_idle),
    .render_idle   (render_idle),
    .buffer_free   (buffer_free),
    .band_open     (band_open),
    .band_y        (band_y),
    .render_buffer (render_buffer),
    .band_start    (band_start),
    .band_end      (band_end),
    .band_buffer   (band_buffer),
    .error_valid   (error_valid),
    .error_cause   (error_cause),
    .error_opcode  (error_opcode),
    .trap_accepted (trap_accepted)
  );

  // edge steppers
  logic [NUM_STEPPERS-1:0] stepper_trap_valid;
  logic [NUM_STEPPERS-1:0] stepper_trap_ready;
  trap_t                   stepper_trap;
  logic [NUM_STEPPERS-1:0] stepper_span_valid;
  logic [NUM_STEPPERS-1:0] stepper_span_ready;
  span_t [NUM_STEPPERS-1:0] stepper_span;
  logic [NUM_STEPPERS-1:0] stepper_busy;
  logic [5:0]              tile_height_minus_1;
  logic [5:0]              tile_origin_y;
  logic [7:0]              mask_height_minus_1;
  logic [7:0]              mask_origin_y;

  for (genvar index = 0; index < NUM_STEPPERS; index++) begin : g_stepper
    rfe_stepper #(
      .INDEX (index)
    ) u_stepper (
      .clk                 (clk_core),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .trap_valid          (stepper_trap_valid[index]),
      .trap_ready          (stepper_trap_ready[index]),
      .trap                (stepper_trap),
      .band_y              (band_y),
      .tile_height_minus_1 (tile_height_minus_1),
      .tile_origin_y       (tile_origin_y),
      .mask_height_minus_1 (mask_height_minus_1),
      .mask_origin_y       (mask_origin_y),
      .span_valid          (stepper_span_valid[index]),
      .span_ready          (stepper_span_ready[index]),
      .span                (stepper_span[index]),
      .busy                (stepper_busy[index])
    );
  end

  // span order and split
  logic  span_valid;
  logic  span_ready;
  span_t span;
  logic  span_order_busy;
  logic  split_word_valid;
  logic  split_word_ready;
  word_t split_word;
  logic  split_busy;

  rfe_span_order #(
    .NUM_STEPPERS (NUM_STEPPERS)
  ) u_span_order (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .trap_valid         (trap_valid),
    .trap_ready         (trap_ready),
    .trap               (trap),
    .stepper_trap_valid (stepper_trap_valid),
    .stepper_trap_ready (stepper_trap_ready),
    .stepper_trap       (stepper_trap),
    .stepper_span_valid (stepper_span_valid),
    .stepper_span_ready (stepper_span_ready),
    .stepper_span       (stepper_span),
    .span_valid         (span_valid),
    .span_ready         (span_ready),
    .span               (span),
    .busy               (span_order_busy)
  );

  rfe_span_split u_span_split (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .span_valid (span_valid),
    .span_ready (span_ready),
    .span       (span),
    .word_valid (split_word_valid),
    .word_ready (split_word_ready),
    .word       (split_word),
    .busy       (split_busy)
  );

  // aligners
  logic  pattern_word_valid;
  logic  pattern_word_ready;
  word_t pattern_word;
  logic  pattern_busy;
  logic  render_word_valid;
  logic  render_word_ready;
  word_t render_word;
  logic  halftone_busy;

  rfe_pattern u_pattern (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .load_valid          (load_valid),
    .load_data           (load_data),
    .band_y              (band_y),
    .in_valid            (split_word_valid),
    .in_ready            (split_word_ready),
    .in_word             (split_word),
    .out_valid           (pattern_word_valid),
    .out_ready           (pattern_word_ready),
    .out_word            (pattern_word),
    .tile_height_minus_1 (tile_height_minus_1),
    .tile_origin_y       (tile_origin_y),
    .busy                (pattern_busy)
  );

  rfe_halftone u_halftone (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .load_valid          (load_valid),
    .load_data           (load_data),
    .band_y              (band_y),
    .in_valid            (pattern_word_valid),
    .in_ready            (pattern_word_ready),
    .in_word             (pattern_word),
    .out_valid           (render_word_valid),
    .out_ready           (render_word_ready),
    .out_word            (render_word),
    .mask_height_minus_1 (mask_height_minus_1),
    .mask_origin_y       (mask_origin_y),
    .busy                (halftone_busy)
  );

  assign front_idle = ~(|stepper_busy) & ~span_order_busy & ~split_busy & ~pattern_busy & ~halftone_busy;
  assign render_idle = front_idle & write_idle;

  // write path
  logic             drain_request;
  logic             drain_buffer;
  logic [10:0]      drain_index;
  logic             drain_grant;
  logic             drain_data_valid;
  logic             drain_in_flight;
  logic             drain_slot;
  logic             issue_valid;
  logic [2:0]       issue_bank;
  logic [8:0]       issue_address;
  logic [63:0]      issue_pattern;
  logic [63:0]      issue_source;
  logic [63:0]      issue_edge_mask;
  logic [7:0]       issue_rop;
  logic             writeback_valid;
  logic [2:0]       writeback_bank;
  logic [8:0]       writeback_address;
  logic             writeback_clear;
  logic [8:0]       clear_address;
  logic [3:0][63:0] pair_read_data;
  logic [63:0]      result;

  rfe_issue u_issue (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .word_valid        (render_word_valid),
    .word_ready        (render_word_ready),
    .word              (render_word),
    .render_buffer     (render_buffer),
    .drain_busy        (drain_busy),
    .drain_request     (drain_request),
    .drain_buffer      (drain_buffer),
    .drain_index       (drain_index),
    .drain_grant       (drain_grant),
    .drain_data_valid  (drain_data_valid),
    .drain_in_flight   (drain_in_flight),
    .drain_slot        (drain_slot),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_address     (issue_address),
    .issue_pattern     (issue_pattern),
    .issue_source      (issue_source),
    .issue_edge_mask   (issue_edge_mask),
    .issue_rop         (issue_rop),
    .writeback_valid   (writeback_valid),
    .writeback_bank    (writeback_bank),
    .writeback_address (writeback_address),
    .writeback_clear   (writeback_clear),
    .clear_busy        (clear_busy),
    .clear_address     (clear_address),
    .write_idle        (write_idle),
    .word_written      (word_written)
  );

  rfe_band u_band (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_address     (issue_address),
    .writeback_valid   (writeback_valid),
    .writeback_bank    (writeback_bank),
    .writeback_address (writeback_address),
    .writeback_clear   (writeback_clear),
    .result            (result),
    .clear_busy        (clear_busy),
    .clear_address     (clear_address),
    .pair_read_data    (pair_read_data)
  );

  rfe_rop u_rop (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .drain_slot      (drain_slot),
    .issue_pair      (issue_bank[2:1]),
    .issue_pattern   (issue_pattern),
    .issue_source    (issue_source),
    .issue_edge_mask (issue_edge_mask),
    .issue_rop       (issue_rop),
    .pair_read_data  (pair_read_data),
    .result          (result)
  );

  rfe_drain u_drain (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .band_start       (band_start),
    .band_end         (band_end),
    .band_buffer      (band_buffer),
    .buffer_free      (buffer_free),
    .drain_busy       (drain_busy),
    .band_done        (band_done),
    .drain_request    (drain_request),
    .drain_buffer     (drain_buffer),
    .drain_index      (drain_index),
    .drain_grant      (drain_grant),
    .drain_data_valid (drain_data_valid),
    .drain_in_flight  (drain_in_flight),
    .result           (result),
    .hold_vid         (hold_vid),
    .vid_valid        (vid_valid),
    .vid_ready        (vid_ready),
    .vid_data         (vid_data),
    .vid_last         (vid_last)
  );

  // registers
  rfe_regs u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .hold_cmd      (hold_cmd),
    .hold_vid      (hold_vid),
    .irq           (irq_core),
    .clear_busy    (clear_busy),
    .render_busy   (~render_idle),
    .band_open     (band_open),
    .drain_busy    (drain_busy),
    .buffer_free   (buffer_free),
    .render_buffer (render_buffer),
    .band_done     (band_done),
    .error_valid   (error_valid),
    .error_cause   (error_cause),
    .error_opcode  (error_opcode),
    .trap_accepted (trap_accepted),
    .word_written  (word_written)
  );

  rfe_reg_bridge u_reg_bridge (
    .clk_reg      (clk_reg),
    .rst_reg_n    (reg_rst_n),
    .core_alive   (core_alive),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .reg_irq      (reg_irq),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .irq_core     (irq_core)
  );

endmodule
