diff -ruN a/tb/gumiho_ann_tb.sv b/tb/gumiho_ann_tb.sv
--- a/tb/gumiho_ann_tb.sv
+++ b/tb/gumiho_ann_tb.sv
@@ -1271,9 +1271,81 @@
       write_register(STATUS, STATUS_READ_ERR);
       error_beats_at_reset = error_beats_accepted;
     end
+    read_error_stalls();
     final_checks();
   endtask
 
+  // the packet of query a stalls after some beats while query b reads, and b's bad beats reach only b's packet
+  task automatic stall_between(input int a, input int b, input int beats_before);
+    longint start;
+    longint reads_before;
+    longint stall_start;
+    longint read_seen;
+    wait_answered();
+    start = result_beats_taken;
+    reads_before = r_beats_accepted;
+    result_beat_limit = start + beats_before;
+    push_query(a);
+    push_query(b);
+    while (result_beats_taken < start + beats_before || !m_result_tvalid) next_edge();
+    stall_start = core_cycle;
+    while (r_beats_accepted <= reads_before + read_count(a) && core_cycle < stall_start + 4000) next_edge();
+    if (r_beats_accepted <= reads_before + read_count(a)) begin
+      fail($sformatf("query %0d read nothing while the packet of query %0d stalled", b, a));
+    end
+    read_seen = core_cycle;
+    while (core_cycle < stall_start + 150 || core_cycle < read_seen + 40) next_edge();
+    $display("stall: query %0d held %0d cycles after %0d beats, query %0d read %0d beats, first %0s", a,
+             core_cycle - stall_start, beats_before, b, int'(r_beats_accepted - reads_before) - read_count(a),
+             read_bad(b, 0) ? "bad" : "OKAY");
+    result_beat_limit = NEVER;
+    wait_answered();
+  endtask
+
+  // a core reset in a packet with the read error bit set, then a clean query and the bad one again
+  task automatic reset_in_error_packet(input int bad, input int clean);
+    longint start;
+    wait_answered();
+    start = result_beats_taken;
+    result_beat_limit = start + 2;
+    push_query(bad);
+    while (result_beats_taken < start + 2 || !m_result_tvalid) next_edge();
+    wait_core(20);
+    inflight.delete();
+    inside_cycle();
+    pulse_resets(1'b1, 1'b0);
+    result_beat_limit = NEVER;
+    restore_after_core_reset();
+    push_query(clean);
+    push_query(bad);
+    wait_answered();
+  endtask
+
+  task automatic read_error_stalls();
+    int clean;
+    int first_bad;
+    int other_bad;
+    clean = -1;
+    first_bad = -1;
+    other_bad = -1;
+    foreach (queries[q]) begin
+      if (read_count(q) == 0) continue;
+      if (bad_read_count(q) == 0) begin
+        if (clean < 0) clean = q;
+      end else if (read_bad(q, 0)) begin
+        if (first_bad < 0) first_bad = q;
+      end else if (other_bad < 0) begin
+        other_bad = q;
+      end
+    end
+    if (clean < 0 || first_bad < 0 || other_bad < 0) fail("case lacks a clean query or one whose first beat is bad");
+    stall_between(clean, first_bad, 3);
+    stall_between(first_bad, clean, 3);
+    stall_between(other_bad, first_bad, 7);
+    stall_between(clean, other_bad, 0);
+    reset_in_error_packet(other_bad, clean);
+  endtask
+
   task automatic run_stress();
     read_case(case_plusarg("mixed"));
     power_on();
diff -ruN a/tb/gumiho_ann_tb_fabric.sv b/tb/gumiho_ann_tb_fabric.sv
--- a/tb/gumiho_ann_tb_fabric.sv
+++ b/tb/gumiho_ann_tb_fabric.sv
@@ -64,7 +64,7 @@
     logic [31:0] index;
     index = ((open_bursts[0].burst.address - open_bursts[0].burst.base) >> 6) + 32'(beat);
     m_axi_rdata <= descriptor(index);
-    m_axi_rresp <= rresp_errors.exists(index) ? 2'd2 : 2'd0;
+    m_axi_rresp <= rresp_errors.exists(index) ? rresp_errors[index] : 2'd0;
     m_axi_rlast <= beat == int'(open_bursts[0].burst.length);
     m_axi_rvalid <= 1'b1;
   endfunction
@@ -100,6 +100,7 @@
         r_beats_accepted++;
         progress_cycle = core_cycle;
         if (m_axi_rresp != 0) error_beats_accepted++;
