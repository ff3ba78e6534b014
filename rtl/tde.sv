`ifndef TDE_SAD_COLUMNS
`define TDE_SAD_COLUMNS 32
`endif

// Words that each output stream holds, its output register included. The blend begins a word of
// eight pixels only with eight credits, so either stream can run 32 words ahead of the other from
// every state only with 39. The frozen releases keep 32, and with it their netlists.
`ifndef TDE_OUTPUT_DEPTH
`define TDE_OUTPUT_DEPTH 32
`endif

module tde
  import tde_pkg::*;
#(
  parameter  int SAD_COLUMNS = `TDE_SAD_COLUMNS,
  localparam int GROUPS      = (SAD_COLUMNS + 30) / 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [29:0] tile_in_data,
  input  logic        tile_in_valid,
  output logic        tile_in_ready,

  input  logic [63:0] luma_in_data,
  input  logic        luma_in_valid,
  output logic        luma_in_ready,

  input  logic [75:0] acc_in_data,
  input  logic        acc_in_valid,
  output logic        acc_in_ready,

  output logic [35:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,

  output logic [37:0] wb_out_data,
  output logic        wb_out_valid,
  input  logic        wb_out_ready,

  input  logic        scan_en,
  // the chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int OUTPUT_DEPTH = `TDE_OUTPUT_DEPTH;

  logic reset_n;

  // configuration
  config_bank_t [1:0] bank;
  logic               frame_start;
  logic               frame_start_bank;
  logic               frame_release;
  logic               frame_release_bank;
  logic               blend_frame_release;
  logic               blend_frame_release_bank;

  // tile words and tile buffers
  logic               tile_word_valid;
  logic [29:0]        tile_word;
  logic               tile_word_first;
  tile_t              tile_word_tile;
  logic               detect_ready;
  logic [1:0]         buffer_start;
  tile_t [1:0]        buffer_tile;
  logic [1:0][5:0]    buffer_rows;
  logic               buffer_release;
  logic               buffer_release_index;
  logic               tb_write;
  logic               tb_write_buffer;
  logic [6:0]         tb_write_address;
  logic [255:0]       tb_write_data;
  logic               blend_read;
  logic               blend_read_buffer;
  logic [6:0]         blend_read_address;
  logic [255:0]       blend_read_word;
  logic               load_request;
  logic               load_buffer;
  logic [6:0]         load_address;
  logic               load_grant;
  logic [255:0]       load_word;

  // search
  logic                  window_read;
  logic [5:0]            window_row;
  logic                  window_offset;
  logic [128*GROUPS-1:0] window_data;
  logic                  strip_retire;
  logic                  strip_retire_row;
  logic                  strip_done;
  logic                  result_valid;
  logic                  result_buffer;
  logic [1:0]            result_block;
  logic [4:0]            result_dy;
  logic [5:0]            result_dx;
  logic [15:0]           result_best;
  logic [15:0]           result_second;

  // gain and blend
  logic [1:0][3:0]    entry_valid;
  logic [4:0]         entry_dy [2][4];
  logic [5:0]         entry_dx [2][4];
  logic [7:0]         entry_confidence [2][4];
  logic               acc_read;
  logic [6:0]         acc_read_column;
  logic [5:0]         acc_read_row;
  logic [37:0]        acc_read_pixel;
  logic               acc_tile_ready;
  logic               acc_tile_room;
  logic               acc_tile_done;
  logic               pixel_valid;
  logic [35:0]        pixel_data;
  logic [37:0]        writeback_data;
  logic               pixel_credit;

  // first stage of the reset tree, each unit adds its own
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  tde_config u_config (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .tile_in_data       (tile_in_data),
    .tile_in_valid      (tile_in_valid),
    .tile_in_ready      (tile_in_ready),
    .bank               (bank),
    .frame_start        (frame_start),
    .frame_start_bank   (frame_start_bank),
    .frame_release      (frame_release),
    .frame_release_bank (frame_release_bank),
    .tile_word_valid    (tile_word_valid),
    .tile_word          (tile_word),
    .tile_word_first    (tile_word_first),
    .tile_word_tile     (tile_word_tile),
    .detect_ready       (detect_ready)
  );

  tde_detect u_detect (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .bank                 (bank),
    .tile_word_valid      (tile_word_valid),
    .tile_word            (tile_word),
    .tile_word_first      (tile_word_first),
    .tile_word_tile       (tile_word_tile),
    .detect_ready         (detect_ready),
    .buffer_start         (buffer_start),
    .buffer_tile          (buffer_tile),
    .buffer_rows          (buffer_rows),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .tb_write             (tb_write),
    .tb_write_buffer      (tb_write_buffer),
    .tb_write_address     (tb_write_address),
    .tb_write_data        (tb_write_data)
  );

  tde_tile_buffer u_tile_buffer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .tb_write           (tb_write),
    .tb_write_buffer    (tb_write_buffer),
    .tb_write_address   (tb_write_address),
    .tb_write_data      (tb_write_data),
    .blend_read         (blend_read),
    .blend_read_buffer  (blend_read_buffer),
    .blend_read_address (blend_read_address),
    .blend_read_word    (blend_read_word),
    .load_request       (load_request),
    .load_buffer        (load_buffer),
    .load_address       (load_address),
    .load_grant         (load_grant),
    .load_word          (load_word)
  );

  tde_luma_window #(
    .COLUMNS (SAD_COLUMNS)
  ) u_luma_window (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_start_bank (frame_start_bank),
    .bank             (bank),
    .luma_in_data     (luma_in_data),
    .luma_in_valid    (luma_in_valid),
    .luma_in_ready    (luma_in_ready),
    .window_read      (window_read),
    .window_row       (window_row),
    .window_offset    (window_offset),
    .window_data      (window_data),
    .strip_retire     (strip_retire),
    .strip_retire_row (strip_retire_row),
    .strip_done       (strip_done)
  );

  tde_search #(
    .COLUMNS (SAD_COLUMNS)
  ) u_search (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .buffer_start     (buffer_start),
    .buffer_tile      (buffer_tile),
    .buffer_rows      (buffer_rows),
    .load_request     (load_request),
    .load_buffer      (load_buffer),
    .load_address     (load_address),
    .load_grant       (load_grant),
    .load_word        (load_word),
    .window_read      (window_read),
    .window_row       (window_row),
    .window_offset    (window_offset),
    .window_data      (window_data),
    .strip_retire     (strip_retire),
    .strip_retire_row (strip_retire_row),
    .strip_done       (strip_done),
    .result_valid     (result_valid),
    .result_buffer    (result_buffer),
    .result_block     (result_block),
    .result_dy        (result_dy),
    .result_dx        (result_dx),
    .result_best      (result_best),
    .result_second    (result_second)
  );

  tde_acc_window #(
    .COLUMNS (SAD_COLUMNS)
  ) u_acc_window (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .scan_en                  (scan_en),
    .frame_start              (frame_start),
    .frame_start_bank         (frame_start_bank),
    .bank                     (bank),
    .buffer_tile              (buffer_tile),
    .acc_in_data              (acc_in_data),
    .acc_in_valid             (acc_in_valid),
    .acc_in_ready             (acc_in_ready),
    .acc_read                 (acc_read),
    .acc_read_column          (acc_read_column),
    .acc_read_row             (acc_read_row),
    .acc_read_pixel           (acc_read_pixel),
    .acc_tile_ready           (acc_tile_ready),
    .acc_tile_room            (acc_tile_room),
    .acc_tile_done            (acc_tile_done),
    .blend_frame_release      (blend_frame_release),
    .blend_frame_release_bank (blend_frame_release_bank),
    .frame_release            (frame_release),
    .frame_release_bank       (frame_release_bank)
  );

  tde_gain u_gain (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .bank                 (bank),
    .buffer_tile          (buffer_tile),
    .buffer_start         (buffer_start),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .result_valid         (result_valid),
    .result_buffer        (result_buffer),
    .result_block         (result_block),
    .result_dy            (result_dy),
    .result_dx            (result_dx),
    .result_best          (result_best),
    .result_second        (result_second),
    .entry_valid          (entry_valid),
    .entry_dy             (entry_dy),
    .entry_dx             (entry_dx),
    .entry_confidence     (entry_confidence)
  );

  tde_blend #(
    .COLUMNS (SAD_COLUMNS),
    .CREDITS (OUTPUT_DEPTH)
  ) u_blend (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .bank                 (bank),
    .buffer_tile          (buffer_tile),
    .entry_valid          (entry_valid),
    .entry_dy             (entry_dy),
    .entry_dx             (entry_dx),
    .entry_confidence     (entry_confidence),
    .blend_read           (blend_read),
    .blend_read_buffer    (blend_read_buffer),
    .blend_read_address   (blend_read_address),
    .blend_read_word      (blend_read_word),
    .acc_read             (acc_read),
    .acc_read_column      (acc_read_column),
    .acc_read_row         (acc_read_row),
    .acc_read_pixel       (acc_read_pixel),
    .acc_tile_ready       (acc_tile_ready),
    .acc_tile_room        (acc_tile_room),
    .acc_tile_done        (acc_tile_done),
    .pixel_valid          (pixel_valid),
    .pixel_data           (pixel_data),
    .writeback_data       (writeback_data),
    .pixel_credit         (pixel_credit),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .frame_release        (blend_frame_release),
    .frame_release_bank   (blend_frame_release_bank)
  );

  tde_stream_out #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_stream_out (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .writeback_data (writeback_data),
    .pixel_credit   (pixel_credit),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .wb_out_data    (wb_out_data),
    .wb_out_valid   (wb_out_valid),
    .wb_out_ready   (wb_out_ready)
  );

endmodule
