module tde_tile_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]  address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // chip enable is held low during scan shift
  logic chip_enable;
  logic ram_clk;

  assign chip_enable = enable & ~scan_en;

  // the memory is clocked only in cycles that access it; scan shift opens the gate
  tde_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
