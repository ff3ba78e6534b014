module search_retire_top
  import tde_pkg::*;
#(
  parameter int BUFFER_BIT = 0,
  parameter int COLUMNS    = 32
) (
  input logic             clk,
  input logic             reset_n,
  input logic             scan_en,
  input logic [1:0]       buffer_start,
  input tile_t [1:0]      buffer_tile,
  input logic [1:0][5:0]  buffer_rows,
  input logic             load_grant,
  input logic [255:0]     load_word,
  input logic [128*((COLUMNS+30)/16)-1:0] window_data,
  input logic             strip_done
);

  tde_search #(
    .COLUMNS (COLUMNS)
  ) u_search (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .buffer_start     (buffer_start),
    .buffer_tile      (buffer_tile),
    .buffer_rows      (buffer_rows),
    .load_request     (),
    .load_buffer      (),
    .load_address     (),
    .load_grant       (load_grant),
    .load_word        (load_word),
    .window_read      (),
    .window_row       (),
    .window_offset    (),
    .window_data      (window_data),
    .strip_retire     (),
    .strip_retire_row (),
    .strip_done       (strip_done),
    .result_valid     (),
    .result_buffer    (),
    .result_block     (),
    .result_dy        (),
    .result_dx        (),
    .result_best      (),
    .result_second    ()
  );

  // state since the last reset
  logic reset_seen = 1'b0;
  logic buffer0_written;

  always_ff @(posedge clk) begin
    if (!u_search.reset_n_q) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!u_search.reset_n_q) begin
      buffer0_written <= 1'b0;
    end else if (u_search.taken && u_search.last_word && !u_search.loader.target) begin
      buffer0_written <= 1'b1;
    end
  end

  // The loader moves to the other sub-block buffer after each sub-block, and every tile has an
  // even number of them, so the buffer follows bit 0 of the sub-block number. BUFFER_BIT = 1
  // states the wrong bit and must fail.
  always_comb begin
    if (reset_seen && u_search.reset_n_q) begin
      loader_parity : assert (u_search.loader.target == (u_search.loader.busy && u_search.loader.block[BUFFER_BIT]));
      buffer0_not_last : assert (!buffer0_written || !u_search.block_last[0]);
      buffer0_loaded : assert (buffer0_written || !u_search.block_loaded[0]);
      buffer0_searched : assert (buffer0_written || !(u_search.window_read && !u_search.search_buffer));
      retire_from_buffer1 : assert (!(u_search.retire_d && !u_search.search_buffer));
    end
  end

endmodule
