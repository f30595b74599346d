module gumiho_ann #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [127:0] s_query_tdata,
  input  logic         s_query_tvalid,
  input  logic         s_query_tlast,
  output logic         s_query_tready,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic [127:0] m_result_tdata,
  output logic         m_result_tvalid,
  output logic         m_result_tlast,
  input  logic         m_result_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int TAG_WIDTH = 26;

  logic                       core_rst_sync_n;
  logic                       cfg_rst_sync_n;

  logic                       query_ready;
  logic                       query_take;
  logic                       query_done;
  logic                       query_holding;
  logic                       query_error;
  logic [LANES*3-1:0]         query_word_index;
  logic [LANES*64-1:0]        query_word;

  logic                       access_valid;
  logic                       access_write;
  logic [11:0]                access_address;
  logic [31:0]                access_wdata;
  logic                       access_done;
  logic [31:0]                access_rdata;

  logic                       enable;
  logic [15:0]                budget;
  logic [31:0]                desc_base;
  logic                       busy;
  logic                       read_error;
  logic                       load_valid;
  logic                       load_write;
  logic                       load_target;
  logic [11:0]                load_index;
  logic [63:0]                load_data;
  logic                       load_rdata_valid;
  logic [63:0]                load_rdata;
  logic                       store_rdata_valid;
  logic [63:0]                store_rdata;
  logic                       table_rdata_valid;
  logic [63:0]                table_rdata;

  logic                       centroid_read_valid;
  logic [9:0]                 centroid_read_word;
  logic [LANES*192-1:0]       bank_data;
  logic                       table_read_valid;
  logic [7:0]                 table_read_address;
  logic [63:0]                table_read_data;

  logic                       heap_clear;
  logic                       heap_push;
  logic [31:0]                heap_push_key;
  logic [8:0]                 heap_push_node;
  logic                       heap_pop;
  logic                       heap_empty;
  logic [31:0]                heap_top_key;
  logic [8:0]                 heap_top_node;
  logic                       heap_full;

  logic                       query_start;
  logic [15:0]                search_budget;
  logic [31:0]                search_base;
  logic                       bucket_valid;
  logic                       leaf_enable;
  logic                       bucket_busy;
  logic                       budget_spent;
  logic                       fetch_idle;
  logic                       lanes_free;
  logic                       leaves_drained;
  logic                       walker_busy;

  logic                       result_start;
  logic                       result_busy;
  logic                       result_done;
  logic [16*57-1:0]           kbest_entries;
  logic                       insert_valid;
  logic [31:0]                insert_distance;
  logic [23:0]                insert_id;

  logic [LANES-1:0]           level_word_valid;
  logic [LANES-1:0]           level_word_first;
  logic [LANES-1:0]           level_word_last;
  logic [LANES*2-1:0]         level_word_source;
  logic [LANES*TAG_WIDTH-1:0] level_word_tag;
  logic [LANES*3-1:0]         level_query_index;

  logic [LANES-1:0]           leaf_word_valid;
  logic [LANES-1:0]           leaf_word_first;
  logic [LANES-1:0]           leaf_word_last;
  logic [LANES*TAG_WIDTH-1:0] leaf_word_tag;
  logic [LANES*3-1:0]         leaf_query_index;
  logic [LANES*64-1:0]        leaf_word;

  logic [LANES-1:0]           distance_valid;
  logic [LANES*32-1:0]        distance;
  logic [LANES*TAG_WIDTH-1:0] distance_tag;
  logic [LANES-1:0]           leaf_distance;

  // resets
  gumiho_reset_synchronizer u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  gumiho_reset_synchronizer u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // register port
  gumiho_register_bridge u_register_bridge (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .core_rst_n_pin (core_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  gumiho_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .enable           (enable),
    .budget           (budget),
    .desc_base        (desc_base),
    .busy             (busy),
    .query_error      (query_error),
    .read_error       (read_error),
    .query_completed  (result_done),
    .load_valid       (load_valid),
    .load_write       (load_write),
    .load_target      (load_target),
    .load_index       (load_index),
    .load_data        (load_data),
    .load_rdata_valid (load_rdata_valid),
    .load_rdata       (load_rdata)
  );

  assign busy = query_holding || walker_busy || result_busy;

  // query input
  gumiho_query_buffer #(
    .LANES (LANES)
  ) u_query_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .s_query_tdata  (s_query_tdata),
    .s_query_tvalid (s_query_tvalid),
    .s_query_tlast  (s_query_tlast),
    .s_query_tready (s_query_tready),
    .enable         (enable),
    .packet_error   (query_error),
    .holding        (query_holding),
    .query_ready    (query_ready),
    .query_take     (query_take),
    .query_done     (query_done),
    .word_index     (query_word_index),
    .query_word     (query_word)
  );

  // tables
  gumiho_centroid_store #(
    .LANES (LANES)
  ) u_centroid_store (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .load_valid       (load_valid && !load_target),
    .load_write       (load_write),
    .load_index       (load_index),
    .load_data        (load_data),
    .load_rdata_valid (store_rdata_valid),
    .load_rdata       (store_rdata),
    .read_valid       (centroid_read_valid),
    .read_word        (centroid_read_word),
    .bank_data        (bank_data)
  );

  gumiho_bucket_table u_bucket_table (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .load_valid       (load_valid && load_target),
    .load_write       (load_write),
    .load_index       (load_index[7:0]),
    .load_data        (load_data),
    .load_rdata_valid (table_rdata_valid),
    .load_rdata       (table_rdata),
    .read_valid       (table_read_valid),
    .read_address     (table_read_address),
    .read_data        (table_read_data)
  );

  assign load_rdata_valid = store_rdata_valid || table_rdata_valid;
  assign load_rdata       = table_rdata_valid ? table_rdata : store_rdata;

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gumiho_distance_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .word_valid     (level_word_valid[l] || leaf_word_valid[l]),
      .word_first     (level_word_first[l] || leaf_word_first[l]),
      .word_last      (level_word_last[l] || leaf_word_last[l]),
      .word_source    (level_word_source[2*l+:2] | {2{leaf_word_valid[l]}}),
      .word_tag       (level_word_tag[TAG_WIDTH*l+:TAG_WIDTH] | leaf_word_tag[TAG_WIDTH*l+:TAG_WIDTH]),
      .bank_data      (bank_data[192*l+:192]),
      .query_word     (query_word[64*l+:64]),
      .leaf_word      (leaf_word[64*l+:64]),
      .distance_valid (distance_valid[l]),
      .distance       (distance[32*l+:32]),
      .distance_tag   (distance_tag[TAG_WIDTH*l+:TAG_WIDTH])
    );
  end

  assign query_word_index = level_query_index | leaf_query_index;

  // search control
  gumiho_branch_heap u_branch_heap (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .clear    (heap_clear),
    .push     (heap_push),
    .push_key (heap_push_key),
    .push_node(heap_push_node),
    .pop      (heap_pop),
    .empty    (heap_empty),
    .top_key  (heap_top_key),
    .top_node (heap_top_node),
    .full     (heap_full)
  );

  gumiho_tree_walker #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_tree_walker (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .query_ready       (query_ready),
    .query_take        (query_take),
    .query_done        (query_done),
    .budget            (budget),
    .desc_base         (desc_base),
    .read_valid        (centroid_read_valid),
    .read_word         (centroid_read_word),
    .word_valid        (level_word_valid),
    .word_first        (level_word_first),
    .word_last         (level_word_last),
    .word_source       (level_word_source),
    .word_tag          (level_word_tag),
    .query_index       (level_query_index),
    .distance_valid    (distance_valid),
    .distance          (distance),
    .distance_tag      (distance_tag),
    .heap_clear        (heap_clear),
    .heap_push         (heap_push),
    .heap_push_key     (heap_push_key),
    .heap_push_node    (heap_push_node),
    .heap_pop          (heap_pop),
    .heap_empty        (heap_empty),
    .heap_top_node     (heap_top_node),
    .table_read_valid  (table_read_valid),
    .table_read_address(table_read_address),
    .query_start       (query_start),
    .search_budget     (search_budget),
    .search_base       (search_base),
    .bucket_valid      (bucket_valid),
    .leaf_enable       (leaf_enable),
    .bucket_busy       (bucket_busy),
    .budget_spent      (budget_spent),
    .fetch_idle        (fetch_idle),
    .lanes_free        (lanes_free),
    .leaves_drained    (leaves_drained),
    .result_start      (result_start),
    .result_busy       (result_busy),
    .result_done       (result_done),
    .busy              (walker_busy)
  );

  gumiho_leaf_fetch #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_leaf_fetch (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .query_start    (query_start),
    .search_budget  (search_budget),
    .search_base    (search_base),
    .bucket_valid   (bucket_valid),
    .bucket_entry   (table_read_data),
    .leaf_enable    (leaf_enable),
    .bucket_busy    (bucket_busy),
    .budget_spent   (budget_spent),
    .fetch_idle     (fetch_idle),
    .lanes_free     (lanes_free),
    .leaves_drained (leaves_drained),
    .read_error     (read_error),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .leaf_word      (leaf_word),
    .word_valid     (leaf_word_valid),
    .word_first     (leaf_word_first),
    .word_last      (leaf_word_last),
    .word_tag       (leaf_word_tag),
    .query_index    (leaf_query_index)
  );

  // k-best insertion
  // leaf distances leave the lanes at least two cycles apart, so an OR of the lanes selects the one
  for (genvar l = 0; l < LANES; l++) begin : g_leaf_distance
    assign leaf_distance[l] = distance_valid[l] && distance_tag[TAG_WIDTH*l+25];
  end

  always_comb begin
    insert_valid    = 1'b0;
    insert_distance = '0;
    insert_id       = '0;
    for (int l = 0; l < LANES; l++) begin
      if (leaf_distance[l] && !distance_tag[TAG_WIDTH*l+24]) begin
        insert_valid    = 1'b1;
        insert_distance = insert_distance | distance[32*l+:32];
        insert_id       = insert_id | distance_tag[TAG_WIDTH*l+:24];
      end
    end
  end

  gumiho_kbest_list u_kbest_list (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .clear           (result_done),
    .insert_valid    (insert_valid),
    .insert_distance (insert_distance),
    .insert_id       (insert_id),
    .entries         (kbest_entries)
  );

  // results
  gumiho_result_stream u_result_stream (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .start           (result_start),
    .entries         (kbest_entries),
    .busy            (result_busy),
    .done            (result_done),
    .m_result_tdata  (m_result_tdata),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tlast  (m_result_tlast),
    .m_result_tready (m_result_tready)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // checks
  always @(posedge core_clk) begin
    if (core_rst_sync_n)
      assert ((leaf_distance & (leaf_distance - 1'b1)) == '0);
  end

endmodule
