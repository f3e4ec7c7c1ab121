module rfe_cmd_in
  import rfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic         hold_cmd,
  input  logic         clear_busy,

  output logic         trap_valid,
  input  logic         trap_ready,
  output trap_t        trap,

  output logic         load_valid,
  output logic [127:0] load_data,

  input  logic         front_idle,
  input  logic         render_idle,
  input  logic [1:0]   buffer_free,

  output logic         band_open,
  output logic [15:0]  band_y,
  output logic         render_buffer,
  output logic         band_start,
  output logic         band_end,
  output logic         band_buffer,

  output logic         error_valid,
  output logic [3:0]   error_cause,
  output logic [3:0]   error_opcode,

  output logic         trap_accepted
);

  // skid buffer: head word and one spare
  logic [127:0] head_word;
  logic [127:0] spare_word;
  logic         head_valid;
  logic         spare_valid;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         head_valid_next;
  logic         spare_valid_next;

  // decode state
  logic         top_valid;
  logic [105:0] top_fields;
  logic [63:0]  edge_fields;
  logic         top_load;
  logic         edge_load;
  logic         top_clk;
  logic         edge_clk;
  logic         trap_valid_q;
  logic         load_valid_q;
  logic         band_open_q;
  logic [15:0]  band_y_q;
  logic         render_buffer_q;
  logic         next_buffer;

  // decode of the head word
  logic [3:0]   opcode;
  logic         is_top;
  logic         is_edges;
  logic         is_load;
  logic         is_geometry;
  logic         geometry_bad;
  logic         is_band_start;
  logic         is_band_end;
  logic         is_reserved;
  logic         decode_enable;

  // actions
  logic         drop_top;
  logic         store_top;
  logic         orphan_edges;
  logic         no_band;
  logic         complete_trap;
  logic         issue_load;
  logic         drop_geometry;
  logic         bad_band_start;
  logic         open_band;
  logic         bad_band_end;
  logic         close_band;
  logic         drop_reserved;
  logic         error_now;
  logic [3:0]   cause_now;

  // skid buffer
  // Both data registers load straight from the port whenever their slot is
  // free, so cmd_data sees one mux and cmd_valid only steers the valid bits.
  assign push = cmd_valid && ready_q;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid || push;
      spare_valid_next = 1'b0;
    end else if (push) begin
      if (head_valid) begin
        spare_valid_next = 1'b1;
      end else begin
        head_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= !(head_valid_next && spare_valid_next) && !hold_cmd && !clear_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head_word <= spare_valid ? spare_word : cmd_data;
    end
    if (!spare_valid) begin
      spare_word <= cmd_data;
    end
  end

  assign cmd_ready = ready_q;

  // opcode decode
  assign opcode = head_word[127:124];
  assign is_top = opcode == OP_TRAP_TOP;
  assign is_edges = opcode == OP_TRAP_EDGES;
  assign is_geometry = opcode == OP_TILE_GEOMETRY || opcode == OP_MASK_GEOMETRY;
  assign is_load = opcode == OP_BRUSH || opcode == OP_TILE_ROW || opcode == OP_MASK_ROW || is_geometry;
  assign is_band_start = opcode == OP_BAND_START;
  assign is_band_end = opcode == OP_BAND_END;
  assign is_reserved = opcode == 4'h0 || opcode >= 4'hA;

  // origin must lie below width and height
  always_comb begin
    if (opcode == OP_TILE_GEOMETRY) begin
      geometry_bad = head_word[37:32] > head_word[5:0] || head_word[53:48] > head_word[13:8];
    end else begin
      geometry_bad = head_word[37:32] > head_word[5:0] || head_word[55:48] > head_word[15:8];
    end
  end

  // A stored TRAP_TOP that is not followed by TRAP_EDGES is dropped in a cycle
  // of its own, and the new word is decoded in the next, so one cycle never
  // reports two errors.
  assign decode_enable = head_valid && !load_valid_q;
  assign drop_top = decode_enable && top_valid && !is_edges;
  assign store_top = decode_enable && !top_valid && is_top && !trap_valid_q;
  assign orphan_edges = decode_enable && is_edges && !top_valid;
  assign no_band = decode_enable && is_edges && top_valid && !band_open_q;
  assign complete_trap = decode_enable && is_edges && top_valid && band_open_q;
  assign issue_load = decode_enable && !top_valid && is_load && !(is_geometry && geometry_bad) && front_idle && !trap_valid_q;
  assign drop_geometry = decode_enable && !top_valid && is_geometry && geometry_bad;
  assign bad_band_start = decode_enable && !top_valid && is_band_start && band_open_q;
  assign open_band = decode_enable && !top_valid && is_band_start && !band_open_q && buffer_free[next_buffer] && render_idle;
  assign bad_band_end = decode_enable && !top_valid && is_band_end && !band_open_q;
  assign close_band = decode_enable && !top_valid && is_band_end && band_open_q && render_idle && !trap_valid_q;
  assign drop_reserved = decode_enable && !top_valid && is_reserved;

  // a load leaves the buffer at the end of its pulse
  assign pop = load_valid_q || store_top || orphan_edges || no_band || complete_trap || drop_geometry || bad_band_start || open_band || bad_band_end || close_band || drop_reserved;

  // trapezoid assembly
  assign top_load = head_valid && is_top && !trap_valid_q;
  assign edge_load = head_valid && is_edges && !trap_valid_q;

  rfe_clock_gate u_top_clock_gate (
    .clk       (clk),
    .enable    (top_load),
    .scan_en   (scan_en),
    .gated_clk (top_clk)
  );

  rfe_clock_gate u_edge_clock_gate (
    .clk       (clk),
    .enable    (edge_load),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge top_clk) begin
    top_fields <= {head_word[123:114], head_word[95:32], head_word[31:0]};
  end

  always_ff @(posedge edge_clk) begin
    edge_fields <= head_word[63:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid <= 1'b0;
      trap_valid_q <= 1'b0;
      trap_accepted <= 1'b0;
    end else begin
      if (store_top) begin
        top_valid <= 1'b1;
      end else if (drop_top || no_band || complete_trap) begin
        top_valid <= 1'b0;
      end
      if (complete_trap) begin
        trap_valid_q <= 1'b1;
      end else if (trap_ready) begin
        trap_valid_q <= 1'b0;
      end
      trap_accepted <= trap_valid_q && trap_ready;
    end
  end

  assign trap_valid = trap_valid_q;
  assign trap.rop = top_fields[105:98];
  assign trap.pattern_select = top_fields[97];
  assign trap.mask_select = top_fields[96];
  assign trap.left_slope = top_fields[95:64];
  assign trap.right_slope = top_fields[63:32];
  assign trap.top = top_fields[31:16];
  assign trap.height = top_fields[15:0];
  assign trap.left = edge_fields[63:32];
  assign trap.right = edge_fields[31:0];

  // load pulse carries the head word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= issue_load;
    end
  end

  assign load_valid = load_valid_q;
  assign load_data = head_word;

  // band sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_open_q <= 1'b0;
      band_y_q <= 16'd0;
      render_buffer_q <= 1'b0;
      next_buffer <= 1'b0;
    end else begin
      if (open_band) begin
        band_open_q <= 1'b1;
        band_y_q <= head_word[15:0];
        render_buffer_q <= next_buffer;
        next_buffer <= !next_buffer;
      end else if (close_band) begin
        band_open_q <= 1'b0;
      end
    end
  end

  assign band_open = band_open_q;
  assign band_y = band_y_q;
  assign render_buffer = render_buffer_q;

  // the drain takes and hands over buffers at the edge where the band opens or closes
  assign band_start = open_band;
  assign band_end = close_band;
  assign band_buffer = open_band ? next_buffer : render_buffer_q;

  // error report
  always_comb begin
    cause_now = ERR_OPCODE;
    if (drop_top) begin
      cause_now = ERR_LOST_EDGES;
    end else if (orphan_edges) begin
      cause_now = ERR_ORPHAN_EDGES;
    end else if (no_band) begin
      cause_now = ERR_NO_BAND;
    end else if (bad_band_start || bad_band_end) begin
      cause_now = ERR_BAND_SEQUENCE;
    end else if (drop_geometry) begin
      cause_now = ERR_GEOMETRY;
    end
  end

  assign error_now = drop_top || orphan_edges || no_band || drop_geometry || bad_band_start || bad_band_end || drop_reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_cause <= 4'd0;
      error_opcode <= 4'd0;
    end else begin
      error_valid <= error_now;
      if (error_now) begin
        error_cause <= cause_now;
        error_opcode <= drop_top ? OP_TRAP_TOP : opcode;
      end
    end
  end

endmodule
