module acc_queue_top
  import tde_pkg::*;
#(
  parameter int COLUMNS  = 48,
  parameter int MACRO    = 2,
  parameter int DISTANCE = 1
) (
  input logic                clk,
  input logic                reset_n,
  input logic                frame_start,
  input logic                frame_start_bank,
  input config_bank_t [1:0]  bank,
  input tile_t [1:0]         buffer_tile,
  input logic [75:0]         acc_in_data,
  input logic                acc_in_valid,
  input logic [1:0][3:0]     entry_valid,
  input logic [4:0]          entry_dy [2][4],
  input logic [5:0]          entry_dx [2][4],
  input logic [7:0]          entry_confidence [2][4],
  input logic [255:0]        blend_read_word,
  input logic                pixel_credit,
  // The blend takes acc_tile_ready from a free input, so that every order of complete strips is
  // covered and a short trace reaches the reads.
  input logic                tile_ready,
  output logic               checked,
  output logic               read_macro_repeated,
  output logic               queue_blocked,
  output logic               queue_full,
  output logic               queue_waiting
);

  logic        acc_read;
  logic [6:0]  acc_read_column;
  logic [5:0]  acc_read_row;
  logic [37:0] acc_read_pixel;
  logic        acc_tile_ready;
  logic        acc_tile_room;
  logic        acc_tile_done;
  logic        blend_frame_release;
  logic        blend_frame_release_bank;

  tde_acc_window #(
    .COLUMNS (COLUMNS)
  ) u_acc_window (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .scan_en                  (1'b0),
    .frame_start              (frame_start),
    .frame_start_bank         (frame_start_bank),
    .bank                     (bank),
    .buffer_tile              (buffer_tile),
    .acc_in_data              (acc_in_data),
    .acc_in_valid             (acc_in_valid),
    .acc_in_ready             (),
    .acc_read                 (acc_read),
    .acc_read_column          (acc_read_column),
    .acc_read_row             (acc_read_row),
    .acc_read_pixel           (acc_read_pixel),
    .acc_tile_ready           (acc_tile_ready),
    .acc_tile_room            (acc_tile_room),
    .acc_tile_done            (acc_tile_done),
    .blend_frame_release      (blend_frame_release),
    .blend_frame_release_bank (blend_frame_release_bank),
    .frame_release            (),
    .frame_release_bank       ()
  );

  tde_blend #(
    .COLUMNS (COLUMNS),
    .CREDITS (32)
  ) u_blend (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (1'b0),
    .bank                 (bank),
    .buffer_tile          (buffer_tile),
    .entry_valid          (entry_valid),
    .entry_dy             (entry_dy),
    .entry_dx             (entry_dx),
    .entry_confidence     (entry_confidence),
    .blend_read           (),
    .blend_read_buffer    (),
    .blend_read_address   (),
    .blend_read_word      (blend_read_word),
    .acc_read             (acc_read),
    .acc_read_column      (acc_read_column),
    .acc_read_row         (acc_read_row),
    .acc_read_pixel       (acc_read_pixel),
    .acc_tile_ready       (tile_ready),
    .acc_tile_room        (acc_tile_room),
    .acc_tile_done        (acc_tile_done),
    .pixel_valid          (),
    .pixel_data           (),
    .writeback_data       (),
    .pixel_credit         (pixel_credit),
    .buffer_release       (),
    .buffer_release_index (),
    .frame_release        (blend_frame_release),
    .frame_release_bank   (blend_frame_release_bank)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!u_acc_window.reset_n_q && !u_blend.reset_n_q) begin
      reset_seen <= 1'b1;
    end
  end

  // macros of the reads before
  logic [DISTANCE:1]      earlier_valid;
  logic [DISTANCE:1][2:0] earlier_macro;

  always_ff @(posedge clk) begin
    if (!u_acc_window.reset_n_q) begin
      earlier_valid <= '0;
    end else begin
      earlier_valid <= {earlier_valid, u_acc_window.read_stage2_valid};
    end
    earlier_macro <= {earlier_macro, u_acc_window.read_stage2_macro};
  end

  // the assertions are in acc_queue_check.sv, because the RTL is read without its own
  assign checked             = reset_seen && u_acc_window.reset_n_q && u_blend.reset_n_q;
  assign read_macro_repeated = u_acc_window.read_stage2_valid && earlier_valid[DISTANCE]
                             && u_acc_window.read_stage2_macro == earlier_macro[DISTANCE];
  assign queue_blocked       = !u_acc_window.room[MACRO];
  assign queue_full          = u_acc_window.queue_count[MACRO] == 2'd2;
  assign queue_waiting       = u_acc_window.queue_count[MACRO] != 2'd0 && u_acc_window.read_now[MACRO];

endmodule
