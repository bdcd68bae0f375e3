// One rendering unit: its registers, homography, sampler and seam blending.
module render_unit #(
  parameter int UNIT      = 0,
  parameter int SPAN_LOG2 = 2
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
  input  logic [23:0] fill,
  input  logic [79:0] corner_origin,
  input  logic        lane_frame_start,
  input  logic [9:0]  row_head,
  input  logic [9:0]  row_done,
  output logic        rd_en_a,
  output logic [8:0]  rd_addr_a,
  input  logic [31:0] rd_data_a,
  output logic        rd_en_b,
  output logic [8:0]  rd_addr_b,
  input  logic [31:0] rd_data_b,
  output logic        recip_req_valid,
  input  logic        recip_req_ready,
  output logic [31:0] recip_req_nu,
  output logic [31:0] recip_req_nv,
  output logic [31:0] recip_req_w,
  input  logic        recip_resp_valid,
  input  logic [19:0] recip_resp_u,
  input  logic [19:0] recip_resp_v,
  input  logic        recip_resp_ok,
  output logic        alpha_req,
  output logic [8:0]  alpha_addr,
  input  logic        alpha_valid,
  input  logic [31:0] alpha_data,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [15:0] beat_frame,
  input  logic        beat_taken,
  output logic        beats_held,
  output logic        act_enable,
  output logic        irq_done,
  output logic        irq_overrun,
  output logic        irq_late
);

  // ACTIVE CONFIGURATION
  logic        act_columns;
  logic        act_reverse;
  logic [9:0]  act_x0;
  logic [9:0]  act_y0;
  logic [9:0]  act_length;
  logic [9:0]  act_lines;
  logic [31:0] act_nu0;
  logic [31:0] act_nv0;
  logic [31:0] act_w0;
  logic [31:0] act_dnu_p;
  logic [31:0] act_dnv_p;
  logic [31:0] act_dw_p;
  logic [31:0] act_dnu_l;
  logic [31:0] act_dnv_l;
  logic [31:0] act_dw_l;

  // FRAME CONTROL
  logic        unit_start;
  logic        unit_stop;
  logic [15:0] frame_number;
  logic        running;
  logic        frame_done;
  logic        late_pixel;

  // PIXEL STREAM
  logic        pix_valid;
  logic        pix_ready;
  logic        pix_fill;
  logic [8:0]  pix_ui;
  logic [8:0]  pix_u1;
  logic [9:0]  pix_vi;
  logic [9:0]  pix_v1;
  logic [3:0]  pix_fu;
  logic [3:0]  pix_fv;
  logic [9:0]  pix_x;
  logic [9:0]  pix_y;
  logic        pix_column;
  logic        pix_odd;
  logic [15:0] pix_frame;

  // PAIR STREAM
  logic        pair_valid;
  logic [7:0]  pair_y0;
  logic [7:0]  pair_y1;
  logic [7:0]  pair_cb;
  logic [7:0]  pair_cr;
  logic [9:0]  pair_x;
  logic [9:0]  pair_y;
  logic        pair_column;
  logic        pair_fill0;
  logic        pair_fill1;
  logic [15:0] pair_frame;

  unit_regs #(
    .UNIT (UNIT)
  ) u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .soft_reset       (soft_reset),
    .rb_req           (rb_req),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack),
    .rb_rdata         (rb_rdata),
    .rb_err           (rb_err),
    .frame_sync       (frame_sync),
    .frame_count      (frame_count),
    .lane_frame_start (lane_frame_start),
    .running          (running),
    .frame_done       (frame_done),
    .late_pixel       (late_pixel),
    .act_enable       (act_enable),
    .act_columns      (act_columns),
    .act_reverse      (act_reverse),
    .act_x0           (act_x0),
    .act_y0           (act_y0),
    .act_length       (act_length),
    .act_lines        (act_lines),
    .act_nu0          (act_nu0),
    .act_nv0          (act_nv0),
    .act_w0           (act_w0),
    .act_dnu_p        (act_dnu_p),
    .act_dnv_p        (act_dnv_p),
    .act_dw_p         (act_dw_p),
    .act_dnu_l        (act_dnu_l),
    .act_dnv_l        (act_dnv_l),
    .act_dw_l         (act_dw_l),
    .unit_start       (unit_start),
    .unit_stop        (unit_stop),
    .frame_number     (frame_number),
    .irq_done         (irq_done),
    .irq_overrun      (irq_overrun),
    .irq_late         (irq_late)
  );

  homography #(
    .SPAN_LOG2 (SPAN_LOG2)
  ) u_homography (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (soft_reset),
    .scan_en          (scan_en),
    .act_columns      (act_columns),
    .act_reverse      (act_reverse),
    .act_x0           (act_x0),
    .act_y0           (act_y0),
    .act_length       (act_length),
    .act_lines        (act_lines),
    .act_nu0          (act_nu0),
    .act_nv0          (act_nv0),
    .act_w0           (act_w0),
    .act_dnu_p        (act_dnu_p),
    .act_dnv_p        (act_dnv_p),
    .act_dw_p         (act_dw_p),
    .act_dnu_l        (act_dnu_l),
    .act_dnv_l        (act_dnv_l),
    .act_dw_l         (act_dw_l),
    .unit_start       (unit_start),
    .unit_stop        (unit_stop),
    .frame_number     (frame_number),
    .running          (running),
    .frame_done       (frame_done),
    .late_pixel       (late_pixel),
    .row_head         (row_head),
    .row_done         (row_done),
    .recip_req_valid  (recip_req_valid),
    .recip_req_ready  (recip_req_ready),
    .recip_req_nu     (recip_req_nu),
    .recip_req_nv     (recip_req_nv),
    .recip_req_w      (recip_req_w),
    .recip_resp_valid (recip_resp_valid),
    .recip_resp_u     (recip_resp_u),
    .recip_resp_v     (recip_resp_v),
    .recip_resp_ok    (recip_resp_ok),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_fill         (pix_fill),
    .pix_ui           (pix_ui),
    .pix_u1           (pix_u1),
    .pix_vi           (pix_vi),
    .pix_v1           (pix_v1),
    .pix_fu           (pix_fu),
    .pix_fv           (pix_fv),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_column       (pix_column),
    .pix_odd          (pix_odd),
    .pix_frame        (pix_frame)
  );

  sampler u_sampler (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (soft_reset),
    .scan_en     (scan_en),
    .fill        (fill),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_fill    (pix_fill),
    .pix_ui      (pix_ui),
    .pix_u1      (pix_u1),
    .pix_vi      (pix_vi),
    .pix_v1      (pix_v1),
    .pix_fu      (pix_fu),
    .pix_fv      (pix_fv),
    .pix_x       (pix_x),
    .pix_y       (pix_y),
    .pix_column  (pix_column),
    .pix_odd     (pix_odd),
    .pix_frame   (pix_frame),
    .rd_en_a     (rd_en_a),
    .rd_addr_a   (rd_addr_a),
    .rd_data_a   (rd_data_a),
    .rd_en_b     (rd_en_b),
    .rd_addr_b   (rd_addr_b),
    .rd_data_b   (rd_data_b),
    .pair_valid  (pair_valid),
    .pair_y0     (pair_y0),
    .pair_y1     (pair_y1),
    .pair_cb     (pair_cb),
    .pair_cr     (pair_cr),
    .pair_x      (pair_x),
    .pair_y      (pair_y),
    .pair_column (pair_column),
    .pair_fill0  (pair_fill0),
    .pair_fill1  (pair_fill1),
    .pair_frame  (pair_frame),
    .beat_taken  (beat_taken),
    .beats_held  (beats_held)
  );

  seam_blend #(
    .UNIT (UNIT)
  ) u_seam (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (soft_reset),
    .scan_en       (scan_en),
    .corner_origin (corner_origin),
    .pair_valid    (pair_valid),
    .pair_y0       (pair_y0),
    .pair_y1       (pair_y1),
    .pair_cb       (pair_cb),
    .pair_cr       (pair_cr),
    .pair_x        (pair_x),
    .pair_y        (pair_y),
    .pair_column   (pair_column),
    .pair_fill0    (pair_fill0),
    .pair_fill1    (pair_fill1),
    .pair_frame    (pair_frame),
    .alpha_req     (alpha_req),
    .alpha_addr    (alpha_addr),
    .alpha_valid   (alpha_valid),
    .alpha_data    (alpha_data),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_frame    (beat_frame)
  );

endmodule
