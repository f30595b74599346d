module gumiho_kbest_list (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             insert_valid,
  input  logic [31:0]      insert_distance,
  input  logic [23:0]      insert_id,
  output logic [16*57-1:0] entries
);

  localparam int SIZE = 16;
  localparam int ENTRY_WIDTH = 57;
  localparam logic [ENTRY_WIDTH-1:0] EMPTY_ENTRY = {1'b0, 24'hFF_FFFF, 32'h7F80_0000};

  logic                   list_clk;
  logic                   pending_valid;
  logic [31:0]            pending_distance;
  logic [23:0]            pending_id;
  logic [ENTRY_WIDTH-1:0] pending_entry;
  // packed: as an unpacked array, synthesis made the entries a memory of
  // two wide words and named its registers after those words, not the
  // entries, so that the RTL comparison paired the wrong registers
  logic [SIZE-1:0][ENTRY_WIDTH-1:0] entry;
  logic [SIZE-1:0]        ahead;
  logic [SIZE-1:0]        ahead_next;
  logic [SIZE-1:0]        below_entry;
  logic                   below_pending;
  logic [ENTRY_WIDTH-1:0] shifted_in [SIZE];

  gumiho_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (insert_valid | pending_valid | clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // insertion register
  always_ff @(posedge list_clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= insert_valid;
    end
  end

  // compare
  // the new distance is compared with the list as it stands after the insertion in flight, so
  // the shift in the next cycle starts from a register. ahead is a thermometer code over the
  // slots whose distance is larger, and an equal distance keeps its place in front
  always_comb begin
    below_pending = insert_distance < pending_distance;
    for (int e = 0; e < SIZE; e++) begin
      below_entry[e] = insert_distance < entry[e][31:0];
    end
  end

  always_comb begin
    ahead_next[0] = (pending_valid && ahead[0]) ? below_pending : below_entry[0];
    for (int e = 1; e < SIZE; e++) begin
      if (!(pending_valid && ahead[e])) begin
        ahead_next[e] = below_entry[e];
      end else if (ahead[e-1]) begin
        ahead_next[e] = below_entry[e-1];
      end else begin
        ahead_next[e] = below_pending;
      end
    end
  end

  always_ff @(posedge list_clk) begin
    pending_distance <= insert_distance;
    pending_id <= insert_id;
    ahead <= ahead_next;
  end

  // shift
  assign pending_entry = {1'b1, pending_id, pending_distance};

  always_comb begin
    shifted_in[0] = pending_entry;
    for (int e = 1; e < SIZE; e++) begin
      shifted_in[e] = ahead[e-1] ? entry[e-1] : pending_entry;
    end
  end

  always_ff @(posedge list_clk) begin
    for (int e = 0; e < SIZE; e++) begin
      if (!rst_n || clear) begin
        entry[e] <= EMPTY_ENTRY;
      end else if (pending_valid && ahead[e]) begin
        entry[e] <= shifted_in[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < SIZE; e++) begin
      entries[ENTRY_WIDTH*e +: ENTRY_WIDTH] = entry[e];
    end
  end

endmodule
