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
  input  logic                 acc_tile_done
);

  localparam int SLOTS = 4;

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
  logic        row_end;
  logic        frame_end;
  logic [1:0]  accept_slot;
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
  logic [1:0]        input_slot      [2];
  logic              input_tag_left  [2];
  logic              input_tag_right [2];

  // pixel i of a strip goes to macro i mod 3 at offset i div 3
  logic              pop;
  logic [1:0]        left_macro;
  logic [1:0]        right_macro;
  logic [8:0]        left_offset;
  logic [8:0]        right_offset;

  // two-entry write register of each macro
  logic [2:0]             push;
  logic [2:0]             write;
  logic [2:0]             room;
  logic [2:0][1:0]        queue_count;
  logic [2:0]             queue_write_pointer;
  logic [2:0]             queue_read_pointer;
  logic [2:0][1:0]        queue_clk;
  logic [10:0]            queue_address [3][2];
  logic [37:0]            queue_data    [3][2];
  logic                   queue_tag     [3][2];
  logic [2:0][10:0]       push_address;
  logic [2:0][37:0]       push_data;
  logic [2:0]             push_tag;
  logic [2:0][10:0]       write_address;
  logic [2:0]             write_tag;

  // complete strips
  logic [2:0]  macro_done;
  logic [2:0]  macro_done_d;
  logic        strip_complete;
  logic [2:0]  complete_count;
  logic [2:0]  complete_count_d;
  logic [1:0]  retire_amount;
  logic [1:0]  read_slot;
  logic        blend_buffer;

  // blend read
  logic        read_stage1_valid;
  logic [1:0]  read_stage1_slot;
  logic [3:0]  read_stage1_third;
  logic [6:0]  read_stage1_rest;
  logic        read_stage2_valid;
  logic [1:0]  read_stage2_macro;
  logic [10:0] read_stage2_address;
  logic        read_stage3_valid;
  logic [1:0]  read_stage3_macro;
  logic [2:0]  read_now;
  logic        pixel_clk;
  logic [2:0][38:0] ram_data;

  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
  end

  // The checks arm one cycle after the first reset. reset_n_q can start high from a random
  // state, and disable iff reads the values after the clock edge.
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n_q === 1'b0)
      reset_seen <= 1'b1;
    checks_armed <= reset_seen;
  end

  // framing by count
  assign frame_width     = bank[frame_bank].frame_width;
  assign frame_height    = bank[frame_bank].frame_height;
  assign last_tile_row   = 7'((frame_height - 8'd1) >> 1);
  assign half_row        = frame_height[0] && tile_row == last_tile_row;
  assign last_word       = half_row ? 10'd511 : 10'd767;
  assign last_strip      = 9'(frame_width) + 9'(STRIPS - 2);
  assign word_end        = word == last_word;
  assign word_before_end = word == last_word - 10'd1;
  assign row_end         = word_end && strip == last_strip;
  assign frame_end       = row_end && tile_row == last_tile_row;

  assign frames_idle  = frames_pending + 2'(frame_start);
  assign frames_taken = frames_idle - 2'(frame_end);
  assign slots_idle   = slots_used - 3'(retire_amount);
  assign slots_taken  = slots_idle + 3'(word == 10'd0);
  assign count_idle   = input_count - 2'(pop);
  assign count_taken  = count_idle + 2'd1;

  // the first word of a strip is taken only into a free slot
  assign ready_idle  = frames_idle != 2'd0 && count_idle != 2'd2
                     && (word != 10'd0 || slots_idle != 3'(SLOTS));
  assign ready_taken = frames_taken != 2'd0 && count_taken != 2'd2
                     && (!word_end || slots_taken != 3'(SLOTS));

  assign transfer         = acc_in_valid && acc_in_ready;
  assign frames_pending_d = transfer ? frames_taken : frames_idle;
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
        accept_slot <= accept_slot + 2'd1;
      end
      if (transfer && row_end) begin
        tile_row <= frame_end ? 7'd0 : tile_row + 7'd1;
      end
      if (transfer && frame_end) begin
        frame_bank <= !frame_bank;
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
    logic [1:0]  slot_q;
    logic        tag_left_q;
    logic        tag_right_q;

    always_ff @(posedge input_clk[entry]) begin
      data_q      <= acc_in_data;
      slot_q      <= accept_slot;
      tag_left_q  <= word_end;
      tag_right_q <= word_end || word_before_end;
    end

    assign input_data[entry]      = data_q;
    assign input_slot[entry]      = slot_q;
    assign input_tag_left[entry]  = tag_left_q;
    assign input_tag_right[entry] = tag_right_q;
  end

  // split the pair over two macros, the position starting again after a strip's last word
  assign right_macro  = (left_macro == 2'd2) ? 2'd0 : left_macro + 2'd1;
  assign right_offset = (left_macro == 2'd2) ? left_offset + 9'd1 : left_offset;
  assign pop          = input_count != 2'd0 && room[left_macro] && room[right_macro];

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      push[macro] = pop && (left_macro == 2'(macro) || right_macro == 2'(macro));
      if (left_macro == 2'(macro)) begin
        push_address[macro] = {input_slot[input_read_pointer], left_offset};
        push_data[macro]    = input_data[input_read_pointer][37:0];
        push_tag[macro]     = input_tag_left[input_read_pointer];
      end else begin
        push_address[macro] = {input_slot[input_read_pointer], right_offset};
        push_data[macro]    = input_data[input_read_pointer][75:38];
        push_tag[macro]     = input_tag_right[input_read_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      left_macro  <= '0;
      left_offset <= '0;
    end else if (pop && input_tag_left[input_read_pointer]) begin
      left_macro  <= '0;
      left_offset <= '0;
    end else if (pop) begin
      left_macro  <= (left_macro == 2'd0) ? 2'd2 : left_macro - 2'd1;
      left_offset <= (left_macro == 2'd0) ? left_offset : left_offset + 9'd1;
    end
  end

  // write registers, a blend read always wins the macro
  for (genvar macro = 0; macro < 3; macro++) begin : g_queue
    assign read_now[macro]      = read_stage2_valid && read_stage2_macro == 2'(macro);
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
  assign retire_amount    = acc_tile_done ? (buffer_tile[blend_buffer].last_column ? 2'(STRIPS) : 2'd1) : 2'd0;
  assign complete_count_d = complete_count + 3'(strip_complete) - 3'(retire_amount);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      macro_done     <= '0;
      complete_count <= '0;
      acc_tile_ready <= 1'b0;
      read_slot      <= '0;
      blend_buffer   <= 1'b0;
    end else begin
      macro_done     <= strip_complete ? 3'd0 : macro_done_d;
      complete_count <= complete_count_d;
      acc_tile_ready <= complete_count_d >= 3'(STRIPS);
      read_slot      <= read_slot + retire_amount;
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

  always_ff @(posedge clk) begin
    read_stage1_slot    <= read_slot + acc_read_column[6:5];
    read_stage1_third   <= 4'(acc_read_row / 6'd3);
    read_stage1_rest    <= {2'(acc_read_row % 6'd3), acc_read_column[4:0]};
    read_stage2_macro   <= 2'(read_stage1_rest % 7'd3);
    read_stage2_address <= {read_stage1_slot, read_stage1_third, 5'(read_stage1_rest / 7'd3)};
    read_stage3_macro   <= read_stage2_macro;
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
  for (genvar macro = 0; macro < 3; macro++) begin : g_check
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
