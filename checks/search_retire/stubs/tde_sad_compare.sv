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

  // the results are left undriven and become free inputs of the proof

endmodule
