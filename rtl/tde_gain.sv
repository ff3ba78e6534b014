module tde_gain
  import tde_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  config_bank_t [1:0]       bank,
  input  tile_t [1:0]              buffer_tile,
  input  logic [1:0]               buffer_start,
  input  logic                     buffer_release,
  input  logic                     buffer_release_index,

  input  logic                     result_valid,
  input  logic                     result_buffer,
  input  logic [1:0]               result_block,
  input  logic [4:0]               result_dy,
  input  logic [5:0]               result_dx,
  input  logic [15:0]              result_best,
  input  logic [15:0]              result_second,

  output logic [1:0][3:0]          entry_valid,
  output logic [4:0]               entry_dy [2][4],
  output logic [5:0]               entry_dx [2][4],
  output logic [7:0]               entry_confidence [2][4]
);

  logic reset_n_q;

  logic        margin_valid;
  logic        margin_clk;
  logic        margin_buffer;
  logic [1:0]  margin_block;
  logic [4:0]  margin_dy;
  logic [5:0]  margin_dx;
  logic [15:0] margin;
  logic [15:0] margin_best;
  logic [3:0]  margin_shift;
  logic [3:0]  sad_shift;
  logic        select_bank;

  logic        scaled_valid;
  logic        scaled_clk;
  logic        scaled_buffer;
  logic [1:0]  scaled_block;
  logic [4:0]  scaled_dy;
  logic [5:0]  scaled_dx;
  logic [15:0] scaled_margin;
  logic [15:0] scaled_best;

  logic signed [16:0] raw_confidence;
  logic [7:0]         confidence;

  logic [1:0][3:0] entry_write;
  logic [1:0][3:0] entry_clk;

  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
  end

  // The checks arm one cycle after a reset. reset_n_q can start high from a random state, and
  // disable iff reads the values after the clock edge. A scan shift leaves the state undefined,
  // so the checks disarm on its first edge and stay off until the next reset.
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0)
      reset_seen <= 1'b0;
    else if (reset_n_q === 1'b0)
      reset_seen <= 1'b1;
    checks_armed <= reset_seen && scan_en === 1'b0;
  end

  // margin between the two best candidates
  assign select_bank = buffer_tile[result_buffer].bank;

  tde_clock_gate u_margin_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    margin_buffer <= result_buffer;
    margin_block  <= result_block;
    margin_dy     <= result_dy;
    margin_dx     <= result_dx;
    margin        <= result_second - result_best;
    margin_best   <= result_best;
    margin_shift  <= bank[select_bank].margin_shift;
    sad_shift     <= bank[select_bank].sad_shift;
  end

  // shifted margin and best SAD
  tde_clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (margin_valid),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_buffer <= margin_buffer;
    scaled_block  <= margin_block;
    scaled_dy     <= margin_dy;
    scaled_dx     <= margin_dx;
    scaled_margin <= margin >> margin_shift;
    scaled_best   <= margin_best >> sad_shift;
  end

  // confidence, saturated to eight bits
  assign raw_confidence = $signed({1'b0, scaled_margin}) - $signed({1'b0, scaled_best});

  always_comb begin
    confidence = raw_confidence[7:0];
    if (raw_confidence < 17'sd0) begin
      confidence = 8'd0;
    end else if (raw_confidence > 17'sd255) begin
      confidence = 8'd255;
    end
  end

  // four entries for each tile buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar block = 0; block < 4; block++) begin : g_block
      assign entry_write[buffer][block] = scaled_valid && scaled_buffer == 1'(buffer)
                                        && scaled_block == 2'(block);

      tde_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_write[buffer][block]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[buffer][block])
      );

      logic [4:0] dy_q;
      logic [5:0] dx_q;
      logic [7:0] confidence_q;

      always_ff @(posedge entry_clk[buffer][block]) begin
        dy_q         <= scaled_dy;
        dx_q         <= scaled_dx;
        confidence_q <= confidence;
      end

      assign entry_dy[buffer][block]         = dy_q;
      assign entry_dx[buffer][block]         = dx_q;
      assign entry_confidence[buffer][block] = confidence_q;
    end
  end

  // an entry is cleared when its buffer is released or restarted
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      margin_valid <= 1'b0;
      scaled_valid <= 1'b0;
      entry_valid  <= '0;
    end else begin
      margin_valid <= result_valid;
      scaled_valid <= margin_valid;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_start[buffer] || (buffer_release && buffer_release_index == 1'(buffer))) begin
          entry_valid[buffer] <= '0;
        end
        for (int block = 0; block < 4; block++) begin
          if (entry_write[buffer][block]) begin
            entry_valid[buffer][block] <= 1'b1;
          end
        end
      end
    end
  end

  // checks
  result_order : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    result_valid |-> result_second >= result_best)
    else $error("second-best SAD %0d below the best %0d", result_second, result_best);

  entry_free : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    scaled_valid |-> !entry_valid[scaled_buffer][scaled_block])
    else $error("search result written over a live entry");

endmodule
