module tde_detect
  import tde_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // only the flatness thresholds are read from the banks
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_bank_t [1:0] bank,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               tile_word_valid,
  input  logic [29:0]        tile_word,
  input  logic               tile_word_first,
  input  tile_t              tile_word_tile,
  output logic               detect_ready,

  output logic [1:0]         buffer_start,
  output tile_t [1:0]        buffer_tile,
  output logic [1:0][5:0]    buffer_rows,
  input  logic               buffer_release,
  input  logic               buffer_release_index,

  output logic               tb_write,
  output logic               tb_write_buffer,
  output logic [6:0]         tb_write_address,
  output logic [255:0]       tb_write_data
);

  localparam int ROW   = 36;
  localparam int DEPTH = 4 * ROW + 2;

  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // plateaus on both sides and a change of one or two codes between them
  function automatic logic step_between(
    input logic [9:0] before_far,
    input logic [9:0] before_near,
    input logic [9:0] after_near,
    input logic [9:0] after_far
  );
    logic [10:0] change;
    change = {1'b0, after_near} - {1'b0, before_near};
    return before_far == before_near
        && after_near == after_far
        && (change == 11'd1 || change == 11'd2 || change == 11'h7FF || change == 11'h7FE);
  endfunction

  logic reset_n_q;

  // tiles and buffers
  logic         tile_start;
  logic         active_buffer;
  logic         active_buffer_d;
  logic         active_bank;
  logic [1:0]   buffer_free;
  logic [1:0]   buffer_free_d;
  logic [1:0]   row_done;

  // line buffer
  logic         line_clk;
  logic [29:0]  line [DEPTH];
  logic [9:0]   line_luma_end;
  logic         shift_valid;
  logic [5:0]   shift_row;
  logic [5:0]   shift_column;

  // differences
  logic                  difference_clk;
  logic                  difference_valid;
  logic                  difference_core;
  logic                  difference_first;
  logic                  difference_buffer;
  logic                  difference_bank;
  logic [2:0][3:0][9:0]  difference_vertical;
  logic [2:0][4:0][9:0]  difference_horizontal;
  logic [29:0]           difference_pixel;
  logic                  difference_step;

  // column sums
  logic                  sum_clk;
  logic                  sum_valid;
  logic                  sum_core;
  logic                  sum_first;
  logic                  sum_buffer;
  logic                  sum_bank;
  logic [2:0][11:0]      sum_vertical;
  logic [2:0][12:0]      sum_horizontal;
  logic [29:0]           sum_pixel;
  logic                  sum_step;

  // window of four columns
  logic                  window_clk;
  logic                  window_core;
  logic                  window_first;
  logic                  window_buffer;
  logic [2:0][15:0]      threshold;
  logic [2:0][13:0]      column;
  logic [2:0][3:0][11:0] vertical_history;
  logic [2:0][13:0]      column_previous;
  logic [2:0][14:0]      pair_previous;
  logic [2:0][14:0]      window_pair;
  logic [2:0][17:0]      window_margin;
  logic [29:0]           window_pixel;
  logic                  window_step;

  // packing
  logic [2:0]   flat_component;
  logic [31:0]  pixel_entry;
  logic [9:0]   pack_position;
  logic [9:0]   pixel_position;
  logic [7:0]   slot_load;
  logic [7:0]   slot_clk;
  logic [31:0]  first_entry;
  logic         shadow_clk;
  logic [31:0]  first_shadow;
  logic         write_again;

  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
  end

  // The checks arm one cycle after a reset. reset_n_q can start high from a random state, and
  // disable iff reads the values after the clock edge. A scan shift leaves the state undefined,
  // so the checks disarm on its first edge and stay off until the next reset.
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0)
      reset_seen <= 1'b0;
    else if (reset_n_q === 1'b0)
      reset_seen <= 1'b1;
    checks_armed <= reset_seen && scan_en === 1'b0;
  end

  // tiles take the buffers in turn, each once the blend has released it
  assign tile_start      = tile_word_valid && tile_word_first;
  assign active_buffer_d = tile_start ? !active_buffer : active_buffer;

  always_comb begin
    buffer_free_d = buffer_free;
    if (buffer_release) begin
      buffer_free_d[buffer_release_index] = 1'b1;
    end
    if (tile_start) begin
      buffer_free_d[!active_buffer] = 1'b0;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_rows
    assign row_done[index] = tb_write && tb_write_buffer == 1'(index) && tb_write_address[1:0] == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      active_buffer <= 1'b1;
      active_bank   <= 1'b0;
      buffer_free   <= 2'b11;
      detect_ready  <= 1'b0;
      buffer_start  <= '0;
      buffer_tile   <= '0;
      buffer_rows   <= '0;
    end else begin
      active_buffer <= active_buffer_d;
      buffer_free   <= buffer_free_d;
      detect_ready  <= buffer_free_d[!active_buffer_d];
      buffer_start  <= '0;
      if (tile_start) begin
        active_bank                  <= tile_word_tile.bank;
        buffer_start[!active_buffer] <= 1'b1;
        buffer_tile[!active_buffer]  <= tile_word_tile;
      end
      for (int index = 0; index < 2; index++) begin
        if (tile_start && active_buffer == 1'(1 - index)) begin
          buffer_rows[index] <= '0;
        end else if (row_done[index]) begin
          buffer_rows[index] <= buffer_rows[index] + 6'd1;
        end
      end
    end
  end

  // four-row line buffer with the current row
  tde_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (tile_word_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= tile_word;
    for (int index = 1; index < DEPTH; index++) begin
      line[index] <= line[index-1];
    end
    line_luma_end <= line[DEPTH-1][9:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      shift_valid  <= 1'b0;
      shift_row    <= '0;
      shift_column <= '0;
    end else begin
      shift_valid <= tile_word_valid;
      if (tile_start) begin
        shift_row    <= '0;
        shift_column <= '0;
      end else if (tile_word_valid) begin
        shift_row    <= (shift_column == 6'(ROW - 1)) ? shift_row + 6'd1 : shift_row;
        shift_column <= (shift_column == 6'(ROW - 1)) ? 6'd0 : shift_column + 6'd1;
      end
    end
  end

  // Once a word is in line[0], line[ROW*k+j] holds the word k rows up and j
  // columns left. The centre pixel of the 5 x 5 window is line[2*ROW+2].
  tde_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (shift_valid),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int component = 0; component < 3; component++) begin
      for (int k = 0; k < 4; k++) begin
        difference_vertical[component][k] <= distance(line[ROW*k][10*component +: 10], line[ROW*k+ROW][10*component +: 10]);
      end
      for (int k = 0; k < 5; k++) begin
        difference_horizontal[component][k] <= distance(line[ROW*k][10*component +: 10], line[ROW*k+1][10*component +: 10]);
      end
    end
    difference_pixel  <= line[2*ROW+2];
    difference_step   <= step_between(line[2*ROW+4][9:0], line[2*ROW+3][9:0], line[2*ROW+1][9:0], line[2*ROW][9:0])
                      || step_between(line_luma_end, line[3*ROW+2][9:0], line[ROW+2][9:0], line[2][9:0]);
    difference_buffer <= active_buffer;
    difference_bank   <= active_bank;
  end

  // column sums: four vertical and five horizontal differences
  tde_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int component = 0; component < 3; component++) begin
      sum_vertical[component]   <= 12'(difference_vertical[component][0]) + 12'(difference_vertical[component][1])
                                 + 12'(difference_vertical[component][2]) + 12'(difference_vertical[component][3]);
      sum_horizontal[component] <= 13'(difference_horizontal[component][0]) + 13'(difference_horizontal[component][1])
                                 + 13'(difference_horizontal[component][2]) + 13'(difference_horizontal[component][3])
                                 + 13'(difference_horizontal[component][4]);
    end
    sum_pixel  <= difference_pixel;
    sum_step   <= difference_step;
    sum_buffer <= difference_buffer;
    sum_bank   <= difference_bank;
  end

  // The energy at the centre column is pair(C) + pair(C-2) + vertical(C-4),
  // with pair(C) the two column sums C and C-1, so the window keeps the pair
  // and moves the two older terms into the threshold margin.
  for (genvar component = 0; component < 3; component++) begin : g_column
    assign column[component] = 14'(sum_vertical[component]) + 14'(sum_horizontal[component]);
  end

  assign threshold[0] = bank[sum_bank].flat_threshold_y;
  assign threshold[1] = bank[sum_bank].flat_threshold_cb;
  assign threshold[2] = bank[sum_bank].flat_threshold_cr;

  tde_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int component = 0; component < 3; component++) begin
      window_pair[component]         <= 15'(column[component]) + 15'(column_previous[component]);
      window_margin[component]       <= 18'(threshold[component]) - 18'(vertical_history[component][3])
                                      - 18'(pair_previous[component]);
      column_previous[component]     <= column[component];
      pair_previous[component]       <= window_pair[component];
      vertical_history[component][0] <= sum_vertical[component];
      for (int k = 1; k < 4; k++) begin
        vertical_history[component][k] <= vertical_history[component][k-1];
      end
    end
    window_pixel  <= sum_pixel;
    window_step   <= sum_step;
    window_buffer <= sum_buffer;
  end

  // flatness, then eight pixels to a tile buffer word
  for (genvar component = 0; component < 3; component++) begin : g_flat
    assign flat_component[component] = signed'({3'b000, window_pair[component]}) <= signed'(window_margin[component]);
  end

  assign pixel_entry    = {window_step, &flat_component, window_pixel};
  assign pixel_position = window_first ? 10'd0 : pack_position;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [31:0] entry;

    assign slot_load[slot] = window_core && pixel_position[2:0] == 3'(slot);

    tde_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      entry <= pixel_entry;
    end

    if (slot == 0) begin : g_first
      assign first_entry = entry;
    end else begin : g_other
      assign tb_write_data[32*slot +: 32] = entry;
    end
  end

  // The tile buffer may write a word one cycle late, when the blend reads the
  // same buffer. Slot 0 can already hold the next word's first pixel by then,
  // so its written value is kept in a copy for that cycle.
  tde_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (tb_write),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    first_shadow <= first_entry;
  end

  assign tb_write_data[31:0] = write_again ? first_shadow : first_entry;

  always_ff @(posedge clk) begin
    if (window_core && pixel_position[2:0] == 3'd7) begin
      tb_write_buffer  <= window_buffer;
      tb_write_address <= pixel_position[9:3];
    end
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      difference_valid <= 1'b0;
      difference_core  <= 1'b0;
      difference_first <= 1'b0;
      sum_valid        <= 1'b0;
      sum_core         <= 1'b0;
      sum_first        <= 1'b0;
      window_core      <= 1'b0;
      window_first     <= 1'b0;
      pack_position    <= '0;
      tb_write         <= 1'b0;
      write_again      <= 1'b0;
    end else begin
      difference_valid <= shift_valid;
      difference_core  <= shift_valid && shift_row >= 6'd4 && shift_column >= 6'd4;
      difference_first <= shift_valid && shift_row == 6'd4 && shift_column == 6'd4;
      sum_valid        <= difference_valid;
      sum_core         <= difference_core;
      sum_first        <= difference_first;
      window_core      <= sum_core;
      window_first     <= sum_first;
      if (window_core) begin
        pack_position <= pixel_position + 10'd1;
      end
      tb_write    <= window_core && pixel_position[2:0] == 3'd7;
      write_again <= tb_write;
    end
  end

  // the config holds a tile's first word until its buffer is free
  assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed) tile_start |-> buffer_free[!active_buffer]);
  assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed) buffer_release |-> !buffer_free[buffer_release_index]);

endmodule
