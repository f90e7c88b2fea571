// =============================================================================
// pme_top_tb.sv
// Self-checking testbench of the engine top level
// =============================================================================

`timescale 1ns/1ps

module pme_top_tb;

  import pme_pkg::*;

  // ===========================================================================
  // Limits and codes
  // ===========================================================================

  localparam int  OPS_MAX          = 65536;
  localparam int  RELOAD_OPS_MAX   = 8192;
  localparam int  CANDS_MAX        = 65536;
  localparam int  LANE_CANDS_MAX   = 32768;
  localparam int  LIVE_MAX         = 16384;
  localparam int  LATENCY_LIMIT    = 21;
  localparam int  QUIET_CYCLES     = 32;
  localparam int  CORE_RESET_EDGES = 8;
  localparam int  REG_RESET_EDGES  = 4;
  localparam int  IN_READY_REACH   = 6;
  localparam int  CAND_VALID_REACH = 7;
  localparam int  CLEAR_HOLD       = INIT_CYCLES + 5;
  localparam int  REG_ACK_REACH    = 4;
  localparam int  REG_TIMEOUT      = 30000;
  localparam int  DRAIN_TIMEOUT    = 300000;
  localparam int  ERROR_LIMIT      = 20;
  localparam int  SHIFT_CYCLES     = 1500;
  localparam int  READBACK_STRIDE  = 16;
  localparam real REG_PERIOD       = 10.0;
  localparam real REG_START        = 3.217;
  localparam real SHIFT_PERIOD     = 10.0;
  localparam real MIN_GBPS         = 144.0;

  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_BEAT      = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_REG_READ  = 8'h03;
  localparam logic [7:0] OP_IDLE      = 8'h04;
  localparam logic [7:0] OP_READY     = 8'h05;
  localparam logic [7:0] OP_MARK      = 8'h06;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  clk_period  = 0.888;
  real  func_period = 0.888;
  logic clock_ready = 1'b0;
  logic clk         = 1'b0;
  logic reg_clk     = 1'b0;

  initial begin
    wait (clock_ready);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Odd start offset, so that the phase against clk drifts
  initial begin
    #(REG_START);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  int unsigned cycle     = 0;
  int unsigned reg_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         rst_n      = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         in_valid   = 1'b0;
  logic         in_ready;
  logic [127:0] in_data    = '0;
  logic [15:0]  in_bytes   = '0;
  logic [23:0]  in_offset  = '0;
  logic [11:0]  in_flow    = '0;
  logic         in_first   = 1'b0;
  logic         in_last    = 1'b0;
  logic [543:0] pbuf_in    = '0;
  logic [543:0] pbuf_out;
  logic         cand_valid;
  logic         cand_ready = 1'b0;
  logic [63:0]  cand_data;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [19:0]  scan_in    = '0;
  logic [19:0]  scan_out;

  pme_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_bytes   (in_bytes),
    .in_offset  (in_offset),
    .in_flow    (in_flow),
    .in_first   (in_first),
    .in_last    (in_last),
    .pbuf_in    (pbuf_in),
    .pbuf_out   (pbuf_out),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  string test_name = "workload";
  int    errors    = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Watchdog on simulated time
  real watchdog_ns = 4.0e6;

  initial begin
    wait (clock_ready);
    #(watchdog_ns);
    errors = errors + 1;
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, watchdog_ns);
    $finish;
  end

  // ===========================================================================
  // Random numbers (own generator, so that every simulator draws the same)
  // ===========================================================================

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ===========================================================================
  // Passing bus: random every cycle, out equals in of two cycles before
  // ===========================================================================

  logic [543:0] pbuf_previous1 = '0;
  logic [543:0] pbuf_previous2 = '0;
  int           pbuf_driven    = 0;
  int           scan_recent    = 0;
  logic [63:0]  pbuf_state     = 64'h0123_4567_89AB_CDEF;

  function automatic logic [543:0] pbuf_random();
    logic [543:0] value;
    for (int word = 0; word < 17; word++) begin
      pbuf_state = pbuf_state ^ (pbuf_state << 13);
      pbuf_state = pbuf_state ^ (pbuf_state >> 7);
      pbuf_state = pbuf_state ^ (pbuf_state << 17);
      value[word*32 +: 32] = pbuf_state[63:32];
    end
    return value;
  endfunction

  always @(negedge clk) begin
    if (scan_en !== 1'b0)
      scan_recent = 3;
    else if (scan_recent > 0)
      scan_recent = scan_recent - 1;

    if (pbuf_driven >= 2 && scan_recent == 0 && pbuf_out !== pbuf_previous2)
      fail($sformatf("pbuf_out %0h differs from pbuf_in of two cycles before %0h",
                     pbuf_out ^ pbuf_previous2, pbuf_previous2));

    pbuf_previous2 = pbuf_previous1;
    pbuf_in        = pbuf_random();
    pbuf_previous1 = pbuf_in;
    if (pbuf_driven < 2)
      pbuf_driven = pbuf_driven + 1;
  end

  // ===========================================================================
  // Expected candidates
  // ===========================================================================

  // Live lists hold the candidates of accepted beats, per lane, in order
  logic [63:0] live_data   [4][LIVE_MAX];
  int          live_serial [4][LIVE_MAX];
  int          live_head   [4];
  int          live_tail   [4];
  int          lane_sequence [4];
  int          lane_beats    [4];
  int          lane_bytes    [4];
  int          received_total = 0;
  int          expected_total = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      live_head[lane]     = 0;
      live_tail[lane]     = 0;
      lane_sequence[lane] = 0;
      lane_beats[lane]    = 0;
      lane_bytes[lane]    = 0;
    end
  end

  function automatic int live_total();
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++)
      total = total + live_tail[lane] - live_head[lane];
    return total;
  endfunction

  function automatic void live_push(input int lane, input logic [63:0] data, input int serial);
    if (live_tail[lane] - live_head[lane] >= LIVE_MAX) begin
      fail("expected candidate list overflow");
      return;
    end
    live_data[lane][live_tail[lane] % LIVE_MAX]   = data;
    live_serial[lane][live_tail[lane] % LIVE_MAX] = serial;
    live_tail[lane]     = live_tail[lane] + 1;
    lane_sequence[lane] = (lane_sequence[lane] + 1) % 128;
    expected_total      = expected_total + 1;
  endfunction

  function automatic void live_flush();
    for (int lane = 0; lane < 4; lane++) begin
      live_head[lane]     = live_tail[lane];
      lane_sequence[lane] = 0;
      lane_beats[lane]    = 0;
      lane_bytes[lane]    = 0;
    end
  endfunction

  function automatic logic [63:0] make_candidate(input logic [23:0] anchor, input logic [11:0] flow,
                                                 input logic [9:0] signature, input logic [1:0] lane,
                                                 input logic [5:0] offset, input logic [2:0] count,
                                                 input logic [6:0] number);
    return {anchor, flow, signature, lane, offset, count, number};
  endfunction

  function automatic string candidate_text(input logic [63:0] data);
    return $sformatf("%016h (anchor %06h flow %03h sig %0d lane %0d off %0d count %0d seq %0d)",
                     data, data[63:40], data[39:28], data[27:18], data[17:16], data[15:10],
                     data[9:7], data[6:0]);
  endfunction

  // ===========================================================================
  // Latency without contention (the bench's own view)
  // ===========================================================================

  int unsigned last_accept_cycle = 0;
  int unsigned last_reg_cycle    = 0;
  int unsigned last_ready_low    = 0;
  logic        reg_in_flight     = 1'b0;
  logic        latency_active    = 1'b0;
  logic        latency_void      = 1'b0;
  int          latency_serial    = -1;
  int          latency_lane      = 0;
  int          latency_pending   = 0;
  int unsigned latency_start     = 0;
  int          latency_checked   = 0;
  int          latency_worst     = 0;

  function automatic logic engine_quiet(input int unsigned accept_cycle);
    return live_total() == 0 && !reg_in_flight && !latency_active
           && accept_cycle - last_accept_cycle > QUIET_CYCLES
           && accept_cycle - last_reg_cycle > QUIET_CYCLES
           && accept_cycle - last_ready_low > QUIET_CYCLES;
  endfunction

  function automatic void latency_arm(input int serial, input int lane, input int count,
                                      input int unsigned accept_cycle);
    if (count == 0)
      return;
    latency_active  = 1'b1;
    latency_void    = 1'b0;
    latency_serial  = serial;
    latency_lane    = lane;
    latency_pending = count;
    latency_start   = accept_cycle;
  endfunction

  // ===========================================================================
  // Candidate port, in_ready and core reset checks (sampled at the falling edge)
  // ===========================================================================

  logic ready_forced_low = 1'b0;
  logic ready_random     = 1'b0;
  int   ready_low_pct    = 0;
  logic core_checks      = 1'b1;
  logic reset_acted      = 1'b0;
  logic core_prev_low    = 1'b0;
  int   core_low_samples = 0;
  int   core_high_samples = 0;
  int   core_last_low_run = 0;
  logic quiet_after_reset = 1'b0;
  int   init_cycles_seen = -1;
  logic init_seen        = 1'b1;
  logic cand_waiting      = 1'b0;
  logic [63:0] cand_waiting_data = '0;

  function automatic void receive_candidate(input logic [63:0] data, input int unsigned receive_cycle);
    int lane;
    int slot;
    lane = int'(data[17:16]);
    received_total = received_total + 1;
    if (live_tail[lane] == live_head[lane]) begin
      fail($sformatf("unexpected candidate %s", candidate_text(data)));
      return;
    end
    slot = live_head[lane] % LIVE_MAX;
    if (data !== live_data[lane][slot])
      fail($sformatf("candidate mismatch on lane %0d (beat %0d): expected %s seen %s", lane,
                     live_serial[lane][slot], candidate_text(live_data[lane][slot]),
                     candidate_text(data)));
    if (latency_active && live_serial[lane][slot] == latency_serial) begin
      if (!latency_void) begin
        if (int'(receive_cycle - latency_start) > latency_worst)
          latency_worst = int'(receive_cycle - latency_start);
        if (receive_cycle - latency_start > LATENCY_LIMIT)
          fail($sformatf("candidate of isolated beat %0d arrived %0d cycles after acceptance (limit %0d): %s",
                         latency_serial, receive_cycle - latency_start, LATENCY_LIMIT,
                         candidate_text(data)));
      end
      latency_pending = latency_pending - 1;
      if (latency_pending == 0) begin
        if (!latency_void)
          latency_checked = latency_checked + 1;
        latency_active = 1'b0;
      end
    end
    live_head[lane] = live_head[lane] + 1;
  endfunction

  always @(negedge clk) begin
    logic ready_next;

    // Reset samples: rst_n moves only between a rising and a falling edge
    if (core_prev_low) begin
      core_low_samples  = core_low_samples + 1;
      core_high_samples = 0;
    end else begin
      if (core_low_samples > 0)
        core_last_low_run = core_low_samples;
      core_low_samples  = 0;
      core_high_samples = core_high_samples + 1;
    end
    core_prev_low = (rst_n === 1'b0);
    if (core_low_samples >= CAND_VALID_REACH)
      reset_acted = 1'b1;

    // Candidate handshake at the coming rising edge
    if (ready_forced_low)
      ready_next = 1'b0;
    else if (ready_random)
      ready_next = random_below(100) >= ready_low_pct;
    else
      ready_next = 1'b1;
    cand_ready = ready_next;
    if (!ready_next)
      last_ready_low = cycle + 1;

    if (core_checks && reset_acted && scan_recent == 0) begin
      if ($isunknown(in_ready) || $isunknown(cand_valid))
        fail($sformatf("unknown control output: in_ready %b cand_valid %b", in_ready, cand_valid));

      // The value seen here is the one sampled at the coming edge
      if (core_low_samples >= IN_READY_REACH && in_ready !== 1'b0)
        fail($sformatf("in_ready high at clk edge %0d of rst_n low", core_low_samples + 1));
      if (core_low_samples == 0 && core_last_low_run >= IN_READY_REACH
          && core_high_samples < CLEAR_HOLD && in_ready !== 1'b0)
        fail($sformatf("in_ready high at clk edge %0d after rst_n release, before the table clear",
                       core_high_samples + 1));
      if (core_low_samples == 0 && !init_seen && in_ready === 1'b1) begin
        init_seen        = 1'b1;
        init_cycles_seen = core_high_samples;
      end

      if (core_low_samples >= CAND_VALID_REACH && cand_valid !== 1'b0)
        fail($sformatf("cand_valid high after clk edge %0d of rst_n low", core_low_samples));

      // A candidate not taken stays, unchanged, until a core reset
      if (cand_waiting && core_low_samples < CAND_VALID_REACH - 1
          && (cand_valid !== 1'b1 || cand_data !== cand_waiting_data))
        fail($sformatf("candidate %s withdrawn or changed before it was taken",
                       candidate_text(cand_waiting_data)));
      if (quiet_after_reset && cand_valid !== 1'b0)
        fail($sformatf("cand_valid high after a core reset with no beat since: %s",
                       candidate_text(cand_data)));

      if (cand_valid === 1'b1 && ready_next) begin
        if ($isunknown(cand_data))
          fail($sformatf("unknown bits in cand_data %h", cand_data));
        receive_candidate(cand_data, cycle + 1);
      end
    end
    cand_waiting      = cand_valid === 1'b1 && !ready_next && rst_n === 1'b1 && core_checks;
    cand_waiting_data = cand_data;

    // Latency window
    if (latency_active) begin
      if (!ready_next || reg_in_flight || rst_n !== 1'b1)
        latency_void = 1'b1;
      if (!latency_void && (cycle + 1) - latency_start > LATENCY_LIMIT) begin
        fail($sformatf("isolated beat %0d: %0d candidates still missing %0d cycles after acceptance",
                       latency_serial, latency_pending, LATENCY_LIMIT));
        latency_void = 1'b1;
      end
    end
    if (reg_in_flight)
      last_reg_cycle = cycle + 1;
  end

  // ===========================================================================
  // Register port checks
  // ===========================================================================

  logic reg_checks        = 1'b1;
  logic reg_reset_acted   = 1'b0;
  logic reg_prev_low      = 1'b0;
  int   reg_low_samples   = 0;
  int   reg_high_samples  = 0;
  int   reg_last_low_run  = 0;
  logic reg_req_at_edge   = 1'b0;

  always @(posedge reg_clk)
    reg_req_at_edge <= reg_req;

  always @(negedge reg_clk) begin
    if (reg_prev_low) begin
      reg_low_samples  = reg_low_samples + 1;
      reg_high_samples = 0;
    end else begin
      if (reg_low_samples > 0)
        reg_last_low_run = reg_low_samples;
      reg_low_samples  = 0;
      reg_high_samples = reg_high_samples + 1;
    end
    reg_prev_low = (reg_rst_n === 1'b0);
    if (reg_low_samples >= REG_ACK_REACH)
      reg_reset_acted = 1'b1;

    if (reg_checks && reg_reset_acted && scan_recent == 0) begin
      if ($isunknown(reg_ack))
        fail("unknown reg_ack");
      if (reg_low_samples >= REG_ACK_REACH && reg_ack !== 1'b0)
        fail($sformatf("reg_ack high after %0d reg_clk edges of reg_rst_n low", reg_low_samples));
      if (reg_low_samples == 0 && reg_last_low_run >= REG_ACK_REACH && reg_high_samples <= 2
          && reg_ack !== 1'b0)
        fail("reg_ack high right after reg_rst_n release");
      if (reg_ack === 1'b1 && !reg_req_at_edge)
        fail("reg_ack with no request held");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("unknown bits in reg_rdata %h", reg_rdata));
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  int          reg_generation = 0;
  int          reg_timeout    = REG_TIMEOUT;
  logic        reg_bounded    = 1'b0;
  int unsigned reg_presented  = 0;
  logic        reg_chain_open = 1'b0;
  int          reg_chained    = 0;
  real         reg_acked_at   = -1.0;

  task automatic reg_idle_inputs();
    reg_req   = 1'b0;
    reg_write = random32() % 2 == 1;
    reg_addr  = 12'(random32());
    reg_wdata = random32();
  endtask

  // Drive at a falling edge of reg_clk, or at once when the caller is placed
  // right after a reset release (the request must be seen at the next edge).
  // After half the replies reg_req stays high for a quarter cycle, so that a
  // request made at once follows in the next cycle with no low cycle between.
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic immediate, output logic [31:0] result, output logic done);
    int my_generation;
    int waited;
    done   = 1'b0;
    result = '0;
    if (!immediate && reg_chain_open && $realtime == reg_acked_at)
      reg_chained = reg_chained + 1;
    else if (!immediate) begin
      @(negedge reg_clk);
      while (reg_in_flight)
        @(negedge reg_clk);
    end
    reg_chain_open = 1'b0;
    reg_generation = reg_generation + 1;
    my_generation  = reg_generation;
    reg_req        = 1'b1;
    reg_write      = write;
    reg_addr       = address;
    reg_wdata      = data;
    reg_in_flight  = 1'b1;
    reg_presented  = cycle + 1;
    if (latency_active)
      latency_void = 1'b1;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_generation != my_generation)
        return;
      waited = waited + 1;
      if (reg_ack === 1'b1) begin
        // While scan_en is high the port's flip-flops shift and its replies
        // are undefined (the architecture defines only the macros' enables
        // there), so the reply timing is judged only with reg_checks on, as
        // in the monitor above.
        if (waited <= 2 && reg_checks)
          fail($sformatf("reg_ack %0d reg_clk edges after request %03h, too early to be its reply",
                         waited, address));
        if (write && reg_checks && reg_rdata !== '0)
          fail($sformatf("write to %03h acknowledged with reg_rdata %08h, expected zero",
                         address, reg_rdata));
        result = reg_rdata;
        done   = 1'b1;
        break;
      end
      if (waited > reg_timeout) begin
        if (!reg_bounded)
          fail($sformatf("register %s of %03h not acknowledged in %0d reg_clk cycles",
                         write ? "write" : "read", address, reg_timeout));
        break;
      end
    end
    reg_in_flight = 1'b0;
    if (done && random32() % 2 == 1) begin
      reg_chain_open = 1'b1;
      reg_acked_at   = $realtime;
      fork
        begin
          #(REG_PERIOD / 4.0);
          if (reg_chain_open && reg_generation == my_generation) begin
            reg_chain_open = 1'b0;
            reg_idle_inputs();
          end
        end
      join_none
    end else begin
      reg_idle_inputs();
    end
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    logic        done;
    reg_access(1'b1, address, data, 1'b0, result, done);
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] result);
    logic done;
    reg_access(1'b0, address, '0, 1'b0, result, done);
  endtask

  // An access cut off by reg_rst_n has no reply to check
  task automatic reg_read_check(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string context_text);
    logic [31:0] result;
    logic        done;
    reg_access(1'b0, address, '0, 1'b0, result, done);
    if (done && (result & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h (mask %08h)", context_text,
                     address, result, expected, mask));
  endtask

  task automatic read_table(input int lane, input int copy, input logic [7:0] bucket,
                            output logic [127:0] word);
    logic [31:0] part;
    reg_write_word(REG_TABLE_READ, {18'd0, 2'(lane), 1'b0, 3'(copy), bucket});
    for (int index = 0; index < 4; index++) begin
      reg_read_word(REG_RDATA0 + 12'(index), part);
      word[32*index +: 32] = part;
    end
  endtask

  task automatic commit_bucket(input logic [7:0] bucket, input logic [127:0] word);
    for (int index = 0; index < 4; index++)
      reg_write_word(REG_STAGE0 + 12'(index), word[32*index +: 32]);
    reg_write_word(REG_COMMIT, {24'd0, bucket});
  endtask

  // ===========================================================================
  // Beat driver (drives and samples at the falling edge of clk)
  // ===========================================================================

  int   beat_serial      = 0;
  logic beat_abort       = 1'b0;
  int   core_epoch       = 0;
  logic measuring        = 1'b0;
  longint measure_bytes  = 0;
  int unsigned measure_first = 0;
  int unsigned measure_last  = 0;
  int   measure_beats    = 0;
  real  measure_start_ns = 0.0;
  real  measure_end_ns   = 0.0;

  // Result of the last send_beat
  logic        sent_accepted = 1'b0;
  logic        sent_valid    = 1'b0;
  logic        sent_quiet    = 1'b0;
  int          sent_serial   = 0;
  int unsigned sent_cycle    = 0;

  task automatic drive_idle_inputs();
    in_valid  = 1'b0;
    in_data   = random128();
    in_bytes  = 16'(random32());
    in_offset = 24'(random32());
    in_flow   = 12'(random32());
    in_first  = random32() % 2 == 1;
    in_last   = random32() % 2 == 1;
  endtask

  // The caller is at a falling edge of clk when aligned is set
  task automatic send_beat(input logic [11:0] flow, input logic [23:0] offset, input logic [15:0] mask,
                           input logic first, input logic last, input logic [127:0] data,
                           input int idle, input logic aligned);
    int epoch;
    int lane;
    if (!aligned)
      @(negedge clk);
    repeat (idle)
      @(negedge clk);
    epoch         = core_epoch;
    sent_accepted = 1'b0;
    sent_valid    = 1'b0;
    in_valid      = 1'b1;
    in_data       = data;
    in_bytes      = mask;
    in_offset     = offset;
    in_flow       = flow;
    in_first      = first;
    in_last       = last;
    forever begin
      if (beat_abort) begin
        drive_idle_inputs();
        return;
      end
      if (in_ready === 1'b1)
        break;
      @(negedge clk);
    end

    // Taken at the coming rising edge
    lane          = int'(flow_lane(flow));
    sent_cycle    = cycle + 1;
    sent_serial   = beat_serial;
    sent_accepted = 1'b1;
    sent_valid    = epoch == core_epoch && rst_n === 1'b1;
    sent_quiet    = sent_valid && engine_quiet(sent_cycle);
    beat_serial   = beat_serial + 1;
    if (latency_active && lane != latency_lane)
      latency_void = 1'b1;
    if (rst_n === 1'b1) begin
      lane_beats[lane] = lane_beats[lane] + 1;
      lane_bytes[lane] = lane_bytes[lane] + $countones(mask);
      quiet_after_reset = 1'b0;
    end
    last_accept_cycle = sent_cycle;
    if (measuring) begin
      if (measure_beats == 0) begin
        measure_first    = sent_cycle;
        measure_start_ns = $realtime;
      end
      measure_last   = sent_cycle;
      measure_end_ns = $realtime;
      measure_beats  = measure_beats + 1;
      measure_bytes  = measure_bytes + $countones(mask);
    end
    @(negedge clk);
    drive_idle_inputs();
  endtask

  // ===========================================================================
  // Test cases from the model
  // ===========================================================================

  string       case_dir = "tests/cases";
  string       case_name = "";
  logic [255:0] case_ops    [OPS_MAX];
  logic [95:0]  case_cands  [CANDS_MAX];
  logic [255:0] reload_ops  [RELOAD_OPS_MAX];
  logic [95:0]  reload_cands[RELOAD_OPS_MAX];
  logic [63:0]  case_data   [4][LANE_CANDS_MAX];
  int           case_beat   [4][LANE_CANDS_MAX];
  int           case_count  [4];
  int           case_pointer[4];
  int           sequence_base[4];
  int           case_next_beat = 0;
  int           case_beat_total = 0;
  int           reload_end   = 0;
  int           reload_split = 0;
  logic         player_stop  = 1'b0;

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Per-lane lists of the case's candidates, in the order they must arrive
  function automatic int split_candidates();
    int total;
    int lane;
    for (int index = 0; index < 4; index++) begin
      case_count[index]    = 0;
      case_pointer[index]  = 0;
      sequence_base[index] = lane_sequence[index];
    end
    total = 0;
    for (int index = 0; index < CANDS_MAX && case_cands[index] !== '1; index++) begin
      lane = int'(case_cands[index][17:16]);
      if (case_count[lane] > 0 && int'(case_cands[index][95:64]) < case_beat[lane][case_count[lane] - 1])
        fail($sformatf("case %s: candidate line %0d out of beat order on lane %0d", case_name, index, lane));
      case_data[lane][case_count[lane]] = case_cands[index][63:0];
      case_beat[lane][case_count[lane]] = int'(case_cands[index][95:64]);
      case_count[lane] = case_count[lane] + 1;
      total = total + 1;
    end
    return total;
  endfunction

  task automatic load_case(input string name);
    string ops_path;
    string cands_path;
    int    total;
    case_name  = name;
    ops_path   = {case_dir, "/", name, ".ops.hex"};
    cands_path = {case_dir, "/", name, ".cand.hex"};
    if (!file_exists(ops_path) || !file_exists(cands_path)) begin
      fail($sformatf("case %s: missing %s or %s", name, ops_path, cands_path));
      finish_bench();
    end
    for (int index = 0; index < OPS_MAX; index++)
      case_ops[index] = '0;
    for (int index = 0; index < CANDS_MAX; index++)
      case_cands[index] = '1;
    $readmemh(ops_path, case_ops);
    $readmemh(cands_path, case_cands);
    total = split_candidates();
    case_next_beat  = 0;
    case_beat_total = 0;
    for (int index = 0; index < OPS_MAX && case_ops[index][255:248] != OP_END; index++)
      if (case_ops[index][255:248] == OP_BEAT)
        case_beat_total = case_beat_total + 1;
    note($sformatf("case %s loaded: %0d beats, %0d candidates", name, case_beat_total, total));
  endtask

  // The reload case is kept apart: its table writes are the host's reload,
  // and the whole case (with its beats and read-back) is the check after it.
  task automatic load_reload_case();
    string ops_path;
    string cands_path;
    ops_path   = {case_dir, "/reload.ops.hex"};
    cands_path = {case_dir, "/reload.cand.hex"};
    if (!file_exists(ops_path) || !file_exists(cands_path)) begin
      fail($sformatf("missing %s or %s", ops_path, cands_path));
      finish_bench();
    end
    for (int index = 0; index < RELOAD_OPS_MAX; index++) begin
      reload_ops[index]   = '0;
      reload_cands[index] = '1;
    end
    $readmemh(ops_path, reload_ops);
    $readmemh(cands_path, reload_cands);
    reload_end   = 0;
    reload_split = -1;
    while (reload_end < RELOAD_OPS_MAX && reload_ops[reload_end][255:248] != OP_END) begin
      if (reload_ops[reload_end][255:248] == OP_REG_WRITE) begin
        if (reload_ops[reload_end][239:228] == REG_TABLE_READ && reload_split < 0)
          reload_split = reload_end;
      end
      reload_end = reload_end + 1;
    end
    if (reload_split < 0) begin
      fail("reload case has no table read-back");
      reload_split = reload_end;
    end
  endtask

  // Candidate lists of the reload case, armed again from its first beat
  function automatic void reload_lists();
    case_name = "reload";
    for (int index = 0; index < RELOAD_OPS_MAX; index++) begin
      case_cands[index] = reload_cands[index];
      if (reload_cands[index] === '1)
        break;
    end
    void'(split_candidates());
    case_next_beat = 0;
  endfunction

  // Candidates of the case completed by one beat, armed at its acceptance.
  // The case numbers candidates from a core reset; a case played again
  // without one continues the lane's sequence.
  function automatic int arm_case_beat(input int lane, input int index, input int serial);
    int          armed;
    logic [63:0] data;
    armed = 0;
    while (case_pointer[lane] < case_count[lane] && case_beat[lane][case_pointer[lane]] <= index) begin
      if (case_beat[lane][case_pointer[lane]] < index)
        fail($sformatf("case %s: candidate of beat %0d listed on lane %0d, not the beat's lane",
                       case_name, case_beat[lane][case_pointer[lane]], lane));
      data      = case_data[lane][case_pointer[lane]];
      data[6:0] = 7'(int'(data[6:0]) + sequence_base[lane]);
      live_push(lane, data, serial);
      case_pointer[lane] = case_pointer[lane] + 1;
      armed = armed + 1;
    end
    return armed;
  endfunction

  task automatic wait_drained(input string context_text);
    int waited;
    waited = 0;
    while (live_total() != 0) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: %0d expected candidates never arrived", context_text, live_total()));
        for (int lane = 0; lane < 4; lane++)
          if (live_tail[lane] != live_head[lane])
            note($sformatf("lane %0d waits for %s (beat %0d)", lane,
                           candidate_text(live_data[lane][live_head[lane] % LIVE_MAX]),
                           live_serial[lane][live_head[lane] % LIVE_MAX]));
        live_flush();
        return;
      end
    end
  endtask

  task automatic play_beat_op(input logic [255:0] word, inout logic aligned);
    int lane;
    int armed;
    if (word[240]) begin
      wait_drained("isolated beat");
      repeat (QUIET_CYCLES)
        @(negedge clk);
      aligned = 1'b1;
    end
    send_beat(word[239:228], word[227:204], word[203:188], word[187], word[186], word[127:0],
              int'(word[185:178]), aligned);
    aligned = 1'b1;
    if (!sent_accepted)
      return;
    lane  = int'(flow_lane(word[239:228]));
    armed = 0;
    if (sent_valid)
      armed = arm_case_beat(lane, case_next_beat, sent_serial);
    if (sent_quiet)
      latency_arm(sent_serial, lane, armed, sent_cycle);
    case_next_beat = case_next_beat + 1;
  endtask

  task automatic mark(input logic [31:0] label);
    note($sformatf("MARK %0d", label));
    if (label == 1) begin
      measuring     = 1'b1;
      measure_beats = 0;
      measure_bytes = 0;
    end
    if (label == 2)
      measuring = 1'b0;
  endtask

  task automatic run_op(input logic [255:0] word, inout logic aligned);
    case (word[255:248])
      OP_BEAT: begin
        play_beat_op(word, aligned);
      end
      OP_REG_WRITE: begin
        reg_write_word(word[239:228], word[207:176]);
        aligned = 1'b0;
      end
      OP_REG_READ: begin
        reg_read_check(word[239:228], word[207:176], word[31:0], {"case ", case_name});
        aligned = 1'b0;
      end
      OP_IDLE: begin
        wait_drained({"case ", case_name});
        repeat (word[207:176])
          @(negedge clk);
        aligned = 1'b1;
      end
      OP_READY: begin
        ready_random  = word[176];
        ready_low_pct = int'(word[175:168]);
      end
      OP_MARK: begin
        mark(word[207:176]);
      end
      default: begin
        fail($sformatf("case %s: unknown op %02h", case_name, word[255:248]));
      end
    endcase
  endtask

  // Plays ops [first, last) of the loaded case; stops at END or when told
  task automatic run_case_ops(input int first, input int last);
    logic aligned;
    aligned = 1'b0;
    for (int index = first; index < last && index < OPS_MAX; index++) begin
      if (player_stop || case_ops[index][255:248] == OP_END)
        break;
      run_op(case_ops[index], aligned);
    end
  endtask

  task automatic finish_case();
    wait_drained({"case ", case_name});
    for (int lane = 0; lane < 4; lane++)
      if (case_pointer[lane] != case_count[lane])
        fail($sformatf("case %s: %0d candidates of lane %0d belong to beats that were never sent",
                       case_name, case_count[lane] - case_pointer[lane], lane));
    repeat (64)
      @(negedge clk);
    ready_random = 1'b0;
  endtask

  task automatic play_case(input string name);
    load_case(name);
    run_case_ops(0, OPS_MAX);
    finish_case();
    note($sformatf("case %s done", name));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(rst_n === 1'b1 && core_high_samples > INIT_CYCLES && in_ready === 1'b1)) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 4 * INIT_CYCLES + 1000) begin
        fail("in_ready never rose after the core reset");
        return;
      end
    end
  endtask

  // A beat offered before either edge of rst_n and taken after it arms nothing
  task automatic core_reset_assert();
    rst_n          = 1'b0;
    core_epoch     = core_epoch + 1;
    latency_active = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n             = 1'b1;
    core_epoch        = core_epoch + 1;
    init_seen         = 1'b0;
    quiet_after_reset = 1'b1;
    live_flush();
  endtask

  // rst_n low from 0.3 period after the next rising edge, for the given edges
  task automatic core_reset_pulse(input int edges);
    @(posedge clk);
    #(0.3 * clk_period);
    core_reset_assert();
    repeat (edges)
      @(posedge clk);
    #(0.3 * clk_period);
    core_reset_release();
  endtask

  // Starts at once; the caller picks the moment
  task automatic core_reset_now(input int edges);
    core_reset_assert();
    repeat (edges)
      @(posedge clk);
    #(0.3 * clk_period);
    core_reset_release();
  endtask

  // A request under way, or presented during the reset, gets no reply
  task automatic reg_reset_now(input int edges);
    reg_rst_n      = 1'b0;
    reg_generation = reg_generation + 1;
    repeat (edges)
      @(posedge reg_clk);
    #(0.3 * REG_PERIOD);
    reg_req        = 1'b0;
    reg_in_flight  = 1'b0;
    reg_chain_open = 1'b0;
    reg_generation = reg_generation + 1;
    reg_rst_n      = 1'b1;
  endtask

  task automatic core_reset_and_wait();
    core_reset_pulse(CORE_RESET_EDGES);
    wait_core_ready();
  endtask

  task automatic power_on();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    core_epoch = core_epoch + 1;
    init_seen = 1'b0;
    repeat (2 * CORE_RESET_EDGES)
      @(posedge clk);
    repeat (REG_RESET_EDGES + 1)
      @(posedge reg_clk);
    #(0.3 * REG_PERIOD);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(0.3 * clk_period);
    core_reset_release();
    wait_core_ready();
  endtask

  // ===========================================================================
  // Host recovery and table checks
  // ===========================================================================

  // The reload case opens with the flag clear and the table writes, then
  // beats whose candidates show the reloaded table at work. A second rst_n
  // can be placed in a step of the recovery: 0 at the flag clear, 1 before
  // the last commit of the reload, 2 at the read of the flag.
  int recovery_rounds = 0;

  task automatic host_recovery(input int inject);
    logic [31:0] status;
    logic        done;
    logic        aligned;
    int          last_commit;
    last_commit = 0;
    for (int index = 0; index < reload_split; index++)
      if (reload_ops[index][255:248] == OP_REG_WRITE && reload_ops[index][239:228] == REG_COMMIT)
        last_commit = index;
    recovery_rounds = 0;
    do begin
      reload_lists();
      aligned = 1'b0;
      for (int index = 0; index < reload_split; index++) begin
        if (recovery_rounds == 0 && inject == 0 && index == 0) begin
          fork
            begin
              wait (reg_in_flight);
              core_reset_pulse(CORE_RESET_EDGES);
            end
          join_none
        end
        if (recovery_rounds == 0 && inject == 1 && index == last_commit) begin
          fork
            core_reset_pulse(CORE_RESET_EDGES);
          join_none
          wait (rst_n === 1'b0);
          repeat (3)
            @(posedge clk);
        end
        if (reload_ops[index][255:248] != OP_IDLE)
          run_op(reload_ops[index], aligned);
      end
      wait_drained("reload");

      // The reset reaches the core before the request can
      if (recovery_rounds == 0 && inject == 2) begin
        fork
          core_reset_pulse(CORE_RESET_EDGES);
        join_none
        wait (rst_n === 1'b0);
        repeat (3)
          @(posedge clk);
        @(negedge reg_clk);
        reg_access(1'b0, REG_STATUS, '0, 1'b1, status, done);
      end else begin
        reg_read_word(REG_STATUS, status);
      end
      recovery_rounds = recovery_rounds + 1;
      if (verbose && status[0])
        note($sformatf("recovery round %0d ends with STATUS %08h", recovery_rounds, status));
      if (status[0] && recovery_rounds >= 5) begin
        fail("STATUS.CORE_RESET still set after five recoveries");
        break;
      end
    end while (status[0]);
    for (int lane = 0; lane < 4; lane++)
      if (case_pointer[lane] != case_count[lane])
        fail($sformatf("reload: %0d candidates of lane %0d belong to beats never sent",
                       case_count[lane] - case_pointer[lane], lane));
  endtask

  // Every copy of every lane against the reload case
  task automatic readback_check(input string context_text);
    int   errors_before;
    logic aligned;
    errors_before = errors;
    aligned       = 1'b0;
    case_name     = "reload";
    for (int index = reload_split; index < reload_end; index++)
      run_op(reload_ops[index], aligned);
    if (errors != errors_before)
      note($sformatf("table read-back after %s failed", context_text));
  endtask

  task automatic expect_reset_flag(input string context_text);
    logic [31:0] status;
    reg_read_word(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS.CORE_RESET reads 0 after a core reset", context_text));
  endtask

  // ===========================================================================
  // Flood traffic: a one-piece signature of the reload case, its piece
  // repeated, so that every fourth position completes a candidate
  // ===========================================================================

  logic [127:0] reload_table [256];
  logic [31:0]  flood_piece  = '0;
  logic [31:0]  flood_entry  = '0;
  logic         flood_running = 1'b0;

  function automatic int table_hits(input logic [31:0] piece);
    logic [127:0] word;
    int           hits;
    word = reload_table[piece_bucket(piece)];
    hits = 0;
    for (int entry = 0; entry < 4; entry++)
      if (word[32*entry + 31] && word[32*entry + 22 +: 9] == piece_tag(piece))
        hits = hits + 1;
    return hits;
  endfunction

  // The piece is found in the reload case's beats
  task automatic flood_pick();
    logic [31:0]  staging [4];
    logic [127:0] data;
    logic [31:0]  piece;
    logic [127:0] word;
    logic         found;
    for (int index = 0; index < 256; index++)
      reload_table[index] = '0;
    for (int index = 0; index < reload_split; index++) begin
      if (reload_ops[index][255:248] == OP_REG_WRITE) begin
        if (reload_ops[index][239:228] >= REG_STAGE0 && reload_ops[index][239:228] < REG_STAGE0 + 4)
          staging[reload_ops[index][229:228]] = reload_ops[index][207:176];
        if (reload_ops[index][239:228] == REG_COMMIT)
          reload_table[reload_ops[index][183:176]] = {staging[3], staging[2], staging[1], staging[0]};
      end
    end
    found = 1'b0;
    for (int index = 0; index < reload_split && !found; index++) begin
      if (reload_ops[index][255:248] != OP_BEAT)
        continue;
      data = reload_ops[index][127:0];
      for (int position = 0; position + 3 < 16 && !found; position++) begin
        piece = data[8*position +: 32];
        word  = reload_table[piece_bucket(piece)];
        for (int entry = 0; entry < 4 && !found; entry++) begin
          if (word[32*entry + 31] && word[32*entry + 22 +: 9] == piece_tag(piece)
              && word[32*entry + 6 +: 3] == 3'd0 && table_hits(piece) == 1
              && table_hits({piece[7:0], piece[31:8]}) == 0
              && table_hits({piece[15:0], piece[31:16]}) == 0
              && table_hits({piece[23:0], piece[31:24]}) == 0) begin
            flood_piece = piece;
            flood_entry = word[32*entry +: 32];
            found       = 1'b1;
          end
        end
      end
    end
    if (!found) begin
      fail("reload case has no one-piece signature to flood with");
      finish_bench();
    end
  endtask

  function automatic logic [11:0] flow_for_lane(input int lane);
    logic [11:0] flow;
    flow      = 12'(random32());
    flow[1:0] = 2'b00;
    flow[1:0] = flow_lane(flow) ^ 2'(lane);
    return flow;
  endfunction

  // One segment of full beats on a lane
  task automatic flood_segment(input int lane, input int beats);
    logic [11:0] flow;
    logic [23:0] start;
    int          first_position;
    int          last_position;
    int          armed;
    flow          = flow_for_lane(lane);
    start         = 24'(random32());
    flood_running = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      send_beat(flow, start + 24'(16 * beat), 16'hFFFF, beat == 0, beat == beats - 1,
                {4{flood_piece}}, 0, beat != 0);
      if (!sent_accepted)
        break;
      if (!sent_valid)
        continue;
      first_position = beat == 0 ? 0 : 16 * beat - 3;
      last_position  = 16 * beat + 12;
      armed = 0;
      for (int index = first_position; index <= last_position; index++) begin
        if (index % 4 != 0)
          continue;
        live_push(lane, make_candidate(start + 24'(index) - 24'(flood_entry[5:0]), flow,
                                       flood_entry[21:12], 2'(lane), flood_entry[5:0], 3'd0,
                                       7'(lane_sequence[lane])), sent_serial);
        armed = armed + 1;
      end
      if (sent_quiet)
        latency_arm(sent_serial, lane, armed, sent_cycle);
    end
    flood_running = 1'b0;
  endtask

  // Waits until the ingress has refused beats for a while
  task automatic wait_backpressure(input string context_text);
    int low;
    int waited;
    low    = 0;
    waited = 0;
    while (low < 24) begin
      @(negedge clk);
      waited = waited + 1;
      if (in_valid === 1'b1 && in_ready === 1'b0)
        low = low + 1;
      else
        low = 0;
      if (waited > 20000 || !flood_running) begin
        fail($sformatf("%s: no back-pressure reached the ingress", context_text));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Counter clear behind held hits
  // ===========================================================================

  // cand_ready is held low through a flood of one lane until the candidate
  // queue and the lane's hit queue are full. The last beats wait in the lane's
  // FIFO with credits to spare, so the clear goes to the lane behind every beat
  // and reaches the scan while hits of those beats still wait for the join.
  localparam logic [9:0] CLEAR_SIGNATURE = 10'd93;
  localparam int         CLEAR_BEATS     = 40;
  localparam int         CLEAR_READY_LOW = 200;

  // One-piece signature whose word, repeated, hits only where it is aligned
  task automatic clear_pick();
    logic [31:0] word;
    logic [31:0] turned;
    logic        clean;
    do begin
      word  = random32();
      clean = 1'b1;
      for (int turn = 1; turn < 4; turn++) begin
        turned = (word >> (8 * turn)) | (word << (32 - 8 * turn));
        if (piece_bucket(turned) == piece_bucket(word) && piece_tag(turned) == piece_tag(word))
          clean = 1'b0;
      end
    end while (!clean);
    flood_piece = word;
    flood_entry = {1'b1, piece_tag(word), CLEAR_SIGNATURE, 3'd0, 3'd0, 6'd0};
    commit_bucket(piece_bucket(word), {96'd0, flood_entry});
  endtask

  task automatic clear_behind_hits(input int lane);
    int unsigned released;
    int unsigned acknowledged;
    released     = 0;
    acknowledged = 0;
    ready_forced_low = 1'b1;
    flood_segment(lane, CLEAR_BEATS);
    repeat (QUIET_CYCLES)
      @(negedge clk);
    fork
      begin
        reg_write_word(REG_COUNT_CLEAR, 32'd1 << lane);
        acknowledged = cycle;
      end
      begin
        wait (reg_in_flight);
        repeat (CLEAR_READY_LOW)
          @(negedge clk);
        ready_forced_low = 1'b0;
        released         = cycle;
      end
    join
    if (acknowledged <= released)
      fail($sformatf("COUNT_CLEAR of lane %0d acknowledged while hits of earlier beats were held", lane));
    wait_drained("counter clear behind held hits");
    repeat (QUIET_CYCLES)
      @(negedge clk);
    for (int index = 0; index < 6; index++)
      reg_read_check(REG_COUNTERS + 12'(16 * lane + index), 32'd0, '1,
                     $sformatf("lane %0d counter %0d after a clear behind held hits", lane, index));
  endtask

  // ===========================================================================
  // Figures and end of run
  // ===========================================================================

  task automatic finish_bench();
    $display("FIGURE %s_cycles %0d", test_name, cycle);
    $display("FIGURE %s_candidates_received %0d", test_name, received_total);
    $display("FIGURE %s_register_requests_back_to_back %0d", test_name, reg_chained);
    if (live_total() != 0)
      fail($sformatf("%0d expected candidates never arrived", live_total()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic test_workload();
    real gbps;
    play_case("workload");
    if (measure_beats == 0) begin
      fail("workload case has no measured beats between MARK 1 and MARK 2");
      return;
    end
    gbps = real'(measure_bytes) * 8.0 / (real'(measure_last - measure_first + 1) * clk_period);
    note($sformatf("measured %0d beats, %0d bytes in %0d cycles", measure_beats, measure_bytes,
                   measure_last - measure_first + 1));
    $display("FIGURE throughput_gbps %0.2f", gbps);
    $display("FIGURE measure_start_ns %0.1f", measure_start_ns);
    $display("FIGURE measure_end_ns %0.1f", measure_end_ns);
    if (gbps < MIN_GBPS)
      fail($sformatf("throughput %0.2f Gb/s below %0.0f", gbps, MIN_GBPS));
  endtask

  task automatic test_directed();
    string names [13];
    names = '{"segments", "wrap", "stall", "eviction", "eviction1", "eviction2", "eviction3",
              "eviction4", "victimorder", "stampwrap", "joinhazard", "tails", "skid"};
    foreach (names[index]) begin
      core_reset_and_wait();
      play_case(names[index]);
    end
  endtask

  // The latency figures come from this run alone, although every run checks
  // the limit on the beats that it can time.
  task automatic test_latency();
    play_case("latency");
    $display("FIGURE latency_checked_beats %0d", latency_checked);
    if (latency_checked == 0)
      fail("latency case gave no beat that the bench could time without contention");
    else
      $display("FIGURE latency_max_cycles %0d", latency_worst);
  endtask

  task automatic test_tables();
    play_case("tables");
    core_reset_and_wait();
    play_case("registers");
  endtask

  task automatic test_backpressure();
    play_case("backpressure");
    core_reset_and_wait();
    clear_pick();
    for (int lane = 0; lane < 4; lane++)
      clear_behind_hits(lane);
  endtask

  // ---------------------------------------------------------------------------
  // rst_n alone
  // ---------------------------------------------------------------------------

  logic [31:0] release_result = '0;
  logic        release_done   = 1'b0;

  // rst_n in mid-traffic. The beat on the bus when the reset ends must be
  // taken in the first cycle with in_ready high, and a STATUS read presented
  // at the release must wait for the init and see the flag.
  int unsigned release_cycle = 0;

  task automatic reset_core_mid_traffic();
    int   stop_at;
    logic held;
    load_case("workload");
    stop_at = beat_serial + case_beat_total / 4 + random_below(case_beat_total / 2);
    held    = 1'b0;
    fork
      run_case_ops(0, OPS_MAX);
      begin
        wait (beat_serial >= stop_at);
        @(posedge clk);
        #(0.3 * clk_period);
        core_reset_assert();
        repeat (CORE_RESET_EDGES)
          @(posedge clk);
        player_stop = 1'b1;
        held        = in_valid;
        #(0.3 * clk_period);
        core_reset_release();
        release_cycle = cycle;
        reg_access(1'b0, REG_STATUS, '0, 1'b1, release_result, release_done);
      end
    join
    player_stop = 1'b0;
    if (!release_done || release_result[0] !== 1'b1)
      fail($sformatf("STATUS read presented at the rst_n release returned %08h", release_result));
    if (!held)
      fail("no beat was held on the ingress across the reset");
    else if (!sent_accepted || sent_cycle <= release_cycle)
      fail("the beat held across the reset was not taken after it");
    if (init_cycles_seen < INIT_CYCLES)
      fail($sformatf("in_ready rose %0d cycles after the rst_n release", init_cycles_seen));
    $display("FIGURE init_cycles %0d", init_cycles_seen);

    // The held beat went through an empty table: one beat, no candidate
    repeat (64)
      @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read_check(REG_COUNTERS + 12'(16 * lane), 32'(lane_beats[lane]), '1, "beats after reset");
      reg_read_check(REG_COUNTERS + 12'(16 * lane + 3), 32'd0, '1, "candidates after reset");
    end
    host_recovery(-1);
    readback_check("mid-traffic rst_n");
  endtask

  // One table commit of the reload case's first bucket under test
  logic [127:0] probe_word   = '0;
  logic [7:0]   probe_bucket = 8'h00;
  int unsigned  commit_start = 0;
  int unsigned  commit_end   = 0;
  logic         commit_running = 1'b0;

  task automatic probe_pick();
    for (int index = 0; index < reload_split; index++) begin
      if (reload_ops[index][255:248] == OP_REG_WRITE) begin
        if (reload_ops[index][239:228] >= REG_STAGE0 && reload_ops[index][239:228] < REG_STAGE0 + 4)
          probe_word[32 * (reload_ops[index][229:228]) +: 32] = reload_ops[index][207:176];
        if (reload_ops[index][239:228] == REG_COMMIT) begin
          probe_bucket = reload_ops[index][183:176];
          break;
        end
      end
    end
  endtask

  int unsigned commit_request = 0;
  int unsigned ready_released = 0;

  task automatic commit_under_test();
    commit_running = 1'b1;
    for (int index = 0; index < 4; index++) begin
      reg_write_word(REG_STAGE0 + 12'(index), probe_word[32*index +: 32]);
      if (index == 0)
        commit_start = reg_presented;
    end
    reg_write_word(REG_COMMIT, {24'd0, probe_bucket});
    commit_request = reg_presented;
    commit_end     = cycle;
    commit_running = 1'b0;
  endtask

  // rst_n of minimum length in one clk cycle of a commit; loaded decides
  // whether a lane FIFO is kept full by refused candidates
  task automatic commit_with_reset(input int offset, input logic loaded, input int lane,
                                  input logic full);
    int hold;
    if (verbose)
      note($sformatf("commit with rst_n at offset %0d%s", offset, loaded ? ", back-pressured" : ""));
    if (loaded) begin
      ready_forced_low = 1'b1;
      fork
        flood_segment(lane, 64);
      join_none
      wait_backpressure("commit under back-pressure");
    end
    fork
      commit_under_test();
      begin
        if (offset >= 0) begin
          if (loaded)
            wait (reg_in_flight && reg_addr == REG_COMMIT);
          else
            wait (reg_in_flight);
          repeat (offset)
            @(posedge clk);
          #(0.3 * clk_period);
          beat_abort = 1'b1;
          core_reset_now(CORE_RESET_EDGES);
        end
      end
      begin
        if (loaded) begin
          hold = 0;
          while (hold < 48 && commit_running) begin
            @(negedge clk);
            if (reg_addr == REG_COMMIT && reg_req)
              hold = hold + 1;
          end
          ready_released = cycle;
          ready_forced_low = 1'b0;
        end
      end
    join
    if (loaded && offset < 0 && commit_end <= ready_released)
      fail("COMMIT was acknowledged while a lane FIFO was held full");
    wait (!flood_running);
    beat_abort = 1'b0;
    ready_forced_low = 1'b0;
    if (offset >= 0) begin
      wait_core_ready();
      expect_reset_flag($sformatf("commit with rst_n at cycle %0d", offset));
      host_recovery(-1);
      if (full)
        readback_check($sformatf("rst_n in cycle %0d of a commit%s", offset,
                                 loaded ? " under back-pressure" : ""));
    end
    wait_drained("commit under test");
  endtask

  // A second rst_n in each step of the recovery order; STATUS must show it
  task automatic recovery_with_reset(input int step);
    core_reset_and_wait();
    host_recovery(step);
    if (step != 0 && recovery_rounds < 2)
      fail($sformatf("rst_n in recovery step %0d was not revealed by STATUS.CORE_RESET", step));
    wait_core_ready();
    readback_check($sformatf("rst_n in recovery step %0d", step));
  endtask

  int   sweep_stride = 1;
  int   sweep_first  = 0;
  logic verbose      = 1'b0;

  // A transfer ends when the register side has seen both returned levels low,
  // up to three reg_clk edges after reg_ack, so the sweeps run that far on.
  localparam int REG_RETURN_EDGES = 3;

  function automatic int return_cycles();
    return int'($ceil(REG_RETURN_EDGES * REG_PERIOD / clk_period));
  endfunction

  task automatic test_reset_core();
    int span;
    load_reload_case();
    flood_pick();
    probe_pick();
    reset_core_mid_traffic();

    // Commit span without a reset, idle and back-pressured
    commit_with_reset(-1, 1'b0, 0, 1'b0);
    span = int'(commit_end - commit_start) + 2 + return_cycles();
    note($sformatf("idle commit spans %0d clk cycles", span));
    for (int offset = sweep_first; offset < span; offset += sweep_stride)
      commit_with_reset(offset, 1'b0, 0, offset % READBACK_STRIDE == 0 || offset + sweep_stride >= span);

    // Staging writes do not meet the back-pressure, so this sweep runs over
    // the COMMIT access alone
    commit_with_reset(-1, 1'b1, 1, 1'b0);
    span = int'(commit_end - commit_request) + 2 + return_cycles();
    note($sformatf("back-pressured COMMIT spans %0d clk cycles", span));
    for (int offset = sweep_first; offset < span; offset += sweep_stride)
      commit_with_reset(offset, 1'b1, offset % 4,
                        offset % READBACK_STRIDE == 0 || offset + sweep_stride >= span);

    for (int step = 0; step < 3; step++)
      recovery_with_reset(step);
  endtask

  // ---------------------------------------------------------------------------
  // reg_rst_n alone
  // ---------------------------------------------------------------------------

  // reg_rst_n of minimum length, with a new access presented at the release
  task automatic reg_reset_then_access(input int kind, input int idle_lane);
    logic [31:0] result;
    logic        done;
    logic [31:0] value;
    value = random32();
    reg_reset_now(REG_RESET_EDGES);
    case (kind)
      0: begin
        reg_access(1'b0, REG_ID, '0, 1'b1, result, done);
        if (!done || result !== ID_VALUE)
          fail($sformatf("ID read at the reg_rst_n release returned %08h", result));
      end
      1: begin
        reg_access(1'b1, REG_STAGE0 + 12'd3, value, 1'b1, result, done);
        if (!done)
          fail("STAGE3 write at the reg_rst_n release not acknowledged");
        reg_read_check(REG_STAGE0 + 12'd3, value, '1, "STAGE3 written at the reg_rst_n release");
      end
      default: begin
        reg_access(1'b0, REG_COUNTERS + 12'(16 * idle_lane), '0, 1'b1, result, done);
        if (!done || result !== 32'(lane_beats[idle_lane]))
          fail($sformatf("beats counter of idle lane %0d read at the reg_rst_n release returned %08h, expected %08h",
                         idle_lane, result, lane_beats[idle_lane]));
      end
    endcase
  endtask

  // reg_rst_n in one reg_clk cycle of an in-band table read held up by refused candidates
  int unsigned read_start = 0;
  int unsigned read_end   = 0;

  task automatic table_read_with_reset(input int offset, input int lane);
    logic [31:0]  result;
    logic         done;
    logic [127:0] word;
    logic [31:0]  part;
    int           copy;
    copy = random_below(SCAN_OFFSETS);

    // Known read-back word first (an empty bucket)
    reg_write_word(REG_TABLE_READ, {18'd0, 2'(lane), 1'b0, 3'(copy), probe_bucket ^ 8'h01});
    ready_forced_low = 1'b1;
    fork
      flood_segment(lane, 64);
    join_none
    wait_backpressure("table read under back-pressure");
    fork
      begin
        @(negedge reg_clk);
        read_start = reg_cycle;
        reg_access(1'b1, REG_TABLE_READ, {18'd0, 2'(lane), 1'b0, 3'(copy), probe_bucket}, 1'b1,
                   result, done);
        if (done)
          read_end = reg_cycle;
      end
      begin
        repeat (8)
          @(negedge reg_clk);
        repeat (64)
          @(negedge clk);
        ready_forced_low = 1'b0;
      end
      begin
        if (offset >= 0) begin
          @(negedge reg_clk);
          repeat (offset)
            @(posedge reg_clk);
          #(0.3 * REG_PERIOD);
          reg_reset_then_access(offset % 3, (lane + 1) % 4);
        end
      end
    join
    wait (!flood_running);
    wait_drained("table read under back-pressure");
    for (int index = 0; index < 4; index++) begin
      reg_read_word(REG_RDATA0 + 12'(index), part);
      word[32*index +: 32] = part;
    end
    if (word !== probe_word && word !== '0)
      fail($sformatf("RDATA after reg_rst_n in cycle %0d of a table read is %032h, expected %032h or zero",
                     offset, word, probe_word));
    if (offset < 0 && word !== probe_word)
      fail($sformatf("table read gave %032h, expected %032h", word, probe_word));
  endtask

  // reg_rst_n while a counter read is under way in the middle of the
  // workload; traffic must not notice
  task automatic reg_reset_mid_traffic();
    logic [31:0] result;
    logic        done;
    load_case("workload");
    fork
      begin
        run_case_ops(0, OPS_MAX);
      end
      begin
        wait (measuring);
        reg_read_check(REG_ID, ID_VALUE, '1, "ID during traffic");
        fork
          reg_access(1'b0, REG_COUNTERS + 12'(random_below(4) * 16), '0, 1'b0, result, done);
        join_none
        wait (reg_in_flight);
        repeat (1 + random_below(4))
          @(posedge reg_clk);
        #(0.3 * REG_PERIOD);
        reg_reset_then_access(0, 0);
        reg_read_check(REG_ID, ID_VALUE, '1, "ID after reg_rst_n during traffic");
      end
    join
    finish_case();
  endtask

  task automatic test_reset_reg();
    int span;
    load_reload_case();
    flood_pick();
    probe_pick();
    reg_reset_mid_traffic();

    core_reset_and_wait();
    host_recovery(-1);
    table_read_with_reset(-1, 2);
    span = int'(read_end - read_start) + REG_RETURN_EDGES;
    note($sformatf("back-pressured table read spans %0d reg_clk cycles", span));
    for (int offset = 0; offset < span; offset++)
      table_read_with_reset(offset, offset % 4);
  endtask

  // ---------------------------------------------------------------------------
  // Both resets
  // ---------------------------------------------------------------------------

  task automatic both_resets_now();
    fork
      core_reset_now(CORE_RESET_EDGES);
      reg_reset_now(REG_RESET_EDGES);
    join
  endtask

  logic random_traffic_stop = 1'b0;

  task automatic both_from_random_state();
    logic [31:0] result;
    int          stop_at;
    load_case("workload");
    stop_at = beat_serial + 20 + random_below(case_beat_total / 2);
    random_traffic_stop = 1'b0;
    fork
      begin
        ready_random  = 1'b1;
        ready_low_pct = 30;
        run_case_ops(0, OPS_MAX);
      end
      begin
        wait (beat_serial >= stop_at - 20);
        while (!random_traffic_stop) begin
          case (random_below(3))
            0: reg_read_check(REG_ID, ID_VALUE, '1, "ID during random traffic");
            1: reg_read_word(REG_COUNTERS + 12'(16 * random_below(4) + random_below(6)), result);
            default: reg_read_word(REG_STATUS, result);
          endcase
        end
      end
      begin
        wait (beat_serial >= stop_at);
        repeat (random_below(16))
          @(negedge clk);
        random_traffic_stop = 1'b1;
        player_stop = 1'b1;
        beat_abort  = 1'b1;
        @(posedge clk);
        #(0.3 * clk_period);
        both_resets_now();
      end
    join
    player_stop  = 1'b0;
    beat_abort   = 1'b0;
    ready_random = 1'b0;
    wait_core_ready();
    expect_reset_flag("both resets from a random state");
    host_recovery(-1);
    readback_check("both resets from a random state");
    core_reset_and_wait();
    play_case("latency");
  endtask

  task automatic both_in_transfer(input int offset, input logic full);
    if (verbose)
      note($sformatf("both resets at offset %0d of a COMMIT transfer", offset));
    fork
      begin
        commit_running = 1'b1;
        reg_write_word(REG_COMMIT, {24'd0, probe_bucket});
        commit_start   = reg_presented;
        commit_end     = cycle;
        commit_running = 1'b0;
      end
      begin
        if (offset >= 0) begin
          wait (reg_in_flight);
          repeat (offset)
            @(posedge clk);
          #(0.3 * clk_period);
          both_resets_now();
        end
      end
    join
    if (offset >= 0) begin
      wait_core_ready();
      expect_reset_flag($sformatf("both resets in cycle %0d of a commit", offset));
      host_recovery(-1);
      if (full)
        readback_check($sformatf("both resets in cycle %0d of a commit", offset));
    end
  endtask

  task automatic test_reset_both();
    int span;
    load_reload_case();
    probe_pick();
    for (int start = 0; start < 3; start++)
      both_from_random_state();

    core_reset_and_wait();
    host_recovery(-1);
    both_in_transfer(-1, 1'b0);
    span = int'(commit_end - commit_start) + 2 + return_cycles();
    note($sformatf("commit transfer spans %0d clk cycles", span));
    for (int offset = sweep_first; offset < span; offset += sweep_stride)
      both_in_transfer(offset, offset % READBACK_STRIDE == 0 || offset + sweep_stride >= span);
  endtask

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // test_mode over one join write-back. A one-piece signature times the
  // pipeline: its candidate must come at edge 15 (scan group 0), so the join
  // writes back at edge 10. A two-piece signature then completes once as
  // usual, and once with test_mode high at the write-back of its first piece,
  // where the way write is held off and the second piece finds no record.
  localparam logic [9:0] HOLD_LONE_SIGNATURE = 10'd77;
  localparam logic [9:0] HOLD_PAIR_SIGNATURE = 10'd78;
  localparam int         HOLD_PAIR_OFFSET    = 4;
  localparam int         GROUP0_EDGE         = 15;
  localparam int         JOIN_WRITE_LEAD     = 5;

  logic [31:0] hold_words [3];

  function automatic logic [31:0] table_entry(input logic [31:0] word, input logic [9:0] signature,
                                              input logic [2:0] index, input logic [2:0] count,
                                              input logic [5:0] offset);
    return {1'b1, piece_tag(word), signature, index, count, offset};
  endfunction

  function automatic logic hold_table_hit(input logic [31:0] word);
    for (int index = 0; index < 3; index++)
      if (piece_bucket(word) == piece_bucket(hold_words[index])
          && piece_tag(word) == piece_tag(hold_words[index]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Words 0 (one piece), 1 and 2 (first and second piece) in three buckets,
  // with no hit on the positions across the two beats of the pair
  task automatic hold_pick();
    logic [63:0] pair_bytes;
    logic        clean;
    do begin
      for (int index = 0; index < 3; index++)
        hold_words[index] = random32();
      pair_bytes = {hold_words[2], hold_words[1]};
      clean = piece_bucket(hold_words[0]) != piece_bucket(hold_words[1])
              && piece_bucket(hold_words[0]) != piece_bucket(hold_words[2])
              && piece_bucket(hold_words[1]) != piece_bucket(hold_words[2]);
      for (int position = 1; position < HOLD_PAIR_OFFSET; position++)
        if (hold_table_hit(pair_bytes[8*position +: 32]))
          clean = 1'b0;
    end while (!clean);
    commit_bucket(piece_bucket(hold_words[0]),
                  {96'd0, table_entry(hold_words[0], HOLD_LONE_SIGNATURE, 3'd0, 3'd0, 6'd0)});
    commit_bucket(piece_bucket(hold_words[1]),
                  {96'd0, table_entry(hold_words[1], HOLD_PAIR_SIGNATURE, 3'd0, 3'd1, 6'd0)});
    commit_bucket(piece_bucket(hold_words[2]),
                  {96'd0, table_entry(hold_words[2], HOLD_PAIR_SIGNATURE, 3'd1, 3'd1,
                                      6'(HOLD_PAIR_OFFSET))});
  endtask

  task automatic hold_quiet();
    wait_drained("test_mode over a join write-back");
    repeat (QUIET_CYCLES)
      @(negedge clk);
  endtask

  task automatic join_hold_check(input int lane);
    logic [11:0] flow;
    logic [23:0] anchor;
    int          edge_number;
    flow   = flow_for_lane(lane);
    anchor = 24'(random32());

    // Pipeline timing
    hold_quiet();
    live_push(lane, make_candidate(anchor, flow, HOLD_LONE_SIGNATURE, 2'(lane), 6'd0, 3'd0,
                                   7'(lane_sequence[lane])), beat_serial);
    send_beat(flow, anchor, 16'h000F, 1'b1, 1'b1, {96'd0, hold_words[0]}, 0, 1'b1);
    edge_number = 1;
    while (cand_valid !== 1'b1 && edge_number <= LATENCY_LIMIT) begin
      @(negedge clk);
      edge_number = edge_number + 1;
    end
    if (edge_number != GROUP0_EDGE) begin
      fail($sformatf("lane %0d: candidate of a scan group 0 hit after edge %0d, expected %0d",
                     lane, edge_number, GROUP0_EDGE));
      return;
    end

    // Pair as usual
    hold_quiet();
    live_push(lane, make_candidate(anchor + 24'd64, flow, HOLD_PAIR_SIGNATURE, 2'(lane),
                                   6'(HOLD_PAIR_OFFSET), 3'd1, 7'(lane_sequence[lane])),
              beat_serial + 1);
    send_beat(flow, anchor + 24'd64, 16'h000F, 1'b1, 1'b0, {96'd0, hold_words[1]}, 0, 1'b1);
    send_beat(flow, anchor + 24'd64 + 24'(HOLD_PAIR_OFFSET), 16'h000F, 1'b0, 1'b1,
              {96'd0, hold_words[2]}, QUIET_CYCLES, 1'b1);

    // Pair with its first record held off
    hold_quiet();
    send_beat(flow, anchor + 24'd128, 16'h000F, 1'b1, 1'b0, {96'd0, hold_words[1]}, 0, 1'b1);
    repeat (GROUP0_EDGE - JOIN_WRITE_LEAD - 2)
      @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    test_mode = 1'b0;
    send_beat(flow, anchor + 24'd128 + 24'(HOLD_PAIR_OFFSET), 16'h000F, 1'b0, 1'b1,
              {96'd0, hold_words[2]}, QUIET_CYCLES, 1'b1);
    repeat (2 * QUIET_CYCLES)
      @(negedge clk);
    hold_quiet();
  endtask

  task automatic test_scan();
    logic [127:0] word;
    logic [127:0] held_word;
    logic [31:0]  result;
    logic         done;
    logic [7:0]   sampled [4];
    int           first_beat;
    int           loaded;
    int           sent;
    load_reload_case();
    probe_pick();

    // A commit with scan_en high must not write the table. The shift leaves every
    // flip-flop in an unknown state and the table clear after a reset would erase a
    // wrong write, so test_mode rises before scan_en falls and holds the macros
    // through both resets and the clear. The bucket then still holds its old word.
    held_word = ~probe_word;
    commit_bucket(probe_bucket, held_word);
    @(negedge clk);
    scan_en     = 1'b1;
    core_checks = 1'b0;
    reg_checks  = 1'b0;
    reg_bounded = 1'b1;
    reg_timeout = 64;
    for (int index = 0; index < 4; index++)
      reg_access(1'b1, REG_STAGE0 + 12'(index), probe_word[32*index +: 32], 1'b0, result, done);
    reg_access(1'b1, REG_COMMIT, {24'd0, probe_bucket}, 1'b0, result, done);
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    scan_en     = 1'b0;
    reg_bounded = 1'b0;
    reg_timeout = REG_TIMEOUT;
    @(posedge clk);
    #(0.3 * clk_period);
    both_resets_now();
    wait_core_ready();
    @(negedge clk);
    test_mode   = 1'b0;
    core_checks = 1'b1;
    reg_checks  = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      for (int copy = 0; copy < SCAN_OFFSETS; copy++) begin
        read_table(lane, copy, probe_bucket, word);
        if (word !== held_word)
          fail($sformatf("bucket %0d of lane %0d copy %0d went from %032h to %032h",
                         probe_bucket, lane, copy, held_word, word));
      end

    // The workload's tables, so that a bucket left uncleared would be hit
    load_case("workload");
    first_beat = 0;
    while (case_ops[first_beat][255:248] != OP_BEAT && case_ops[first_beat][255:248] != OP_END)
      first_beat = first_beat + 1;
    run_case_ops(0, first_beat);
    loaded = 0;
    for (int index = 0; index < first_beat; index++)
      if (case_ops[index][255:248] == OP_REG_WRITE && case_ops[index][239:228] == REG_COMMIT) begin
        if (loaded < 4)
          sampled[loaded] = case_ops[index][183:176];
        loaded = loaded + 1;
      end

    // Shift at 100 MHz with random scan data
    @(negedge clk);
    core_checks = 1'b0;
    reg_checks  = 1'b0;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    clk_period  = SHIFT_PERIOD;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      @(negedge clk);
      scan_in = 20'(random32());
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    @(negedge clk);
    clk_period = func_period;
    repeat (4)
      @(negedge clk);
    @(posedge clk);
    #(0.3 * clk_period);
    both_resets_now();
    core_checks = 1'b1;
    reg_checks  = 1'b1;
    wait_core_ready();

    // Traffic into the cleared tables: no candidate may appear
    reg_read_check(REG_STATUS, 32'h1, 32'h1, "STATUS after the shift and reset");
    reg_read_check(REG_ID, ID_VALUE, '1, "ID after the shift and reset");
    sent = 0;
    for (int index = first_beat; index < OPS_MAX && case_ops[index][255:248] != OP_END && sent < 600;
         index++) begin
      if (case_ops[index][255:248] == OP_BEAT) begin
        send_beat(case_ops[index][239:228], case_ops[index][227:204], case_ops[index][203:188],
                  case_ops[index][187], case_ops[index][186], case_ops[index][127:0], 0, sent > 0);
        sent = sent + 1;
      end
    end
    repeat (200)
      @(negedge clk);
    for (int lane = 0; lane < 4; lane++)
      reg_read_check(REG_COUNTERS + 12'(16 * lane + 2), 32'd0, '1, "hits after the shift");
    for (int sample = 0; sample < 4 && sample < loaded; sample++) begin
      read_table(sample, random_below(SCAN_OFFSETS), sampled[sample], word);
      if (word !== '0)
        fail($sformatf("loaded bucket %0d of lane %0d not cleared after the shift and reset: %032h",
                       sampled[sample], sample, word));
    end

    // The engine works again
    core_reset_and_wait();
    play_case("latency");

    // test_mode holds the join ways
    core_reset_and_wait();
    hold_pick();
    for (int lane = 0; lane < 4; lane++)
      join_hold_check(lane);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.888;
    func_period = clk_period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("stride=%d", sweep_stride));
    void'($value$plusargs("first=%d", sweep_first));
    verbose = $test$plusargs("verbose");
    if (sweep_stride < 1)
      sweep_stride = 1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    drive_idle_inputs();
    clock_ready = 1'b1;
    $display("run %s, clk period %0.3f ns, seed %0d", test_name, clk_period, seed);

    power_on();
    case (test_name)
      "workload"     : test_workload();
      "directed"     : test_directed();
      "latency"      : test_latency();
      "tables"       : test_tables();
      "backpressure" : test_backpressure();
      "reset_core"   : test_reset_core();
      "reset_reg"    : test_reset_reg();
      "reset_both"   : test_reset_both();
      "scan"         : test_scan();
      default        : fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