+        response_beats[m_axi_rresp]++;
         if (beat == int'(open_bursts[0].burst.length)) begin
           void'(open_bursts.pop_front());
           beat = 0;
diff -ruN a/tb/gumiho_ann_tb_pkg.sv b/tb/gumiho_ann_tb_pkg.sv
--- a/tb/gumiho_ann_tb_pkg.sv
+++ b/tb/gumiho_ann_tb_pkg.sv
@@ -23,6 +23,7 @@
   localparam int SEARCH_WORDS = 2176;
   localparam int BUCKET_WORDS = 256;
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+  localparam string CASE_FOLDER = "build/eco/tree/tests/cases/";
 
   typedef enum int {
     STEP_WRITE,
@@ -65,7 +66,7 @@
 
   // case contents
   logic [31:0] descriptor_seed = '0;
-  bit          rresp_errors[logic [31:0]];
+  logic [1:0]  rresp_errors[logic [31:0]];
   logic [63:0] centroid_words[CENTROID_WORDS];
   bit          centroid_listed[CENTROID_WORDS];
   logic [63:0] bucket_words[BUCKET_WORDS];
@@ -88,6 +89,7 @@
   bit          result_hold = 0;
   bit          ar_hold = 0;
   bit          r_hold = 0;
+  longint      result_beat_limit = NEVER;
 
   // observed events
   longint core_cycle = 0;
@@ -101,9 +103,12 @@
   longint ar_accepted = 0;
   longint r_beats_accepted = 0;
   longint error_beats_accepted = 0;
+  longint response_beats[4] = '{0, 0, 0, 0};
   longint results_since_reset = 0;
   longint results_changed_cycle = 0;
   int     result_position = 0;
+  longint result_beats_taken = 0;
+  longint result_stall_cycles = 0;
   longint first_beat_cycle = -1;
   longint last_result_cycle = -1;
 
@@ -143,6 +148,50 @@
     return packets_started != packets_closed;
   endfunction
 
+  // fabric index of read r of a query, in burst order
+  function automatic logic [31:0] read_index(int query, int r);
+    int n;
+    burst_t burst;
+    n = r;
+    for (int i = 0; i < queries[query].burst_count; i++) begin
+      burst = bursts[queries[query].first_burst + i];
+      if (n <= int'(burst.length)) return ((burst.address - burst.base) >> 6) + 32'(n);
+      n -= int'(burst.length) + 1;
+    end
+    fail($sformatf("query %0d has no read %0d", query, r));
+    return '0;
+  endfunction
+
+  function automatic int read_count(int query);
+    int count;
+    count = 0;
+    for (int i = 0; i < queries[query].burst_count; i++) count += int'(bursts[queries[query].first_burst + i].length) + 1;
+    return count;
+  endfunction
+
+  function automatic int bad_read_count(int query);
+    int count;
+    count = 0;
+    for (int r = 0; r < read_count(query); r++) count += rresp_errors.exists(read_index(query, r));
+    return count;
+  endfunction
+
+  function automatic bit read_bad(int query, int r);
+    return rresp_errors.exists(read_index(query, r));
+  endfunction
+
+  // every entry of a result carries the read error bit of its query's beats
+  function automatic void check_error_bits(string path, int query);
+    bit flagged;
+    flagged = bad_read_count(query) > 0;
+    for (int e = 0; e < 16; e++) begin
+      if (queries[query].result[64*e+62] !== flagged) begin
+        fail($sformatf("%s: query %0d entry %0d has read error bit %0b with %0d bad reads", path, query, e,
+                       queries[query].result[64*e+62], bad_read_count(query)));
+      end
+    end
+  endfunction
+
   function automatic void read_case(string name);
     int file;
     string path;
@@ -156,6 +205,7 @@
     logic [31:0] base;
     logic [31:0] index;
     logic [63:0] word;
+    logic [31:0] response;
     logic [31:0] address;
     logic [7:0] length;
     logic [127:0] beat[8];
@@ -163,7 +213,7 @@
     query_t query;
     burst_t burst;
 
-    path = {"tests/cases/", name, ".txt"};
+    path = {CASE_FOLDER, name, ".txt"};
     file = $fopen(path, "r");
     if (file == 0) fail({"cannot open ", path});
     foreach (centroid_words[i]) centroid_words[i] = '0;
@@ -188,9 +238,10 @@
           wanted = 2;
         end
         "rresp_error": begin
-          fields = $sscanf(line, "%s %h", command, index);
-          wanted = 2;
-          rresp_errors[index] = 1'b1;
+          fields = $sscanf(line, "%s %h %h", command, index, response);
+          wanted = 3;
+          if (response == 0 || response > 3) fail($sformatf("%s: response %0d for descriptor %0h", path, response, index));
+          rresp_errors[index] = response[1:0];
         end
         "centroid": begin
           fields = $sscanf(line, "%s %h %h", command, index, word);
@@ -264,6 +315,7 @@
     if (!ended) fail({path, ": no end line"});
     foreach (queries[q]) begin
       if (!queries[q].answered) fail($sformatf("%s: query %0d has no result", path, q));
+      check_error_bits(path, q);
     end
   endfunction
 
diff -ruN a/tb/gumiho_ann_tb_result_sink.sv b/tb/gumiho_ann_tb_result_sink.sv
--- a/tb/gumiho_ann_tb_result_sink.sv
+++ b/tb/gumiho_ann_tb_result_sink.sv
@@ -42,6 +42,7 @@
       fail($sformatf("query %0d result beat %0d: TLAST is %0b", query, result_position, m_result_tlast));
     end
     progress_cycle = core_cycle;
+    result_beats_taken++;
     if (result_position < 7) begin
       result_position++;
       return;
@@ -91,9 +92,10 @@
       end
       if (m_result_tvalid && m_result_tready) take_beat();
       waiting = m_result_tvalid && !m_result_tready;
+      if (waiting) result_stall_cycles++;
       waiting_data = m_result_tdata;
       waiting_last = m_result_tlast;
-      m_result_tready <= !result_hold && next_ready();
+      m_result_tready <= !result_hold && next_ready() && result_beats_taken < result_beat_limit;
     end
   end
 
diff -ruN a/tests/cases/format.rst b/tests/cases/format.rst
--- a/tests/cases/format.rst
+++ b/tests/cases/format.rst
@@ -20,8 +20,9 @@
      - 32-bit value
      - descriptor seed of the fabric model (see below)
    * - ``rresp_error``
-     - descriptor index
-     - the fabric returns SLVERR (2) for every beat of this descriptor
+     - descriptor index, response
+     - the fabric returns this RRESP (1 EXOKAY, 2 SLVERR, 3 DECERR) for every
+       beat of this descriptor
    * - ``centroid``
      - word index, 64-bit word
      - centroid store word, loaded through LOAD_SELECT and the data registers
@@ -39,7 +40,8 @@
      - the next burst that the last query must issue, in order
    * - ``result``
      - eight 128-bit beats, beat 0 first
-     - the result packet of the last query
+     - the result packet of the last query, with the read error bit of
+       release 1.3 in every entry
    * - ``end``
      -
      - end of the case
diff -ruN a/tests/gumiho_ann_read_error_tb.sv b/tests/gumiho_ann_read_error_tb.sv
--- a/tests/gumiho_ann_read_error_tb.sv
+++ b/tests/gumiho_ann_read_error_tb.sv
@@ -0,0 +1,731 @@
+module gumiho_ann_read_error_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import gumiho_ann_tb_pkg::*;
+
+  localparam int MIN_CORE_RESET = 32;
+  localparam int MIN_CFG_RESET = 4;
+  localparam int ACCESS_TIMEOUT = 4000;
+  localparam int ANSWER_TIMEOUT = 60000;
+  localparam real RUN_LIMIT_NS = 1.5e6;
+  localparam real RUN_CFG_PERIOD = 10.0;
+  localparam real LOAD_CFG_PERIOD = 1.2;
+  localparam int STALL_CYCLES = 150;
+  localparam int STALL_AFTER_READ = 40;
+
+  // clocks and resets
+  logic core_clk = 1'b0;
+  logic cfg_clk = 1'b0;
+  logic core_rst_n = 1'b0;
+  logic cfg_rst_n = 1'b0;
+  real  core_period = 1.176;
+  real  cfg_period = RUN_CFG_PERIOD;
+
+  // block ports
+  logic [127:0] s_query_tdata;
+  logic         s_query_tvalid;
+  logic         s_query_tlast;
+  logic         s_query_tready;
+  logic [31:0]  m_axi_araddr;
+  logic [7:0]   m_axi_arlen;
+  logic         m_axi_arvalid;
+  logic         m_axi_arready;
+  logic [511:0] m_axi_rdata;
+  logic [1:0]   m_axi_rresp;
+  logic         m_axi_rlast;
+  logic         m_axi_rvalid;
+  logic         m_axi_rready;
+  logic [127:0] m_result_tdata;
+  logic         m_result_tvalid;
+  logic         m_result_tlast;
+  logic         m_result_tready;
+  logic         reg_req = 1'b0;
+  logic         reg_we = 1'b0;
+  logic [11:0]  reg_addr = '0;
+  logic [31:0]  reg_wdata = '0;
+  logic         reg_ack;
+  logic [31:0]  reg_rdata;
+  logic [8:0]   scan_out;
+
+  // partner settings
+  int query_gap_percent = 0;
+  int ar_gap_percent = 0;
+  int r_gap_percent = 0;
+  int latency_min = 8;
+  int latency_max = 8;
+  bit result_stalls = 0;
+
+  // what the block holds
+  bit          access_pending = 0;
+  logic [31:0] block_budget = RESET_BUDGET;
+  logic [31:0] block_base = '0;
+  logic [31:0] query_budget[$];
+  longint      error_beats_at_reset = 0;
+
+  logic [31:0] random_state = '0;
+  string       test_name;
+
+  always @(posedge core_clk) core_cycle <= core_cycle + 1;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", core_period));
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  // the odd picosecond offset keeps the clocks from sharing an edge
+  initial begin
+    #0.317;
+    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
+  end
+
+  gumiho_ann dut (
+    .core_clk        (core_clk),
+    .core_rst_n      (core_rst_n),
+    .cfg_clk         (cfg_clk),
+    .cfg_rst_n       (cfg_rst_n),
+    .s_query_tdata   (s_query_tdata),
+    .s_query_tvalid  (s_query_tvalid),
+    .s_query_tlast   (s_query_tlast),
+    .s_query_tready  (s_query_tready),
+    .m_axi_araddr    (m_axi_araddr),
+    .m_axi_arlen     (m_axi_arlen),
+    .m_axi_arvalid   (m_axi_arvalid),
+    .m_axi_arready   (m_axi_arready),
+    .m_axi_rdata     (m_axi_rdata),
+    .m_axi_rresp     (m_axi_rresp),
+    .m_axi_rlast     (m_axi_rlast),
+    .m_axi_rvalid    (m_axi_rvalid),
+    .m_axi_rready    (m_axi_rready),
+    .m_result_tdata  (m_result_tdata),
+    .m_result_tvalid (m_result_tvalid),
+    .m_result_tlast  (m_result_tlast),
+    .m_result_tready (m_result_tready),
+    .reg_req         (reg_req),
+    .reg_we          (reg_we),
+    .reg_addr        (reg_addr),
+    .reg_wdata       (reg_wdata),
+    .reg_ack         (reg_ack),
+    .reg_rdata       (reg_rdata),
+    .scan_en         (1'b0),
+    .scan_mode       (1'b0),
+    .scan_in         (9'b0),
+    .scan_out        (scan_out)
+  );
+
+  gumiho_ann_tb_query_source source (
+    .core_clk       (core_clk),
+    .core_rst_n     (core_rst_n),
+    .s_query_tdata  (s_query_tdata),
+    .s_query_tvalid (s_query_tvalid),
+    .s_query_tlast  (s_query_tlast),
+    .s_query_tready (s_query_tready),
+    .gap_percent    (query_gap_percent)
+  );
+
+  gumiho_ann_tb_fabric fabric (
+    .core_clk       (core_clk),
+    .core_rst_n     (core_rst_n),
+    .m_axi_araddr   (m_axi_araddr),
+    .m_axi_arlen    (m_axi_arlen),
+    .m_axi_arvalid  (m_axi_arvalid),
+    .m_axi_arready  (m_axi_arready),
+    .m_axi_rdata    (m_axi_rdata),
+    .m_axi_rresp    (m_axi_rresp),
+    .m_axi_rlast    (m_axi_rlast),
+    .m_axi_rvalid   (m_axi_rvalid),
+    .m_axi_rready   (m_axi_rready),
+    .ar_gap_percent (ar_gap_percent),
+    .r_gap_percent  (r_gap_percent),
+    .latency_min    (latency_min),
+    .latency_max    (latency_max)
+  );
+
+  gumiho_ann_tb_result_sink sink (
+    .core_clk        (core_clk),
+    .core_rst_n      (core_rst_n),
+    .m_result_tdata  (m_result_tdata),
+    .m_result_tvalid (m_result_tvalid),
+    .m_result_tlast  (m_result_tlast),
+    .m_result_tready (m_result_tready),
+    .stalls          (result_stalls)
+  );
+
+  function automatic int draw(int range);
+    if (random_state == 0) random_state = bench_seed ^ 32'h6E72_5F0B;
+    random_state = xorshift(random_state);
+    return int'(random_state % range);
+  endfunction
+
+  // core interface quiet from the fall of core_rst_n to the second core_clk edge after it rises
+  int core_release_edges = 2;
+
+  always @(posedge core_rst_n) core_release_edges = 0;
+
+  always @(posedge core_clk) begin
+    if (checks_on && (!core_rst_n || core_release_edges < 2)
+        && (s_query_tready || m_axi_arvalid || m_axi_rready || m_result_tvalid)) begin
+      fail($sformatf("s_query_tready %0b m_axi_arvalid %0b m_axi_rready %0b m_result_tvalid %0b in core reset",
+                     s_query_tready, m_axi_arvalid, m_axi_rready, m_result_tvalid));
+    end
+    if (core_rst_n && core_release_edges < 2) core_release_edges++;
+  end
+
+  always @(posedge cfg_clk) begin
+    if (checks_on && reg_ack && (!cfg_rst_n || !reg_req || !access_pending)) fail("reg_ack with no access pending");
+  end
+
+  initial begin
+    #(RUN_LIMIT_NS);
+    fail("watchdog: run time limit reached");
+  end
+
+  task automatic wait_core(int cycles);
+    repeat (cycles) @(posedge core_clk);
+  endtask
+
+  task automatic next_edge();
+    @(posedge core_clk);
+    #0.01;
+  endtask
+
+  task automatic inside_cycle();
+    #(core_period * (0.15 + 0.7 * real'(draw(1000)) / 1000.0));
+  endtask
+
+  // register master, acting just after each cfg_clk edge
+  task automatic after_cfg_edge();
+    @(posedge cfg_clk);
+    #0.05;
+  endtask
+
+  task automatic set_cfg_period(real period);
+    @(posedge cfg_clk);
+    cfg_period = period;
+    @(posedge cfg_clk);
+  endtask
+
+  task automatic register_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
+                                 output logic [31:0] read_data, output bit done);
+    int waited;
+    do after_cfg_edge(); while (!cfg_rst_n);
+    reg_we = write;
+    reg_addr = offset;
+    reg_wdata = write ? data : 32'h5EED_0000 ^ 32'(offset);
+    reg_req = 1'b1;
+    access_pending = 1'b1;
+    if (write && offset == CTRL && data[0]) enable_known_zero = 1'b0;
+
+    done = 1'b0;
+    read_data = '0;
+    waited = 0;
+    forever begin
+      after_cfg_edge();
+      if (!cfg_rst_n) break;
+      if (reg_ack) begin
+        done = 1'b1;
+        read_data = reg_rdata;
+        after_cfg_edge();
+        break;
+      end
+      waited++;
+      if (waited > ACCESS_TIMEOUT) fail($sformatf("access of offset %03h not acknowledged", offset));
+    end
+    reg_req = 1'b0;
+    access_pending = 1'b0;
+    if (done && write && read_data != 0) fail($sformatf("reg_rdata %08h on the acknowledge of a write", read_data));
+    if (done && write && offset == BUDGET) block_budget = data & 32'hFFFF;
+    if (done && write && offset == DESC_BASE) block_base = data & 32'hFFFF_FFC0;
+  endtask
+
+  task automatic write_register(input logic [11:0] offset, input logic [31:0] data);
+    logic [31:0] unused;
+    bit done;
+    do register_access(1'b1, offset, data, unused, done); while (!done);
+  endtask
+
+  task automatic read_register(input logic [11:0] offset, output logic [31:0] data);
+    bit done;
+    do register_access(1'b0, offset, '0, data, done); while (!done);
+  endtask
+
+  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected, input logic [31:0] mask,
+                                 input string what);
+    logic [31:0] value;
+    read_register(offset, value);
+    if ((value & mask) != (expected & mask)) begin
+      fail($sformatf("offset %03h reads %08h, expected %08h under mask %08h %s", offset, value, expected, mask, what));
+    end
+  endtask
+
+  function automatic logic [31:0] read_error_status();
+    return (error_beats_accepted != error_beats_at_reset) ? STATUS_READ_ERR : 32'h0;
+  endfunction
+
+  // set-up
+  task automatic load_range(input bit target, input int first, input int count);
+    logic [63:0] word;
+    write_register(LOAD_SELECT, {15'b0, target, 4'b0, 12'(first)});
+    for (int i = first; i < first + count; i++) begin
+      word = target ? bucket_words[i] : centroid_words[i];
+      write_register(LOAD_DATA_LOW, word[31:0]);
+      write_register(LOAD_DATA_HIGH, word[63:32]);
+    end
+  endtask
+
+  task automatic load_tables();
+    set_cfg_period(LOAD_CFG_PERIOD);
+    load_range(1'b0, 0, SEARCH_WORDS);
+    for (int i = SEARCH_WORDS; i < CENTROID_WORDS; i++) begin
+      if (centroid_listed[i]) load_range(1'b0, i, 1);
+    end
+    load_range(1'b1, 0, BUCKET_WORDS);
+    set_cfg_period(RUN_CFG_PERIOD);
+  endtask
+
+  // BUDGET in force for each query of the case
+  function automatic void note_budgets();
+    logic [31:0] budget;
+    budget = RESET_BUDGET;
+    query_budget.delete();
+    foreach (steps[s]) begin
+      if (steps[s].kind == STEP_WRITE && steps[s].offset == BUDGET) budget = steps[s].value & 32'hFFFF;
+      if (steps[s].kind == STEP_QUERY) query_budget.push_back(budget);
+    end
+  endfunction
+
+  task automatic power_on();
+    read_case("read_error");
+    note_budgets();
+    checks_on = 1'b1;
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    #(6 * cfg_period + 40 * core_period);
+    core_rst_n = 1'b1;
+    #(1.7 * cfg_period);
+    cfg_rst_n = 1'b1;
+    wait_core(4);
+    error_beats_at_reset = error_beats_accepted;
+    load_tables();
+    write_register(CTRL, 32'h1);
+  endtask
+
+  // traffic
+  function automatic void send_traffic(int query);
+    beat_t beat;
+    expected_result_t result;
+    for (int b = 0; b < 4; b++) begin
+      beat.data = queries[query].packet[128*b+:128];
+      beat.first = b == 0;
+      beat.last = b == 3;
+      beat.bad = 1'b0;
+      source_beats.push_back(beat);
+    end
+    for (int i = 0; i < queries[query].burst_count; i++) expected_bursts.push_back(bursts[queries[query].first_burst + i]);
+    result.beats = queries[query].result;
+    result.query = query;
+    expected_results.push_back(result);
+  endfunction
+
+  task automatic wait_answered();
+    int waited;
+    waited = 0;
+    while (inflight.size() > 0) begin
+      next_edge();
+      waited++;
+      if (waited > ANSWER_TIMEOUT) begin
+        fail($sformatf("watchdog: %0d queries not answered, %0d bursts not issued", inflight.size(),
+                       expected_bursts.size()));
+      end
+    end
+  endtask
+
+  // BUDGET and DESC_BASE are written between queries, as the case writes them
+  task automatic push_query(input int query);
+    if (block_budget != query_budget[query] || block_base != queries[query].base) begin
+      wait_answered();
+      if (block_budget != query_budget[query]) write_register(BUDGET, query_budget[query]);
+      if (block_base != queries[query].base) write_register(DESC_BASE, queries[query].base);
+    end
+    inflight.push_back(query);
+    send_traffic(query);
+  endtask
+
+  function automatic int find_query(string role);
+    int reads;
+    int bad;
+    foreach (queries[q]) begin
+      reads = read_count(q);
+      bad = bad_read_count(q);
+      case (role)
+        "clean": if (reads > 0 && bad == 0) return q;
+        "first": if (bad == 1 && read_bad(q, 0)) return q;
+        "last": if (bad == 1 && reads > 1 && read_bad(q, reads - 1)) return q;
+        "every": if (reads > 0 && bad == reads) return q;
+        "some": if (bad > 1 && bad < reads) return q;
+        "nothing": if (reads == 0) return q;
+        default: fail({"unknown role ", role});
+      endcase
+    end
+    fail({"the case has no query of role ", role});
+    return -1;
+  endfunction
+
+  // the only bad beats of the query carry this response
+  function automatic int find_response(logic [1:0] response);
+    bit only;
+    foreach (queries[q]) begin
+      only = bad_read_count(q) > 0;
+      for (int r = 0; r < read_count(q); r++) begin
+        if (read_bad(q, r) && rresp_errors[read_index(q, r)] != response) only = 1'b0;
+      end
+      if (only) return q;
+    end
+    fail($sformatf("the case has no query whose bad beats are all RRESP %0d", response));
+    return -1;
+  endfunction
+
+  // resets
+  function automatic void core_reset_falls(bit replay);
+    source_beats.delete();
+    expected_bursts.delete();
+    expected_results.delete();
+    if (replay) foreach (inflight[i]) send_traffic(inflight[i]);
+    else inflight.delete();
+    result_beat_limit = NEVER;
+    r_hold = 1'b0;
+    results_since_reset = 0;
+    error_beats_at_reset = error_beats_accepted;
+    enable_known_zero = 1'b1;
+    block_budget = RESET_BUDGET;
+    block_base = '0;
+  endfunction
+
+  // queries in flight are sent again after the reset when replay is set, else dropped
+  task automatic core_reset(input bit replay);
+    logic [31:0] budget;
+    logic [31:0] base;
+    budget = block_budget;
+    base = block_base;
+    inside_cycle();
+    core_rst_n = 1'b0;
+    core_reset_falls(replay);
+    #(MIN_CORE_RESET * core_period);
+    core_rst_n = 1'b1;
+    wait_core(2);
+    expect_register(STATUS, 32'h0, '1, "after a core reset");
+    expect_register(QUERY_COUNT, 32'h0, '1, "after a core reset");
+    if (budget != RESET_BUDGET) write_register(BUDGET, budget);
+    if (base != 0) write_register(DESC_BASE, base);
+    write_register(CTRL, 32'h1);
+  endtask
+
+  task automatic cfg_reset();
+    inside_cycle();
+    cfg_rst_n = 1'b0;
+    #(MIN_CFG_RESET * cfg_period);
+    cfg_rst_n = 1'b1;
+  endtask
+
+  task automatic final_checks();
+    wait_answered();
+    wait_core(20);
+    if (expected_bursts.size() != 0) fail($sformatf("%0d bursts of the case were never issued", expected_bursts.size()));
+    if (source_beats.size() != 0) fail($sformatf("%0d query beats were never accepted", source_beats.size()));
+    if (result_stall_cycles == 0) fail("no result beat waited for TREADY in the run");
+    expect_register(QUERY_COUNT, 32'(results_since_reset), '1, "at the end of the run");
+    expect_register(STATUS, read_error_status(), '1, "at the end of the run");
+  endtask
+
+  // the packet of query a stalls after some beats while query b reads, and b's bad beats reach only b's packet
+  task automatic stall_between(input int a, input int b, input int beats_before);
+    longint start;
+    longint reads_before;
+    longint stall_start;
+    longint read_seen;
+    int b_reads;
+    wait_answered();
+    start = result_beats_taken;
+    reads_before = r_beats_accepted;
+    result_beat_limit = start + beats_before;
+    push_query(a);
+    push_query(b);
+    while (result_beats_taken < start + beats_before || !m_result_tvalid) next_edge();
+    stall_start = core_cycle;
+    read_seen = core_cycle;
+    if (read_count(b) > 0) begin
+      while (r_beats_accepted <= reads_before + read_count(a) && core_cycle < stall_start + 4000) next_edge();
+      if (r_beats_accepted <= reads_before + read_count(a)) begin
+        fail($sformatf("query %0d read nothing while the packet of query %0d stalled", b, a));
+      end
+      read_seen = core_cycle;
+    end
+    while (core_cycle < stall_start + STALL_CYCLES || core_cycle < read_seen + STALL_AFTER_READ) next_edge();
+    b_reads = int'(r_beats_accepted - reads_before) - read_count(a);
+    $display("stall: query %0d held %0d cycles after %0d beats, query %0d read %0d beats, first %0s", a,
+             core_cycle - stall_start, beats_before, b, b_reads,
+             read_count(b) == 0 ? "none" : read_bad(b, 0) ? "bad" : "OKAY");
+    result_beat_limit = NEVER;
+    wait_answered();
+  endtask
+
+  // a stalled packet while the next query reads bad beats, and its variants
+  task automatic run_stall();
+    int clean;
+    int first;
+    int every;
+    int some;
+    clean = find_query("clean");
+    first = find_query("first");
+    every = find_query("every");
+    some = find_query("some");
+    stall_between(clean, first, 3);
+    stall_between(clean, every, 3);
+    stall_between(first, clean, 3);
+    stall_between(every, first, 7);
+    stall_between(clean, first, 7);
+    stall_between(clean, some, 0);
+    stall_between(some, every, 1);
+    stall_between(every, clean, 6);
+    final_checks();
+  endtask
+
+  // the packet starts only after the last slot, so the bit is set from beat 0
+  task automatic run_last_beat();
+    int clean;
+    int last;
+    int reads;
+    longint mark;
+    clean = find_query("clean");
+    last = find_query("last");
+    reads = read_count(last);
+
+    push_query(last);
+    wait_answered();
+    push_query(clean);
+    push_query(last);
+    push_query(clean);
+    wait_answered();
+
+    // the last beat held back at the fabric
+    mark = r_beats_accepted;
+    push_query(last);
+    while (r_beats_accepted < mark + reads - 2) next_edge();
+    r_hold = 1'b1;
+    wait_core(300);
+    if (r_beats_accepted >= mark + reads) fail("last descriptor beat read while the fabric held it");
+    if (m_result_tvalid) fail("result packet offered before the last descriptor beat was read");
+    r_hold = 1'b0;
+    wait_answered();
+
+    // the same with random beat gaps and latency, and the packet stalled
+    r_gap_percent = 60;
+    latency_min = 1;
+    latency_max = 60;
+    for (int round = 0; round < 4; round++) begin
+      push_query(round % 2 == 0 ? clean : last);
+      push_query(last);
+    end
+    wait_answered();
+    stall_between(last, last, 2);
+    final_checks();
+  endtask
+
+  task automatic run_every_beat();
+    int clean;
+    int every;
+    int nothing;
+    clean = find_query("clean");
+    every = find_query("every");
+    nothing = find_query("nothing");
+    push_query(every);
+    push_query(every);
+    push_query(clean);
+    push_query(every);
+    wait_answered();
+    push_query(nothing);
+    push_query(every);
+    push_query(nothing);
+    wait_answered();
+    stall_between(every, every, 4);
+    final_checks();
+  endtask
+
+  // each response alone sets the bit and STATUS.READ_ERR, and the status bit is apart from the packet's
+  task automatic run_responses();
+    logic [1:0] kinds[3] = '{2'd2, 2'd3, 2'd1};
+    longint seen;
+    int query;
+    int clean;
+    clean = find_query("clean");
+    foreach (kinds[k]) begin
+      query = find_response(kinds[k]);
+      seen = response_beats[kinds[k]];
+      push_query(query);
+      wait_answered();
+      if (response_beats[kinds[k]] == seen) fail($sformatf("no beat with RRESP %0d was read", kinds[k]));
+      expect_register(STATUS, STATUS_READ_ERR, '1, $sformatf("after a query with RRESP %0d", kinds[k]));
+
+      // the last beat of the next packet leaves the status bit set
+      push_query(clean);
+      wait_answered();
+      expect_register(STATUS, STATUS_READ_ERR, '1, "after the packet of a clean query");
+      write_register(STATUS, STATUS_READ_ERR);
+      error_beats_at_reset = error_beats_accepted;
+      expect_register(STATUS, 32'h0, '1, "after clearing READ_ERR");
+    end
+
+    // cleared during a search whose one bad beat has been read
+    query = find_query("first");
+    seen = error_beats_accepted;
+    result_beat_limit = result_beats_taken;
+    push_query(query);
+    while (error_beats_accepted == seen) next_edge();
+    write_register(STATUS, STATUS_READ_ERR);
+    error_beats_at_reset = error_beats_accepted;
+    expect_register(STATUS, STATUS_BUSY, '1, "after clearing READ_ERR in a search");
+    while (!m_result_tvalid) next_edge();
+    wait_core(50);
+    result_beat_limit = NEVER;
+    wait_answered();
+    push_query(clean);
+    final_checks();
+  endtask
+
+  // a core reset drops the packet and clears the bit, so the next packet carries only its own query's beats
+  task automatic run_core_reset();
+    int clean;
+    int first;
+    int every;
+    int some;
+    int bad;
+    int beats;
+    longint seen;
+    clean = find_query("clean");
+    first = find_query("first");
+    every = find_query("every");
+    some = find_query("some");
+
+    for (int round = 0; round < 6; round++) begin
+      bad = (round % 3 == 0) ? some : (round % 3 == 1) ? every : first;
+
+      // in the packet, after 0 to 7 beats
+      beats = draw(8);
+      result_beat_limit = result_beats_taken + beats;
+      push_query(bad);
+      while (result_beats_taken < result_beat_limit || !m_result_tvalid) next_edge();
+      wait_core(draw(40));
+      core_reset(1'b0);
+      push_query(clean);
+      push_query(bad);
+      push_query(clean);
+      wait_answered();
+
+      // in the search, once a bad beat has been read
+      seen = error_beats_accepted;
+      push_query(bad);
+      while (error_beats_accepted == seen) next_edge();
+      wait_core(draw(30));
+      core_reset(1'b0);
+      push_query(clean);
+      wait_answered();
+    end
+
+    // with the next query searched behind the stalled packet, which is sent again after the reset
+    result_beat_limit = result_beats_taken + 3;
+    push_query(some);
+    push_query(clean);
+    while (result_beats_taken < result_beat_limit || !m_result_tvalid) next_edge();
+    wait_core(200);
+    core_reset(1'b1);
+    wait_answered();
+    result_stalls = 1'b1;
+    push_query(clean);
+    push_query(some);
+    final_checks();
+  endtask
+
+  // a cfg_clk reset alone changes neither the bit nor the packet
+  task automatic run_cfg_reset();
+    int clean;
+    int some;
+    longint seen;
+    clean = find_query("clean");
+    some = find_query("some");
+
+    // in a search after a bad beat
+    seen = error_beats_accepted;
+    push_query(some);
+    while (error_beats_accepted == seen) next_edge();
+    cfg_reset();
+    push_query(clean);
+    wait_answered();
+
+    // in a stalled packet whose bit is set, with the next query clean
+    result_beat_limit = result_beats_taken + 4;
+    push_query(some);
+    push_query(clean);
+    while (result_beats_taken < result_beat_limit || !m_result_tvalid) next_edge();
+    wait_core(20);
+    cfg_reset();
+    wait_core(100);
+    result_beat_limit = NEVER;
+    wait_answered();
+
+    // in a stalled clean packet, with the next query bad
+    result_beat_limit = result_beats_taken + 5;
+    push_query(clean);
+    push_query(some);
+    while (result_beats_taken < result_beat_limit || !m_result_tvalid) next_edge();
+    cfg_reset();
+    wait_core(300);
+    result_beat_limit = NEVER;
+    wait_answered();
+    final_checks();
+  endtask
+
+  // the case in random order, with gaps and latency on the fabric and stalls at the sink
+  task automatic run_stress();
+    int order[$];
+    int other;
+    int swap;
+    query_gap_percent = 30;
+    ar_gap_percent = 30;
+    r_gap_percent = 25;
+    latency_min = 1;
+    latency_max = 48;
+    result_stalls = 1'b1;
+    for (int pass = 0; pass < 3; pass++) begin
+      order.delete();
+      foreach (queries[q]) order.push_back(q);
+      for (int i = order.size() - 1; i > 0; i--) begin
+        other = draw(i + 1);
+        swap = order[i];
+        order[i] = order[other];
+        order[other] = swap;
+      end
+      foreach (order[i]) push_query(order[i]);
+    end
+    final_checks();
+  endtask
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
+    void'($value$plusargs("seed=%d", bench_seed));
+    power_on();
+    case (test_name)
+      "stall": run_stall();
+      "last_beat": run_last_beat();
+      "every_beat": run_every_beat();
+      "responses": run_responses();
+      "core_reset": run_core_reset();
+      "cfg_reset": run_cfg_reset();
+      "stress": run_stress();
+      default: fail({"unknown test ", test_name});
+    endcase
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
