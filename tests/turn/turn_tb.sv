`timescale 1ns/1ps

// Round-robin bench of bev_compositor, an extra bench beside the top-level testbench.
//
// The interface leaves the order of beats between units free, so the top-level testbench checks
// each unit's beats in their own order only. The specification (Units) gives the out_arbiter a
// round robin: the grant goes to the first unit with a beat after the unit granted last. This
// bench holds the design to that rule at its ports, in the one state in which the bench knows
// that every unit has a beat: all rows read and every queue full. The case has no seam beats,
// so no queue head is held.
//
// The run takes the rate case of the design's reciprocal pipelines (tests/cases/rate_pN, N from
// the ID register): four units over lines of the shortest full-rate length, each reading the six
// rows of one camera frame, 960 beats a unit. out_ready is low from reset until TURN_FILL core
// cycles after the last camera has sent its last row. It is then high in TURN_PERCENT percent of
// the cycles at random, and each of the next TURN_BEATS beats must come from the unit after the
// one before it. With the sink always ready, each unit sends a beat every 4 cycles over this case
// (test=rate of the top-level testbench); here each unit's beats are taken at least 4 cycles
// apart, so no queue runs empty in the window, and each unit has 64 of its 960 beats out at its
// end. The rest leave with out_ready always high. Every beat is checked against the case's
// expected beats, and out_data must hold while a beat waits.

module bev_compositor_turn_tb;

  localparam real PCLK_PERIOD = 13.468;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.3;
  localparam real APB_DRIVE = 2.0;
  localparam real RESET_NS = 200.0;
  localparam int BLANK = 256;
  localparam int VSYNC_HIGH = 6;
  localparam int ENTRIES = 8192;
  localparam int CONFIG_ENTRIES = 2048;
  localparam int CAMERA_ENTRIES = 256;
  localparam logic [31:0] ID_BASE = 32'h4245_5600;
  localparam logic [11:0] R_ID = 12'h000;

  localparam int TURN_FILL = 200;
  localparam int TURN_BEATS = 256;
  localparam int TURN_PERCENT = 50;
  localparam int WATCHDOG_US = 400;

  // CLOCKS

  real core_period = 12.82;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic cam_pclk [4];
  longint cycle = 0;

  function automatic real pclk_phase(int lane);
    case (lane)
      0: return 0.9;
      1: return 4.3;
      2: return 7.7;
      default: return 11.1;
    endcase
  endfunction

  function automatic real pclk_high(int lane);
    case (lane)
      0: return 6.47;
      1: return 6.87;
      2: return 6.20;
      default: return 7.27;
    endcase
  endfunction

  // +period_ns comes last from the sign-off run and sets core_clk only.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pclk
    initial begin
      cam_pclk[k] = 1'b0;
      #(pclk_phase(k));
      forever begin
        cam_pclk[k] = 1'b1;
        #(pclk_high(k));
        cam_pclk[k] = 1'b0;
        #(PCLK_PERIOD - pclk_high(k));
      end
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT

  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [7:0] cam_data [4];
  logic cam_hsync [4];
  logic cam_vsync [4];
  logic cam_fsync [4];
  logic out_valid;
  logic [63:0] out_data;
  logic out_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [7:0] scan_out;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      cam_data[lane] = '0;
      cam_hsync[lane] = 1'b0;
      cam_vsync[lane] = 1'b0;
    end
  end

  bev_compositor dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cam_pclk0(cam_pclk[0]),
    .cam_data0(cam_data[0]),
    .cam_hsync0(cam_hsync[0]),
    .cam_vsync0(cam_vsync[0]),
    .cam_fsync0(cam_fsync[0]),
    .cam_pclk1(cam_pclk[1]),
    .cam_data1(cam_data[1]),
    .cam_hsync1(cam_hsync[1]),
    .cam_vsync1(cam_vsync[1]),
    .cam_fsync1(cam_fsync[1]),
    .cam_pclk2(cam_pclk[2]),
    .cam_data2(cam_data[2]),
    .cam_hsync2(cam_hsync[2]),
    .cam_vsync2(cam_vsync[2]),
    .cam_fsync2(cam_fsync[2]),
    .cam_pclk3(cam_pclk[3]),
    .cam_data3(cam_data[3]),
    .cam_hsync3(cam_hsync[3]),
    .cam_vsync3(cam_vsync[3]),
    .cam_fsync3(cam_fsync[3]),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // MISSES

  int seed = 1;
  int misses = 0;
  bit finishing = 1'b0;

  task automatic miss(string text);
    misses++;
    if (misses <= 40) $display("MISS %.1f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic note(string text);
    $display("NOTE %.1f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("FIGURE turn_cycles %0d", cycle);
    if (misses == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d misses", misses);
      $error("bev_compositor_turn_tb: %0d misses", misses);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    miss($sformatf("watchdog: the run did not end within %0d us", WATCHDOG_US));
    finish_run();
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // CASE TABLES
  // The formats are those that tests/gen_cases.py writes and the top-level testbench reads.

  string case_dir = "";
  logic [31:0] meta_table [4];
  logic [55:0] config_table [CONFIG_ENTRIES];
  logic [35:0] camera_table [CAMERA_ENTRIES];
  logic [79:0] beats0 [ENTRIES];
  logic [79:0] beats1 [ENTRIES];
  logic [79:0] beats2 [ENTRIES];
  logic [79:0] beats3 [ENTRIES];
  int camera_first [4];
  int frame_beats [4];

  function automatic logic [79:0] entry(int unit, int index);
    case (unit)
      0: return beats0[index];
      1: return beats1[index];
      2: return beats2[index];
      default: return beats3[index];
    endcase
  endfunction

  task automatic load_case(string name);
    int index;
    int defs = 0;
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 4; i++) meta_table[i] = '1;
    for (int i = 0; i < CONFIG_ENTRIES; i++) config_table[i] = '1;
    for (int i = 0; i < CAMERA_ENTRIES; i++) camera_table[i] = '1;
    for (int i = 0; i < ENTRIES; i++) begin
      beats0[i] = '1;
      beats1[i] = '1;
      beats2[i] = '1;
      beats3[i] = '1;
    end
    $readmemh({case_dir, "/meta.hex"}, meta_table);
    $readmemh({case_dir, "/units.hex"}, config_table);
    $readmemh({case_dir, "/camera.hex"}, camera_table);
    $readmemh({case_dir, "/beats0.hex"}, beats0);
    $readmemh({case_dir, "/beats1.hex"}, beats1);
    $readmemh({case_dir, "/beats2.hex"}, beats2);
    $readmemh({case_dir, "/beats3.hex"}, beats3);
    if (meta_table[0] === '1) miss({"case table missing or unreadable: ", case_dir, "/meta.hex"});
    index = 0;
    while (index < CONFIG_ENTRIES && config_table[index][55:52] == 4'h0) index++;
    if (index == CONFIG_ENTRIES || config_table[index] !== {4'hF, 52'h0})
      miss({"case table missing or unterminated: ", case_dir, "/units.hex"});
    // one frame for each lane, in lane order
    index = 0;
    while (index < CAMERA_ENTRIES && camera_table[index][35:32] != 4'hF) begin
      if (camera_table[index][35:32] == 4'h8) begin
        if (defs < 4 && int'(camera_table[index][31:16]) == defs) camera_first[defs] = index;
        else miss($sformatf("camera table entry %0d: not the frame of lane %0d", index, defs));
        defs++;
      end
      index++;
    end
    if (defs != 4 || index == CAMERA_ENTRIES) miss({"camera table without one frame a lane: ", case_dir, "/camera.hex"});
    for (int unit = 0; unit < 4; unit++) begin
      logic [79:0] e = entry(unit, 0);
      frame_beats[unit] = e[79:76] == 4'h1 ? int'(e[63:32]) : 0;
      if (frame_beats[unit] < TURN_BEATS / 4 + 16)
        miss($sformatf("beats%0d.hex: frame of %0d beats, too short for the round robin window", unit, frame_beats[unit]));
    end
    note($sformatf("case %s: beats %0d %0d %0d %0d", name, frame_beats[0], frame_beats[1], frame_beats[2],
                   frame_beats[3]));
  endtask

  // APB HOST
  // One access at a time: the setup phase after a rising apb_clk edge, the access phase after the
  // next, and the completion at the rising edge with apb_pready high.

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waits = 0;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      if (apb_pready) break;
      waits++;
      if (waits > 64) begin
        miss($sformatf("APB access to %h does not complete", address));
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr) miss($sformatf("APB %s of %h: PSLVERR", write ? "write" : "read", address));
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, address, data, rdata);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // Entries of configuration 0xFF are the common registers, which a case may leave out, then
  // each unit's in table order, which puts UCTRL last.
  task automatic write_config(int id);
    int count = 0;
    for (int i = 0; i < CONFIG_ENTRIES && config_table[i][55:52] == 4'h0; i++) begin
      if (int'(config_table[i][51:44]) == id) begin
        reg_write(config_table[i][43:32], config_table[i][31:0]);
        count++;
      end
    end
    if (count == 0 && id != 255) miss($sformatf("configuration %0d is not in %s/units.hex", id, case_dir));
  endtask

  // CAMERAS
  // The bytes of the top-level testbench's pattern, so that the case's expected beats hold.

  function automatic logic [7:0] cam_byte(int lane, int frame, int line, int index);
    logic [31:0] h;
    h = 32'(lane) * 32'h9E37_79B1 + 32'(frame) * 32'h85EB_CA77 + 32'(line) * 32'hC2B2_AE3D + 32'(index) * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  task automatic pclk_rise(int lane);
    case (lane)
      0: @(posedge cam_pclk[0]);
      1: @(posedge cam_pclk[1]);
      2: @(posedge cam_pclk[2]);
      default: @(posedge cam_pclk[3]);
    endcase
  endtask

  task automatic pclk_fall(int lane);
    case (lane)
      0: @(negedge cam_pclk[0]);
      1: @(negedge cam_pclk[1]);
      2: @(negedge cam_pclk[2]);
      default: @(negedge cam_pclk[3]);
    endcase
  endtask

  // Pins change at the falling edge and are sampled at the next rising one.
  task automatic send_frame(int lane);
    int index = camera_first[lane];
    int pattern = int'(camera_table[index][15:0]);
    int line = 0;
    pclk_rise(lane);
    pclk_fall(lane);
    cam_vsync[lane] = 1'b1;
    repeat (VSYNC_HIGH) pclk_rise(lane);
    pclk_fall(lane);
    cam_vsync[lane] = 1'b0;
    repeat (8) pclk_rise(lane);
    index++;
    while (camera_table[index][35:32] == 4'h0) begin
      for (int r = 0; r < int'(camera_table[index][31:16]); r++) begin
        for (int b = 0; b < int'(camera_table[index][15:0]); b++) begin
          pclk_fall(lane);
          cam_hsync[lane] = 1'b1;
          cam_data[lane] = cam_byte(lane, pattern, line, b);
          pclk_rise(lane);
        end
        pclk_fall(lane);
        cam_hsync[lane] = 1'b0;
        for (int b = 0; b < BLANK; b++) begin
          cam_data[lane] = cam_byte(lane, pattern + 16'h5555, line, b);
          pclk_rise(lane);
          pclk_fall(lane);
        end
        line++;
      end
      index++;
    end
    if (camera_table[index][35:32] != 4'h8 && camera_table[index][35:32] != 4'hF)
      miss($sformatf("camera table entry %0d: a stopped line, which this bench does not send", index));
  endtask

  // one process a lane
  bit cam_go = 1'b0;
  int cam_done = 0;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      wait (cam_go);
      send_frame(k);
      cam_done++;
    end
  end

  // SINK AND SCOREBOARD
  // out_ready changes just after the edge, once the design has sampled it.

  int ready_percent = 0;
  bit ready_random = 1'b0;
  int beats_seen [4] = '{0, 0, 0, 0};
  int beats_total = 0;
  int entry_index [4] = '{1, 1, 1, 1};
  int run_left [4] = '{0, 0, 0, 0};
  logic [63:0] run_beat [4];
  int beat_misses = 0;

  bit turn_check = 1'b0;
  int turn_unit = -1;
  int turn_beats = 0;
  int turn_misses = 0;

  bit hold_pending = 1'b0;
  logic [63:0] hold_data;

  always @(posedge core_clk) begin
    if (ready_random) out_ready <= $urandom_range(0, 99) < ready_percent;
  end

  function automatic logic [63:0] next_pair(logic [63:0] b);
    logic [63:0] n = b;
    if (b[52]) n[51:42] = b[51:42] + 10'd2;
    else n[41:32] = b[41:32] + 10'd2;
    return n;
  endfunction

  // The clear bit is left out, and the corner field where the beat is not a seam beat.
  function automatic bit beat_matches(logic [63:0] seen, logic [63:0] expected);
    logic [63:0] mask = '1;
    mask[54] = 1'b0;
    if (!expected[53]) mask[60:59] = 2'b00;
    return ((seen ^ expected) & mask) == 64'h0;
  endfunction

  task automatic take_beat(logic [63:0] b);
    int unit = int'(b[58:57]);
    logic [79:0] e;
    beats_total++;
    if (turn_check) begin
      if (turn_unit >= 0 && unit != (turn_unit + 1) % 4) begin
        turn_misses++;
        if (turn_misses <= 4)
          miss($sformatf("round robin: beat %0d after out_ready rose is from unit %0d, after a beat of unit %0d",
                         turn_beats, unit, turn_unit));
      end
      turn_unit = unit;
      turn_beats++;
      if (turn_beats == TURN_BEATS) turn_check = 1'b0;
    end
    if (beats_seen[unit] >= frame_beats[unit]) begin
      miss($sformatf("unit %0d: a beat after its %0d beats: %h", unit, frame_beats[unit], b));
      return;
    end
    if (run_left[unit] == 0) begin
      e = entry(unit, entry_index[unit]);
      if (e[79:76] != 4'h0) begin
        miss($sformatf("unit %0d: expected beats end early", unit));
        return;
      end
      run_left[unit] = int'(e[75:64]);
      run_beat[unit] = e[63:0];
      entry_index[unit]++;
    end
    if (!beat_matches(b, run_beat[unit])) begin
      beat_misses++;
      if (beat_misses <= 8)
        miss($sformatf("unit %0d beat %0d: expected %h, seen %h", unit, beats_seen[unit], run_beat[unit], b));
    end
    if (b[63:61] != 3'b000) miss($sformatf("beat %h has bits 63:61 set", b));
    beats_seen[unit]++;
    run_left[unit]--;
    run_beat[unit] = next_pair(run_beat[unit]);
  endtask

  // A beat is taken at a rising edge with out_valid and out_ready high; a waiting beat must hold.
  // The pins are read at the falling edge before it, away from the edge at which they change.
  always @(negedge core_clk) begin
    if (core_rst_n && apb_rst_n && !finishing) begin
      if (hold_pending && (out_valid !== 1'b1 || out_data !== hold_data))
        miss($sformatf("out_data %h, out_valid %b while the beat %h waited", out_data, out_valid, hold_data));
      if (out_valid === 1'b1 && out_ready === 1'b1) take_beat(out_data);
      hold_pending = out_valid === 1'b1 && out_ready !== 1'b1;
      hold_data = out_data;
    end
  end

  // RUN

  initial begin
    logic [31:0] id;
    longint start;
    int first_total;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("round robin bench, seed %0d, core_clk %.3f ns", seed, core_period));
    #1.0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS + 0.37);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    cycles(4);
    reg_read(R_ID, id);
    if (id < ID_BASE + 1 || id > ID_BASE + 4) miss($sformatf("ID %h is not one of the design's", id));
    load_case($sformatf("rate_p%0d", id - ID_BASE));
    if (meta_table[0] !== id - ID_BASE) miss($sformatf("case for RECIP_PIPES %0d, ID %h", meta_table[0], id));
    write_config(255);
    for (int unit = 0; unit < 4; unit++) write_config(unit);

    cam_go = 1'b1;
    wait (cam_done == 4);
    cycles(TURN_FILL);
    if (beats_total != 0 || out_valid !== 1'b1)
      miss($sformatf("bench plan: %0d beats taken and out_valid %b before out_ready rose", beats_total, out_valid));

    turn_check = 1'b1;
    ready_percent = TURN_PERCENT;
    ready_random = 1'b1;
    start = cycle;
    while (turn_check && cycle - start < 8 * TURN_BEATS) @(posedge core_clk);
    if (turn_check) miss($sformatf("round robin: %0d of %0d beats in %0d cycles", turn_beats, TURN_BEATS, 8 * TURN_BEATS));
    turn_check = 1'b0;
    ready_random = 1'b0;
    @(posedge core_clk);
    out_ready <= 1'b1;

    first_total = frame_beats[0] + frame_beats[1] + frame_beats[2] + frame_beats[3];
    start = cycle;
    while (beats_total < first_total && cycle - start < 4 * first_total) @(posedge core_clk);
    cycles(40);
    for (int unit = 0; unit < 4; unit++) begin
      if (beats_seen[unit] != frame_beats[unit])
        miss($sformatf("unit %0d sent %0d of %0d beats", unit, beats_seen[unit], frame_beats[unit]));
    end
    if (out_valid !== 1'b0) miss("out_valid high after the last beat");
    note($sformatf("round robin: %0d beats at %0d%% ready, %0d out of turn; beats %0d %0d %0d %0d", turn_beats,
                   TURN_PERCENT, turn_misses, beats_seen[0], beats_seen[1], beats_seen[2], beats_seen[3]));
    finish_run();
  end

endmodule
