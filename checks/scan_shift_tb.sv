module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #2.5ns clk = ~clk;

  tde dut (
    .clk(clk),
    .rst_n(1'b1),
    .tile_in_data(30'h0),
    .tile_in_valid(1'b0),
    .tile_in_ready(),
    .luma_in_data(64'h0),
    .luma_in_valid(1'b0),
    .luma_in_ready(),
    .acc_in_data(76'h0),
    .acc_in_valid(1'b0),
    .acc_in_ready(),
    .pix_out_data(),
    .pix_out_valid(),
    .pix_out_ready(1'b0),
    .wb_out_data(),
    .wb_out_valid(),
    .wb_out_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each word holds the length of one chain. The lengths only set the length of the run, and
  // the check compares the bits from the log.
  logic [31:0] chains [CHAINS];
  string chains_file;
  int longest = 0;
  int cycles;
  string inputs [CHAINS];
  string outputs [CHAINS];
  logic [31:0] state [CHAINS];

  function automatic string bit_text(input logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("FAULT no +chains file");
      $finish;
    end
    chains = '{default: '0};
    $readmemh(chains_file, chains);
    foreach (chains[index]) begin
      if (chains[index][15:0] == 0) begin
        $display("FAULT chain %0d has no length in %s", index, chains_file);
        $finish;
      end
      if (chains[index][15:0] > longest)
        longest = chains[index][15:0];
      state[index] = 32'h1234_5678 + 32'h0101_0101 * index;
      inputs[index] = "";
      outputs[index] = "";
    end
    cycles = longest + EXTRA;
    $timeformat(-12, 0, "", 0);
    $display("RELEASE %0t", $realtime);

    // a new bit on every input before each rising edge, every output read after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (state[index]) begin
        state[index] ^= state[index] << 13;
        state[index] ^= state[index] >> 17;
        state[index] ^= state[index] << 5;
        scan_in[index] = state[index][0];
        inputs[index] = {inputs[index], bit_text(scan_in[index])};
      end
      @(posedge clk);
      #1ns;
      foreach (state[index])
        outputs[index] = {outputs[index], bit_text(scan_out[index])};
    end

    foreach (inputs[index]) begin
      $display("CHAIN %0d in %s", index, inputs[index]);
      $display("CHAIN %0d out %s", index, outputs[index]);
    end
    $display("DONE cycles %0d", cycles);
    $finish;
  end

endmodule
