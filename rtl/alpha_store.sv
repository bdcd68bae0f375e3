// Alpha map SRAM with one read slot per unit and register access.
module alpha_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [11:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,
  input  logic [3:0]  corner_lock,
  input  logic [3:0]  alpha_req,
  input  logic [35:0] alpha_addr,
  output logic [3:0]  alpha_valid,
  output logic [31:0] alpha_data
);

  // Port 1 belongs to unit q in every cycle with slot = q, and slot counts from 0 after reset.
  // A unit asks with a one-cycle alpha_req[q] and its word address on alpha_addr[9q +: 9].
  // A request made in the unit's own slot is read at once, and any other waits in a pending
  // register for that slot, so a unit leaves at least 4 cycles between two requests. The word
  // returns on the shared alpha_data with a one-cycle alpha_valid[q] two cycles after its read,
  // which is 2 to 5 cycles after the request.
  // Register reads are answered 3 cycles after rb_req. A write is answered 2 cycles after it,
  // or up to 4 when it waits for a slot. A write to corner c goes in slot c + 2 or c + 3, where
  // port 1 cannot be reading that corner, so a word is never written and read in one cycle.

  // SLOT
  logic [1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // UNIT REQUESTS
  logic [3:0]  pending;
  logic [35:0] pending_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (slot == q[1:0]) begin
          pending[q] <= 1'b0;
        end else if (alpha_req[q]) begin
          pending[q] <= 1'b1;
        end
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_unit
    logic pending_clk;

    clock_gate u_cg_pending (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (alpha_req[q]),
      .scan_en (scan_en),
      .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_addr[9*q +: 9] <= alpha_addr[9*q +: 9];
    end
  end

  // PORT 1 READ
  logic       read_pending;
  logic       read_request;
  logic       cs1;
  logic [8:0] addr1;
  logic       read_valid;
  logic [1:0] read_unit;

  assign read_pending = pending[slot];
  assign read_request = alpha_req[slot];
  assign cs1 = read_pending | read_request;
  assign addr1 = read_pending ? pending_addr[9*slot +: 9] : alpha_addr[9*slot +: 9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_unit <= 2'd0;
    end else begin
      read_valid <= cs1;
      read_unit <= slot;
    end
  end

  // REGISTER ACCESS
  logic        op_clk;
  logic        op_valid;
  logic        op_write;
  logic [8:0]  op_addr;
  logic [31:0] op_wdata;
  logic        op_take;
  logic [1:0]  op_corner;
  logic [1:0]  slot_offset;
  logic        do_read;
  logic        do_write;
  logic        refuse;

  assign op_take = rb_req & rb_addr[11];

  clock_gate u_cg_op (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (op_take),
    .scan_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= rb_we;
    op_addr <= rb_addr[10:2];
    op_wdata <= rb_wdata;
  end

  assign op_corner = op_addr[8:7];
  assign slot_offset = slot - op_corner;
  assign do_read = op_valid & ~op_write;
  assign refuse = op_valid & op_write & corner_lock[op_corner];
  assign do_write = op_valid & op_write & ~corner_lock[op_corner] & slot_offset[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (op_take) begin
      op_valid <= 1'b1;
    end else if (do_read | do_write | refuse) begin
      op_valid <= 1'b0;
    end
  end

  // MACRO
  logic [31:0] dout0;
  logic [31:0] dout1;

  sram_512x32 u_ram (
    .clk    (clk),
    .scan_en(scan_en),
    .cs0    (do_read | do_write),
    .we0    (do_write),
    .wmask0 (4'hF),
    .addr0  (op_addr),
    .din0   (op_wdata),
    .dout0  (dout0),
    .cs1    (cs1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // READ DATA
  logic alpha_clk;

  clock_gate u_cg_alpha (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha_data <= dout1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_valid <= 4'd0;
    end else begin
      alpha_valid <= {4{read_valid}} & (4'd1 << read_unit);
    end
  end

  logic        read_back;
  logic        rdata_clk;
  logic [31:0] reg_rdata;
  logic        ack_read;

  clock_gate u_cg_rdata (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_back),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= dout0;
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_back <= 1'b0;
      rb_ack <= 1'b0;
      rb_err <= 1'b0;
      ack_read <= 1'b0;
    end else begin
      read_back <= do_read;
      rb_ack <= read_back | do_write | refuse;
      rb_err <= refuse;
      ack_read <= read_back;
    end
  end

  assign rb_rdata = {32{ack_read}} & reg_rdata;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((alpha_req & pending) == 4'd0);
      assert (!(op_take & (op_valid | read_back)));
    end
  end

endmodule
