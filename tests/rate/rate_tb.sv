// Pixel rate of the homography units of one reciprocal pipeline, with the sampler always ready.
module rate_tb;
  parameter int PIPES = 4;
  parameter int LENGTH = 8;
  parameter int STAGGER = 0;              // cycles between the starts of the units
  localparam int UNITS = 4 / PIPES;
  localparam int SPAN_LOG2 = (PIPES == 1) ? 3 : (PIPES == 2) ? 2 : 1;
  localparam int LINES = 60;
  localparam int SETTLE = 32;             // pixels of start-up left out of the rate

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic [UNITS-1:0]    req_valid;
  logic [UNITS-1:0]    req_ready;
  logic [UNITS-1:0]    resp_valid;
  logic [UNITS-1:0]    pix_valid;
  logic [UNITS-1:0]    pix_ready;
  logic [UNITS-1:0]    unit_start;
  logic [UNITS*32-1:0] req_nu;
  logic [UNITS*32-1:0] req_nv;
  logic [UNITS*32-1:0] req_w;
  logic [19:0]         resp_u;
  logic [19:0]         resp_v;
  logic                resp_ok;
  int                  accepted [UNITS];
  int                  first_cycle [UNITS];
  int                  last_cycle [UNITS];

  reciprocal #(.UNITS(UNITS)) u_recip (
    .clk, .rst_n, .scan_en(1'b0), .flush('0), .req_valid, .req_ready, .req_nu, .req_nv, .req_w,
    .resp_valid, .resp_u, .resp_v, .resp_ok
  );

  // UNITS
  // A unit walks LINES lines of LENGTH pixels with every source row complete. The sampler
  // model takes a pixel in every cycle that follows one without, as the real one does.
  for (genvar k = 0; k < UNITS; k++) begin : g_unit
    logic running;
    logic frame_done;
    logic late_pixel;
    logic ready;

    homography #(.SPAN_LOG2(SPAN_LOG2)) u_homography (
      .clk, .rst_n, .clear(1'b0), .scan_en(1'b0),
      .act_columns(1'b0), .act_reverse(1'b0), .act_x0(10'd0), .act_y0(10'd0),
      .act_length(10'(LENGTH)), .act_lines(10'(LINES)),
      .act_nu0(32'h0010_0000), .act_nv0(32'h0010_0000), .act_w0(32'h0010_0000),
      .act_dnu_p(32'h0000_4000), .act_dnv_p(32'h0), .act_dw_p(32'h0),
      .act_dnu_l(32'h0), .act_dnv_l(32'h0000_4000), .act_dw_l(32'h0),
      .unit_start(unit_start[k]), .unit_stop(1'b0), .frame_number(16'd1),
      .running, .frame_done, .late_pixel, .row_head(10'd0), .row_done(10'd1023),
      .recip_req_valid(req_valid[k]), .recip_req_ready(req_ready[k]),
      .recip_req_nu(req_nu[32*k +: 32]), .recip_req_nv(req_nv[32*k +: 32]), .recip_req_w(req_w[32*k +: 32]),
      .recip_resp_valid(resp_valid[k]), .recip_resp_u(resp_u), .recip_resp_v(resp_v), .recip_resp_ok(resp_ok),
      .pix_valid(pix_valid[k]), .pix_ready(pix_ready[k]),
      .pix_fill(), .pix_ui(), .pix_u1(), .pix_vi(), .pix_v1(), .pix_fu(), .pix_fv(), .pix_x(), .pix_y(),
      .pix_column(), .pix_odd(), .pix_frame()
    );

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) ready <= 1'b0;
      else ready <= !(pix_valid[k] && ready);
    end

    assign pix_ready[k] = ready;

    always @(posedge clk) begin
      if (pix_valid[k] && pix_ready[k]) begin
        accepted[k] <= accepted[k] + 1;
        if (accepted[k] == SETTLE) first_cycle[k] <= cycle;
        last_cycle[k] <= cycle;
      end
    end
  end

  // RUN
  initial begin
    for (int k = 0; k < UNITS; k++) accepted[k] = 0;
    unit_start = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int k = 0; k < UNITS; k++) begin
      unit_start[k] = 1'b1;
      @(posedge clk);
      unit_start = '0;
      repeat (STAGGER) @(posedge clk);
    end
    repeat (LINES * LENGTH * 3 + 500) @(posedge clk);
    for (int k = 0; k < UNITS; k++) begin
      $display("rate: pipes %0d length %0d unit %0d pixels %0d cycles %0d for %0d pixel gaps",
               PIPES, LENGTH, k, accepted[k], last_cycle[k] - first_cycle[k], accepted[k] - 1 - SETTLE);
    end
    $finish;
  end
endmodule
