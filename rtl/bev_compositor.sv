// Bird's-eye-view compositor: four camera lanes into one ground-plane write stream.
module bev_compositor #(
  parameter int RECIP_PIPES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cam_pclk0,
  input  logic [7:0]  cam_data0,
  input  logic        cam_hsync0,
  input  logic        cam_vsync0,
  output logic        cam_fsync0,
  input  logic        cam_pclk1,
  input  logic [7:0]  cam_data1,
  input  logic        cam_hsync1,
  input  logic        cam_vsync1,
  output logic        cam_fsync1,
  input  logic        cam_pclk2,
  input  logic [7:0]  cam_data2,
  input  logic        cam_hsync2,
  input  logic        cam_vsync2,
  output logic        cam_fsync2,
  input  logic        cam_pclk3,
  input  logic [7:0]  cam_data3,
  input  logic        cam_hsync3,
  input  logic        cam_vsync3,
  output logic        cam_fsync3,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int UNITS_PER_PIPE = 4 / RECIP_PIPES;
  localparam int SPAN_LOG2      = (RECIP_PIPES == 1) ? 3 : (RECIP_PIPES == 2) ? 2 : 1;

  // RESETS
  logic core_rst_sync_n;
  logic apb_clk_tree;
  logic apb_rst_sync_n;
  logic core_up_apb;                  // core out of reset, seen in apb_clk

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  clock_mux u_apb_clk_mux (
    .clk0   (apb_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (apb_clk_tree)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk_tree),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // The core reset reaches the bridge's apb_clk side through a synchronizer on both edges,
  // and acts there as a synchronous clear, because that side keeps running. The bridge's
  // own reset needs no copy in the core, since its request is a level that only falls.
  sync_2ff u_core_up_apb (
    .clk   (apb_clk_tree),
    .rst_n (apb_rst_sync_n),
    .d     (core_rst_sync_n),
    .q     (core_up_apb)
  );

  // HOST BRIDGE AND REGISTER BUS
  logic        bus_req;
  logic        bus_we;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_err;
  logic        rb_req;
  logic        rb_we;
  logic [11:2] rb_addr;
  logic [31:0] rb_wdata;
  logic [5:0]  rb_ack;
  logic [191:0] rb_rdata;
  logic [5:0]  rb_err;

  apb_bridge u_apb_bridge (
    .apb_clk        (apb_clk_tree),
    .apb_rst_n      (apb_rst_sync_n),
    .apb_core_clear (~core_up_apb),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .bus_err        (bus_err)
  );

  reg_bus u_reg_bus (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .bus_err   (bus_err),
    .rb_req    (rb_req),
    .rb_we     (rb_we),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack),
    .rb_rdata  (rb_rdata),
    .rb_err    (rb_err)
  );

  // BLOCK REGISTERS AND FRAME TIMER
  logic        timer_enable;
  logic [23:0] frame_period;
  logic [15:0] fsync_width;
  logic [3:0]  fsync_enable;
  logic [3:0]  lane_reset;
  logic [23:0] fill;
  logic [79:0] corner_origin;
  logic [15:0] frame_count;
  logic        frame_sync;
  logic [3:0]  short_line;
  logic [3:0]  long_line;
  logic [3:0]  lane_frame_start;
  logic [39:0] row_head;
  logic [39:0] row_done;
  logic [3:0]  unit_done;
  logic [3:0]  unit_overrun;
  logic [3:0]  unit_late;
  logic [3:0]  act_enable;
  logic [3:0]  corner_lock;

  global_regs #(
    .RECIP_PIPES (RECIP_PIPES)
  ) u_global_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .rb_req        (rb_req),
    .rb_we         (rb_we),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack[0]),
    .rb_rdata      (rb_rdata[31:0]),
    .rb_err        (rb_err[0]),
    .timer_enable  (timer_enable),
    .frame_period  (frame_period),
    .fsync_width   (fsync_width),
    .fsync_enable  (fsync_enable),
    .lane_reset    (lane_reset),
    .fill          (fill),
    .corner_origin (corner_origin),
    .frame_count   (frame_count),
    .frame_sync    (frame_sync),
    .short_line    (short_line),
    .long_line     (long_line),
    .row_head      (row_head),
    .row_done      (row_done),
    .unit_done     (unit_done),
    .unit_overrun  (unit_overrun),
    .unit_late     (unit_late),
    .irq           (irq)
  );

  frame_sync u_frame_sync (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .timer_enable (timer_enable),
    .frame_period (frame_period),
    .fsync_width  (fsync_width),
    .fsync_enable (fsync_enable),
    .cam_fsync    ({cam_fsync3, cam_fsync2, cam_fsync1, cam_fsync0}),
    .frame_count  (frame_count),
    .frame_sync   (frame_sync)
  );

  // CAMERA LANES
  logic [3:0]   rd_en_a;
  logic [35:0]  rd_addr_a;
  logic [127:0] rd_data_a;
  logic [3:0]   rd_en_b;
  logic [35:0]  rd_addr_b;
  logic [127:0] rd_data_b;

  camera_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_rst_pin_n (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .soft_reset     (lane_reset[0]),
    .cam_pclk       (cam_pclk0),
    .cam_data       (cam_data0),
    .cam_hsync      (cam_hsync0),
    .cam_vsync      (cam_vsync0),
    .fill           (fill),
    .frame_start    (lane_frame_start[0]),
    .row_head       (row_head[9:0]),
    .row_done       (row_done[9:0]),
    .short_line     (short_line[0]),
    .long_line      (long_line[0]),
    .rd_en_a        (rd_en_a[0]),
    .rd_addr_a      (rd_addr_a[8:0]),
    .rd_data_a      (rd_data_a[31:0]),
    .rd_en_b        (rd_en_b[0]),
    .rd_addr_b      (rd_addr_b[8:0]),
    .rd_data_b      (rd_data_b[31:0])
  );

  camera_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_rst_pin_n (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .soft_reset     (lane_reset[1]),
    .cam_pclk       (cam_pclk1),
    .cam_data       (cam_data1),
    .cam_hsync      (cam_hsync1),
    .cam_vsync      (cam_vsync1),
    .fill           (fill),
    .frame_start    (lane_frame_start[1]),
    .row_head       (row_head[19:10]),
    .row_done       (row_done[19:10]),
    .short_line     (short_line[1]),
    .long_line      (long_line[1]),
    .rd_en_a        (rd_en_a[1]),
    .rd_addr_a      (rd_addr_a[17:9]),
    .rd_data_a      (rd_data_a[63:32]),
    .rd_en_b        (rd_en_b[1]),
    .rd_addr_b      (rd_addr_b[17:9]),
    .rd_data_b      (rd_data_b[63:32])
  );

  camera_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_rst_pin_n (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .soft_reset     (lane_reset[2]),
    .cam_pclk       (cam_pclk2),
    .cam_data       (cam_data2),
    .cam_hsync      (cam_hsync2),
    .cam_vsync      (cam_vsync2),
    .fill           (fill),
    .frame_start    (lane_frame_start[2]),
    .row_head       (row_head[29:20]),
    .row_done       (row_done[29:20]),
    .short_line     (short_line[2]),
    .long_line      (long_line[2]),
    .rd_en_a        (rd_en_a[2]),
    .rd_addr_a      (rd_addr_a[26:18]),
    .rd_data_a      (rd_data_a[95:64]),
    .rd_en_b        (rd_en_b[2]),
    .rd_addr_b      (rd_addr_b[26:18]),
    .rd_data_b      (rd_data_b[95:64])
  );

  camera_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_rst_pin_n (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .soft_reset     (lane_reset[3]),
    .cam_pclk       (cam_pclk3),
    .cam_data       (cam_data3),
    .cam_hsync      (cam_hsync3),
    .cam_vsync      (cam_vsync3),
    .fill           (fill),
    .frame_start    (lane_frame_start[3]),
    .row_head       (row_head[39:30]),
    .row_done       (row_done[39:30]),
    .short_line     (short_line[3]),
    .long_line      (long_line[3]),
    .rd_en_a        (rd_en_a[3]),
    .rd_addr_a      (rd_addr_a[35:27]),
    .rd_data_a      (rd_data_a[127:96]),
    .rd_en_b        (rd_en_b[3]),
    .rd_addr_b      (rd_addr_b[35:27]),
    .rd_data_b      (rd_data_b[127:96])
  );

  // RENDERING UNITS
  logic [3:0]   recip_req_valid;
  logic [3:0]   recip_req_ready;
  logic [127:0] recip_req_nu;
  logic [127:0] recip_req_nv;
  logic [127:0] recip_req_w;
  logic [3:0]   recip_resp_valid;
  logic [79:0]  recip_resp_u;
  logic [79:0]  recip_resp_v;
  logic [3:0]   recip_resp_ok;
  logic [3:0]   alpha_req;
  logic [35:0]  alpha_addr;
  logic [3:0]   alpha_valid;
  logic [31:0]  alpha_data;
  logic [3:0]   beat_valid;
  logic [255:0] beat_data;
  logic [63:0]  beat_frame;
  logic [3:0]   beat_taken;
  logic [3:0]   beats_held;

  render_unit #(
    .UNIT      (0),
    .SPAN_LOG2 (SPAN_LOG2)
  ) u_unit0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .soft_reset       (lane_reset[0]),
    .rb_req           (rb_req),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack[1]),
    .rb_rdata         (rb_rdata[63:32]),
    .rb_err           (rb_err[1]),
    .frame_sync       (frame_sync),
    .frame_count      (frame_count),
    .fill             (fill),
    .corner_origin    (corner_origin),
    .lane_frame_start (lane_frame_start[0]),
    .row_head         (row_head[9:0]),
    .row_done         (row_done[9:0]),
    .rd_en_a          (rd_en_a[0]),
    .rd_addr_a        (rd_addr_a[8:0]),
    .rd_data_a        (rd_data_a[31:0]),
    .rd_en_b          (rd_en_b[0]),
    .rd_addr_b        (rd_addr_b[8:0]),
    .rd_data_b        (rd_data_b[31:0]),
    .recip_req_valid  (recip_req_valid[0]),
    .recip_req_ready  (recip_req_ready[0]),
    .recip_req_nu     (recip_req_nu[31:0]),
    .recip_req_nv     (recip_req_nv[31:0]),
    .recip_req_w      (recip_req_w[31:0]),
    .recip_resp_valid (recip_resp_valid[0]),
    .recip_resp_u     (recip_resp_u[19:0]),
    .recip_resp_v     (recip_resp_v[19:0]),
    .recip_resp_ok    (recip_resp_ok[0]),
    .alpha_req        (alpha_req[0]),
    .alpha_addr       (alpha_addr[8:0]),
    .alpha_valid      (alpha_valid[0]),
    .alpha_data       (alpha_data),
    .beat_valid       (beat_valid[0]),
    .beat_data        (beat_data[63:0]),
    .beat_frame       (beat_frame[15:0]),
    .beat_taken       (beat_taken[0]),
    .beats_held       (beats_held[0]),
    .act_enable       (act_enable[0]),
    .irq_done         (unit_done[0]),
    .irq_overrun      (unit_overrun[0]),
    .irq_late         (unit_late[0])
  );

  render_unit #(
    .UNIT      (1),
    .SPAN_LOG2 (SPAN_LOG2)
  ) u_unit1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .soft_reset       (lane_reset[1]),
    .rb_req           (rb_req),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack[2]),
    .rb_rdata         (rb_rdata[95:64]),
    .rb_err           (rb_err[2]),
    .frame_sync       (frame_sync),
    .frame_count      (frame_count),
    .fill             (fill),
    .corner_origin    (corner_origin),
    .lane_frame_start (lane_frame_start[1]),
    .row_head         (row_head[19:10]),
    .row_done         (row_done[19:10]),
    .rd_en_a          (rd_en_a[1]),
    .rd_addr_a        (rd_addr_a[17:9]),
    .rd_data_a        (rd_data_a[63:32]),
    .rd_en_b          (rd_en_b[1]),
    .rd_addr_b        (rd_addr_b[17:9]),
    .rd_data_b        (rd_data_b[63:32]),
    .recip_req_valid  (recip_req_valid[1]),
    .recip_req_ready  (recip_req_ready[1]),
    .recip_req_nu     (recip_req_nu[63:32]),
    .recip_req_nv     (recip_req_nv[63:32]),
    .recip_req_w      (recip_req_w[63:32]),
    .recip_resp_valid (recip_resp_valid[1]),
    .recip_resp_u     (recip_resp_u[39:20]),
    .recip_resp_v     (recip_resp_v[39:20]),
    .recip_resp_ok    (recip_resp_ok[1]),
    .alpha_req        (alpha_req[1]),
    .alpha_addr       (alpha_addr[17:9]),
    .alpha_valid      (alpha_valid[1]),
    .alpha_data       (alpha_data),
    .beat_valid       (beat_valid[1]),
    .beat_data        (beat_data[127:64]),
    .beat_frame       (beat_frame[31:16]),
    .beat_taken       (beat_taken[1]),
    .beats_held       (beats_held[1]),
    .act_enable       (act_enable[1]),
    .irq_done         (unit_done[1]),
    .irq_overrun      (unit_overrun[1]),
    .irq_late         (unit_late[1])
  );

  render_unit #(
    .UNIT      (2),
    .SPAN_LOG2 (SPAN_LOG2)
  ) u_unit2 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .soft_reset       (lane_reset[2]),
    .rb_req           (rb_req),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack[3]),
    .rb_rdata         (rb_rdata[127:96]),
    .rb_err           (rb_err[3]),
    .frame_sync       (frame_sync),
    .frame_count      (frame_count),
    .fill             (fill),
    .corner_origin    (corner_origin),
    .lane_frame_start (lane_frame_start[2]),
    .row_head         (row_head[29:20]),
    .row_done         (row_done[29:20]),
    .rd_en_a          (rd_en_a[2]),
    .rd_addr_a        (rd_addr_a[26:18]),
    .rd_data_a        (rd_data_a[95:64]),
    .rd_en_b          (rd_en_b[2]),
    .rd_addr_b        (rd_addr_b[26:18]),
    .rd_data_b        (rd_data_b[95:64]),
    .recip_req_valid  (recip_req_valid[2]),
    .recip_req_ready  (recip_req_ready[2]),
    .recip_req_nu     (recip_req_nu[95:64]),
    .recip_req_nv     (recip_req_nv[95:64]),
    .recip_req_w      (recip_req_w[95:64]),
    .recip_resp_valid (recip_resp_valid[2]),
    .recip_resp_u     (recip_resp_u[59:40]),
    .recip_resp_v     (recip_resp_v[59:40]),
    .recip_resp_ok    (recip_resp_ok[2]),
    .alpha_req        (alpha_req[2]),
    .alpha_addr       (alpha_addr[26:18]),
    .alpha_valid      (alpha_valid[2]),
    .alpha_data       (alpha_data),
    .beat_valid       (beat_valid[2]),
    .beat_data        (beat_data[191:128]),
    .beat_frame       (beat_frame[47:32]),
    .beat_taken       (beat_taken[2]),
    .beats_held       (beats_held[2]),
    .act_enable       (act_enable[2]),
    .irq_done         (unit_done[2]),
    .irq_overrun      (unit_overrun[2]),
    .irq_late         (unit_late[2])
  );

  render_unit #(
    .UNIT      (3),
    .SPAN_LOG2 (SPAN_LOG2)
  ) u_unit3 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .soft_reset       (lane_reset[3]),
    .rb_req           (rb_req),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack[4]),
    .rb_rdata         (rb_rdata[159:128]),
    .rb_err           (rb_err[4]),
    .frame_sync       (frame_sync),
    .frame_count      (frame_count),
    .fill             (fill),
    .corner_origin    (corner_origin),
    .lane_frame_start (lane_frame_start[3]),
    .row_head         (row_head[39:30]),
    .row_done         (row_done[39:30]),
    .rd_en_a          (rd_en_a[3]),
    .rd_addr_a        (rd_addr_a[35:27]),
    .rd_data_a        (rd_data_a[127:96]),
    .rd_en_b          (rd_en_b[3]),
    .rd_addr_b        (rd_addr_b[35:27]),
    .rd_data_b        (rd_data_b[127:96]),
    .recip_req_valid  (recip_req_valid[3]),
    .recip_req_ready  (recip_req_ready[3]),
    .recip_req_nu     (recip_req_nu[127:96]),
    .recip_req_nv     (recip_req_nv[127:96]),
    .recip_req_w      (recip_req_w[127:96]),
    .recip_resp_valid (recip_resp_valid[3]),
    .recip_resp_u     (recip_resp_u[79:60]),
    .recip_resp_v     (recip_resp_v[79:60]),
    .recip_resp_ok    (recip_resp_ok[3]),
    .alpha_req        (alpha_req[3]),
    .alpha_addr       (alpha_addr[35:27]),
    .alpha_valid      (alpha_valid[3]),
    .alpha_data       (alpha_data),
    .beat_valid       (beat_valid[3]),
    .beat_data        (beat_data[255:192]),
    .beat_frame       (beat_frame[63:48]),
    .beat_taken       (beat_taken[3]),
    .beats_held       (beats_held[3]),
    .act_enable       (act_enable[3]),
    .irq_done         (unit_done[3]),
    .irq_overrun      (unit_overrun[3]),
    .irq_late         (unit_late[3])
  );

  // RECIPROCAL PIPELINES
  // Pipeline p serves units p * UNITS_PER_PIPE and up, and its result bus goes to each of them.
  for (genvar p = 0; p < RECIP_PIPES; p++) begin : g_recip
    logic [19:0] resp_u;
    logic [19:0] resp_v;
    logic        resp_ok;

    reciprocal #(
      .UNITS (UNITS_PER_PIPE)
    ) u_recip (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .flush      (lane_reset[p*UNITS_PER_PIPE +: UNITS_PER_PIPE]),
      .req_valid  (recip_req_valid[p*UNITS_PER_PIPE +: UNITS_PER_PIPE]),
      .req_ready  (recip_req_ready[p*UNITS_PER_PIPE +: UNITS_PER_PIPE]),
      .req_nu     (recip_req_nu[p*UNITS_PER_PIPE*32 +: UNITS_PER_PIPE*32]),
      .req_nv     (recip_req_nv[p*UNITS_PER_PIPE*32 +: UNITS_PER_PIPE*32]),
      .req_w      (recip_req_w[p*UNITS_PER_PIPE*32 +: UNITS_PER_PIPE*32]),
      .resp_valid (recip_resp_valid[p*UNITS_PER_PIPE +: UNITS_PER_PIPE]),
      .resp_u     (resp_u),
      .resp_v     (resp_v),
      .resp_ok    (resp_ok)
    );

    for (genvar k = 0; k < UNITS_PER_PIPE; k++) begin : g_fanout
      assign recip_resp_u[(p*UNITS_PER_PIPE+k)*20 +: 20] = resp_u;
      assign recip_resp_v[(p*UNITS_PER_PIPE+k)*20 +: 20] = resp_v;
      assign recip_resp_ok[p*UNITS_PER_PIPE+k]          = resp_ok;
    end
  end

  // ALPHA MAP
  // Corner c is shared by units c and c + 1, and its map is locked while either runs.
  assign corner_lock = act_enable | {act_enable[0], act_enable[3:1]};

  alpha_store u_alpha_store (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .rb_req      (rb_req),
    .rb_we       (rb_we),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[5]),
    .rb_rdata    (rb_rdata[191:160]),
    .rb_err      (rb_err[5]),
    .corner_lock (corner_lock),
    .alpha_req   (alpha_req),
    .alpha_addr  (alpha_addr),
    .alpha_valid (alpha_valid),
    .alpha_data  (alpha_data)
  );

  // OUTPUT STREAM
  out_arbiter u_out_arbiter (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .unit_clear (lane_reset),
    .in_valid   (beat_valid),
    .in_beat    (beat_data),
    .in_frame   (beat_frame),
    .beat_taken (beat_taken),
    .beats_held (beats_held),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  // SCAN
  // The chains are stitched after placement, and the flow drives these outputs then.
  assign scan_out = 8'h00;

endmodule
