// Tile-rate measurement of the run record Tile rates of narrow frames. Every input offers a word
// in every cycle and every output is ready in every cycle. The bench judges nothing: it prints the
// cycle of each frame's and each tile's first tile_in word, counted from the end of the reset,
// and ends 5,000 cycles after the last tile word once pix_out is idle, or at 8,000,000 cycles.
module tile_rates_tb;
  localparam int DEPTH = 1 << 21;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.329ns clk = ~clk;
  logic [29:0] tile_in_data; logic tile_in_valid; logic tile_in_ready;
  logic [63:0] luma_in_data; logic luma_in_valid; logic luma_in_ready;
  logic [75:0] acc_in_data; logic acc_in_valid; logic acc_in_ready;
  logic [35:0] pix_out_data; logic pix_out_valid;
  logic [37:0] wb_out_data; logic wb_out_valid;
  logic [15:0] scan_out;
  tde dut (.clk(clk), .rst_n(rst_n),
    .tile_in_data(tile_in_data), .tile_in_valid(tile_in_valid), .tile_in_ready(tile_in_ready),
    .luma_in_data(luma_in_data), .luma_in_valid(luma_in_valid), .luma_in_ready(luma_in_ready),
    .acc_in_data(acc_in_data), .acc_in_valid(acc_in_valid), .acc_in_ready(acc_in_ready),
    .pix_out_data(pix_out_data), .pix_out_valid(pix_out_valid), .pix_out_ready(1'b1),
    .wb_out_data(wb_out_data), .wb_out_valid(wb_out_valid), .wb_out_ready(1'b1),
    .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out));
  logic [29:0] tw [DEPTH]; logic [3:0] tm [DEPTH]; logic [63:0] lw [DEPTH]; logic [75:0] aw [DEPTH];
  logic [31:0] counts [3];
  int ti = 0, li = 0, ai = 0, cycle = 0, pix = 0, idle = 0, last_tile = -1, frame = -1, tile = 0, last_frame = -1;
  string folder;
  assign tile_in_valid = rst_n && ti < counts[0];
  assign tile_in_data = tw[ti];
  assign luma_in_valid = rst_n && li < counts[1];
  assign luma_in_data = lw[li];
  assign acc_in_valid = rst_n && ai < counts[2];
  assign acc_in_data = aw[ai];
  initial begin
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no case");
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/tile_in.hex"}, tw);
    $readmemh({folder, "/tile_mark.hex"}, tm);
    $readmemh({folder, "/luma_in.hex"}, lw);
    $readmemh({folder, "/acc_in.hex"}, aw);
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
  end
  always @(posedge clk) if (rst_n) begin
    cycle++;
    if (tile_in_valid && tile_in_ready) begin
      if (tm[ti] == 4'd2) begin
        frame++; tile = 0;
        if (last_frame >= 0) $display("FRAME %0d start %0d period %0d", frame, cycle, cycle - last_frame);
        else $display("FRAME %0d start %0d", frame, cycle);
        last_frame = cycle;
      end
      if (tm[ti] == 4'd1 || tm[ti] == 4'd2) begin
        if (last_tile >= 0) $display("TILE %0d %0d cycle %0d interval %0d", frame, tile, cycle, cycle - last_tile);
        last_tile = cycle; tile++;
      end
      ti <= ti + 1;
    end
    if (luma_in_valid && luma_in_ready) li <= li + 1;
    if (acc_in_valid && acc_in_ready) ai <= ai + 1;
    if (pix_out_valid) begin pix++; idle = 0; end else idle++;
    if (ti == counts[0] && idle > 5000) begin
      $display("END cycle %0d tile %0d luma %0d acc %0d pix %0d", cycle, ti, li, ai, pix);
      $finish;
    end
    if (cycle > 8000000) begin $display("TIMEOUT"); $finish; end
  end
endmodule
