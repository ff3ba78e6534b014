module tde_stream_out #(
  parameter  int DEPTH         = 32,
  localparam int ENTRIES       = DEPTH - 1,
  localparam int POINTER_WIDTH = $clog2(ENTRIES),
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1)
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        pixel_valid,
  input  logic [35:0] pixel_data,
  // Cb and Cr equal those of pixel_data and are stored once
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0] writeback_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pixel_credit,

  output logic [35:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,

  output logic [37:0] wb_out_data,
  output logic        wb_out_valid,
  input  logic        wb_out_ready
);

  logic reset_n_q;

  // ring pointers with a lap bit, so that a full store differs from an empty one
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic        write_lap;
  logic [POINTER_WIDTH-1:0] pix_pointer;
  logic        pix_lap;
  logic [POINTER_WIDTH-1:0] wb_pointer;
  logic        wb_lap;
  logic        pix_empty;
  logic        wb_empty;
  logic        pix_load;
  logic        wb_load;
  logic        pix_out_clk;
  logic        wb_out_clk;

  // credits, from the pops of the cycle before
  logic        pix_pop_q;
  logic        wb_pop_q;
  logic [6:0]  lead;
  logic        credit;

  // one store serves both streams, which share Cb and Cr, and each output register counts
  // as one of the DEPTH words, so the store has one entry less
  logic [ENTRIES-1:0]        entry_clk;
  logic [23:0]               entry_chroma [ENTRIES];
  logic [11:0]               entry_pixel  [ENTRIES];
  logic [13:0]               entry_luma   [ENTRIES];
  logic [23:0]               pix_chroma;
  logic [11:0]               pix_value;
  logic [23:0]               wb_chroma;
  logic [13:0]               wb_value;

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

  // store
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [23:0] chroma_q;
    logic [11:0] pixel_q;
    logic [13:0] luma_q;

    tde_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pixel_valid && write_pointer == POINTER_WIDTH'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      chroma_q <= pixel_data[35:12];
      pixel_q  <= pixel_data[11:0];
      luma_q   <= writeback_data[13:0];
    end

    assign entry_chroma[index] = chroma_q;
    assign entry_pixel[index]  = pixel_q;
    assign entry_luma[index]   = luma_q;
  end

  // head selects
  always_comb begin
    pix_chroma = '0;
    pix_value  = '0;
    wb_chroma  = '0;
    wb_value   = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (pix_pointer == POINTER_WIDTH'(index)) begin
        pix_chroma = entry_chroma[index];
        pix_value  = entry_pixel[index];
      end
      if (wb_pointer == POINTER_WIDTH'(index)) begin
        wb_chroma = entry_chroma[index];
        wb_value  = entry_luma[index];
      end
    end
  end

  // heads, where the late readies only select
  assign pix_empty = pix_pointer == write_pointer && pix_lap == write_lap;
  assign wb_empty  = wb_pointer == write_pointer && wb_lap == write_lap;
  assign pix_load  = !pix_empty && (!pix_out_valid || pix_out_ready);
  assign wb_load   = !wb_empty && (!wb_out_valid || wb_out_ready);

  tde_clock_gate u_pix_gate (
    .clk       (clk),
    .enable    (pix_load),
    .scan_en   (scan_en),
    .gated_clk (pix_out_clk)
  );

  tde_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (wb_load),
    .scan_en   (scan_en),
    .gated_clk (wb_out_clk)
  );

  always_ff @(posedge pix_out_clk) begin
    pix_out_data <= {pix_chroma, pix_value};
  end

  always_ff @(posedge wb_out_clk) begin
    wb_out_data <= {wb_chroma, wb_value};
  end

  // a word has left both streams when the later of the two takes it
  always_comb begin
    credit = pix_pop_q && wb_pop_q;
    if (pix_pop_q && !wb_pop_q && lead[6]) begin
      credit = 1'b1;
    end
    if (wb_pop_q && !pix_pop_q && !lead[6] && lead != 7'd0) begin
      credit = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_pointer <= '0;
      write_lap     <= 1'b0;
      pix_pointer   <= '0;
      pix_lap       <= 1'b0;
      wb_pointer    <= '0;
      wb_lap        <= 1'b0;
      pix_out_valid <= 1'b0;
      wb_out_valid  <= 1'b0;
      pix_pop_q     <= 1'b0;
      wb_pop_q      <= 1'b0;
      lead          <= '0;
      pixel_credit  <= 1'b0;
    end else begin
      if (pixel_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
        write_lap     <= write_lap ^ (write_pointer == LAST_ENTRY);
      end
      if (pix_load) begin
        pix_pointer <= (pix_pointer == LAST_ENTRY) ? '0 : pix_pointer + 1'b1;
        pix_lap     <= pix_lap ^ (pix_pointer == LAST_ENTRY);
      end
      if (wb_load) begin
        wb_pointer <= (wb_pointer == LAST_ENTRY) ? '0 : wb_pointer + 1'b1;
        wb_lap     <= wb_lap ^ (wb_pointer == LAST_ENTRY);
      end
      pix_out_valid <= pix_load || (pix_out_valid && !pix_out_ready);
      wb_out_valid  <= wb_load || (wb_out_valid && !wb_out_ready);
      pix_pop_q     <= pix_out_valid && pix_out_ready;
      wb_pop_q      <= wb_out_valid && wb_out_ready;
      lead          <= lead + 7'(pix_pop_q) - 7'(wb_pop_q);
      pixel_credit  <= credit;
    end
  end

  // checks
  store_room : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    pixel_valid |-> pix_empty || pix_pointer != write_pointer || pix_load)
    else $error("pixel stream store overrun");

  writeback_room : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    pixel_valid |-> wb_empty || wb_pointer != write_pointer || wb_load)
    else $error("write-back stream store overrun");

endmodule
