module acc_queue_check (
  input logic clk,
  input logic reset_n
);

  wire checked;
  wire read_macro_repeated;
  wire queue_blocked;
  wire queue_full;
  wire queue_waiting;

  acc_queue_top u_top (
    .clk                 (clk),
    .reset_n             (reset_n),
    .checked             (checked),
    .read_macro_repeated (read_macro_repeated),
    .queue_blocked       (queue_blocked),
    .queue_full          (queue_full),
    .queue_waiting       (queue_waiting)
  );

  always @* begin
    if (checked) begin
      read_macro_moves : assert (!read_macro_repeated);
      queue_room : assert (!queue_blocked);
      queue_short : assert (!queue_full);
      pair_waits : cover (queue_waiting);
    end
  end

endmodule
