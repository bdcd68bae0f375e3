// One camera lane from the pins to its row window.
module camera_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_pin_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        soft_reset,
  input  logic        cam_pclk,
  input  logic [7:0]  cam_data,
  input  logic        cam_hsync,
  input  logic        cam_vsync,
  input  logic [23:0] fill,
  output logic        frame_start,
  output logic [9:0]  row_head,
  output logic [9:0]  row_done,
  output logic        short_line,
  output logic        long_line,
  input  logic        rd_en_a,
  input  logic [8:0]  rd_addr_a,
  output logic [31:0] rd_data_a,
  input  logic        rd_en_b,
  input  logic [8:0]  rd_addr_b,
  output logic [31:0] rd_data_b
);

  // The PCLK tree starts at u_pclk_mux. The reset pin and the soft reset assert the PCLK
  // domain reset asynchronously, and it is released on PCLK. On the core side the soft
  // reset is a synchronous clear of the FIFO read side and the decimator. Word w of row r
  // is at address (r div 2) mod 3 * 160 + w of bank r mod 2 (0 is A). With PCLK at
  // 74.25 MHz, row_done counts a row at most 92 ns (7.2 core cycles) after the PCLK edge
  // that samples the last byte of its word 159: two PCLK cycles to the FIFO, up to one
  // core cycle to the first synchronizer stage, and four core cycles from there.

  // PCLK TREE AND RESET
  // The soft reset is masked in test mode, so only the pin resets the PCLK domain while scan runs.
  logic pclk;
  logic pclk_reset_in_n;
  logic pclk_rst_n;

  clock_mux u_pclk_mux (
    .clk0   (cam_pclk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (pclk)
  );

  assign pclk_reset_in_n = core_rst_pin_n & ~(soft_reset & ~test_mode);

  reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_in_n  (pclk_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (pclk_rst_n)
  );

  // CAPTURE
  logic        fifo_wr_en;
  logic [17:0] fifo_wr_data;

  cam_capture u_capture (
    .pclk      (pclk),
    .rst_n     (pclk_rst_n),
    .cam_data  (cam_data),
    .cam_hsync (cam_hsync),
    .cam_vsync (cam_vsync),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data)
  );

  // CLOCK CROSSING
  logic        fifo_valid;
  logic        fifo_pop;
  logic [17:0] fifo_rd_data;

  cam_fifo #(
    .WIDTH (18)
  ) u_fifo (
    .wr_clk   (pclk),
    .wr_rst_n (pclk_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (soft_reset),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_rd_data),
    .rd_valid (fifo_valid)
  );

  // DECIMATION
  logic        win_we;
  logic        win_bank;
  logic [8:0]  win_addr;
  logic [31:0] win_data;

  decimator u_decimator (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .clear       (soft_reset),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_rd_data),
    .fifo_pop    (fifo_pop),
    .fill        (fill),
    .win_we      (win_we),
    .win_bank    (win_bank),
    .win_addr    (win_addr),
    .win_data    (win_data),
    .frame_start (frame_start),
    .row_head    (row_head),
    .row_done    (row_done),
    .short_line  (short_line),
    .long_line   (long_line)
  );

  // ROW WINDOW
  window u_window (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .wr_en     (win_we),
    .wr_bank   (win_bank),
    .wr_addr   (win_addr),
    .wr_data   (win_data),
    .rd_en_a   (rd_en_a),
    .rd_addr_a (rd_addr_a),
    .rd_data_a (rd_data_a),
    .rd_en_b   (rd_en_b),
    .rd_addr_b (rd_addr_b),
    .rd_data_b (rd_data_b)
  );

endmodule
