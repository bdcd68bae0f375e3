// Six-row camera window in two SRAMs, even rows in A and odd rows in B.
module window (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en_a,
  input  logic [8:0]  rd_addr_a,
  output logic [31:0] rd_data_a,
  input  logic        rd_en_b,
  input  logic [8:0]  rd_addr_b,
  output logic [31:0] rd_data_b
);

  // An address on rd_addr_x with rd_en_x high in cycle n is sampled by the macro at the end
  // of cycle n, and rd_data_x holds that word throughout cycle n + 2. rd_data_x is loaded
  // from dout1 on every clock, so it holds no defined word in cycle n + 2 when rd_en_x was
  // low in cycle n. wr_bank selects the macro that port 0 writes (0 for A).

  // WRITE PORTS
  logic write_a;
  logic write_b;

  assign write_a = wr_en & ~wr_bank;
  assign write_b = wr_en & wr_bank;

  // MACROS
  logic [31:0] dout_a;
  logic [31:0] dout_b;

  sram_512x32 u_ram_a (
    .clk    (clk),
    .scan_en(scan_en),
    .cs0    (write_a),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .cs1    (rd_en_a),
    .addr1  (rd_addr_a),
    .dout1  (dout_a)
  );

  sram_512x32 u_ram_b (
    .clk    (clk),
    .scan_en(scan_en),
    .cs0    (write_b),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .cs1    (rd_en_b),
    .addr1  (rd_addr_b),
    .dout1  (dout_b)
  );

  // READ REGISTERS
  // dout1 changes after the falling edge, so these registers are placed at the macro edge with nothing in front.
  always_ff @(posedge clk) begin
    rd_data_a <= dout_a;
    rd_data_b <= dout_b;
  end

endmodule
