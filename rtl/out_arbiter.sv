// Output queues, round-robin arbiter and seam clear marking.
module out_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   unit_clear,
  input  logic [3:0]   in_valid,
  input  logic [255:0] in_beat,
  input  logic [63:0]  in_frame,
  output logic [3:0]   beat_taken,
  input  logic [3:0]   beats_held,
  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic         out_ready
);

  // Unit q pushes a beat and its frame number with in_valid[q]. A beat that finds its queue
  // empty can move into the output register in the cycle of its push, which keeps the credit
  // loop of the unit at 16 cycles. beat_taken[q] is high in the cycle in which a beat of queue q
  // moves into the output register, and it depends on in_valid and out_ready in that cycle.
  // The sampler's credits keep a push off a full queue. unit_clear[q] empties queue q and drops
  // its push in every cycle after one in which it is high, and a beat of that unit already in
  // the output register still leaves. The grant goes round robin over the units with a beat, starting
  // after the unit granted last. beats_held[q] is high while unit q has an issued beat that
  // has not yet moved into the output register.

  localparam int ENTRY_BITS = 74;       // frame, corner, fill1, fill0, beat bits 53:0

  // LANE RESET
  // The lane reset bits come from the register block across the die, so they are registered
  // here to keep them off the grant path. A queue is emptied one cycle after the sampler.
  logic [3:0] clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 4'd0;
    end else begin
      clear_q <= unit_clear;
    end
  end

  // QUEUES
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [3:0]            request;
  logic [3:0]            clear_hold;
  logic [1:0]            write_ptr [4];
  logic [1:0]            read_ptr [4];
  logic [2:0]            count [4];
  logic [ENTRY_BITS-1:0] head [4];

  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic [ENTRY_BITS-1:0] entry_in;
    logic [ENTRY_BITS-1:0] stored;
    logic [3:0]            write_slot;

    assign push[q] = in_valid[q] & ~clear_q[q];
    assign request[q] = ((count[q] != 3'd0) | in_valid[q]) & ~clear_q[q];
    assign entry_in = {in_frame[16*q +: 16], in_beat[64*q+59 +: 2], in_beat[64*q+55 +: 2],
                       in_beat[64*q +: 54]};
    assign write_slot = {4{push[q]}} & (4'd1 << write_ptr[q]);

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] value;

      clock_gate u_cg_entry (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (write_slot[i]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= entry_in;
      end
    end

    assign stored = read_ptr[q][1] ? (read_ptr[q][0] ? g_entry[3].value : g_entry[2].value)
                                   : (read_ptr[q][0] ? g_entry[1].value : g_entry[0].value);

    // A beat that leaves in the cycle of its push is also written, and both pointers advance.
    assign head[q] = (count[q] == 3'd0) ? entry_in : stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[q] <= 2'd0;
        read_ptr[q] <= 2'd0;
        count[q] <= 3'd0;
      end else if (clear_q[q]) begin
        write_ptr[q] <= 2'd0;
        read_ptr[q] <= 2'd0;
        count[q] <= 3'd0;
      end else begin
        write_ptr[q] <= write_ptr[q] + {1'b0, push[q]};
        read_ptr[q] <= read_ptr[q] + {1'b0, pop[q]};
        count[q] <= count[q] + {2'd0, push[q]} - {2'd0, pop[q]};
      end
    end
  end

  // SEAM CLEAR
  // Each queue head is compared with the kept frame number of its corner before the grant,
  // so only a select follows the round robin.
  logic [3:0]  kept_valid;
  logic [15:0] kept_frame [4];
  logic [3:0]  head_clear;
  logic [3:0]  last_valid;
  logic [15:0] last_frame [4];

  function automatic logic older(input logic [15:0] frame, input logic [15:0] than);
    logic [15:0] distance;
    distance = than - frame;
    return (distance != 16'd0) & ~distance[15];
  endfunction

  for (genvar q = 0; q < 4; q++) begin : g_clear
    logic [15:0] frame;
    logic [1:0]  corner;
    logic        seam;

    assign frame = head[q][73:58];
    assign corner = head[q][57:56];
    assign seam = head[q][53];
    assign head_clear[q] = seam & (~kept_valid[corner] | (kept_frame[corner] != frame));
  end

  // CLEAR HOLD
  // Corner c is written by units c and c + 1. A head that would clear its corner waits while
  // the corner's other unit may still hold a beat of an older frame, since that beat would
  // clear the corner again after it. Beats of a unit leave in order, so its queue head is its
  // oldest beat, and with an empty queue the frame of its last beat bounds those still in the
  // sampler. The oldest frame never waits, so every hold ends. A held head still takes its
  // turn of the round robin, which then loads nothing, so that the hold stays off the request
  // path into the beat select.
  logic [3:0] holds_older [4];

  for (genvar q = 0; q < 4; q++) begin : g_hold
    localparam int NEXT = (q + 1) % 4;

    logic [15:0] frame;
    logic [1:0]  corner;

    assign frame = head[q][73:58];
    assign corner = head[q][57:56];

    for (genvar other = 0; other < 4; other++) begin : g_other
      assign holds_older[q][other] = ((count[other] != 3'd0) | in_valid[other])
                                       ? older(head[other][73:58], frame)
                                       : beats_held[other] & (~last_valid[other] | older(last_frame[other], frame));
    end

    assign clear_hold[q] = head_clear[q] &
                           ((corner == 2'(q)) ? holds_older[q][NEXT] : holds_older[q][corner]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 4'd0;
    end else begin
      last_valid <= last_valid | pop;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_last
    always_ff @(posedge clk) begin
      if (pop[q]) begin
        last_frame[q] <= head[q][73:58];
      end
    end
  end

  // ROUND ROBIN
  logic [1:0] last;
  logic [1:0] chosen;
  logic       any_request;
  logic [3:0] grant;
  logic       load;
  logic       held_grant;

  // The one-hot grant is formed apart from the chosen index, which fans out to the beat select,
  // so that beat_taken stays a short path back to the samplers.
  logic [3:0] rotated;
  logic [3:0] rotated_grant;

  assign rotated = {request, request} >> (3'd1 + {1'b0, last});
  assign rotated_grant = rotated & ~(rotated - 4'd1);
  assign grant = {rotated_grant, rotated_grant} >> (3'd3 - {1'b0, last});

  always_comb begin
    chosen = last;
    any_request = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (!any_request && request[2'(last + k)]) begin
        chosen = 2'(last + k);
        any_request = 1'b1;
      end
    end
  end

  assign load = ~out_valid | out_ready;
  assign held_grant = |(grant & clear_hold);
  assign pop = {4{load}} & grant & ~clear_hold;
  assign beat_taken = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd0;
    end else if (load & any_request) begin
      last <= chosen;
    end
  end

  logic [ENTRY_BITS-1:0] selected;
  logic [15:0]           selected_frame;
  logic [1:0]            selected_corner;
  logic                  selected_seam;

  assign selected = head[chosen];
  assign selected_frame = selected[73:58];
  assign selected_corner = selected[57:56];
  assign selected_seam = selected[53];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 4'd0;
    end else if (load & any_request & selected_seam & ~held_grant) begin
      kept_valid[selected_corner] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load & any_request & selected_seam & ~held_grant) begin
      kept_frame[selected_corner] <= selected_frame;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
    end else if (load) begin
      out_valid <= any_request & ~held_grant;
      if (any_request) begin
        out_data <= {3'd0, selected_corner, chosen, selected[55:54], head_clear[chosen], selected[53:0]};
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 4; q++) begin
        assert (!(push[q] & (count[q] == 3'd4)));
      end
      assert (grant == ({4{any_request}} & (4'd1 << chosen)));
    end
  end

endmodule
