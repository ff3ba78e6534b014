module tde_blend
  import tde_pkg::*;
#(
  parameter  int COLUMNS      = 32,
  parameter  int CREDITS      = 32,
  localparam int COLUMN_WIDTH = (COLUMNS + 31 > 64) ? 7 : 6
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // only the knots, flags and dither phase of a bank and some fields of a tile are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_bank_t [1:0]      bank,
  input  tile_t [1:0]             buffer_tile,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0][3:0]         entry_valid,
  input  logic [4:0]              entry_dy [2][4],
  input  logic [5:0]              entry_dx [2][4],
  input  logic [7:0]              entry_confidence [2][4],

  output logic                    blend_read,
  output logic                    blend_read_buffer,
  output logic [6:0]              blend_read_address,
  input  logic [255:0]            blend_read_word,

  output logic                    acc_read,
  output logic [6:0]              acc_read_column,
  output logic [5:0]              acc_read_row,
  input  logic [37:0]             acc_read_pixel,
  input  logic                    acc_tile_ready,
  input  logic                    acc_tile_room,
  output logic                    acc_tile_done,

  output logic                    pixel_valid,
  output logic [35:0]             pixel_data,
  output logic [37:0]             writeback_data,
  input  logic                    pixel_credit,

  output logic                    buffer_release,
  output logic                    buffer_release_index,
  output logic                    frame_release,
  output logic                    frame_release_bank
);

  // ordered dither matrix, row-major, four bits an entry
  localparam logic [63:0] DITHER = {4'd5, 4'd13, 4'd7, 4'd15, 4'd9, 4'd1, 4'd11, 4'd3,
                                    4'd6, 4'd14, 4'd4, 4'd12, 4'd10, 4'd2, 4'd8, 4'd0};

  // zero-gain frames skip the accumulator (N = 48 only)
  localparam bit WIDE = COLUMNS > 32;

  logic reset_n_q;

  // sequencer, which reads some fields of the tile and its bank
  /* verilator lint_off UNUSEDSIGNAL */
  tile_t        tile;
  config_bank_t tile_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tile_buffer;
  logic [1:0]  block;
  logic        issuing;
  logic [3:0]  row;
  logic [3:0]  column;
  logic        retire_pending;
  logic [5:0]  credit_count;
  logic        start;
  logic        issue;
  logic        word_start;
  logic        block_end;
  logic        gain_off;
  logic [7:0]  confidence;
  logic [1:0][7:0] knot_select;
  logic        selection_valid;
  logic        selection_current;
  logic        tile_without_gain;
  logic        block_without_gain;
  logic [37:0] accumulator;

  // sub-block registers
  logic             selection_clk;
  logic             knot_clk;
  logic [5:0]       block_row_base;
  logic [COLUMN_WIDTH-1:0] block_column_base;
  logic [COLUMN_WIDTH-1:0] read_column;
  logic [1:0][7:0]  knot_select_low;
  logic [1:0][7:0]  knot_select_high;
  logic [3:0][7:0]  knot_low;
  logic [3:0][7:0]  knot_high;
  logic [3:0][7:0]  block_knot_low;
  logic [3:0][7:0]  block_knot_high;
  logic [4:0]       block_fraction;
  logic [3:0]       block_dither_phase;
  logic             block_last;
  logic             block_frame_last;
  logic             block_bank;

  // word read
  logic        word_issue;
  logic        word_clk;
  logic [1:0]  word_row_phase;
  logic [1:0]  word_column_phase;
  logic        word_tile_last;
  logic        word_frame_last;
  logic        word_bank;
  logic        read_delay;
  logic        read_return;

  // stage 1: word register, each pixel with the two knots of its table
  logic             stage1_clk;
  logic             stage1_active;
  logic [2:0]       stage1_pixel;
  logic [7:0][29:0] stage1_color;
  logic [7:0][7:0]  stage1_knot_low;
  logic [7:0][7:0]  stage1_knot_high;
  logic [4:0]       stage1_fraction;
  logic [1:0]       stage1_row_phase;
  logic [1:0]       stage1_column_phase;
  logic             stage1_tile_last;
  logic             stage1_frame_last;
  logic             stage1_buffer;
  logic             stage1_bank;
  logic [1:0]       dither_column;

  // stage 2: one pixel, difference to the accumulator
  logic               stage2_clk;
  logic               stage2_valid;
  logic [29:0]        stage2_color;
  logic signed [14:0] stage2_difference_y;
  logic signed [12:0] stage2_difference_cb;
  logic signed [12:0] stage2_difference_cr;
  logic [7:0]         stage2_knot;
  logic signed [8:0]  stage2_slope;
  logic [4:0]         stage2_fraction;
  logic [3:0]         stage2_dither;
  logic               stage2_tile_last;
  logic               stage2_frame_last;
  logic               stage2_buffer;
  logic               stage2_bank;

  // stage 3: recursion gain k
  logic signed [12:0] slope_product;
  logic               stage3_clk;
  logic               stage3_valid;
  logic [29:0]        stage3_color;
  logic signed [14:0] stage3_difference_y;
  logic signed [12:0] stage3_difference_cb;
  logic signed [12:0] stage3_difference_cr;
  logic [7:0]         stage3_gain;
  logic [3:0]         stage3_dither;
  logic               stage3_tile_last;
  logic               stage3_frame_last;
  logic               stage3_buffer;
  logic               stage3_bank;

  // stage 4: k times the difference, in two halves of k
  logic               stage4_clk;
  logic               stage4_valid;
  logic [29:0]        stage4_color;
  logic signed [18:0] stage4_low_y;
  logic signed [16:0] stage4_low_cb;
  logic signed [16:0] stage4_low_cr;
  logic signed [18:0] stage4_high_y;
  logic signed [16:0] stage4_high_cb;
  logic signed [16:0] stage4_high_cr;
  logic [3:0]         stage4_dither;
  logic               stage4_tile_last;
  logic               stage4_frame_last;
  logic               stage4_buffer;
  logic               stage4_bank;

  // stage 5: rounded step from x, kept modulo the width of its sum
  logic               stage5_clk;
  logic               stage5_valid;
  logic [29:0]        stage5_color;
  logic [14:0]        stage5_step_y;
  logic [11:0]        stage5_step_cb;
  logic [11:0]        stage5_step_cr;
  logic [3:0]         stage5_dither;
  logic               stage5_tile_last;
  logic               stage5_frame_last;
  logic               stage5_buffer;
  logic               stage5_bank;

  // stage 6: new accumulator and dithered output, the output register
  logic               stage6_clk;
  logic               stage6_valid;
  logic [35:0]        stage6_pixel;
  logic [37:0]        stage6_writeback;
  logic [13:0]        new_y;
  logic [11:0]        new_cb;
  logic [11:0]        new_cr;
  logic [12:0]        dithered_y;
  logic [11:0]        output_y;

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

  // The sub-block registers load from the current entry, tile and bank in every idle cycle, and
  // a sub-block starts only once they hold its own values. This keeps the buffer and bank selects
  // out of the knot registers, at the cost of one more idle cycle between sub-blocks.
  assign tile       = buffer_tile[tile_buffer];
  assign tile_bank  = bank[tile.bank];
  assign gain_off   = tile_bank.scene_cut || !tile_bank.history;
  assign confidence = entry_confidence[tile_buffer][block];

  // one-hot over bank and segment, all zero for k = 0
  always_comb begin
    knot_select = '0;
    knot_select[tile.bank][confidence[7:5]] = !gain_off;
  end

  tde_clock_gate u_selection_gate (
    .clk       (clk),
    .enable    (!issuing),
    .scan_en   (scan_en),
    .gated_clk (selection_clk)
  );

  always_ff @(posedge selection_clk) begin
    block_row_base     <= 6'({block[1], 4'd0}) + 6'($signed(entry_dy[tile_buffer][block])) + 6'd8;
    block_column_base  <= COLUMN_WIDTH'({block[0], 4'd0}) + COLUMN_WIDTH'($signed(entry_dx[tile_buffer][block]))
                        + COLUMN_WIDTH'(COLUMNS / 2);
    block_fraction     <= confidence[4:0];
    block_dither_phase <= tile_bank.dither_phase;
    block_last         <= tile.half ? block == 2'd1 : block == 2'd3;
    block_frame_last   <= tile.last_column && tile.last_row;
    block_bank         <= tile.bank;
    // the select is kept twice, so that each copy steers 32 knot bits
    knot_select_low    <= knot_select;
    knot_select_high   <= knot_select;
  end

  assign start = !issuing && selection_current && selection_valid
               && (block != 2'd0 || ((acc_tile_ready || tile_without_gain) && !retire_pending));

  // knots K[m] and K[m+1] of every table
  always_comb begin
    knot_low  = '0;
    knot_high = '0;
    for (int bank_index = 0; bank_index < 2; bank_index++) begin
      for (int segment = 0; segment < 8; segment++) begin
        for (int table_index = 0; table_index < 4; table_index++) begin
          knot_low[table_index]  |= {8{knot_select_low[bank_index][segment]}}
                                  & bank[bank_index].knot[table_index][segment];
          knot_high[table_index] |= {8{knot_select_high[bank_index][segment]}}
                                  & bank[bank_index].knot[table_index][segment + 1];
        end
      end
    end
  end

  tde_clock_gate u_knot_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (knot_clk)
  );

  always_ff @(posedge knot_clk) begin
    block_knot_low  <= knot_low;
    block_knot_high <= knot_high;
  end

  // pixel issue, a word only when the output streams have room for it
  assign word_start = column[2:0] == 3'd0;
  assign issue      = issuing && (!word_start || credit_count >= 6'd8);
  assign block_end  = row == 4'd15 && column == 4'd15;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      tile_buffer       <= 1'b0;
      block             <= '0;
      issuing           <= 1'b0;
      row               <= '0;
      column            <= '0;
      retire_pending    <= 1'b0;
      credit_count      <= 6'(CREDITS);
      acc_read          <= 1'b0;
      word_issue        <= 1'b0;
      selection_valid   <= 1'b0;
      selection_current <= 1'b0;
    end else begin
      acc_read          <= issue && !block_without_gain;
      word_issue        <= issue && word_start;
      credit_count      <= credit_count - ((issue && word_start) ? 6'd8 : 6'd0) + 6'(pixel_credit);
      selection_valid   <= entry_valid[tile_buffer][block];
      selection_current <= !(issue && block_end);
      if (start) begin
        issuing <= 1'b1;
      end
      if (issue) begin
        column <= column + 4'd1;
        if (column == 4'd15) begin
          row <= row + 4'd1;
        end
        if (block_end) begin
          issuing <= 1'b0;
          block   <= block_last ? 2'd0 : block + 2'd1;
          if (block_last) begin
            tile_buffer    <= !tile_buffer;
            retire_pending <= 1'b1;
          end
        end
      end
      if (acc_tile_done) begin
        retire_pending <= 1'b0;
      end
    end
  end

  // the window column stays below 31 + COLUMNS, so the top bit of the port is not always used
  always_ff @(posedge clk) begin
    read_column  <= block_column_base + COLUMN_WIDTH'(column);
    acc_read_row <= block_row_base + 6'(row);
  end

  assign acc_read_column = 7'(read_column);

  // word read, two cycles behind the accumulator read of its first pixel
  tde_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (issue && word_start),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    blend_read_buffer  <= tile_buffer;
    blend_read_address <= {block[1], row, block[0], column[3]};
    word_row_phase     <= 2'(row) + block_dither_phase[3:2];
    word_column_phase  <= block_dither_phase[1:0];
    word_tile_last     <= block_last && row == 4'd15 && column[3];
    word_frame_last    <= block_frame_last;
    word_bank          <= block_bank;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_delay    <= 1'b0;
      blend_read    <= 1'b0;
      read_return   <= 1'b0;
      stage1_active <= 1'b0;
      stage1_pixel  <= '0;
    end else begin
      read_delay  <= word_issue;
      blend_read  <= read_delay;
      read_return <= blend_read;
      if (read_return) begin
        stage1_active <= 1'b1;
        stage1_pixel  <= '0;
      end else if (stage1_active) begin
        stage1_active <= stage1_pixel != 3'd7;
        stage1_pixel  <= stage1_pixel + 3'd1;
      end
    end
  end

  // stage 1
  tde_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (read_return),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      stage1_color[pixel]     <= blend_read_word[32*pixel +: 30];
      stage1_knot_low[pixel]  <= block_knot_low[blend_read_word[32*pixel+30 +: 2]];
      stage1_knot_high[pixel] <= block_knot_high[blend_read_word[32*pixel+30 +: 2]];
    end
    stage1_fraction     <= block_fraction;
    stage1_row_phase    <= word_row_phase;
    stage1_column_phase <= word_column_phase;
    stage1_tile_last    <= word_tile_last;
    stage1_frame_last   <= word_frame_last;
    stage1_buffer       <= blend_read_buffer;
    stage1_bank         <= word_bank;
  end

  // stage 2
  assign dither_column = 2'(stage1_pixel) + stage1_column_phase;

  // A sub-block of a frame without gain reads no accumulator pixel and takes acc_mc as 0, which
  // gives d = x, k = 0 and acc_new = x, and keeps the old read data out of the sum. Its tile
  // waits only for room among the retirements that the window owes, not for its strips.
  if (WIDE) begin : g_without_gain
    logic word_without_gain;
    logic stage1_without_gain;

    assign tile_without_gain = gain_off && acc_tile_room;
    assign accumulator       = stage1_without_gain ? 38'd0 : acc_read_pixel;

    always_ff @(posedge selection_clk) begin
      block_without_gain <= gain_off;
    end

    always_ff @(posedge word_clk) begin
      word_without_gain <= block_without_gain;
    end

    always_ff @(posedge stage1_clk) begin
      stage1_without_gain <= word_without_gain;
    end

    no_read_without_gain : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      acc_read |-> !$past(block_without_gain))
      else $error("blend read the accumulator for a sub-block without gain");
  end else begin : g_with_gain
    assign tile_without_gain  = 1'b0;
    assign block_without_gain = 1'b0;
    assign accumulator        = acc_read_pixel;
  end

  tde_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_active),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_color         <= stage1_color[stage1_pixel];
    stage2_difference_y  <= $signed({1'b0, stage1_color[stage1_pixel][9:0], 4'd0})
                          - $signed({1'b0, accumulator[13:0]});
    stage2_difference_cb <= $signed({1'b0, stage1_color[stage1_pixel][19:10], 2'd0})
                          - $signed({1'b0, accumulator[25:14]});
    stage2_difference_cr <= $signed({1'b0, stage1_color[stage1_pixel][29:20], 2'd0})
                          - $signed({1'b0, accumulator[37:26]});
    stage2_knot          <= stage1_knot_low[stage1_pixel];
    stage2_slope         <= $signed({1'b0, stage1_knot_high[stage1_pixel]})
                          - $signed({1'b0, stage1_knot_low[stage1_pixel]});
    stage2_fraction      <= stage1_fraction;
    stage2_dither        <= DITHER[{stage1_row_phase, dither_column, 2'd0} +: 4];
    stage2_tile_last     <= stage1_tile_last && stage1_pixel == 3'd7;
    stage2_frame_last    <= stage1_frame_last;
    stage2_buffer        <= stage1_buffer;
    stage2_bank          <= stage1_bank;
  end

  // stage 3, k = K[m] + ((f (K[m+1] - K[m]) + 16) >> 5), whose sum before the shift lies in 16 to 8,176
  // and so fits 13 bits unsigned
  assign slope_product = 13'($signed({1'b0, stage2_fraction})) * 13'(stage2_slope);

  tde_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_color         <= stage2_color;
    stage3_difference_y  <= stage2_difference_y;
    stage3_difference_cb <= stage2_difference_cb;
    stage3_difference_cr <= stage2_difference_cr;
    stage3_gain          <= 8'(({stage2_knot, 5'd0} + slope_product + 13'd16) >> 5);
    stage3_dither        <= stage2_dither;
    stage3_tile_last     <= stage2_tile_last;
    stage3_frame_last    <= stage2_frame_last;
    stage3_buffer        <= stage2_buffer;
    stage3_bank          <= stage2_bank;
  end

  // stage 4
  tde_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_color      <= stage3_color;
    stage4_low_y      <= $signed({1'b0, stage3_gain[3:0]}) * stage3_difference_y;
    stage4_low_cb     <= $signed({1'b0, stage3_gain[3:0]}) * stage3_difference_cb;
    stage4_low_cr     <= $signed({1'b0, stage3_gain[3:0]}) * stage3_difference_cr;
    stage4_high_y     <= $signed({1'b0, stage3_gain[7:4]}) * stage3_difference_y;
    stage4_high_cb    <= $signed({1'b0, stage3_gain[7:4]}) * stage3_difference_cb;
    stage4_high_cr    <= $signed({1'b0, stage3_gain[7:4]}) * stage3_difference_cr;
    stage4_dither     <= stage3_dither;
    stage4_tile_last  <= stage3_tile_last;
    stage4_frame_last <= stage3_frame_last;
    stage4_buffer     <= stage3_buffer;
    stage4_bank       <= stage3_bank;
  end

  // stage 5, acc_new - x = (128 - k d) >> 8
  tde_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_color      <= stage4_color;
    stage5_step_y     <= 15'((24'sd128 - (24'(stage4_high_y) <<< 4) - 24'(stage4_low_y)) >>> 8);
    stage5_step_cb    <= 12'((22'sd128 - (22'(stage4_high_cb) <<< 4) - 22'(stage4_low_cb)) >>> 8);
    stage5_step_cr    <= 12'((22'sd128 - (22'(stage4_high_cr) <<< 4) - 22'(stage4_low_cr)) >>> 8);
    stage5_dither     <= stage4_dither;
    stage5_tile_last  <= stage4_tile_last;
    stage5_frame_last <= stage4_frame_last;
    stage5_buffer     <= stage4_buffer;
    stage5_bank       <= stage4_bank;
  end

  // stage 6
  assign new_y      = {stage5_color[9:0], 4'd0} + 14'(stage5_step_y);
  assign new_cb     = {stage5_color[19:10], 2'd0} + stage5_step_cb;
  assign new_cr     = {stage5_color[29:20], 2'd0} + stage5_step_cr;
  assign dithered_y = 13'(({1'b0, stage5_color[9:0], 6'd0} + (17'(stage5_step_y) << 2)
                    + 17'(stage5_dither)) >> 4);
  assign output_y   = dithered_y[12] ? 12'd4095 : dithered_y[11:0];

  tde_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage5_valid),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_pixel     <= {new_cr, new_cb, output_y};
    stage6_writeback <= {new_cr, new_cb, new_y};
  end

  assign pixel_valid    = stage6_valid;
  assign pixel_data     = stage6_pixel;
  assign writeback_data = stage6_writeback;

  // valid bits and the releases
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stage2_valid         <= 1'b0;
      stage3_valid         <= 1'b0;
      stage4_valid         <= 1'b0;
      stage5_valid         <= 1'b0;
      stage6_valid         <= 1'b0;
      acc_tile_done        <= 1'b0;
      buffer_release       <= 1'b0;
      buffer_release_index <= 1'b0;
      frame_release        <= 1'b0;
      frame_release_bank   <= 1'b0;
    end else begin
      stage2_valid         <= stage1_active;
      stage3_valid         <= stage2_valid;
      stage4_valid         <= stage3_valid;
      stage5_valid         <= stage4_valid;
      stage6_valid         <= stage5_valid;
      acc_tile_done        <= stage1_active && stage1_pixel == 3'd7 && stage1_tile_last;
      buffer_release       <= stage5_valid && stage5_tile_last;
      frame_release        <= stage5_valid && stage5_tile_last && stage5_frame_last;
      if (stage5_valid && stage5_tile_last) begin
        buffer_release_index <= stage5_buffer;
        frame_release_bank   <= stage5_bank;
      end
    end
  end

  // checks
  word_order : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    read_return |-> !stage1_active || stage1_pixel == 3'd7)
    else $error("blend word register reloaded before its eighth pixel");

  credit_range : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    credit_count <= 6'(CREDITS))
    else $error("blend holds %0d credits", credit_count);

  fixed_latency : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    $past(blend_read, 7) |-> pixel_valid)
    else $error("first pixel of a word missed its output cycle");

endmodule
