module xcheck_tb;

  localparam int DEPTH = 65536;
  localparam int RESET_CYCLES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.329ns clk = ~clk;

  logic [29:0] tile_in_data = '0;
  logic tile_in_valid = 1'b0;
  logic tile_in_ready;
  logic [63:0] luma_in_data = '0;
  logic luma_in_valid = 1'b0;
  logic luma_in_ready;
  logic [75:0] acc_in_data = '0;
  logic acc_in_valid = 1'b0;
  logic acc_in_ready;
  logic [35:0] pix_out_data;
  logic pix_out_valid;
  logic [37:0] wb_out_data;
  logic wb_out_valid;
  logic [15:0] scan_out;

  tde dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_in_data(tile_in_data),
    .tile_in_valid(tile_in_valid),
    .tile_in_ready(tile_in_ready),
    .luma_in_data(luma_in_data),
    .luma_in_valid(luma_in_valid),
    .luma_in_ready(luma_in_ready),
    .acc_in_data(acc_in_data),
    .acc_in_valid(acc_in_valid),
    .acc_in_ready(acc_in_ready),
    .pix_out_data(pix_out_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(1'b1),
    .wb_out_data(wb_out_data),
    .wb_out_valid(wb_out_valid),
    .wb_out_ready(1'b1),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // case streams
  logic [29:0] tile_words [DEPTH];
  logic [63:0] luma_words [DEPTH];
  logic [75:0] acc_words [DEPTH];
  logic [31:0] counts [5];
  string folder;
  int cycles;
  int tile_index = 0;
  int luma_index = 0;
  int acc_index = 0;
  int pix_index = 0;
  int wb_index = 0;
  int cycle = 0;
  int reset_edges = 0;

  // control outputs, judged from the fourth edge of reset on
  string names [21];
  int unknown_count [21];
  int first_unknown [21];
  logic [20:0] control;

  assign control = {scan_out, wb_out_valid, pix_out_valid, acc_in_ready, luma_in_ready, tile_in_ready};

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      reset_edges++;

    if (reset_edges > 3) begin
      for (int bit_index = 0; bit_index < 21; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknown_count[bit_index] == 0)
            first_unknown[bit_index] = cycle;
          unknown_count[bit_index]++;
        end
      end
    end

    if (tile_in_valid && tile_in_ready)
      tile_index++;
    if (luma_in_valid && luma_in_ready)
      luma_index++;
    if (acc_in_valid && acc_in_ready)
      acc_index++;
    if (pix_out_valid === 1'b1)
      pix_index++;
    if (wb_out_valid === 1'b1)
      wb_index++;
    tile_in_valid <= rst_n && tile_index < counts[0];
    tile_in_data <= tile_words[tile_index];
    luma_in_valid <= rst_n && luma_index < counts[1];
    luma_in_data <= luma_words[luma_index];
    acc_in_valid <= rst_n && acc_index < counts[2];
    acc_in_data <= acc_words[acc_index];
  end

  initial begin
    names = '{"tile_in_ready", "luma_in_ready", "acc_in_ready", "pix_out_valid", "wb_out_valid",
              "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
              "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]",
              "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"};
    unknown_count = '{default: 0};
    first_unknown = '{default: -1};
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/restart";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 10000;
    counts = '{default: '0};
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/tile_in.hex"}, tile_words);
    $readmemh({folder, "/luma_in.hex"}, luma_words);
    $readmemh({folder, "/acc_in.hex"}, acc_words);
    $display("CASE %s tile %0d luma %0d acc %0d pixels %0d", folder, counts[0], counts[1], counts[2], counts[3]);
    if (counts[0] == 0 || counts[3] == 0) begin
      $display("FAULT case %s not read", folder);
      $finish;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $timeformat(-12, 0, "", 0);
    $display("RELEASE %0t", $realtime);

    repeat (cycles) @(negedge clk);
    for (int bit_index = 0; bit_index < 21; bit_index++)
      $display("OUTPUT %s unknown %0d first %0d", names[bit_index], unknown_count[bit_index], first_unknown[bit_index]);
    $display("DONE cycles %0d judged %0d tile %0d pix %0d wb %0d", cycle, cycle - 3, tile_index, pix_index, wb_index);
    $finish;
  end

endmodule
