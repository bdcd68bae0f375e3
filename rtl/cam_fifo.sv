// 16-entry asynchronous FIFO from a camera clock into the core clock.
module cam_fifo #(
  parameter int WIDTH = 18
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  // rd_data is the head entry, read from the write-side storage through a mux on the read
  // pointer, and is valid while rd_valid is high. rd_en pops it in such a cycle. A write
  // into a full FIFO is dropped. rd_clear holds the read side empty. It must last at least
  // three rd_clk cycles, with the write side held in reset meanwhile, so that the write
  // pointer synchronizer has settled at zero when the clear ends.

  // WRITE SIDE
  logic [4:0]       wr_bin;
  logic [4:0]       wr_bin_next;
  logic [4:0]       wr_gray;
  logic [4:0]       rd_gray;
  logic [4:0]       rd_gray_seen;
  logic             full;
  logic             push;
  logic [WIDTH-1:0] storage [16];

  sync_2ff #(
    .WIDTH (5)
  ) u_sync_rd_pointer (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign full        = wr_gray == {~rd_gray_seen[4:3], rd_gray_seen[2:0]};
  assign push        = wr_en & ~full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_bin[3:0]] <= wr_data;
    end
  end

  // READ SIDE
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic [4:0] wr_gray_seen;
  logic       pop;

  sync_2ff #(
    .WIDTH (5)
  ) u_sync_wr_pointer (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_valid    = (rd_gray != wr_gray_seen) & ~rd_clear;
  assign pop         = rd_en & rd_valid;
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (rd_clear) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_data = storage[rd_bin[3:0]];

endmodule
