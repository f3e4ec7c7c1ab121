module rfe_halftone
  import rfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] load_data,
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  band_y,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         in_valid,
  output logic         in_ready,
  input  word_t        in_word,
  output logic         out_valid,
  input  logic         out_ready,
  output word_t        out_word,
  output logic [7:0]   mask_height_minus_1,
  output logic [7:0]   mask_origin_y,
  output logic         busy
);

  typedef enum logic [1:0] {
    BUILD_DONE,
    BUILD_CAPTURE,
    BUILD_DOUBLE
  } build_t;

  logic aligner_clk;

  // loads
  logic row_load;
  logic geometry_load;

  assign row_load = load_valid && load_data[127:124] == OP_MASK_ROW;
  assign geometry_load = load_valid && load_data[127:124] == OP_MASK_GEOMETRY;

  // mask geometry
  logic [5:0]   width_minus_1;
  logic [6:0]   width;
  logic [7:0]   copy_length;
  logic [63:0]  width_mask;
  logic [5:0]   start_offset;

  // residues of 2^(6+i) modulo the width
  logic [3:0]   prep_count;
  logic [5:0]   prep_residue;
  logic [5:0]   residue [7];

  // first stage: input word and mask copy
  logic         s0_valid;
  // verilator lint_off UNUSEDSIGNAL
  word_t        s0_word;
  // verilator lint_on UNUSEDSIGNAL
  build_t       build_state;
  logic [127:0] mask_copy;
  logic [6:0]   copy_span;
  logic [5:0]   phase_sum [2];
  logic [5:0]   span_phase;
  logic [5:0]   phase;
  logic [63:0]  read_data;
  logic         read_request;

  // second stage: coarse window
  logic         w1_valid;
  word_t        w1_word;
  logic [6:0]   w1_extra;
  logic [2:0]   w1_shift;

  logic         s0_moves;
  logic         w1_moves;
  logic         out_moves;

  assign out_moves = !out_valid || out_ready;
  assign w1_moves = w1_valid && out_moves;
  assign s0_moves = s0_valid && build_state == BUILD_DONE && (!w1_valid || w1_moves);
  assign in_ready = !s0_valid || s0_moves;
  assign busy = s0_valid || w1_valid || out_valid;

  rfe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load_valid || in_valid || busy || prep_count != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (aligner_clk)
  );

  // addition modulo the width, both operands below it
  function automatic logic [5:0] add_mod(input logic [5:0] a, input logic [5:0] b, input logic [6:0] modulus);
    logic [6:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum >= modulus ? 6'(sum - modulus) : sum[5:0];
  endfunction

  assign width = {1'b0, width_minus_1} + 7'd1;
  assign copy_length = {1'b0, width} + 8'd63;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      width_mask[i] = 6'(i) <= width_minus_1;
    end
  end

  always_ff @(posedge aligner_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_minus_1 <= '0;
      mask_height_minus_1 <= '0;
      mask_origin_y <= '0;
      start_offset <= '0;
    end else begin
      if (geometry_load) begin
        width_minus_1 <= load_data[5:0];
        mask_height_minus_1 <= load_data[15:8];
        mask_origin_y <= load_data[55:48];
        start_offset <= load_data[37:32] == 6'd0 ? 6'd0 : load_data[5:0] + 6'd1 - load_data[37:32];
      end
    end
  end

  // residue table, built in 12 cycles after a geometry load by modular doubling
  always_ff @(posedge aligner_clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_count <= '0;
      prep_residue <= '0;
      for (int i = 0; i < 7; i++) begin
        residue[i] <= '0;
      end
    end else if (geometry_load) begin
      prep_count <= 4'd12;
      prep_residue <= load_data[5:0] == 6'd0 ? 6'd0 : 6'd1;
    end else if (prep_count != 4'd0) begin
      prep_count <= prep_count - 4'd1;
      prep_residue <= add_mod(prep_residue, prep_residue, width);
      if (prep_count <= 4'd7) begin
        for (int i = 0; i < 6; i++) begin
          residue[i] <= residue[i + 1];
        end
        residue[6] <= add_mod(prep_residue, prep_residue, width);
      end
    end
  end

  // mask SRAM: loads write, and the row of a span's first word is read while that word waits at the input
  assign read_request = in_valid && in_word.first && in_word.mask_select && !in_word.end_marker;

  rfe_sram_256x64 u_mask_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (row_load || read_request),
    .write      (row_load),
    .address    (row_load ? load_data[71:64] : in_word.mask_row),
    .write_data (load_data[63:0]),
    .read_data  (read_data)
  );

  // first stage
  always_ff @(posedge aligner_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      build_state <= BUILD_DONE;
    end else begin
      if (in_valid && in_ready) begin
        s0_valid <= 1'b1;
        if (read_request) begin
          build_state <= BUILD_CAPTURE;
        end else begin
          build_state <= BUILD_DONE;
        end
      end else begin
        if (s0_moves) begin
          s0_valid <= 1'b0;
        end

        case (build_state)
          BUILD_CAPTURE: begin
            // the residue table takes 12 cycles after a geometry load, and a stepper's setup alone is longer
            a_table_ready: assert (prep_count == 4'd0);
            build_state <= BUILD_DOUBLE;
          end
          BUILD_DOUBLE: begin
            if ({copy_span, 1'b0} >= copy_length) begin
              build_state <= BUILD_DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge aligner_clk) begin
    if (in_valid && in_ready) begin
      s0_word <= in_word;
    end

    // periodic copy: the masked row, then doubled until it covers the width plus 63 bits
    case (build_state)
      BUILD_CAPTURE: begin
        mask_copy <= {64'd0, read_data & width_mask};
        copy_span <= width;
        phase_sum[0] <= add_mod(add_mod(s0_word.word[0] ? residue[0] : 6'd0, s0_word.word[1] ? residue[1] : 6'd0, width),
                                add_mod(s0_word.word[2] ? residue[2] : 6'd0, s0_word.word[3] ? residue[3] : 6'd0, width), width);
        phase_sum[1] <= add_mod(add_mod(s0_word.word[4] ? residue[4] : 6'd0, s0_word.word[5] ? residue[5] : 6'd0, width),
                                add_mod(s0_word.word[6] ? residue[6] : 6'd0, start_offset, width), width);
      end
      BUILD_DOUBLE: begin
        mask_copy <= mask_copy | (mask_copy << copy_span);
        copy_span <= {copy_span[5:0], 1'b0};
      end
      default: begin
      end
    endcase

    if (s0_moves) begin
      span_phase <= add_mod(phase, residue[0], width);
    end
  end

  // phase of the word: (64 word - origin x) mod width
  assign phase = s0_word.first ? add_mod(phase_sum[0], phase_sum[1], width) : span_phase;

  // coarse window stage
  always_ff @(posedge aligner_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else if (s0_moves) begin
      w1_valid <= 1'b1;
    end else if (w1_moves) begin
      w1_valid <= 1'b0;
    end
  end

  always_ff @(posedge aligner_clk) begin
    if (s0_moves) begin
      w1_word <= s0_word;
      if (s0_word.end_marker) begin
        w1_word.source <= '0;
        w1_extra <= '0;
        w1_shift <= '0;
      end else if (s0_word.mask_select) begin
        {w1_extra, w1_word.source} <= mask_copy[8 * phase[5:3] +: 71];
        w1_shift <= phase[2:0];
      end else begin
        w1_word.source <= {64{1'b1}};
        w1_extra <= '0;
        w1_shift <= '0;
      end
    end
  end

  // fine window stage and output
  logic [63:0] w1_window;

  assign w1_window = 64'({w1_extra, w1_word.source} >> w1_shift);

  always_ff @(posedge aligner_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (w1_moves) begin
      out_valid <= 1'b1;
    end else if (out_moves) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge aligner_clk) begin
    if (w1_moves) begin
      out_word <= w1_word;
      out_word.source <= w1_window[63:0];
    end
  end

endmodule
