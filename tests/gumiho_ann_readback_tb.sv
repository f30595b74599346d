module gumiho_ann_readback_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gumiho_ann_tb_pkg::*;

  localparam int MIN_CORE_RESET = 32;
  localparam int MIN_CFG_RESET = 4;
  localparam int ACCESS_TIMEOUT = 4000;
  localparam real RUN_LIMIT_NS = 1.5e6;
  localparam real RUN_CFG_PERIOD = 10.0;
  localparam real LOAD_CFG_PERIOD = 1.2;
  localparam int PHASES = 49;
  localparam int READBACK_EXTRA_CYCLES = 4;
  localparam real CYCLE_TOLERANCE = 0.2;
  localparam int LONG_IDLE = 5000;

  typedef enum int {
    KIND_BUDGET,
    KIND_SELECT,
    KIND_LOW_CENTROID,
    KIND_LOW_BUCKET,
    KIND_HIGH,
    KIND_LOW_ENABLED,
    KIND_LOW_OUTSIDE,
    KIND_LOW_BUSY,
    KIND_COUNT
  } access_kind_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real  core_period = 1.176;
  real  cfg_period = RUN_CFG_PERIOD;
  realtime last_core_edge = 0.0;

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

  // register master state
  bit      access_pending = 0;
  longint  request_cycle = 0;
  longint  ack_cycle = 0;
  realtime request_edge = 0.0;
  realtime ack_edge = 0.0;

  // table contents as loaded
  logic [63:0] centroid_model[int];
  logic [63:0] bucket_model[int];
  int          generation = 0;

  // latency sums by kind, in ns
  real    latency_sum[KIND_COUNT];
  int     latency_count[KIND_COUNT];

  logic [31:0] random_state = '0;
  string       test_name;
  int          words_checked = 0;
  logic [31:0] case_budget = RESET_BUDGET;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge core_clk) last_core_edge = $realtime;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the odd picosecond offset keeps the clocks from sharing an edge while every half period is an even number
  // of picoseconds
  initial begin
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
    .gap_percent    (0)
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
    .ar_gap_percent (0),
    .r_gap_percent  (0),
    .latency_min    (8),
    .latency_max    (8)
  );

  gumiho_ann_tb_result_sink sink (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .m_result_tdata  (m_result_tdata),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tlast  (m_result_tlast),
    .m_result_tready (m_result_tready),
    .stalls          (1'b0)
  );

  function automatic int draw(int range);
    if (random_state == 0) random_state = bench_seed ^ 32'h3D1C_0B7A;
    random_state = xorshift(random_state);
    return int'(random_state % range);
  endfunction

  // register port rules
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
      if (!cfg_rst_n || cfg_release_edges < 2) fail("reg_ack high in cfg reset");
      if (!core_seen_2 && !core_seen_3) fail("reg_ack while the requester sees the core in reset");
      if (!reg_req || !access_pending) fail("reg_ack with no access pending");
      if (ack_before) fail("reg_ack high for more than one cfg_clk cycle");
    end
    if (cfg_rst_n && cfg_release_edges < 2) cfg_release_edges++;
  end

  always @(negedge cfg_clk) begin
    if (checks_on && (!cfg_rst_n || cfg_release_edges < 2) && reg_ack) fail("reg_ack high in cfg reset");
  end

  // watchdog
  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: run time limit reached");
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic next_edge();
    @(posedge core_clk);
    #0.01;
  endtask

  // the master acts just after each cfg_clk edge
  task automatic after_cfg_edge();
    @(posedge cfg_clk);
    #0.05;
  endtask

  task automatic set_cfg_period(real period);
    @(posedge cfg_clk);
    cfg_period = period;
    @(posedge cfg_clk);
  endtask

  // phase of the coming cfg_clk edge after the last core_clk edge, in core_clk periods
  function automatic real coming_phase();
    real since;
    since = ($realtime - 0.05 + cfg_period) - last_core_edge;
    while (since >= core_period) since -= core_period;
    return since / core_period;
  endfunction

  // phase below 0 takes the first edge; otherwise the request is sampled at an edge in that phase slot
  task automatic register_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit done, input int phase = -1,
                                 input int phases = PHASES);
    int waited;
    real slot;
    do after_cfg_edge(); while (!cfg_rst_n);
    if (phase >= 0) begin
      waited = 0;
      forever begin
        slot = coming_phase() * real'(phases);
        if (int'($floor(slot)) == phase) break;
        after_cfg_edge();
        waited++;
        if (waited > 1000) fail("no cfg_clk edge found in the wanted phase");
      end
    end
    reg_we = write;
    reg_addr = offset;
    reg_wdata = write ? data : 32'hC0FF_EE00 ^ 32'(offset);
    reg_req = 1'b1;
    access_pending = 1'b1;
    request_cycle = core_cycle;
    request_edge = $realtime - 0.05 + cfg_period;
    if (write && offset == CTRL && data[0]) enable_known_zero = 1'b0;

    done = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      after_cfg_edge();
      if (!cfg_rst_n) break;
      if (reg_ack) begin
        done = 1'b1;
        read_data = reg_rdata;
        ack_cycle = core_cycle;
        ack_edge = $realtime - 0.05;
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
    if (done && write && read_data != 0) fail($sformatf("reg_rdata %08h on the acknowledge of a write", read_data));
    if (done && write && offset == CTRL && !data[0] && core_rst_n) enable_known_zero = 1'b1;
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

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(offset, value);
    if (value != expected) fail($sformatf("offset %03h reads %08h, expected %08h %s", offset, value, expected, what));
  endtask

  task automatic select(input bit target, input int index);
    write_register(LOAD_SELECT, {15'b0, target, 4'b0, 12'(index)});
  endtask

  function automatic logic [31:0] select_value(bit target, int index);
    return {15'b0, target, 4'b0, 12'(index)};
  endfunction

  // software word of lane word address of a bank, after the tree layout's centroid mapping
  function automatic int centroid_index(int lane, int bank, int address);
    int lane_word;
    int group;
    int member;
    int word;
    lane_word = 256 * bank + address;
    group = lane_word / 32;
    member = 4 * ((lane_word % 32) / 8) + lane;
    word = lane_word % 8;
    return 8 * (16 * group + member) + word;
  endfunction

  function automatic logic [63:0] fresh_word(bit target, int index);
    logic [31:0] low;
    logic [31:0] high;
    low = xorshift(32'h1357_0000 ^ (32'(generation) << 20) ^ (32'(target) << 16) ^ 32'(index));
    low = xorshift(low);
    high = xorshift(low ^ 32'hA5A5_0F0F);
    return {high, low};
  endfunction

  function automatic logic [63:0] model_word(bit target, int index);
    if (target) return bucket_model.exists(index) ? bucket_model[index] : bucket_words[index];
    return centroid_model.exists(index) ? centroid_model[index] : centroid_words[index];
  endfunction

  function automatic string table_name(bit target);
    return target ? "bucket" : "centroid";
  endfunction

  // one word through LOAD_DATA_LOW and LOAD_DATA_HIGH at a selected INDEX
  task automatic write_word(input bit target, input int index, input logic [63:0] word);
    write_register(LOAD_DATA_LOW, word[31:0]);
    write_register(LOAD_DATA_HIGH, word[63:32]);
    if (target) bucket_model[index] = word;
    else centroid_model[index] = word;
  endtask

  task automatic load_word(input bit target, input int index, input logic [63:0] word);
    select(target, index);
    write_word(target, index, word);
  endtask

  // read-back at the selected INDEX, with INDEX checked after each half
  task automatic check_word(input bit target, input int index);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    word = model_word(target, index);
    read_register(LOAD_DATA_LOW, low);
    expect_register(LOAD_SELECT, select_value(target, index), "after a read of LOAD_DATA_LOW");
    read_register(LOAD_DATA_HIGH, high);
    if ({high, low} !== word) begin
      fail($sformatf("%s word %0d reads back %016h, loaded %016h", table_name(target), index, {high, low}, word));
    end
    expect_register(LOAD_SELECT, select_value(target, index + 1), "after a read of LOAD_DATA_HIGH");
    words_checked++;
  endtask

  task automatic check_range(input bit target, input int first, input int count);
    select(target, first);
    for (int i = 0; i < count; i++) check_word(target, first + i);
  endtask

  task automatic load_range(input bit target, input int first, input int count);
    select(target, first);
    for (int i = 0; i < count; i++) write_word(target, first + i, fresh_word(target, first + i));
  endtask

  task automatic load_case_tables();
    select(1'b0, 0);
    for (int i = 0; i < SEARCH_WORDS; i++) write_word(1'b0, i, centroid_words[i]);
    select(1'b1, 0);
    for (int i = 0; i < BUCKET_WORDS; i++) write_word(1'b1, i, bucket_words[i]);
  endtask

  // traffic
  function automatic void push_query(int query);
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
    inflight.push_back(query);
  endfunction

  task automatic wait_answered();
    int waited;
    waited = 0;
    while (inflight.size() > 0) begin
      next_edge();
      waited++;
      if (waited > 200000) fail("watchdog: query not answered");
    end
  endtask

  // resets
  task automatic power_on();
    checks_on = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(6 * cfg_period + 40 * core_period);
    core_rst_n = 1'b1;
    #(1.7 * cfg_period);
    cfg_rst_n = 1'b1;
    wait_core(4);
  endtask

  // random inputs before the first reset, then both resets at their minimum length
  task automatic random_start();
    checks_on = 1'b0;
    chaos = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) begin
      after_cfg_edge();
      reg_req = draw(2) == 1;
      reg_we = draw(2) == 1;
      reg_addr = 12'(draw(4096)) & 12'h01C;
      reg_wdata = 32'(draw(32'h7FFF_FFFF));
    end
    #(0.3 * core_period);
    checks_on = 1'b1;
    chaos = 1'b0;
    reg_req = 1'b0;
    fork
      begin
        core_rst_n = 1'b0;
        #(MIN_CORE_RESET * core_period);
        core_rst_n = 1'b1;
      end
      begin
        cfg_rst_n = 1'b0;
        #(MIN_CFG_RESET * cfg_period);
        cfg_rst_n = 1'b1;
      end
    join
    wait_core(4);
    source_beats.delete();
    expected_bursts.delete();
    expected_results.delete();
    inflight.delete();
    enable_known_zero = 1'b1;
  endtask

  // access latency from the cfg_clk edge that samples the request to the one that raises reg_ack
  task automatic timed_access(input access_kind_t kind, input bit write, input logic [11:0] offset,
                              input logic [31:0] data, input logic [31:0] expected, input int phase,
                              input int phases);
    logic [31:0] value;
    bit done;
    register_access(write, offset, data, value, done, phase, phases);
    if (!done) fail("timed access not acknowledged");
    if (value != expected) begin
      fail($sformatf("timed %s of offset %03h returns %08h, expected %08h", write ? "write" : "read", offset, value,
                     expected));
    end
    latency_sum[kind] += ack_edge - request_edge;
    latency_count[kind]++;
  endtask

  function automatic void clear_latencies();
    foreach (latency_sum[k]) begin
      latency_sum[k] = 0.0;
      latency_count[k] = 0;
    end
  endfunction

  function automatic real mean_latency(access_kind_t kind);
    if (latency_count[kind] == 0) fail($sformatf("no access of kind %0d was timed", kind));
    return latency_sum[kind] / real'(latency_count[kind]);
  endfunction

  // later acknowledge than a read of BUDGET, in core_clk cycles
  function automatic real cycles_later(access_kind_t kind);
    return (mean_latency(kind) - mean_latency(KIND_BUDGET)) / core_period;
  endfunction

  function automatic void expect_later(access_kind_t kind, real expected, string what);
    real later;
    later = cycles_later(kind);
    $display("  %s: acknowledged %0.2f core_clk cycles after a read of BUDGET (expected %0.0f)", what, later, expected);
    if (later < expected - CYCLE_TOLERANCE || later > expected + CYCLE_TOLERANCE) begin
      fail($sformatf("%s is acknowledged %0.2f core_clk cycles after a read of BUDGET, expected %0.0f within %0.2f",
                     what, later, expected, CYCLE_TOLERANCE));
    end
  endfunction

  // table read-back of every bank
  task automatic readback_every_bank();
    int addresses[5] = '{0, 1, 127, 254, 255};
    int index;
    int places[$];

    generation = 1;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 3; bank++) begin
        foreach (addresses[a]) begin
          index = centroid_index(lane, bank, addresses[a]);
          load_word(1'b0, index, fresh_word(1'b0, index));
          places.push_back(index);
        end
      end
    end
    foreach (addresses[a]) load_word(1'b1, addresses[a], fresh_word(1'b1, addresses[a]));

    // last word loaded first
    for (int i = places.size() - 1; i >= 0; i--) begin
      select(1'b0, places[i]);
      check_word(1'b0, places[i]);
    end
    foreach (addresses[a]) begin
      select(1'b1, addresses[a]);
      check_word(1'b1, addresses[a]);
    end

    // sequential words across slots, lanes and the bank 0 to bank 1 boundary
    load_range(1'b0, 0, 40);
    load_range(1'b0, 1000, 48);
    load_range(1'b0, 2040, 16);
    load_range(1'b0, 3032, 40);
    load_range(1'b1, 0, 8);
    load_range(1'b1, 248, 8);
    check_range(1'b0, 0, 40);
    check_range(1'b0, 1000, 48);
    check_range(1'b0, 2040, 16);
    check_range(1'b0, 3032, 40);
    check_range(1'b1, 0, 8);
    check_range(1'b1, 248, 8);
    expect_register(STATUS, 32'h0, "after the read-back of every bank");
  endtask

  // each bank after a long idle period: a read-back, then a load and its read-back
  task automatic banks_after_idle();
    int index;
    for (int round = 0; round < 2; round++) begin
      wait_core(LONG_IDLE);
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 3; bank++) begin
          index = centroid_index(lane, bank, 255);
          select(1'b0, index);
          check_word(1'b0, index);
        end
      end
      select(1'b1, 255);
      check_word(1'b1, 255);

      wait_core(LONG_IDLE);
      generation++;
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 3; bank++) begin
          index = centroid_index(lane, bank, 0);
          load_word(1'b0, index, fresh_word(1'b0, index));
          wait_core(LONG_IDLE / 10);
        end
      end
      load_word(1'b1, 0, fresh_word(1'b1, 0));
      wait_core(LONG_IDLE);
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 3; bank++) begin
          index = centroid_index(lane, bank, 0);
          select(1'b0, index);
          check_word(1'b0, index);
        end
      end
      select(1'b1, 0);
      check_word(1'b1, 0);
    end
  endtask

  // back-to-back accesses without a gap: read-backs that alternate lanes, banks and tables, and a read-back
  // straight after the load of its own word
  task automatic back_to_back();
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    int order[$];
    int lane;
    int bank;
    int index;
    bit target;

    for (int place = 0; place < 13; place++) order.push_back((5 * place + 3) % 13);
    for (int round = 0; round < 2; round++) begin
      foreach (order[i]) begin
        target = order[i] == 12;
        lane = order[i] % 4;
        bank = order[i] / 4;
        index = target ? 127 + 73 * round : centroid_index(lane, bank, 127 + 73 * round);
        if (round == 1) begin
          generation++;
          load_word(target, index, fresh_word(target, index));
        end
        word = model_word(target, index);
        select(target, index);
        read_register(LOAD_DATA_LOW, low);
        if (low != word[31:0]) fail($sformatf("back-to-back read of %s word %0d returns low half %08h, expected %08h",
                                             table_name(target), index, low, word[31:0]));
        if (i % 2 == 0) begin
          read_register(LOAD_DATA_HIGH, high);
          if (high != word[63:32]) fail($sformatf("back-to-back read of %s word %0d returns high half %08h, expected %08h",
                                                 table_name(target), index, high, word[63:32]));
        end
        words_checked++;
      end
    end

    // word 8s + 7 of one lane, then word 8s + 8 of the next, separated only by the read of the high half
    for (int slot = 60; slot < 68; slot++) begin
      select(1'b0, 8 * slot + 7);
      check_word(1'b0, 8 * slot + 7);
      check_word(1'b0, 8 * slot + 8);
    end
  endtask

  // acknowledge of each kind of access, with the request sampled at every phase of cfg_clk against core_clk
  task automatic time_accesses(input int phases);
    int index;
    logic [63:0] word;
    for (int phase = 0; phase < phases; phase++) begin
      index = centroid_index(phase % 4, (phase / 4) % 3, 255 - phase);
      generation++;
      load_word(1'b0, index, fresh_word(1'b0, index));
      load_word(1'b1, 100 + phase, fresh_word(1'b1, 100 + phase));
      word = model_word(1'b0, index);

      timed_access(KIND_BUDGET, 1'b0, BUDGET, '0, RESET_BUDGET, phase, phases);
      select(1'b0, index);
      timed_access(KIND_SELECT, 1'b0, LOAD_SELECT, '0, select_value(1'b0, index), phase, phases);
      timed_access(KIND_LOW_CENTROID, 1'b0, LOAD_DATA_LOW, '0, word[31:0], phase, phases);
      timed_access(KIND_HIGH, 1'b0, LOAD_DATA_HIGH, '0, word[63:32], phase, phases);
      word = model_word(1'b1, 100 + phase);
      select(1'b1, 100 + phase);
      timed_access(KIND_LOW_BUCKET, 1'b0, LOAD_DATA_LOW, '0, word[31:0], phase, phases);

      write_register(CTRL, 32'h1);
      timed_access(KIND_LOW_ENABLED, 1'b0, LOAD_DATA_LOW, '0, 32'h0, phase, phases);
      write_register(CTRL, 32'h0);
      expect_register(STATUS, STATUS_LOAD_ERR, "after a read of LOAD_DATA_LOW with ENABLE set");
      write_register(STATUS, STATUS_LOAD_ERR);
      expect_register(LOAD_SELECT, select_value(1'b1, 100 + phase), "after a refused read of LOAD_DATA_LOW");

      select(1'b0, CENTROID_WORDS);
      timed_access(KIND_LOW_OUTSIDE, 1'b0, LOAD_DATA_LOW, '0, 32'h0, phase, phases);
      expect_register(STATUS, STATUS_LOAD_ERR, "after a read of LOAD_DATA_LOW at INDEX 3072");
      write_register(STATUS, STATUS_LOAD_ERR);
    end
  endtask

  // the read-back is longer by a core_clk count, but reg_ack is sampled on cfg_clk, so one access is known only
  // to within a cfg_clk period. At the table-load period of 1.2 ns against 1.176 ns the two clocks meet in exactly
  // 49 phases, 24 ps apart, and every kind is timed once in each of them. The cfg_clk rounding then averages out
  // to within about 24 ps for each mean, so the difference of two means is held to 0.2 core_clk cycles, well
  // short of the half cycle that would let a count one higher or lower pass.
  task automatic readback_timing();
    real later;
    set_cfg_period(LOAD_CFG_PERIOD);
    clear_latencies();
    time_accesses(PHASES);
    $display("read-back acknowledge at cfg_clk %0.1f ns, %0d phases of each access:", cfg_period, PHASES);
    expect_later(KIND_SELECT, 0.0, "read of LOAD_SELECT");
    expect_later(KIND_LOW_CENTROID, 4.0, "centroid read of LOAD_DATA_LOW");
    expect_later(KIND_LOW_BUCKET, 4.0, "bucket read of LOAD_DATA_LOW");
    expect_later(KIND_HIGH, 0.0, "read of LOAD_DATA_HIGH");
    expect_later(KIND_LOW_ENABLED, 0.0, "read of LOAD_DATA_LOW refused with ENABLE set");
    expect_later(KIND_LOW_OUTSIDE, 0.0, "read of LOAD_DATA_LOW refused at INDEX 3072");

    // at the run period one cfg_clk cycle is longer than the whole difference
    set_cfg_period(RUN_CFG_PERIOD);
    clear_latencies();
    time_accesses(4);
    later = mean_latency(KIND_LOW_CENTROID) - mean_latency(KIND_BUDGET);
    $display("read-back acknowledge at cfg_clk %0.1f ns: %0.2f ns after a read of BUDGET", cfg_period, later);
    if (later < 0.0 || later > RUN_CFG_PERIOD) begin
      fail($sformatf("at cfg_clk %0.1f ns a read of LOAD_DATA_LOW is acknowledged %0.2f ns after a read of BUDGET",
                     cfg_period, later));
    end
  endtask

  task automatic run_readback();
    power_on();
    set_cfg_period(LOAD_CFG_PERIOD);
    readback_every_bank();
    back_to_back();
    banks_after_idle();
    readback_timing();
    expect_register(STATUS, 32'h0, "at the end of the run");
    $display("readback: %0d words read back from the 12 centroid banks and the bucket table", words_checked);
  endtask

  // searches with read-backs around them
  function automatic void finish_search_check();
    if (expected_bursts.size() != 0) fail($sformatf("%0d bursts of the case were never issued", expected_bursts.size()));
    if (source_beats.size() != 0) fail($sformatf("%0d query beats were never accepted", source_beats.size()));
  endfunction

  // a query walked into bank 2 of every lane, found from its bursts: bucket 240 to 255 lies in group 16
  function automatic int query_into_bank_2();
    logic [31:0] index;
    logic [31:0] first;
    logic [31:0] count;
    foreach (queries[q]) begin
      for (int b = 0; b < queries[q].burst_count; b++) begin
        index = (bursts[queries[q].first_burst + b].address - bursts[queries[q].first_burst + b].base) >> 6;
        for (int bucket = 240; bucket < 256; bucket++) begin
          first = 32'(bucket_words[bucket][23:0]);
          count = 32'(bucket_words[bucket][39:24]);
          if (index >= first && index < first + count) return q;
        end
      end
    end
    fail("no query of the case scans a bucket of group 16");
    return 0;
  endfunction

  task automatic start_query(input int query);
    longint mark;
    mark = beats_accepted;
    push_query(query);
    write_register(CTRL, 32'h1);
    while (beats_accepted < mark + 4) next_edge();
    write_register(CTRL, 32'h0);
  endtask

  // read-backs while BUSY are refused; once the last result beat is accepted they are performed
  task automatic readback_during_search(input int query);
    logic [31:0] value;
    logic [63:0] word;
    bit done;
    bit last_high;
    int refused;
    int index;
    refused = 0;
    index = centroid_index(2, 2, 200);
    word = model_word(1'b0, index);
    select(1'b0, index);
    start_query(query);
    // the access in flight as the last result beat is accepted may be performed, and a read of LOAD_DATA_HIGH
    // then advances INDEX
    last_high = 1'b0;
    while (inflight.size() > 0) begin
      last_high = refused % 5 == 4;
      register_access(1'b0, last_high ? LOAD_DATA_HIGH : LOAD_DATA_LOW, '0, value, done);
      if (inflight.size() > 0) begin
        if (value != 0) fail($sformatf("read-back during a search returns %08h", value));
        refused++;
      end
    end
    if (refused < 10) fail($sformatf("only %0d read-backs fell inside the search", refused));
    expect_register(STATUS, STATUS_LOAD_ERR, "after read-backs during a search");
    write_register(STATUS, STATUS_LOAD_ERR);
    read_register(LOAD_SELECT, value);
    if (value != select_value(1'b0, index) && !(last_high && value == select_value(1'b0, index + 1))) begin
      fail($sformatf("LOAD_SELECT reads %08h after read-backs refused during a search, expected %08h", value,
                     select_value(1'b0, index)));
    end
    finish_search_check();
    $display("search_readback: %0d read-backs refused during a search, result as the case", refused);
  endtask

  task automatic readback_after_search(input int query);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    bit done;
    int index;
    index = centroid_index(1, 0, 3);
    word = model_word(1'b0, index);
    select(1'b0, index);
    start_query(query);
    while (inflight.size() > 0) begin
      @(posedge core_clk);
      #0.01;
    end
    register_access(1'b0, LOAD_DATA_LOW, '0, low, done);
    if (!done) fail("read-back after a search not acknowledged");
    read_register(LOAD_DATA_HIGH, high);
    if ({high, low} != word) fail($sformatf("read-back straight after a search returns %016h, expected %016h", {high, low}, word));
    expect_register(STATUS, 32'h0, "after a read-back straight after a search");
    finish_search_check();
  endtask

  // a read-back, then ENABLE at once with the query waiting
  task automatic readback_before_search(input int query, input bit high_half);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    int index;
    index = centroid_index(3, 0, 0);
    word = model_word(1'b0, index);
    select(1'b0, index);
    push_query(query);
    read_register(LOAD_DATA_LOW, low);
    if (high_half) read_register(LOAD_DATA_HIGH, high);
    write_register(CTRL, 32'h1);
    if (low != word[31:0]) fail($sformatf("read-back before a search returns %08h, expected %08h", low, word[31:0]));
    if (high_half && high != word[63:32]) fail("read-back before a search returns the wrong high half");
    wait_answered();
    write_register(CTRL, 32'h0);
    finish_search_check();
  endtask

  // the first word of every lane in banks 0 and 2 is spoiled, left idle, loaded again and searched at once
  task automatic search_after_load(input int query);
    int places[$];
    for (int lane = 0; lane < 4; lane++) begin
      places.push_back(centroid_index(lane, 0, 0));
      places.push_back(centroid_index(lane, 2, 0));
    end
    foreach (places[i]) begin
      select(1'b0, places[i]);
      write_register(LOAD_DATA_LOW, 32'h7F7F_7F7F);
      write_register(LOAD_DATA_HIGH, 32'h7F7F_7F7F);
    end
    wait_core(LONG_IDLE);
    push_query(query);
    foreach (places[i]) load_word(1'b0, places[i], centroid_words[places[i]]);
    write_register(CTRL, 32'h1);
    wait_answered();
    write_register(CTRL, 32'h0);
    finish_search_check();
  endtask

  // refused read-backs take the time of any access, measured with the result held so that BUSY stays 1
  task automatic refused_timing(input int query);
    logic [31:0] status;
    result_hold = 1'b1;
    start_query(query);
    while (!m_result_tvalid) next_edge();
    set_cfg_period(LOAD_CFG_PERIOD);
    clear_latencies();
    for (int phase = 0; phase < PHASES; phase++) begin
      timed_access(KIND_BUDGET, 1'b0, BUDGET, '0, case_budget, phase, PHASES);
      timed_access(KIND_LOW_BUSY, 1'b0, LOAD_DATA_LOW, '0, 32'h0, phase, PHASES);
    end
    read_register(STATUS, status);
    if (status != (STATUS_BUSY | STATUS_LOAD_ERR)) fail($sformatf("STATUS reads %08h with the result held", status));
    expect_later(KIND_LOW_BUSY, 0.0, "read of LOAD_DATA_LOW refused with BUSY set");
    write_register(STATUS, STATUS_LOAD_ERR);
    result_hold = 1'b0;
    wait_answered();
    finish_search_check();
  endtask

  task automatic run_search_readback();
    int deep;
    int others[$];
    read_case("backtrack");
    power_on();
    set_cfg_period(LOAD_CFG_PERIOD);
    load_case_tables();
    foreach (steps[s]) begin
      if (steps[s].kind != STEP_WRITE) break;
      write_register(steps[s].offset, steps[s].value);
      if (steps[s].offset == BUDGET) case_budget = steps[s].value & 32'hFFFF;
    end
    deep = query_into_bank_2();
    foreach (queries[q]) if (q != deep) others.push_back(q);

    // every bank after a long idle period, straight after its load
    search_after_load(deep);
    wait_core(LONG_IDLE);
    write_register(CTRL, 32'h1);
    wait_core(LONG_IDLE);
    push_query(deep);
    wait_answered();
    write_register(CTRL, 32'h0);
    finish_search_check();

    readback_during_search(others[0]);
    readback_after_search(others[1]);
    readback_before_search(others[2], 1'b1);
    readback_before_search(deep, 1'b0);
    refused_timing(others[3]);
    set_cfg_period(RUN_CFG_PERIOD);
    readback_after_search(others[4]);
    readback_during_search(deep);

    check_range(1'b0, 0, 32);
    check_range(1'b0, SEARCH_WORDS - 32, 32);
    check_range(1'b1, 240, 16);
    expect_register(QUERY_COUNT, 32'(results_since_reset), "at the end of the run");
    expect_register(STATUS, 32'h0, "at the end of the run");
    $display("search_readback: %0d searches answered as the case around read-backs", results_since_reset);
  endtask

  // a reset in each core_clk cycle of a read of LOAD_DATA_LOW
  task automatic sweep_readback_reset(input bit core, input bit cfg, input bit target, input int index);
    logic [31:0] data;
    logic [31:0] high;
    logic [63:0] word;
    logic [63:0] other;
    logic [63:0] first;
    bit done;
    bit after_release;
    int span;
    int other_index;
    int early;
    int late;
    realtime fall_time;
    realtime release_time;
    string where;
    string resets;

    resets = (core && cfg) ? "core and cfg" : core ? "core" : "cfg";
    word = model_word(target, index);
    other_index = target ? 3 : centroid_index(1, 1, 9);
    other = model_word(target, other_index);
    first = model_word(1'b0, 0);
    select(target, index);
    read_register(LOAD_DATA_LOW, data);
    span = int'(ack_cycle - request_cycle) + READBACK_EXTRA_CYCLES;
    if (span > 80) fail($sformatf("read-back takes %0d core_clk cycles", span - READBACK_EXTRA_CYCLES));

    early = 0;
    late = 0;
    for (int offset = 0; offset <= span; offset++) begin
      where = $sformatf("%s reset %0d core_clk cycles into a read-back of %s word %0d at cfg_clk %0.1f ns", resets,
                        offset, table_name(target), index, cfg_period);

      // the held high half is the other word's, so that a read-back cut off before the core took it shows
      select(target, other_index);
      read_register(LOAD_DATA_LOW, data);
      select(target, index);
      fork
        register_access(1'b0, LOAD_DATA_LOW, '0, data, done);
        begin
          @(posedge reg_req);
          wait_core(offset);
          #(core_period * (0.2 + 0.6 * real'(draw(1000)) / 1000.0));
          fall_time = $realtime;
          fork
            if (core) begin
              core_rst_n = 1'b0;
              #(MIN_CORE_RESET * core_period);
              core_rst_n = 1'b1;
              release_time = $realtime;
            end
            if (cfg) begin
              cfg_rst_n = 1'b0;
              #(MIN_CFG_RESET * cfg_period);
              cfg_rst_n = 1'b1;
            end
          join
        end
      join

      if (core && !cfg) begin
        // the requester keeps the access pending through the reset, and it is performed before or after it
        if (!done) fail({"read-back lost in a ", where});
        after_release = ack_edge >= release_time;
        if (after_release) late++;
        else early++;
        if (!after_release && ack_edge > fall_time + 3.0 * cfg_period) fail({"read-back acknowledged inside a ", where});
        if (data != (after_release ? first[31:0] : word[31:0])) begin
          fail($sformatf("read-back returns %08h after a %s, expected %08h", data, where,
                         after_release ? first[31:0] : word[31:0]));
        end
        expect_register(LOAD_SELECT, 32'h0, {"after a ", where});
        read_register(LOAD_DATA_HIGH, high);
        if (high != (after_release ? first[63:32] : 32'h0)) begin
          fail($sformatf("LOAD_DATA_HIGH reads %08h after a %s, expected %08h", high, where,
                         after_release ? first[63:32] : 32'h0));
        end
        expect_register(LOAD_SELECT, 32'h1, {"after a read of LOAD_DATA_HIGH following a ", where});
      end else begin
        // the access is abandoned at the port unless its acknowledge came first
        if (done && ack_edge > fall_time) fail({"read-back acknowledged across a ", where});
        if (done) early++;
        else late++;
        if (done && data != word[31:0]) fail($sformatf("read-back returns %08h before a %s", data, where));
        expect_register(LOAD_SELECT, core ? 32'h0 : select_value(target, index), {"after a ", where});
        read_register(LOAD_DATA_HIGH, high);
        if (core && high != 32'h0) fail($sformatf("LOAD_DATA_HIGH reads %08h after a %s", high, where));
        if (!core && high != word[63:32] && (done || high != other[63:32])) begin
          fail($sformatf("LOAD_DATA_HIGH reads %08h after a %s, expected %08h or %08h", high, where, word[63:32],
                         other[63:32]));
        end
      end

      // the tables keep their words
      select(target, index);
      check_word(target, index);
      select(1'b0, 0);
      check_word(1'b0, 0);
    end

    // the sweep must reach past the acknowledge
    if (early == 0 || late == 0) begin
      fail($sformatf("%s resets through a read-back: %0d acknowledged before the reset, %0d after or abandoned", resets,
                     early, late));
    end
  endtask

  task automatic run_reset_readback();
    int index;
    random_start();
    set_cfg_period(LOAD_CFG_PERIOD);
    generation = 7;
    load_word(1'b0, 0, fresh_word(1'b0, 0));
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 3; bank++) begin
        index = centroid_index(lane, bank, 9);
        load_word(1'b0, index, fresh_word(1'b0, index));
      end
    end
    load_word(1'b1, 3, fresh_word(1'b1, 3));
    load_word(1'b1, 255, fresh_word(1'b1, 255));

    set_cfg_period(RUN_CFG_PERIOD);
    sweep_readback_reset(1'b1, 1'b0, 1'b0, centroid_index(3, 2, 9));
    sweep_readback_reset(1'b1, 1'b0, 1'b1, 255);
    sweep_readback_reset(1'b0, 1'b1, 1'b0, centroid_index(2, 1, 9));
    sweep_readback_reset(1'b0, 1'b1, 1'b1, 255);
    sweep_readback_reset(1'b1, 1'b1, 1'b0, centroid_index(0, 2, 9));
    set_cfg_period(LOAD_CFG_PERIOD);
    sweep_readback_reset(1'b1, 1'b0, 1'b0, centroid_index(1, 2, 9));
    sweep_readback_reset(1'b0, 1'b1, 1'b1, 255);

    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 3; bank++) begin
        index = centroid_index(lane, bank, 9);
        select(1'b0, index);
        check_word(1'b0, index);
      end
    end
    expect_register(STATUS, 32'h0, "at the end of the run");
    $display("reset_readback: core, cfg and both resets in each core_clk cycle of a read-back, %0d words checked after",
             words_checked);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
    void'($value$plusargs("seed=%d", bench_seed));
    case (test_name)
      "readback": run_readback();
      "search_readback": run_search_readback();
      "reset_readback": run_reset_readback();
      default: fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
