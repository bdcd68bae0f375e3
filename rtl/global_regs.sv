// Block-level registers, lane counters and interrupt.
module global_regs #(
  parameter int RECIP_PIPES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,
  output logic        timer_enable,
  output logic [23:0] frame_period,
  output logic [15:0] fsync_width,
  output logic [3:0]  fsync_enable,
  output logic [3:0]  lane_reset,
  output logic [23:0] fill,
  output logic [79:0] corner_origin,
  input  logic [15:0] frame_count,
  input  logic        frame_sync,
  input  logic [3:0]  short_line,
  input  logic [3:0]  long_line,
  input  logic [39:0] row_head,
  input  logic [39:0] row_done,
  input  logic [3:0]  unit_done,
  input  logic [3:0]  unit_overrun,
  input  logic [3:0]  unit_late,
  output logic        irq
);

  // The slice acknowledges every address from 0x000 to 0x0FF one cycle after rb_req,
  // and a write takes effect in that same cycle. It never signals an error.
  // The configuration registers, counters and IRQ_STATUS load through their own clock gates.

  localparam logic [31:0] BLOCK_ID = 32'h4245_5600 + 32'(RECIP_PIPES);

  // DECODE
  logic        hit;
  logic        write;
  logic [5:0]  word;
  logic        ctrl_write;
  logic        period_write;
  logic        width_write;
  logic        status_write;
  logic        enable_write;
  logic        fill_write;
  logic [3:0]  origin_write;
  logic [3:0]  short_write;
  logic [3:0]  long_write;

  assign hit   = rb_req & (rb_addr[11:8] == 4'h0);
  assign write = hit & rb_we;
  assign word  = rb_addr[7:2];

  assign ctrl_write   = write & (word == 6'h01);
  assign period_write = write & (word == 6'h02);
  assign width_write  = write & (word == 6'h03);
  assign status_write = write & (word == 6'h05);
  assign enable_write = write & (word == 6'h06);
  assign fill_write   = write & (word == 6'h07);

  for (genvar c = 0; c < 4; c++) begin : g_origin_decode
    assign origin_write[c] = write & (word == 6'(8 + c));
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_decode
    assign short_write[n] = write & (word == 6'(16 + 4 * n));
    assign long_write[n]  = write & (word == 6'(17 + 4 * n));
  end

  // CTRL
  logic ctrl_clk;

  clock_gate u_cg_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (ctrl_write),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_enable <= 1'b0;
      fsync_enable <= '0;
      lane_reset   <= '0;
    end else begin
      timer_enable <= rb_wdata[0];
      fsync_enable <= rb_wdata[7:4];
      lane_reset   <= rb_wdata[11:8];
    end
  end

  // FRAME TIMING
  logic period_clk;
  logic width_clk;

  clock_gate u_cg_period (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (period_write),
    .scan_en (scan_en),
    .gclk    (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_period <= 24'd2_600_000;
    end else begin
      frame_period <= rb_wdata[23:0];
    end
  end

  clock_gate u_cg_width (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (width_write),
    .scan_en (scan_en),
    .gclk    (width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      fsync_width <= 16'd64;
    end else begin
      fsync_width <= rb_wdata[15:0];
    end
  end

  // FILL
  logic fill_clk;

  clock_gate u_cg_fill (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (fill_write),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 24'h80_8010;
    end else begin
      fill <= rb_wdata[23:0];
    end
  end

  // CORNER ORIGINS
  // Reset origins place the corners of a 640 x 640 image, held as {cy, cx}.
  localparam logic [79:0] ORIGIN_RESET = {10'd0, 10'd0, 10'd512, 10'd0, 10'd512, 10'd512, 10'd0, 10'd512};

  for (genvar c = 0; c < 4; c++) begin : g_origin
    logic origin_clk;

    clock_gate u_cg_origin (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (origin_write[c]),
      .scan_en (scan_en),
      .gclk    (origin_clk)
    );

    always_ff @(posedge origin_clk or negedge rst_n) begin
      if (!rst_n) begin
        corner_origin[20*c +: 20] <= ORIGIN_RESET[20*c +: 20];
      end else begin
        corner_origin[20*c +: 20] <= {rb_wdata[25:16], rb_wdata[9:0]};
      end
    end
  end

  // LANE COUNTERS
  // A write clears the counter even when the lane counts in the same cycle.
  logic [15:0] short_count [4];
  logic [15:0] long_count  [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        short_clk;
    logic        long_clk;
    logic [15:0] short_value;
    logic [15:0] long_value;

    clock_gate u_cg_short (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (short_line[n] | short_write[n]),
      .scan_en (scan_en),
      .gclk    (short_clk)
    );

    always_ff @(posedge short_clk or negedge rst_n) begin
      if (!rst_n) begin
        short_value <= '0;
      end else if (short_write[n]) begin
        short_value <= '0;
      end else begin
        short_value <= short_value + 16'(~&short_value);
      end
    end

    clock_gate u_cg_long (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (long_line[n] | long_write[n]),
      .scan_en (scan_en),
      .gclk    (long_clk)
    );

    always_ff @(posedge long_clk or negedge rst_n) begin
      if (!rst_n) begin
        long_value <= '0;
      end else if (long_write[n]) begin
        long_value <= '0;
      end else begin
        long_value <= long_value + 16'(~&long_value);
      end
    end

    assign short_count[n] = short_value;
    assign long_count[n]  = long_value;
  end

  // INTERRUPT
  // An event in the cycle of its clear keeps the status bit set.
  logic [16:0] events;
  logic [16:0] irq_status;
  logic [16:0] irq_enable;
  logic        status_clk;
  logic        enable_clk;

  assign events = {frame_sync, unit_late, short_line | long_line, unit_overrun, unit_done};

  clock_gate u_cg_status (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  ((|events) | status_write),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~({17{status_write}} & rb_wdata[16:0])) | events;
    end
  end

  clock_gate u_cg_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (enable_write),
    .scan_en (scan_en),
    .gclk    (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= rb_wdata[16:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ PORT
  logic [31:0] read_value;
  logic [1:0]  lane;

  assign lane = word[3:2];

  always_comb begin
    read_value = '0;
    if (word[5:4] == 2'b01) begin
      case (word[1:0])
        2'd0:    read_value = {16'd0, short_count[lane]};
        2'd1:    read_value = {16'd0, long_count[lane]};
        2'd3:    read_value = {6'd0, row_head[10*lane +: 10], 6'd0, row_done[10*lane +: 10]};
        default: read_value = '0;
      endcase
    end else if (word[5:2] == 4'b0010) begin
      read_value = {6'd0, corner_origin[20*word[1:0]+10 +: 10], 6'd0, corner_origin[20*word[1:0] +: 10]};
    end else if (word[5:3] == 3'b000) begin
      case (word[2:0])
        3'd0:    read_value = BLOCK_ID;
        3'd1:    read_value = {20'd0, lane_reset, fsync_enable, 3'd0, timer_enable};
        3'd2:    read_value = {8'd0, frame_period};
        3'd3:    read_value = {16'd0, fsync_width};
        3'd4:    read_value = {16'd0, frame_count};
        3'd5:    read_value = {15'd0, irq_status};
        3'd6:    read_value = {15'd0, irq_enable};
        default: read_value = {8'd0, fill};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack   <= hit;
      rb_rdata <= (hit & ~rb_we) ? read_value : '0;
    end
  end

  assign rb_err = 1'b0;

endmodule
