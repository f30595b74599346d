module gumiho_bucket_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load_valid,
  input  logic        load_write,
  input  logic [7:0]  load_index,
  input  logic [63:0] load_data,
  output logic        load_rdata_valid,
  output logic [63:0] load_rdata,

  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        load_read_q;
  logic        load_read_data_q;
  logic        column_valid_q;
  logic        bank_clk;
  logic        column_clk;
  logic [63:0] column_q;

  // macro inputs
  // enable_q also opens the bank's clock gate for the edge at which the bank samples the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q         <= 1'b0;
      write_q          <= 1'b0;
      load_read_q      <= 1'b0;
      load_read_data_q <= 1'b0;
      column_valid_q   <= 1'b0;
    end else begin
      enable_q         <= read_valid || load_valid;
      write_q          <= !read_valid && load_valid && load_write;
      load_read_q      <= !read_valid && load_valid && !load_write;
      load_read_data_q <= load_read_q;
      column_valid_q   <= load_read_data_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= read_valid ? read_address : load_index;
    write_data_q <= load_data;
  end

  gumiho_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  gumiho_sram_256x64 u_bank (
    .clk        (bank_clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (read_data)
  );

  // read-back register, so that a read-back of either table takes the same time
  gumiho_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (load_read_data_q),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_q <= read_data;
  end

  assign load_rdata_valid = column_valid_q;
  assign load_rdata       = column_q;

endmodule
