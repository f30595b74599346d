module gumiho_centroid_store #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 load_valid,
  input  logic                 load_write,
  input  logic [11:0]          load_index,
  input  logic [63:0]          load_data,
  output logic                 load_rdata_valid,
  output logic [63:0]          load_rdata,

  input  logic                 read_valid,
  input  logic [9:0]           read_word,
  output logic [LANES*192-1:0] bank_data
);

  localparam int BANKS       = 12 / LANES;
  localparam int CENTROIDS   = (16 + LANES - 1) / LANES;
  localparam int GROUP_WORDS = CENTROIDS * 8;
  localparam int LANE_WORDS  = BANKS * 256;
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int BANK_BITS   = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [4:0]           load_group;
  logic [3:0]           load_member;
  logic [LANE_BITS-1:0] load_lane;
  logic [11:0]          load_lane_word;
  logic [BANK_BITS-1:0] load_bank;
  logic                 load_in_range;

  logic [63:0]                  write_data_q;
  logic                         read_high_bank_q;
  logic                         read_high_bank_data_q;
  logic                         load_read_q;
  logic                         load_read_data_q;
  logic                         load_in_range_q;
  logic                         load_in_range_data_q;
  logic                         load_in_range_column_q;
  logic [LANE_BITS-1:0]         load_lane_q;
  logic [LANE_BITS-1:0]         load_lane_data_q;
  logic [LANE_BITS-1:0]         load_lane_column_q;
  logic [BANK_BITS-1:0]         load_bank_q;
  logic [BANK_BITS-1:0]         load_bank_data_q;
  logic                         column_valid_q;
  logic [LANES*64-1:0]          column_data;

  logic [BANK_BITS-1:0] walker_bank;

  // software word to lane, bank and address
  assign load_group     = load_index[11:7];
  assign load_member    = load_index[6:3];
  assign load_lane      = LANE_BITS'(load_member % LANES);
  assign load_lane_word = 12'(load_group * GROUP_WORDS + (32'(load_member) / LANES) * 8 + load_index[2:0]);
  assign load_bank      = BANK_BITS'(load_lane_word / 256);
  assign load_in_range  = 32'(load_lane_word) < LANE_WORDS;

  assign walker_bank = BANK_BITS'(read_word / 256);

  // shared access state
  // the walker reads the same word in every lane, and loads come only while the walker is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_read_q      <= 1'b0;
      load_read_data_q <= 1'b0;
      column_valid_q   <= 1'b0;
    end else begin
      load_read_q      <= !read_valid && load_valid && !load_write;
      load_read_data_q <= load_read_q;
      column_valid_q   <= load_read_data_q;
    end
  end

  always_ff @(posedge clk) begin
    write_data_q           <= load_data;
    read_high_bank_q       <= read_valid && walker_bank == BANK_BITS'(3);
    read_high_bank_data_q  <= read_high_bank_q;
    load_lane_q            <= load_lane;
    load_lane_data_q       <= load_lane_q;
    load_lane_column_q     <= load_lane_data_q;
    load_bank_q            <= load_bank;
    load_bank_data_q       <= load_bank_q;
    load_in_range_q        <= load_in_range;
    load_in_range_data_q   <= load_in_range_q;
    load_in_range_column_q <= load_in_range_data_q;
  end

  // columns
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0]    enable_q;
    logic                write_q;
    logic [7:0]          address_q;
    logic [BANKS*64-1:0] read_data;
    logic                column_load;
    logic                column_clk;
    logic [63:0]         column_q;

    // bank access
    // enable_q is high in the cycle before the edge at which its bank samples the access, so it
    // also opens that bank's clock gate for exactly that edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= '0;
        write_q  <= 1'b0;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          if (read_valid)
            enable_q[b] <= walker_bank == BANK_BITS'(b);
          else
            enable_q[b] <= load_valid && load_in_range && load_lane == LANE_BITS'(l) && load_bank == BANK_BITS'(b);
        end
        write_q <= !read_valid && load_valid && load_write;
      end
    end

    always_ff @(posedge clk) begin
      address_q <= read_valid ? read_word[7:0] : load_lane_word[7:0];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic bank_clk;

      gumiho_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable_q[b]),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      gumiho_sram_256x64 u_bank (
        .clk        (bank_clk),
        .enable     (enable_q[b]),
        .write      (write_q),
        .address    (address_q),
        .write_data (write_data_q),
        .read_data  (read_data[64*b+:64])
      );
    end

    // lane bank inputs
    // with four banks to a lane, banks 2 and 3 share the lane's third input
    if (BANKS == 4) begin : g_shared_input
      assign bank_data[192*l+:128]     = read_data[127:0];
      assign bank_data[192*l+128+:64]  = read_high_bank_data_q ? read_data[255:192] : read_data[191:128];
    end else begin : g_direct_input
      assign bank_data[192*l+:64*BANKS] = read_data;
      if (BANKS < 3) begin : g_unused_input
        assign bank_data[192*l+64*BANKS+:64*(3-BANKS)] = '0;
      end
    end

    // column register
    // it takes the read-back word as it leaves the bank, so that only this column's
    // register travels to the register unit
    assign column_load = load_read_data_q && load_lane_data_q == LANE_BITS'(l);

    gumiho_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_load),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        if (load_bank_data_q == BANK_BITS'(b))
          column_q <= read_data[64*b+:64];
      end
    end

    assign column_data[64*l+:64] = column_q;
  end

  // read-back
  always_comb begin
    load_rdata = '0;
    for (int l = 0; l < LANES; l++) begin
      if (load_in_range_column_q && load_lane_column_q == LANE_BITS'(l))
        load_rdata = column_data[64*l+:64];
    end
  end

  assign load_rdata_valid = column_valid_q;

endmodule
