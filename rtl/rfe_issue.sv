module rfe_issue
  import rfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  output logic        word_ready,
  input  word_t       word,
  input  logic        render_buffer,

  input  logic        drain_busy,
  input  logic        drain_request,
  input  logic        drain_buffer,
  input  logic [10:0] drain_index,
  output logic        drain_grant,
  output logic        drain_data_valid,
  output logic        drain_in_flight,

  output logic        drain_slot,
  output logic        issue_valid,
  output logic [2:0]  issue_bank,
  output logic [8:0]  issue_address,
  output logic [63:0] issue_pattern,
  output logic [63:0] issue_source,
  output logic [63:0] issue_edge_mask,
  output logic [7:0]  issue_rop,

  output logic        writeback_valid,
  output logic [2:0]  writeback_bank,
  output logic [8:0]  writeback_address,
  output logic        writeback_clear,

  output logic        clear_busy,
  output logic [8:0]  clear_address,

  output logic        write_idle,
  output logic        word_written
);

  typedef struct packed {
    logic [2:0]  bank;
    logic [7:0]  address_in_buffer;
    logic [63:0] edge_mask;
    logic [7:0]  rop;
    logic [63:0] pattern;
    logic [63:0] source;
  } entry_t;

  entry_t incoming;
  entry_t skid;
  entry_t candidate;
  logic   skid_valid;
  logic   candidate_valid;
  logic   candidate_free;
  logic   accept;

  logic [8:0] candidate_address;
  logic [2:0] drain_bank;
  logic [8:0] drain_address;
  logic [1:0] slot_phase;
  logic [3:0] address_match;
  logic       bank_conflict;
  logic       render_fire;

  // words issued in the last five cycles, stage 1 the newest
  logic [5:1] inflight_render;
  logic [5:1] inflight_drain;
  logic [2:0] inflight_bank [1:4];
  logic [8:0] inflight_address [1:4];

  // clear pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // input skid buffer, end markers dropped
  assign word_ready = ~skid_valid;
  assign accept = word_valid & ~skid_valid & ~word.end_marker;
  assign candidate_free = ~candidate_valid | render_fire;

  assign incoming.bank = word.word[2:0] + word.line[2:0];
  assign incoming.address_in_buffer = {word.line, word.word[6:3]};
  assign incoming.edge_mask = word.edge_mask;
  assign incoming.rop = word.rop;
  assign incoming.pattern = word.pattern;
  assign incoming.source = word.source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      if (candidate_free) begin
        candidate_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= incoming;
    end
    if (candidate_free) begin
      candidate <= skid_valid ? skid : incoming;
    end
  end

  // drain slot, every fourth cycle while the drain owns a buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  assign drain_slot = drain_busy & (slot_phase == 2'd0);

  // interlock
  assign candidate_address = {render_buffer, candidate.address_in_buffer};

  // drain words are left out: they hold the other buffer and sit in slot phase
  always_comb begin
    for (int stage = 1; stage <= 4; stage++) begin
      address_match[stage-1] = inflight_render[stage]
                             & (inflight_bank[stage] == candidate.bank)
                             & (inflight_address[stage] == candidate_address);
    end
  end

  assign bank_conflict = inflight_render[4] & (inflight_bank[4] == candidate.bank);
  assign render_fire = candidate_valid & ~drain_slot & ~clear_busy & ~|address_match & ~bank_conflict;

  // a slot whose write-back belongs to a render word stays empty
  assign drain_grant = drain_slot & drain_request & ~inflight_render[4];

  // issue port, shared by render and drain
  assign drain_bank = drain_index[2:0] + drain_index[9:7];
  assign drain_address = {drain_buffer, drain_index[10:7], drain_index[6:3]};

  assign issue_valid = render_fire | drain_grant;
  assign issue_bank = drain_slot ? drain_bank : candidate.bank;
  assign issue_address = drain_slot ? drain_address : candidate_address;
  assign issue_pattern = candidate.pattern;
  assign issue_source = candidate.source;
  assign issue_edge_mask = candidate.edge_mask;
  assign issue_rop = candidate.rop;

  // in-flight words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_render <= '0;
      inflight_drain <= '0;
    end else begin
      inflight_render <= {inflight_render[4:1], render_fire};
      inflight_drain <= {inflight_drain[4:1], drain_grant};
    end
  end

  always_ff @(posedge clk) begin
    inflight_bank[1] <= issue_bank;
    inflight_address[1] <= issue_address;
    for (int stage = 2; stage <= 4; stage++) begin
      inflight_bank[stage] <= inflight_bank[stage-1];
      inflight_address[stage] <= inflight_address[stage-1];
    end
  end

  // write-back four cycles after issue
  assign writeback_valid = inflight_render[4] | inflight_drain[4];
  assign writeback_bank = inflight_bank[4];
  assign writeback_address = inflight_address[4];
  assign writeback_clear = inflight_drain[4];

  assign drain_data_valid = inflight_drain[4];
  assign drain_in_flight = |inflight_drain;

  assign write_idle = ~skid_valid & ~candidate_valid & ~|inflight_render;
  assign word_written = inflight_render[5];

endmodule
