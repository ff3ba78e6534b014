module tde_config
  import tde_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic [29:0]        tile_in_data,
  input  logic               tile_in_valid,
  output logic               tile_in_ready,

  output config_bank_t [1:0] bank,
  output logic               frame_start,
  output logic               frame_start_bank,
  input  logic               frame_release,
  input  logic               frame_release_bank,

  output logic               tile_word_valid,
  output logic [29:0]        tile_word,
  output logic               tile_word_first,
  output tile_t              tile_word_tile,
  input  logic               detect_ready
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    CHECK_HEADER,
    EXPECT_WRITE,
    EXPECT_TILE
  } parse_state_t;

  logic reset_n_q;

  // parser at the port
  parse_state_t state;
  parse_state_t state_d;
  logic         transfer;
  logic         ready_d;
  logic         header_match;
  logic [7:0]   writes_left;
  logic [7:0]   writes_left_d;
  logic [10:0]  word_index;
  logic [10:0]  word_index_d;
  logic [10:0]  tile_last_word;
  logic         tile_end;
  logic         frame_end;
  logic         frame_first;
  logic         frame_first_d;
  logic         next_bank;
  logic         next_bank_d;
  logic [1:0]   bank_free;
  logic [1:0]   bank_free_d;

  // accepted word
  logic         port_clk;
  logic [29:0]  word;
  logic         word_write;
  logic         word_tile;
  logic         word_first;
  logic         word_frame_first;
  logic         word_bank;
  logic [7:0]   write_address;
  logic [15:0]  write_value;

  // staging set
  logic                 staging_clk;
  logic [7:0]           staging_width;
  logic [7:0]           staging_height;
  logic [2:0][15:0]     staging_threshold;
  logic [3:0]           staging_sad_shift;
  logic [3:0]           staging_margin_shift;
  logic [3:0]           staging_dither_phase;
  logic                 staging_scene_cut;
  logic [3:0][8:0][7:0] staging_knot;
  config_bank_t         staged;
  logic                 history_seen;

  // banks and tiles
  logic         copy;
  logic [1:0]   bank_clk;
  logic         tile_start;
  tile_t        tile;
  tile_t        tile_next;
  logic [7:0]   frame_width;
  logic [7:0]   frame_height;
  logic         tile_word_clk;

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

  // framing by count
  assign transfer       = tile_in_valid && tile_in_ready;
  assign header_match   = word[29:16] == PACKET_TAG;
  assign tile_last_word = tile.half ? 11'd719 : 11'd1295;
  assign tile_end       = word_index == tile_last_word;
  assign frame_end      = tile_end && tile.last_column && tile.last_row;

  always_comb begin
    state_d       = state;
    writes_left_d = writes_left;
    word_index_d  = word_index;
    frame_first_d = frame_first;
    next_bank_d   = next_bank;
    bank_free_d   = bank_free;
    if (frame_release) begin
      bank_free_d[frame_release_bank] = 1'b1;
    end
    case (state)
      EXPECT_HEADER: begin
        if (transfer) begin
          state_d = CHECK_HEADER;
        end
      end
      CHECK_HEADER: begin
        if (!header_match) begin
          state_d = EXPECT_HEADER;
        end else if (word[7:0] == 8'd0) begin
          state_d       = EXPECT_TILE;
          frame_first_d = 1'b1;
        end else begin
          state_d       = EXPECT_WRITE;
          writes_left_d = word[7:0];
        end
      end
      EXPECT_WRITE: begin
        if (transfer) begin
          writes_left_d = writes_left - 8'd1;
          if (writes_left == 8'd1) begin
            state_d       = EXPECT_TILE;
            frame_first_d = 1'b1;
          end
        end
      end
      default: begin
        if (transfer) begin
          frame_first_d = 1'b0;
          word_index_d  = tile_end ? 11'd0 : word_index + 11'd1;
          if (frame_first) begin
            bank_free_d[next_bank] = 1'b0;
            next_bank_d            = !next_bank;
          end
          if (frame_end) begin
            state_d = EXPECT_HEADER;
          end
        end
      end
    endcase
  end

  // A tile word is taken only if the detector and, at a frame head, the bank
  // can take it, because nothing behind the port register can stall.
  always_comb begin
    case (state_d)
      CHECK_HEADER: ready_d = 1'b0;
      EXPECT_TILE:  ready_d = word_index_d != 11'd0 || (detect_ready && (!frame_first_d || bank_free_d[next_bank_d]));
      default:      ready_d = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      tile_in_ready    <= 1'b0;
      state            <= EXPECT_HEADER;
      writes_left      <= '0;
      word_index       <= '0;
      frame_first      <= 1'b0;
      next_bank        <= 1'b0;
      bank_free        <= 2'b11;
      word_write       <= 1'b0;
      word_tile        <= 1'b0;
      word_first       <= 1'b0;
      word_frame_first <= 1'b0;
      word_bank        <= 1'b0;
    end else begin
      tile_in_ready    <= ready_d;
      state            <= state_d;
      writes_left      <= writes_left_d;
      word_index       <= word_index_d;
      frame_first      <= frame_first_d;
      next_bank        <= next_bank_d;
      bank_free        <= bank_free_d;
      word_write       <= transfer && state == EXPECT_WRITE;
      word_tile        <= transfer && state == EXPECT_TILE;
      word_first       <= word_index == 11'd0;
      word_frame_first <= frame_first;
      word_bank        <= next_bank;
    end
  end

  // port register, loaded whenever ready is high
  tde_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (tile_in_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    word <= tile_in_data;
  end

  // staging set, clocked through reset so that it takes its reset values
  assign write_address = word[23:16];
  assign write_value   = word[15:0];

  tde_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (word_write || !reset_n_q),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!reset_n_q) begin
      staging_width        <= 8'd1;
      staging_height       <= 8'd2;
      staging_threshold    <= '0;
      staging_sad_shift    <= '0;
      staging_margin_shift <= '0;
      staging_dither_phase <= '0;
      staging_scene_cut    <= 1'b0;
      staging_knot         <= '0;
    end else begin
      case (write_address)
        8'h00: staging_width <= write_value[7:0];
        8'h01: staging_height <= write_value[7:0];
        8'h02: staging_threshold[0] <= write_value;
        8'h03: staging_threshold[1] <= write_value;
        8'h04: staging_threshold[2] <= write_value;
        8'h05: begin
          staging_margin_shift <= write_value[3:0];
          staging_sad_shift    <= write_value[7:4];
        end
        8'h06: staging_dither_phase <= write_value[3:0];
        8'h07: staging_scene_cut <= write_value[0];
        default: ;
      endcase
      for (int table_index = 0; table_index < 4; table_index++) begin
        for (int knot_index = 0; knot_index < 9; knot_index++) begin
          if (write_address == 8'h40 + 8'(16 * table_index + knot_index)) begin
            staging_knot[table_index][knot_index] <= write_value[7:0];
          end
        end
      end
    end
  end

  // bank copy at the first word of a frame
  assign copy = word_tile && word_frame_first;

  always_comb begin
    staged.frame_width       = staging_width;
    staged.frame_height      = staging_height;
    staged.flat_threshold_y  = staging_threshold[0];
    staged.flat_threshold_cb = staging_threshold[1];
    staged.flat_threshold_cr = staging_threshold[2];
    staged.sad_shift         = staging_sad_shift;
    staged.margin_shift      = staging_margin_shift;
    staged.dither_phase      = staging_dither_phase;
    staged.scene_cut         = staging_scene_cut;
    staged.history           = history_seen;
    staged.knot              = staging_knot;
  end

  for (genvar index = 0; index < 2; index++) begin : g_bank
    config_bank_t held;

    tde_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (copy && word_bank == 1'(index)),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[index])
    );

    always_ff @(posedge bank_clk[index]) begin
      held <= staged;
    end

    assign bank[index] = held;
  end

  // tile position, from the staging set at a frame head and the bank after it
  assign tile_start = word_tile && word_first;

  always_comb begin
    if (word_frame_first) begin
      frame_width      = staging_width;
      frame_height     = staging_height;
      tile_next.bank   = word_bank;
      tile_next.column = '0;
      tile_next.row    = '0;
    end else begin
      frame_width      = bank[tile.bank].frame_width;
      frame_height     = bank[tile.bank].frame_height;
      tile_next.bank   = tile.bank;
      tile_next.column = tile.last_column ? 8'd0 : tile.column + 8'd1;
      tile_next.row    = tile.last_column ? tile.row + 7'd1 : tile.row;
    end
    tile_next.last_column = tile_next.column == frame_width - 8'd1;
    tile_next.last_row    = tile_next.row == 7'((frame_height - 8'd1) >> 1);
    tile_next.half        = tile_next.last_row && frame_height[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      tile             <= '0;
      history_seen     <= 1'b0;
      frame_start      <= 1'b0;
      frame_start_bank <= 1'b0;
      tile_word_valid  <= 1'b0;
      tile_word_first  <= 1'b0;
    end else begin
      if (tile_start) begin
        tile <= tile_next;
      end
      if (copy) begin
        history_seen     <= 1'b1;
        frame_start_bank <= word_bank;
      end
      frame_start     <= copy;
      tile_word_valid <= word_tile;
      tile_word_first <= tile_start;
    end
  end

  // word to the detector
  tde_clock_gate u_tile_word_gate (
    .clk       (clk),
    .enable    (word_tile),
    .scan_en   (scan_en),
    .gated_clk (tile_word_clk)
  );

  always_ff @(posedge tile_word_clk) begin
    tile_word <= word;
  end

  assign tile_word_tile = tile;

  // a bank is released only while it is in use
  assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed) frame_release |-> !bank_free[frame_release_bank]);

endmodule
