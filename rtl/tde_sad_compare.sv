module tde_sad_compare #(
  parameter int COLUMNS = 32
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     sad_valid,
  input  logic                     sad_first,
  input  logic                     sad_zero,
  input  logic                     sad_last,
  input  logic [COLUMNS-1:0][15:0] sad,
  output logic                     result_valid,
  output logic [4:0]               result_dy,
  output logic [5:0]               result_dx,
  output logic [15:0]              result_best,
  output logic [15:0]              result_second
);

  // heap numbering, node 1 is the root and column k is leaf LEAVES+k
  localparam int LEVELS = $clog2(COLUMNS);
  localparam int LEAVES = 1 << LEVELS;
  localparam int CENTER = COLUMNS / 2;

  logic reset_n_q;

  logic [15:0]       node_best   [1:2*LEAVES-1];
  logic [15:0]       node_second [1:2*LEAVES-1];
  logic [LEVELS-1:0] node_index  [1:2*LEAVES-1];
  logic              node_zero   [1:2*LEAVES-1];

  logic [LEVELS:1] level_valid;
  logic [LEVELS:1] level_first;
  logic [LEVELS:1] level_last;
  logic [LEVELS:1] level_clk;
  logic            second_clk;
  logic            best_clk;

  logic              root_valid;
  logic              root_first;
  logic [15:0]       root_best;
  logic [15:0]       root_second;
  logic [LEVELS-1:0] root_index;
  logic              root_zero;
  logic              root_wins;
  logic [15:0]       merged_second;
  logic [4:0]        root_dy;
  logic [4:0]        next_dy;

  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
  end

  // leaves
  for (genvar column = 0; column < COLUMNS; column++) begin : g_leaf
    assign node_best[LEAVES+column]   = sad[column];
    assign node_second[LEAVES+column] = '1;
    assign node_index[LEAVES+column]  = '0;
    if (column == CENTER) begin : g_center
      assign node_zero[LEAVES+column] = sad_zero;
    end else begin : g_other
      assign node_zero[LEAVES+column] = 1'b0;
    end
  end

  for (genvar column = COLUMNS; column < LEAVES; column++) begin : g_unused_leaf
    assign node_best[LEAVES+column]   = '1;
    assign node_second[LEAVES+column] = '1;
    assign node_index[LEAVES+column]  = '0;
    assign node_zero[LEAVES+column]   = 1'b0;
  end

  // one clock gate and one valid bit for each level of the tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    logic input_valid;
    logic input_first;
    logic input_last;

    if (level == 1) begin : g_bottom
      assign input_valid = sad_valid;
      assign input_first = sad_first;
      assign input_last  = sad_last;
    end else begin : g_upper
      assign input_valid = level_valid[level-1];
      assign input_first = level_first[level-1];
      assign input_last  = level_last[level-1];
    end

    tde_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (input_valid),
      .scan_en   (scan_en),
      .gated_clk (level_clk[level])
    );

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        level_valid[level] <= 1'b0;
        level_first[level] <= 1'b0;
        level_last[level]  <= 1'b0;
      end else begin
        level_valid[level] <= input_valid;
        level_first[level] <= input_first;
        level_last[level]  <= input_last;
      end
    end
  end

  // tree nodes
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    localparam int HEIGHT     = LEVELS + 1 - $clog2(node + 1);
    localparam int SPAN       = 1 << HEIGHT;
    localparam int FIRST      = node * SPAN - LEAVES;
    localparam int MIDDLE     = FIRST + SPAN / 2;
    localparam bit USED       = FIRST < COLUMNS;
    localparam bit PAIR       = MIDDLE < COLUMNS;
    localparam bit HAS_CENTER = FIRST <= CENTER && CENTER < FIRST + SPAN;
    localparam int LEFT       = 2 * node;
    localparam int RIGHT      = 2 * node + 1;

    if (!USED) begin : g_empty
      assign node_best[node]   = '1;
      assign node_second[node] = '1;
      assign node_index[node]  = '0;
      assign node_zero[node]   = 1'b0;
    end else begin : g_used
      logic              right_wins;
      logic [15:0]       best_d;
      logic [15:0]       second_d;
      logic [HEIGHT-1:0] index_d;
      logic [15:0]       best_q;
      logic [15:0]       second_q;
      logic [HEIGHT-1:0] index_q;

      // the right child wins a tie only with the zero vector
      if (PAIR) begin : g_pair
        assign right_wins = node_best[RIGHT] < node_best[LEFT]
                          || (node_best[RIGHT] == node_best[LEFT] && node_zero[RIGHT]);
        assign best_d = right_wins ? node_best[RIGHT] : node_best[LEFT];
      end else begin : g_single
        assign right_wins = 1'b0;
        assign best_d     = node_best[LEFT];
      end

      // the loser's best is a candidate for second
      if (PAIR && HEIGHT == 1) begin : g_second_leaves
        assign second_d = right_wins ? node_best[LEFT] : node_best[RIGHT];
      end else if (PAIR) begin : g_second_pair
        logic [15:0] second_right;
        logic [15:0] second_left;
        assign second_right = node_second[RIGHT] < node_best[LEFT] ? node_second[RIGHT] : node_best[LEFT];
        assign second_left  = node_second[LEFT] < node_best[RIGHT] ? node_second[LEFT] : node_best[RIGHT];
        assign second_d     = right_wins ? second_right : second_left;
      end else begin : g_second_single
        assign second_d = node_second[LEFT];
      end

      if (HEIGHT == 1) begin : g_index_leaves
        assign index_d = right_wins;
      end else begin : g_index_upper
        logic [HEIGHT-2:0] left_index;
        logic [HEIGHT-2:0] right_index;
        assign left_index  = node_index[LEFT][HEIGHT-2:0];
        assign right_index = node_index[RIGHT][HEIGHT-2:0];
        assign index_d     = {right_wins, right_wins ? right_index : left_index};
      end

      always_ff @(posedge level_clk[HEIGHT]) begin
        best_q   <= best_d;
        second_q <= second_d;
        index_q  <= index_d;
      end

      assign node_best[node]   = best_q;
      assign node_second[node] = second_q;
      assign node_index[node]  = LEVELS'(index_q);

      if (HAS_CENTER) begin : g_center
        logic zero_q;
        always_ff @(posedge level_clk[HEIGHT]) begin
          zero_q <= right_wins ? node_zero[RIGHT] : node_zero[LEFT];
        end
        assign node_zero[node] = zero_q;
      end else begin : g_other
        assign node_zero[node] = 1'b0;
      end
    end
  end

  // running merge over the vertical offsets, scan order dy then dx
  assign root_valid  = level_valid[LEVELS];
  assign root_first  = level_first[LEVELS];
  assign root_best   = node_best[1];
  assign root_second = node_second[1];
  assign root_index  = node_index[1];
  assign root_zero   = node_zero[1];
  assign root_dy     = root_first ? 5'(-8) : next_dy;

  assign root_wins = root_first
                   || root_best < result_best
                   || (root_best == result_best && root_zero);

  always_comb begin
    if (root_first) begin
      merged_second = root_second;
    end else if (root_wins) begin
      merged_second = root_second < result_best ? root_second : result_best;
    end else begin
      merged_second = result_second < root_best ? result_second : root_best;
    end
  end

  tde_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (root_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  tde_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (root_valid && root_wins),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge second_clk) begin
    result_second <= merged_second;
  end

  always_ff @(posedge best_clk) begin
    result_best <= root_best;
    result_dy   <= root_dy;
    result_dx   <= 6'(root_index) - 6'(CENTER);
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      next_dy      <= '0;
      result_valid <= 1'b0;
    end else begin
      if (root_valid) begin
        next_dy <= root_dy + 5'd1;
      end
      result_valid <= root_valid && level_last[LEVELS];
    end
  end

endmodule
