module rfe_rop (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             drain_slot,
  input  logic [1:0]       issue_pair,
  input  logic [63:0]      issue_pattern,
  input  logic [63:0]      issue_source,
  input  logic [63:0]      issue_edge_mask,
  input  logic [7:0]       issue_rop,

  input  logic [3:0][63:0] pair_read_data,
  output logic [63:0]      result
);

  logic [63:0] issue_if_one;
  logic [63:0] issue_if_zero;
  logic [63:0] destination;

  // result bit for D = 1 and D = 0, stages loaded at e0, e1 and e2
  logic [2:0][63:0] result_if_one;
  logic [2:0][63:0] result_if_zero;
  logic [2:0][1:0]  pair;

  // rop3 on pattern and source, pixels outside the edge mask keep D
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      issue_if_one[bit_index] = ~issue_edge_mask[bit_index]
                              | issue_rop[{issue_pattern[bit_index], issue_source[bit_index], 1'b1}];
      issue_if_zero[bit_index] = issue_edge_mask[bit_index]
                               & issue_rop[{issue_pattern[bit_index], issue_source[bit_index], 1'b0}];
    end
  end

  // a drain read passes D unchanged
  always_ff @(posedge clk) begin
    result_if_one[0] <= drain_slot ? '1 : issue_if_one;
    result_if_zero[0] <= drain_slot ? '0 : issue_if_zero;
    pair[0] <= issue_pair;
    result_if_one[2:1] <= result_if_one[1:0];
    result_if_zero[2:1] <= result_if_zero[1:0];
    pair[2:1] <= pair[1:0];
  end

  // pair mux and merge
  assign destination = pair_read_data[pair[2]];

  always_ff @(posedge clk) begin
    result <= (destination & result_if_one[2]) | (~destination & result_if_zero[2]);
  end

endmodule
