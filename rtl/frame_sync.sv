// Frame timer, frame counter and camera frame sync outputs.
module frame_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timer_enable,
  input  logic [23:0] frame_period,
  input  logic [15:0] fsync_width,
  input  logic [3:0]  fsync_enable,
  output logic [3:0]  cam_fsync,
  output logic [15:0] frame_count,
  output logic        frame_sync
);

  // frame_sync, frame_count and cam_fsync change at the same edge, so frame_count
  // already holds the new number in the cycle of the pulse. Both timers count down
  // from a value loaded at the frame sync, so a new FRAME_PERIOD or FSYNC_WIDTH takes
  // effect from the next frame sync.

  logic        timer_was_on;
  logic [23:0] cycles_left;           // frame_period in the cycle of the frame sync
  logic        fire;
  logic        pulse_on;
  logic [15:0] pulse_left;            // fsync_width in the first cycle of cam_fsync
  logic        pulse_next;

  // FRAME TIMER
  assign fire = timer_enable & (~timer_was_on | (cycles_left == 24'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_was_on <= 1'b0;
      cycles_left  <= '0;
      frame_sync   <= 1'b0;
      frame_count  <= '0;
    end else begin
      timer_was_on <= timer_enable;
      cycles_left  <= fire ? frame_period : cycles_left - 24'd1;
      frame_sync   <= fire;
      frame_count  <= frame_count + 16'(fire);
    end
  end

  // CAMERA FRAME SYNC
  assign pulse_next = fire | (pulse_on & (pulse_left != 16'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_on   <= 1'b0;
      pulse_left <= '0;
      cam_fsync  <= '0;
    end else begin
      pulse_on   <= pulse_next;
      pulse_left <= fire ? fsync_width : pulse_left - 16'(pulse_next);
      cam_fsync  <= {4{pulse_next}} & fsync_enable;
    end
  end

endmodule
