// Bilinear sampler: tap reads from the window and the two lerp stages.
module sampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [23:0] fill,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_fill,
  input  logic [8:0]  pix_ui,
  input  logic [8:0]  pix_u1,
  input  logic [9:0]  pix_vi,
  input  logic [9:0]  pix_v1,
  input  logic [3:0]  pix_fu,
  input  logic [3:0]  pix_fv,
  input  logic [9:0]  pix_x,
  input  logic [9:0]  pix_y,
  input  logic        pix_column,
  input  logic        pix_odd,
  input  logic [15:0] pix_frame,
  output logic        rd_en_a,
  output logic [8:0]  rd_addr_a,
  input  logic [31:0] rd_data_a,
  output logic        rd_en_b,
  output logic [8:0]  rd_addr_b,
  input  logic [31:0] rd_data_b,
  output logic        pair_valid,
  output logic [7:0]  pair_y0,
  output logic [7:0]  pair_y1,
  output logic [7:0]  pair_cb,
  output logic [7:0]  pair_cr,
  output logic [9:0]  pair_x,
  output logic [9:0]  pair_y,
  output logic        pair_column,
  output logic        pair_fill0,
  output logic        pair_fill1,
  output logic [15:0] pair_frame,
  input  logic        beat_taken,
  output logic        beats_held
);

  // A pixel is accepted in a cycle with pix_valid and pix_ready high. pix_ready is a register,
  // low in reset and clear and in the cycle after every accepted pixel. For a first pixel
  // (pix_odd = 0) it also needs a credit, which is one free beat slot in this unit's output
  // queue. The credit is taken with the first pixel of a pair and returned by beat_taken, which
  // is valid in the cycle in which the beat leaves the queue. Reset and clear set four credits.
  // A pixel accepted in cycle n reads word ui >> 1 in cycle n + 1 and word u1 >> 1 in n + 2,
  // takes the words in n + 3 and n + 4, lerps vertically in n + 5, and its result is in a
  // register in n + 6. pair_valid is high in cycle n + 6 of the second pixel. pair_y1 and
  // pair_fill1 are valid with pair_valid only. The other pair outputs are registers that hold
  // from the cycle before pair_valid to the cycle of pair_valid at least, and seam_blend looks
  // up the corner from pair_x and pair_y one cycle ahead.
  // Credit loop at the full rate with the sink ready: a first pixel accepted in cycle t makes
  // a pair in t + 8 and a beat in t + 15, the beat passes its empty queue into the output
  // register in t + 15 with beat_taken, and the credit takes a new first pixel in t + 16. So four
  // credits carry one pair every 4 cycles, with no cycle to spare.
  // A first pixel that follows a first pixel replaces it and keeps its credit, and a second
  // pixel without a first makes no pair.

  // ARITHMETIC
  // Products are written as sums of shifted terms so that synthesis builds one carry-save tree
  // and one carry-propagate adder for each.
  function automatic logic [11:0] scale(
    input logic [7:0] value,
    input logic [4:0] factor
  );
    logic [11:0] sum;
    sum = 12'd0;
    for (int k = 0; k < 5; k++) begin
      sum = sum + (factor[k] ? 12'(value) << k : 12'd0);
    end
    return sum;
  endfunction

  function automatic logic [7:0] lerp(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic [4:0] weight_a,           // 16 - f
    input logic [3:0] f
  );
    logic [11:0] sum;
    sum = scale(a, weight_a) + scale(b, {1'b0, f}) + 12'd8;
    return sum[11:4];
  endfunction

  // Slot of a row in its bank, (row >> 1) mod 3, taken most significant bit first.
  function automatic logic [1:0] slot_of(
    input logic [8:0] row_pair
  );
    logic [1:0] rest;
    rest = 2'd0;
    for (int i = 8; i >= 0; i--) begin
      case ({rest, row_pair[i]})
        3'b001:  rest = 2'd1;
        3'b010:  rest = 2'd2;
        3'b100:  rest = 2'd1;
        3'b101:  rest = 2'd2;
        default: rest = 2'd0;
      endcase
    end
    return rest;
  endfunction

  function automatic logic [8:0] slot_base(
    input logic [1:0] slot
  );
    return {slot, 7'd0} + {2'd0, slot, 5'd0};
  endfunction

  // HANDSHAKE AND CREDITS
  // beat_taken comes from the arbiter late in the cycle, so it enters the ready term last.
  logic       accept;
  logic       take_credit;
  logic       half;                   // a first pixel is waiting for its second
  logic       half_next;
  logic [2:0] credits;
  logic [2:0] credits_next;

  assign accept = pix_valid & pix_ready;
  assign take_credit = accept & ~pix_odd & ~half;
  assign half_next = accept ? ~pix_odd : half;
  assign credits_next = credits - {2'd0, take_credit} + {2'd0, beat_taken};

  // A lone first pixel keeps its credit after an early end, but it never makes a beat, so it
  // does not count as held.
  assign beats_held = (credits != 3'd4) & ~(half & (credits == 3'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      half <= 1'b0;
      credits <= 3'd4;
    end else if (clear) begin
      pix_ready <= 1'b0;
      half <= 1'b0;
      credits <= 3'd4;
    end else begin
      pix_ready <= ~accept & (half_next | beat_taken | (credits != {2'd0, take_credit}));
      half <= half_next;
      credits <= credits_next;
    end
  end

  // TAP ADDRESSES
  // Row vi is in the bank of vi[0] and row v1 in the bank of v1[0]. When v1 = vi both taps
  // come from one bank and the other is not read.
  logic [1:0] slot_top;
  logic [1:0] slot_bottom;
  logic [1:0] slot_even;
  logic [1:0] slot_odd;
  logic       use_even;
  logic       use_odd;

  assign slot_top = slot_of(pix_vi[9:1]);
  assign slot_bottom = slot_of(pix_v1[9:1]);
  assign slot_even = pix_vi[0] ? slot_bottom : slot_top;
  assign slot_odd = pix_vi[0] ? slot_top : slot_bottom;
  assign use_even = ~pix_fill & ~(pix_vi[0] & pix_v1[0]);
  assign use_odd = ~pix_fill & (pix_vi[0] | pix_v1[0]);

  // PIXEL DESCRIPTOR
  logic       desc_clk;
  logic       desc_fill;
  logic       desc_odd;
  logic       desc_pair;              // second pixel of a pair
  logic [3:0] desc_fu;
  logic [3:0] desc_fv;
  logic       desc_top_odd;
  logic       desc_bottom_odd;
  logic       desc_ui_odd;
  logic       desc_u1_odd;
  logic [7:0] desc_u1_word;
  logic [1:0] desc_slot_even;
  logic [1:0] desc_slot_odd;
  logic       desc_use_even;
  logic       desc_use_odd;

  clock_gate u_cg_desc (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_fill <= pix_fill;
    desc_odd <= pix_odd;
    desc_pair <= pix_odd & half;
    desc_fu <= pix_fu;
    desc_fv <= pix_fv;
    desc_top_odd <= pix_vi[0];
    desc_bottom_odd <= pix_v1[0];
    desc_ui_odd <= pix_ui[0];
    desc_u1_odd <= pix_u1[0];
    desc_u1_word <= pix_u1[8:1];
    desc_slot_even <= slot_even;
    desc_slot_odd <= slot_odd;
    desc_use_even <= use_even;
    desc_use_odd <= use_odd;
  end

  // STAGE VALIDS
  logic [6:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 6'd0;
    end else if (clear) begin
      stage <= 6'd0;
    end else begin
      stage <= {stage[5:1], accept};
    end
  end

  // WINDOW READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_a <= 1'b0;
      rd_en_b <= 1'b0;
      rd_addr_a <= 9'd0;
      rd_addr_b <= 9'd0;
    end else if (clear) begin
      rd_en_a <= 1'b0;
      rd_en_b <= 1'b0;
      rd_addr_a <= 9'd0;
      rd_addr_b <= 9'd0;
    end else if (accept) begin
      rd_en_a <= use_even;
      rd_en_b <= use_odd;
      rd_addr_a <= slot_base(slot_even) + {1'b0, pix_ui[8:1]};
      rd_addr_b <= slot_base(slot_odd) + {1'b0, pix_ui[8:1]};
    end else if (stage[1]) begin
      rd_en_a <= desc_use_even;
      rd_en_b <= desc_use_odd;
      rd_addr_a <= slot_base(desc_slot_even) + {1'b0, desc_u1_word};
      rd_addr_b <= slot_base(desc_slot_odd) + {1'b0, desc_u1_word};
    end else begin
      rd_en_a <= 1'b0;
      rd_en_b <= 1'b0;
    end
  end

  // TAP STAGE
  logic       tap_stage_clk;
  logic       tap_fill;
  logic       tap_odd;
  logic       tap_pair;
  logic [4:0] tap_left_weight;        // 16 - fu
  logic [3:0] tap_fu;
  logic [3:0] tap_fv;
  logic       tap_top_odd;
  logic       tap_bottom_odd;
  logic       tap_ui_odd;
  logic       tap_u1_odd;

  clock_gate u_cg_tap_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage[2]),
    .scan_en (scan_en),
    .gclk    (tap_stage_clk)
  );

  always_ff @(posedge tap_stage_clk) begin
    tap_fill <= desc_fill;
    tap_odd <= desc_odd;
    tap_pair <= desc_pair;
    tap_left_weight <= 5'd16 - {1'b0, desc_fu};
    tap_fu <= desc_fu;
    tap_fv <= desc_fv;
    tap_top_odd <= desc_top_odd;
    tap_bottom_odd <= desc_bottom_odd;
    tap_ui_odd <= desc_ui_odd;
    tap_u1_odd <= desc_u1_odd;
  end

  logic [31:0] word_top;
  logic [31:0] word_bottom;

  assign word_top = tap_top_odd ? rd_data_b : rd_data_a;
  assign word_bottom = tap_bottom_odd ? rd_data_b : rd_data_a;

  // LEFT TAPS
  // The left taps of word ui >> 1 are scaled by 16 - fu as they arrive, and the right taps
  // of word u1 >> 1 complete the horizontal lerps in the next cycle.
  logic        left_clk;
  logic [11:0] left_top_y;
  logic [11:0] left_top_cb;
  logic [11:0] left_top_cr;
  logic [11:0] left_bottom_y;
  logic [11:0] left_bottom_cb;
  logic [11:0] left_bottom_cr;

  clock_gate u_cg_left (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage[3] & ~tap_fill),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_top_y <= scale(tap_ui_odd ? word_top[23:16] : word_top[7:0], tap_left_weight) + 12'd8;
    left_top_cb <= scale(word_top[15:8], tap_left_weight) + 12'd8;
    left_top_cr <= scale(word_top[31:24], tap_left_weight) + 12'd8;
    left_bottom_y <= scale(tap_ui_odd ? word_bottom[23:16] : word_bottom[7:0], tap_left_weight) + 12'd8;
    left_bottom_cb <= scale(word_bottom[15:8], tap_left_weight) + 12'd8;
    left_bottom_cr <= scale(word_bottom[31:24], tap_left_weight) + 12'd8;
  end

  // HORIZONTAL LERP
  logic        horizontal_clk;
  logic [7:0]  right_top_y;
  logic [7:0]  right_bottom_y;
  logic [11:0] sum_top_y;
  logic [11:0] sum_top_cb;
  logic [11:0] sum_top_cr;
  logic [11:0] sum_bottom_y;
  logic [11:0] sum_bottom_cb;
  logic [11:0] sum_bottom_cr;
  logic [7:0]  top_y;
  logic [7:0]  top_cb;
  logic [7:0]  top_cr;
  logic [7:0]  bottom_y;
  logic [7:0]  bottom_cb;
  logic [7:0]  bottom_cr;

  assign right_top_y = tap_u1_odd ? word_top[23:16] : word_top[7:0];
  assign right_bottom_y = tap_u1_odd ? word_bottom[23:16] : word_bottom[7:0];
  assign sum_top_y = left_top_y + scale(right_top_y, {1'b0, tap_fu});
  assign sum_top_cb = left_top_cb + scale(word_top[15:8], {1'b0, tap_fu});
  assign sum_top_cr = left_top_cr + scale(word_top[31:24], {1'b0, tap_fu});
  assign sum_bottom_y = left_bottom_y + scale(right_bottom_y, {1'b0, tap_fu});
  assign sum_bottom_cb = left_bottom_cb + scale(word_bottom[15:8], {1'b0, tap_fu});
  assign sum_bottom_cr = left_bottom_cr + scale(word_bottom[31:24], {1'b0, tap_fu});

  clock_gate u_cg_horizontal (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage[4] & ~tap_fill),
    .scan_en (scan_en),
    .gclk    (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    top_y <= sum_top_y[11:4];
    top_cb <= sum_top_cb[11:4];
    top_cr <= sum_top_cr[11:4];
    bottom_y <= sum_bottom_y[11:4];
    bottom_cb <= sum_bottom_cb[11:4];
    bottom_cr <= sum_bottom_cr[11:4];
  end

  logic       vertical_fill;
  logic       vertical_odd;
  logic       vertical_pair;
  logic [4:0] vertical_top_weight;    // 16 - fv
  logic [3:0] vertical_fv;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      vertical_fill <= tap_fill;
      vertical_odd <= tap_odd;
      vertical_pair <= tap_pair;
      vertical_top_weight <= 5'd16 - {1'b0, tap_fv};
      vertical_fv <= tap_fv;
    end
  end

  // VERTICAL LERP
  logic       vertical_clk;
  logic [7:0] sample_y;
  logic [7:0] sample_cb;
  logic [7:0] sample_cr;
  logic       sample_fill;
  logic       sample_odd;

  clock_gate u_cg_vertical (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage[5] & ~vertical_fill),
    .scan_en (scan_en),
    .gclk    (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    sample_y <= lerp(top_y, bottom_y, vertical_top_weight, vertical_fv);
    sample_cb <= lerp(top_cb, bottom_cb, vertical_top_weight, vertical_fv);
    sample_cr <= lerp(top_cr, bottom_cr, vertical_top_weight, vertical_fv);
  end

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      sample_fill <= vertical_fill;
      sample_odd <= vertical_odd;
    end
  end

  // PAIR HEADER
  logic        head_clk;
  logic [9:0]  head_x;
  logic [9:0]  head_y;
  logic        head_column;
  logic [15:0] head_frame;

  clock_gate u_cg_head (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accept & ~pix_odd),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_x <= pix_x;
    head_y <= pix_y;
    head_column <= pix_column;
    head_frame <= pix_frame;
  end

  logic pair_head_clk;

  clock_gate u_cg_pair_head (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage[4] & ~tap_odd),
    .scan_en (scan_en),
    .gclk    (pair_head_clk)
  );

  always_ff @(posedge pair_head_clk) begin
    pair_x <= head_x;
    pair_y <= head_y;
    pair_column <= head_column;
    pair_frame <= head_frame;
  end

  // FIRST PIXEL
  logic first_clk;

  clock_gate u_cg_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage[6] & ~sample_odd),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    pair_y0 <= sample_fill ? fill[7:0] : sample_y;
    pair_cb <= sample_fill ? fill[15:8] : sample_cb;
    pair_cr <= sample_fill ? fill[23:16] : sample_cr;
    pair_fill0 <= sample_fill;
  end

  // PAIR OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= stage[5] & vertical_pair;
    end
  end

  assign pair_y1 = sample_fill ? fill[7:0] : sample_y;
  assign pair_fill1 = sample_fill;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= 3'd4);
    end
  end

endmodule
