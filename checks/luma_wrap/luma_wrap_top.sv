module luma_wrap_top
  import tde_pkg::*;
#(
  parameter int COLUMNS = 48,
  parameter int MACRO   = 3
) (
  input logic                 clk,
  input logic                 reset_n,
  input logic                 scan_en,
  input logic                 frame_start,
  input logic                 frame_start_bank,
  input config_bank_t [1:0]   bank,
  input logic [63:0]          luma_in_data,
  input logic                 luma_in_valid,
  input logic                 window_read,
  input logic [5:0]           window_row,
  input logic                 window_offset,
  input logic                 strip_retire,
  input logic                 strip_retire_row
);

  localparam int MACROS = (COLUMNS + 46) / 16;
  localparam int STRIPS = (COLUMNS + 62) / 32;

  tde_luma_window #(
    .COLUMNS (COLUMNS)
  ) u_window (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_start_bank (frame_start_bank),
    .bank             (bank),
    .luma_in_data     (luma_in_data),
    .luma_in_valid    (luma_in_valid),
    .luma_in_ready    (),
    .window_read      (window_read),
    .window_row       (window_row),
    .window_offset    (window_offset),
    .window_data      (),
    .strip_retire     (strip_retire),
    .strip_retire_row (strip_retire_row),
    .strip_done       ()
  );

  // wrap of the design and the same wrap with bit 2 of its subtracted constant inverted
  function automatic logic [2:0] wrap(input logic [3:0] value, input logic [3:0] subtrahend);
    return (value >= 4'(MACROS)) ? 3'(value - subtrahend) : 3'(value);
  endfunction

  logic [3:0] next_value;
  logic       original_hit;
  logic       mutant_hit;
  logic [1:0] mutant_amount;

  assign next_value   = 4'(u_window.retire_macro) + 4'd1;
  assign original_hit = wrap(next_value, 4'(MACROS)) == 3'(MACRO);
  assign mutant_hit   = wrap(next_value, 4'(MACROS) ^ 4'b0100) == 3'(MACRO);

  // retire_amount of the macro with its group 1 term taken from the mutant
  always_comb begin
    mutant_amount = '0;
    for (int group = 0; group < 2 * STRIPS; group++) begin
      if (strip_retire && (group < 2 || strip_retire_row)) begin
        if (group == 1) begin
          mutant_amount = mutant_amount + 2'(mutant_hit);
        end else begin
          mutant_amount = mutant_amount + 2'(wrap(4'(u_window.retire_macro) + 4'(group), 4'(MACROS)) == 3'(MACRO));
        end
      end
    end
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!u_window.reset_n_q) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && u_window.reset_n_q) begin
      retire_in_range : assert (u_window.retire_macro < 3'(MACROS));
      group1_unchanged : assert (mutant_hit == original_hit);
      amount_unchanged : assert (mutant_amount == u_window.retire_amount[MACRO]);
    end
  end

endmodule
