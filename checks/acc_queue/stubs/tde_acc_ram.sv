module tde_acc_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // read_data is left undriven and becomes a free input of the proof

endmodule
