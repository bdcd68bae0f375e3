// Camera pin capture, byte pairing and FIFO write.
module cam_capture (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic [7:0]  cam_data,
  input  logic        cam_hsync,
  input  logic        cam_vsync,
  output logic        wr_en,
  output logic [17:0] wr_data
);

  // A FIFO entry is {kind, chroma, luma}. Kind 0 carries one word of a line, kind 1 marks a
  // line end (HSYNC falling) and kind 2 a frame start (VSYNC rising), and markers leave the
  // lower 16 bits unused. A word is written two PCLK edges after the edge that samples its
  // luma byte. A VSYNC rise during a line abandons the rest of that line without a line end.
  // A VSYNC rise in the sample of a line end is written after the line end, and one in the
  // sample of a line start before the line's first word.

  localparam logic [1:0] KIND_WORD  = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;

  // CAPTURE FLOPS
  // VSYNC reads high in reset, so a pulse already running at reset release starts no frame.
  logic [7:0] capture_data;
  logic       capture_hsync;
  logic       capture_vsync;

  always_ff @(posedge pclk) begin
    capture_data <= cam_data;
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_hsync <= 1'b0;
      capture_vsync <= 1'b1;
    end else begin
      capture_hsync <= cam_hsync;
      capture_vsync <= cam_vsync;
    end
  end

  // EDGE DETECT
  logic hsync_last;
  logic vsync_last;
  logic line_begin;
  logic frame_begin;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      hsync_last <= 1'b0;
      vsync_last <= 1'b1;
    end else begin
      hsync_last <= capture_hsync;
      vsync_last <= capture_vsync;
    end
  end

  assign line_begin  = capture_hsync & ~hsync_last;
  assign frame_begin = capture_vsync & ~vsync_last;

  // BYTE PAIRING
  logic       line_open;
  logic       line_byte;
  logic       line_finish;
  logic       chroma_held;
  logic       word_ready;
  logic [7:0] chroma;

  assign line_byte   = line_begin | (line_open & capture_hsync & ~frame_begin);
  assign line_finish = line_open & ~capture_hsync;
  assign word_ready  = line_byte & chroma_held & ~line_begin;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      line_open   <= 1'b0;
      chroma_held <= 1'b0;
    end else begin
      line_open   <= line_byte;
      chroma_held <= line_byte & ~word_ready;
    end
  end

  always_ff @(posedge pclk) begin
    if (line_byte & ~word_ready) begin
      chroma <= capture_data;
    end
  end

  // FIFO WRITE
  // A frame start in the cycle of a line end is written one cycle later, behind the line end.
  logic        frame_pending;
  logic [1:0]  entry_kind;
  logic [15:0] entry_word;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      wr_en         <= 1'b0;
      entry_kind    <= KIND_WORD;
    end else begin
      frame_pending <= frame_begin & line_finish;
      wr_en         <= word_ready | line_finish | frame_begin | frame_pending;
      if (line_finish) begin
        entry_kind <= KIND_LINE;
      end else if (frame_begin | frame_pending) begin
        entry_kind <= KIND_FRAME;
      end else begin
        entry_kind <= KIND_WORD;
      end
    end
  end

  always_ff @(posedge pclk) begin
    entry_word <= {chroma, capture_data};
  end

  assign wr_data = {entry_kind, entry_word};

endmodule
