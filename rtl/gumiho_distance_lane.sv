module gumiho_distance_lane #(
  parameter int TAG_WIDTH = 26
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 word_valid,
  input  logic                 word_first,
  input  logic                 word_last,
  input  logic [1:0]           word_source,
  input  logic [TAG_WIDTH-1:0] word_tag,
  input  logic [191:0]         bank_data,
  input  logic [63:0]          query_word,
  input  logic [63:0]          leaf_word,
  output logic                 distance_valid,
  output logic [31:0]          distance,
  output logic [TAG_WIDTH-1:0] distance_tag
);

  localparam int DIMENSIONS = 8;
  localparam int MAGNITUDE_WIDTH = 18;
  localparam int DIFFERENCE_WIDTH = 20;
  localparam int ROOT_WIDTH = DIFFERENCE_WIDTH - 1;
  localparam int WORD_SUM_WIDTH = 41;
  localparam int WORD_ROWS = 8;
  localparam int SUM_WIDTH = 44;

  // square matrix size
  function automatic int column_height(input int column);
    int height;
    height = 0;
    if (column == 0) begin
      height++;
    end
    if (column % 2 == 0 && column / 2 < ROOT_WIDTH) begin
      height++;
    end
    if (column >= 1 && column <= ROOT_WIDTH) begin
      height++;
    end
    for (int i = 0; i < ROOT_WIDTH; i++) begin
      for (int j = i + 1; j < ROOT_WIDTH; j++) begin
        if (i + j + 1 == column) begin
          height++;
        end
      end
    end
    return height;
  endfunction

  function automatic int matrix_rows();
    int rows;
    rows = 0;
    for (int column = 0; column < WORD_SUM_WIDTH; column++) begin
      if (DIMENSIONS * column_height(column) > rows) begin
        rows = DIMENSIONS * column_height(column);
      end
    end
    return rows;
  endfunction

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  localparam int MATRIX_ROWS = matrix_rows();

  // the significand is shifted by the exponent field itself and the low bit
  // dropped, which keeps a decrement out of the shifter select
  function automatic logic [MAGNITUDE_WIDTH-1:0] magnitude(input logic [6:0] code);
    logic [MAGNITUDE_WIDTH:0] scaled;
    scaled = (MAGNITUDE_WIDTH+1)'({1'b1, code[2:0]}) << code[6:3];
    return (code[6:3] == 4'd0) ? MAGNITUDE_WIDTH'(code[2:0]) : scaled[MAGNITUDE_WIDTH:1];
  endfunction

  // kogge-stone adder
  function automatic logic [DIFFERENCE_WIDTH:0] prefix_add(input logic [DIFFERENCE_WIDTH:0] a,
                                                           input logic [DIFFERENCE_WIDTH:0] b);
    logic [DIFFERENCE_WIDTH:0] propagate_bits;
    logic [DIFFERENCE_WIDTH:0] carry;
    logic [DIFFERENCE_WIDTH:0] group_propagate;
    propagate_bits = a ^ b;
    carry = a & b;
    group_propagate = propagate_bits;
    for (int span = 1; span <= DIFFERENCE_WIDTH; span *= 2) begin
      for (int i = DIFFERENCE_WIDTH; i >= span; i--) begin
        carry[i] = carry[i] | (group_propagate[i] & carry[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    return propagate_bits ^ {carry[DIFFERENCE_WIDTH-1:0], 1'b0};
  endfunction

  // leading zeros of a 64-bit value, as a tree of halves
  function automatic logic [5:0] leading_zero_count(input logic [63:0] value);
    logic [63:0]    zero;
    logic [5:0]     count [64];
    for (int b = 0; b < 64; b++) begin
      zero[b] = ~value[b];
      count[b] = '0;
    end
    for (int k = 1; k <= 6; k++) begin
      for (int g = 0; g < (64 >> k); g++) begin
        logic       upper_zero;
        logic [5:0] upper_count;
        logic [5:0] lower_count;
        upper_zero = zero[2*g+1];
        upper_count = count[2*g+1];
        lower_count = count[2*g];
        zero[g] = upper_zero & zero[2*g];
        count[g] = upper_zero ? (lower_count | 6'(1 << (k - 1))) : upper_count;
      end
    end
    return count[0];
  endfunction

  logic                       lane_clk;
  logic [63:0]                centroid_word;
  logic [DIMENSIONS-1:0][MAGNITUDE_WIDTH-1:0] query_magnitude;
  logic [DIMENSIONS-1:0][MAGNITUDE_WIDTH-1:0] centroid_magnitude;
  logic [DIMENSIONS-1:0]      same_sign;
  logic                       word_nan;

  logic                       stage1_valid;
  logic                       stage1_first;
  logic                       stage1_last;
  logic                       stage1_nan;
  logic [DIMENSIONS-1:0][MAGNITUDE_WIDTH-1:0] stage1_query;
  logic [DIMENSIONS-1:0][MAGNITUDE_WIDTH-1:0] stage1_centroid;
  logic [DIMENSIONS-1:0]      stage1_same_sign;

  logic [DIMENSIONS-1:0][ROOT_WIDTH-1:0] root;
  logic [DIMENSIONS-1:0]      negative;

  logic                       stage2_valid;
  logic                       stage2_first;
  logic                       stage2_last;
  logic                       stage2_nan;
  logic [DIMENSIONS-1:0][ROOT_WIDTH-1:0] stage2_root;
  logic [DIMENSIONS-1:0]      stage2_negative;

  logic [MATRIX_ROWS*WORD_SUM_WIDTH-1:0] matrix;
  logic [WORD_ROWS-1:0][WORD_SUM_WIDTH-1:0] word_rows;

  logic                       stage3_valid;
  logic                       stage3_first;
  logic                       stage3_last;
  logic                       stage3_nan;
  logic [WORD_ROWS-1:0][WORD_SUM_WIDTH-1:0] stage3_rows;

  logic [1:0][SUM_WIDTH-1:0]  accumulator_next;
  logic [1:0][SUM_WIDTH-1:0]  accumulator;
  logic                       sum_done;
  logic                       sum_nan;

  logic [SUM_WIDTH-1:0]       sum;
  logic [5:0]                 shift;
  logic                       norm_valid;
  logic                       norm_nan;
  logic                       norm_zero;
  logic [5:0]                 norm_shift;
  logic [SUM_WIDTH:0]         normalized;

  logic                       carry_position;
  logic [22:0]                mantissa;
  logic                       guard;
  logic                       sticky;
  logic [30:0]                truncated;
  logic                       round_up;
  logic [31:0]                rounded;

  // pipeline clock
  // the gate opens with the incoming word and stays open while any stage
  // holds one, so an idle lane stops its pipeline clock
  gumiho_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (word_valid | stage1_valid | stage2_valid | stage3_valid | sum_done | norm_valid | distance_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // word source
  always_comb begin
    case (word_source)
      2'd0:    centroid_word = bank_data[63:0];
      2'd1:    centroid_word = bank_data[127:64];
      2'd2:    centroid_word = bank_data[191:128];
      default: centroid_word = leaf_word;
    endcase
  end

  // decode
  always_comb begin
    word_nan = 1'b0;
    for (int d = 0; d < DIMENSIONS; d++) begin
      logic [7:0] query_code;
      logic [7:0] centroid_code;
      query_code = query_word[8*d +: 8];
      centroid_code = centroid_word[8*d +: 8];
      query_magnitude[d] = magnitude(query_code[6:0]);
      centroid_magnitude[d] = magnitude(centroid_code[6:0]);
      same_sign[d] = query_code[7] == centroid_code[7];
      word_nan |= query_code[6:0] == 7'h7F || centroid_code[6:0] == 7'h7F;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= word_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage1_first <= word_first;
    stage1_last <= word_last;
    stage1_nan <= word_nan;
    stage1_query <= query_magnitude;
    stage1_centroid <= centroid_magnitude;
    stage1_same_sign <= same_sign;
  end

  // subtract
  // the low bit pair {1, same_sign} carries the +1 of the two's complement
  // into the adder. a negative difference d then leaves as its complement
  // u = -d - 1, since d * d = u * u + 2u + 1 costs one row and one bit of
  // the square where a negation would cost a second carry chain
  always_comb begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      logic [DIFFERENCE_WIDTH:0]   sum_or_difference;
      logic [DIFFERENCE_WIDTH-1:0] difference;
      sum_or_difference = prefix_add({DIFFERENCE_WIDTH'(stage1_query[d]), 1'b1},
                                     {DIFFERENCE_WIDTH'(stage1_centroid[d]) ^ {DIFFERENCE_WIDTH{stage1_same_sign[d]}},
                                      stage1_same_sign[d]});
      difference = sum_or_difference[DIFFERENCE_WIDTH:1];
      negative[d] = difference[DIFFERENCE_WIDTH-1];
      root[d] = difference[ROOT_WIDTH-1:0] ^ {ROOT_WIDTH{negative[d]}};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_nan <= stage1_nan;
    stage2_root <= root;
    stage2_negative <= negative;
  end

  // square matrix
  always_comb begin
    int fill [WORD_SUM_WIDTH];
    matrix = '0;
    for (int c = 0; c < WORD_SUM_WIDTH; c++) begin
      fill[c] = 0;
    end
    for (int d = 0; d < DIMENSIONS; d++) begin
      matrix[WORD_SUM_WIDTH*fill[0]] = stage2_negative[d];
      fill[0]++;
      for (int i = 0; i < ROOT_WIDTH; i++) begin
        matrix[WORD_SUM_WIDTH*fill[2*i] + 2*i] = stage2_root[d][i];
        fill[2*i]++;
        matrix[WORD_SUM_WIDTH*fill[i+1] + i + 1] = stage2_negative[d] & stage2_root[d][i];
        fill[i+1]++;
        for (int j = i + 1; j < ROOT_WIDTH; j++) begin
          matrix[WORD_SUM_WIDTH*fill[i+j+1] + i + j + 1] = stage2_root[d][i] & stage2_root[d][j];
          fill[i+j+1]++;
        end
      end
    end
  end

  // word reduction
  // the carry-save tree is cut at eight rows, so that six levels of full
  // adders fall here and five in the accumulator loop. the word's eight
  // squares stay below 2^41, so no carry is lost at the top bit
  always_comb begin
    logic [MATRIX_ROWS-1:0][WORD_SUM_WIDTH-1:0] current;
    logic [MATRIX_ROWS-1:0][WORD_SUM_WIDTH-1:0] next;
    int rows;
    for (int r = 0; r < MATRIX_ROWS; r++) begin
      current[r] = matrix[WORD_SUM_WIDTH*r +: WORD_SUM_WIDTH];
    end
    rows = MATRIX_ROWS;
    while (rows > WORD_ROWS) begin
      int groups;
      groups = rows / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        logic [WORD_SUM_WIDTH-1:0] a;
        logic [WORD_SUM_WIDTH-1:0] b;
        logic [WORD_SUM_WIDTH-1:0] c;
        a = current[3*g];
        b = current[3*g+1];
        c = current[3*g+2];
        next[2*g] = a ^ b ^ c;
        next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * groups; r < rows; r++) begin
        next[r - groups] = current[r];
      end
      current = next;
      rows = rows_after(rows);
    end
    word_rows = current[WORD_ROWS-1:0];
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage3_nan <= stage2_nan;
    stage3_rows <= word_rows;
  end

  // carry-save accumulation
  // the accumulator stays as two rows, so the loop holds no carry chain.
  // every row is a non-negative part of a total below 2^44, so no carry
  // is lost at the top bit
  always_comb begin
    logic [WORD_ROWS+1:0][SUM_WIDTH-1:0] current;
    logic [WORD_ROWS+1:0][SUM_WIDTH-1:0] next;
    int rows;
    current[0] = stage3_first ? '0 : accumulator[0];
    current[1] = stage3_first ? '0 : accumulator[1];
    for (int r = 0; r < WORD_ROWS; r++) begin
      current[r+2] = SUM_WIDTH'(stage3_rows[r]);
    end
    rows = WORD_ROWS + 2;
    while (rows > 2) begin
      int groups;
      groups = rows / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;
        a = current[3*g];
        b = current[3*g+1];
        c = current[3*g+2];
        next[2*g] = a ^ b ^ c;
        next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * groups; r < rows; r++) begin
        next[r - groups] = current[r];
      end
      current = next;
      rows = rows_after(rows);
    end
    accumulator_next = current[1:0];
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= stage3_valid & stage3_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (stage3_valid) begin
      accumulator <= accumulator_next;
      sum_nan <= (sum_nan & ~stage3_first) | stage3_nan;
    end
  end

  // add and normalize
  // the leading one of a + b lies at or one above that of a | b, so the
  // shift is found from the accumulator rows beside the carry chain and
  // corrected after the shift
  assign sum = accumulator[0] + accumulator[1];
  assign shift = leading_zero_count({accumulator[0] | accumulator[1], 20'd0});

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= sum_done;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (sum_done) begin
      normalized <= {1'b0, sum} << shift;
      norm_shift <= shift;
      norm_zero <= (accumulator[0] | accumulator[1]) == '0;
      norm_nan <= sum_nan;
    end
  end

  // round to nearest even
  // the sum is in units of 2^-18 and below 2^44, so the exponent field is
  // 127 - 18 + 43 - shift + carry_position and never overflows
  assign carry_position = normalized[SUM_WIDTH];
  assign mantissa = carry_position ? normalized[43:21] : normalized[42:20];
  assign guard = carry_position ? normalized[20] : normalized[19];
  assign sticky = carry_position ? (normalized[19:0] != '0) : (normalized[18:0] != '0);
  assign truncated = {8'd152 - 8'(norm_shift) + 8'(carry_position), mantissa};
  assign round_up = guard & (mantissa[0] | sticky);
  assign rounded = round_up ? {1'b0, truncated + 31'd1} : {1'b0, truncated};

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= norm_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (norm_valid) begin
      if (norm_nan) begin
        distance <= 32'h7F80_0000;
      end else if (norm_zero) begin
        distance <= '0;
      end else begin
        distance <= rounded;
      end
    end
  end

  // a vector lasts eight cycles, so the tag is held long enough without a pipeline
  always_ff @(posedge lane_clk) begin
    if (word_valid & word_last) begin
      distance_tag <= word_tag;
    end
  end

endmodule
