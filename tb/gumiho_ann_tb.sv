module gumiho_ann_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gumiho_ann_tb_pkg::*;

  localparam int MIN_CORE_RESET = 32;
  localparam int MIN_CFG_RESET = 4;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ACCESS_TIMEOUT = 4000;
  localparam real RUN_LIMIT_NS = 2.0e6;
  localparam real LOAD_CFG_PERIOD = 1.2;
  localparam int ENABLE_READY_EDGE = 7;

  typedef enum int {
    DURING_PACKET,
    DURING_SEARCH,
    DURING_LEAF_READS,
    DURING_RESULT,
    DURING_REGISTER
  } moment_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real  core_period = 1.176;
  real  cfg_period = 10.0;
  real  run_cfg_period = 10.0;

  // block ports
  logic [127:0] s_query_tdata;
  logic         s_query_tvalid;
  logic         s_query_tlast;
  logic         s_query_tready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_result_tdata;
  logic         m_result_tvalid;
  logic         m_result_tlast;
  logic         m_result_tready;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  // partner settings
  int query_gap_percent = 0;
  int ar_gap_percent = 0;
  int r_gap_percent = 0;
  int latency_min = 8;
  int latency_max = 8;
  bit result_stalls = 0;
  int register_gap_max = 0;

  // register master state
  bit          register_busy = 0;
  bit          access_pending = 0;
  bit          ctrl_write_pending = 0;
  bit          ctrl_write_enables = 0;
  longint      access_request_cycle = 0;
  longint      access_ack_cycle = 0;
  realtime     access_ack_time = 0.0;
  longint      register_accesses = 0;

  // what the block should hold
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_budget = '0;
  logic [31:0] shadow_base = '0;
  bit          load_touched = 0;
  bit          write_in_doubt = 0;
  logic [31:0] intended_ctrl = '0;
  logic [31:0] intended_budget = RESET_BUDGET;
  logic [31:0] intended_base = '0;

  // reset bookkeeping
  int          core_resets = 0;
  bit          restoring = 0;
  longint      core_release_cycle = 0;
  realtime     core_release_time = 0.0;
  longint      error_beats_at_reset = 0;

  // background work
  bit          polling = 0;
  bit          poller_running = 0;
  bit          stop_traffic = 0;
  bit          traffic_running = 0;
  longint      last_push_first_ar = 0;

  logic [31:0] random_state = '0;
  string       test_name;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the odd picosecond offset keeps the two clocks from ever sharing an edge, as long as every half period is
  // an even number of picoseconds
  initial begin
    void'($value$plusargs("cfg_period_ns=%f", cfg_period));
    run_cfg_period = cfg_period;
    #0.317;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  gumiho_ann dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .s_query_tdata   (s_query_tdata),
    .s_query_tvalid  (s_query_tvalid),
    .s_query_tlast   (s_query_tlast),
    .s_query_tready  (s_query_tready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tlast  (m_result_tlast),
    .m_result_tready (m_result_tready),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (9'b0),
    .scan_out        (scan_out)
  );

  gumiho_ann_tb_query_source source (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_query_tdata  (s_query_tdata),
    .s_query_tvalid (s_query_tvalid),
    .s_query_tlast  (s_query_tlast),
    .s_query_tready (s_query_tready),
    .gap_percent    (query_gap_percent)
  );

  gumiho_ann_tb_fabric fabric (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .ar_gap_percent (ar_gap_percent),
    .r_gap_percent  (r_gap_percent),
    .latency_min    (latency_min),
    .latency_max    (latency_max)
  );

  gumiho_ann_tb_result_sink sink (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .m_result_tdata  (m_result_tdata),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tlast  (m_result_tlast),
    .m_result_tready (m_result_tready),
    .stalls          (result_stalls)
  );

  function automatic int draw(int range);
    if (random_state == 0) random_state = bench_seed ^ 32'h0B5E_55ED;
    random_state = xorshift(random_state);
    return int'(random_state % range);
  endfunction

  // core interface quiet in reset
  function automatic void check_core_quiet(string when);
    if (s_query_tready || m_axi_arvalid || m_axi_rready || m_result_tvalid) begin
      fail($sformatf("%s: s_query_tready %0b m_axi_arvalid %0b m_axi_rready %0b m_result_tvalid %0b in core reset",
                     when, s_query_tready, m_axi_arvalid, m_axi_rready, m_result_tvalid));
    end
  endfunction

  // the synchronized reset holds until the second core_clk edge after core_rst_n rises
  int core_release_edges = 2;

  always @(posedge core_rst_n) core_release_edges = 0;

  always @(posedge core_clk) begin
    if (checks_on && !core_rst_n) check_core_quiet("core_clk edge");
    else if (checks_on && core_release_edges < 2)
      check_core_quiet($sformatf("core_clk edge %0d after core_rst_n rose", core_release_edges + 1));
    if (core_rst_n && core_release_edges < 2) core_release_edges++;
  end

  always @(negedge core_clk) begin
    if (checks_on && (!core_rst_n || core_release_edges < 2)) check_core_quiet("core_clk falling edge");
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (checks_on && !core_rst_n) check_core_quiet("as core_rst_n fell");
  end

  // register port acknowledge rules
  logic core_seen_1 = '0;
  logic core_seen_2 = '0;
  logic core_seen_3 = '0;
  logic ack_before = '0;
  int   cfg_release_edges = 2;

  always @(posedge cfg_rst_n) cfg_release_edges = 0;

  always @(posedge cfg_clk) begin
    core_seen_1 <= core_rst_n;
    core_seen_2 <= core_seen_1;
    core_seen_3 <= core_seen_2;
    ack_before <= reg_ack;
    if (checks_on && reg_ack) begin
      if (!cfg_rst_n) fail("reg_ack high in cfg reset");
      if (cfg_release_edges < 2)
        fail($sformatf("reg_ack high at cfg_clk edge %0d after cfg_rst_n rose", cfg_release_edges + 1));
      if (!core_seen_2 && !core_seen_3) fail("reg_ack while the core reset is seen on cfg_clk");
      if (!reg_req || !access_pending) fail("reg_ack with no access pending");
      if (ack_before) fail("reg_ack high for more than one cfg_clk cycle");
    end
    if (cfg_rst_n && cfg_release_edges < 2) cfg_release_edges++;
  end

  always @(negedge cfg_clk) begin
    if (checks_on && (!cfg_rst_n || cfg_release_edges < 2) && reg_ack) fail("reg_ack high in cfg reset");
  end

  always @(negedge cfg_rst_n) begin
    #0.001;
    if (checks_on && !cfg_rst_n && reg_ack) fail("reg_ack high as cfg_rst_n fell");
  end

  // watchdogs
  longint stalled_cycles = 0;
  longint watched_progress = 0;

  always @(posedge core_clk) begin
    if (!checks_on || !core_rst_n || progress_cycle != watched_progress
        || (expected_results.size() == 0 && source_beats.size() == 0 && expected_bursts.size() == 0)) begin
      stalled_cycles = 0;
      watched_progress = progress_cycle;
    end else begin
      stalled_cycles++;
    end
    if (stalled_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d core_clk cycles with %0d results and %0d bursts outstanding",
                     WATCHDOG_CYCLES, expected_results.size(), expected_bursts.size()));
    end
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: run time limit reached");
  end

  task automatic next_edge();
    @(posedge core_clk);
    #0.01;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // a point inside the current core_clk cycle, clear of both edges
  task automatic inside_cycle();
    #(core_period * (0.15 + 0.7 * real'(draw(1000)) / 1000.0));
  endtask

  function automatic void note_write(logic [11:0] offset, logic [31:0] data);
    // an acknowledge in core reset belongs to an access made before the reset
    if (!core_rst_n) return;
    case (offset)
      CTRL: begin
        shadow_ctrl = data & 32'h1;
        if (!data[0]) enable_known_zero = 1'b1;
      end
      BUDGET: shadow_budget = data & 32'hFFFF;
      DESC_BASE: shadow_base = data & 32'hFFFF_FFC0;
      LOAD_SELECT, LOAD_DATA_LOW, LOAD_DATA_HIGH: load_touched = 1'b1;
      default: ;
    endcase
  endfunction

  // the register master acts just after each cfg_clk edge; a task's nonblocking assignment would reach the
  // block at the same edge under Verilator's scheduling
  task automatic after_cfg_edge();
    @(posedge cfg_clk);
    #0.05;
  endtask

  task automatic register_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit done, input bit hold = 1'b0);
    int waited;
    while (register_busy) @(posedge cfg_clk);
    register_busy = 1'b1;
    if (register_gap_max > 0) repeat (draw(register_gap_max + 1)) @(posedge cfg_clk);
    do after_cfg_edge(); while (!cfg_rst_n);

    reg_we = write;
    reg_addr = offset;
    reg_wdata = write ? data : 32'(draw(32'h7FFF_FFFF));
    reg_req = 1'b1;
    access_pending = 1'b1;
    access_request_cycle = core_cycle;
    register_accesses++;
    if (write && offset == CTRL) begin
      ctrl_write_pending = 1'b1;
      ctrl_write_enables = data[0];
      if (data[0]) enable_known_zero = 1'b0;
    end
    if (!write && (offset == LOAD_DATA_LOW || offset == LOAD_DATA_HIGH)) load_touched = 1'b1;

    done = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      after_cfg_edge();
      if (!cfg_rst_n && !hold) break;
      if (reg_ack) begin
        done = 1'b1;
        read_data = reg_rdata;
        access_ack_cycle = core_cycle;
        access_ack_time = $realtime;
        after_cfg_edge();
        break;
      end
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("%s of offset %03h not acknowledged after %0d cfg_clk cycles", write ? "write" : "read",
                       offset, waited));
      end
    end
    reg_req = 1'b0;
    access_pending = 1'b0;

    if (write) write_in_doubt = !done;
    if (done && write) begin
      if (read_data != 0) fail($sformatf("reg_rdata %08h on the acknowledge of a write", read_data));
      note_write(offset, data);
    end
    ctrl_write_pending = 1'b0;
    register_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    do register_access(1'b1, offset, data, unused, done); while (!done);
  endtask

  task automatic read_register(input logic [11:0] offset, output logic [31:0] data);
    bit done;
    do register_access(1'b0, offset, '0, data, done); while (!done);
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected,
                                 input logic [31:0] mask = '1, input string what = "");
    logic [31:0] value;
    read_register(offset, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("offset %03h reads %08h, expected %08h under mask %08h %s", offset, value, expected, mask, what));
    end
  endtask

  task automatic configure(input logic [11:0] offset, input logic [31:0] data);
    case (offset)
      CTRL: intended_ctrl = data & 32'h1;
      BUDGET: intended_budget = data & 32'hFFFF;
      DESC_BASE: intended_base = data & 32'hFFFF_FFC0;
      default: ;
    endcase
    write_register(offset, data);
  endtask

  task automatic select(input bit target, input int index);
    write_register(LOAD_SELECT, {15'b0, target, 4'b0, 12'(index)});
  endtask

  function automatic logic [63:0] table_word(bit target, int index);
    return target ? bucket_words[index] : centroid_words[index];
  endfunction

  // a cfg reset repeats the word from LOAD_SELECT, a core reset restarts the range
  task automatic load_range(input bit target, input int first, input int count);
    logic [63:0] word;
    logic [31:0] unused;
    bit done;
    int generation;
    int i;
    i = 0;
    while (i < count) begin
      while (restoring) @(posedge cfg_clk);
      generation = core_resets;
      select(target, first + i);
      while (i < count && core_resets == generation) begin
        word = table_word(target, first + i);
        register_access(1'b1, LOAD_DATA_LOW, word[31:0], unused, done);
        if (done) register_access(1'b1, LOAD_DATA_HIGH, word[63:32], unused, done);
        if (!done) break;
        if (core_resets == generation) i++;
      end
      if (core_resets != generation) i = 0;
    end
  endtask

  task automatic check_range(input bit target, input int first, input int count);
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    select(target, first);
    for (int i = 0; i < count; i++) begin
      word = table_word(target, first + i);
      read_register(LOAD_DATA_LOW, low);
      read_register(LOAD_DATA_HIGH, high);
      if ({high, low} != word) begin
        fail($sformatf("%s word %0d reads back %016h, loaded %016h", target ? "bucket" : "centroid", first + i,
                       {high, low}, word));
      end
    end
    expect_register(LOAD_SELECT, {15'b0, target, 4'b0, 12'(first + count)}, '1, "after read-back");
  endtask

  // bulk transfers run cfg_clk near the core_clk rate: a faster cfg_clk saves few core_clk cycles an access and
  // costs more in its own edges
  // +cfg_steady keeps cfg_clk at its own period throughout, as the power
  // workload must run it
  task automatic bulk_cfg_clock(input bit fast);
    @(posedge cfg_clk);
    cfg_period = fast && !$test$plusargs("cfg_steady") ? LOAD_CFG_PERIOD : run_cfg_period;
  endtask

  task automatic load_tables();
    int first;
    bulk_cfg_clock(1'b1);
    load_range(1'b0, 0, SEARCH_WORDS);
    first = -1;
    for (int i = SEARCH_WORDS; i <= CENTROID_WORDS; i++) begin
      if (i < CENTROID_WORDS && centroid_listed[i]) begin
        if (first < 0) first = i;
      end else if (first >= 0) begin
        load_range(1'b0, first, i - first);
        first = -1;
      end
    end
    load_range(1'b1, 0, BUCKET_WORDS);
    bulk_cfg_clock(1'b0);
  endtask

  // traffic
  function automatic void send_traffic(int query);
    beat_t beat;
    expected_result_t result;
    for (int b = 0; b < 4; b++) begin
      beat.data = queries[query].packet[128*b+:128];
      beat.first = b == 0;
      beat.last = b == 3;
      beat.bad = 1'b0;
      source_beats.push_back(beat);
    end
    for (int i = 0; i < queries[query].burst_count; i++) expected_bursts.push_back(bursts[queries[query].first_burst + i]);
    result.beats = queries[query].result;
    result.query = query;
    expected_results.push_back(result);
  endfunction

  function automatic void push_query(int query);
    inflight.push_back(query);
    send_traffic(query);
    last_push_first_ar = ar_accepted + expected_bursts.size() - queries[query].burst_count;
  endfunction

  // a packet with TLAST on beat last_beat, any beat but 3
  function automatic void push_bad_packet(int last_beat);
    beat_t beat;
    for (int b = 0; b <= last_beat; b++) begin
      beat.data = {32'(draw(32'h7FFF_FFFF)), 32'(draw(32'h7FFF_FFFF)), 32'(draw(32'h7FFF_FFFF)), 32'(b)};
      beat.first = b == 0;
      beat.last = b == last_beat;
      beat.bad = 1'b1;
      source_beats.push_back(beat);
    end
  endfunction

  task automatic wait_answered();
    while (inflight.size() > 0 || restoring) next_edge();
  endtask

  task automatic run_step(input int step);
    if (steps[step].kind == STEP_WRITE) begin
      wait_answered();
      configure(steps[step].offset, steps[step].value);
    end else begin
      push_query(steps[step].query);
    end
  endtask

  // writes of a pass start from the reset values, as the case does
  task automatic run_pass();
    wait_answered();
    if (intended_budget != RESET_BUDGET) configure(BUDGET, RESET_BUDGET);
    if (intended_base != 0) configure(DESC_BASE, 32'h0);
    foreach (steps[s]) run_step(s);
    wait_answered();
  endtask

  task automatic traffic();
    traffic_running = 1'b1;
    while (!stop_traffic) run_pass();
    traffic_running = 1'b0;
  endtask

  // busy and count as the bench sees them, checked where they held still over the access
  task automatic poll_registers();
    logic [31:0] value;
    bit done;
    longint since;
    poller_running = 1'b1;
    while (polling) begin
      repeat (draw(6)) @(posedge cfg_clk);
      register_access(1'b0, STATUS, '0, value, done);
      since = access_request_cycle - 4;
      if (done && core_rst_n && core_release_cycle + 4 < since && busy_changed_cycle < since
          && value[0] != busy_model()) begin
        fail($sformatf("STATUS.BUSY reads %0b, expected %0b", value[0], busy_model()));
      end
      register_access(1'b0, QUERY_COUNT, '0, value, done);
      since = access_request_cycle - 4;
      if (done && core_rst_n && core_release_cycle + 4 < since && results_changed_cycle < since
          && value != 32'(results_since_reset)) begin
        fail($sformatf("QUERY_COUNT reads %0d, expected %0d", value, results_since_reset));
      end
    end
    poller_running = 1'b0;
  endtask

  task automatic start_polling();
    polling = 1'b1;
    fork
      poll_registers();
    join_none
  endtask

  task automatic stop_polling();
    polling = 1'b0;
    while (poller_running) @(posedge cfg_clk);
  endtask

  // resets
  function automatic void core_reset_falls();
    core_resets++;
    source_beats.delete();
    expected_bursts.delete();
    expected_results.delete();
    foreach (inflight[i]) send_traffic(inflight[i]);
    enable_known_zero = !(ctrl_write_pending && ctrl_write_enables);
    packets_started = 0;
    packets_closed = 0;
    busy_changed_cycle = core_cycle;
    results_since_reset = 0;
    results_changed_cycle = core_cycle;
    error_beats_at_reset = error_beats_accepted;
    shadow_ctrl = '0;
    shadow_budget = RESET_BUDGET;
    shadow_base = '0;
    load_touched = 1'b0;
  endfunction

  task automatic pulse_resets(input bit core, input bit cfg, input real core_delay = 0.0, input real cfg_delay = 0.0);
    fork
      if (core) begin
        #(core_delay);
        restoring = 1'b1;
        core_rst_n = 1'b0;
        core_reset_falls();
        #(MIN_CORE_RESET * core_period);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
        core_release_cycle = core_cycle;
      end
      if (cfg) begin
        #(cfg_delay);
        cfg_rst_n = 1'b0;
        #(MIN_CFG_RESET * cfg_period);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic check_reset_values();
    expect_register(CTRL, shadow_ctrl, '1, "after core reset");
    expect_register(BUDGET, shadow_budget, '1, "after core reset");
    expect_register(DESC_BASE, shadow_base, '1, "after core reset");
    if (!load_touched) expect_register(LOAD_SELECT, 32'h0, '1, "after core reset");
    if (packets_started == 0) expect_register(STATUS, 32'h0, '1, "after core reset");
    if (results_since_reset == 0) expect_register(QUERY_COUNT, 32'h0, '1, "after core reset");
  endtask

  task automatic restore_after_core_reset();
    check_reset_values();
    write_register(BUDGET, intended_budget);
    write_register(DESC_BASE, intended_base);
    write_register(CTRL, intended_ctrl);
    restoring = 1'b0;
  endtask

  task automatic power_on();
    checks_on = 1'b1;
    restoring = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_falls();
    #(6 * cfg_period + 40 * core_period);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    #(1.7 * cfg_period);
    cfg_rst_n = 1'b1;
    restoring = 1'b0;
  endtask

  // random inputs before the first reset, then both resets at their minimum length
  task automatic random_start();
    checks_on = 1'b0;
    chaos = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fork
      forever begin
        after_cfg_edge();
        if (!chaos) break;
        reg_req = draw(2) == 1;
        reg_we = draw(2) == 1;
        reg_addr = 12'(draw(4096));
        reg_wdata = 32'(draw(32'h7FFF_FFFF));
      end
    join_none
    wait_core(250 + draw(100));
    inside_cycle();
    checks_on = 1'b1;
    chaos = 1'b0;
    reg_req = 1'b0;
    pulse_resets(1'b1, 1'b1);
    restoring = 1'b0;
  endtask

  task automatic wait_for_moment(input moment_t moment);
    longint mark;
    case (moment)
      DURING_PACKET: begin
        do next_edge(); while (source_position != 1 && source_position != 2);
      end
      DURING_SEARCH: begin
        mark = beats_accepted;
        do next_edge(); while (beats_accepted == mark || source_position != 0);
        wait_core(2 + draw(30));
      end
      DURING_LEAF_READS: begin
        mark = r_beats_accepted + 1 + draw(24);
        do next_edge(); while (r_beats_accepted < mark);
      end
      DURING_RESULT: begin
        do next_edge(); while (result_position < 1 || result_position > 6);
      end
      default: begin
        do begin
          while (!access_pending) next_edge();
          wait_core(draw(30));
        end while (!access_pending);
      end
    endcase
  endtask

  // a write cut by the cfg reset may or may not have landed, so its retry is awaited
  task automatic check_registers_kept();
    while (write_in_doubt) @(posedge cfg_clk);
    expect_register(CTRL, shadow_ctrl, '1, "after cfg reset");
    expect_register(BUDGET, shadow_budget, '1, "after cfg reset");
    expect_register(DESC_BASE, shadow_base, '1, "after cfg reset");
  endtask

  task automatic reset_episodes(input bit core, input bit cfg, input int rounds);
    real core_delay;
    real cfg_delay;
    for (int round = 0; round < rounds; round++) begin
      for (int m = 0; m < 5; m++) begin
        wait_for_moment(moment_t'(m));
        while (core && ctrl_write_pending) next_edge();
        inside_cycle();
        core_delay = 0.0;
        cfg_delay = 0.0;
        if (core && cfg && round > 0) begin
          if (draw(2) == 1) cfg_delay = real'(draw(60));
          else core_delay = real'(draw(60));
        end
        pulse_resets(core, cfg, core_delay, cfg_delay);
        if (core) restore_after_core_reset();
        else check_registers_kept();
        wait_core(50 + draw(400));
      end
    end
  endtask

  // a table load cut by resets, repeated as software must, then read back
  task automatic reload_with_resets(input bit core, input bit cfg);
    longint mark;
    bit loading;
    int fired;
    fired = 0;
    wait_answered();
    configure(CTRL, 32'h0);
    loading = 1'b1;
    fork
      begin
        load_range(1'b0, 0, 32);
        loading = 1'b0;
      end
      begin
        for (int k = 0; k < 2; k++) begin
          mark = register_accesses + 5 + draw(40);
          while (loading && (register_accesses < mark || !access_pending)) @(posedge core_clk);
          if (!loading) break;
          wait_core(draw(20));
          inside_cycle();
          pulse_resets(core, cfg);
          fired++;
          if (core) restore_after_core_reset();
        end
      end
    join
    if (fired == 0) fail("no reset fell in the table load");
    check_range(1'b0, 0, 32);
    configure(CTRL, 32'h1);
  endtask

  // a reset falling in each core_clk cycle of a register access
  task automatic sweep_register_transfer(input bit core, input bit cfg);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] expected;
    bit done;
    bit write;
    int span;
    realtime fall_time;
    realtime release_time;

    read_register(BUDGET, value);
    span = int'(access_ack_cycle - access_request_cycle) + 4;
    if (span > 80) fail($sformatf("register access takes %0d core_clk cycles", span - 4));

    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 1;
      for (int offset = 0; offset <= span; offset++) begin
        old_value = 32'h1000 + 32'(2 * offset + kind);
        new_value = 32'h4000 + 32'(2 * offset + kind);
        write_register(BUDGET, old_value);
        fork
          register_access(write, BUDGET, new_value, data, done);
          begin
            @(posedge reg_req);
            wait_core(offset);
            inside_cycle();
            fall_time = $realtime;
            pulse_resets(core, cfg);
            release_time = core_release_time;
          end
        join

        if (core && !cfg) begin
          if (!done) fail("access lost in a core reset");
          if (access_ack_time < release_time) expected = write ? RESET_BUDGET : old_value;
          else expected = write ? new_value : RESET_BUDGET;
          if (!write && data != expected) begin
            fail($sformatf("read of BUDGET cut by a core reset %0d cycles in returns %08h, expected %08h", offset, data,
                           expected));
          end
          if (write) expect_register(BUDGET, expected, '1, $sformatf("after a core reset %0d cycles into the write", offset));
          else expect_register(BUDGET, RESET_BUDGET, '1, "after a core reset during a read");
        end else if (core) begin
          if (done && access_ack_time > fall_time) fail("access acknowledged across a cfg reset");
          if (done && !write && data != old_value) fail($sformatf("read of BUDGET returns %08h, expected %08h", data, old_value));
          expect_register(BUDGET, RESET_BUDGET, '1, $sformatf("after both resets %0d cycles into the access", offset));
        end else begin
          if (done && access_ack_time > fall_time) fail("access acknowledged across a cfg reset");
          if (done && !write && data != old_value) fail($sformatf("read of BUDGET returns %08h, expected %08h", data, old_value));
          read_register(BUDGET, value);
          if (done && write && value != new_value) fail($sformatf("BUDGET reads %08h after an acknowledged write", value));
          if (value != old_value && value != new_value) begin
            fail($sformatf("BUDGET reads %08h after a cfg reset in a write of %08h over %08h", value, new_value, old_value));
          end
        end
        restoring = 1'b0;
      end
    end
    if (core) restore_after_core_reset();
    configure(BUDGET, intended_budget);
  endtask

  // a table-load access cut by a core reset in each core_clk cycle: a read of LOAD_DATA_LOW, a read of
  // LOAD_DATA_HIGH or a write of LOAD_DATA_HIGH. It is performed once, before the reset or after it, so INDEX
  // counts it at most once and only when it is performed after the reset, and the table holds the written word
  // exactly where that one access put it
  task automatic sweep_load_transfer();
    localparam int WORD = 5;
    logic [63:0] saved [2];
    logic [63:0] word;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] expected_select;
    logic [31:0] low_read;
    logic [31:0] high_read;
    logic [31:0] ctrl_before;
    bit done;
    bit write;
    bit read_low;
    bit after_release;
    int span;
    string access;
    realtime release_time;

    while (restoring) @(posedge cfg_clk);
    ctrl_before = intended_ctrl;
    configure(CTRL, 32'h0);
    read_register(BUDGET, data);
    span = int'(access_ack_cycle - access_request_cycle) + 4;
    saved[0] = table_word(1'b0, 0);
    saved[1] = table_word(1'b0, WORD);

    for (int kind = 0; kind < 3; kind++) begin
      read_low = kind == 0;
      write = kind == 2;
      access = read_low ? "read of LOAD_DATA_LOW" : write ? "write of LOAD_DATA_HIGH" : "read of LOAD_DATA_HIGH";
      for (int offset = 0; offset <= span; offset++) begin
        low = 32'h5A00_0000 + 32'(3 * offset + kind);
        high = 32'hA500_0000 + 32'(3 * offset + kind);
        select(1'b0, WORD);
        if (write) write_register(LOAD_DATA_LOW, low);
        else if (!read_low) read_register(LOAD_DATA_LOW, data);
        fork
          register_access(write, read_low ? LOAD_DATA_LOW : LOAD_DATA_HIGH, high, data, done);
          begin
            @(posedge reg_req);
            wait_core(offset);
            inside_cycle();
            pulse_resets(1'b1, 1'b0);
            release_time = core_release_time;
          end
        join
        if (!done) fail("table-load access lost in a core reset");
        after_release = access_ack_time >= release_time;

        // performed before the reset the read returns word WORD and the reset clears the held half, after it
        // the read returns word 0 and holds its high half, and the next access reads that half
        if (read_low) begin
          read_register(LOAD_DATA_HIGH, high_read);
          word = after_release ? saved[0] : {32'h0, saved[1][31:0]};
          if ({high_read, data} != word) begin
            fail($sformatf("read of LOAD_DATA_LOW cut by a core reset %0d cycles in, then of LOAD_DATA_HIGH, returns %016h, expected %016h",
                           offset, {high_read, data}, word));
          end
        end

        // INDEX restarts at 0 in the reset and counts only an access performed after it
        expected_select = (after_release || read_low) ? 32'h1 : 32'h0;
        expect_register(LOAD_SELECT, expected_select, '1, $sformatf("after a core reset %0d cycles into a %s", offset, access));
        if (!write && !read_low) begin
          // performed before the reset it returns the high half of word WORD, after it the cleared half
          if (data != (after_release ? 32'h0 : saved[1][63:32])) begin
            fail($sformatf("read of LOAD_DATA_HIGH cut by a core reset %0d cycles in returns %08h", offset, data));
          end
        end

        // read back both words that the access may have written: the held low half is cleared by the reset
        select(1'b0, 0);
        read_register(LOAD_DATA_LOW, low_read);
        read_register(LOAD_DATA_HIGH, high_read);
        word = (write && after_release) ? {high, 32'h0} : saved[0];
        if ({high_read, low_read} != word) begin
          fail($sformatf("centroid word 0 reads %016h after a core reset %0d cycles into a %s, expected %016h",
                         {high_read, low_read}, offset, access, word));
        end
        select(1'b0, WORD);
        read_register(LOAD_DATA_LOW, low_read);
        read_register(LOAD_DATA_HIGH, high_read);
        // an access performed before the reset but acknowledged after it is performed again after it, so a
        // write acknowledged after the release may also have reached word WORD
        word = (write && !after_release) ? {high, low} : saved[1];
        if ({high_read, low_read} != word && !(write && after_release && {high_read, low_read} == {high, low})) begin
          fail($sformatf("centroid word %0d reads %016h after a core reset %0d cycles into a %s, expected %016h",
                         WORD, {high_read, low_read}, offset, access, word));
        end

        // the table as loaded again
        if (write) begin
          select(1'b0, 0);
          write_register(LOAD_DATA_LOW, saved[0][31:0]);
          write_register(LOAD_DATA_HIGH, saved[0][63:32]);
          select(1'b0, WORD);
          write_register(LOAD_DATA_LOW, saved[1][31:0]);
          write_register(LOAD_DATA_HIGH, saved[1][63:32]);
        end
        restoring = 1'b0;
      end
    end
    restore_after_core_reset();
    configure(BUDGET, intended_budget);
    configure(CTRL, ctrl_before);
  endtask

  // a master that keeps reg_req high through a cfg reset gets one new access
  task automatic hold_through_cfg_reset();
    logic [31:0] data;
    bit done;
    bit write;
    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 1;
      fork
        register_access(write, BUDGET, 32'h0000_0321, data, done, 1'b1);
        begin
          @(posedge reg_req);
          wait_core(3 + draw(20));
          inside_cycle();
          pulse_resets(1'b0, 1'b1);
        end
      join
      if (!done) fail("access held through a cfg reset was not acknowledged");
      if (!write && data != shadow_budget) fail($sformatf("read held through a cfg reset returns %08h", data));
      expect_register(BUDGET, write ? 32'h321 : shadow_budget, '1, "after an access held through a cfg reset");
    end
    configure(BUDGET, intended_budget);
  endtask

  // a write of ENABLE requested in a core reset is performed after it, and s_query_tready first rises at a
  // fixed core_clk edge counted from core_rst_n rising
  task automatic enable_written_in_core_reset(input int rounds);
    logic [31:0] unused;
    bit done;
    int edges;
    int ready_edge;
    for (int round = 0; round < rounds; round++) begin
      wait_answered();
      next_edge();
      inside_cycle();
      ready_edge = 0;
      fork
        pulse_resets(1'b1, 1'b0);
        begin
          wait (!core_rst_n);
          #(real'(draw(10)));
          register_access(1'b1, CTRL, 32'h1, unused, done);
        end
        begin
          @(posedge reg_req);
          @(posedge cfg_clk);
          if (core_rst_n) fail("write of CTRL not sampled on cfg_clk before core_rst_n rose");
          @(posedge core_rst_n);
          edges = 0;
          while (ready_edge == 0 && edges < 4 * ENABLE_READY_EDGE) begin
            @(posedge core_clk);
            #0.01;
            edges++;
            if (s_query_tready) ready_edge = edges;
          end
        end
      join
      if (!done) fail("write of CTRL made in a core reset not acknowledged");
      if (ready_edge == 0) fail("s_query_tready never high after a write of CTRL made in a core reset");
      if (ready_edge != ENABLE_READY_EDGE) begin
        fail($sformatf("s_query_tready first high at core_clk edge %0d after core_rst_n rose, expected %0d",
                       ready_edge, ENABLE_READY_EDGE));
      end
      restore_after_core_reset();
    end
  endtask

  function automatic logic [31:0] read_error_status();
    return (error_beats_accepted != error_beats_at_reset) ? STATUS_READ_ERR : 32'h0;
  endfunction

  task automatic final_checks();
    logic [31:0] status;
    wait_answered();
    wait_core(20);
    status = read_error_status();
    if (expected_bursts.size() != 0) fail($sformatf("%0d bursts of the case were never issued", expected_bursts.size()));
    if (source_beats.size() != 0) fail($sformatf("%0d query beats were never accepted", source_beats.size()));
    expect_register(QUERY_COUNT, 32'(results_since_reset), '1, "at the end of the run");
    expect_register(STATUS, status, '1, "at the end of the run");
  endtask

  function automatic string case_plusarg(string fallback);
    string name;
    if (!$value$plusargs("case=%s", name)) name = fallback;
    return name;
  endfunction

  task automatic run_workload();
    longint cycles;
    read_case(case_plusarg("workload"));
    power_on();
    load_tables();
    configure(CTRL, 32'h1);
    $display("FIGURE search_start_ns %0.0f", $realtime);
    foreach (steps[s]) run_step(s);
    wait_answered();
    $display("FIGURE search_end_ns %0.0f", $realtime);
    if (first_beat_cycle < 0 || last_result_cycle < first_beat_cycle) fail("workload timing not recorded");
    cycles = last_result_cycle - first_beat_cycle;
    $display("workload: %0d queries in %0d core_clk cycles", queries.size(), cycles);
    $display("FIGURE cycles_per_query %0d", (cycles + 15) / 16);
    final_checks();
  endtask

  task automatic run_walk();
    read_case(case_plusarg("backtrack"));
    power_on();
    load_tables();
    configure(CTRL, 32'h1);
    foreach (steps[s]) run_step(s);
    final_checks();
  endtask

  task automatic check_bits(input logic [11:0] offset, input logic [31:0] data, input logic [31:0] readable);
    write_register(offset, data);
    expect_register(offset, data & readable, '1, $sformatf("after writing %08h", data));
  endtask

  task automatic run_load();
    int first;
    logic [11:0] unlisted[14] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'h804, 12'h808, 12'h80C,
                                12'h810, 12'hFFC, 12'h002, 12'h00B, 12'h013};
    read_case(case_plusarg("mixed"));
    power_on();

    // reset values
    expect_register(CTRL, 32'h0, '1, "after reset");
    expect_register(STATUS, 32'h0, '1, "after reset");
    expect_register(BUDGET, RESET_BUDGET, '1, "after reset");
    expect_register(DESC_BASE, 32'h0, '1, "after reset");
    expect_register(LOAD_SELECT, 32'h0, '1, "after reset");
    expect_register(QUERY_COUNT, 32'h0, '1, "after reset");
    expect_register(LOAD_DATA_HIGH, 32'h0, '1, "held high half after reset");
    expect_register(LOAD_SELECT, 32'h1, '1, "after a read of LOAD_DATA_HIGH");

    // writable bits
    check_bits(CTRL, 32'hFFFF_FFFF, 32'h1);
    check_bits(CTRL, 32'hFFFF_FFFE, 32'h1);
    check_bits(BUDGET, 32'hFFFF_FFFF, 32'hFFFF);
    check_bits(BUDGET, 32'hA5A5_5A5A, 32'hFFFF);
    check_bits(BUDGET, RESET_BUDGET, 32'hFFFF);
    check_bits(DESC_BASE, 32'hFFFF_FFFF, 32'hFFFF_FFC0);
    check_bits(DESC_BASE, 32'h1234_567F, 32'hFFFF_FFC0);
    check_bits(DESC_BASE, 32'h0, 32'hFFFF_FFC0);
    check_bits(LOAD_SELECT, 32'hFFFF_FFFF, 32'h0001_0FFF);
    check_bits(LOAD_SELECT, 32'hFFFE_F000, 32'h0001_0FFF);
    check_bits(LOAD_SELECT, 32'h0001_0ABC, 32'h0001_0FFF);
    check_bits(LOAD_SELECT, 32'h0000_0000, 32'h0001_0FFF);
    check_bits(STATUS, 32'hFFFF_FFFF, 32'h0);
    check_bits(QUERY_COUNT, 32'hFFFF_FFFF, 32'h0);

    // unlisted offsets
    foreach (unlisted[i]) begin
      check_bits(unlisted[i], 32'hFFFF_FFFF, 32'h0);
    end
    expect_register(CTRL, 32'h0, '1, "after writes of unlisted offsets");
    expect_register(STATUS, 32'h0, '1, "after writes of unlisted offsets");
    expect_register(BUDGET, RESET_BUDGET, '1, "after writes of unlisted offsets");
    expect_register(DESC_BASE, 32'h0, '1, "after writes of unlisted offsets");
    expect_register(LOAD_SELECT, 32'h0, '1, "after writes of unlisted offsets");

    // full load and read-back
    load_tables();
    expect_register(LOAD_SELECT, 32'h0001_0100, '1, "after the bucket load");
    bulk_cfg_clock(1'b1);
    check_range(1'b0, 0, SEARCH_WORDS);
    check_range(1'b1, 0, BUCKET_WORDS);
    bulk_cfg_clock(1'b0);
    expect_register(STATUS, 32'h0, '1, "after load and read-back");

    // LOAD_DATA_LOW reads keep INDEX, LOAD_DATA_HIGH reads advance it
    select(1'b0, 5);
    expect_register(LOAD_DATA_LOW, centroid_words[5][31:0]);
    expect_register(LOAD_SELECT, 32'd5);
    expect_register(LOAD_DATA_HIGH, centroid_words[5][63:32]);
    expect_register(LOAD_SELECT, 32'd6);

    // the written low half is held apart from the read high half
    select(1'b0, 7);
    write_register(LOAD_DATA_LOW, 32'h0BAD_F00D);
    expect_register(LOAD_DATA_LOW, centroid_words[7][31:0], '1, "with a written low half held");
    expect_register(LOAD_SELECT, 32'd7);
    write_register(LOAD_DATA_HIGH, 32'hFEED_C0DE);
    expect_register(LOAD_SELECT, 32'd8);
    select(1'b0, 7);
    expect_register(LOAD_DATA_LOW, 32'h0BAD_F00D);
    expect_register(LOAD_DATA_HIGH, 32'hFEED_C0DE);
    load_range(1'b0, 7, 1);

    // refused while ENABLE is 1
    select(1'b0, 10);
    write_register(LOAD_DATA_LOW, 32'h1357_9BDF);
    configure(CTRL, 32'h1);
    write_register(LOAD_DATA_LOW, 32'h2468_ACE0);
    expect_register(STATUS, STATUS_LOAD_ERR, '1, "after a load write with ENABLE set");
    write_register(STATUS, 32'h0);
    expect_register(STATUS, STATUS_LOAD_ERR, '1, "after writing 0 to LOAD_ERR");
    write_register(STATUS, STATUS_LOAD_ERR);
    expect_register(STATUS, 32'h0, '1, "after clearing LOAD_ERR");
    expect_register(LOAD_DATA_LOW, 32'h0, '1, "from a refused read");
    expect_register(STATUS, STATUS_LOAD_ERR, '1, "after a refused read");
    expect_register(LOAD_DATA_HIGH, 32'h0, '1, "from a refused read");
    write_register(LOAD_DATA_HIGH, 32'h1111_2222);
    expect_register(LOAD_SELECT, 32'd10, '1, "after refused load accesses");
    write_register(STATUS, STATUS_LOAD_ERR);
    configure(CTRL, 32'h0);
    write_register(LOAD_DATA_HIGH, 32'h3333_4444);
    expect_register(LOAD_SELECT, 32'd11);
    select(1'b0, 10);
    expect_register(LOAD_DATA_LOW, 32'h1357_9BDF, '1, "low half held through refused writes");
    expect_register(LOAD_DATA_HIGH, 32'h3333_4444);
    expect_register(STATUS, 32'h0);
    load_range(1'b0, 10, 1);

    // INDEX outside the table
    select(1'b0, 3072);
    write_register(LOAD_DATA_LOW, 32'h5555_5555);
    expect_register(STATUS, STATUS_LOAD_ERR, '1, "after a load write at centroid index 3072");
    write_register(STATUS, STATUS_LOAD_ERR);
    expect_register(LOAD_DATA_LOW, 32'h0, '1, "from centroid index 3072");
    expect_register(LOAD_SELECT, 32'd3072);
    expect_register(STATUS, STATUS_LOAD_ERR);
    write_register(STATUS, STATUS_LOAD_ERR);
    select(1'b0, 4095);
    expect_register(LOAD_DATA_HIGH, 32'h0, '1, "from centroid index 4095");
    expect_register(LOAD_SELECT, 32'd4095);
    expect_register(STATUS, STATUS_LOAD_ERR);
    write_register(STATUS, STATUS_LOAD_ERR);
    select(1'b1, 256);
    write_register(LOAD_DATA_HIGH, 32'h6666_6666);
    expect_register(LOAD_SELECT, 32'h0001_0100);
    expect_register(STATUS, STATUS_LOAD_ERR, '1, "after a load write at bucket index 256");
    write_register(STATUS, STATUS_LOAD_ERR);
    expect_register(STATUS, 32'h0);

    // last word of each table
    select(1'b0, 3071);
    write_register(LOAD_DATA_LOW, 32'h7777_8888);
    write_register(LOAD_DATA_HIGH, 32'h9999_AAAA);
    expect_register(LOAD_SELECT, 32'd3072);
    select(1'b0, 3071);
    expect_register(LOAD_DATA_LOW, 32'h7777_8888);
    expect_register(LOAD_DATA_HIGH, 32'h9999_AAAA);
    check_range(1'b1, 255, 1);
    expect_register(STATUS, 32'h0);

    // refused while BUSY
    first = 0;
    while (steps[first].kind != STEP_QUERY) begin
      run_step(first);
      first++;
    end
    configure(CTRL, 32'h1);
    result_hold = 1'b1;
    push_query(steps[first].query);
    while (!m_result_tvalid) next_edge();
    configure(CTRL, 32'h0);
    select(1'b0, 12);
    write_register(LOAD_DATA_LOW, 32'hDEAD_BEEF);
    expect_register(LOAD_DATA_HIGH, 32'h0, '1, "from a read while BUSY");
    expect_register(LOAD_SELECT, 32'd12);
    expect_register(STATUS, STATUS_BUSY | STATUS_LOAD_ERR, '1, "after load accesses while BUSY");
    write_register(STATUS, STATUS_LOAD_ERR);
    expect_register(STATUS, STATUS_BUSY);
    result_hold = 1'b0;
    wait_answered();
    wait_core(10);
    expect_register(STATUS, 32'h0, '1, "after the result");
    check_range(1'b0, 12, 1);

    // QUERY_ERR from a dropped packet
    configure(CTRL, 32'h1);
    push_bad_packet(1);
    while (packets_dropped == 0) next_edge();
    wait_core(8);
    expect_register(STATUS, STATUS_QUERY_ERR, '1, "after a dropped packet");
    write_register(STATUS, 32'hFFFF_FFF5);
    expect_register(STATUS, STATUS_QUERY_ERR, '1, "after writing 0 to QUERY_ERR");
    write_register(STATUS, STATUS_QUERY_ERR);
    configure(CTRL, 32'h0);
    final_checks();
  endtask

  task automatic run_errors();
    int kinds[6] = '{0, 1, 2, 4, 5, 8};
    int next_kind;
    int last_query;
    longint mark;
    read_case(case_plusarg("rresp"));
    power_on();
    load_tables();
    configure(CTRL, 32'h1);
    next_kind = 0;
    last_query = -1;
    foreach (steps[s]) begin
      if (steps[s].kind == STEP_WRITE) begin
        run_step(s);
        continue;
      end
      last_query = steps[s].query;
      mark = packets_dropped;
      push_bad_packet(kinds[next_kind % 6]);
      next_kind++;
      push_query(steps[s].query);
      while (packets_dropped == mark) next_edge();
      wait_core(8);
      expect_register(STATUS, STATUS_QUERY_ERR, STATUS_QUERY_ERR, "after a dropped packet");
      write_register(STATUS, STATUS_QUERY_ERR);
      expect_register(STATUS, 32'h0, STATUS_QUERY_ERR, "after clearing QUERY_ERR");
    end
    if (last_query < 0) fail("case has no query");
    if (next_kind < 6) begin
      while (next_kind < 6) begin
        push_bad_packet(kinds[next_kind]);
        next_kind++;
        push_query(last_query);
      end
      wait_answered();
      expect_register(STATUS, STATUS_QUERY_ERR, STATUS_QUERY_ERR, "after the last dropped packets");
      write_register(STATUS, STATUS_QUERY_ERR);
    end
    wait_answered();
    if (packets_dropped != longint'(next_kind)) fail($sformatf("%0d of %0d bad packets seen dropped", packets_dropped, next_kind));

    // READ_ERR as the fabric answered
    if (rresp_errors.size() > 0 && error_beats_accepted == 0) fail("no beat with an error response was read");
    expect_register(STATUS, read_error_status(), '1, "after the case");
    if (read_error_status() != 0) begin
      write_register(STATUS, 32'hFFFF_FFFB);
      expect_register(STATUS, STATUS_READ_ERR, '1, "after writing 0 to READ_ERR");
      write_register(STATUS, STATUS_READ_ERR);
      error_beats_at_reset = error_beats_accepted;
    end
    final_checks();
  endtask

  task automatic run_stress();
    read_case(case_plusarg("mixed"));
    power_on();
    query_gap_percent = 35;
    ar_gap_percent = 40;
    r_gap_percent = 30;
    latency_min = 1;
    latency_max = 40;
    result_stalls = 1'b1;
    register_gap_max = 12;
    load_tables();
    configure(CTRL, 32'h1);
    start_polling();
    run_pass();
    stop_polling();
    final_checks();
  endtask

  task automatic run_resets(input bit core, input bit cfg);
    read_case(case_plusarg("mixed"));
    random_start();
    load_tables();
    configure(CTRL, 32'h1);
    query_gap_percent = 10;
    ar_gap_percent = 15;
    r_gap_percent = 10;
    latency_min = 2;
    latency_max = 24;
    result_stalls = 1'b1;
    register_gap_max = 4;
    start_polling();
    stop_traffic = 1'b0;
    fork
      traffic();
    join_none
    #1;
    reset_episodes(core, cfg, 2);
    stop_traffic = 1'b1;
    while (traffic_running) next_edge();
    stop_polling();

    register_gap_max = 0;
    reload_with_resets(core, cfg);
    sweep_register_transfer(core, cfg);
    if (core && !cfg) sweep_load_transfer();
    if (!core) hold_through_cfg_reset();
    if (core && !cfg) enable_written_in_core_reset(4);

    // tables and registers still serve a full pass
    result_stalls = 1'b0;
    query_gap_percent = 0;
    ar_gap_percent = 0;
    r_gap_percent = 0;
    run_pass();
    final_checks();
  endtask

  // the packet in progress completes, the next waits for ENABLE
  task automatic enable_cleared_in_packet(input int first, input int second);
    longint start;
    start = beats_accepted;
    source_limit = start + 2;
    push_query(first);
    push_query(second);
    while (beats_accepted < start + 2) next_edge();
    result_hold = 1'b1;
    configure(CTRL, 32'h0);
    source_limit = NEVER;
    repeat (400) begin
      if (beats_accepted >= start + 4) break;
      next_edge();
    end
    if (beats_accepted < start + 4) fail("query packet not completed after ENABLE was cleared in it");
    while (!m_result_tvalid) next_edge();
    expect_register(STATUS, STATUS_BUSY, STATUS_BUSY, "with the result held");
    result_hold = 1'b0;
    while (inflight.size() > 1) next_edge();
    wait_core(100);
    if (!s_query_tvalid || beats_accepted != start + 4) fail("next query packet not offered as planned");
    expect_register(STATUS, 32'h0, STATUS_BUSY, "with the next packet waiting for ENABLE");
    configure(CTRL, 32'h1);
    wait_answered();
  endtask

  // writes made while the previous query is held in its search
  task automatic writes_during_search(input int step, output int next_step);
    int previous;
    longint first_ar;
    previous = steps[step - 1].query;
    first_ar = last_push_first_ar;
    next_step = step;
    if (queries[previous].burst_count == 0) begin
      while (next_step < steps.size() && steps[next_step].kind == STEP_WRITE) begin
        run_step(next_step);
        next_step++;
      end
      return;
    end
    while (ar_accepted <= first_ar) next_edge();
    ar_hold = 1'b1;
    r_hold = 1'b1;
    while (next_step < steps.size() && steps[next_step].kind == STEP_WRITE) begin
      configure(steps[next_step].offset, steps[next_step].value);
      next_step++;
    end
    if (inflight.size() == 0 || inflight[$] != previous) fail("query ended before the writes made in its search");
    ar_hold = 1'b0;
    r_hold = 1'b0;
  endtask

  task automatic run_control();
    int first;
    int s;
    read_case(case_plusarg("control"));
    power_on();
    load_tables();
    configure(CTRL, 32'h1);
    start_polling();

    first = -1;
    for (int i = 0; i + 1 < steps.size(); i++) begin
      if (steps[i].kind == STEP_QUERY && steps[i + 1].kind == STEP_QUERY) begin
        first = i;
        break;
      end
    end
    if (first < 0) fail("control case has no two queries in a row");

    s = 0;
    while (s < steps.size()) begin
      if (s == first) begin

        // results held back while the next query runs its levels
        wait_answered();
        result_hold = 1'b1;
        push_query(steps[s].query);
        push_query(steps[s + 1].query);
        while (!m_result_tvalid || inflight.size() < 2 || source_beats.size() > 0) next_edge();
        wait_core(3000);
        result_hold = 1'b0;
        wait_answered();

        enable_cleared_in_packet(steps[s].query, steps[s + 1].query);
        s += 2;
      end else if (steps[s].kind == STEP_WRITE && s > 0 && steps[s - 1].kind == STEP_QUERY && inflight.size() > 0
                   && inflight[$] == steps[s - 1].query) begin
        writes_during_search(s, s);
      end else begin
        run_step(s);
        s++;
      end
    end
    wait_answered();

    stop_polling();
    final_checks();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
    void'($value$plusargs("seed=%d", bench_seed));
    case (test_name)
      "workload": run_workload();
      "load": run_load();
      "walk": run_walk();
      "errors": run_errors();
      "stress": run_stress();
      "core_reset": run_resets(1'b1, 1'b0);
      "cfg_reset": run_resets(1'b0, 1'b1);
      "both_resets": run_resets(1'b1, 1'b1);
      "control": run_control();
      default: fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
