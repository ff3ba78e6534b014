module tde_sad_column (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         first,
  input  logic [127:0] current,
  input  logic [127:0] previous,
  output logic [15:0]  sad
);

  // sad is left undriven and becomes a free input of the proof

endmodule
