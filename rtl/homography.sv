// Homography unit: line sequencer, numerator stepping, interpolation and residency check.
module homography #(
  parameter int SPAN_LOG2 = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        act_columns,
  input  logic        act_reverse,
  input  logic [9:0]  act_x0,
  input  logic [9:0]  act_y0,
  input  logic [9:0]  act_length,
  input  logic [9:0]  act_lines,
  input  logic [31:0] act_nu0,
  input  logic [31:0] act_nv0,
  input  logic [31:0] act_w0,
  input  logic [31:0] act_dnu_p,
  input  logic [31:0] act_dnv_p,
  input  logic [31:0] act_dw_p,
  input  logic [31:0] act_dnu_l,
  input  logic [31:0] act_dnv_l,
  input  logic [31:0] act_dw_l,
  input  logic        unit_start,
  input  logic        unit_stop,
  input  logic [15:0] frame_number,
  output logic        running,
  output logic        frame_done,
  output logic        late_pixel,
  input  logic [9:0]  row_head,
  input  logic [9:0]  row_done,
  output logic        recip_req_valid,
  input  logic        recip_req_ready,
  output logic [31:0] recip_req_nu,
  output logic [31:0] recip_req_nv,
  output logic [31:0] recip_req_w,
  input  logic        recip_resp_valid,
  input  logic [19:0] recip_resp_u,
  input  logic [19:0] recip_resp_v,
  input  logic        recip_resp_ok,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic        pix_fill,
  output logic [8:0]  pix_ui,
  output logic [8:0]  pix_u1,
  output logic [9:0]  pix_vi,
  output logic [9:0]  pix_v1,
  output logic [3:0]  pix_fu,
  output logic [3:0]  pix_fv,
  output logic [9:0]  pix_x,
  output logic [9:0]  pix_y,
  output logic        pix_column,
  output logic        pix_odd,
  output logic [15:0] pix_frame
);

  // The act_* inputs must hold their frame's values from the cycle of unit_start until the
  // frame ends. unit_start starts a frame and unit_stop ends one, each abandoning whatever the
  // unit still holds. Results of requests already in the reciprocal are then discarded on
  // arrival, so a new frame can start at once. clear must come with the reciprocal's flush.
  // A request is sent only while the result FIFO has room for it and for every request in
  // flight, so no result is ever refused. A pixel is offered at most every second cycle and
  // pix_valid does not depend on pix_ready. pix_fill and pix_valid follow row_head and
  // row_done in the same cycle. frame_done and late_pixel pulse in the cycle after the
  // handshake of the last pixel and of a late pixel, and running falls with frame_done.

  localparam int SPAN         = 1 << SPAN_LOG2;
  // Credits must cover a request in every slot that the unit can win during the reciprocal's
  // 19 cycles (one slot in 3, 6 or 12 cycles with four, two or one pipelines, so 7, 4 or 2)
  // and the two end points that a line start takes at once. These depths hold one pixel per
  // two cycles over lines of 8, 16 and 24 pixels with every unit of the pipeline running, and
  // one entry less does not.
  localparam int RESULT_DEPTH = (SPAN_LOG2 == 1) ? 9 : (SPAN_LOG2 == 2) ? 6 : 4;
  localparam int COUNT_WIDTH  = $clog2(RESULT_DEPTH + 1);
  localparam int OFFSET_WIDTH = 20 + SPAN_LOG2;

  typedef enum logic [1:0] {
    SPAN_IDLE,
    SPAN_LOAD,
    SPAN_SETUP,
    SPAN_PIXELS
  } span_state_t;

  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] generate_next;
    logic [31:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 32; span = span * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int k = span; k < 32; k++) begin
        generate_next[k] = generate_bits[k] | (propagate_bits[k] & generate_bits[k - span]);
        propagate_next[k] = propagate_bits[k] & propagate_bits[k - span];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return a ^ b ^ {generate_bits[30:0], carry_in};
  endfunction

  // FRAME CONTROL
  logic        restart;
  logic        frame_clock;
  logic        handshake;
  logic        last_taken;
  logic        retired;
  logic        pix_valid_q;
  logic        pix_fill_q;
  logic        pix_last;
  logic [10:0] pix_retire;

  assign restart = unit_start || unit_stop;

  clock_gate u_cg_frame (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (unit_start),
    .scan_en (scan_en),
    .gclk    (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    pix_frame <= frame_number;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_done <= 1'b0;
      late_pixel <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
      frame_done <= 1'b0;
      late_pixel <= 1'b0;
    end else begin
      if (unit_start) begin
        running <= 1'b1;
      end else if (unit_stop || last_taken) begin
        running <= 1'b0;
      end
      frame_done <= last_taken;
      late_pixel <= handshake && retired && !pix_fill_q;
    end
  end

  assign pix_column = act_columns;

  // NUMERATOR ACCUMULATORS
  // Each numerator steps one pixel a cycle, and the line start steps one line at each line end.
  logic        walk_active;
  logic [9:0]  walk_index;
  logic [9:0]  walk_lines_left;
  logic        walk_line_end;
  logic        walk_last_line;
  logic        walk_push;
  logic        walk_step;
  logic        request_valid;
  logic        numerator_clock;
  logic        line_start_clock;
  logic [31:0] numerator_nu;
  logic [31:0] numerator_nv;
  logic [31:0] numerator_w;
  logic [31:0] line_nu;
  logic [31:0] line_nv;
  logic [31:0] line_w;
  logic [31:0] pixel_sum_nu;
  logic [31:0] pixel_sum_nv;
  logic [31:0] pixel_sum_w;
  logic [31:0] line_sum_nu;
  logic [31:0] line_sum_nv;
  logic [31:0] line_sum_w;

  assign walk_push = walk_active && (walk_index[SPAN_LOG2-1:0] == '0);

  assign walk_step = walk_active && !(walk_push && request_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_index <= '0;
      walk_lines_left <= '0;
      walk_line_end <= 1'b0;
      walk_last_line <= 1'b0;
    end else if (clear) begin
      walk_active <= 1'b0;
      walk_index <= '0;
      walk_lines_left <= '0;
      walk_line_end <= 1'b0;
      walk_last_line <= 1'b0;
    end else if (unit_start) begin
      walk_active <= 1'b1;
      walk_index <= '0;
      walk_lines_left <= act_lines;
      walk_line_end <= 1'b0;
      walk_last_line <= (act_lines == 10'd1);
    end else if (unit_stop) begin
      walk_active <= 1'b0;
    end else if (walk_step) begin
      if (walk_line_end) begin
        walk_active <= !walk_last_line;
        walk_index <= '0;
        walk_lines_left <= walk_lines_left - 10'd1;
        walk_line_end <= 1'b0;
        walk_last_line <= (walk_lines_left == 10'd2);
      end else begin
        walk_index <= walk_index + 10'd1;
        walk_line_end <= (walk_index + 10'd1 == act_length);
      end
    end
  end

  assign pixel_sum_nu = prefix_add(numerator_nu, act_dnu_p, 1'b0);
  assign pixel_sum_nv = prefix_add(numerator_nv, act_dnv_p, 1'b0);
  assign pixel_sum_w = prefix_add(numerator_w, act_dw_p, 1'b0);

  assign line_sum_nu = prefix_add(line_nu, act_dnu_l, 1'b0);
  assign line_sum_nv = prefix_add(line_nv, act_dnv_l, 1'b0);
  assign line_sum_w = prefix_add(line_w, act_dw_l, 1'b0);

  clock_gate u_cg_numerator (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (unit_start || walk_step),
    .scan_en (scan_en),
    .gclk    (numerator_clock)
  );

  always_ff @(posedge numerator_clock) begin
    if (unit_start) begin
      numerator_nu <= act_nu0;
      numerator_nv <= act_nv0;
      numerator_w <= act_w0;
    end else if (walk_line_end) begin
      numerator_nu <= line_sum_nu;
      numerator_nv <= line_sum_nv;
      numerator_w <= line_sum_w;
    end else begin
      numerator_nu <= pixel_sum_nu;
      numerator_nv <= pixel_sum_nv;
      numerator_w <= pixel_sum_w;
    end
  end

  clock_gate u_cg_line_start (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (unit_start || (walk_step && walk_line_end)),
    .scan_en (scan_en),
    .gclk    (line_start_clock)
  );

  always_ff @(posedge line_start_clock) begin
    if (unit_start) begin
      line_nu <= act_nu0;
      line_nv <= act_nv0;
      line_w <= act_w0;
    end else begin
      line_nu <= line_sum_nu;
      line_nv <= line_sum_nv;
      line_w <= line_sum_w;
    end
  end

  // REQUEST REGISTER
  // One entry is enough because slots are three cycles apart and the walk refills the
  // entry in the cycle after it is taken.
  logic        request_clock;
  logic        request_write;
  logic        request_taken;
  logic        credit;

  assign request_write = walk_push && !request_valid && !restart && !clear;

  assign request_taken = recip_req_valid && recip_req_ready;

  clock_gate u_cg_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (request_write),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    recip_req_nu <= numerator_nu;
    recip_req_nv <= numerator_nv;
    recip_req_w <= numerator_w;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (clear || restart) begin
      request_valid <= 1'b0;
    end else if (request_write) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  assign recip_req_valid = request_valid && credit;

  // RESULT FIFO
  // reserved counts results in flight and held, discard counts results still owed to an
  // abandoned frame. Both are reloaded with the count in flight when a frame is abandoned.
  logic [RESULT_DEPTH-1:0]       result_clock;
  logic [RESULT_DEPTH-1:0][19:0] result_u;
  logic [RESULT_DEPTH-1:0][19:0] result_v;
  logic [RESULT_DEPTH-1:0]       result_ok;
  logic [RESULT_DEPTH-1:0]       result_write_select;
  logic [RESULT_DEPTH-1:0]       result_read_select;
  logic [COUNT_WIDTH-1:0]        result_count;
  logic [COUNT_WIDTH-1:0]        in_flight;
  logic [COUNT_WIDTH-1:0]        in_flight_next;
  logic [COUNT_WIDTH-1:0]        reserved;
  logic [COUNT_WIDTH-1:0]        discard;
  logic                          result_drop;
  logic                          result_write;
  logic                          result_pop;
  logic                          result_empty;
  logic [19:0]                   head_u;
  logic [19:0]                   head_v;
  logic                          head_ok;

  assign credit = (reserved < COUNT_WIDTH'(RESULT_DEPTH));

  assign result_drop = recip_resp_valid && (discard != '0);

  assign result_write = recip_resp_valid && (discard == '0) && !restart && !clear;

  assign in_flight_next = in_flight + COUNT_WIDTH'(request_taken) - COUNT_WIDTH'(recip_resp_valid);

  for (genvar k = 0; k < RESULT_DEPTH; k++) begin : g_result
    logic [19:0] entry_u;
    logic [19:0] entry_v;
    logic        entry_ok;

    clock_gate u_cg_result (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (result_write && result_write_select[k]),
      .scan_en (scan_en),
      .gclk    (result_clock[k])
    );

    always_ff @(posedge result_clock[k]) begin
      entry_u <= recip_resp_u;
      entry_v <= recip_resp_v;
      entry_ok <= recip_resp_ok;
    end

    assign result_u[k] = entry_u;
    assign result_v[k] = entry_v;
    assign result_ok[k] = entry_ok;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write_select <= RESULT_DEPTH'(1);
      result_read_select <= RESULT_DEPTH'(1);
      result_count <= '0;
      in_flight <= '0;
      reserved <= '0;
      discard <= '0;
    end else if (clear) begin
      result_write_select <= RESULT_DEPTH'(1);
      result_read_select <= RESULT_DEPTH'(1);
      result_count <= '0;
      in_flight <= '0;
      reserved <= '0;
      discard <= '0;
    end else if (restart) begin
      result_write_select <= RESULT_DEPTH'(1);
      result_read_select <= RESULT_DEPTH'(1);
      result_count <= '0;
      in_flight <= in_flight_next;
      reserved <= in_flight_next;
      discard <= in_flight_next;
    end else begin
      if (result_write) begin
        result_write_select <= {result_write_select[RESULT_DEPTH-2:0], result_write_select[RESULT_DEPTH-1]};
      end
      if (result_pop) begin
        result_read_select <= {result_read_select[RESULT_DEPTH-2:0], result_read_select[RESULT_DEPTH-1]};
      end
      result_count <= result_count + COUNT_WIDTH'(result_write) - COUNT_WIDTH'(result_pop);
      in_flight <= in_flight_next;
      reserved <= reserved + COUNT_WIDTH'(request_taken) - COUNT_WIDTH'(result_pop) - COUNT_WIDTH'(result_drop);
      discard <= discard - COUNT_WIDTH'(result_drop);
    end
  end

  assign result_empty = (result_count == '0);

  always_comb begin
    head_u = '0;
    head_v = '0;
    head_ok = 1'b0;
    for (int k = 0; k < RESULT_DEPTH; k++) begin
      head_u = head_u | (result_u[k] & {20{result_read_select[k]}});
      head_v = head_v | (result_v[k] & {20{result_read_select[k]}});
      head_ok = head_ok | (result_ok[k] & result_read_select[k]);
    end
  end

  // SPAN ENGINE
  // Point a is held in registers and point b stays at the FIFO head until the span ends.
  span_state_t span_state;
  logic        span_emit;
  logic        span_end;
  logic        point_clock;
  logic        slope_clock;
  logic        offset_clock;
  logic [19:0] point_u;
  logic [19:0] point_v;
  logic        point_ok;
  logic [20:0] slope_u;
  logic [20:0] slope_v;
  logic [OFFSET_WIDTH-1:0] offset_u;
  logic [OFFSET_WIDTH-1:0] offset_v;
  logic        span_fill;
  logic [9:0]  span_index;
  logic [9:0]  span_lines_left;
  logic        span_line_end;
  logic        span_last_line;
  logic [9:0]  span_along;
  logic [9:0]  span_across;
  logic [31:0] slope_total_u;
  logic [31:0] slope_total_v;
  logic [31:0] offset_total_u;
  logic [31:0] offset_total_v;
  logic [31:0] interpolated_u;
  logic [31:0] interpolated_v;
  logic        stage_valid;
  logic        stage_load;
  logic        output_load;

  assign span_end = (span_index[SPAN_LOG2-1:0] == SPAN_LOG2'(SPAN - 1));

  assign span_emit = (span_state == SPAN_PIXELS) && (!stage_valid || output_load);

  assign result_pop = ((span_state == SPAN_LOAD) && !result_empty) || (span_emit && span_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_state <= SPAN_IDLE;
      span_index <= '0;
      span_lines_left <= '0;
      span_line_end <= 1'b0;
      span_last_line <= 1'b0;
      span_fill <= 1'b0;
    end else if (clear) begin
      span_state <= SPAN_IDLE;
      span_index <= '0;
      span_lines_left <= '0;
      span_line_end <= 1'b0;
      span_last_line <= 1'b0;
      span_fill <= 1'b0;
    end else if (unit_start) begin
      span_state <= SPAN_LOAD;
      span_index <= '0;
      span_lines_left <= act_lines;
      span_line_end <= 1'b0;
      span_last_line <= (act_lines == 10'd1);
      span_fill <= 1'b0;
    end else if (unit_stop) begin
      span_state <= SPAN_IDLE;
    end else begin
      case (span_state)
        SPAN_LOAD: begin
          if (!result_empty) begin
            span_state <= SPAN_SETUP;
          end
        end
        SPAN_SETUP: begin
          if (!result_empty) begin
            span_state <= SPAN_PIXELS;
            span_fill <= !(point_ok && head_ok);
          end
        end
        SPAN_PIXELS: begin
          if (span_emit) begin
            if (span_line_end) begin
              if (span_last_line) begin
                span_state <= SPAN_IDLE;
              end else begin
                span_state <= SPAN_LOAD;
              end
              span_index <= '0;
              span_lines_left <= span_lines_left - 10'd1;
              span_line_end <= 1'b0;
              span_last_line <= (span_lines_left == 10'd2);
            end else begin
              if (span_end) begin
                span_state <= SPAN_SETUP;
              end
              span_index <= span_index + 10'd1;
              span_line_end <= (span_index + 10'd2 == act_length);
            end
          end
        end
        default: begin
          span_state <= SPAN_IDLE;
        end
      endcase
    end
  end

  clock_gate u_cg_point (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (result_pop),
    .scan_en (scan_en),
    .gclk    (point_clock)
  );

  always_ff @(posedge point_clock) begin
    point_u <= head_u;
    point_v <= head_v;
    point_ok <= head_ok;
  end

  clock_gate u_cg_slope (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  ((span_state == SPAN_SETUP) && !result_empty),
    .scan_en (scan_en),
    .gclk    (slope_clock)
  );

  assign slope_total_u = prefix_add(32'($signed(head_u)), ~32'($signed(point_u)), 1'b1);
  assign slope_total_v = prefix_add(32'($signed(head_v)), ~32'($signed(point_v)), 1'b1);

  always_ff @(posedge slope_clock) begin
    slope_u <= slope_total_u[20:0];
    slope_v <= slope_total_v[20:0];
  end

  // offset holds (b - a) * t for the pixel about to be emitted. Only 20 bits of u and v are
  // kept, so the offset is kept modulo 2^(20 + log2 S) and its shift needs no sign.
  clock_gate u_cg_offset (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (((span_state == SPAN_SETUP) && !result_empty) || span_emit),
    .scan_en (scan_en),
    .gclk    (offset_clock)
  );

  assign offset_total_u = prefix_add(32'(offset_u), 32'($signed(slope_u)), 1'b0);
  assign offset_total_v = prefix_add(32'(offset_v), 32'($signed(slope_v)), 1'b0);

  always_ff @(posedge offset_clock) begin
    if (span_state == SPAN_SETUP) begin
      offset_u <= '0;
      offset_v <= '0;
    end else begin
      offset_u <= offset_total_u[OFFSET_WIDTH-1:0];
      offset_v <= offset_total_v[OFFSET_WIDTH-1:0];
    end
  end

  assign interpolated_u = prefix_add(32'(point_u), 32'(offset_u[SPAN_LOG2 +: 20]), 1'b0);
  assign interpolated_v = prefix_add(32'(point_v), 32'(offset_v[SPAN_LOG2 +: 20]), 1'b0);

  // OUTPUT ADDRESS
  logic [9:0] start_along;
  logic       address_clock;

  assign start_along = act_columns ? act_y0 : act_x0;

  clock_gate u_cg_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (unit_start || span_emit),
    .scan_en (scan_en),
    .gclk    (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (unit_start) begin
      span_along <= start_along;
      span_across <= act_columns ? act_x0 : act_y0;
    end else if (span_line_end) begin
      span_along <= start_along;
      span_across <= act_reverse ? span_across - 10'd1 : span_across + 10'd1;
    end else begin
      span_along <= span_along + 10'd1;
    end
  end

  // PIXEL STAGE
  logic        stage_clock;
  logic [19:0] stage_u;
  logic [19:0] stage_v;
  logic        stage_fill;
  logic [9:0]  stage_x;
  logic [9:0]  stage_y;
  logic        stage_odd;
  logic        stage_last;

  assign stage_load = span_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (clear || restart) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (output_load) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_cg_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_u <= interpolated_u[19:0];
    stage_v <= interpolated_v[19:0];
    stage_fill <= span_fill;
    stage_x <= act_columns ? span_across : span_along;
    stage_y <= act_columns ? span_along : span_across;
    stage_odd <= span_index[0];
    stage_last <= span_line_end && span_last_line;
  end

  // CLASSIFY
  logic [11:0] tap_u;
  logic [11:0] tap_v;
  logic        outside;

  assign tap_u = stage_u[19:8];
  assign tap_v = stage_v[19:8];

  assign outside = tap_u[11] || (tap_u > 12'd319) || tap_v[11] || (tap_v > 12'd799);

  // OUTPUT REGISTER
  // The register is loaded only when it was empty at the start of the cycle, which leaves
  // one empty cycle after every handshake and paces the unit at one pixel per two cycles.
  logic        output_clock;

  assign output_load = stage_valid && !pix_valid_q;

  clock_gate u_cg_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    pix_ui <= tap_u[8:0];
    pix_u1 <= (tap_u[8:0] == 9'd319) ? 9'd319 : tap_u[8:0] + 9'd1;
    pix_vi <= tap_v[9:0];
    pix_v1 <= (tap_v[9:0] == 10'd799) ? 10'd799 : tap_v[9:0] + 10'd1;
    pix_fu <= stage_u[7:4];
    pix_fv <= stage_v[7:4];
    pix_x <= stage_x;
    pix_y <= stage_y;
    pix_odd <= stage_odd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
      pix_fill_q <= 1'b0;
      pix_last <= 1'b0;
      pix_retire <= '0;
    end else if (clear || restart) begin
      pix_valid_q <= 1'b0;
      pix_fill_q <= 1'b0;
      pix_last <= 1'b0;
      pix_retire <= '0;
    end else if (output_load) begin
      pix_valid_q <= 1'b1;
      pix_fill_q <= stage_fill || outside;
      pix_last <= stage_last;
      pix_retire <= {1'b0, tap_v[9:0]} + 11'd6;
    end else if (handshake) begin
      pix_valid_q <= 1'b0;
    end
  end

  // RESIDENCY
  assign retired = ({1'b0, row_head} > pix_retire);

  assign pix_valid = pix_valid_q && (pix_fill_q || (row_done > pix_v1));

  assign pix_fill = pix_fill_q || retired;

  assign handshake = pix_valid && pix_ready;

  assign last_taken = handshake && pix_last;

endmodule
