module gumiho_leaf_fetch #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 26
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       query_start,
  input  logic [15:0]                search_budget,
  input  logic [31:0]                search_base,
  input  logic                       bucket_valid,
  input  logic [63:0]                bucket_entry,
  input  logic                       leaf_enable,
  output logic                       bucket_busy,
  output logic                       budget_spent,
  output logic                       fetch_idle,
  output logic                       lanes_free,
  output logic                       leaves_drained,
  output logic                       read_error,

  output logic [31:0]                m_axi_araddr,
  output logic [7:0]                 m_axi_arlen,
  output logic                       m_axi_arvalid,
  input  logic                       m_axi_arready,
  input  logic [511:0]               m_axi_rdata,
  input  logic [1:0]                 m_axi_rresp,
  input  logic                       m_axi_rvalid,
  output logic                       m_axi_rready,

  output logic [LANES*64-1:0]        leaf_word,
  output logic [LANES-1:0]           word_valid,
  output logic [LANES-1:0]           word_first,
  output logic [LANES-1:0]           word_last,
  output logic [LANES*TAG_WIDTH-1:0] word_tag,
  output logic [LANES*3-1:0]         query_index
);

  localparam int BURSTS       = 4;
  localparam int LANE_LATENCY = 6;
  localparam int BURST_BITS   = $clog2(BURSTS);
  localparam int LANE_BITS    = (LANES > 1) ? $clog2(LANES) : 1;

  // burst generation state
  logic                  bucket_busy_q;
  logic [23:0]           next_index_q;
  logic [5:0]            next_offset_q;
  logic [25:0]           next_address;
  logic [15:0]           remaining_q;
  logic [15:0]           budget_left_q;

  logic [6:0]            to_boundary;
  logic [4:0]            boundary_beats;
  logic [4:0]            bucket_beats_q;
  logic [4:0]            budget_beats_q;
  logic [15:0]           remaining_next;
  logic [15:0]           budget_left_next;
  logic [4:0]            burst_beats;
  logic                  generate_burst;
  logic                  advance_q;
  logic [4:0]            advance_beats_q;

  // address channel
  logic                  ar_valid_q;
  logic [25:0]           ar_address_q;
  logic [3:0]            ar_length_q;
  logic                  skid_valid_q;
  logic [25:0]           skid_address_q;
  logic [3:0]            skid_length_q;
  logic                  ar_accept;
  logic                  ar_free;

  // burst tracker
  logic [23:0]           tracker_id_q [BURSTS];
  logic [3:0]            tracker_length_q [BURSTS];
  logic [BURST_BITS-1:0] tracker_head_q;
  logic [BURST_BITS-1:0] tracker_tail_q;
  logic [BURST_BITS:0]   tracker_count_q;
  logic [3:0]            beat_offset_q;
  logic                  tracker_pop;
  logic [23:0]           beat_id;

  // read data capture
  logic                  rready_q;
  logic                  capture_full_q;
  logic                  capture_error_q;
  logic [511:0]          capture_data_q;
  logic                  beat_accept;
  logic                  capture_full_next;
  logic                  capture_gated_clk;

  // descriptor issue
  logic                  issue_q;
  logic                  issue_next;
  logic [LANE_BITS-1:0]  pointer_q;
  logic [LANES-1:0]      leaf_load_q;
  logic [4:0]            age_q;
  logic [LANES-1:0]      query_active_q;
  logic [LANES*3-1:0]    query_index_q;
  logic [LANES-1:0]      word_valid_q;
  logic [LANES*3-1:0]    word_index_q;
  logic [LANES*TAG_WIDTH-1:0] tag_q;
  logic                  lane_ready;

  // burst size
  assign to_boundary    = 7'd64 - {1'b0, next_offset_q};
  assign boundary_beats = (to_boundary > 7'd16) ? 5'd16 : to_boundary[4:0];

  always_comb begin
    burst_beats = boundary_beats;
    if (bucket_beats_q < burst_beats)
      burst_beats = bucket_beats_q;
    if (budget_beats_q < burst_beats)
      burst_beats = budget_beats_q;
  end

  // a burst is followed by one cycle in which the bucket position and the budget advance
  assign ar_free        = !skid_valid_q;
  assign generate_burst = bucket_busy_q && !advance_q && burst_beats != 5'd0 && ar_free
                          && tracker_count_q != (BURST_BITS+1)'(BURSTS);

  always_comb begin
    budget_left_next = budget_left_q;
    if (query_start)
      budget_left_next = search_budget;
    else if (advance_q)
      budget_left_next = budget_left_q - {11'd0, advance_beats_q};

    remaining_next = remaining_q;
    if (bucket_valid)
      remaining_next = bucket_entry[39:24];
    else if (advance_q)
      remaining_next = remaining_q - {11'd0, advance_beats_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_busy_q <= 1'b0;
      advance_q     <= 1'b0;
      budget_left_q <= '0;
    end else begin
      advance_q     <= generate_burst;
      budget_left_q <= budget_left_next;

      if (query_start)
        bucket_busy_q <= 1'b0;
      else if (advance_q)
        bucket_busy_q <= remaining_next != 16'd0 && budget_left_next != 16'd0;
      else if (bucket_valid)
        bucket_busy_q <= remaining_next != 16'd0 && budget_left_q != 16'd0;
    end
  end

  // sizes clamped to 16 beats
  always_ff @(posedge clk) begin
    advance_beats_q <= burst_beats;
    remaining_q     <= remaining_next;
    bucket_beats_q  <= (remaining_next > 16'd16) ? 5'd16 : remaining_next[4:0];
    budget_beats_q  <= (budget_left_next > 16'd16) ? 5'd16 : budget_left_next[4:0];

    // only the low six address bits follow the table's read data into a register, for the 4 KB
    // boundary. the full address is added from registers on its way to the address register
    if (bucket_valid) begin
      next_index_q  <= bucket_entry[23:0];
      next_offset_q <= search_base[11:6] + bucket_entry[5:0];
    end else if (advance_q) begin
      next_index_q  <= next_index_q + {19'd0, advance_beats_q};
      next_offset_q <= next_offset_q + {1'b0, advance_beats_q};
    end
  end

  assign next_address = search_base[31:6] + {2'b00, next_index_q};

  assign bucket_busy  = bucket_busy_q;
  assign budget_spent = budget_left_q == 16'd0;

  // address register and skid
  assign ar_accept = m_axi_arvalid && m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (!ar_valid_q || ar_accept)
        ar_valid_q <= skid_valid_q || generate_burst;
      if (skid_valid_q)
        skid_valid_q <= !ar_accept;
      else
        skid_valid_q <= generate_burst && ar_valid_q && !ar_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_valid_q || ar_accept) begin
      if (skid_valid_q) begin
        ar_address_q <= skid_address_q;
        ar_length_q  <= skid_length_q;
      end else begin
        ar_address_q <= next_address;
        ar_length_q  <= 4'(burst_beats - 5'd1);
      end
    end
    if (!skid_valid_q) begin
      skid_address_q <= next_address;
      skid_length_q  <= 4'(burst_beats - 5'd1);
    end
  end

  assign m_axi_arvalid = ar_valid_q && rst_n;
  assign m_axi_araddr  = {ar_address_q, 6'd0};
  assign m_axi_arlen   = {4'd0, ar_length_q};

  // burst tracker
  // beats of one ID return in order, so the oldest burst owns the beat in the capture register
  assign tracker_pop = issue_q && beat_offset_q == tracker_length_q[tracker_head_q];
  assign beat_id     = tracker_id_q[tracker_head_q] + {20'd0, beat_offset_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_head_q  <= '0;
      tracker_tail_q  <= '0;
      tracker_count_q <= '0;
      beat_offset_q   <= '0;
    end else begin
      if (generate_burst)
        tracker_tail_q <= tracker_tail_q + 1'b1;
      if (tracker_pop)
        tracker_head_q <= tracker_head_q + 1'b1;
      tracker_count_q <= tracker_count_q + (BURST_BITS+1)'(generate_burst) - (BURST_BITS+1)'(tracker_pop);

      if (tracker_pop)
        beat_offset_q <= '0;
      else if (issue_q)
        beat_offset_q <= beat_offset_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_burst) begin
      tracker_id_q[tracker_tail_q]     <= next_index_q;
      tracker_length_q[tracker_tail_q] <= 4'(burst_beats - 5'd1);
    end
  end

  // read data capture
  // rready is registered, so it is raised only when the capture register is free or emptied in the next cycle
  assign beat_accept       = m_axi_rvalid && m_axi_rready;
  assign capture_full_next = beat_accept || (capture_full_q && !issue_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q       <= 1'b0;
      capture_full_q <= 1'b0;
    end else begin
      rready_q       <= !capture_full_next || issue_next;
      capture_full_q <= capture_full_next;
    end
  end

  assign m_axi_rready = rready_q && rst_n;

  gumiho_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (beat_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    capture_data_q  <= m_axi_rdata;
    capture_error_q <= m_axi_rresp != 2'b00;
  end

  assign read_error = issue_q && capture_error_q;

  // descriptor issue
  always_comb begin
    lane_ready = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (pointer_q == LANE_BITS'(l))
        lane_ready = !query_active_q[l] || query_index_q[3*l+:3] == 3'd7;
    end
  end

  // a descriptor is issued from the registered capture state, to keep the read valid input out of
  // the issue logic. the capture register then empties every other cycle, which the lanes match
  assign issue_next = capture_full_q && leaf_enable && lane_ready && !issue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q        <= 1'b0;
      pointer_q      <= '0;
      leaf_load_q    <= '0;
      age_q          <= 5'd31;
      query_active_q <= '0;
      word_valid_q   <= '0;
    end else begin
      issue_q <= issue_next;
      if (!leaf_enable)
        pointer_q <= '0;
      else if (issue_next)
        pointer_q <= (pointer_q == LANE_BITS'(LANES - 1)) ? '0 : pointer_q + 1'b1;

      for (int l = 0; l < LANES; l++) begin
        leaf_load_q[l] <= issue_next && pointer_q == LANE_BITS'(l);
        if (issue_next && pointer_q == LANE_BITS'(l))
          query_active_q[l] <= 1'b1;
        else if (query_index_q[3*l+:3] == 3'd7)
          query_active_q[l] <= 1'b0;
      end
      word_valid_q <= query_active_q;

      if (issue_next)
        age_q <= '0;
      else if (age_q != 5'd31)
        age_q <= age_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (issue_next && pointer_q == LANE_BITS'(l))
        query_index_q[3*l+:3] <= '0;
      else if (query_active_q[l])
        query_index_q[3*l+:3] <= query_index_q[3*l+:3] + 3'd1;
      if (leaf_load_q[l])
        tag_q[TAG_WIDTH*l+:TAG_WIDTH] <= TAG_WIDTH'({1'b1, capture_error_q, beat_id});
    end
    word_index_q <= query_index_q;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_control
    assign word_first[l]                  = word_valid_q[l] && word_index_q[3*l+:3] == 3'd0;
    assign word_last[l]                   = word_valid_q[l] && word_index_q[3*l+:3] == 3'd7;
    assign word_tag[TAG_WIDTH*l+:TAG_WIDTH] = word_last[l] ? tag_q[TAG_WIDTH*l+:TAG_WIDTH] : '0;
    assign query_index[3*l+:3]            = query_active_q[l] ? query_index_q[3*l+:3] : 3'd0;
  end

  assign word_valid = word_valid_q;

  // leaf registers
  // they stand together under the read data pins, and each lane gets one 64-bit word a cycle
  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    logic         leaf_clk;
    logic [511:0] leaf_register;

    gumiho_clock_gate u_leaf_gate (
      .clk         (clk),
      .enable      (leaf_load_q[l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (leaf_clk)
    );

    always_ff @(posedge leaf_clk) begin
      leaf_register <= capture_data_q;
    end

    always_comb begin
      leaf_word[64*l+:64] = '0;
      for (int w = 0; w < 8; w++) begin
        leaf_word[64*l+:64] |= leaf_register[64*w+:64] & {64{word_index_q[3*l+:3] == 3'(w)}};
      end
    end
  end

  // walker status
  assign fetch_idle      = !bucket_busy_q && tracker_count_q == '0 && !capture_full_q;
  assign lanes_free      = age_q >= 5'd6;
  assign leaves_drained  = age_q >= 5'(LANE_LATENCY + 10);

endmodule
