module tde_luma_window
  import tde_pkg::*;
#(
  parameter  int COLUMNS = 32,
  localparam int GROUPS  = (COLUMNS + 30) / 16
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     frame_start,
  input  logic                     frame_start_bank,
  // only the frame size is read from the banks
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_bank_t [1:0]       bank,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [63:0]              luma_in_data,
  input  logic                     luma_in_valid,
  output logic                     luma_in_ready,

  input  logic                     window_read,
  input  logic [5:0]               window_row,
  input  logic                     window_offset,
  output logic [128*GROUPS-1:0]    window_data,
  input  logic                     strip_retire,
  input  logic                     strip_retire_row,
  output logic                     strip_done
);

  localparam int MACROS      = (COLUMNS + 46) / 16;
  localparam int STRIPS      = (COLUMNS + 62) / 32;
  localparam int SLOTS       = 5;
  localparam int MACRO_BITS  = $clog2(MACROS);
  localparam bit WIDE        = STRIPS > 2;
  localparam int ROW_STEP    = (2 * STRIPS) % MACROS;

  typedef logic [MACRO_BITS-1:0] macro_t;
  typedef logic [MACRO_BITS:0]   macro_sum_t;

  // every sum taken here stays below twice the macro count
  function automatic macro_t wrap(input macro_sum_t value);
    return (value >= macro_sum_t'(MACROS)) ? macro_t'(value - macro_sum_t'(MACROS)) : macro_t'(value);
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot, input logic [1:0] step);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(step);
    return (sum >= 4'(SLOTS)) ? 3'(sum - 4'(SLOTS)) : 3'(sum);
  endfunction

  logic reset_n_q;

  // port register and framing
  logic        ready_d;
  logic        transfer;
  logic        port_full;
  logic        port_full_d;
  logic        port_clk;
  logic [63:0] port_data;
  logic        port_group_end;
  logic        port_strip_end;
  logic        port_row_end;

  logic [7:0]   frame_width;
  logic [7:0]   frame_height;
  logic [1:0]   frames_pending;
  logic [1:0]   frames_pending_d;
  logic         frame_bank;
  logic         word_second;
  logic [5:0]   word_row;
  logic         word_left;
  logic [8:0]   word_strip;
  logic [6:0]   word_tile_row;
  logic [6:0]   last_tile_row;
  logic         half_row;
  logic [5:0]   last_row;
  logic [8:0]   last_strip;
  logic         group_end;
  logic         strip_end;
  logic         row_end;
  logic         frame_end;
  logic         frame_done;
  logic         early;
  logic         early_room;
  logic         row_skip;
  logic         frame_end_skip;

  // assembly of one macro word
  logic         move;
  logic         low_load;
  logic         high_load;
  logic         low_clk;
  logic         high_clk;
  logic [1:0]   assembly_count;
  logic [1:0]   assembly_count_d;
  logic [63:0]  assembly_low;
  logic [63:0]  assembly_high;
  logic         assembly_group_end;
  logic         assembly_strip_end;
  logic         assembly_row_end;

  // writer
  logic                     write;
  logic                     write_next;
  logic [5:0]               write_row;
  logic [5:0]               write_row_d;
  logic                     write_left;
  logic                     write_left_d;
  macro_t                   strip_macro;
  macro_t                   strip_macro_d;
  macro_t                   write_macro;
  logic [7:0]               write_address;
  logic [MACROS-1:0]        write_here;
  logic [MACROS-1:0]        allocate;

  // slots
  logic [MACROS-1:0][2:0]   live_count;
  logic [MACROS-1:0][2:0]   live_count_d;
  logic [MACROS-1:0][2:0]   write_slot;
  logic [MACROS-1:0][2:0]   read_slot;
  logic [MACROS-1:0][1:0]   retire_amount;
  macro_t                   retire_macro;
  macro_t                   row_retire_macro;

  // reads
  macro_t                   first_macro;
  macro_t                   first_macro_q1;
  macro_t                   first_macro_q2;
  logic [MACROS-1:0]        read_d;
  logic [MACROS-1:0]        read_q;
  logic [MACROS-1:0][7:0]   read_address_q;
  logic                     data_valid_q1;
  logic                     data_valid_q2;
  logic                     window_clk;
  macro_t                   window_macro [GROUPS];
  logic [MACROS-1:0][127:0] ram_data;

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

  // framing by count
  assign frame_width   = bank[frame_bank].frame_width;
  assign frame_height  = bank[frame_bank].frame_height;
  assign last_tile_row = 7'((frame_height - 8'd1) >> 1);
  assign half_row      = !early && frame_height[0] && word_tile_row == last_tile_row;
  assign last_row      = half_row ? 6'd31 : 6'd47;
  assign last_strip    = 9'(frame_width) + 9'(STRIPS - 2);
  assign group_end     = word_second && word_row == last_row;
  assign strip_end     = group_end && word_left;
  assign row_end       = !early && strip_end && word_strip == last_strip;
  assign frame_end     = row_end && word_tile_row == last_tile_row;

  assign transfer         = luma_in_valid && luma_in_ready;
  assign frames_pending_d = frames_pending + 2'(frame_start) - 2'(frame_done);

  // Early strips of a frame that has not started are full height and hold no row end, because the
  // frame's size is not known yet. Where a one-tile frame took all of them, its first row ends at
  // its frame_start.
  if (WIDE) begin : g_early
    logic started;

    assign early          = frames_pending == 2'd0 && !frame_start;
    assign early_room     = started && word_strip < 9'(STRIPS) && !(transfer && strip_end && word_strip == 9'(STRIPS - 1));
    assign row_skip       = frame_start && word_strip == 9'(STRIPS) && last_strip == 9'(STRIPS - 1);
    assign frame_end_skip = last_tile_row == 7'd0;
    assign frame_done     = (transfer && frame_end) || (row_skip && frame_end_skip);

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        started <= 1'b0;
      end else if (frame_start) begin
        started <= 1'b1;
      end
    end

    early_started : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !(transfer && early) || started)
      else $error("early luma strip taken before the first frame since reset");

    early_count : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !(transfer && early) || word_strip < 9'(STRIPS))
      else $error("more than %0d early luma strips taken", STRIPS);

    early_row : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !(transfer && early) || word_tile_row == 7'd0)
      else $error("early luma strip outside the first tile row");
  end else begin : g_no_early
    assign early          = 1'b0;
    assign early_room     = 1'b0;
    assign row_skip       = 1'b0;
    assign frame_end_skip = 1'b0;
    assign frame_done     = transfer && frame_end;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      frames_pending <= '0;
      frame_bank     <= 1'b0;
      word_second    <= 1'b0;
      word_row       <= '0;
      word_left      <= 1'b0;
      word_strip     <= '0;
      word_tile_row  <= '0;
    end else begin
      frames_pending <= frames_pending_d;
      if (transfer) begin
        word_second <= !word_second;
        if (word_second) begin
          word_row <= group_end ? 6'd0 : word_row + 6'd1;
        end
        if (group_end) begin
          word_left <= !word_left;
        end
        if (strip_end) begin
          word_strip <= row_end ? 9'd0 : word_strip + 9'd1;
        end
        if (row_end) begin
          word_tile_row <= frame_end ? 7'd0 : word_tile_row + 7'd1;
        end
        if (frame_end) begin
          frame_bank <= !frame_bank;
        end
      end
      if (row_skip) begin
        word_strip    <= 9'd0;
        word_tile_row <= frame_end_skip ? 7'd0 : 7'd1;
        frame_bank    <= frame_bank ^ frame_end_skip;
      end
    end
  end

  // port register, free to load whenever ready is high
  tde_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (luma_in_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data      <= luma_in_data;
    port_group_end <= group_end;
    port_strip_end <= strip_end;
    port_row_end   <= row_end;
  end

  // assembly
  assign write       = assembly_count == 2'd2
                     && !read_q[write_macro]
                     && (write_row != 6'd0 || live_count[write_macro] != 3'(SLOTS));
  assign move        = port_full && (assembly_count != 2'd2 || write);
  assign low_load    = move && (assembly_count == 2'd0 || write);
  assign high_load   = move && assembly_count == 2'd1;
  assign port_full_d = transfer || (port_full && !move);

  always_comb begin
    assembly_count_d = write ? 2'd0 : assembly_count;
    assembly_count_d = assembly_count_d + 2'(move);
  end

  tde_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  tde_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_load),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    assembly_low <= port_data;
  end

  always_ff @(posedge high_clk) begin
    assembly_high         <= port_data;
    assembly_group_end    <= port_group_end;
    assembly_strip_end    <= port_strip_end;
    assembly_row_end      <= port_row_end;
  end

  // writer position, right group of a strip first
  assign write_macro = write_left ? strip_macro : wrap(macro_sum_t'(strip_macro) + 1'b1);

  always_comb begin
    write_row_d   = write_row;
    write_left_d  = write_left;
    strip_macro_d = strip_macro;
    if (write) begin
      write_row_d = assembly_group_end ? 6'd0 : write_row + 6'd1;
      if (assembly_group_end) begin
        write_left_d = !write_left;
        if (write_left) begin
          strip_macro_d = (assembly_row_end && !WIDE) ? macro_t'(0) : wrap(macro_sum_t'(strip_macro) + 2'd2);
        end
      end
    end
  end

  assign write_address = 8'(48 * write_slot[write_macro]) + 8'(write_row);

  // retirement, one or all remaining strips of the tile row
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      retire_amount[macro] = '0;
      for (int group = 0; group < 2 * STRIPS; group++) begin
        if (strip_retire && (group < 2 || strip_retire_row) && wrap(macro_sum_t'(retire_macro) + macro_sum_t'(group)) == macro_t'(macro)) begin
          retire_amount[macro] = retire_amount[macro] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      write_here[macro]   = write && write_macro == macro_t'(macro);
      allocate[macro]     = write_here[macro] && write_row == 6'd0;
      live_count_d[macro] = live_count[macro] + 3'(allocate[macro]) - 3'(retire_amount[macro]);
    end
  end

  // at N = 48 the group sequence runs on over tile rows
  if (WIDE) begin : g_row_step
    assign row_retire_macro = wrap(macro_sum_t'(retire_macro) + macro_sum_t'(ROW_STEP));
  end else begin : g_row_start
    assign row_retire_macro = macro_t'(0);
  end

  // read request for the next cycle
  assign first_macro = wrap(macro_sum_t'(retire_macro) + macro_sum_t'(window_offset));

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      read_d[macro] = window_read && wrap(macro_sum_t'(macro + MACROS) - macro_sum_t'(first_macro)) < macro_t'(GROUPS);
    end
  end

  // ready promises that a full port register moves on in the next cycle
  // a write in this cycle leaves room anyway, so only the present group is checked
  assign write_next = !read_d[write_macro] && (write_row != 6'd0 || live_count[write_macro] != 3'(SLOTS));
  assign ready_d    = (frames_pending_d != 2'd0 || (early_room && !row_skip))
                    && (!port_full_d || assembly_count_d != 2'd2 || write_next);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      luma_in_ready  <= 1'b0;
      port_full      <= 1'b0;
      assembly_count <= '0;
      write_row      <= '0;
      write_left     <= 1'b0;
      strip_macro    <= '0;
      retire_macro   <= '0;
      live_count     <= '0;
      write_slot     <= '0;
      read_slot      <= '0;
      read_q         <= '0;
      data_valid_q1  <= 1'b0;
      data_valid_q2  <= 1'b0;
      strip_done     <= 1'b0;
    end else begin
      luma_in_ready  <= ready_d;
      port_full      <= port_full_d;
      assembly_count <= assembly_count_d;
      write_row      <= write_row_d;
      write_left     <= write_left_d;
      strip_macro    <= strip_macro_d;
      live_count     <= live_count_d;
      for (int macro = 0; macro < MACROS; macro++) begin
        read_slot[macro] <= next_slot(read_slot[macro], retire_amount[macro]);
        if (write_here[macro] && assembly_group_end) begin
          write_slot[macro] <= next_slot(write_slot[macro], 2'd1);
        end
      end
      if (strip_retire) begin
        retire_macro <= strip_retire_row ? row_retire_macro : wrap(macro_sum_t'(retire_macro) + 2'd2);
      end
      read_q        <= read_d;
      data_valid_q1 <= window_read;
      data_valid_q2 <= data_valid_q1;
      strip_done    <= write && assembly_strip_end;
    end
  end

  always_ff @(posedge clk) begin
    first_macro_q1 <= first_macro;
    first_macro_q2 <= first_macro_q1;
    for (int macro = 0; macro < MACROS; macro++) begin
      read_address_q[macro] <= 8'(48 * read_slot[macro]) + 8'(window_row);
    end
  end

  // macros, a read always wins the port
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    tde_luma_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_q[macro] || write_here[macro]),
      .write      (write_here[macro]),
      .address    (read_q[macro] ? read_address_q[macro] : write_address),
      .write_data ({assembly_high, assembly_low}),
      .read_data  (ram_data[macro])
    );
  end

  // rotate the groups into window order
  tde_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (data_valid_q2),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // The group macros are kept in signals, not called in the select, because a line coverage build
  // of Verilator 5.046 reads such a call one group late where the index can pass the last macro.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      window_macro[group] = wrap(macro_sum_t'(first_macro_q2) + macro_sum_t'(group));
    end
  end

  always_ff @(posedge window_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      window_data[128*group +: 128] <= ram_data[window_macro[group]];
    end
  end

  // checks
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_check
    logic [2:0] complete;

    assign complete = live_count[macro] - 3'(write_row != 6'd0 && write_macro == macro_t'(macro));

    read_complete : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !read_d[macro] || complete != 3'd0)
      else $error("window read of macro %0d finds no complete group", macro);

    no_conflict : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !(read_q[macro] && write_here[macro]))
      else $error("window macro %0d read and written in one cycle", macro);

    slot_free : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !allocate[macro] || live_count[macro] < 3'(SLOTS))
      else $error("window macro %0d overwrites a live slot", macro);

    retire_complete : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      3'(retire_amount[macro]) <= complete)
      else $error("window macro %0d retires a group that is not complete", macro);
  end

  port_room : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    !transfer || !port_full || move)
    else $error("luma port register overrun");

  frame_order : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    !frame_start || frame_start_bank == (frame_bank ^ (frames_pending != 2'd0)))
    else $error("frame started on an unexpected bank");

endmodule
