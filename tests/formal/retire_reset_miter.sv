// Homography unit and sampler, with and without the reset of pix_retire.
module retire_reset_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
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
  input logic [23:0] fill,
  input logic [31:0] rd_data_a,
  input logic [31:0] rd_data_b,
  input logic        beat_taken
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
  logic        pix_ready_a;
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
  logic        rd_en_a_a;
  logic        rd_en_b_a;
  logic [8:0]  rd_addr_a_a;
  logic [8:0]  rd_addr_b_a;
  logic        pair_valid_a;
  logic [7:0]  pair_y0_a;
  logic [7:0]  pair_y1_a;
  logic [7:0]  pair_cb_a;
  logic [7:0]  pair_cr_a;
  logic [9:0]  pair_x_a;
  logic [9:0]  pair_y_a;
  logic        pair_column_a;
  logic        pair_fill0_a;
  logic        pair_fill1_a;
  logic [15:0] pair_frame_a;

  homography #(.SPAN_LOG2(3)) u_homography_a (
    .clk, .rst_n, .clear, .scan_en(1'b0), .act_columns, .act_reverse, .act_x0, .act_y0, .act_length, .act_lines,
    .act_nu0, .act_nv0, .act_w0, .act_dnu_p, .act_dnv_p, .act_dw_p, .act_dnu_l, .act_dnv_l, .act_dw_l,
    .unit_start, .unit_stop, .frame_number, .running(running_a), .frame_done(frame_done_a),
    .late_pixel(late_pixel_a), .row_head, .row_done, .recip_req_valid(recip_req_valid_a), .recip_req_ready,
    .recip_req_nu(recip_req_nu_a), .recip_req_nv(recip_req_nv_a), .recip_req_w(recip_req_w_a), .recip_resp_valid,
    .recip_resp_u, .recip_resp_v, .recip_resp_ok, .pix_valid(pix_valid_a), .pix_ready(pix_ready_a),
    .pix_fill(pix_fill_a), .pix_ui(pix_ui_a), .pix_u1(pix_u1_a), .pix_vi(pix_vi_a), .pix_v1(pix_v1_a),
    .pix_fu(pix_fu_a), .pix_fv(pix_fv_a), .pix_x(pix_x_a), .pix_y(pix_y_a), .pix_column(pix_column_a),
    .pix_odd(pix_odd_a), .pix_frame(pix_frame_a)
  );

  sampler u_sampler_a (
    .clk, .rst_n, .clear, .scan_en(1'b0), .fill, .pix_valid(pix_valid_a), .pix_ready(pix_ready_a),
    .pix_fill(pix_fill_a), .pix_ui(pix_ui_a), .pix_u1(pix_u1_a), .pix_vi(pix_vi_a), .pix_v1(pix_v1_a),
    .pix_fu(pix_fu_a), .pix_fv(pix_fv_a), .pix_x(pix_x_a), .pix_y(pix_y_a), .pix_column(pix_column_a),
    .pix_odd(pix_odd_a), .pix_frame(pix_frame_a), .rd_en_a(rd_en_a_a), .rd_addr_a(rd_addr_a_a), .rd_data_a,
    .rd_en_b(rd_en_b_a), .rd_addr_b(rd_addr_b_a), .rd_data_b, .pair_valid(pair_valid_a), .pair_y0(pair_y0_a),
    .pair_y1(pair_y1_a), .pair_cb(pair_cb_a), .pair_cr(pair_cr_a), .pair_x(pair_x_a), .pair_y(pair_y_a),
    .pair_column(pair_column_a), .pair_fill0(pair_fill0_a), .pair_fill1(pair_fill1_a), .pair_frame(pair_frame_a),
    .beat_taken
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
  logic        pix_ready_b;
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
  logic        rd_en_a_b;
  logic        rd_en_b_b;
  logic [8:0]  rd_addr_a_b;
  logic [8:0]  rd_addr_b_b;
  logic        pair_valid_b;
  logic [7:0]  pair_y0_b;
  logic [7:0]  pair_y1_b;
  logic [7:0]  pair_cb_b;
  logic [7:0]  pair_cr_b;
  logic [9:0]  pair_x_b;
  logic [9:0]  pair_y_b;
  logic        pair_column_b;
  logic        pair_fill0_b;
  logic        pair_fill1_b;
  logic [15:0] pair_frame_b;

  homography_mutant #(.SPAN_LOG2(3)) u_homography_b (
    .clk, .rst_n, .clear, .scan_en(1'b0), .act_columns, .act_reverse, .act_x0, .act_y0, .act_length, .act_lines,
    .act_nu0, .act_nv0, .act_w0, .act_dnu_p, .act_dnv_p, .act_dw_p, .act_dnu_l, .act_dnv_l, .act_dw_l,
    .unit_start, .unit_stop, .frame_number, .running(running_b), .frame_done(frame_done_b),
    .late_pixel(late_pixel_b), .row_head, .row_done, .recip_req_valid(recip_req_valid_b), .recip_req_ready,
    .recip_req_nu(recip_req_nu_b), .recip_req_nv(recip_req_nv_b), .recip_req_w(recip_req_w_b), .recip_resp_valid,
    .recip_resp_u, .recip_resp_v, .recip_resp_ok, .pix_valid(pix_valid_b), .pix_ready(pix_ready_b),
    .pix_fill(pix_fill_b), .pix_ui(pix_ui_b), .pix_u1(pix_u1_b), .pix_vi(pix_vi_b), .pix_v1(pix_v1_b),
    .pix_fu(pix_fu_b), .pix_fv(pix_fv_b), .pix_x(pix_x_b), .pix_y(pix_y_b), .pix_column(pix_column_b),
    .pix_odd(pix_odd_b), .pix_frame(pix_frame_b)
  );

  sampler u_sampler_b (
    .clk, .rst_n, .clear, .scan_en(1'b0), .fill, .pix_valid(pix_valid_b), .pix_ready(pix_ready_b),
    .pix_fill(pix_fill_b), .pix_ui(pix_ui_b), .pix_u1(pix_u1_b), .pix_vi(pix_vi_b), .pix_v1(pix_v1_b),
    .pix_fu(pix_fu_b), .pix_fv(pix_fv_b), .pix_x(pix_x_b), .pix_y(pix_y_b), .pix_column(pix_column_b),
    .pix_odd(pix_odd_b), .pix_frame(pix_frame_b), .rd_en_a(rd_en_a_b), .rd_addr_a(rd_addr_a_b), .rd_data_a,
    .rd_en_b(rd_en_b_b), .rd_addr_b(rd_addr_b_b), .rd_data_b, .pair_valid(pair_valid_b), .pair_y0(pair_y0_b),
    .pair_y1(pair_y1_b), .pair_cb(pair_cb_b), .pair_cr(pair_cr_b), .pair_x(pair_x_b), .pair_y(pair_y_b),
    .pair_column(pair_column_b), .pair_fill0(pair_fill0_b), .pair_fill1(pair_fill1_b), .pair_frame(pair_frame_b),
    .beat_taken
  );

  // row_head comes from the lane's decimator, which the same reset clears.
  always @(*) begin
    if (!rst_n) assume (row_head == 10'd0);
  end

  // OUTPUTS
  // pix_fill is left out, because the mutant's may differ while no pixel is offered.
  always @(*) begin
    assert (running_a == running_b);
    assert (frame_done_a == frame_done_b);
    assert (late_pixel_a == late_pixel_b);
    assert (recip_req_valid_a == recip_req_valid_b);
    assert (recip_req_nu_a == recip_req_nu_b);
    assert (recip_req_nv_a == recip_req_nv_b);
    assert (recip_req_w_a == recip_req_w_b);
    assert (rd_en_a_a == rd_en_a_b);
    assert (rd_en_b_a == rd_en_b_b);
    assert (rd_addr_a_a == rd_addr_a_b);
    assert (rd_addr_b_a == rd_addr_b_b);
    assert (pair_valid_a == pair_valid_b);
    assert (pair_y0_a == pair_y0_b);
    assert (pair_y1_a == pair_y1_b);
    assert (pair_cb_a == pair_cb_b);
    assert (pair_cr_a == pair_cr_b);
    assert (pair_x_a == pair_x_b);
    assert (pair_y_a == pair_y_b);
    assert (pair_column_a == pair_column_b);
    assert (pair_fill0_a == pair_fill0_b);
    assert (pair_fill1_a == pair_fill1_b);
    assert (pair_frame_a == pair_frame_b);
  end

  // REGISTER PAIRS
  // The copies start with equal registers, and every pair stays equal except pix_retire while no
  // pixel is held.
  logic clk_seen = 1'b0;

  always @(posedge clk) clk_seen <= 1'b1;

  `define PAIRS(check) \
    check (u_homography_a.running == u_homography_b.running); \
    check (u_homography_a.frame_done == u_homography_b.frame_done); \
    check (u_homography_a.late_pixel == u_homography_b.late_pixel); \
    check (u_homography_a.pix_frame == u_homography_b.pix_frame); \
    check (u_homography_a.walk_active == u_homography_b.walk_active); \
    check (u_homography_a.walk_index == u_homography_b.walk_index); \
    check (u_homography_a.walk_lines_left == u_homography_b.walk_lines_left); \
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
    check (u_homography_a.u_cg_output.u_cell.open == u_homography_b.u_cg_output.u_cell.open); \
    check (!u_homography_a.pix_valid_q || u_homography_a.pix_retire == u_homography_b.pix_retire); \
    check (u_sampler_a.pix_ready == u_sampler_b.pix_ready); \
    check (u_sampler_a.half == u_sampler_b.half); \
    check (u_sampler_a.credits == u_sampler_b.credits); \
    check (u_sampler_a.desc_fill == u_sampler_b.desc_fill); \
    check (u_sampler_a.desc_odd == u_sampler_b.desc_odd); \
    check (u_sampler_a.desc_pair == u_sampler_b.desc_pair); \
    check (u_sampler_a.desc_fu == u_sampler_b.desc_fu); \
    check (u_sampler_a.desc_fv == u_sampler_b.desc_fv); \
    check (u_sampler_a.desc_top_odd == u_sampler_b.desc_top_odd); \
    check (u_sampler_a.desc_bottom_odd == u_sampler_b.desc_bottom_odd); \
    check (u_sampler_a.desc_ui_odd == u_sampler_b.desc_ui_odd); \
    check (u_sampler_a.desc_u1_odd == u_sampler_b.desc_u1_odd); \
    check (u_sampler_a.desc_u1_word == u_sampler_b.desc_u1_word); \
    check (u_sampler_a.desc_slot_even == u_sampler_b.desc_slot_even); \
    check (u_sampler_a.desc_slot_odd == u_sampler_b.desc_slot_odd); \
    check (u_sampler_a.desc_use_even == u_sampler_b.desc_use_even); \
    check (u_sampler_a.desc_use_odd == u_sampler_b.desc_use_odd); \
    check (u_sampler_a.stage == u_sampler_b.stage); \
    check (u_sampler_a.rd_en_a == u_sampler_b.rd_en_a); \
    check (u_sampler_a.rd_en_b == u_sampler_b.rd_en_b); \
    check (u_sampler_a.rd_addr_a == u_sampler_b.rd_addr_a); \
    check (u_sampler_a.rd_addr_b == u_sampler_b.rd_addr_b); \
    check (u_sampler_a.tap_fill == u_sampler_b.tap_fill); \
    check (u_sampler_a.tap_odd == u_sampler_b.tap_odd); \
    check (u_sampler_a.tap_pair == u_sampler_b.tap_pair); \
    check (u_sampler_a.tap_left_weight == u_sampler_b.tap_left_weight); \
    check (u_sampler_a.tap_fu == u_sampler_b.tap_fu); \
    check (u_sampler_a.tap_fv == u_sampler_b.tap_fv); \
    check (u_sampler_a.tap_top_odd == u_sampler_b.tap_top_odd); \
    check (u_sampler_a.tap_bottom_odd == u_sampler_b.tap_bottom_odd); \
    check (u_sampler_a.tap_ui_odd == u_sampler_b.tap_ui_odd); \
    check (u_sampler_a.tap_u1_odd == u_sampler_b.tap_u1_odd); \
    check (u_sampler_a.left_top_y == u_sampler_b.left_top_y); \
    check (u_sampler_a.left_top_cb == u_sampler_b.left_top_cb); \
    check (u_sampler_a.left_top_cr == u_sampler_b.left_top_cr); \
    check (u_sampler_a.left_bottom_y == u_sampler_b.left_bottom_y); \
    check (u_sampler_a.left_bottom_cb == u_sampler_b.left_bottom_cb); \
    check (u_sampler_a.left_bottom_cr == u_sampler_b.left_bottom_cr); \
    check (u_sampler_a.top_y == u_sampler_b.top_y); \
    check (u_sampler_a.top_cb == u_sampler_b.top_cb); \
    check (u_sampler_a.top_cr == u_sampler_b.top_cr); \
    check (u_sampler_a.bottom_y == u_sampler_b.bottom_y); \
    check (u_sampler_a.bottom_cb == u_sampler_b.bottom_cb); \
    check (u_sampler_a.bottom_cr == u_sampler_b.bottom_cr); \
    check (u_sampler_a.vertical_fill == u_sampler_b.vertical_fill); \
    check (u_sampler_a.vertical_odd == u_sampler_b.vertical_odd); \
    check (u_sampler_a.vertical_pair == u_sampler_b.vertical_pair); \
    check (u_sampler_a.vertical_top_weight == u_sampler_b.vertical_top_weight); \
    check (u_sampler_a.vertical_fv == u_sampler_b.vertical_fv); \
    check (u_sampler_a.sample_y == u_sampler_b.sample_y); \
    check (u_sampler_a.sample_cb == u_sampler_b.sample_cb); \
    check (u_sampler_a.sample_cr == u_sampler_b.sample_cr); \
    check (u_sampler_a.sample_fill == u_sampler_b.sample_fill); \
    check (u_sampler_a.sample_odd == u_sampler_b.sample_odd); \
    check (u_sampler_a.head_x == u_sampler_b.head_x); \
    check (u_sampler_a.head_y == u_sampler_b.head_y); \
    check (u_sampler_a.head_column == u_sampler_b.head_column); \
    check (u_sampler_a.head_frame == u_sampler_b.head_frame); \
    check (u_sampler_a.pair_x == u_sampler_b.pair_x); \
    check (u_sampler_a.pair_y == u_sampler_b.pair_y); \
    check (u_sampler_a.pair_column == u_sampler_b.pair_column); \
    check (u_sampler_a.pair_frame == u_sampler_b.pair_frame); \
    check (u_sampler_a.pair_y0 == u_sampler_b.pair_y0); \
    check (u_sampler_a.pair_cb == u_sampler_b.pair_cb); \
    check (u_sampler_a.pair_cr == u_sampler_b.pair_cr); \
    check (u_sampler_a.pair_fill0 == u_sampler_b.pair_fill0); \
    check (u_sampler_a.pair_valid == u_sampler_b.pair_valid); \
    check (u_sampler_a.u_cg_desc.u_cell.open == u_sampler_b.u_cg_desc.u_cell.open); \
    check (u_sampler_a.u_cg_tap_stage.u_cell.open == u_sampler_b.u_cg_tap_stage.u_cell.open); \
    check (u_sampler_a.u_cg_left.u_cell.open == u_sampler_b.u_cg_left.u_cell.open); \
    check (u_sampler_a.u_cg_horizontal.u_cell.open == u_sampler_b.u_cg_horizontal.u_cell.open); \
    check (u_sampler_a.u_cg_vertical.u_cell.open == u_sampler_b.u_cg_vertical.u_cell.open); \
    check (u_sampler_a.u_cg_head.u_cell.open == u_sampler_b.u_cg_head.u_cell.open); \
    check (u_sampler_a.u_cg_pair_head.u_cell.open == u_sampler_b.u_cg_pair_head.u_cell.open); \
    check (u_sampler_a.u_cg_first.u_cell.open == u_sampler_b.u_cg_first.u_cell.open);

  always @(*) begin
    if (!clk_seen) begin
      assume (u_homography_a.pix_retire == u_homography_b.pix_retire);
      `PAIRS(assume)
    end
    `PAIRS(assert)
  end

endmodule
