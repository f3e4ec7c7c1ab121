`timescale 1ns/1ps

module rfe_tb;

  // opcodes
  localparam logic [3:0] OP_TRAP_TOP = 4'h1;
  localparam logic [3:0] OP_TRAP_EDGES = 4'h2;
  localparam logic [3:0] OP_BRUSH = 4'h3;
  localparam logic [3:0] OP_TILE_ROW = 4'h4;
  localparam logic [3:0] OP_MASK_ROW = 4'h5;
  localparam logic [3:0] OP_TILE_GEOMETRY = 4'h6;
  localparam logic [3:0] OP_MASK_GEOMETRY = 4'h7;
  localparam logic [3:0] OP_BAND_START = 4'h8;
  localparam logic [3:0] OP_BAND_END = 4'h9;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_ERROR_INFO = 16'h0014;
  localparam logic [15:0] REG_BAND_COUNT = 16'h0018;
  localparam logic [15:0] REG_TRAP_COUNT = 16'h001C;
  localparam logic [15:0] REG_WORD_COUNT = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h5246_4531;

  localparam int BAND_WORDS = 2048;
  localparam int CLEAR_CYCLES = 512;
  localparam real RESET_NS = 100.0;

  // random streams
  localparam int STREAM_MAIN = 0;
  localparam int STREAM_CMD = 1;
  localparam int STREAM_VID = 2;
  localparam int STREAM_REG = 3;
  localparam int STREAM_POLL = 4;
  localparam int STREAM_CHAOS = 5;
  localparam int STREAM_DATA = 6;

  // ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic vid_valid;
  logic vid_ready;
  logic [63:0] vid_data;
  logic vid_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic reg_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  rfe dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .vid_valid(vid_valid),
    .vid_ready(vid_ready),
    .vid_data(vid_data),
    .vid_last(vid_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rfe_port_checker u_check (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .vid_valid(vid_valid),
    .vid_ready(vid_ready),
    .vid_data(vid_data),
    .vid_last(vid_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .reg_irq(reg_irq)
  );

  // run settings
  string test_name;
  string case_list;
  string case_dir;
  int seed;
  real core_period;
  real reg_period;
  real reg_phase;
  real watchdog_us;
  int gap_pct;
  int gap_max;
  int ready_pct;
  int stall_permille;
  int stall_max;
  int poll;
  int align_phase;
  int errors = 0;
  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // failure reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_check.failures;
    $display("FIGURE cycles %0d", core_cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // xorshift streams, so each process draws its own sequence for a given seed
  logic [63:0] rng [0:7];

  function automatic logic [31:0] random_word(int stream);
    logic [63:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    logic [31:0] r;
    r = random_word(stream);
    return low + int'(r % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] random_long(int stream);
    return {random_word(stream), random_word(stream)};
  endfunction

  function automatic void seed_streams();
    for (int i = 0; i < 8; i++) begin
      rng[i] = 64'h9E37_79B9_7F4A_7C15 * 64'(seed * 8 + i + 1);
      for (int k = 0; k < 8; k++)
        void'(random_word(i));
    end
  endfunction

  // command source
  logic [127:0] cmd_queue [$];
  longint cmd_enqueued = 0;
  longint cmd_accepted = 0;
  longint cmd_accept_cycle [longint];
  bit cmd_log = 1'b0;
  bit cmd_flush = 1'b0;
  int cmd_gap = 0;

  function automatic void push_command(logic [127:0] word);
    cmd_queue.push_back(word);
    cmd_enqueued++;
  endfunction

  // inputs are driven at the falling edge, so the block samples them half a cycle later without a race
  initial begin : command_source
    bit offered;
    bit ready_seen;
    offered = 1'b0;
    ready_seen = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    forever begin
      @(negedge clk_core);
      if (offered && ready_seen && rst_core_n) begin
        if (cmd_log)
          cmd_accept_cycle[cmd_accepted] = core_cycle;
        cmd_accepted++;
        void'(cmd_queue.pop_front());
        offered = 1'b0;
        if (random_range(STREAM_CMD, 0, 99) < gap_pct)
          cmd_gap = random_range(STREAM_CMD, 1, gap_max);
        else if (gap_pct > 0 && random_range(STREAM_CMD, 0, 999) == 0)
          cmd_gap = random_range(STREAM_CMD, 50, 400);
      end
      if (cmd_flush) begin
        cmd_queue.delete();
        cmd_enqueued = cmd_accepted;
        offered = 1'b0;
        cmd_gap = 0;
        cmd_valid = 1'b0;
      end else if (offered) begin
        cmd_valid = 1'b1;
      end else if (cmd_gap > 0) begin
        cmd_gap--;
        cmd_valid = 1'b0;
        cmd_data = {random_long(STREAM_CMD), random_long(STREAM_CMD)};
      end else if (cmd_queue.size() > 0) begin
        cmd_valid = 1'b1;
        cmd_data = cmd_queue[0];
        offered = 1'b1;
      end else begin
        cmd_valid = 1'b0;
      end
      ready_seen = cmd_ready;
    end
  end

  // video sink
  logic [64:0] vid_expect [$];
  bit vid_check = 1'b1;
  longint vid_count = 0;
  longint vid_index = 0;
  longint vid_cycle [0:7];
  bit ready_always = 1'b0;
  bit ready_never = 1'b0;
  int stall_left = 0;

  function automatic void check_video_word(logic [64:0] got);
    logic [64:0] want;
    longint band;
    longint line;
    longint word;
    band = vid_index / BAND_WORDS;
    line = (vid_index % BAND_WORDS) / 128;
    word = vid_index % 128;
    if (vid_expect.size() == 0) begin
      fail($sformatf("video word %0d (band %0d line %0d word %0d) not expected: data %h last %b",
                     vid_index, band, line, word, got[63:0], got[64]));
    end else begin
      want = vid_expect.pop_front();
      if (got != want)
        fail($sformatf("video word %0d (band %0d line %0d word %0d): expected %h last %b, got %h last %b, differing bits %h",
                       vid_index, band, line, word, want[63:0], want[64], got[63:0], got[64], want[63:0] ^ got[63:0]));
    end
    vid_index++;
  endfunction

  function automatic logic next_ready();
    if (ready_never)
      return 1'b0;
    if (ready_always)
      return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_permille > 0 && random_range(STREAM_VID, 0, 999) < stall_permille) begin
      stall_left = random_range(STREAM_VID, 1, stall_max);
      return 1'b0;
    end
    return random_range(STREAM_VID, 0, 99) < ready_pct;
  endfunction

  initial begin : video_sink
    bit ready_driven;
    bit valid_seen;
    logic [64:0] word_seen;
    ready_driven = 1'b0;
    valid_seen = 1'b0;
    word_seen = '0;
    vid_ready = 1'b0;
    forever begin
      @(negedge clk_core);
      if (ready_driven && valid_seen && rst_core_n) begin
        vid_cycle[vid_count % 8] = core_cycle;
        vid_count++;
        if (vid_check)
          check_video_word(word_seen);
      end
      vid_ready = next_ready();
      ready_driven = vid_ready;
      valid_seen = vid_valid;
      word_seen = {vid_last, vid_data};
    end
  end

  // register master
  bit reg_abort = 1'b0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit done);
    int waited;
    int hold;
    result = '0;
    done = 1'b0;
    @(negedge clk_reg);
    waited = 0;
    while (reg_ack && !reg_abort) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 400) begin
        fail("reg_ack stuck high before a request");
        return;
      end
    end
    if (reg_abort)
      return;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort)
        return;
      if (reg_ack)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    result = reg_rdata;
    done = 1'b1;
    reg_done_time = $realtime;

    // the requester may keep reg_req high for a while, and reg_ack must stay high meanwhile
    hold = random_range(STREAM_REG, 0, 3) == 0 ? random_range(STREAM_REG, 1, 3) : 0;
    repeat (hold) begin
      @(negedge clk_reg);
      if (reg_abort)
        return;
      if (!reg_ack || reg_rdata != result)
        fail($sformatf("reg_ack fell or reg_rdata changed while reg_req was held for %h", address));
    end
    reg_req = 1'b0;
    reg_write = random_word(STREAM_REG) % 2 == 0;
    reg_addr = random_word(STREAM_REG);
    reg_wdata = random_word(STREAM_REG);
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort || !reg_ack)
        break;
      waited++;
      if (waited > 400) begin
        fail("reg_ack stayed high after reg_req fell");
        break;
      end
    end
  endtask

  // each buffer is free, rendering for the open band or draining, in every STATUS read
  function automatic void check_status_state(logic [31:0] value, string what);
    if (value[0])
      return;
    if (value[2] && (value[6] ? value[5] : value[4]))
      fail($sformatf("%s: STATUS %h shows the open band's buffer %0d free", what, value, value[6]));
    if (!value[2] && !value[3] && !(value[4] && value[5]))
      fail($sformatf("%s: STATUS %h shows a buffer that is not free with no band open and the drain idle", what, value));
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    repeat (random_range(STREAM_REG, 0, 3)) @(negedge clk_reg);
    reg_access(1'b0, address, random_word(STREAM_REG), value, done);
    if (!done)
      fail($sformatf("read of %h did not complete", address));
    else if (address == REG_STATUS)
      check_status_state(value, "STATUS read");
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] value);
    bit done;
    logic [31:0] result;
    repeat (random_range(STREAM_REG, 0, 3)) @(negedge clk_reg);
    reg_access(1'b1, address, value, result, done);
    if (!done)
      fail($sformatf("write of %h did not complete", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (want & mask))
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, value, want, mask));
  endtask

  // register poller, run beside the command and video traffic
  bit poll_enable = 1'b0;
  bit poll_busy = 1'b0;
  logic [31:0] poll_final [0:4];
  logic [31:0] poll_last [0:4];

  initial begin : register_poller
    logic [31:0] value;
    logic [15:0] address;
    bit done;
    int pick;
    forever begin
      @(posedge clk_reg);
      if (poll_enable) begin
        poll_busy = 1'b1;
        repeat (random_range(STREAM_POLL, 0, 30)) @(posedge clk_reg);
        if (poll_enable) begin
          pick = random_range(STREAM_POLL, 0, 4);
          case (pick)
            0: address = REG_ERROR_INFO;
            1: address = REG_BAND_COUNT;
            2: address = REG_TRAP_COUNT;
            3: address = REG_WORD_COUNT;
            default: address = REG_ID;
          endcase
          reg_access(1'b0, address, random_word(STREAM_POLL), value, done);
          if (done) begin
            if (pick == 4) begin
              if (value != ID_VALUE)
                fail($sformatf("ID read %h during traffic", value));
            end else if (pick == 0) begin
              if (value[31:16] < poll_last[0][31:16] || value[31:16] > poll_final[0][31:16])
                fail($sformatf("error count %0d out of order (last %0d, final %0d)", value[31:16], poll_last[0][31:16], poll_final[0][31:16]));
              poll_last[0] = value;
            end else begin
              if (value < poll_last[pick] || value > poll_final[pick])
                fail($sformatf("counter %h read %0d, last %0d, final %0d", address, value, poll_last[pick], poll_final[pick]));
              poll_last[pick] = value;
            end
          end
        end
        poll_busy = 1'b0;
      end
    end
  end

  task automatic poll_stop();
    poll_enable = 1'b0;
    while (poll_busy)
      @(posedge clk_reg);
  endtask

  // resets
  realtime reset_time = 0.0;
  realtime release_time = 0.0;
  realtime reg_done_time = 0.0;

  // clk_reg edges, the edges at which the open request was high, the edge at which it opened, and
  // the last rise of reg_ack
  longint reg_edges = 0;
  realtime reg_rise_time = 0.0;
  int req_edges = 0;
  longint open_edge = 0;
  realtime ack_rise_time = 0.0;
  longint ack_rise_edge = 0;

  always @(posedge clk_reg) begin
    reg_edges++;
    reg_rise_time = $realtime;
    if (reg_req) begin
      req_edges++;
      if (req_edges == 2)
        open_edge = reg_edges;
    end
  end

  always @(posedge reg_req) begin
    req_edges = 0;
    open_edge = 0;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edge = reg_edges;
  end

  longint irq_rise_edge = 0;

  always @(posedge reg_irq) irq_rise_edge = reg_edges;

  localparam real SAMPLE_WINDOW_NS = 0.01;
  longint first_sample_edge = 0;
  longint last_sample_edge = 0;

  task automatic reset_pulse(input bit core, input bit regside, input real length);
    int offset;
    // a random point inside the clk_core cycle, never on a clock edge
    offset = random_range(STREAM_MAIN, 1, 998);
    if (offset == 500)
      offset = 501;
    #(real'(offset) * core_period / 1000.0);
    if (core)
      cmd_flush = 1'b1;
    if (regside) begin
      reg_abort = 1'b1;
      reg_req = 1'b0;
    end
    if (core)
      rst_core_n = 1'b0;
    if (regside)
      rst_reg_n = 1'b0;
    reset_time = $realtime;
    // E, the first clk_reg edge at which the register side samples the core reset; an assertion at a
    // clk_reg edge may be sampled at that edge or at the next
    first_sample_edge = reg_edges + 1;
    last_sample_edge = reg_edges + 1;
    if ($realtime - reg_rise_time < SAMPLE_WINDOW_NS)
      first_sample_edge = reg_edges;
    if (reg_rise_time + reg_period - $realtime < SAMPLE_WINDOW_NS)
      last_sample_edge = reg_edges + 2;
    #(length);
    if (core)
      rst_core_n = 1'b1;
    if (regside)
      rst_reg_n = 1'b1;
    release_time = $realtime;
    if (core)
      cmd_flush = 1'b0;
    if (regside)
      reg_abort = 1'b0;
  endtask

  // The clear pass holds cmd_ready and vid_valid low after the core reset ends. The earliest rise is
  // at the 515th edge: two synchronizer edges, 512 clear cycles and the cmd_ready register.
  int clear_cycles = 0;

  initial begin : clear_monitor
    longint released;
    forever begin
      @(posedge rst_core_n);
      released = core_cycle;
      forever begin
        @(negedge clk_core or negedge rst_core_n);
        if (!rst_core_n)
          break;
        if (vid_valid)
          fail("vid_valid high during the clear pass");
        if (cmd_ready) begin
          clear_cycles = int'(core_cycle - released);
          if (clear_cycles < CLEAR_CYCLES + 3 || clear_cycles > CLEAR_CYCLES + 16)
            fail($sformatf("cmd_ready rose %0d clk_core cycles after rst_core_n was released, expected %0d to %0d",
                           clear_cycles, CLEAR_CYCLES + 3, CLEAR_CYCLES + 16));
          break;
        end
        if (core_cycle - released > 4000) begin
          fail("cmd_ready never rose after the core reset");
          break;
        end
      end
    end
  end

  task automatic wait_core_ready(input bit quiet);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 4000) begin
        fail("cmd_ready still low 4,000 cycles after the core reset");
        return;
      end
    end while (!cmd_ready);
    if (!quiet)
      $display("note: cmd_ready rose %0d clk_core cycles after rst_core_n was released", clear_cycles);
  endtask

  task automatic fresh_start(input bit both);
    reset_pulse(1'b1, both, RESET_NS);
    wait_core_ready(1'b1);
    vid_expect.delete();
    vid_index = 0;
    vid_check = 1'b1;
    model_reset();
  endtask

  task automatic wait_commands_done(input int limit);
    longint last;
    int idle;
    last = cmd_accepted;
    idle = 0;
    while (cmd_queue.size() > 0) begin
      @(posedge clk_core);
      if (cmd_accepted != last) begin
        last = cmd_accepted;
        idle = 0;
      end else begin
        idle++;
        if (idle > limit) begin
          fail($sformatf("command link stalled for %0d cycles with %0d words waiting", limit, cmd_queue.size()));
          cmd_flush = 1'b1;
          @(posedge clk_core);
          @(posedge clk_core);
          cmd_flush = 1'b0;
          return;
        end
      end
    end
  endtask

  task automatic wait_video_done(input int limit);
    longint last;
    int idle;
    last = vid_count;
    idle = 0;
    while (vid_expect.size() > 0) begin
      @(posedge clk_core);
      if (vid_count != last || stall_left > 0 || ready_never) begin
        last = vid_count;
        idle = 0;
      end else begin
        idle++;
        if (idle > limit) begin
          fail($sformatf("video link idle for %0d cycles with %0d words still expected", limit, vid_expect.size()));
          vid_expect.delete();
          return;
        end
      end
    end
  endtask

  // command words
  function automatic logic [127:0] trap_top_word(logic [7:0] rop, bit pattern, bit mask, logic [31:0] left_slope,
                                                 logic [31:0] right_slope, logic [15:0] top, logic [15:0] height);
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_TRAP_TOP;
    w[123:116] = rop;
    w[115] = pattern;
    w[114] = mask;
    w[95:64] = left_slope;
    w[63:32] = right_slope;
    w[31:16] = top;
    w[15:0] = height;
    return w;
  endfunction

  function automatic logic [127:0] trap_edges_word(logic [31:0] left, logic [31:0] right);
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_TRAP_EDGES;
    w[63:32] = left;
    w[31:0] = right;
    return w;
  endfunction

  function automatic logic [127:0] brush_word(int origin_x, int origin_y, logic [63:0] bits);
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_BRUSH;
    w[70:68] = 3'(origin_y);
    w[66:64] = 3'(origin_x);
    w[63:0] = bits;
    return w;
  endfunction

  function automatic logic [127:0] tile_row_word(int row, logic [63:0] bits);
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_TILE_ROW;
    w[69:64] = 6'(row);
    w[63:0] = bits;
    return w;
  endfunction

  function automatic logic [127:0] mask_row_word(int row, logic [63:0] bits);
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_MASK_ROW;
    w[71:64] = 8'(row);
    w[63:0] = bits;
    return w;
  endfunction

  function automatic logic [127:0] tile_geometry_word(int width, int height, int origin_x, int origin_y);
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_TILE_GEOMETRY;
    w[5:0] = 6'(width - 1);
    w[13:8] = 6'(height - 1);
    w[37:32] = 6'(origin_x);
    w[53:48] = 6'(origin_y);
    return w;
  endfunction

  function automatic logic [127:0] mask_geometry_word(int width, int height, int origin_x, int origin_y);
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_MASK_GEOMETRY;
    w[5:0] = 6'(width - 1);
    w[15:8] = 8'(height - 1);
    w[37:32] = 6'(origin_x);
    w[55:48] = 8'(origin_y);
    return w;
  endfunction

  function automatic logic [127:0] band_start_word(int top);
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_BAND_START;
    w[15:0] = 16'(top);
    return w;
  endfunction

  function automatic logic [127:0] band_end_word();
    logic [127:0] w;
    w = '0;
    w[127:124] = OP_BAND_END;
    return w;
  endfunction

  function automatic logic [127:0] reserved_word(logic [3:0] opcode);
    logic [127:0] w;
    w = {random_long(STREAM_DATA), random_long(STREAM_DATA)};
    w[127:124] = opcode;
    return w;
  endfunction

  // pixel model for the bench's own traffic
  logic [63:0] model_brush;
  int model_brush_x;
  int model_brush_y;
  logic [63:0] model_tile [0:63];
  int model_tile_width;
  int model_tile_height;
  int model_tile_x;
  int model_tile_y;
  logic [63:0] model_mask [0:255];
  int model_mask_width;
  int model_mask_height;
  int model_mask_x;
  int model_mask_y;
  logic [63:0] model_image [0:BAND_WORDS-1];
  int model_band_y;
  longint model_words;
  int model_traps;
  int model_bands;

  function automatic void model_reset();
    model_words = 0;
    model_traps = 0;
    model_bands = 0;
    model_band_y = 0;
    model_brush = '0;
    model_brush_x = 0;
    model_brush_y = 0;
    model_tile_width = 1;
    model_tile_height = 1;
    model_tile_x = 0;
    model_tile_y = 0;
    model_mask_width = 1;
    model_mask_height = 1;
    model_mask_x = 0;
    model_mask_y = 0;
  endfunction

  function automatic int wrap(longint value, int modulus);
    longint r;
    r = value % longint'(modulus);
    if (r < 0)
      r += modulus;
    return int'(r);
  endfunction

  function automatic longint ceil_fixed(longint value);
    longint whole;
    whole = value >>> 16;
    if (value[15:0] != 16'd0)
      whole++;
    return whole;
  endfunction

  function automatic void model_trap(logic [7:0] rop, bit pattern, bit mask, int top, int height,
                                     logic [31:0] left, logic [31:0] right, logic [31:0] left_slope, logic [31:0] right_slope);
    int first;
    int last;
    longint left_edge;
    longint right_edge;
    longint x0;
    longint x1;
    int line;
    int index;
    bit p;
    bit s;
    bit d;
    model_traps++;
    if (height == 0)
      return;
    first = top > model_band_y ? top : model_band_y;
    last = top + height - 1 < model_band_y + 15 ? top + height - 1 : model_band_y + 15;
    for (int y = first; y <= last; y++) begin
      left_edge = longint'($signed(left)) + longint'(y - top) * longint'($signed(left_slope));
      right_edge = longint'($signed(right)) + longint'(y - top) * longint'($signed(right_slope));
      x0 = ceil_fixed(left_edge);
      x1 = ceil_fixed(right_edge);
      if (x0 < 0)
        x0 = 0;
      if (x1 > 8192)
        x1 = 8192;
      if (x0 >= x1)
        continue;
      model_words += (x1 - 1) / 64 - x0 / 64 + 1;
      line = y - model_band_y;
      for (longint x = x0; x < x1; x++) begin
        index = line * 128 + int'(x / 64);
        if (pattern)
          p = model_tile[wrap(y - model_tile_y, model_tile_height)][wrap(x - model_tile_x, model_tile_width)];
        else
          p = model_brush[wrap(y - model_brush_y, 8) * 8 + wrap(x - model_brush_x, 8)];
        if (mask)
          s = model_mask[wrap(y - model_mask_y, model_mask_height)][wrap(x - model_mask_x, model_mask_width)];
        else
          s = 1'b1;
        d = model_image[index][x % 64];
        model_image[index][x % 64] = rop[{p, s, d}];
      end
    end
  endfunction

  // bench traffic: each call queues the words and updates the model in command order
  function automatic void send_trap(logic [7:0] rop, bit pattern, bit mask, int top, int height,
                                    logic [31:0] left, logic [31:0] right, logic [31:0] left_slope, logic [31:0] right_slope);
    push_command(trap_top_word(rop, pattern, mask, left_slope, right_slope, 16'(top), 16'(height)));
    push_command(trap_edges_word(left, right));
    model_trap(rop, pattern, mask, top, height, left, right, left_slope, right_slope);
  endfunction

  function automatic void send_brush(int origin_x, int origin_y, logic [63:0] bits);
    push_command(brush_word(origin_x, origin_y, bits));
    model_brush = bits;
    model_brush_x = origin_x;
    model_brush_y = origin_y;
  endfunction

  function automatic void send_tile(int width, int height, int origin_x, int origin_y);
    push_command(tile_geometry_word(width, height, origin_x, origin_y));
    model_tile_width = width;
    model_tile_height = height;
    model_tile_x = origin_x;
    model_tile_y = origin_y;
    for (int row = 0; row < height; row++) begin
      model_tile[row] = random_long(STREAM_DATA);
      push_command(tile_row_word(row, model_tile[row]));
    end
  endfunction

  function automatic void send_mask(int width, int height, int origin_x, int origin_y);
    push_command(mask_geometry_word(width, height, origin_x, origin_y));
    model_mask_width = width;
    model_mask_height = height;
    model_mask_x = origin_x;
    model_mask_y = origin_y;
    for (int row = 0; row < height; row++) begin
      model_mask[row] = random_long(STREAM_DATA);
      push_command(mask_row_word(row, model_mask[row]));
    end
  endfunction

  function automatic void send_band_start(int top);
    push_command(band_start_word(top));
    model_band_y = top;
    for (int i = 0; i < BAND_WORDS; i++)
      model_image[i] = '0;
  endfunction

  function automatic void send_band_end();
    push_command(band_end_word());
    for (int i = 0; i < BAND_WORDS; i++)
      vid_expect.push_back({i == BAND_WORDS - 1, model_image[i]});
    model_bands++;
  endfunction

  function automatic logic [31:0] error_info(int count, logic [3:0] opcode, logic [3:0] cause);
    return {16'(count), 8'd0, opcode, cause};
  endfunction

  task automatic check_model_registers(input logic [31:0] want_error, input logic [31:0] irq_status, input string what);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, want_error, {what, ": ERROR_INFO"});
    reg_expect(REG_BAND_COUNT, 32'hFFFF_FFFF, 32'(model_bands), {what, ": BAND_COUNT"});
    reg_expect(REG_TRAP_COUNT, 32'hFFFF_FFFF, 32'(model_traps), {what, ": TRAP_COUNT"});
    reg_expect(REG_WORD_COUNT, 32'hFFFF_FFFF, 32'(model_words), {what, ": WORD_COUNT"});
    reg_expect(REG_IRQ_STATUS, 32'h0000_0003, irq_status, {what, ": IRQ_STATUS"});
  endtask

  // case files written by the reference model's generator
  logic [127:0] case_cmd [0:65535];
  logic [64:0] case_vid [0:131071];
  logic [31:0] case_reg [0:4];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic run_case(input string name, input bit both_resets, input bit reg_reset_pulses);
    string base;
    int commands;
    int words;
    int bands;
    longint start_cycle;
    base = {case_dir, "/", name};
    if (!file_exists({base, ".cmd"}) || !file_exists({base, ".vid"}) || !file_exists({base, ".reg"})) begin
      fail($sformatf("case %s: a case file is missing under %s", name, case_dir));
      return;
    end
    case_cmd[0] = '0;
    case_vid[0] = '0;
    $readmemh({base, ".cmd"}, case_cmd);
    $readmemh({base, ".vid"}, case_vid);
    $readmemh({base, ".reg"}, case_reg);
    commands = int'(case_cmd[0]);
    words = int'(case_vid[0]);
    if (commands <= 0 || commands > 65535 || words < 0 || words > 131071) begin
      fail($sformatf("case %s: bad word counts %0d and %0d", name, commands, words));
      return;
    end
    bands = words / BAND_WORDS;

    fresh_start(both_resets);
    start_cycle = core_cycle;
    for (int i = 1; i <= words; i++)
      vid_expect.push_back(case_vid[i]);
    for (int i = 1; i <= commands; i++)
      push_command(case_cmd[i]);

    for (int i = 0; i < 5; i++) begin
      poll_final[i] = case_reg[i];
      poll_last[i] = '0;
    end
    poll_enable = poll != 0;

    fork
      begin
        wait_commands_done(200000);
        wait_video_done(200000);
      end
      begin
        if (reg_reset_pulses) begin
          for (int k = 0; k < 4; k++) begin
            repeat (random_range(STREAM_MAIN, 200, 3000)) @(posedge clk_core);
            reset_pulse(1'b0, 1'b1, RESET_NS + real'(random_range(STREAM_MAIN, 0, 200)));
          end
        end
      end
    join

    repeat (300) @(posedge clk_core);
    poll_stop();
    if (vid_expect.size() != 0)
      fail($sformatf("case %s: %0d video words missing", name, vid_expect.size()));

    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, case_reg[0], {name, ": ERROR_INFO"});
    reg_expect(REG_BAND_COUNT, 32'hFFFF_FFFF, case_reg[1], {name, ": BAND_COUNT"});
    reg_expect(REG_TRAP_COUNT, 32'hFFFF_FFFF, case_reg[2], {name, ": TRAP_COUNT"});
    reg_expect(REG_WORD_COUNT, 32'hFFFF_FFFF, case_reg[3], {name, ": WORD_COUNT"});
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, case_reg[4], {name, ": IRQ_STATUS"});
    if (bands > 0)
      reg_expect(REG_STATUS, 32'h0000_007F, {25'd0, 1'(bands % 2 == 0), 6'b110000}, {name, ": STATUS when idle"});
    $display("note: case %s: %0d commands, %0d video words, %0d clk_core cycles", name, commands, words, core_cycle - start_cycle);
  endtask

  task automatic run_case_list(input bit reg_reset_pulses);
    string name;
    int count;
    count = 0;
    name = "";
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list.getc(i) == ",") begin
        if (name.len() > 0) begin
          run_case(name, count == 0 || random_range(STREAM_MAIN, 0, 1) == 1, reg_reset_pulses);
          count++;
        end
        name = "";
      end else begin
        name = {name, case_list.substr(i, i)};
      end
    end
    if (count == 0)
      fail("no case named in +cases");
  endtask

  // random traffic for resets in mid-flight; its video is not compared
  task automatic chaos_traffic(input int words);
    bit open;
    int top;
    int pushed;
    int pick;
    int width;
    int height;
    open = 1'b0;
    top = 0;
    pushed = 0;
    while (pushed < words) begin
      pick = random_range(STREAM_CHAOS, 0, 99);
      if (!open && pick < 60) begin
        top = random_range(STREAM_CHAOS, 0, 65535);
        push_command(band_start_word(top));
        open = 1'b1;
        pushed++;
      end else if (pick < 70) begin
        push_command(brush_word(random_range(STREAM_CHAOS, 0, 7), random_range(STREAM_CHAOS, 0, 7), random_long(STREAM_CHAOS)));
        pushed++;
      end else if (pick < 74) begin
        width = random_range(STREAM_CHAOS, 1, 64);
        height = random_range(STREAM_CHAOS, 1, 64);
        push_command(tile_geometry_word(width, height, random_range(STREAM_CHAOS, 0, width - 1), random_range(STREAM_CHAOS, 0, height - 1)));
        push_command(tile_row_word(random_range(STREAM_CHAOS, 0, 63), random_long(STREAM_CHAOS)));
        pushed += 2;
      end else if (pick < 78) begin
        width = random_range(STREAM_CHAOS, 1, 64);
        height = random_range(STREAM_CHAOS, 1, 256);
        push_command(mask_geometry_word(width, height, random_range(STREAM_CHAOS, 0, width - 1), random_range(STREAM_CHAOS, 0, height - 1)));
        push_command(mask_row_word(random_range(STREAM_CHAOS, 0, 255), random_long(STREAM_CHAOS)));
        pushed += 2;
      end else if (pick < 80) begin
        push_command(reserved_word(4'hA + 4'(random_range(STREAM_CHAOS, 0, 5))));
        pushed++;
      end else if (open && pick < 88) begin
        push_command(band_end_word());
        open = 1'b0;
        pushed++;
      end else begin
        push_command(trap_top_word(random_word(STREAM_CHAOS) % 256, random_word(STREAM_CHAOS) % 2 == 1, random_word(STREAM_CHAOS) % 2 == 1,
                                   32'(random_range(STREAM_CHAOS, -200000, 200000)), 32'(random_range(STREAM_CHAOS, -200000, 200000)),
                                   16'(top + random_range(STREAM_CHAOS, -8, 12)), 16'(random_range(STREAM_CHAOS, 0, 24))));
        push_command(trap_edges_word(32'(random_range(STREAM_CHAOS, -100, 6000)) << 16,
                                     32'(random_range(STREAM_CHAOS, 2000, 8300)) << 16));
        pushed += 2;
      end
    end
  endtask

  // after a core reset no word of the earlier traffic may come out
  function automatic void expect_no_video();
    vid_expect.delete();
    vid_index = 0;
    vid_check = 1'b1;
  endfunction

  // blank bands and counters just after a core reset
  task automatic check_blank_bands(input string what);
    model_reset();
    vid_expect.delete();
    vid_index = 0;
    vid_check = 1'b1;
    send_band_start(random_range(STREAM_MAIN, 0, 65535));
    send_band_end();
    send_band_start(random_range(STREAM_MAIN, 0, 65535));
    send_band_end();
    wait_commands_done(100000);
    wait_video_done(100000);
    repeat (100) @(posedge clk_core);
    check_model_registers(32'd0, 32'd1, what);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit done;

    // first judged reset, from the state left by the power-on pulse
    ready_pct = 80;
    reset_pulse(1'b1, 1'b1, RESET_NS);
    wait_core_ready(1'b0);
    model_reset();
    check_blank_bands("blank bands after the first reset");

    // core reset alone in mid-traffic, then an access in the first clk_reg cycle after it
    for (int round = 0; round < 2; round++) begin
      vid_check = 1'b0;
      chaos_traffic(400);
      repeat (random_range(STREAM_MAIN, 500, 6000)) @(posedge clk_core);
      reg_write_word(REG_IRQ_ENABLE, 32'd1);
      reset_pulse(1'b1, 1'b0, RESET_NS);
      expect_no_video();
      fork
        wait_core_ready(1'b0);
        begin
          reg_access(round == 0, round == 0 ? REG_IRQ_ENABLE : REG_ID, 32'd2, value, done);
          if (!done)
            fail("access in the first clk_reg cycle after rst_core_n did not complete");
          else if (round == 1 && value != ID_VALUE)
            fail($sformatf("ID read %h in the first cycle after rst_core_n", value));
        end
      join
      reg_expect(REG_IRQ_ENABLE, 32'h3, round == 0 ? 32'd2 : 32'd0, "IRQ_ENABLE after an access in the first cycle after rst_core_n");
      reg_write_word(REG_IRQ_ENABLE, 32'd0);
      check_blank_bands("blank bands after a core reset in mid-traffic");
    end

    // both resets in mid-traffic
    vid_check = 1'b0;
    chaos_traffic(400);
    repeat (random_range(STREAM_MAIN, 500, 6000)) @(posedge clk_core);
    reset_pulse(1'b1, 1'b1, RESET_NS);
    expect_no_video();
    fork
      wait_core_ready(1'b0);
      begin
        reg_access(1'b0, REG_ID, 32'd0, value, done);
        if (!done || value != ID_VALUE)
          fail($sformatf("ID read %h (done %b) in the first cycle after both resets", value, done));
      end
    join
    check_blank_bands("blank bands after both resets in mid-traffic");

    // register reset alone during a compared case
    run_case_list(1'b1);

    // register reset alone, then an access in its first clk_reg cycle
    reg_write_word(REG_IRQ_ENABLE, 32'd3);
    reset_pulse(1'b0, 1'b1, RESET_NS);
    reg_access(1'b0, REG_IRQ_ENABLE, 32'd0, value, done);
    if (!done || value[1:0] != 2'd3)
      fail($sformatf("IRQ_ENABLE read %h (done %b) in the first cycle after rst_reg_n", value, done));
    reg_write_word(REG_IRQ_ENABLE, 32'd0);

    // a core reset between the two words of a trapezoid
    fresh_start(1'b0);
    push_command(band_start_word(0));
    push_command(trap_top_word(8'hFF, 1'b0, 1'b0, 32'd0, 32'd0, 16'd0, 16'd16));
    wait_commands_done(10000);
    repeat (random_range(STREAM_MAIN, 2, 40)) @(posedge clk_core);
    reset_pulse(1'b1, 1'b0, RESET_NS);
    wait_core_ready(1'b1);
    model_reset();
    push_command(trap_edges_word(32'd0, 32'h2000_0000));
    send_band_start(0);
    send_band_end();
    wait_commands_done(100000);
    wait_video_done(100000);
    repeat (100) @(posedge clk_core);
    check_model_registers(error_info(1, 4'h2, 4'h1), 32'd3, "edges word after a core reset between the two words");
  endtask

  // The outcome of the last access near a core reset alone, if E is clk_reg edge number e
  // (Interface, Resets); an empty string where it is one that the Interface gives.
  function automatic string core_reset_verdict(input longint e, input bit write, input bit done,
                                               input logic [31:0] value, output int outcome);
    outcome = -1;
    if (!done)
      return "access near rst_core_n did not end with reg_ack";
    if (ack_rise_time < reset_time || ack_rise_edge == e || ack_rise_edge == e + 1) begin
      outcome = ack_rise_time < reset_time ? 0 : 1;
      if (!write && value != ID_VALUE)
        return $sformatf("read acknowledged at clk_reg edge E + %0d of rst_core_n returned %h", ack_rise_edge - e, value);
      return "";
    end
    if (open_edge < e) begin
      outcome = 2;
      if (ack_rise_edge != e + 2)
        return $sformatf("access open before edge E of rst_core_n got reg_ack at E + %0d, expected E + 2", ack_rise_edge - e);
      if (value != 32'd0)
        return $sformatf("access open before edge E of rst_core_n returned %h, expected 0", value);
      return "";
    end
    outcome = 3;
    if (ack_rise_time < release_time)
      return "request that opened at or after edge E of rst_core_n was acknowledged during the reset";
    if (!write && value != ID_VALUE)
      return $sformatf("request that opened at or after edge E of rst_core_n read %h after the reset", value);
    return "";
  endfunction

  // reset asserted at every clk_core cycle of a register transfer
  task automatic run_reset_sweep();
    logic [31:0] value;
    logic [31:0] after;
    bit done;
    bit write;
    int span;
    int outcomes [0:3];
    longint start;
    longint released;

    ready_pct = 90;
    fresh_start(1'b1);

    // length of one transfer, in clk_core cycles from reg_req to the fall of reg_ack
    fork
      reg_access(1'b0, REG_ID, 32'd0, value, done);
      begin
        wait (reg_req);
        start = core_cycle;
        wait (reg_ack);
        wait (!reg_ack);
        span = int'(core_cycle - start);
      end
    join
    $display("note: one register transfer spans %0d clk_core cycles", span);

    for (int outcome = 0; outcome < 4; outcome++)
      outcomes[outcome] = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span + 2; offset++) begin
        bit core;
        bit regside;
        bit later;
        core = kind != 1;
        regside = kind != 0;
        write = offset % 2 == 0;
        later = 1'b0;
        value = '0;
        done = 1'b0;
        reg_write_word(REG_CONTROL, 32'd0);
        reg_write_word(REG_IRQ_ENABLE, 32'd0);
        fork
          reg_access(write, write ? REG_IRQ_ENABLE : REG_ID, 32'd3, value, done);
          begin
            wait (reg_req);
            repeat (offset) @(posedge clk_core);
            reset_pulse(core, regside, RESET_NS);
          end
        join

        // core reset alone, judged by clk_reg edge from E: the access completed before E or at E or
        // E + 1 with its read data, was ended at E + 2 with read data 0, or opened at E or later and
        // was performed once after the reset
        if (core && !regside) begin
          string verdict;
          int outcome;
          verdict = "";
          outcome = -1;
          for (longint sample = first_sample_edge; sample <= last_sample_edge && outcome < 0; sample++) begin
            string why;
            int found;
            why = core_reset_verdict(sample, write, done, value, found);
            if (why == "")
              outcome = found;
            else if (verdict == "")
              verdict = why;
          end
          if (outcome < 0) begin
            fail($sformatf("%s (offset %0d)", verdict, offset));
          end else begin
            outcomes[outcome]++;
            later = outcome == 3;
          end
        end
        if (core)
          wait_core_ready(1'b1);

        // no phantom access: reg_ack stays low while no request is made
        repeat (6) begin
          @(posedge clk_reg);
          if (reg_ack)
            fail($sformatf("reg_ack high with no request after the reset (kind %0d, offset %0d)", kind, offset));
        end

        // a write is performed at most once and never after the core reset that ended it
        reg_read(REG_IRQ_ENABLE, after);
        if (core) begin
          if (after[1:0] != (write && later ? 2'd3 : 2'd0))
            fail($sformatf("IRQ_ENABLE %h after a core reset at offset %0d (kind %0d): a write was lost, repeated or replayed",
                           after, offset, kind));
        end else if (write) begin
          if (after[1:0] != 2'd0 && after[1:0] != 2'd3)
            fail($sformatf("IRQ_ENABLE %h after an abandoned write at offset %0d", after, offset));
          if (done && after[1:0] != 2'd3)
            fail($sformatf("IRQ_ENABLE %h after a completed write at offset %0d", after, offset));
        end else if (after[1:0] != 2'd0) begin
          fail($sformatf("IRQ_ENABLE %h after an abandoned read at offset %0d", after, offset));
        end

        // nothing from before the reset lands after a new write
        reg_write_word(REG_IRQ_ENABLE, 32'd1);
        repeat (10) @(posedge clk_reg);
        reg_expect(REG_IRQ_ENABLE, 32'h3, 32'd1, "IRQ_ENABLE written after a reset during a transfer");
        reg_expect(REG_CONTROL, 32'h3, 32'd0, "CONTROL after a reset during a transfer");
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a reset during a transfer");
      end
    end
    $display("note: accesses at rst_core_n: %0d completed before it, %0d completed at E or E + 1, %0d ended at E + 2 with read data 0, %0d performed after it",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    if (outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0)
      fail("the reset sweep did not reach every outcome of an access near rst_core_n");

    // A request held from the release of rst_reg_n is acknowledged no earlier than the eighth
    // clk_reg edge: two leave the reset synchronizer, two bring the core's low acknowledge through
    // its synchronizer, one raises the request level, two return the acknowledge, one raises reg_ack.
    reg_write_word(REG_IRQ_ENABLE, 32'd0);
    for (int round = 0; round < 6; round++) begin
      repeat (random_range(STREAM_MAIN, 0, 7)) @(posedge clk_core);
      reset_pulse(1'b0, 1'b1, RESET_NS);
      released = reg_edges;
      reg_access(1'b0, REG_ID, 32'd0, value, done);
      if (!done || value != ID_VALUE)
        fail($sformatf("ID read %h (done %b) from the release of rst_reg_n", value, done));
      else if (ack_rise_edge - released < 8)
        fail($sformatf("reg_ack rose at clk_reg edge %0d after the release of rst_reg_n, expected no earlier than 8",
                       ack_rise_edge - released));
      else if (round == 0)
        $display("note: a request held from the release of rst_reg_n was acknowledged at clk_reg edge %0d",
                 ack_rise_edge - released);
    end

    // a pending interrupt returns on reg_irq by the fifth clk_reg edge after rst_reg_n alone,
    // two for the reset synchronizer and three for the crossing, and both resets clear it
    reg_write_word(REG_IRQ_ENABLE, 32'd2);
    push_command(reserved_word(4'hC));
    wait_commands_done(1000);
    repeat (6) @(negedge clk_reg);
    if (!reg_irq)
      fail("reg_irq low with CMD_ERROR set and enabled before the register reset");
    reset_pulse(1'b0, 1'b1, RESET_NS);
    released = reg_edges;
    repeat (8) @(posedge clk_reg);
    if (!reg_irq || irq_rise_edge - released > 5)
      fail($sformatf("reg_irq %b, rose at clk_reg edge %0d after rst_reg_n alone, expected high by edge 5",
                     reg_irq, irq_rise_edge - released));
    reset_pulse(1'b1, 1'b1, RESET_NS);
    repeat (20) begin
      @(posedge clk_reg);
      #0.5;
      if (reg_irq)
        fail("reg_irq high after both resets with IRQ_STATUS cleared");
    end
    wait_core_ready(1'b1);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS after both resets");

    // the core still renders after the sweep
    check_blank_bands("blank bands after the reset sweep");
  endtask

  // register port: every register, RW1C, interrupts and the two holds
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] enable;
    logic [15:0] address;
    longint count;
    int pick;
    int waited;

    ready_always = 1'b1;
    reset_pulse(1'b1, 1'b1, RESET_NS);

    // clear pass seen in STATUS while cmd_ready is low
    reg_read(REG_STATUS, value);
    if (cmd_ready)
      $display("note: clear pass already over when STATUS was read");
    else if (!value[0])
      fail($sformatf("STATUS %h during the clear pass", value));
    wait_core_ready(1'b0);
    model_reset();

    // reset values
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'h3, 32'd0, "CONTROL reset value");
    reg_expect(REG_STATUS, 32'h3F, 32'h30, "STATUS when idle after reset");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'h3, 32'd0, "IRQ_ENABLE reset value");
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, 32'd0, "ERROR_INFO reset value");
    reg_expect(REG_BAND_COUNT, 32'hFFFF_FFFF, 32'd0, "BAND_COUNT reset value");
    reg_expect(REG_TRAP_COUNT, 32'hFFFF_FFFF, 32'd0, "TRAP_COUNT reset value");
    reg_expect(REG_WORD_COUNT, 32'hFFFF_FFFF, 32'd0, "WORD_COUNT reset value");

    // unmapped and misaligned addresses read 0 and ignore writes
    for (int i = 0; i < 24; i++) begin
      case (i)
        0: address = 16'h0001;
        1: address = 16'h0002;
        2: address = 16'h0003;
        3: address = 16'h0005;
        4: address = 16'h0006;
        5: address = 16'h0011;
        6: address = 16'h0012;
        7: address = 16'h0024;
        8: address = 16'h0028;
        9: address = 16'h0040;
        10: address = 16'h0100;
        11: address = 16'h8004;
        12: address = 16'h8010;
        13: address = 16'hFFFC;
        default: address = 16'(random_range(STREAM_REG, 9, 16383) * 4 + random_range(STREAM_REG, 0, 3));
      endcase
      reg_write_word(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'hFFFF_FFFF, 32'd0, $sformatf("unmapped or misaligned address %h", address));
    end
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_ERROR_INFO, 32'hFFFF_FFFF);
    reg_write_word(REG_BAND_COUNT, 32'hFFFF_FFFF);
    reg_write_word(REG_TRAP_COUNT, 32'hFFFF_FFFF);
    reg_write_word(REG_WORD_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    reg_expect(REG_CONTROL, 32'h3, 32'd0, "CONTROL after stray writes");
    reg_expect(REG_IRQ_ENABLE, 32'h3, 32'd0, "IRQ_ENABLE after stray writes");
    reg_expect(REG_STATUS, 32'h3F, 32'h30, "STATUS after stray writes");
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, 32'd0, "ERROR_INFO after a write");
    reg_expect(REG_BAND_COUNT, 32'hFFFF_FFFF, 32'd0, "BAND_COUNT after a write");
    reg_expect(REG_TRAP_COUNT, 32'hFFFF_FFFF, 32'd0, "TRAP_COUNT after a write");
    reg_expect(REG_WORD_COUNT, 32'hFFFF_FFFF, 32'd0, "WORD_COUNT after a write");

    // random accesses against a shadow of the two RW registers
    control = 0;
    enable = 0;
    for (int i = 0; i < 120; i++) begin
      pick = random_range(STREAM_REG, 0, 5);
      value = random_word(STREAM_REG);
      case (pick)
        0: begin
          reg_write_word(REG_CONTROL, value);
          control = value & 32'h3;
        end
        1: begin
          reg_write_word(REG_IRQ_ENABLE, value);
          enable = value & 32'h3;
        end
        2: reg_expect(REG_CONTROL, 32'h3, control, "CONTROL against its shadow");
        3: reg_expect(REG_IRQ_ENABLE, 32'h3, enable, "IRQ_ENABLE against its shadow");
        4: reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID at a random phase");
        default: reg_expect(16'(REG_CONTROL + 16'(random_range(STREAM_REG, 1, 3))), 32'hFFFF_FFFF, 32'd0, "misaligned CONTROL");
      endcase
    end
    reg_write_word(REG_CONTROL, 32'd0);
    reg_write_word(REG_IRQ_ENABLE, 32'd0);

    // HOLD_CMD keeps cmd_ready low
    reg_write_word(REG_CONTROL, 32'd1);
    repeat (4) @(posedge clk_core);
    count = cmd_accepted;
    send_brush(3, 5, random_long(STREAM_DATA));
    send_band_start(64);
    repeat (1000) begin
      @(posedge clk_core);
      if (cmd_ready)
        fail("cmd_ready high while CONTROL.HOLD_CMD is set");
    end
    if (cmd_accepted != count)
      fail("a command word moved while CONTROL.HOLD_CMD was set");
    reg_expect(REG_STATUS, 32'h3F, 32'h30, "STATUS with the command link held");
    reg_write_word(REG_CONTROL, 32'd0);
    wait_commands_done(10000);
    reg_expect(REG_STATUS, 32'h7F, 32'h24, "STATUS with band 0 open");

    // HOLD_VID keeps vid_valid low while a band is waiting
    send_tile(48, 40, 7, 3);
    send_mask(24, 100, 5, 90);
    send_trap(8'h5A, 1'b1, 1'b0, 60, 10, 32'h0100_8000, 32'h0800_0000, 32'h0002_0000, 32'hFFFE_0000);
    send_trap(8'hE2, 1'b0, 1'b1, 66, 20, 32'h0030_0000, 32'h1500_0001, 32'h0000_4000, 32'h0000_0000);
    reg_write_word(REG_CONTROL, 32'd2);
    repeat (4) @(posedge clk_core);
    count = vid_count;
    send_band_end();
    wait_commands_done(50000);
    repeat (3000) begin
      @(posedge clk_core);
      if (vid_valid)
        fail("vid_valid high while CONTROL.HOLD_VID is set");
    end
    if (vid_count != count)
      fail("a video word moved while CONTROL.HOLD_VID was set");
    reg_expect(REG_STATUS, 32'h3F, 32'h28, "STATUS with a band held in the drain");
    reg_write_word(REG_CONTROL, 32'd0);

    // HOLD_VID set while a word waits for vid_ready: that word still moves, and no other follows
    ready_never = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!vid_valid && waited < 2000);
    if (!vid_valid)
      fail("no video word presented after CONTROL.HOLD_VID was cleared");
    reg_write_word(REG_CONTROL, 32'd2);
    count = vid_count;
    ready_never = 1'b0;
    repeat (400) begin
      @(negedge clk_core);
      if (vid_valid && vid_count > count)
        fail("a new video word was presented while CONTROL.HOLD_VID was set");
    end
    if (vid_count != count + 1)
      fail($sformatf("%0d video words moved after CONTROL.HOLD_VID was set over a waiting word, expected 1", vid_count - count));
    reg_write_word(REG_CONTROL, 32'd0);
    for (int k = 0; k < 6; k++) begin
      repeat (random_range(STREAM_MAIN, 50, 600)) @(posedge clk_core);
      reg_write_word(REG_CONTROL, 32'd2);
      repeat (random_range(STREAM_MAIN, 20, 200)) @(posedge clk_core);
      reg_write_word(REG_CONTROL, 32'd0);
    end
    wait_video_done(50000);
    repeat (100) @(posedge clk_core);

    // BAND_DONE, enable, reg_irq and RW1C
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd1, "IRQ_STATUS after one band");
    repeat (4) @(posedge clk_reg);
    if (reg_irq)
      fail("reg_irq high with IRQ_ENABLE 0");
    reg_write_word(REG_IRQ_ENABLE, 32'd2);
    repeat (4) @(posedge clk_reg);
    if (reg_irq)
      fail("reg_irq high with BAND_DONE set but only CMD_ERROR enabled");
    reg_write_word(REG_IRQ_ENABLE, 32'd1);
    repeat (4) @(posedge clk_reg);
    if (!reg_irq)
      fail("reg_irq low four clk_reg cycles after BAND_DONE was enabled");
    reg_write_word(REG_IRQ_STATUS, 32'd2);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd1, "IRQ_STATUS after writing 1 to a clear bit");
    reg_write_word(REG_IRQ_STATUS, 32'd0);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd1, "IRQ_STATUS after writing 0");
    reg_write_word(REG_IRQ_STATUS, 32'd1);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS after clearing BAND_DONE");
    repeat (4) @(posedge clk_reg);
    if (reg_irq)
      fail("reg_irq high four clk_reg cycles after BAND_DONE was cleared");

    // every error cause, with CMD_ERROR as the interrupt
    reg_write_word(REG_IRQ_ENABLE, 32'd2);
    push_command(reserved_word(4'hC));
    wait_commands_done(1000);
    repeat (4) @(posedge clk_reg);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, error_info(1, 4'hC, 4'h3), "ERROR_INFO after a reserved opcode");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd2, "IRQ_STATUS after a dropped word");
    repeat (4) @(posedge clk_reg);
    if (!reg_irq)
      fail("reg_irq low after CMD_ERROR with its enable set");
    reg_write_word(REG_IRQ_STATUS, 32'd2);
    repeat (4) @(posedge clk_reg);
    if (reg_irq)
      fail("reg_irq high after CMD_ERROR was cleared");

    push_command(trap_edges_word(32'd0, 32'h0100_0000));
    wait_commands_done(1000);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, error_info(2, 4'h2, 4'h1), "ERROR_INFO after an orphan TRAP_EDGES");
    push_command(trap_top_word(8'hFF, 1'b0, 1'b0, 32'd0, 32'd0, 16'd0, 16'd4));
    send_brush(1, 2, random_long(STREAM_DATA));
    wait_commands_done(1000);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, error_info(3, 4'h1, 4'h2), "ERROR_INFO after a TRAP_TOP without TRAP_EDGES");
    push_command(band_end_word());
    wait_commands_done(1000);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, error_info(4, 4'h9, 4'h5), "ERROR_INFO after BAND_END with no band open");
    push_command(tile_geometry_word(8, 8, 8, 0));
    wait_commands_done(1000);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, error_info(5, 4'h6, 4'h6), "ERROR_INFO after a tile origin x at its width");
    push_command(mask_geometry_word(8, 100, 0, 100));
    wait_commands_done(1000);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, error_info(6, 4'h7, 4'h6), "ERROR_INFO after a mask origin y at its height");
    push_command(trap_top_word(8'hFF, 1'b0, 1'b0, 32'd0, 32'd0, 16'd0, 16'd4));
    push_command(trap_edges_word(32'd0, 32'h0100_0000));
    wait_commands_done(1000);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, error_info(7, 4'h2, 4'h4), "ERROR_INFO after a trapezoid with no band open");
    send_band_start(32);
    push_command(band_start_word(48));
    send_band_end();
    wait_commands_done(10000);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_FFFF, error_info(8, 4'h8, 4'h5), "ERROR_INFO after BAND_START with a band open");
    wait_video_done(50000);
    repeat (100) @(posedge clk_core);
    check_model_registers(error_info(8, 4'h8, 4'h5), 32'd3, "register test");
    if (!reg_irq)
      fail("reg_irq low with CMD_ERROR set and enabled");

    // the error count saturates at 65,535
    for (int i = 0; i < 65540 - 8; i++)
      push_command(reserved_word(4'hA + 4'(i % 6)));
    wait_commands_done(10000);
    reg_expect(REG_ERROR_INFO, 32'hFFFF_0000, 32'hFFFF_0000, "error count after 65,540 errors");

    run_status_sweep();
  endtask

  // STATUS read with its sample one clk_core cycle later each time, across the cycle in which
  // BAND_START takes a free buffer and across the hand-over at BAND_END, with no other band draining
  task automatic status_probe(input bit band_end, input int delay);
    logic [31:0] value;
    bit done;
    string command;
    command = band_end ? "BAND_END" : "BAND_START";
    @(negedge clk_reg);
    fork
      begin
        repeat (delay) @(posedge clk_core);
        if (band_end)
          send_band_end();
        else
          send_band_start(random_range(STREAM_MAIN, 0, 65535));
      end
      reg_access(1'b0, REG_STATUS, random_word(STREAM_REG), value, done);
    join
    if (done)
      check_status_state(value, $sformatf("STATUS read across %s, %0d cycles", command, delay));
    else
      fail("STATUS read in the sweep did not complete");
  endtask

  task automatic run_status_sweep();
    ready_always = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = 8; delay < 24; delay++) begin
        wait_video_done(50000);
        repeat (20 + pass) @(posedge clk_core);
        status_probe(1'b0, delay);
        wait_commands_done(10000);
        repeat (40) @(posedge clk_core);
        status_probe(1'b1, delay);
        wait_commands_done(10000);
      end
    end
    wait_video_done(50000);
  endtask

  // sustained workload: long spans with the drain idle and with the drain active
  longint window_words [0:3];
  longint window_cycles [0:3];

  task automatic align_to_drain(output bit aligned);
    longint seen;
    longint reference;
    aligned = 1'b0;
    seen = vid_count;
    while (vid_count < seen + 9)
      @(posedge clk_core);
    aligned = 1'b1;
    for (int k = 1; k < 8; k++)
      if (vid_cycle[(vid_count - k) % 8] - vid_cycle[(vid_count - k - 1) % 8] != 4)
        aligned = 1'b0;
    reference = vid_cycle[(vid_count - 1) % 8];
    if (aligned)
      while ((core_cycle - reference) % 4 != align_phase)
        @(posedge clk_core);
  endtask

  task automatic measure_window(input int index, input int extra, input bit drain_active);
    longint first;
    longint last;
    longint words;
    longint video;
    bit aligned;
    int top;
    string state;
    wait_commands_done(100000);
    repeat (64) @(posedge clk_core);
    aligned = 1'b0;
    if (drain_active)
      align_to_drain(aligned);
    top = model_band_y;
    words = model_words;
    video = vid_count;
    first = cmd_enqueued;

    // one span of 69 + extra words from pixel 344, one of 64 + extra words from pixel 640, each on 16 lines
    send_trap(8'h5A, 1'b1, 1'b0, top, 16, 32'(343) << 16 | 32'h8000, 32'((73 + extra) * 64 + 40) << 16, 32'd0, 32'd0);
    send_trap(8'hE2, 1'b0, 1'b1, top, 16, 32'(640) << 16, 32'((74 + extra) * 64) << 16, 32'd0, 32'd0);

    // a load waits for both trapezoids to leave the aligners, and the words behind it wait for the load
    for (int k = 0; k < 4; k++)
      send_brush(model_brush_x, model_brush_y, model_brush);
    last = cmd_enqueued - 1;
    wait_commands_done(100000);
    window_words[index] = model_words - words;
    window_cycles[index] = cmd_accept_cycle[last] - cmd_accept_cycle[first];
    video = vid_count - video;
    state = drain_active ? "active" : "idle";
    if (drain_active)
      state = {state, aligned ? ", start aligned to the drain slots" : ", start not aligned"};
    $display("note: workload window %0d: %0d words in %0d clk_core cycles, %0d video words moved, drain %s",
             index, window_words[index], window_cycles[index], video, state);
    if (drain_active && (!aligned || video < window_cycles[index] / 4 - 4))
      fail($sformatf("workload window %0d: the drain was not busy throughout (%0d video words in %0d cycles)", index, video, window_cycles[index]));
    if (!drain_active && video != 0)
      fail($sformatf("workload window %0d: the drain moved %0d words while it should be idle", index, video));
  endtask

  task automatic run_workload();
    longint extra_words;
    longint extra_cycles;
    longint rate;
    ready_always = 1'b1;
    gap_pct = 0;
    cmd_log = 1'b1;
    fresh_start(1'b1);

    send_brush(2, 5, random_long(STREAM_DATA));
    send_tile(48, 40, 11, 7);
    send_mask(24, 100, 5, 90);

    // band 0 in buffer 0 with no buffer draining
    send_band_start(0);
    measure_window(0, 0, 1'b0);
    measure_window(1, 48, 1'b0);
    send_band_end();

    // band 1 in buffer 1 while buffer 0 drains
    send_band_start(16);
    measure_window(2, 0, 1'b1);
    send_band_end();

    // band 2 waits for buffer 0, then renders while buffer 1 drains
    send_band_start(32);
    for (int k = 0; k < 3; k++)
      send_brush(model_brush_x, model_brush_y, model_brush);
    measure_window(3, 48, 1'b1);
    send_band_end();

    wait_commands_done(100000);
    wait_video_done(100000);
    repeat (300) @(posedge clk_core);
    check_model_registers(32'd0, 32'd1, "workload");

    extra_words = window_words[1] - window_words[0];
    extra_cycles = window_cycles[1] - window_cycles[0];
    if (extra_words > 0 && extra_cycles > 0) begin
      rate = (1000 * extra_words + extra_cycles / 2) / extra_cycles;
      $display("note: drain idle: %0d more words took %0d more cycles", extra_words, extra_cycles);
      $display("FIGURE span_rate_idle_permille %0d", rate);
    end else begin
      fail("workload: no difference between the idle windows");
    end
    extra_words = window_words[3] - window_words[2];
    extra_cycles = window_cycles[3] - window_cycles[2];
    if (extra_words > 0 && extra_cycles > 0) begin
      rate = (1000 * extra_words + extra_cycles / 2) / extra_cycles;
      $display("note: drain active: %0d more words took %0d more cycles", extra_words, extra_cycles);
      $display("FIGURE span_rate_permille %0d", rate);
    end else begin
      fail("workload: no difference between the active windows");
    end
  endtask

  // run control
  initial begin : main
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.68;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 50.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 10000.0;
    if (!$value$plusargs("gap_pct=%d", gap_pct))
      gap_pct = 30;
    if (!$value$plusargs("gap_max=%d", gap_max))
      gap_max = 6;
    if (!$value$plusargs("ready_pct=%d", ready_pct))
      ready_pct = 70;
    if (!$value$plusargs("stall_permille=%d", stall_permille))
      stall_permille = 0;
    if (!$value$plusargs("stall_max=%d", stall_max))
      stall_max = 3000;
    if (!$value$plusargs("poll=%d", poll))
      poll = 1;
    if (!$value$plusargs("align_phase=%d", align_phase))
      align_phase = 2;
    seed_streams();
    model_reset();
    for (int i = 0; i < 8; i++)
      vid_cycle[i] = 0;
    reg_phase = real'(random_range(STREAM_MAIN, 0, 9999)) * reg_period / 10000.0;
    $display("note: test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns at phase %0.3f ns",
             test_name, seed, core_period, reg_period, reg_phase);

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(reg_phase);
        forever begin
          #(reg_period / 2.0);
          clk_reg = ~clk_reg;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    // power-on: a first pulse lets both reset synchronizers come out of reset, so that the pulses
    // that follow give every internal reset net a falling edge even from a random start state
    #1.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    u_check.armed = 1'b1;

    case (test_name)
      "cases": run_case_list(1'b0);
      "regs": run_registers();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "workload": run_workload();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (10) @(posedge clk_core);
    finish_run();
  end

endmodule
