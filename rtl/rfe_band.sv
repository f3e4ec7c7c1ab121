module rfe_band (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             issue_valid,
  input  logic [2:0]       issue_bank,
  input  logic [8:0]       issue_address,

  input  logic             writeback_valid,
  input  logic [2:0]       writeback_bank,
  input  logic [8:0]       writeback_address,
  input  logic             writeback_clear,
  input  logic [63:0]      result,

  input  logic             clear_busy,
  input  logic [8:0]       clear_address,

  output logic [3:0][63:0] pair_read_data
);

  logic [7:0]       read_load;
  logic [7:0]       write_load;
  logic [7:0]       bank_reading;
  logic [7:0][63:0] bank_read_data;
  logic [3:0][63:0] pair_write_data;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_load[bank] = issue_valid & (issue_bank == bank[2:0]);
      write_load[bank] = writeback_valid & (writeback_bank == bank[2:0]);
    end
  end

  // banks with their address registers
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [8:0] address;
    logic       enable;
    logic       write;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= clear_busy | read_load[bank] | write_load[bank];
      end
    end

    always_ff @(posedge clk) begin
      write <= clear_busy | write_load[bank];
      if (clear_busy) begin
        address <= clear_address;
      end else if (read_load[bank]) begin
        address <= issue_address;
      end else if (write_load[bank]) begin
        address <= writeback_address;
      end
    end

    assign bank_reading[bank] = enable & ~write;

    rfe_sram_512x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (pair_write_data[bank/2]),
      .read_data  (bank_read_data[bank])
    );
  end

  // pair read-data and write-data registers
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic        read_pending;
    logic        read_odd;
    logic        in_use;
    logic        gated_clk;
    logic [63:0] read_data;
    logic [63:0] write_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= bank_reading[2*pair] | bank_reading[2*pair+1];
      end
    end

    always_ff @(posedge clk) begin
      read_odd <= bank_reading[2*pair+1];
    end

    assign in_use = read_pending | write_load[2*pair] | write_load[2*pair+1] | clear_busy;

    rfe_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (in_use),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // either register may load while only the other is in use, since its value is not used then
    always_ff @(posedge gated_clk) begin
      read_data <= read_odd ? bank_read_data[2*pair+1] : bank_read_data[2*pair];
      write_data <= (writeback_clear | clear_busy) ? '0 : result;
    end

    assign pair_read_data[pair] = read_data;
    assign pair_write_data[pair] = write_data;
  end

  interlock_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid && writeback_valid && issue_bank == writeback_bank));

endmodule
