// Camera lane from the pins to the row window, with and without the chroma load condition.
module capture_chroma_miter (
  input logic        pclk,
  input logic        core_clk,
  input logic        pclk_rst_n,
  input logic        core_rst_n,
  input logic        clear,
  input logic [7:0]  cam_data,
  input logic        cam_hsync,
  input logic        cam_vsync,
  input logic [23:0] fill
);

  // ORIGINAL
  logic        wr_en_a;
  logic [17:0] wr_data_a;
  logic        valid_a;
  logic        pop_a;
  logic [17:0] rd_data_a;
  logic        win_we_a;
  logic        win_bank_a;
  logic [8:0]  win_addr_a;
  logic [31:0] win_data_a;
  logic        frame_start_a;
  logic [9:0]  row_head_a;
  logic [9:0]  row_done_a;
  logic        short_a;
  logic        long_a;

  cam_capture u_capture_a (
    .pclk, .rst_n(pclk_rst_n), .cam_data, .cam_hsync, .cam_vsync, .wr_en(wr_en_a), .wr_data(wr_data_a)
  );

  cam_fifo #(.WIDTH(18)) u_fifo_a (
    .wr_clk(pclk), .wr_rst_n(pclk_rst_n), .wr_en(wr_en_a), .wr_data(wr_data_a), .rd_clk(core_clk),
    .rd_rst_n(core_rst_n), .rd_clear(clear), .rd_en(pop_a), .rd_data(rd_data_a), .rd_valid(valid_a)
  );

  decimator u_decimator_a (
    .clk(core_clk), .rst_n(core_rst_n), .clear, .scan_en(1'b0), .fifo_valid(valid_a), .fifo_data(rd_data_a),
    .fifo_pop(pop_a), .fill, .win_we(win_we_a), .win_bank(win_bank_a), .win_addr(win_addr_a), .win_data(win_data_a),
    .frame_start(frame_start_a), .row_head(row_head_a), .row_done(row_done_a), .short_line(short_a), .long_line(long_a)
  );

  // MUTANT
  logic        wr_en_b;
  logic [17:0] wr_data_b;
  logic        valid_b;
  logic        pop_b;
  logic [17:0] rd_data_b;
  logic        win_we_b;
  logic        win_bank_b;
  logic [8:0]  win_addr_b;
  logic [31:0] win_data_b;
  logic        frame_start_b;
  logic [9:0]  row_head_b;
  logic [9:0]  row_done_b;
  logic        short_b;
  logic        long_b;

  cam_capture_mutant u_capture_b (
    .pclk, .rst_n(pclk_rst_n), .cam_data, .cam_hsync, .cam_vsync, .wr_en(wr_en_b), .wr_data(wr_data_b)
  );

  cam_fifo #(.WIDTH(18)) u_fifo_b (
    .wr_clk(pclk), .wr_rst_n(pclk_rst_n), .wr_en(wr_en_b), .wr_data(wr_data_b), .rd_clk(core_clk),
    .rd_rst_n(core_rst_n), .rd_clear(clear), .rd_en(pop_b), .rd_data(rd_data_b), .rd_valid(valid_b)
  );

  decimator u_decimator_b (
    .clk(core_clk), .rst_n(core_rst_n), .clear, .scan_en(1'b0), .fifo_valid(valid_b), .fifo_data(rd_data_b),
    .fifo_pop(pop_b), .fill, .win_we(win_we_b), .win_bank(win_bank_b), .win_addr(win_addr_b), .win_data(win_data_b),
    .frame_start(frame_start_b), .row_head(row_head_b), .row_done(row_done_b), .short_line(short_b), .long_line(long_b)
  );

  // OUTPUTS
  // The window takes bank, address and data only with win_we.
  always @(*) begin
    assert (win_we_a == win_we_b);
    if (win_we_a) assert (win_bank_a == win_bank_b && win_addr_a == win_addr_b && win_data_a == win_data_b);
    assert (frame_start_a == frame_start_b);
    assert (row_head_a == row_head_b);
    assert (row_done_a == row_done_b);
    assert (short_a == short_b);
    assert (long_a == long_b);
  end

  // REGISTER PAIRS
  // The copies start with equal registers and stay equal wherever a value is used. The chroma
  // register may differ while no chroma byte is held, a held or stored marker in its low 16 bits,
  // each group sum before the word that starts it, and win_data without win_we. The clock gates
  // are open in reset, so the sums and win_data load from either copy's values there.
  logic pclk_seen = 1'b0;
  logic core_seen = 1'b0;

  always @(posedge pclk) pclk_seen <= 1'b1;
  always @(posedge core_clk) core_seen <= 1'b1;

  `define PAIRS(check) \
    check (u_capture_a.capture_data == u_capture_b.capture_data); \
    check (u_capture_a.capture_hsync == u_capture_b.capture_hsync); \
    check (u_capture_a.capture_vsync == u_capture_b.capture_vsync); \
    check (u_capture_a.hsync_last == u_capture_b.hsync_last); \
    check (u_capture_a.vsync_last == u_capture_b.vsync_last); \
    check (u_capture_a.line_open == u_capture_b.line_open); \
    check (u_capture_a.chroma_held == u_capture_b.chroma_held); \
    check (!u_capture_a.chroma_held || u_capture_a.chroma == u_capture_b.chroma); \
    check (u_capture_a.frame_pending == u_capture_b.frame_pending); \
    check (u_capture_a.wr_en == u_capture_b.wr_en); \
    check (u_capture_a.entry_kind == u_capture_b.entry_kind); \
    check (!(u_capture_a.wr_en && u_capture_a.entry_kind == 2'd0) || u_capture_a.entry_word == u_capture_b.entry_word); \
    check (u_fifo_a.wr_bin == u_fifo_b.wr_bin); \
    check (u_fifo_a.wr_gray == u_fifo_b.wr_gray); \
    check (u_fifo_a.rd_bin == u_fifo_b.rd_bin); \
    check (u_fifo_a.rd_gray == u_fifo_b.rd_gray); \
    check (u_fifo_a.u_sync_rd_pointer.stage1 == u_fifo_b.u_sync_rd_pointer.stage1); \
    check (u_fifo_a.u_sync_rd_pointer.stage2 == u_fifo_b.u_sync_rd_pointer.stage2); \
    check (u_fifo_a.u_sync_wr_pointer.stage1 == u_fifo_b.u_sync_wr_pointer.stage1); \
    check (u_fifo_a.u_sync_wr_pointer.stage2 == u_fifo_b.u_sync_wr_pointer.stage2); \
    for (int i = 0; i < 16; i++) check (u_fifo_a.storage[i][17:16] == u_fifo_b.storage[i][17:16]); \
    for (int i = 0; i < 16; i++) check (u_fifo_a.storage[i][17:16] != 2'd0 || u_fifo_a.storage[i] == u_fifo_b.storage[i]); \
    check (u_decimator_a.state == u_decimator_b.state); \
    check (u_decimator_a.held == u_decimator_b.held); \
    check (u_decimator_a.held_kind == u_decimator_b.held_kind); \
    check (u_decimator_a.held_kind != 2'd0 || u_decimator_a.held_chroma == u_decimator_b.held_chroma); \
    check (u_decimator_a.held_kind != 2'd0 || u_decimator_a.held_luma == u_decimator_b.held_luma); \
    check (u_decimator_a.frame_open == u_decimator_b.frame_open); \
    check (u_decimator_a.row_open == u_decimator_b.row_open); \
    check (u_decimator_a.group == u_decimator_b.group); \
    check (u_decimator_a.group == 3'd0 || u_decimator_a.luma_sum == u_decimator_b.luma_sum); \
    check (u_decimator_a.group < 3'd2 || u_decimator_a.chroma_now == u_decimator_b.chroma_now); \
    check (u_decimator_a.group == 3'd0 || u_decimator_a.chroma_next == u_decimator_b.chroma_next); \
    check (u_decimator_a.group < 3'd5 || u_decimator_a.y0 == u_decimator_b.y0); \
    check (u_decimator_a.word == u_decimator_b.word); \
    check (u_decimator_a.bank == u_decimator_b.bank); \
    check (u_decimator_a.row_base == u_decimator_b.row_base); \
    check (u_decimator_a.row_closing == u_decimator_b.row_closing); \
    check (u_decimator_a.pad_wait == u_decimator_b.pad_wait); \
    check (u_decimator_a.row_head == u_decimator_b.row_head); \
    check (u_decimator_a.row_done == u_decimator_b.row_done); \
    check (u_decimator_a.win_we == u_decimator_b.win_we); \
    check (u_decimator_a.win_bank == u_decimator_b.win_bank); \
    check (u_decimator_a.win_addr == u_decimator_b.win_addr); \
    check (!u_decimator_a.win_we || u_decimator_a.win_data == u_decimator_b.win_data); \
    check (u_decimator_a.frame_start == u_decimator_b.frame_start); \
    check (u_decimator_a.short_line == u_decimator_b.short_line); \
    check (u_decimator_a.long_line == u_decimator_b.long_line); \
    check (u_decimator_a.u_cg_entry.u_cell.open == u_decimator_b.u_cg_entry.u_cell.open); \
    check (u_decimator_a.u_cg_sum.u_cell.open == u_decimator_b.u_cg_sum.u_cell.open); \
    check (u_decimator_a.u_cg_write.u_cell.open == u_decimator_b.u_cg_write.u_cell.open);

  always @(*) begin
    if (!pclk_seen && !core_seen) begin
      assume (u_capture_a.chroma == u_capture_b.chroma);
      `PAIRS(assume)
    end
    `PAIRS(assert)
  end

endmodule
