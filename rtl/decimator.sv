// Horizontal 4:1 decimator and row writer of one camera window.
module decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [17:0] fifo_data,
  output logic        fifo_pop,
  input  logic [23:0] fill,
  output logic        win_we,
  output logic        win_bank,
  output logic [8:0]  win_addr,
  output logic [31:0] win_data,
  output logic        frame_start,
  output logic [9:0]  row_head,
  output logic [9:0]  row_done,
  output logic        short_line,
  output logic        long_line
);

  // fifo_pop takes the head entry in a cycle with fifo_valid high, and the entry is worked
  // on from a register in the next cycle. Every output is a register. A row word is written
  // (win_we high) two cycles after its eighth FIFO word is popped, and row_done counts the
  // row from the cycle after the write of its word 159. row_head counts a row two cycles
  // after its first entry is popped. frame_start, short_line and long_line are one-cycle
  // pulses, and frame_start comes with head and done at 0. Padding runs at one word a
  // cycle, but a row with no word written at its line end is held back 16 cycles first, so
  // that no row is written sooner after it is counted than a full row. Lines are dropped
  // from reset until the first frame start.

  localparam logic [1:0] KIND_WORD  = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;
  localparam logic [7:0] LAST_WORD  = 8'd159;
  localparam logic [8:0] SLOT_WORDS = 9'd160;
  localparam logic [8:0] LAST_SLOT  = 9'd320;
  localparam logic [9:0] FRAME_ROWS = 10'd800;
  localparam logic [3:0] PAD_DELAY  = 4'd15;

  typedef enum logic [2:0] {
    TAKE,                             // words go into the row
    FULL,                             // word 159 written, line still running
    SKIP,                             // long line counted, rest dropped
    WAIT,                             // padding held back
    PAD                               // fill words up to word 159
  } state_t;

  // ENTRY REGISTER
  // No entry is popped behind a line end, because the line end can stop the popping.
  state_t     state;
  logic       popping;
  logic       held;
  logic [1:0] held_kind;
  logic [7:0] held_chroma;
  logic [7:0] held_luma;
  logic       held_word;
  logic       held_line;
  logic       held_frame;
  logic       entry_clk;

  assign popping  = (state == TAKE) | (state == FULL) | (state == SKIP);
  assign fifo_pop = fifo_valid & popping & ~held_line & ~clear;

  clock_gate u_cg_entry (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (fifo_pop),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    held_kind   <= fifo_data[17:16];
    held_chroma <= fifo_data[15:8];
    held_luma   <= fifo_data[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (clear) begin
      held <= 1'b0;
    end else begin
      held <= fifo_pop;
    end
  end

  assign held_word  = held & (held_kind == KIND_WORD);
  assign held_line  = held & (held_kind == KIND_LINE);
  assign held_frame = held & (held_kind == KIND_FRAME);

  // ROW ADMISSION
  logic frame_open;                   // a frame start has been taken
  logic row_open;                     // the row is counted in row_head
  logic row_allowed;
  logic take_word;
  logic take_line;

  assign row_allowed = row_open | (frame_open & (row_head != FRAME_ROWS));
  assign take_word   = held_word & (state == TAKE) & row_allowed;
  assign take_line   = held_line & (state == TAKE) & row_allowed;

  // GROUP SUMS
  // Each sum starts at 2 for the rounding. The two chroma sums swap registers on every word,
  // so the sum of the word's own phase is always in chroma_now.
  logic [2:0]  group;
  logic [9:0]  luma_sum;
  logic [9:0]  luma_total;
  logic [9:0]  chroma_now;
  logic [9:0]  chroma_next;
  logic [9:0]  chroma_total;
  logic [7:0]  y0;
  logic        sum_clk;
  logic [31:0] group_word;

  assign luma_total   = ((group[1:0] == 2'd0) ? 10'd2 : luma_sum) + {2'b00, held_luma};
  assign chroma_total = ((group[2:1] == 2'd0) ? 10'd2 : chroma_now) + {2'b00, held_chroma};
  assign group_word   = {chroma_total[9:2], luma_total[9:2], chroma_next[9:2], y0};

  clock_gate u_cg_sum (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (take_word),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    luma_sum    <= luma_total;
    chroma_now  <= chroma_next;
    chroma_next <= chroma_total;
    if (group == 3'd4) begin
      y0 <= luma_sum[9:2];
    end
  end

  // ROW WRITE
  logic [7:0]  word;
  logic        bank;
  logic [8:0]  row_base;
  logic        pad_write;
  logic        row_write;
  logic        row_last;
  logic        write_clk;
  logic [31:0] fill_word;

  assign pad_write = state == PAD;
  assign row_write = (take_word & (group == 3'd7)) | pad_write;
  assign row_last  = row_write & (word == LAST_WORD);
  assign fill_word = {fill[23:16], fill[7:0], fill[15:8], fill[7:0]};

  clock_gate u_cg_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (row_write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    win_bank <= bank;
    win_addr <= row_base + {1'b0, word};
    win_data <= pad_write ? fill_word : group_word;
  end

  // ROW AND FRAME STATE
  logic       row_closing;
  logic [3:0] pad_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= TAKE;
      frame_open  <= 1'b0;
      row_open    <= 1'b0;
      row_head    <= 10'd0;
      row_done    <= 10'd0;
      row_closing <= 1'b0;
      group       <= 3'd0;
      word        <= 8'd0;
      bank        <= 1'b0;
      row_base    <= 9'd0;
      pad_wait    <= 4'd0;
      win_we      <= 1'b0;
      frame_start <= 1'b0;
      short_line  <= 1'b0;
      long_line   <= 1'b0;
    end else if (clear) begin
      state       <= TAKE;
      frame_open  <= 1'b0;
      row_open    <= 1'b0;
      row_head    <= 10'd0;
      row_done    <= 10'd0;
      row_closing <= 1'b0;
      group       <= 3'd0;
      word        <= 8'd0;
      bank        <= 1'b0;
      row_base    <= 9'd0;
      pad_wait    <= 4'd0;
      win_we      <= 1'b0;
      frame_start <= 1'b0;
      short_line  <= 1'b0;
      long_line   <= 1'b0;
    end else begin
      win_we      <= row_write;
      row_closing <= row_last;
      frame_start <= held_frame;
      short_line  <= take_line;
      long_line   <= held_word & (state == FULL);

      if (held_frame) begin
        state      <= TAKE;
        frame_open <= 1'b1;
        row_open   <= 1'b0;
        row_head   <= 10'd0;
        row_done   <= 10'd0;
        group      <= 3'd0;
        word       <= 8'd0;
        bank       <= 1'b0;
        row_base   <= 9'd0;
      end else begin
        if (row_closing) begin
          row_done <= row_done + 10'd1;
        end

        if ((take_word | take_line) & ~row_open) begin
          row_head <= row_head + 10'd1;
          row_open <= 1'b1;
        end

        if (take_word) begin
          group <= group + 3'd1;
        end else if (take_line) begin
          group <= 3'd0;
        end

        if (row_last) begin
          row_open <= 1'b0;
          word     <= 8'd0;
          bank     <= ~bank;
        end else if (row_write) begin
          word <= word + 8'd1;
        end

        if (row_last & bank) begin
          row_base <= (row_base == LAST_SLOT) ? 9'd0 : row_base + SLOT_WORDS;
        end

        case (state)
          TAKE: begin
            if (row_last) begin
              state <= FULL;
            end else if (take_line & (word == 8'd0)) begin
              state    <= WAIT;
              pad_wait <= PAD_DELAY;
            end else if (take_line) begin
              state <= PAD;
            end
          end
          FULL: begin
            if (held_line) begin
              state <= TAKE;
            end else if (held_word) begin
              state <= SKIP;
            end
          end
          SKIP: begin
            if (held_line) begin
              state <= TAKE;
            end
          end
          WAIT: begin
            if (pad_wait == 4'd0) begin
              state <= PAD;
            end else begin
              pad_wait <= pad_wait - 4'd1;
            end
          end
          PAD: begin
            if (row_last) begin
              state <= TAKE;
            end
          end
          default: begin
            state <= TAKE;
          end
        endcase
      end
    end
  end

endmodule
