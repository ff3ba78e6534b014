module tde_tile_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         tb_write,
  input  logic         tb_write_buffer,
  input  logic [6:0]   tb_write_address,
  input  logic [255:0] tb_write_data,

  input  logic         blend_read,
  input  logic         blend_read_buffer,
  input  logic [6:0]   blend_read_address,
  output logic [255:0] blend_read_word,

  input  logic         load_request,
  input  logic         load_buffer,
  input  logic [6:0]   load_address,
  output logic         load_grant,
  output logic [255:0] load_word
);

  logic              reset_n_q;
  logic              collision;
  logic              write_late;
  logic              write_now;
  logic [1:0]        write_here;
  logic [1:0]        blend_here;
  logic [1:0]        load_here;
  logic [1:0]        enable;
  logic [1:0][6:0]   address;
  logic [1:0][255:0] read_data;
  logic [7:0]        blend_buffer_q;
  logic [7:0]        load_buffer_q;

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

  // A detector write that meets a blend read of its buffer goes in one cycle
  // later. The detector holds the word for that cycle, and both writes and
  // blend reads come at least eight cycles apart.
  assign collision = tb_write && blend_read && tb_write_buffer == blend_read_buffer;
  assign write_now = write_late || (tb_write && !collision);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_late <= 1'b0;
    end else begin
      write_late <= collision;
    end
  end

  // blend read first, detector write second, sub-block load in the cycles left
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    assign write_here[index] = write_now && tb_write_buffer == 1'(index);
    assign blend_here[index] = blend_read && blend_read_buffer == 1'(index);
    assign load_here[index]  = load_request && load_buffer == 1'(index) && !write_here[index] && !blend_here[index];
    assign enable[index]     = write_here[index] || blend_here[index] || load_here[index];
    assign address[index]    = blend_here[index] ? blend_read_address
                             : write_here[index] ? tb_write_address
                             : load_address;

    tde_tile_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable[index]),
      .write      (write_here[index]),
      .address    ({1'b0, address[index]}),
      .write_data (tb_write_data),
      .read_data  (read_data[index])
    );
  end

  assign load_grant = |load_here;

  // read data returns in the next cycle, with a copy of each select for every pixel of the word
  always_ff @(posedge clk) begin
    blend_buffer_q <= {8{blend_read_buffer}};
    load_buffer_q  <= {8{load_buffer}};
  end

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel
    assign blend_read_word[32*pixel +: 32] = read_data[blend_buffer_q[pixel]][32*pixel +: 32];
    assign load_word[32*pixel +: 32]       = read_data[load_buffer_q[pixel]][32*pixel +: 32];
  end

  // a late write meets neither a new write nor a blend read of its buffer
  assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed) write_late |-> !tb_write);
  assert property (@(posedge clk) disable iff (reset_n_q !== 1'b1 || !checks_armed) write_late && blend_read |-> blend_read_buffer != tb_write_buffer);

endmodule
