// Pipelined core register bus from the bridge to the register slices.
module reg_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [11:2]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         bus_err,
  output logic         rb_req,
  output logic         rb_we,
  output logic [11:2]  rb_addr,
  output logic [31:0]  rb_wdata,
  input  logic [5:0]   rb_ack,
  input  logic [191:0] rb_rdata,
  input  logic [5:0]   rb_err
);

  // A request is broadcast to every slice in the cycle after bus_req, and bus_ack
  // follows one cycle after the owning slice acknowledges, so an access takes 3 to 6
  // cycles from bus_req to bus_ack. Addresses 0x200 to 0x7FF belong to no slice and
  // are answered here after 3 cycles with read data 0 and no error. Slices drive
  // zero read data and error outside their acknowledge cycle, so the returns are ORed.

  logic        unmapped;
  logic        own_ack;
  logic [31:0] slice_rdata;

  // BROADCAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req <= 1'b0;
    end else begin
      rb_req <= bus_req;
    end
  end

  // Sampled from the bridge's held request, which stays stable while bus_req can rise.
  always_ff @(posedge clk) begin
    if (bus_req) begin
      rb_we    <= bus_we;
      rb_addr  <= bus_addr;
      rb_wdata <= bus_wdata;
    end
  end

  // UNMAPPED RANGE
  assign unmapped = ~rb_addr[11] & (rb_addr[10] | rb_addr[9]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_ack <= 1'b0;
    end else begin
      own_ack <= rb_req & unmapped;
    end
  end

  // RETURN
  always_comb begin
    slice_rdata = '0;
    for (int s = 0; s < 6; s++) begin
      slice_rdata = slice_rdata | rb_rdata[32*s +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
      bus_err <= 1'b0;
    end else begin
      bus_ack <= own_ack | (|rb_ack);
      bus_err <= |rb_err;
    end
  end

  always_ff @(posedge clk) begin
    bus_rdata <= slice_rdata;
  end

endmodule
