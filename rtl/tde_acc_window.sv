module tde_acc_window
  import tde_pkg::*;
#(
  parameter  int COLUMNS = 32,
  localparam int STRIPS  = (COLUMNS + 62) / 32
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 frame_start,
  input  logic                 frame_start_bank,
  // only the frame size is read from the banks, and only last_column from the tiles
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_bank_t [1:0]   bank,
  input  tile_t [1:0]          buffer_tile,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [75:0]          acc_in_data,
  input  logic                 acc_in_valid,
  output logic                 acc_in_ready,

  input  logic                 acc_read,
  input  logic [6:0]           acc_read_column,
  input  logic [5:0]           acc_read_row,
  output logic [37:0]          acc_read_pixel,
  output logic                 acc_tile_ready,
  output logic                 acc_tile_room,
  input  logic                 acc_tile_done,

  // the blend's frame release, passed on once the frame's last word is taken (N = 48 only)
  input  logic                 blend_frame_release,
  input  logic                 blend_frame_release_bank,
  output logic                 frame_release,
  output logic                 frame_release_bank
);

  localparam bit WIDE        = STRIPS > 2;
  localparam int MACROS      = WIDE ? 5 : 3;
  localparam int SLOTS       = 2 * STRIPS;
  localparam int SLOT_WORDS  = (1536 + MACROS - 1) / MACROS;
  localparam int SLOT_BITS   = $clog2(SLOTS);
  localparam int MACRO_BITS  = $clog2(MACROS);
  localparam int DEBT_BITS   = $clog2(2 * STRIPS + 1);
  localparam int REST_BITS   = WIDE ? 8 : 7;

  typedef logic [SLOT_BITS-1:0]  slot_t;
  typedef logic [MACRO_BITS-1:0] macro_t;

  logic reset_n_q;

  // framing of the accepted words
  logic        transfer;
  logic [1:0]  frames_pending;
  logic [1:0]  frames_pending_d;
  logic        frame_bank;
  logic [7:0]  frame_width;
  logic [7:0]  frame_height;
  logic [9:0]  word;
  logic [9:0]  word_d;
  logic [8:0]  strip;
  logic [6:0]  tile_row;
  logic [6:0]  last_tile_row;
  logic [9:0]  last_word;
  logic [8:0]  last_strip;
  logic        half_row;
  logic        word_end;
  logic        word_before_end;
  logic        tag_left_d;
  logic        tag_right_d;
  logic        row_end;
  logic        frame_end;
  slot_t       accept_slot;
  logic [2:0]  slots_used;
  logic [2:0]  slots_used_d;
  logic        ready_d;

  // next state with and without a transfer, so that the port only selects
  logic [1:0]  frames_idle;
  logic [1:0]  frames_taken;
  logic [2:0]  slots_idle;
  logic [2:0]  slots_taken;
  logic [1:0]  count_idle;
  logic [1:0]  count_taken;
  logic        ready_idle;
  logic        ready_taken;

  // two input words, loaded straight from the pins
  logic [1:0]        input_count;
  logic [1:0]        input_count_d;
  logic              input_write_pointer;
  logic              input_read_pointer;
  logic [1:0]        input_clk;
  logic [75:0]       input_data      [2];
  slot_t             input_slot      [2];
  logic              input_tag_left  [2];
  logic              input_tag_right [2];
  logic              input_last      [2];

  // pixel i of a strip goes to macro i mod 3 (5) at offset i div 3 (5)
  logic              pop;
  macro_t            left_macro;
  macro_t            right_macro;
  logic [8:0]        left_offset;
  logic [8:0]        right_offset;
  logic [10:0]       left_address;
  logic [10:0]       right_address;

  // two-entry write register of each macro
  logic [MACROS-1:0]        push;
  logic [MACROS-1:0]        write;
  logic [MACROS-1:0]        room;
  logic [MACROS-1:0][1:0]   queue_count;
  logic [MACROS-1:0]        queue_write_pointer;
  logic [MACROS-1:0]        queue_read_pointer;
  logic [MACROS-1:0][1:0]   queue_clk;
  logic [10:0]              queue_address [MACROS][2];
  logic [37:0]              queue_data    [MACROS][2];
  logic                     queue_tag     [MACROS][2];
  logic [MACROS-1:0][10:0]  push_address;
  logic [MACROS-1:0][37:0]  push_data;
  logic [MACROS-1:0]        push_tag;
  logic [MACROS-1:0][10:0]  write_address;
  logic [MACROS-1:0]        write_tag;

  // complete strips
  logic [MACROS-1:0]  macro_done;
  logic [MACROS-1:0]  macro_done_d;
  logic        strip_complete;
  logic [2:0]  complete_count;
  logic [2:0]  complete_count_d;
  logic [SLOT_BITS-1:0] retire_amount;
  slot_t       read_slot;
  logic        blend_buffer;

  // blend read
  logic        read_stage1_valid;
  slot_t       read_stage1_slot;
  logic [3:0]  read_stage1_third;
  logic [REST_BITS-1:0] read_stage1_rest;
  logic        read_stage2_valid;
  macro_t      read_stage2_macro;
  logic [10:0] read_stage2_address;
  logic        read_stage3_valid;
  macro_t      read_stage3_macro;
  logic [MACROS-1:0] read_now;
  logic        pixel_clk;
  logic [MACROS-1:0][38:0] ram_data;

  // early strips of a frame that has not started (N = 48)
  logic        early;
  logic        early_room_idle;
  logic        early_room_taken;
  logic        row_skip;
  logic        frame_end_skip;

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
  assign frame_width     = bank[frame_bank].frame_width;
  assign frame_height    = bank[frame_bank].frame_height;
  assign last_tile_row   = 7'((frame_height - 8'd1) >> 1);
  assign half_row        = !early && frame_height[0] && tile_row == last_tile_row;
  assign last_word       = half_row ? 10'd511 : 10'd767;
  assign last_strip      = 9'(frame_width) + 9'(STRIPS - 2);
  assign word_end        = word == last_word;
  assign word_before_end = word == last_word - 10'd1;
  assign row_end         = !early && word_end && strip == last_strip;
  assign frame_end       = row_end && tile_row == last_tile_row;

  // a pixel is the last of its macro in the strip when it is one of the strip's last MACROS pixels
  if (WIDE) begin : g_tags_five
    assign tag_left_d  = word_end || word_before_end;
    assign tag_right_d = word_end || word_before_end || word == last_word - 10'd2;
  end else begin : g_tags_three
    assign tag_left_d  = word_end;
    assign tag_right_d = word_end || word_before_end;
  end

  assign frames_idle  = frames_pending + 2'(frame_start);
  assign frames_taken = frames_idle - 2'(frame_end) - 2'(row_skip && frame_end_skip);
  assign slots_idle   = slots_used - 3'(retire_amount);
  assign slots_taken  = slots_idle + 3'(word == 10'd0);
  assign count_idle   = input_count - 2'(pop);
  assign count_taken  = count_idle + 2'd1;

  // the first word of a strip is taken only into a free slot
  assign ready_idle  = (frames_idle != 2'd0 || early_room_idle) && count_idle != 2'd2
                     && (word != 10'd0 || slots_idle != 3'(SLOTS));
  assign ready_taken = (frames_taken != 2'd0 || early_room_taken) && count_taken != 2'd2
                     && (!word_end || slots_taken != 3'(SLOTS));

  assign transfer         = acc_in_valid && acc_in_ready;

  function automatic slot_t next_slot(input slot_t slot);
    return (WIDE && slot == slot_t'(SLOTS - 1)) ? slot_t'(0) : slot + 1'b1;
  endfunction

  // Early strips are full height and hold no row end, because the frame's size is not known before
  // its frame_start. Where a one-tile frame took all of them, its first row ends at its frame_start.
  if (WIDE) begin : g_early
    logic [8:0] strip_taken;
    logic       started;

    assign early            = frames_pending == 2'd0 && !frame_start;
    assign strip_taken      = word_end ? (row_end ? 9'd0 : strip + 9'd1) : strip;
    assign early_room_idle  = started && strip < 9'(STRIPS);
    assign early_room_taken = started && strip_taken < 9'(STRIPS);
    assign row_skip         = frame_start && strip == 9'(STRIPS) && last_strip == 9'(STRIPS - 1);
    assign frame_end_skip   = last_tile_row == 7'd0;

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        started <= 1'b0;
      end else if (frame_start) begin
        started <= 1'b1;
      end
    end

    early_started : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      transfer && early |-> started)
      else $error("early accumulator strip taken before the first frame since reset");

    early_count : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      transfer && early |-> strip < 9'(STRIPS) && tile_row == 7'd0)
      else $error("early accumulator word beyond the first %0d strips", STRIPS);

    skip_idle : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      row_skip |-> !transfer)
      else $error("accumulator word taken in the cycle of a row end at frame start");
  end else begin : g_no_early
    assign early            = 1'b0;
    assign early_room_idle  = 1'b0;
    assign early_room_taken = 1'b0;
    assign row_skip         = 1'b0;
    assign frame_end_skip   = 1'b0;
  end

  assign frames_pending_d = (transfer || row_skip) ? frames_taken : frames_idle;
  assign word_d           = transfer ? (word_end ? 10'd0 : word + 10'd1) : word;
  assign slots_used_d     = transfer ? slots_taken : slots_idle;
  assign input_count_d    = transfer ? count_taken : count_idle;
  assign ready_d          = transfer ? ready_taken : ready_idle;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      acc_in_ready        <= 1'b0;
      frames_pending      <= '0;
      frame_bank          <= 1'b0;
      word                <= '0;
      strip               <= '0;
      tile_row            <= '0;
      accept_slot         <= '0;
      slots_used          <= '0;
      input_count         <= '0;
      input_write_pointer <= 1'b0;
      input_read_pointer  <= 1'b0;
    end else begin
      acc_in_ready   <= ready_d;
      frames_pending <= frames_pending_d;
      word           <= word_d;
      slots_used     <= slots_used_d;
      input_count    <= input_count_d;
      if (transfer) begin
        input_write_pointer <= !input_write_pointer;
      end
      if (pop) begin
        input_read_pointer <= !input_read_pointer;
      end
      if (transfer && word_end) begin
        strip       <= row_end ? 9'd0 : strip + 9'd1;
        accept_slot <= next_slot(accept_slot);
      end
      if (transfer && row_end) begin
        tile_row <= frame_end ? 7'd0 : tile_row + 7'd1;
      end
      if (transfer && frame_end) begin
        frame_bank <= !frame_bank;
      end
      if (row_skip) begin
        strip      <= 9'd0;
        tile_row   <= frame_end_skip ? 7'd0 : 7'd1;
        frame_bank <= frame_bank ^ frame_end_skip;
      end
    end
  end

  // input words
  for (genvar entry = 0; entry < 2; entry++) begin : g_input
    tde_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (transfer && input_write_pointer == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (input_clk[entry])
    );

    logic [75:0] data_q;
    slot_t       slot_q;
    logic        tag_left_q;
    logic        tag_right_q;

    always_ff @(posedge input_clk[entry]) begin
      data_q      <= acc_in_data;
      slot_q      <= accept_slot;
      tag_left_q  <= tag_left_d;
      tag_right_q <= tag_right_d;
    end

    assign input_data[entry]      = data_q;
    assign input_slot[entry]      = slot_q;
    assign input_tag_left[entry]  = tag_left_q;
    assign input_tag_right[entry] = tag_right_q;

    // with three macros the left tag marks the strip's last word as well
    if (WIDE) begin : g_last
      logic last_q;

      always_ff @(posedge input_clk[entry]) begin
        last_q <= word_end;
      end

      assign input_last[entry] = last_q;
    end else begin : g_last_tag
      assign input_last[entry] = tag_left_q;
    end
  end

  // split the pair over two macros, the position starting again after a strip's last word
  assign right_macro  = (left_macro == macro_t'(MACROS - 1)) ? macro_t'(0) : left_macro + macro_t'(1);
  assign right_offset = (left_macro == macro_t'(MACROS - 1)) ? left_offset + 9'd1 : left_offset;
  assign pop          = input_count != 2'd0 && room[left_macro] && room[right_macro];

  if (WIDE) begin : g_slot_base
    logic [10:0] slot_base;

    assign slot_base     = 11'(SLOT_WORDS) * 11'(input_slot[input_read_pointer]);
    assign left_address  = slot_base + 11'(left_offset);
    assign right_address = slot_base + 11'(right_offset);
  end else begin : g_slot_field
    assign left_address  = {input_slot[input_read_pointer], left_offset};
    assign right_address = {input_slot[input_read_pointer], right_offset};
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      push[macro] = pop && (left_macro == macro_t'(macro) || right_macro == macro_t'(macro));
      if (left_macro == macro_t'(macro)) begin
        push_address[macro] = left_address;
        push_data[macro]    = input_data[input_read_pointer][37:0];
        push_tag[macro]     = input_tag_left[input_read_pointer];
      end else begin
        push_address[macro] = right_address;
        push_data[macro]    = input_data[input_read_pointer][75:38];
        push_tag[macro]     = input_tag_right[input_read_pointer];
      end
    end
  end

  // the left pixel moves on by two macros
  if (WIDE) begin : g_walk_five
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        left_macro  <= '0;
        left_offset <= '0;
      end else if (pop && input_last[input_read_pointer]) begin
        left_macro  <= '0;
        left_offset <= '0;
      end else if (pop) begin
        left_macro  <= (left_macro >= macro_t'(MACROS - 2)) ? left_macro - macro_t'(MACROS - 2) : left_macro + macro_t'(2);
        left_offset <= (left_macro >= macro_t'(MACROS - 2)) ? left_offset + 9'd1 : left_offset;
      end
    end
  end else begin : g_walk_three
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        left_macro  <= '0;
        left_offset <= '0;
      end else if (pop && input_last[input_read_pointer]) begin
        left_macro  <= '0;
        left_offset <= '0;
      end else if (pop) begin
        left_macro  <= (left_macro == 2'd0) ? 2'd2 : left_macro - 2'd1;
        left_offset <= (left_macro == 2'd0) ? left_offset : left_offset + 9'd1;
      end
    end
  end

  // write registers, a blend read always wins the macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_queue
    assign read_now[macro]      = read_stage2_valid && read_stage2_macro == macro_t'(macro);
    assign write[macro]         = queue_count[macro] != 2'd0 && !read_now[macro];
    assign room[macro]          = queue_count[macro] != 2'd2 || write[macro];
    assign write_address[macro] = queue_address[macro][queue_read_pointer[macro]];
    assign write_tag[macro]     = queue_tag[macro][queue_read_pointer[macro]];

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      tde_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (push[macro] && queue_write_pointer[macro] == 1'(entry)),
        .scan_en   (scan_en),
        .gated_clk (queue_clk[macro][entry])
      );

      logic [10:0] address_q;
      logic [37:0] data_q;
      logic        tag_q;

      always_ff @(posedge queue_clk[macro][entry]) begin
        address_q <= push_address[macro];
        data_q    <= push_data[macro];
        tag_q     <= push_tag[macro];
      end

      assign queue_address[macro][entry] = address_q;
      assign queue_data[macro][entry]    = data_q;
      assign queue_tag[macro][entry]     = tag_q;
    end

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        queue_count[macro]         <= '0;
        queue_write_pointer[macro] <= 1'b0;
        queue_read_pointer[macro]  <= 1'b0;
      end else begin
        queue_count[macro] <= queue_count[macro] + 2'(push[macro]) - 2'(write[macro]);
        if (push[macro]) begin
          queue_write_pointer[macro] <= !queue_write_pointer[macro];
        end
        if (write[macro]) begin
          queue_read_pointer[macro] <= !queue_read_pointer[macro];
        end
      end
    end

    tde_acc_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (read_now[macro] || write[macro]),
      .write      (write[macro]),
      .address    (read_now[macro] ? read_stage2_address : write_address[macro]),
      .write_data ({1'b0, queue_data[macro][queue_read_pointer[macro]]}),
      .read_data  (ram_data[macro])
    );
  end

  // a strip is complete once each macro has written its last pixel of it
  assign macro_done_d     = macro_done | (write & write_tag);
  assign strip_complete   = &macro_done_d;
  assign complete_count_d = complete_count + 3'(strip_complete) - 3'(retire_amount);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      macro_done     <= '0;
      complete_count <= '0;
      blend_buffer   <= 1'b0;
    end else begin
      macro_done     <= strip_complete ? '0 : macro_done_d;
      complete_count <= complete_count_d;
      if (acc_tile_done) begin
        blend_buffer <= !blend_buffer;
      end
    end
  end

  // read address, row v and column u of a strip hold pixel 32 v + u
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_stage1_valid <= 1'b0;
      read_stage2_valid <= 1'b0;
      read_stage3_valid <= 1'b0;
    end else begin
      read_stage1_valid <= acc_read;
      read_stage2_valid <= read_stage1_valid;
      read_stage3_valid <= read_stage2_valid;
    end
  end

  if (WIDE) begin : g_five
    logic [DEBT_BITS-1:0] debt;
    logic [DEBT_BITS:0]   owed;
    logic [DEBT_BITS-1:0] debt_d;
    logic [2:0]           request;
    logic [3:0]           read_slot_sum;
    logic [3:0]           strip_slot_sum;
    logic [10:0]          read_stage2_base;
    logic [1:0]           release_held;
    logic [1:0]           release_held_d;
    logic [1:0]           release_free;
    logic [1:0]           counting;

    // Retirements that the blend asks for are owed until their strips are complete. Only a tile
    // without gain can leave one owed, since every other tile waits for its strips, and such a
    // tile starts only while at most S are owed, so the count stays within 2S.
    assign request       = acc_tile_done ? (buffer_tile[blend_buffer].last_column ? 3'(STRIPS) : 3'd1) : 3'd0;
    assign owed          = (DEBT_BITS + 1)'(debt) + (DEBT_BITS + 1)'(request);
    assign retire_amount = (owed > (DEBT_BITS + 1)'(complete_count)) ? complete_count : 3'(owed);
    assign debt_d        = DEBT_BITS'(owed - (DEBT_BITS + 1)'(retire_amount));
    assign read_slot_sum = 4'(read_slot) + 4'(retire_amount);

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        debt           <= '0;
        acc_tile_ready <= 1'b0;
        acc_tile_room  <= 1'b0;
        read_slot      <= '0;
      end else begin
        debt           <= debt_d;
        acc_tile_ready <= debt_d == '0 && complete_count_d >= 3'(STRIPS);
        acc_tile_room  <= debt_d <= DEBT_BITS'(STRIPS);
        read_slot      <= slot_t'(read_slot_sum >= 4'(SLOTS) ? read_slot_sum - 4'(SLOTS) : read_slot_sum);
      end
    end

    // 32 v + u = 160 (v div 5) + r with r = 32 (v mod 5) + u, so the division by five is split
    // over two stages, each with one small table
    assign strip_slot_sum = 4'(read_slot) + 4'(acc_read_column[6:5]);

    always_ff @(posedge clk) begin
      read_stage1_slot    <= slot_t'(strip_slot_sum >= 4'(SLOTS) ? strip_slot_sum - 4'(SLOTS) : strip_slot_sum);
      read_stage1_third   <= 4'(acc_read_row / 6'd5);
      read_stage1_rest    <= {3'(acc_read_row % 6'd5), acc_read_column[4:0]};
      read_stage2_macro   <= macro_t'(read_stage1_rest % 8'd5);
      read_stage2_address <= read_stage2_base + 11'({read_stage1_third, 5'(read_stage1_rest / 8'd5)});
      read_stage3_macro   <= read_stage2_macro;
    end

    assign read_stage2_base = 11'(SLOT_WORDS) * 11'(read_stage1_slot);

    // The bank of a frame gives the window its size until the frame's last word, so the window
    // holds the blend's release of a frame that it still counts.
    assign counting[0]    = (frames_pending != 2'd0 && !frame_bank) || frames_pending == 2'd2;
    assign counting[1]    = (frames_pending != 2'd0 && frame_bank) || frames_pending == 2'd2;
    assign release_held_d = release_held | (2'(blend_frame_release) << blend_frame_release_bank);
    assign release_free   = release_held_d & ~counting;

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        release_held       <= '0;
        frame_release      <= 1'b0;
        frame_release_bank <= 1'b0;
      end else begin
        release_held       <= release_held_d & ~(release_free[0] ? 2'b01 : release_free);
        frame_release      <= release_free != 2'b00;
        frame_release_bank <= !release_free[0];
      end
    end

    debt_bound : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      owed <= (DEBT_BITS + 1)'(2 * STRIPS))
      else $error("accumulator window owes %0d retirements, more than %0d", owed, 2 * STRIPS);

    no_owed_read : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      acc_read |-> debt == '0)
      else $error("blend reads the accumulator while the window owes %0d retirements", debt);

    release_done : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      frame_release |-> !counting[frame_release_bank])
      else $error("frame released on bank %0d while the window still counts its words", frame_release_bank);

    held_once : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      blend_frame_release |-> !release_held[blend_frame_release_bank])
      else $error("bank %0d released twice by the blend", blend_frame_release_bank);
  end else begin : g_three
    assign retire_amount = acc_tile_done ? (buffer_tile[blend_buffer].last_column ? 2'(STRIPS) : 2'd1) : 2'd0;
    assign acc_tile_room = 1'b0;

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        acc_tile_ready <= 1'b0;
        read_slot      <= '0;
      end else begin
        acc_tile_ready <= complete_count_d >= 3'(STRIPS);
        read_slot      <= read_slot + retire_amount;
      end
    end

    always_ff @(posedge clk) begin
      read_stage1_slot    <= read_slot + acc_read_column[6:5];
      read_stage1_third   <= 4'(acc_read_row / 6'd3);
      read_stage1_rest    <= {2'(acc_read_row % 6'd3), acc_read_column[4:0]};
      read_stage2_macro   <= 2'(read_stage1_rest % 7'd3);
      read_stage2_address <= {read_stage1_slot, read_stage1_third, 5'(read_stage1_rest / 7'd3)};
      read_stage3_macro   <= read_stage2_macro;
    end

    assign frame_release      = blend_frame_release;
    assign frame_release_bank = blend_frame_release_bank;
  end

  tde_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (read_stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    acc_read_pixel <= ram_data[read_stage3_macro][37:0];
  end

  // checks
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_check
    no_collision : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      !(read_now[macro] && write[macro]))
      else $error("accumulator macro %0d read and written in one cycle", macro);

    one_strip_end : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
      write[macro] && write_tag[macro] |-> !macro_done[macro])
      else $error("accumulator macro %0d ends a strip twice", macro);
  end

  read_complete : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    acc_read |-> 3'(acc_read_column[6:5]) < complete_count)
    else $error("blend reads strip %0d of the tile, which is not complete", acc_read_column[6:5]);

  retire_complete : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    3'(retire_amount) <= complete_count)
    else $error("accumulator strip retired before it is complete");

  slot_free : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    transfer && word == 10'd0 |-> slots_used < 3'(SLOTS))
    else $error("accumulator strip taken without a free slot");

  input_room : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    transfer |-> input_count != 2'd2)
    else $error("accumulator input register overrun");

  frame_order : assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed)
    frame_start |-> frame_start_bank == (frame_bank ^ (frames_pending != 2'd0)))
    else $error("frame started on an unexpected bank");

endmodule
