// Homography unit with and without the clear of walk_lines_left.
module walk_clear_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        scan_en,
  input logic        act_columns,
  input logic        act_reverse,
  input logic [9:0]  act_x0,
  input logic [9:0]  act_y0,
  input logic [9:0]  act_length,
  input logic [9:0]  act_lines,
  input logic [31:0] act_nu0,
  input logic [31:0] act_nv0,
  input logic [31:0] act_w0,
  input logic [31:0] act_dnu_p,
  input logic [31:0] act_dnv_p,
  input logic [31:0] act_dw_p,
  input logic [31:0] act_dnu_l,
  input logic [31:0] act_dnv_l,
  input logic [31:0] act_dw_l,
  input logic        unit_start,
  input logic        unit_stop,
  input logic [15:0] frame_number,
  input logic [9:0]  row_head,
  input logic [9:0]  row_done,
  input logic        recip_req_ready,
  input logic        recip_resp_valid,
  input logic [19:0] recip_resp_u,
  input logic [19:0] recip_resp_v,
  input logic        recip_resp_ok,
  input logic        pix_ready
);

  // ORIGINAL
  logic        running_a;
  logic        frame_done_a;
  logic        late_pixel_a;
  logic        recip_req_valid_a;
  logic [31:0] recip_req_nu_a;
  logic [31:0] recip_req_nv_a;
  logic [31:0] recip_req_w_a;
  logic        pix_valid_a;
  logic        pix_fill_a;
  logic [8:0]  pix_ui_a;
  logic [8:0]  pix_u1_a;
  logic [9:0]  pix_vi_a;
  logic [9:0]  pix_v1_a;
  logic [3:0]  pix_fu_a;
  logic [3:0]  pix_fv_a;
  logic [9:0]  pix_x_a;
  logic [9:0]  pix_y_a;
  logic        pix_column_a;
  logic        pix_odd_a;
  logic [15:0] pix_frame_a;

  homography #(.SPAN_LOG2(3)) u_homography_a (
    .clk, .rst_n, .clear, .scan_en, .act_columns, .act_reverse, .act_x0, .act_y0, .act_length, .act_lines,
    .act_nu0, .act_nv0, .act_w0, .act_dnu_p, .act_dnv_p, .act_dw_p, .act_dnu_l, .act_dnv_l, .act_dw_l,
    .unit_start, .unit_stop, .frame_number, .running(running_a), .frame_done(frame_done_a),
    .late_pixel(late_pixel_a), .row_head, .row_done, .recip_req_valid(recip_req_valid_a), .recip_req_ready,
    .recip_req_nu(recip_req_nu_a), .recip_req_nv(recip_req_nv_a), .recip_req_w(recip_req_w_a), .recip_resp_valid,
    .recip_resp_u, .recip_resp_v, .recip_resp_ok, .pix_valid(pix_valid_a), .pix_ready,
    .pix_fill(pix_fill_a), .pix_ui(pix_ui_a), .pix_u1(pix_u1_a), .pix_vi(pix_vi_a), .pix_v1(pix_v1_a),
    .pix_fu(pix_fu_a), .pix_fv(pix_fv_a), .pix_x(pix_x_a), .pix_y(pix_y_a), .pix_column(pix_column_a),
    .pix_odd(pix_odd_a), .pix_frame(pix_frame_a)
  );

  // MUTANT
  logic        running_b;
  logic        frame_done_b;
  logic        late_pixel_b;
  logic        recip_req_valid_b;
  logic [31:0] recip_req_nu_b;
  logic [31:0] recip_req_nv_b;
  logic [31:0] recip_req_w_b;
  logic        pix_valid_b;
  logic        pix_fill_b;
  logic [8:0]  pix_ui_b;
  logic [8:0]  pix_u1_b;
  logic [9:0]  pix_vi_b;
  logic [9:0]  pix_v1_b;
  logic [3:0]  pix_fu_b;
  logic [3:0]  pix_fv_b;
  logic [9:0]  pix_x_b;
  logic [9:0]  pix_y_b;
  logic        pix_column_b;
  logic        pix_odd_b;
  logic [15:0] pix_frame_b;

  homography_walk_mutant #(.SPAN_LOG2(3)) u_homography_b (
    .clk, .rst_n, .clear, .scan_en, .act_columns, .act_reverse, .act_x0, .act_y0, .act_length, .act_lines,
    .act_nu0, .act_nv0, .act_w0, .act_dnu_p, .act_dnv_p, .act_dw_p, .act_dnu_l, .act_dnv_l, .act_dw_l,
    .unit_start, .unit_stop, .frame_number, .running(running_b), .frame_done(frame_done_b),
    .late_pixel(late_pixel_b), .row_head, .row_done, .recip_req_valid(recip_req_valid_b), .recip_req_ready,
    .recip_req_nu(recip_req_nu_b), .recip_req_nv(recip_req_nv_b), .recip_req_w(recip_req_w_b), .recip_resp_valid,
    .recip_resp_u, .recip_resp_v, .recip_resp_ok, .pix_valid(pix_valid_b), .pix_ready,
    .pix_fill(pix_fill_b), .pix_ui(pix_ui_b), .pix_u1(pix_u1_b), .pix_vi(pix_vi_b), .pix_v1(pix_v1_b),
    .pix_fu(pix_fu_b), .pix_fv(pix_fv_b), .pix_x(pix_x_b), .pix_y(pix_y_b), .pix_column(pix_column_b),
    .pix_odd(pix_odd_b), .pix_frame(pix_frame_b)
  );

  // OUTPUTS
  always @(*) begin
    assert (running_a == running_b);
    assert (frame_done_a == frame_done_b);
    assert (late_pixel_a == late_pixel_b);
    assert (recip_req_valid_a == recip_req_valid_b);
    assert (recip_req_nu_a == recip_req_nu_b);
    assert (recip_req_nv_a == recip_req_nv_b);
    assert (recip_req_w_a == recip_req_w_b);
    assert (pix_valid_a == pix_valid_b);
    assert (pix_fill_a == pix_fill_b);
    assert (pix_ui_a == pix_ui_b);
    assert (pix_u1_a == pix_u1_b);
    assert (pix_vi_a == pix_vi_b);
    assert (pix_v1_a == pix_v1_b);
    assert (pix_fu_a == pix_fu_b);
    assert (pix_fv_a == pix_fv_b);
    assert (pix_x_a == pix_x_b);
    assert (pix_y_a == pix_y_b);
    assert (pix_column_a == pix_column_b);
    assert (pix_odd_a == pix_odd_b);
    assert (pix_frame_a == pix_frame_b);
  end

  // REGISTER PAIRS
  // The copies start with equal registers and every pair stays equal, except walk_lines_left
  // while the walk is idle. The walk reads that count only at a line end of an active walk, and
  // unit_start loads it in both copies in the cycle that makes the walk active.
  logic clk_seen = 1'b0;

  always @(posedge clk) clk_seen <= 1'b1;

  `define PAIRS(check) \
    check (u_homography_a.running == u_homography_b.running); \
    check (u_homography_a.frame_done == u_homography_b.frame_done); \
    check (u_homography_a.late_pixel == u_homography_b.late_pixel); \
    check (u_homography_a.pix_frame == u_homography_b.pix_frame); \
    check (u_homography_a.walk_active == u_homography_b.walk_active); \
    check (u_homography_a.walk_index == u_homography_b.walk_index); \
    check (!u_homography_a.walk_active || u_homography_a.walk_lines_left == u_homography_b.walk_lines_left); \
    check (u_homography_a.walk_line_end == u_homography_b.walk_line_end); \
    check (u_homography_a.walk_last_line == u_homography_b.walk_last_line); \
    check (u_homography_a.numerator_nu == u_homography_b.numerator_nu); \
    check (u_homography_a.numerator_nv == u_homography_b.numerator_nv); \
    check (u_homography_a.numerator_w == u_homography_b.numerator_w); \
    check (u_homography_a.line_nu == u_homography_b.line_nu); \
    check (u_homography_a.line_nv == u_homography_b.line_nv); \
    check (u_homography_a.line_w == u_homography_b.line_w); \
    check (u_homography_a.recip_req_nu == u_homography_b.recip_req_nu); \
    check (u_homography_a.recip_req_nv == u_homography_b.recip_req_nv); \
    check (u_homography_a.recip_req_w == u_homography_b.recip_req_w); \
    check (u_homography_a.request_valid == u_homography_b.request_valid); \
    check (u_homography_a.result_write_select == u_homography_b.result_write_select); \
    check (u_homography_a.result_read_select == u_homography_b.result_read_select); \
    check (u_homography_a.result_count == u_homography_b.result_count); \
    check (u_homography_a.in_flight == u_homography_b.in_flight); \
    check (u_homography_a.reserved == u_homography_b.reserved); \
    check (u_homography_a.discard == u_homography_b.discard); \
    check (u_homography_a.span_state == u_homography_b.span_state); \
    check (u_homography_a.span_index == u_homography_b.span_index); \
    check (u_homography_a.span_lines_left == u_homography_b.span_lines_left); \
    check (u_homography_a.span_line_end == u_homography_b.span_line_end); \
    check (u_homography_a.span_last_line == u_homography_b.span_last_line); \
    check (u_homography_a.span_fill == u_homography_b.span_fill); \
    check (u_homography_a.point_u == u_homography_b.point_u); \
    check (u_homography_a.point_v == u_homography_b.point_v); \
    check (u_homography_a.point_ok == u_homography_b.point_ok); \
    check (u_homography_a.slope_u == u_homography_b.slope_u); \
    check (u_homography_a.slope_v == u_homography_b.slope_v); \
    check (u_homography_a.offset_u == u_homography_b.offset_u); \
    check (u_homography_a.offset_v == u_homography_b.offset_v); \
    check (u_homography_a.span_along == u_homography_b.span_along); \
    check (u_homography_a.span_across == u_homography_b.span_across); \
    check (u_homography_a.stage_valid == u_homography_b.stage_valid); \
    check (u_homography_a.stage_u == u_homography_b.stage_u); \
    check (u_homography_a.stage_v == u_homography_b.stage_v); \
    check (u_homography_a.stage_fill == u_homography_b.stage_fill); \
    check (u_homography_a.stage_x == u_homography_b.stage_x); \
    check (u_homography_a.stage_y == u_homography_b.stage_y); \
    check (u_homography_a.stage_odd == u_homography_b.stage_odd); \
    check (u_homography_a.stage_last == u_homography_b.stage_last); \
    check (u_homography_a.pix_ui == u_homography_b.pix_ui); \
    check (u_homography_a.pix_u1 == u_homography_b.pix_u1); \
    check (u_homography_a.pix_vi == u_homography_b.pix_vi); \
    check (u_homography_a.pix_v1 == u_homography_b.pix_v1); \
    check (u_homography_a.pix_fu == u_homography_b.pix_fu); \
    check (u_homography_a.pix_fv == u_homography_b.pix_fv); \
    check (u_homography_a.pix_x == u_homography_b.pix_x); \
    check (u_homography_a.pix_y == u_homography_b.pix_y); \
    check (u_homography_a.pix_odd == u_homography_b.pix_odd); \
    check (u_homography_a.pix_valid_q == u_homography_b.pix_valid_q); \
    check (u_homography_a.pix_fill_q == u_homography_b.pix_fill_q); \
    check (u_homography_a.pix_last == u_homography_b.pix_last); \
    check (u_homography_a.pix_retire == u_homography_b.pix_retire); \
    check (u_homography_a.g_result[0].entry_u == u_homography_b.g_result[0].entry_u); \
    check (u_homography_a.g_result[1].entry_u == u_homography_b.g_result[1].entry_u); \
    check (u_homography_a.g_result[2].entry_u == u_homography_b.g_result[2].entry_u); \
    check (u_homography_a.g_result[3].entry_u == u_homography_b.g_result[3].entry_u); \
    check (u_homography_a.g_result[4].entry_u == u_homography_b.g_result[4].entry_u); \
    check (u_homography_a.g_result[0].entry_v == u_homography_b.g_result[0].entry_v); \
    check (u_homography_a.g_result[1].entry_v == u_homography_b.g_result[1].entry_v); \
    check (u_homography_a.g_result[2].entry_v == u_homography_b.g_result[2].entry_v); \
    check (u_homography_a.g_result[3].entry_v == u_homography_b.g_result[3].entry_v); \
    check (u_homography_a.g_result[4].entry_v == u_homography_b.g_result[4].entry_v); \
    check (u_homography_a.g_result[0].entry_ok == u_homography_b.g_result[0].entry_ok); \
    check (u_homography_a.g_result[1].entry_ok == u_homography_b.g_result[1].entry_ok); \
    check (u_homography_a.g_result[2].entry_ok == u_homography_b.g_result[2].entry_ok); \
    check (u_homography_a.g_result[3].entry_ok == u_homography_b.g_result[3].entry_ok); \
    check (u_homography_a.g_result[4].entry_ok == u_homography_b.g_result[4].entry_ok); \
    check (u_homography_a.g_result[0].u_cg_result.u_cell.open == u_homography_b.g_result[0].u_cg_result.u_cell.open); \
    check (u_homography_a.g_result[1].u_cg_result.u_cell.open == u_homography_b.g_result[1].u_cg_result.u_cell.open); \
    check (u_homography_a.g_result[2].u_cg_result.u_cell.open == u_homography_b.g_result[2].u_cg_result.u_cell.open); \
    check (u_homography_a.g_result[3].u_cg_result.u_cell.open == u_homography_b.g_result[3].u_cg_result.u_cell.open); \
    check (u_homography_a.g_result[4].u_cg_result.u_cell.open == u_homography_b.g_result[4].u_cg_result.u_cell.open); \
    check (u_homography_a.u_cg_frame.u_cell.open == u_homography_b.u_cg_frame.u_cell.open); \
    check (u_homography_a.u_cg_numerator.u_cell.open == u_homography_b.u_cg_numerator.u_cell.open); \
    check (u_homography_a.u_cg_line_start.u_cell.open == u_homography_b.u_cg_line_start.u_cell.open); \
    check (u_homography_a.u_cg_request.u_cell.open == u_homography_b.u_cg_request.u_cell.open); \
    check (u_homography_a.u_cg_point.u_cell.open == u_homography_b.u_cg_point.u_cell.open); \
    check (u_homography_a.u_cg_slope.u_cell.open == u_homography_b.u_cg_slope.u_cell.open); \
    check (u_homography_a.u_cg_offset.u_cell.open == u_homography_b.u_cg_offset.u_cell.open); \
    check (u_homography_a.u_cg_address.u_cell.open == u_homography_b.u_cg_address.u_cell.open); \
    check (u_homography_a.u_cg_stage.u_cell.open == u_homography_b.u_cg_stage.u_cell.open); \
    check (u_homography_a.u_cg_output.u_cell.open == u_homography_b.u_cg_output.u_cell.open);

  always @(*) begin
    if (!clk_seen) begin
      `PAIRS(assume)
    end
    `PAIRS(assert)
  end

endmodule
