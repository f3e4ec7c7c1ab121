module rfe_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        band_start,
  input  logic        band_end,
  input  logic        band_buffer,
  output logic [1:0]  buffer_free,
  output logic        drain_busy,
  output logic        band_done,

  output logic        drain_request,
  output logic        drain_buffer,
  output logic [10:0] drain_index,
  input  logic        drain_grant,
  input  logic        drain_data_valid,
  input  logic        drain_in_flight,
  input  logic [63:0] result,

  input  logic        hold_vid,
  output logic        vid_valid,
  input  logic        vid_ready,
  output logic [63:0] vid_data,
  output logic        vid_last
);

  localparam int FIFO_DEPTH = 4;

  logic [1:0] buffer_rendering;
  logic [1:0] buffer_draining;
  logic [1:0] start_select;
  logic [1:0] end_select;
  logic [1:0] done_select;
  logic       active;
  logic       all_read;
  logic       finished;
  logic       read_in_flight;

  logic             fifo_clk;
  logic             read_clk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       fifo_count;
  logic             push;
  logic             pop;
  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [FIFO_DEPTH-1:0]       fifo_last;

  // buffer ownership
  assign start_select = band_start ? (band_buffer ? 2'b10 : 2'b01) : 2'b00;
  assign end_select = band_end ? (band_buffer ? 2'b10 : 2'b01) : 2'b00;
  assign done_select = finished ? (drain_buffer ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_rendering <= '0;
      buffer_draining <= '0;
      drain_buffer <= 1'b0;
      band_done <= 1'b0;
    end else begin
      buffer_rendering <= (buffer_rendering | start_select) & ~end_select;
      buffer_draining <= (buffer_draining | end_select) & ~done_select;
      band_done <= finished;
      if (finished) begin
        drain_buffer <= ~drain_buffer;
      end
    end
  end

  assign buffer_free = ~buffer_rendering & ~buffer_draining;
  assign drain_busy = |buffer_draining;

  // raster-order reads, each cleared by its own write-back
  assign active = buffer_draining[drain_buffer];
  assign finished = active & all_read & ~drain_in_flight;
  assign drain_request = active & ~all_read & ({1'b0, fifo_count} + {3'b000, read_in_flight} < 4'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_index <= '0;
      all_read <= 1'b0;
      read_in_flight <= 1'b0;
    end else begin
      if (drain_grant) begin
        drain_index <= drain_index + 11'd1;
      end
      if (drain_grant & (&drain_index)) begin
        all_read <= 1'b1;
      end else if (finished) begin
        all_read <= 1'b0;
      end
      read_in_flight <= drain_grant | (read_in_flight & ~drain_data_valid);
    end
  end

  // output fifo
  assign push = drain_data_valid;
  assign pop = (fifo_count != 3'd0) & ~hold_vid & (~vid_valid | vid_ready);

  rfe_clock_gate u_fifo_clock_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk)
  );

  // the last word is the only one pushed after the final read was granted
  always_ff @(posedge fifo_clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (write_pointer == entry[1:0]) begin
        fifo_data[entry] <= result;
        fifo_last[entry] <= all_read;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // video link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_valid <= 1'b0;
    end else if (pop) begin
      vid_valid <= 1'b1;
    end else if (vid_ready) begin
      vid_valid <= 1'b0;
    end
  end

  rfe_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      vid_data <= '0;
      vid_last <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 2'd1;
      vid_data <= fifo_data[read_pointer];
      vid_last <= fifo_last[read_pointer];
    end
  end

endmodule
