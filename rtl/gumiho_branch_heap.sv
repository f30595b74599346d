module gumiho_branch_heap #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic [31:0] push_key,
  input  logic [8:0]  push_node,
  input  logic        pop,
  output logic        empty,
  output logic [31:0] top_key,
  output logic [8:0]  top_node,
  output logic        full
);

  localparam int ENTRY_WIDTH = 41;

  logic                   heap_clk;
  logic                   pending_valid;
  logic                   pending_first;
  logic [ENTRY_WIDTH-1:0] pending;
  logic [ENTRY_WIDTH-1:0] pushed;
  // packed: as an unpacked array, synthesis made the entries a memory of
  // two wide words and named its registers after those words, not the
  // entries, so that the RTL comparison paired the wrong registers
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0]       behind;
  logic [DEPTH-1:0]       behind_next;
  logic [DEPTH-1:0]       below_entry;
  logic                   below_pending;
  logic [DEPTH-1:0]       moved;
  logic [ENTRY_WIDTH-1:0] merged [DEPTH];
  logic [DEPTH-1:0]       merged_occupied;
  logic [ENTRY_WIDTH-1:0] top;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && pop));
    end
  end

  gumiho_clock_gate u_heap_gate (
    .clk         (clk),
    .enable      (push | pop | clear | pending_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (heap_clk)
  );

  // insertion register
  // a push is held for one cycle with its insertion point and enters the entries in the next
  // cycle, which ends the compare at a register. the outputs and the next compare see the heap
  // with the held push merged in, and a push is visible at the outputs in the cycle after it
  assign pushed = {push_key, push_node};

  always_ff @(posedge heap_clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
      pending_first <= 1'b0;
    end else begin
      pending_valid <= push;
      pending_first <= push && behind_next[0];
    end
  end

  always_ff @(posedge heap_clk) begin
    pending <= pushed;
    behind <= behind_next;
  end

  // merged heap
  // behind is a thermometer code over the slots that move up for the held push, and equal
  // entries stay ahead of it
  assign moved = pending_valid ? behind : '0;

  always_comb begin
    merged[0] = moved[0] ? pending : entry[0];
    merged_occupied[0] = pending_valid || occupied[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (!moved[i]) begin
        merged[i] = entry[i];
      end else if (behind[i-1]) begin
        merged[i] = entry[i-1];
      end else begin
        merged[i] = pending;
      end
      merged_occupied[i] = pending_valid ? occupied[i-1] : occupied[i];
    end
  end

  // compare
  // the next push is compared with the merged heap, and an empty slot counts as larger
  always_comb begin
    below_pending = pushed < pending;
    for (int i = 0; i < DEPTH; i++) begin
      below_entry[i] = !occupied[i] || pushed < entry[i];
    end
  end

  always_comb begin
    behind_next[0] = moved[0] ? below_pending : below_entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (!moved[i]) begin
        behind_next[i] = below_entry[i];
      end else if (behind[i-1]) begin
        behind_next[i] = below_entry[i-1];
      end else begin
        behind_next[i] = below_pending;
      end
    end
  end

  // shift down on pop, merge the held push otherwise
  // the largest of a full heap falls off the top slot as the held push enters
  always_ff @(posedge heap_clk) begin
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry[i] <= merged[i+1];
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (moved[i]) begin
          entry[i] <= merged[i];
        end
      end
    end
  end

  always_ff @(posedge heap_clk) begin
    if (!rst_n || clear) begin
      occupied <= '0;
    end else if (pop) begin
      occupied <= merged_occupied >> 1;
    end else begin
      occupied <= merged_occupied;
    end
  end

  // outputs
  // the output mux has its own select flop to keep the walker's pop path short
  assign top = pending_first ? pending : entry[0];
  assign empty = !merged_occupied[0];
  assign full = merged_occupied[DEPTH-1];
  assign top_key = top[ENTRY_WIDTH-1:9];
  assign top_node = top[8:0];

endmodule
