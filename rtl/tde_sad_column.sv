module tde_sad_column (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         first,
  input  logic [127:0] current,
  input  logic [127:0] previous,
  output logic [15:0]  sad
);

  logic                  gated_clk;
  logic [15:0][7:0]      distance_q;
  logic [3:0][1:0][11:0] quad_terms;
  logic [1:0][1:0][11:0] half_terms;
  logic [1:0][9:0]       half_sum_q;
  logic [1:0][9:2]       half_carry_q;
  logic [1:0][11:0]      row_terms;
  logic [10:0]           row_sum_q;
  logic [10:2]           row_carry_q;
  logic [15:0]           history;

  // two full adders in a row, four words in and two out
  function automatic logic [1:0][11:0] compress(input logic [11:0] a, input logic [11:0] b,
                                                input logic [11:0] c, input logic [11:0] d);
    logic [11:0] sum;
    logic [11:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {((sum & carry) | (sum & d) | (carry & d)) << 1, sum ^ carry ^ d};
  endfunction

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

  // The row sum stays in carry-save form until the accumulator, so that only the accumulator
  // has a carry chain. The two middle stages hold two and one pairs of sum and carry words.
  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      quad_terms[quad] = compress(12'(distance_q[4*quad]), 12'(distance_q[4*quad+1]),
                                  12'(distance_q[4*quad+2]), 12'(distance_q[4*quad+3]));
    end
    for (int half = 0; half < 2; half++) begin
      half_terms[half] = compress(quad_terms[2*half][0], quad_terms[2*half][1],
                                  quad_terms[2*half+1][0], quad_terms[2*half+1][1]);
    end
  end

  // registers only for the bits that the tree can set
  always_ff @(posedge gated_clk) begin
    for (int half = 0; half < 2; half++) begin
      half_sum_q[half]   <= half_terms[half][0][9:0];
      half_carry_q[half] <= half_terms[half][1][9:2];
    end
  end

  assign row_terms = compress(12'(half_sum_q[0]), 12'({half_carry_q[0], 2'd0}),
                              12'(half_sum_q[1]), 12'({half_carry_q[1], 2'd0}));

  always_ff @(posedge gated_clk) begin
    row_sum_q   <= row_terms[0][10:0];
    row_carry_q <= row_terms[1][10:2];
  end

  // accumulate over the sixteen rows of one offset
  assign history = first ? 16'd0 : sad;

  always_ff @(posedge gated_clk) begin
    sad <= history + 16'(row_sum_q) + 16'({row_carry_q, 2'd0});
  end

endmodule
