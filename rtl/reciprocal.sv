// Shared reciprocal pipeline giving exact source coordinates for a group of units.
module reciprocal #(
  parameter int UNITS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [UNITS-1:0]  flush,
  input  logic [UNITS-1:0]  req_valid,
  output logic [UNITS-1:0]  req_ready,
  input  logic [UNITS*32-1:0] req_nu,
  input  logic [UNITS*32-1:0] req_nv,
  input  logic [UNITS*32-1:0] req_w,
  output logic [UNITS-1:0]  resp_valid,
  output logic [19:0]       resp_u,
  output logic [19:0]       resp_v,
  output logic              resp_ok
);

  // A slot opens every third cycle and goes to the next requesting unit in round-robin order,
  // so req_ready depends on req_valid in the same cycle. A request is taken in a cycle where
  // both are high, and its result is on resp_u, resp_v and resp_ok exactly 19 cycles later,
  // with resp_valid high for that unit only. resp_u and resp_v are undefined when resp_ok is 0.
  // While flush is high for a unit, it is not served, its requests in flight are dropped and
  // its resp_valid is low. The 19 stages are the request register, two to normalise and look
  // up the seed, four for the first Newton step, six for the second, and six for the two final
  // products with shift and saturate. A 24x10 multiplier takes m * seed, seed * t and
  // r1 * delta, and a 32x23 multiplier takes r1 * m, Nu * r2 and Nv * r2, each at a fixed
  // cycle of the slot.

  localparam int INDEX_WIDTH = (UNITS > 1) ? $clog2(UNITS) : 1;
  localparam int LAST_STAGE  = 18;
  localparam int SMALL_WIDTH = 34;
  localparam int SMALL_ROWS  = 11;
  localparam int BIG_WIDTH   = 55;
  localparam int BIG_ROWS    = 13;

  typedef logic [63:0] row_t;

  // ARITHMETIC FUNCTIONS
  function automatic row_t prefix_add(input row_t a, input row_t b, input logic carry_in);
    row_t generate_bits;
    row_t propagate_bits;
    row_t generate_next;
    row_t propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 64; span = span * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int k = span; k < 64; k++) begin
        generate_next[k] = generate_bits[k] | (propagate_bits[k] & generate_bits[k - span]);
        propagate_next[k] = propagate_bits[k] & propagate_bits[k - span];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return a ^ b ^ {generate_bits[62:0], carry_in};
  endfunction

  function automatic logic [127:0] carry_save(input logic [15:0][63:0] row, input int count);
    logic [15:0][63:0] next;
    int kept;
    while (count > 2) begin
      kept = 0;
      for (int k = 0; k < 16; k += 3) begin
        if (k + 2 < count) begin
          next[kept] = row[k] ^ row[k + 1] ^ row[k + 2];
          next[kept + 1] = ((row[k] & row[k + 1]) | (row[k] & row[k + 2]) | (row[k + 1] & row[k + 2])) << 1;
          kept = kept + 2;
        end else if (k < count) begin
          next[kept] = row[k];
          kept = kept + 1;
          if (k + 1 < count) begin
            next[kept] = row[k + 1];
            kept = kept + 1;
          end
        end
      end
      row = next;
      count = kept;
    end
    return {row[1], row[0]};
  endfunction

  // Sign bits of the Booth rows are inverted, and this constant takes the inversion back out.
  function automatic logic [BIG_WIDTH-1:0] booth_bias();
    logic [BIG_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < 12; k++) begin
      total = total - (BIG_WIDTH'(1) << (33 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [BIG_WIDTH-1:0] BOOTH_BIAS = booth_bias();

  function automatic logic [19:0] shift_saturate(input logic [39:0] value, input logic [4:0] shift);
    logic [39:0] shifted;
    shifted = $signed(value) >>> shift;
    if ((&shifted[39:19]) || !(|shifted[39:19])) begin
      return shifted[19:0];
    end
    return shifted[39] ? 20'h80000 : 20'h7ffff;
  endfunction

  // SLOT AND ARBITRATION
  logic [1:0]             slot_phase;
  logic                   slot_open;
  logic [INDEX_WIDTH-1:0] last_unit;
  logic [INDEX_WIDTH-1:0] grant_index;
  logic [UNITS-1:0]       eligible;
  logic [UNITS-1:0]       grant;
  logic                   take;

  assign slot_open = (slot_phase == 2'd0);

  assign eligible = req_valid & ~flush;

  always_comb begin
    grant = '0;
    grant_index = last_unit;
    for (int offset = UNITS; offset >= 1; offset--) begin
      if (eligible[(int'(last_unit) + offset) % UNITS]) begin
        grant = '0;
        grant[(int'(last_unit) + offset) % UNITS] = 1'b1;
        grant_index = INDEX_WIDTH'((int'(last_unit) + offset) % UNITS);
      end
    end
  end

  assign take = slot_open && (|grant);

  assign req_ready = slot_open ? grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
      last_unit <= '0;
    end else begin
      slot_phase <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
      if (take) begin
        last_unit <= grant_index;
      end
    end
  end

  // STAGE TAGS
  logic [LAST_STAGE:0][UNITS-1:0] stage_tag;
  logic [LAST_STAGE:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_tag <= '0;
    end else begin
      stage_tag[0] <= take ? grant : '0;
      for (int n = 1; n <= LAST_STAGE; n++) begin
        stage_tag[n] <= stage_tag[n - 1] & ~flush;
      end
    end
  end

  always_comb begin
    for (int n = 0; n <= LAST_STAGE; n++) begin
      stage_valid[n] = |stage_tag[n];
    end
  end

  assign resp_valid = stage_tag[LAST_STAGE] & ~flush;

  // REQUEST REGISTER
  logic        request_clock;
  logic [31:0] request_w;
  logic [31:0] request_nu;
  logic [31:0] request_nv;
  logic [31:0] chosen_w;
  logic [31:0] chosen_nu;
  logic [31:0] chosen_nv;

  always_comb begin
    chosen_w = '0;
    chosen_nu = '0;
    chosen_nv = '0;
    for (int k = 0; k < UNITS; k++) begin
      chosen_w = chosen_w | (req_w[k*32 +: 32] & {32{grant[k]}});
      chosen_nu = chosen_nu | (req_nu[k*32 +: 32] & {32{grant[k]}});
      chosen_nv = chosen_nv | (req_nv[k*32 +: 32] & {32{grant[k]}});
    end
  end

  clock_gate u_cg_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_w <= chosen_w;
    request_nu <= chosen_nu;
    request_nv <= chosen_nv;
  end

  // SELECT REGISTERS
  // Multiplier operand selects come from their own registers, set one cycle ahead.
  logic small_select_t;
  logic small_select_delta;
  logic big_select_r1;
  logic big_select_nu;
  logic big_select_nv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_select_t <= 1'b0;
      small_select_delta <= 1'b0;
      big_select_r1 <= 1'b0;
      big_select_nu <= 1'b0;
      big_select_nv <= 1'b0;
    end else begin
      small_select_t <= stage_valid[3];
      small_select_delta <= stage_valid[8];
      big_select_r1 <= stage_valid[5];
      big_select_nu <= stage_valid[12];
      big_select_nv <= stage_valid[13];
    end
  end

  // NORMALISE AND SEED
  logic [9:0]  seed_table [64];
  logic [4:0]  top_index;
  logic        partial_clock;
  logic [4:0]  partial_e;
  logic [4:0]  partial_shift;
  logic        partial_ok;
  logic [30:0] shifted_w;
  logic        normal_clock;
  logic [23:0] norm_m;
  logic [9:0]  norm_seed;
  logic [4:0]  norm_e;
  logic        norm_ok;
  logic [23:0] stage_m;

  for (genvar k = 0; k < 64; k++) begin : g_seed
    assign seed_table[k] = 10'((1 << 17) / (129 + 2 * k));
  end

  // The top one of W is found by a tree over bit pairs, so no select waits on a shift.
  always_comb begin
    logic [31:0]      found;
    logic [31:0][4:0] position;
    found = {1'b0, request_w[30:0]};
    position = '0;
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < 16; n++) begin
        if (n < (16 >> level)) begin
          position[n] = found[2*n+1] ? (position[2*n+1] | 5'(1 << level)) : position[2*n];
          found[n] = found[2*n+1] | found[2*n];
        end
      end
    end
    top_index = position[0];
  end

  clock_gate u_cg_partial (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[0]),
    .scan_en (scan_en),
    .gclk    (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_e <= top_index;
    partial_shift <= 5'd30 - top_index;
    partial_ok <= !request_w[31] && (|request_w[30:0]);
  end

  assign shifted_w = request_w[30:0] << partial_shift;

  clock_gate u_cg_normal (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[1]),
    .scan_en (scan_en),
    .gclk    (normal_clock)
  );

  always_ff @(posedge normal_clock) begin
    norm_m <= shifted_w[30:7];
    norm_seed <= seed_table[shifted_w[29:24]];
    norm_e <= partial_e;
  end

  always_ff @(posedge normal_clock or negedge rst_n) begin
    if (!rst_n) begin
      norm_ok <= 1'b0;
    end else begin
      norm_ok <= partial_ok;
    end
  end

  // SMALL MULTIPLIER
  // Used for m * seed (stage 2), seed * (2^24 - p) (stage 4) and r1 * delta (stage 9).
  // 2^24 - p is formed as ~p + 1 with the 1 added as an extra row, since 0 < p < 2^24.
  logic                   small_first_clock;
  logic                   small_second_clock;
  logic [23:0]            small_x;
  logic [9:0]             small_y;
  logic [SMALL_WIDTH-1:0] small_extra;
  logic [15:0][63:0]      small_row;
  logic [127:0]           small_reduced;
  logic [SMALL_WIDTH-1:0] small_sum;
  logic [SMALL_WIDTH-1:0] small_carry;
  row_t                   small_total;
  logic [SMALL_WIDTH-1:0] small_product;
  logic [22:0]            newton_r1;
  logic [9:0]             newton_delta;

  always_comb begin
    small_x = (norm_m & {24{!small_select_t && !small_select_delta}})
            | (~small_product[33:10] & {24{small_select_t}})
            | ({1'b0, newton_r1} & {24{small_select_delta}});
    small_y = small_select_delta ? newton_delta : norm_seed;
    small_extra = small_select_t ? SMALL_WIDTH'(norm_seed) : '0;
  end

  always_comb begin
    small_row = '0;
    for (int j = 0; j < 10; j++) begin
      small_row[j] = row_t'(small_x & {24{small_y[j]}}) << j;
    end
    small_row[10] = row_t'(small_extra);
  end

  assign small_reduced = carry_save(small_row, SMALL_ROWS);

  clock_gate u_cg_small_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[2] || stage_valid[4] || stage_valid[9]),
    .scan_en (scan_en),
    .gclk    (small_first_clock)
  );

  always_ff @(posedge small_first_clock) begin
    small_sum <= small_reduced[SMALL_WIDTH-1:0];
    small_carry <= small_reduced[64 +: SMALL_WIDTH];
  end

  assign small_total = prefix_add(row_t'(small_sum), row_t'(small_carry), 1'b0);

  clock_gate u_cg_small_second (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[3] || stage_valid[5] || stage_valid[10]),
    .scan_en (scan_en),
    .gclk    (small_second_clock)
  );

  always_ff @(posedge small_second_clock) begin
    small_product <= small_total[SMALL_WIDTH-1:0];
  end

  // BIG MULTIPLIER
  // Used for r1 * m (stage 6), Nu * r2 (stage 13) and Nv * r2 (stage 14), radix-4 Booth
  // on a 23-bit multiplier that is coded one cycle ahead. m has its top bit set, so only
  // m[22:0] is coded and r1 << 23 is added through the spare bits of the extra row.
  logic                  code_clock;
  logic                  big_first_clock;
  logic                  big_second_clock;
  logic                  big_third_clock;
  logic [22:0]           code_source;
  logic [24:0]           code_bits;
  logic [11:0]           code_one;
  logic [11:0]           code_two;
  logic [11:0]           code_negative;
  logic [11:0]           booth_one;
  logic [11:0]           booth_two;
  logic [11:0]           booth_negative;
  logic [31:0]           big_x;
  logic [33:0]           booth_x;
  logic [33:0]           booth_select;
  logic [33:0]           booth_row;
  logic [15:0][63:0]     big_row;
  logic [BIG_WIDTH-1:0]  booth_extra;
  logic [127:0]          big_reduced;
  logic [BIG_WIDTH-1:0]  big_sum;
  logic [BIG_WIDTH-1:0]  big_carry;
  row_t                  big_low_total;
  logic [17:0]           big_low;
  logic                  big_low_carry;
  logic [21:0]           big_high_sum;
  logic [21:0]           big_high_carry;
  row_t                  big_high_total;
  logic [39:0]           big_product;
  logic [22:0]           newton_r2;
  logic [31:0]           final_nu;
  logic [31:0]           final_nv;

  assign code_source = stage_valid[12] ? newton_r2 : stage_m[22:0];

  assign code_bits = {1'b0, code_source, 1'b0};

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      code_one[k] = code_bits[2*k+1] ^ code_bits[2*k];
      code_two[k] = (code_bits[2*k+2] != code_bits[2*k+1]) && (code_bits[2*k+1] == code_bits[2*k]);
      code_negative[k] = code_bits[2*k+2];
    end
  end

  clock_gate u_cg_code (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[5] || stage_valid[12]),
    .scan_en (scan_en),
    .gclk    (code_clock)
  );

  always_ff @(posedge code_clock) begin
    booth_one <= code_one;
    booth_two <= code_two;
    booth_negative <= code_negative;
  end

  assign big_x = ({9'b0, small_product[32:10]} & {32{big_select_r1}})
               | (final_nu & {32{big_select_nu}})
               | (final_nv & {32{big_select_nv}});

  assign booth_x = {{2{big_x[31]}}, big_x};

  always_comb begin
    big_row = '0;
    booth_extra = BOOTH_BIAS;
    for (int k = 0; k < 12; k++) begin
      booth_select = (booth_x & {34{booth_one[k]}}) | ({booth_x[32:0], 1'b0} & {34{booth_two[k]}});
      booth_row = booth_select ^ {34{booth_negative[k]}};
      big_row[k] = row_t'({~booth_row[33], booth_row[32:0]}) << (2 * k);
      booth_extra[2*k] = booth_negative[k];
    end
    booth_extra[32:23] = small_product[19:10] & {10{big_select_r1}};
    big_row[12] = row_t'(booth_extra);
  end

  assign big_reduced = carry_save(big_row, BIG_ROWS);

  clock_gate u_cg_big_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[6] || stage_valid[13] || stage_valid[14]),
    .scan_en (scan_en),
    .gclk    (big_first_clock)
  );

  always_ff @(posedge big_first_clock) begin
    big_sum <= big_reduced[BIG_WIDTH-1:0];
    big_carry <= big_reduced[64 +: BIG_WIDTH];
  end

  // The carry-propagate add is split at bit 33 over two stages. Bits below 15 only
  // matter through their carry, and bits 32:23 are the Newton product that is needed.
  assign big_low_total = prefix_add(row_t'(big_sum[32:0]), row_t'(big_carry[32:0]), 1'b0);

  clock_gate u_cg_big_second (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[7] || stage_valid[14] || stage_valid[15]),
    .scan_en (scan_en),
    .gclk    (big_second_clock)
  );

  always_ff @(posedge big_second_clock) begin
    big_low <= big_low_total[32:15];
    big_low_carry <= big_low_total[33];
    big_high_sum <= big_sum[54:33];
    big_high_carry <= big_carry[54:33];
  end

  assign big_high_total = prefix_add(row_t'(big_high_sum), row_t'(big_high_carry), big_low_carry);

  clock_gate u_cg_big_third (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[15] || stage_valid[16]),
    .scan_en (scan_en),
    .gclk    (big_third_clock)
  );

  always_ff @(posedge big_third_clock) begin
    big_product <= {big_high_total[21:0], big_low};
  end

  // NEWTON STEP REGISTERS
  logic r1_clock;
  logic delta_clock;
  logic r1_copy_clock;
  logic r2_clock;
  logic [22:0] newton_r1_copy;
  row_t r2_total;

  clock_gate u_cg_r1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[6]),
    .scan_en (scan_en),
    .gclk    (r1_clock)
  );

  always_ff @(posedge r1_clock) begin
    newton_r1 <= small_product[32:10];
  end

  // The second Newton product p lies within 2^23 - 583 .. 2^23 for every m, so its low
  // ten bits give delta = 2^24 - p - 2^23 exactly and r2 = r1 + ((r1 * delta) >> 23).
  clock_gate u_cg_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[8]),
    .scan_en (scan_en),
    .gclk    (delta_clock)
  );

  always_ff @(posedge delta_clock) begin
    newton_delta <= 10'd0 - big_low[17:8];
  end

  clock_gate u_cg_r1_copy (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[9]),
    .scan_en (scan_en),
    .gclk    (r1_copy_clock)
  );

  always_ff @(posedge r1_copy_clock) begin
    newton_r1_copy <= newton_r1;
  end

  clock_gate u_cg_r2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[11]),
    .scan_en (scan_en),
    .gclk    (r2_clock)
  );

  assign r2_total = prefix_add(row_t'(newton_r1_copy), row_t'(small_product[32:23]), 1'b0);

  always_ff @(posedge r2_clock) begin
    newton_r2 <= r2_total[22:0];
  end

  // CARRIED FIELDS
  // Nu, Nv, e and ok move on every third stage, each copy living for one slot.
  localparam int CARRY_STEPS = 5;

  logic [CARRY_STEPS-1:0]       carry_clock;
  logic [CARRY_STEPS-1:0][31:0] carry_nu;
  logic [CARRY_STEPS-1:0][31:0] carry_nv;
  logic [CARRY_STEPS-1:0][4:0]  carry_e;
  logic [CARRY_STEPS-1:0]       carry_ok;

  for (genvar step = 0; step < CARRY_STEPS; step++) begin : g_carry
    logic [31:0] step_nu;
    logic [31:0] step_nv;
    logic [4:0]  step_e;
    logic        step_ok;

    clock_gate u_cg_carry (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (stage_valid[2 + 3 * step]),
      .scan_en (scan_en),
      .gclk    (carry_clock[step])
    );

    if (step == 0) begin : g_first
      always_ff @(posedge carry_clock[step]) begin
        step_nu <= request_nu;
        step_nv <= request_nv;
        step_e <= norm_e;
        stage_m <= norm_m;
      end

      always_ff @(posedge carry_clock[step] or negedge rst_n) begin
        if (!rst_n) begin
          step_ok <= 1'b0;
        end else begin
          step_ok <= norm_ok;
        end
      end
    end else begin : g_next
      always_ff @(posedge carry_clock[step]) begin
        step_nu <= carry_nu[step - 1];
        step_nv <= carry_nv[step - 1];
        step_e <= carry_e[step - 1];
      end

      always_ff @(posedge carry_clock[step] or negedge rst_n) begin
        if (!rst_n) begin
          step_ok <= 1'b0;
        end else begin
          step_ok <= carry_ok[step - 1];
        end
      end
    end

    assign carry_nu[step] = step_nu;
    assign carry_nv[step] = step_nv;
    assign carry_e[step] = step_e;
    assign carry_ok[step] = step_ok;
  end

  assign final_nu = carry_nu[3];
  assign final_nv = carry_nv[3];

  // SHIFT AND SATURATE
  logic        u_clock;
  logic        v_clock;
  logic [19:0] saturated;
  logic        result_ok;

  assign saturated = shift_saturate(big_product, carry_e[4]);

  clock_gate u_cg_u (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[16]),
    .scan_en (scan_en),
    .gclk    (u_clock)
  );

  always_ff @(posedge u_clock) begin
    resp_u <= saturated;
  end

  clock_gate u_cg_v (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_valid[17]),
    .scan_en (scan_en),
    .gclk    (v_clock)
  );

  always_ff @(posedge v_clock) begin
    resp_v <= saturated;
  end

  always_ff @(posedge v_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_ok <= 1'b0;
    end else begin
      result_ok <= carry_ok[4];
    end
  end

  assign resp_ok = result_ok;

endmodule
