module tde_search
  import tde_pkg::*;
#(
  parameter  int COLUMNS = 32,
  localparam int GROUPS  = (COLUMNS + 30) / 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic [1:0]            buffer_start,
  // only the half-height and last-column flags of a tile are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  tile_t [1:0]           buffer_tile,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][5:0]       buffer_rows,

  output logic                  load_request,
  output logic                  load_buffer,
  output logic [6:0]            load_address,
  input  logic                  load_grant,
  // only Y[9:2] of each pixel is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]          load_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  window_read,
  output logic [5:0]            window_row,
  output logic                  window_offset,
  // the window row is one pixel wider than the columns need
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [128*GROUPS-1:0] window_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  strip_retire,
  output logic                  strip_retire_row,
  input  logic                  strip_done,

  output logic                  result_valid,
  output logic                  result_buffer,
  output logic [1:0]            result_block,
  output logic [4:0]            result_dy,
  output logic [5:0]            result_dx,
  output logic [15:0]           result_best,
  output logic [15:0]           result_second
);

  localparam int STRIPS        = (COLUMNS + 62) / 32;
  localparam int COLUMN_GROUPS = (COLUMNS + 7) / 8;
  localparam int TILE_CYCLES   = 1296;

  function automatic logic [63:0] luma_of(input logic [255:0] word);
    logic [63:0] luma;
    for (int pixel = 0; pixel < 8; pixel++) begin
      luma[8*pixel +: 8] = word[32*pixel+2 +: 8];
    end
    return luma;
  endfunction

  logic reset_n_q;

  // loader
  typedef struct packed {
    logic       tile;
    logic       busy;
    logic [1:0] block;
    logic       target;
    logic [4:0] index;
  } loader_t;

  logic [1:0]  searched;
  loader_t     loader;
  loader_t     loader_held;
  loader_t     loader_taken;
  loader_t     loader_d;
  logic        loader_half;
  logic        loader_last_column;
  logic        take_tile;
  logic        taken;
  logic        last_word;
  logic        last_block;
  logic        request_held;
  logic        request_taken;

  logic        arrive;
  logic        arrive_high;
  logic        arrive_last;
  logic        arrive_target;
  logic        staging_clk;
  logic [63:0] staging;

  // sub-block buffers
  logic [1:0]        block_loaded;
  logic [1:0]        block_tile;
  logic [1:0][1:0]   block_number;
  logic [1:0]        block_last;
  logic [1:0]        block_last_column;
  logic [1:0]        block_shift;
  logic [1:0]        rotate;
  logic [1:0][127:0] head_row;

  // sequencer
  logic        search_buffer;
  logic        next_buffer;
  logic [4:0]  search_dy;
  logic [3:0]  search_row;
  logic        search_last;
  logic        search_start;
  logic        retire_d;
  logic [3:0]  retire_amount;
  logic [3:0]  strips_complete;
  logic        result_last;

  // request pipeline, stage k holds the request of k cycles before
  logic [6:1] valid_pipe;
  logic [6:1] row_first_pipe;
  logic [8:1] row_last_pipe;
  logic [8:1] dy_first_pipe;
  logic [8:1] dy_zero_pipe;
  logic [8:1] dy_last_pipe;
  logic [3:1] block_end_pipe;
  logic [3:1] buffer_pipe;

  // broadcast and columns
  logic [3:0]                      row_select;
  logic [COLUMN_GROUPS-1:0]        column_enable;
  logic [COLUMNS-1:0]              column_first;
  logic [COLUMN_GROUPS-1:0][183:0] window_copy;
  logic [COLUMN_GROUPS-1:0][127:0] current_copy;
  logic [127:0]                    current_row;
  logic [COLUMNS-1:0][15:0]        sad;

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

  // loader, tiles in buffer order and sub-blocks (0,0), (0,16), (16,0), (16,16)
  function automatic logic request_for(input loader_t state, input logic [1:0] loaded, input logic [1:0][5:0] rows);
    return state.busy && !loaded[state.target] && rows[state.tile] > {1'b0, state.block[1], state.index[4:1]};
  endfunction

  assign take_tile  = !loader.busy && !searched[loader.tile];
  assign taken      = load_request && load_grant;
  assign last_word  = loader.index == 5'd31;
  assign last_block = loader_half ? loader.block == 2'd1 : loader.block == 2'd3;

  // both outcomes of the grant are prepared, so that it only steers the last multiplexer
  always_comb begin
    loader_held = loader;
    if (take_tile) begin
      loader_held.busy  = 1'b1;
      loader_held.block = 2'd0;
      loader_held.index = 5'd0;
    end

    loader_taken       = loader;
    loader_taken.index = loader.index + 5'd1;
    if (last_word) begin
      loader_taken.target = !loader.target;
      if (last_block) begin
        loader_taken.busy = 1'b0;
        loader_taken.tile = !loader.tile;
      end else begin
        loader_taken.block = loader.block + 2'd1;
      end
    end
  end

  // a word is asked for once its core row is written and its sub-block buffer is free
  assign request_held  = request_for(loader_held, block_loaded, buffer_rows);
  assign request_taken = request_for(loader_taken, block_loaded, buffer_rows);
  assign loader_d      = taken ? loader_taken : loader_held;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      searched     <= 2'b11;
      loader       <= '0;
      load_request <= 1'b0;
      arrive       <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_start[buffer]) begin
          searched[buffer] <= 1'b0;
        end else if (take_tile && loader.tile == buffer[0]) begin
          searched[buffer] <= 1'b1;
        end
      end
      loader       <= loader_d;
      load_request <= taken ? request_taken : request_held;
      arrive       <= taken;
    end
  end

  always_ff @(posedge clk) begin
    load_buffer   <= loader_d.tile;
    load_address  <= {loader_d.block[1], loader_d.index[4:1], loader_d.block[0], loader_d.index[0]};
    arrive_high   <= loader.index[0];
    arrive_last   <= last_word;
    arrive_target <= loader.target;
    if (taken && last_word) begin
      block_tile[loader.target]        <= loader.tile;
      block_number[loader.target]      <= loader.block;
      block_last[loader.target]        <= last_block;
      block_last_column[loader.target] <= loader_last_column;
    end
    if (take_tile) begin
      loader_half        <= buffer_tile[loader.tile].half;
      loader_last_column <= buffer_tile[loader.tile].last_column;
    end
  end

  // first word of a row waits in the staging register
  tde_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (arrive && !arrive_high),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= luma_of(load_word);
  end

  // sub-block buffers shift in rows at the tail and rotate them from the head while searched
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_block
    logic              block_clk;
    logic [15:0][127:0] rows;

    assign rotate[buffer]      = valid_pipe[3] && buffer_pipe[3] == buffer[0];
    assign block_shift[buffer] = rotate[buffer] || (arrive && arrive_high && arrive_target == buffer[0]);

    tde_clock_gate u_block_gate (
      .clk       (clk),
      .enable    (block_shift[buffer]),
      .scan_en   (scan_en),
      .gated_clk (block_clk)
    );

    always_ff @(posedge block_clk) begin
      for (int row = 0; row < 15; row++) begin
        rows[row] <= rows[row+1];
      end
      rows[15] <= rotate[buffer] ? rows[0] : {luma_of(load_word), staging};
    end

    assign head_row[buffer] = rows[0];

    no_load_while_searched : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !(rotate[buffer] && arrive && arrive_target == buffer[0]))
      else $error("sub-block buffer %0d loaded while it is searched", buffer);
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      block_loaded <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (arrive && arrive_high && arrive_last && arrive_target == buffer[0]) begin
          block_loaded[buffer] <= 1'b1;
        end else if (block_end_pipe[3] && buffer_pipe[3] == buffer[0]) begin
          block_loaded[buffer] <= 1'b0;
        end
      end
    end
  end

  // sequencer, dy outer and sub-block row inner
  assign next_buffer  = window_read ? !search_buffer : search_buffer;
  assign search_last  = window_read && search_dy == 5'd16 && search_row == 4'd15;
  assign search_start = (!window_read || search_last)
                      && block_loaded[next_buffer]
                      && strips_complete >= 4'(STRIPS);

  // strips are retired together with the last read of a tile
  assign retire_d      = window_read && search_dy == 5'd16 && search_row == 4'd14 && block_last[search_buffer];
  assign retire_amount = !retire_d ? 4'd0 : block_last_column[search_buffer] ? 4'(STRIPS) : 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      window_read      <= 1'b0;
      search_buffer    <= 1'b0;
      search_dy        <= '0;
      search_row       <= '0;
      strips_complete  <= '0;
      strip_retire     <= 1'b0;
      strip_retire_row <= 1'b0;
    end else begin
      if (search_start) begin
        window_read <= 1'b1;
        search_dy   <= '0;
        search_row  <= '0;
      end else if (search_last) begin
        window_read <= 1'b0;
      end else if (window_read) begin
        search_row <= search_row + 4'd1;
        if (search_row == 4'd15) begin
          search_dy <= search_dy + 5'd1;
        end
      end
      if (search_start || search_last) begin
        search_buffer <= next_buffer;
      end
      strips_complete  <= strips_complete + 4'(strip_done) - retire_amount;
      strip_retire     <= retire_d;
      strip_retire_row <= retire_d && block_last_column[search_buffer];
    end
  end

  // window row a + row + dy + 8, kept as a running count
  always_ff @(posedge clk) begin
    if (search_start) begin
      window_row    <= {1'b0, block_number[next_buffer][1], 4'd0};
      window_offset <= block_number[next_buffer][0];
    end else if (window_read) begin
      window_row <= (search_row == 4'd15) ? window_row - 6'd14 : window_row + 6'd1;
    end
    if (search_last) begin
      result_buffer <= block_tile[search_buffer];
      result_block  <= block_number[search_buffer];
      result_last   <= block_last[search_buffer];
    end
  end

  // request pipeline, aligned with the window read latency of three cycles
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_pipe     <= '0;
      row_first_pipe <= '0;
      row_last_pipe  <= '0;
      dy_first_pipe  <= '0;
      dy_zero_pipe   <= '0;
      dy_last_pipe   <= '0;
      block_end_pipe <= '0;
      buffer_pipe    <= '0;
      row_select     <= '0;
      column_enable  <= '0;
      column_first   <= '0;
    end else begin
      valid_pipe     <= {valid_pipe[5:1], window_read};
      row_first_pipe <= {row_first_pipe[5:1], window_read && search_row == 4'd0};
      row_last_pipe  <= {row_last_pipe[7:1], window_read && search_row == 4'd15};
      dy_first_pipe  <= {dy_first_pipe[7:1], search_dy == 5'd0};
      dy_zero_pipe   <= {dy_zero_pipe[7:1], search_dy == 5'd8};
      dy_last_pipe   <= {dy_last_pipe[7:1], search_dy == 5'd16};
      block_end_pipe <= {block_end_pipe[2:1], search_last};
      buffer_pipe    <= {buffer_pipe[2:1], search_buffer};
      row_select     <= {4{buffer_pipe[2]}};
      column_enable  <= {COLUMN_GROUPS{valid_pipe[3] || valid_pipe[4] || valid_pipe[5] || valid_pipe[6]}};
      column_first   <= {COLUMNS{row_first_pipe[6]}};
    end
  end

  // current row, whose buffer select is held four times, once for each 32 bits
  for (genvar part = 0; part < 4; part++) begin : g_current
    assign current_row[32*part +: 32] = row_select[part] ? head_row[1][32*part +: 32] : head_row[0][32*part +: 32];
  end

  // registered copy of both rows for each group of eight columns
  for (genvar group = 0; group < COLUMN_GROUPS; group++) begin : g_group
    logic         copy_clk;
    logic [183:0] window_q;
    logic [127:0] current_q;

    tde_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (valid_pipe[3]),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      window_q  <= window_data[64*group +: 184];
      current_q <= current_row;
    end

    assign window_copy[group]  = window_q;
    assign current_copy[group] = current_q;
  end

  // column k holds dx = k - COLUMNS/2 and sees window pixels k to k+15
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    tde_sad_column u_column (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (column_enable[column/8]),
      .first    (column_first[column]),
      .current  (current_copy[column/8]),
      .previous (window_copy[column/8][8*(column%8) +: 128]),
      .sad      (sad[column])
    );
  end

  tde_sad_compare #(
    .COLUMNS (COLUMNS)
  ) u_compare (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .sad_valid     (row_last_pipe[8]),
    .sad_first     (dy_first_pipe[8]),
    .sad_zero      (dy_zero_pipe[8]),
    .sad_last      (dy_last_pipe[8]),
    .sad           (sad),
    .result_valid  (result_valid),
    .result_dy     (result_dy),
    .result_dx     (result_dx),
    .result_best   (result_best),
    .result_second (result_second)
  );

  // checks
  logic [1:0]       tile_open;
  logic [1:0]       tile_started;
  logic [1:0][10:0] tile_cycles;
  logic             waiting;

  // cycles spent waiting for core rows or strips do not count against a tile
  assign waiting = !window_read
                && (block_loaded[search_buffer]
                    ? strips_complete < 4'(STRIPS)
                    : loader.busy && !(buffer_rows[loader.tile] > {1'b0, loader.block[1], loader.index[4:1]}));

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      tile_open    <= '0;
      tile_started <= '0;
      tile_cycles  <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (take_tile && loader.tile == buffer[0]) begin
          tile_open[buffer]    <= 1'b1;
          tile_started[buffer] <= 1'b0;
          tile_cycles[buffer]  <= '0;
        end else if (result_valid && result_last && result_buffer == buffer[0]) begin
          tile_open[buffer] <= 1'b0;
        end else if (tile_open[buffer]) begin
          if (search_start && block_tile[next_buffer] == buffer[0]) begin
            tile_started[buffer] <= 1'b1;
          end
          if (!waiting && !(window_read && !tile_started[buffer])) begin
            tile_cycles[buffer] <= tile_cycles[buffer] + 11'd1;
          end
        end
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_check
    tile_in_time : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      tile_cycles[buffer] <= 11'(TILE_CYCLES))
      else $error("search of the tile in buffer %0d takes more than %0d cycles", buffer, TILE_CYCLES);

    searched_once : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !buffer_start[buffer] || searched[buffer])
      else $error("tile buffer %0d restarted before its tile was searched", buffer);
  end

endmodule
