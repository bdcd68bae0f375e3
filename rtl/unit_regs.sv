// Programmed and active register copies of one unit, with commit and frame control.
module unit_regs #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,
  input  logic        frame_sync,
  input  logic [15:0] frame_count,
  input  logic        lane_frame_start,
  input  logic        running,
  input  logic        frame_done,
  input  logic        late_pixel,
  output logic        act_enable,
  output logic        act_columns,
  output logic        act_reverse,
  output logic [9:0]  act_x0,
  output logic [9:0]  act_y0,
  output logic [9:0]  act_length,
  output logic [9:0]  act_lines,
  output logic [31:0] act_nu0,
  output logic [31:0] act_nv0,
  output logic [31:0] act_w0,
  output logic [31:0] act_dnu_p,
  output logic [31:0] act_dnv_p,
  output logic [31:0] act_dw_p,
  output logic [31:0] act_dnu_l,
  output logic [31:0] act_dnv_l,
  output logic [31:0] act_dw_l,
  output logic        unit_start,
  output logic        unit_stop,
  output logic [15:0] frame_number,
  output logic        irq_done,
  output logic        irq_overrun,
  output logic        irq_late
);

  // The slice acknowledges 0x100 + 0x40 UNIT to 0x13F + 0x40 UNIT one cycle after
  // rb_req, and a write takes effect in that same cycle. It never signals an error.
  //
  // unit_stop is combinational, in the cycle of the lane frame start, frame sync or
  // soft reset that ends a running frame. The active copy loads at the end of that
  // cycle, and unit_start follows as a registered pulse in the next cycle together with
  // frame_number. running must come from a register that falls in the cycle after
  // unit_stop and rises after unit_start. Only act_enable, act_columns and act_reverse
  // are reset, because the other active fields are loaded before any start.
  //
  // A UCTRL write in the cycle of a frame start or frame sync is seen by it, through a
  // bypass of the three UCTRL fields, so its commit is taken at once.

  localparam logic [5:0] SLICE = 6'(4 + UNIT);
  localparam logic       COLUMNS_RESET = 1'(UNIT % 2);

  // DECODE
  logic        hit;
  logic        write;
  logic [3:0]  word;
  logic        uctrl_write;
  logic        origin_write;
  logic        size_write;
  logic [8:0]  coef_write;
  logic        late_write;
  logic        overrun_write;

  assign hit   = rb_req & (rb_addr[11:6] == SLICE);
  assign write = hit & rb_we;
  assign word  = rb_addr[5:2];

  assign uctrl_write   = write & (word == 4'd0);
  assign origin_write  = write & (word == 4'd1);
  assign size_write    = write & (word == 4'd2);
  assign late_write    = write & (word == 4'd12);
  assign overrun_write = write & (word == 4'd13);

  for (genvar k = 0; k < 9; k++) begin : g_coef_decode
    assign coef_write[k] = write & (word == 4'(3 + k));
  end

  // PROGRAMMED COPY
  logic        prog_enable;
  logic        prog_columns;
  logic        prog_reverse;
  logic [19:0] prog_origin;           // {y0, x0}
  logic [19:0] prog_size;             // {lines, length}
  logic [31:0] prog_coef [9];         // NU0 first, DW_L last
  logic        uctrl_clk;
  logic        origin_clk;
  logic        size_clk;

  clock_gate u_cg_uctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (uctrl_write),
    .scan_en (scan_en),
    .gclk    (uctrl_clk)
  );

  always_ff @(posedge uctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_enable  <= 1'b0;
      prog_columns <= COLUMNS_RESET;
      prog_reverse <= 1'b0;
    end else begin
      prog_enable  <= rb_wdata[0];
      prog_columns <= rb_wdata[2];
      prog_reverse <= rb_wdata[3];
    end
  end

  clock_gate u_cg_origin (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (origin_write),
    .scan_en (scan_en),
    .gclk    (origin_clk)
  );

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_origin <= '0;
    end else begin
      prog_origin <= {rb_wdata[25:16], rb_wdata[9:0]};
    end
  end

  clock_gate u_cg_size (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (size_write),
    .scan_en (scan_en),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_size <= '0;
    end else begin
      prog_size <= {rb_wdata[25:16], rb_wdata[9:0]};
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_coef
    logic        coef_clk;
    logic [31:0] coef;

    clock_gate u_cg_coef (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (coef_write[k]),
      .scan_en (scan_en),
      .gclk    (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef <= '0;
      end else begin
        coef <= rb_wdata;
      end
    end

    assign prog_coef[k] = coef;
  end

  // COMMIT
  logic commit_write;
  logic commit_now;
  logic enable_now;
  logic columns_now;
  logic reverse_now;
  logic frame_start;
  logic take;
  logic pending;

  assign commit_write = uctrl_write & rb_wdata[1];
  assign commit_now   = pending | commit_write;

  assign enable_now  = uctrl_write ? rb_wdata[0] : prog_enable;
  assign columns_now = uctrl_write ? rb_wdata[2] : prog_columns;
  assign reverse_now = uctrl_write ? rb_wdata[3] : prog_reverse;

  // A lane in soft reset makes no frame start for its unit.
  assign frame_start = lane_frame_start & ~soft_reset;

  assign take = commit_now & (frame_start | (frame_sync & ~enable_now));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= commit_now & ~take;
    end
  end

  // ACTIVE COPY
  logic active_clk;

  clock_gate u_cg_active (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_enable  <= 1'b0;
      act_columns <= COLUMNS_RESET;
      act_reverse <= 1'b0;
    end else begin
      act_enable  <= enable_now;
      act_columns <= columns_now;
      act_reverse <= reverse_now;
    end
  end

  always_ff @(posedge active_clk) begin
    act_x0     <= prog_origin[9:0];
    act_y0     <= prog_origin[19:10];
    act_length <= prog_size[9:0];
    act_lines  <= prog_size[19:10];
    act_nu0    <= prog_coef[0];
    act_nv0    <= prog_coef[1];
    act_w0     <= prog_coef[2];
    act_dnu_p  <= prog_coef[3];
    act_dnv_p  <= prog_coef[4];
    act_dw_p   <= prog_coef[5];
    act_dnu_l  <= prog_coef[6];
    act_dnv_l  <= prog_coef[7];
    act_dw_l   <= prog_coef[8];
  end

  // FRAME CONTROL
  logic early_end;
  logic start_next;
  logic number_clk;
  logic late_seen;

  assign unit_stop = running & (frame_start | frame_sync | soft_reset);

  assign early_end = running & ~soft_reset & (frame_start | frame_sync);

  assign start_next = frame_start & (commit_now ? enable_now : act_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_start  <= 1'b0;
      irq_done    <= 1'b0;
      irq_overrun <= 1'b0;
      irq_late    <= 1'b0;
      late_seen   <= 1'b0;
    end else begin
      unit_start  <= start_next;
      irq_done    <= frame_done;
      irq_overrun <= early_end;
      irq_late    <= late_pixel & ~late_seen;
      late_seen   <= ~soft_reset & ~unit_start & (late_seen | late_pixel);
    end
  end

  clock_gate u_cg_number (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (start_next),
    .scan_en (scan_en),
    .gclk    (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else begin
      frame_number <= frame_count;
    end
  end

  // COUNTERS
  // A write clears the counter even when it counts in the same cycle.
  logic [15:0] late_count;
  logic [15:0] overrun_count;
  logic        late_clk;
  logic        overrun_clk;

  clock_gate u_cg_late (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (late_pixel | late_write),
    .scan_en (scan_en),
    .gclk    (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (late_write) begin
      late_count <= '0;
    end else begin
      late_count <= late_count + 16'(~&late_count);
    end
  end

  clock_gate u_cg_overrun (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (early_end | overrun_write),
    .scan_en (scan_en),
    .gclk    (overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (overrun_write) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 16'(~&overrun_count);
    end
  end

  // READ PORT
  logic [31:0] read_value;

  always_comb begin
    case (word)
      4'd0:    read_value = {28'd0, prog_reverse, prog_columns, pending, prog_enable};
      4'd1:    read_value = {6'd0, prog_origin[19:10], 6'd0, prog_origin[9:0]};
      4'd2:    read_value = {6'd0, prog_size[19:10], 6'd0, prog_size[9:0]};
      4'd12:   read_value = {16'd0, late_count};
      4'd13:   read_value = {16'd0, overrun_count};
      4'd14:   read_value = {frame_number, 14'd0, act_enable, running};
      4'd3:    read_value = prog_coef[0];
      4'd4:    read_value = prog_coef[1];
      4'd5:    read_value = prog_coef[2];
      4'd6:    read_value = prog_coef[3];
      4'd7:    read_value = prog_coef[4];
      4'd8:    read_value = prog_coef[5];
      4'd9:    read_value = prog_coef[6];
      4'd10:   read_value = prog_coef[7];
      4'd11:   read_value = prog_coef[8];
      default: read_value = '0;
    endcase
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
