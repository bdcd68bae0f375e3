// Seam lookup and alpha weighting of one unit's pixel pairs.
module seam_blend #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [79:0] corner_origin,
  input  logic        pair_valid,
  input  logic [7:0]  pair_y0,
  input  logic [7:0]  pair_y1,
  input  logic [7:0]  pair_cb,
  input  logic [7:0]  pair_cr,
  input  logic [9:0]  pair_x,
  input  logic [9:0]  pair_y,
  input  logic        pair_column,
  input  logic        pair_fill0,
  input  logic        pair_fill1,
  input  logic [15:0] pair_frame,
  output logic        alpha_req,
  output logic [8:0]  alpha_addr,
  input  logic        alpha_valid,
  input  logic [31:0] alpha_data,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [15:0] beat_frame
);

  // A pair in cycle p leaves as a beat with beat_valid in cycle p + 7, every time.
  // The corner is looked up from pair_x and pair_y in the cycle before pair_valid, where the
  // sampler already holds them, so alpha_req (a one-cycle pulse with alpha_addr) leaves in
  // cycle p. The alpha store reads the word in this unit's next slot, p to p + 3, and returns
  // it with a one-cycle alpha_valid two cycles after the read, in p + 2 to p + 5. The weight is
  // taken from the word as it arrives and applied in p + 6. Pairs come at least 4 cycles apart,
  // so two stages of pair registers hold every pair in flight, and the next word cannot arrive
  // before p + 6.

  localparam logic [1:0] FIRST_CORNER  = UNIT[1:0];
  localparam logic [1:0] SECOND_CORNER = UNIT[1:0] + 2'd3;

  // CORNER LOOKUP
  logic [9:0] first_dx;
  logic [9:0] first_dy;
  logic [9:0] second_dx;
  logic [9:0] second_dy;
  logic       in_first;
  logic       in_second;
  logic [9:0] corner_dx;
  logic [9:0] corner_dy;
  logic       look_seam;
  logic       look_second;            // weight 16 - alpha
  logic [1:0] look_corner;
  logic [2:0] look_nibble;

  assign first_dx = pair_x - corner_origin[20*FIRST_CORNER +: 10];
  assign first_dy = pair_y - corner_origin[20*FIRST_CORNER+10 +: 10];
  assign second_dx = pair_x - corner_origin[20*SECOND_CORNER +: 10];
  assign second_dy = pair_y - corner_origin[20*SECOND_CORNER+10 +: 10];
  assign in_first = (first_dx[9:7] == 3'd0) & (first_dy[9:7] == 3'd0);
  assign in_second = (second_dx[9:7] == 3'd0) & (second_dy[9:7] == 3'd0);
  assign corner_dx = in_first ? first_dx : second_dx;
  assign corner_dy = in_first ? first_dy : second_dy;

  always_ff @(posedge clk) begin
    look_seam <= in_first | in_second;
    look_second <= ~in_first;
    look_corner <= in_first ? FIRST_CORNER : SECOND_CORNER;
    alpha_addr <= {in_first ? FIRST_CORNER : SECOND_CORNER, corner_dy[6:2], corner_dx[6:5]};
    look_nibble <= corner_dx[4:2];
  end

  assign alpha_req = pair_valid & look_seam;

  // STAGE VALIDS
  logic [6:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 6'd0;
    end else if (clear) begin
      stage <= 6'd0;
    end else begin
      stage <= {stage[5:1], pair_valid};
    end
  end

  // PAIR STAGES
  logic        entry_clk;
  logic [31:0] entry_value;
  logic [9:0]  entry_x;
  logic [9:0]  entry_y;
  logic        entry_column;
  logic        entry_fill0;
  logic        entry_fill1;
  logic [15:0] entry_frame;
  logic        entry_seam;
  logic        entry_second;
  logic [1:0]  entry_corner;
  logic [2:0]  entry_nibble;

  clock_gate u_cg_entry (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (pair_valid),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_value <= {pair_cr, pair_cb, pair_y1, pair_y0};
    entry_x <= pair_x;
    entry_y <= pair_y;
    entry_column <= pair_column;
    entry_fill0 <= pair_fill0;
    entry_fill1 <= pair_fill1;
    entry_frame <= pair_frame;
    entry_seam <= look_seam;
    entry_second <= look_second;
    entry_corner <= look_corner;
    entry_nibble <= look_nibble;
  end

  logic        held_clk;
  logic [31:0] held_value;
  logic [9:0]  held_x;
  logic [9:0]  held_y;
  logic        held_column;
  logic        held_fill0;
  logic        held_fill1;
  logic [15:0] held_frame;
  logic        held_seam;
  logic        held_second;
  logic [1:0]  held_corner;
  logic [2:0]  held_nibble;

  clock_gate u_cg_held (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage[3]),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_value <= entry_value;
    held_x <= entry_x;
    held_y <= entry_y;
    held_column <= entry_column;
    held_fill0 <= entry_fill0;
    held_fill1 <= entry_fill1;
    held_frame <= entry_frame;
    held_seam <= entry_seam;
    held_second <= entry_second;
    held_corner <= entry_corner;
    held_nibble <= entry_nibble;
  end

  // WEIGHT
  // A word that arrives in p + 2 or p + 3 belongs to the pair in the entry stage, and one that
  // arrives in p + 4 or p + 5 to the pair in the held stage.
  logic       owner_entry;
  logic [2:0] owner_nibble;
  logic       owner_second;
  logic [3:0] alpha;
  logic [4:0] weight;

  assign owner_entry = stage[2] | stage[3];
  assign owner_nibble = owner_entry ? entry_nibble : held_nibble;
  assign owner_second = owner_entry ? entry_second : held_second;
  assign alpha = alpha_data[4*owner_nibble +: 4];

  always_ff @(posedge clk) begin
    if (alpha_valid) begin
      weight <= owner_second ? 5'd16 - {1'b0, alpha} : {1'b0, alpha};
    end
  end

  // WEIGHTING
  function automatic logic [7:0] weigh(
    input logic [7:0] value,
    input logic [4:0] factor
  );
    logic [11:0] sum;
    sum = 12'd0;
    for (int k = 0; k < 5; k++) begin
      sum = sum + (factor[k] ? 12'(value) << k : 12'd0);
    end
    return sum[11:4];
  endfunction

  logic        value_clk;
  logic [31:0] beat_value;

  clock_gate u_cg_value (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage[6]),
    .scan_en (scan_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    for (int k = 0; k < 4; k++) begin
      beat_value[8*k +: 8] <= held_seam ? weigh(held_value[8*k +: 8], weight) : held_value[8*k +: 8];
    end
  end

  // BEAT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stage[6];
    end
  end

  assign beat_data = {3'd0, held_seam ? held_corner : 2'd0, UNIT[1:0], held_fill1, held_fill0, 1'b0,
                      held_seam, held_column, held_y, held_x, beat_value};
  assign beat_frame = held_frame;

endmodule
