module tde_sad_column (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         first,
  input  logic [127:0] current,
  input  logic [127:0] previous,
  output logic [15:0]  sad
);

  logic             gated_clk;
  logic [15:0][7:0] distance_q;
  logic [3:0][9:0]  quad_q;
  logic [11:0]      row_q;

  tde_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // absolute differences
  always_ff @(posedge gated_clk) begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      distance_q[pixel] <= (current[8*pixel +: 8] > previous[8*pixel +: 8])
                         ? current[8*pixel +: 8] - previous[8*pixel +: 8]
                         : previous[8*pixel +: 8] - current[8*pixel +: 8];
    end
  end

  // adder tree
  always_ff @(posedge gated_clk) begin
    for (int quad = 0; quad < 4; quad++) begin
      quad_q[quad] <= 10'(distance_q[4*quad]) + 10'(distance_q[4*quad+1])
                    + 10'(distance_q[4*quad+2]) + 10'(distance_q[4*quad+3]);
    end
  end

  always_ff @(posedge gated_clk) begin
    row_q <= 12'(quad_q[0]) + 12'(quad_q[1]) + 12'(quad_q[2]) + 12'(quad_q[3]);
  end

  // accumulate over the sixteen rows of one offset
  always_ff @(posedge gated_clk) begin
    if (first) begin
      sad <= 16'(row_q);
    end else begin
      sad <= sad + 16'(row_q);
    end
  end

endmodule
