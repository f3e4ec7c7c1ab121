module rfe_span_split
  import rfe_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,
  input  logic  span_valid,
  output logic  span_ready,
  input  span_t span,
  output logic  word_valid,
  input  logic  word_ready,
  output word_t word,
  output logic  busy
);

  // span queue
  span_t      queue [2];
  logic       queue_read;
  logic       queue_write;
  logic [1:0] queue_count;
  span_t      head;
  logic       head_pop;

  // word generation
  logic       started;
  logic [6:0] next_word;
  logic [6:0] word_index;
  logic [6:0] first_word;
  logic [6:0] last_word;
  logic [12:0] last_pixel;
  logic       head_last;
  logic       generate_valid;
  logic       generate_moves;
  word_t      generated;
  logic [63:0] start_mask;
  logic [63:0] end_mask;

  // output skid
  logic       spare_valid;
  word_t      spare;
  logic       spare_load;
  logic       spare_clk;

  assign span_ready = queue_count != 2'd2;
  assign head = queue[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (span_valid && span_ready) begin
        queue_write <= !queue_write;
      end

      if (head_pop) begin
        queue_read <= !queue_read;
      end

      if (span_valid && span_ready && !head_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (head_pop && !(span_valid && span_ready)) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid && span_ready) begin
      queue[queue_write] <= span;
    end
  end

  assign last_pixel = 13'(head.x_end - 14'd1);
  assign first_word = head.x_start[12:6];
  assign last_word = last_pixel[12:6];
  assign word_index = started ? next_word : first_word;
  assign head_last = head.end_marker || word_index == last_word;
  assign start_mask = word_index == first_word ? {64{1'b1}} << head.x_start[5:0] : {64{1'b1}};
  assign end_mask = word_index == last_word ? {64{1'b1}} >> (6'd63 - last_pixel[5:0]) : {64{1'b1}};

  assign generate_valid = queue_count != 2'd0;
  assign generate_moves = generate_valid && !spare_valid;
  assign head_pop = generate_moves && head_last;

  always_comb begin
    generated.end_marker = head.end_marker;
    generated.first = !started && !head.end_marker;
    generated.line = head.line;
    generated.word = head.end_marker ? 7'd0 : word_index;
    generated.edge_mask = head.end_marker ? 64'd0 : start_mask & end_mask;
    generated.tile_row = head.tile_row;
    generated.mask_row = head.mask_row;
    generated.rop = head.rop;
    generated.pattern_select = head.pattern_select;
    generated.mask_select = head.mask_select;
    generated.pattern = '0;
    generated.source = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (generate_moves) begin
      started <= !head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_moves) begin
      next_word <= word_index + 7'd1;
    end
  end

  // word output with a skid register, so that word_ready reaches no further than this stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!word_valid || word_ready) begin
        word_valid <= spare_valid || generate_moves;
        spare_valid <= 1'b0;
      end else if (generate_moves) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!word_valid || word_ready) begin
      word <= spare_valid ? spare : generated;
    end
  end

  assign spare_load = word_valid && !word_ready && generate_moves;

  rfe_clock_gate u_spare_clock_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= generated;
  end

  assign busy = queue_count != 2'd0 || word_valid || spare_valid;

endmodule
