module tde_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // latch and AND, which the proof script turns back into an enable of the gated registers
  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
