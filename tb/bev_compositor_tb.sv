`timescale 1ns/1ps

module bev_compositor_tb;

  // CONSTANTS

  localparam real PCLK_PERIOD = 13.468;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 3.3;
  localparam real APB_DRIVE = 2.0;
  localparam real RESET_NS = 200.0;     // minimum length of core_rst_n and apb_rst_n
  localparam real READABLE_NS = 141.0;  // pin to readable row
  localparam int BLANK = 256;
  localparam int VSYNC_HIGH = 6;
  localparam int ENTRIES = 8192;
  localparam int CONFIG_ENTRIES = 2048;
  localparam int CAMERA_ENTRIES = 256;
  localparam int FRAMES = 64;
  localparam int QUEUE = 64;
  localparam int CONTRIBUTORS = 16;

  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_FRAME_PERIOD = 12'h008;
  localparam logic [11:0] R_FSYNC_WIDTH = 12'h00C;
  localparam logic [11:0] R_FRAME_COUNT = 12'h010;
  localparam logic [11:0] R_IRQ_STATUS = 12'h014;
  localparam logic [11:0] R_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] R_FILL = 12'h01C;
  localparam logic [11:0] R_CORNER = 12'h020;
  localparam logic [11:0] R_ALPHA = 12'h800;

  localparam int L_SHORT = 'h0;
  localparam int L_LONG = 'h4;
  localparam int L_ROWS = 'hC;
  localparam int U_UCTRL = 'h00;
  localparam int U_ORIGIN = 'h04;
  localparam int U_SIZE = 'h08;
  localparam int U_NU0 = 'h0C;
  localparam int U_NV0 = 'h10;
  localparam int U_LATE = 'h30;
  localparam int U_OVERRUN = 'h34;
  localparam int U_STATUS = 'h38;

  localparam logic [31:0] ID_BASE = 32'h4245_5600;
  localparam logic [31:0] FILL_RESET = 32'h0080_8010;

  function automatic logic [11:0] lane_reg(int lane, int offset);
    return 12'(12'h040 + 16 * lane + offset);
  endfunction

  function automatic logic [11:0] unit_reg(int unit, int offset);
    return 12'(12'h100 + 64 * unit + offset);
  endfunction

  // CLOCKS

  real core_period = 12.82;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic cam_pclk [4];
  bit pclk_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic test_mode = 1'b0;
  longint cycle = 0;

  // phase and duty cycle per lane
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

  // In test mode the design takes every clock from core_clk. The apb_clk and cam_pclk pins then
  // follow core_clk, so that the host and the lanes are driven in step with it.
  initial begin
    #(APB_PHASE);
    if (test_mode) forever @(core_clk) apb_clk = core_clk;
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // A stopped PCLK schedules no events, to keep the simulation fast, and restarts on its own grid.
  for (genvar k = 0; k < 4; k++) begin : g_pclk
    initial begin
      cam_pclk[k] = 1'b0;
      #(pclk_phase(k));
      if (test_mode) forever @(core_clk) cam_pclk[k] = core_clk;
      forever begin
        if (!pclk_run[k]) begin
          wait (pclk_run[k]);
          wait_until(pclk_edge_after(k, $realtime));
        end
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
  logic out_ready = 1'b1;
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
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // MISSES AND RUN CONTROL

  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;
  int misses = 0;
  int printed_misses = 40;
  int watchdog_us = 0;
  bit finishing = 1'b0;

  task automatic miss(string text);
    misses++;
    if (misses <= printed_misses) $display("MISS %.1f ns cycle %0d: %s", $realtime, cycle, text);
    if (misses == printed_misses) $display("MISS further misses are counted only");
  endtask

  task automatic note(string text);
    $display("NOTE %.1f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic check_value(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) miss($sformatf("%s: expected %h, seen %h", what, expected, seen));
  endtask

  initial begin
    #1.0;
    wait (watchdog_us > 0);
    #(watchdog_us * 1000.0);
    miss($sformatf("watchdog: run %s did not end within %0d us", test_name, watchdog_us));
    finish_run();
  end

  // CAMERA PATTERN
  // The generator of tests/cases computes the same bytes.

  function automatic logic [7:0] cam_byte(int lane, int frame, int line, int index);
    logic [31:0] h;
    h = 32'(lane) * 32'h9E37_79B1 + 32'(frame) * 32'h85EB_CA77 + 32'(line) * 32'hC2B2_AE3D + 32'(index) * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  // CASE TABLES

  string case_root = "tests/cases";
  string case_dir = "";
  logic [31:0] meta_table [4];
  logic [55:0] config_table [CONFIG_ENTRIES];
  logic [35:0] camera_table [CAMERA_ENTRIES];
  logic [79:0] beats0 [ENTRIES];
  logic [79:0] beats1 [ENTRIES];
  logic [79:0] beats2 [ENTRIES];
  logic [79:0] beats3 [ENTRIES];
  int camera_def [FRAMES];
  int camera_defs = 0;
  int case_pipes = 0;

  int frame_first [4][FRAMES];
  int frame_beats [4][FRAMES];
  int frame_late [4][FRAMES];
  int frames_in [4] = '{0, 0, 0, 0};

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
    case_dir = {case_root, "/", name};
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

    // A table that did not load keeps its fill of ones and has no end entry.
    case_pipes = int'(meta_table[0]);
    if (meta_table[0] === '1 || !(case_pipes inside {1, 2, 4})) miss({"case table missing or unreadable: ", case_dir, "/meta.hex"});
    index = 0;
    while (index < CONFIG_ENTRIES && config_table[index][55:52] == 4'h0) index++;
    if (index == CONFIG_ENTRIES || config_table[index] !== {4'hF, 52'h0}) miss({"case table missing or unterminated: ", case_dir, "/units.hex"});
    camera_defs = 0;
    index = 0;
    while (index < CAMERA_ENTRIES && camera_table[index][35:32] != 4'hF) begin
      if (camera_table[index][35:32] == 4'h8) begin
        camera_def[camera_defs] = index;
        camera_defs++;
      end
      else if (camera_table[index][35:32] > 4'h1) begin
        miss($sformatf("camera table entry %0d unreadable", index));
        break;
      end
      index++;
    end
    if (index == CAMERA_ENTRIES || camera_table[index] !== {4'hF, 32'h0}) miss({"case table missing or unterminated: ", case_dir, "/camera.hex"});

    for (int unit = 0; unit < 4; unit++) begin
      logic [79:0] e;
      frames_in[unit] = 0;
      index = 0;
      forever begin
        if (index >= ENTRIES) begin
          miss($sformatf("beats%0d.hex has no end entry", unit));
          break;
        end
        e = entry(unit, index);
        if (e[79:76] == 4'hF) begin
          if (e !== {4'hF, 76'h0}) miss($sformatf("beats%0d.hex missing or unreadable", unit));
          break;
        end
        if (e[79:76] == 4'h1) begin
          frame_first[unit][frames_in[unit]] = index;
          frame_beats[unit][frames_in[unit]] = int'(e[63:32]);
          frame_late[unit][frames_in[unit]] = int'(e[31:0]);
          frames_in[unit]++;
        end
        else if (e[79:76] != 4'h0) begin
          miss($sformatf("beats%0d.hex entry %0d unreadable", unit, index));
          break;
        end
        index++;
      end
    end
    note($sformatf("case %s: RECIP_PIPES %0d, %0d camera frames, unit frames %0d %0d %0d %0d", name, case_pipes,
                   camera_defs, frames_in[0], frames_in[1], frames_in[2], frames_in[3]));
  endtask

  // APB HOST

  bit apb_lock = 1'b0;
  int apb_max_cycles = 0;
  int apb_min_cycles = 1000;

  function automatic realtime apb_edge_after(realtime t);
    return APB_PHASE + $ceil((t - APB_PHASE) / APB_PERIOD + 1.0e-6) * APB_PERIOD;
  endfunction

  function automatic realtime pclk_edge_after(int lane, realtime t);
    return pclk_phase(lane) + $ceil((t - pclk_phase(lane)) / PCLK_PERIOD + 1.0e-6) * PCLK_PERIOD;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // host port lock, first come first served
  int apb_ticket = 0;
  int apb_serving = 0;

  task automatic apb_lock_take();
    int ticket = apb_ticket;
    apb_ticket++;
    while (ticket != apb_serving) @(posedge apb_clk);
    apb_lock = 1'b1;
  endtask

  task automatic apb_lock_give();
    apb_lock = 1'b0;
    apb_serving++;
  endtask

  // Transfers run in one driver process, so that call sites stay small when Verilator inlines
  // them. apb_run drives the setup phase at once and the next rising apb_clk edge samples it.
  // The host drops an access when apb_rst_n falls, as a host in reset would.
  bit apb_busy = 1'b0;
  bit apb_after_edge = 1'b0;
  bit apb_q_write = 1'b0;
  logic [11:0] apb_q_address = '0;
  logic [31:0] apb_q_data = '0;
  logic [31:0] apb_r_data = '0;
  bit apb_r_error = 1'b0;
  int apb_r_waits = 0;
  bit apb_r_abandoned = 1'b0;

  initial begin
    forever begin
      wait (apb_busy);
      if (apb_after_edge) begin
        @(posedge apb_clk);
        #(APB_DRIVE);
      end
      apb_transfer(apb_q_write, apb_q_address, apb_q_data, apb_r_data, apb_r_error, apb_r_waits, apb_r_abandoned);
      apb_busy = 1'b0;
    end
  end

  task automatic apb_run(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] rdata, output bit error, output int waits, output bit abandoned);
    apb_q_write = write;
    apb_q_address = address;
    apb_q_data = data;
    apb_after_edge = 1'b0;
    apb_busy = 1'b1;
    wait (!apb_busy);
    rdata = apb_r_data;
    error = apb_r_error;
    waits = apb_r_waits;
    abandoned = apb_r_abandoned;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output int waits, output bit abandoned);
    rdata = '0;
    error = 1'b0;
    waits = 0;
    abandoned = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #(APB_DRIVE);
    if (!apb_rst_n) begin
      apb_psel = 1'b0;
      abandoned = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      waits++;
      if (!apb_rst_n) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        abandoned = 1'b1;
        return;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_clk);
        #(APB_DRIVE);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (waits > 16) miss($sformatf("APB access to %h took %0d cycles, more than 16", address, waits));
        if (core_rst_n && !error && waits < 4) miss($sformatf("APB access to %h took %0d cycles, fewer than 4", address, waits));
        if (core_rst_n && waits > apb_max_cycles) apb_max_cycles = waits;
        if (core_rst_n && waits < apb_min_cycles) apb_min_cycles = waits;
        return;
      end
      if (waits > 64) begin
        miss($sformatf("APB access to %h does not complete", address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        abandoned = 1'b1;
        return;
      end
    end
  endtask

  // register access process
  bit reg_busy = 1'b0;
  int reg_op = 0;               // 0 write, 1 read, 2 read and compare
  logic [11:0] reg_q_address = '0;
  logic [31:0] reg_q_data = '0;
  logic [31:0] reg_q_mask = '0;
  bit reg_q_error = 1'b0;
  logic [31:0] reg_r_data = '0;

  initial begin
    forever begin
      logic [31:0] rdata;
      bit error;
      bit abandoned;
      wait (reg_busy);
      apb_q_write = reg_op == 0;
      apb_q_address = reg_q_address;
      apb_q_data = reg_q_data;
      apb_after_edge = 1'b1;
      apb_busy = 1'b1;
      wait (!apb_busy);
      rdata = apb_r_data;
      error = apb_r_error;
      abandoned = apb_r_abandoned;
      reg_r_data = rdata;
      if (abandoned) miss($sformatf("%s of %h abandoned", reg_op == 0 ? "write" : "read", reg_q_address));
      else if (reg_op == 0 && error != reg_q_error)
        miss($sformatf("write of %h to %h: PSLVERR %0d, expected %0d", reg_q_data, reg_q_address, error, reg_q_error));
      else if (reg_op != 0 && error) miss($sformatf("read of %h: PSLVERR", reg_q_address));
      else if (reg_op == 2 && (rdata & reg_q_mask) !== (reg_q_data & reg_q_mask))
        miss($sformatf("register %h: expected %h (mask %h), seen %h", reg_q_address, reg_q_data & reg_q_mask, reg_q_mask, rdata));
      reg_busy = 1'b0;
    end
  end

  task automatic reg_request(int op, logic [11:0] address, logic [31:0] data, logic [31:0] mask, bit expect_error);
    apb_lock_take();
    reg_op = op;
    reg_q_address = address;
    reg_q_data = data;
    reg_q_mask = mask;
    reg_q_error = expect_error;
    reg_busy = 1'b1;
    wait (!reg_busy);
    apb_lock_give();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    reg_request(0, address, data, '0, expect_error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_request(1, address, '0, '0, 1'b0);
    data = reg_r_data;
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    reg_request(2, address, expected, mask, 1'b0);
  endtask

  // REGISTER SHADOWS

  logic [31:0] ctrl_shadow = '0;
  logic [9:0] corner_x [4] = '{10'd512, 10'd512, 10'd0, 10'd0};
  logic [9:0] corner_y [4] = '{10'd0, 10'd512, 10'd512, 10'd0};

  task automatic ctrl_write(logic [31:0] value);
    ctrl_shadow = value;
    reg_write(R_CTRL, value);
  endtask

  task automatic shadow_write(logic [11:0] address, logic [31:0] data);
    if (address >= R_CORNER && address < R_CORNER + 16) begin
      corner_x[(address - R_CORNER) >> 2] = data[9:0];
      corner_y[(address - R_CORNER) >> 2] = data[25:16];
    end
    if (address == R_CTRL) ctrl_shadow = data;
  endtask

  task automatic write_common();
    for (int i = 0; i < CONFIG_ENTRIES && config_table[i][55:52] == 4'h0; i++) begin
      if (config_table[i][51:44] == 8'hFF) begin
        shadow_write(config_table[i][43:32], config_table[i][31:0]);
        reg_write(config_table[i][43:32], config_table[i][31:0]);
      end
    end
  endtask

  // unit configuration, UCTRL last
  task automatic apply_config(int id, bit skip_uctrl = 1'b0);
    int count = 0;
    for (int i = 0; i < CONFIG_ENTRIES && config_table[i][55:52] == 4'h0; i++) begin
      if (int'(config_table[i][51:44]) == id) begin
        if (!(skip_uctrl && config_table[i][43:32] >= 12'h100 && config_table[i][37:32] == 6'h00)) begin
          reg_write(config_table[i][43:32], config_table[i][31:0]);
        end
        count++;
      end
    end
    if (count == 0) miss($sformatf("configuration %0d is not in %s/units.hex", id, case_dir));
  endtask

  function automatic logic [31:0] config_value(int id, logic [11:0] address);
    for (int i = 0; i < CONFIG_ENTRIES && config_table[i][55:52] == 4'h0; i++) begin
      if (int'(config_table[i][51:44]) == id && config_table[i][43:32] == address) return config_table[i][31:0];
    end
    return '1;
  endfunction

  function automatic logic [11:0] config_uctrl(int id);
    for (int i = 0; i < CONFIG_ENTRIES && config_table[i][55:52] == 4'h0; i++) begin
      if (int'(config_table[i][51:44]) == id && config_table[i][43:32] >= 12'h100 && config_table[i][37:32] == 6'h00)
        return config_table[i][43:32];
    end
    return '0;
  endfunction

  // CAMERA LANES

  realtime vsync_time [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime word159_time [4] = '{0.0, 0.0, 0.0, 0.0};
  int word159_line [4] = '{0, 0, 0, 0};
  int word159_count [4] = '{0, 0, 0, 0};
  int cam_line [4] = '{0, 0, 0, 0};
  int cam_index [4] = '{0, 0, 0, 0};
  int vsync_guard = 24;

  task automatic pclk_rise(int lane);
    case (lane)
      0: @(posedge cam_pclk[0]);
      1: @(posedge cam_pclk[1]);
      2: @(posedge cam_pclk[2]);
      default: @(posedge cam_pclk[3]);
    endcase
  endtask

  // Camera pins change at the falling edge, well inside their window around the rising edge. A
  // separate drive delay would add a simulation time step to every PCLK cycle.
  task automatic pclk_fall(int lane);
    case (lane)
      0: @(negedge cam_pclk[0]);
      1: @(negedge cam_pclk[1]);
      2: @(negedge cam_pclk[2]);
      default: @(negedge cam_pclk[3]);
    endcase
  endtask

  task automatic note_word159(int lane, int line);
    word159_time[lane] = $realtime;
    word159_line[lane] = line;
    word159_count[lane]++;
  endtask

  task automatic send_vsync(int lane);
    pclk_rise(lane);
    pclk_fall(lane);
    cam_vsync[lane] = 1'b1;
    pclk_rise(lane);
    vsync_time[lane] = $realtime;
    if (ctrl_shadow[0] && cycle - last_fsync_cycle < vsync_guard)
      miss($sformatf("bench plan: lane %0d frame start %0d cycles after a frame sync", lane, cycle - last_fsync_cycle));
    repeat (VSYNC_HIGH - 1) pclk_rise(lane);
    pclk_fall(lane);
    cam_vsync[lane] = 1'b0;
    repeat (8) pclk_rise(lane);
  endtask

  // Bytes change at a falling edge and are sampled by the next rising one. With stop set, the PCLK
  // stops after the last byte has been sampled and HSYNC stays high.
  task automatic send_line(int lane, int pattern, int line, int count, bit stop);
    cam_line[lane] = line;
    for (int b = 0; b < count; b++) begin
      pclk_rise(lane);
      if (b == 2560) note_word159(lane, line);
      pclk_fall(lane);
      cam_hsync[lane] = 1'b1;
      cam_data[lane] = cam_byte(lane, pattern, line, b);
      cam_index[lane] = b;
    end
    pclk_rise(lane);
    if (count == 2560) note_word159(lane, line);
    if (stop) begin
      pclk_run[lane] = 1'b0;
      return;
    end
    pclk_fall(lane);
    cam_hsync[lane] = 1'b0;
    for (int b = 0; b < BLANK; b++) begin
      cam_data[lane] = cam_byte(lane, pattern + 16'h5555, line, b);
      pclk_rise(lane);
      pclk_fall(lane);
    end
    cam_index[lane] = 0;
  endtask

  task automatic frame_body(int def);
    int index;
    int lane;
    int pattern;
    int line;
    if (def >= camera_defs) begin
      miss($sformatf("camera frame %0d is not in %s/camera.hex", def, case_dir));
      return;
    end
    index = camera_def[def];
    lane = int'(camera_table[index][31:16]);
    pattern = int'(camera_table[index][15:0]);
    line = 0;
    send_vsync(lane);
    index++;
    while (camera_table[index][35:32] == 4'h0 || camera_table[index][35:32] == 4'h1) begin
      bit stop = camera_table[index][35:32] == 4'h1;
      for (int r = 0; r < (stop ? 1 : int'(camera_table[index][31:16])); r++) begin
        send_line(lane, pattern, line, int'(camera_table[index][15:0]), stop);
        line++;
      end
      if (stop) break;
      index++;
    end
  endtask

  function automatic int def_lane(int def);
    return def < camera_defs ? int'(camera_table[camera_def[def]][31:16]) : 0;
  endfunction

  task automatic restart_body(int lane);
    cam_hsync[lane] = 1'b0;
    pclk_run[lane] = 1'b1;
    repeat (BLANK) pclk_rise(lane);
  endtask

  // lane driver processes
  bit cam_busy [4] = '{0, 0, 0, 0};
  int cam_kind [4] = '{0, 0, 0, 0};
  int cam_arg [4] = '{0, 0, 0, 0};
  int cam_pattern [4] = '{0, 0, 0, 0};
  int cam_count [4] = '{0, 0, 0, 0};
  bit cam_stop [4] = '{0, 0, 0, 0};
  realtime cam_at [4] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      forever begin
        wait (cam_busy[k]);
        case (cam_kind[k])
          1: frame_body(cam_arg[k]);
          2: send_line(k, cam_pattern[k], cam_arg[k], cam_count[k], cam_stop[k]);
          3: vsync_body(k, cam_at[k]);
          default: restart_body(k);
        endcase
        cam_busy[k] = 1'b0;
      end
    end
  end

  // Constant indices keep one trigger per lane, however often this is inlined.
  task automatic cam_idle(int lane);
    case (lane)
      0: wait (!cam_busy[0]);
      1: wait (!cam_busy[1]);
      2: wait (!cam_busy[2]);
      default: wait (!cam_busy[3]);
    endcase
  endtask

  task automatic cam_call(int lane, int kind, int arg, int pattern = 0, int count = 0, bit stop = 1'b0, realtime at = 0.0);
    cam_idle(lane);
    cam_kind[lane] = kind;
    cam_arg[lane] = arg;
    cam_pattern[lane] = pattern;
    cam_count[lane] = count;
    cam_stop[lane] = stop;
    cam_at[lane] = at;
    cam_busy[lane] = 1'b1;
    cam_idle(lane);
  endtask

  task automatic send_frame(int def);
    if (def >= camera_defs) miss($sformatf("camera frame %0d is not in %s/camera.hex", def, case_dir));
    else cam_call(def_lane(def), 1, def);
  endtask

  task automatic restart_pclk(int lane);
    cam_call(lane, 4, 0);
  endtask

  task automatic stream_line(int lane, int pattern, int line, int count);
    cam_call(lane, 2, line, pattern, count);
  endtask

  task automatic vsync_at(int lane, realtime sample_edge);
    cam_call(lane, 3, 0, 0, 0, 1'b0, sample_edge);
  endtask

  // OUTPUT SINK

  int ready_mode = 0;          // 0 always ready, 1 random, 2 held low
  int ready_percent = 100;

  // out_ready changes with a non-blocking update at the edge, after the design has sampled it.
  bit ready_hold = 1'b0;

  always @(posedge core_clk) begin
    if (ready_hold) out_ready <= 1'b0;
    else case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= $urandom_range(0, 99) < ready_percent;
      default: out_ready <= 1'b0;
    endcase
  end

  // SCOREBOARD

  int q_frame [4][QUEUE];
  int q_alt [4][QUEUE];
  int q_number [4][QUEUE];
  int q_head [4] = '{0, 0, 0, 0};
  int q_tail [4] = '{0, 0, 0, 0};

  bit cur_on [4] = '{0, 0, 0, 0};
  int cur_frame [4] = '{0, 0, 0, 0};
  int cur_number [4] = '{0, 0, 0, 0};
  int cur_entry [4] = '{0, 0, 0, 0};
  int cur_left [4] = '{0, 0, 0, 0};
  logic [63:0] cur_beat [4];
  int cur_got [4] = '{0, 0, 0, 0};
  longint cur_first_cycle [4] = '{0, 0, 0, 0};

  int done_frames [4] = '{0, 0, 0, 0};
  int cut_frames [4] = '{0, 0, 0, 0};
  int last_frame [4] = '{0, 0, 0, 0};
  int last_number [4] = '{0, 0, 0, 0};
  int last_beats [4] = '{0, 0, 0, 0};
  longint last_first_cycle [4] = '{0, 0, 0, 0};
  longint last_end_cycle [4] = '{0, 0, 0, 0};
  realtime last_end_time [4] = '{0.0, 0.0, 0.0, 0.0};
  int beats_seen [4] = '{0, 0, 0, 0};
  int beats_total = 0;
  int beat_misses = 0;

  // kept corner frame numbers, as the block keeps them
  bit kept_valid [4] = '{0, 0, 0, 0};
  logic [15:0] kept_number [4];
  int gap_clears = 0;                   // clears of a corner whose last frame number is two or more back

  // the frame store of the four corners, as the writer keeps it
  logic [9:0] store_y [4][16384];
  logic [9:0] store_cb [4][16384];
  logic [9:0] store_cr [4][16384];
  logic [9:0] model_y [16384];
  logic [9:0] model_cb [16384];
  logic [9:0] model_cr [16384];
  int contributor_unit [4][CONTRIBUTORS];
  int contributor_frame [4][CONTRIBUTORS];
  int contributors [4] = '{0, 0, 0, 0};
  bit epoch_cut [4] = '{0, 0, 0, 0};
  int seam_checks = 0;
  int seam_skips = 0;
  int fsync_count = 0;
  longint last_fsync_cycle = -100000;

  // frame plan of the seam runs, by unit frame number modulo FRAMES
  bit plan_checks = 1'b0;
  int number_frame [4][FRAMES];         // expected frame of each unit frame number, -1 for none
  bit newest_valid [4] = '{0, 0, 0, 0};
  logic [15:0] newest_number [4];       // newest frame number among the seam beats of each corner
  int clear_count [4][FRAMES];
  int plan_store_checks = 0;

  // beat times of the rate run
  localparam int RATE_BEATS = 1024;
  bit rate_record = 1'b0;
  longint beat_cycle [4][RATE_BEATS];

  task automatic expect_frame(int unit, int frame, int alt = -1);
    if (frame >= frames_in[unit] || alt >= frames_in[unit] || frame_beats[unit][frame] == 0) begin
      miss($sformatf("bench plan: unit %0d frame %0d is not in %s", unit, frame, case_dir));
      return;
    end
    if (q_tail[unit] - q_head[unit] >= QUEUE) begin
      miss("bench plan: expected frame queue full");
      return;
    end
    q_frame[unit][q_tail[unit] % QUEUE] = frame;
    q_alt[unit][q_tail[unit] % QUEUE] = alt;
    q_number[unit][q_tail[unit] % QUEUE] = fsync_count & 16'hFFFF;
    number_frame[unit][fsync_count % FRAMES] = frame;
    q_tail[unit]++;
  endtask

  function automatic logic [63:0] beat_mask(logic [63:0] expected);
    logic [63:0] mask = '1;
    mask[54] = 1'b0;
    if (!expected[53]) mask[60:59] = 2'b00;
    return mask;
  endfunction

  function automatic bit beat_matches(logic [63:0] seen, logic [63:0] expected);
    return ((seen ^ expected) & beat_mask(expected)) == 64'h0;
  endfunction

  function automatic logic [63:0] next_pair(logic [63:0] b);
    logic [63:0] n = b;
    if (b[52]) n[51:42] = b[51:42] + 10'd2;
    else n[41:32] = b[41:32] + 10'd2;
    return n;
  endfunction

  task automatic load_run(int unit);
    logic [79:0] e = entry(unit, cur_entry[unit]);
    if (e[79:76] != 4'h0) begin
      miss($sformatf("unit %0d frame %0d: expected beats end early", unit, cur_frame[unit]));
      cur_left[unit] = 1;
      cur_beat[unit] = '1;
      return;
    end
    cur_left[unit] = int'(e[75:64]);
    cur_beat[unit] = e[63:0];
  endtask

  function automatic logic [63:0] first_beat(int unit, int frame);
    logic [79:0] e = entry(unit, frame_first[unit][frame] + 1);
    return e[63:0];
  endfunction

  function automatic int pixel_index(int corner, logic [9:0] x, logic [9:0] y);
    logic [9:0] dx = x - corner_x[corner];
    logic [9:0] dy = y - corner_y[corner];
    if (dx >= 128 || dy >= 128) return -1;
    return int'(dy) * 128 + int'(dx);
  endfunction

  task automatic model_clear();
    for (int p = 0; p < 16384; p++) begin
      model_y[p] = '0;
      model_cb[p] = '0;
      model_cr[p] = '0;
    end
  endtask

  // adds the seam beats of one expected unit frame that fall in the corner
  task automatic model_add(int corner, int unit, int frame);
    int index = frame_first[unit][frame] + 1;
    int left = frame_beats[unit][frame];
    while (left > 0) begin
      logic [79:0] e = entry(unit, index);
      logic [63:0] b = e[63:0];
      for (int r = 0; r < int'(e[75:64]); r++) begin
        if (b[53] && int'(b[60:59]) == corner) begin
          int p0 = pixel_index(corner, b[41:32], b[51:42]);
          int p1 = b[52] ? pixel_index(corner, b[41:32], b[51:42] + 10'd1) : pixel_index(corner, b[41:32] + 10'd1, b[51:42]);
          if (p0 >= 0 && p1 >= 0) begin
            model_y[p0] += 10'(b[7:0]);
            model_y[p1] += 10'(b[15:8]);
            model_cb[p0] += 10'(b[23:16]);
            model_cb[p1] += 10'(b[23:16]);
            model_cr[p0] += 10'(b[31:24]);
            model_cr[p1] += 10'(b[31:24]);
          end
        end
        b = next_pair(b);
        left--;
      end
      index++;
    end
  endtask

  task automatic store_compare(int corner, string what);
    int bad = 0;
    int over = 0;
    for (int p = 0; p < 16384; p++) begin
      if (store_y[corner][p] != model_y[p] || store_cb[corner][p] != model_cb[p] || store_cr[corner][p] != model_cr[p]) begin
        bad++;
        if (bad <= 4)
          miss($sformatf("%scorner %0d pixel (%0d, %0d) of the store: expected Y %0d Cb %0d Cr %0d, stored %0d %0d %0d",
                         what, corner, p % 128, p / 128, model_y[p], model_cb[p], model_cr[p],
                         store_y[corner][p], store_cb[corner][p], store_cr[corner][p]));
      end
      if (store_y[corner][p] > 255 || store_cb[corner][p] > 255 || store_cr[corner][p] > 255) over++;
    end
    if (bad > 4) miss($sformatf("%scorner %0d: %0d store pixels differ from the model", what, corner, bad));
    if (over > 0) miss($sformatf("%scorner %0d: %0d seam pixels sum past 255", what, corner, over));
  endtask

  // Checks the writer's store of a corner against the sum of the model's beats that the
  // bench expects in it since its last clear. A run with plan checks judges the store
  // against its frame plan instead.
  task automatic store_check(int corner);
    if (contributors[corner] == 0) return;
    if (plan_checks) begin
      contributors[corner] = 0;
      return;
    end
    if (epoch_cut[corner]) begin
      seam_skips++;
      contributors[corner] = 0;
      epoch_cut[corner] = 1'b0;
      return;
    end
    model_clear();
    for (int k = 0; k < contributors[corner]; k++) model_add(corner, contributor_unit[corner][k], contributor_frame[corner][k]);
    store_compare(corner, "");
    seam_checks++;
    contributors[corner] = 0;
  endtask

  // Compares a corner with the seam beats that the plan gives its frame number.
  task automatic plan_check(int corner, logic [15:0] number, string what);
    model_clear();
    for (int unit = 0; unit < 4; unit++) begin
      int frame = number_frame[unit][int'(number) % FRAMES];
      if ((unit == corner || unit == (corner + 1) % 4) && frame >= 0) model_add(corner, unit, frame);
    end
    store_compare(corner, $sformatf("frame %0d %s: ", number, what));
    plan_store_checks++;
  endtask

  // The writer must see each corner's frames one after another, each cleared once by its first
  // seam beat. The store is checked against the older frame's plan before the newer frame's
  // first beat clears it.
  task automatic seam_plan_beat(int unit, logic [63:0] b, int corner);
    logic [15:0] number = 16'(cur_number[unit]);
    if (!newest_valid[corner] || $signed(16'(number - newest_number[corner])) > 0) begin
      if (newest_valid[corner]) plan_check(corner, newest_number[corner], $sformatf("when frame %0d starts", number));
      if (!b[54])
        miss($sformatf("corner %0d: the first seam beat of frame %0d (unit %0d beat %0d) does not clear", corner, number,
                       unit, cur_got[unit]));
      newest_valid[corner] = 1'b1;
      newest_number[corner] = number;
    end
    else if (number != newest_number[corner])
      miss($sformatf("corner %0d: unit %0d beat %0d of frame %0d leaves after a seam beat of frame %0d%s", corner, unit,
                     cur_got[unit], number, newest_number[corner], b[54] ? ", and clears the corner" : ""));
    else if (b[54])
      miss($sformatf("corner %0d: frame %0d cleared again by unit %0d beat %0d", corner, number, unit, cur_got[unit]));
    if (b[54]) clear_count[corner][int'(number) % FRAMES]++;
  endtask

  task automatic seam_beat(int unit, logic [63:0] b, logic [63:0] e);
    int corner = int'(e[60:59]);
    bit expected_clear = !kept_valid[corner] || kept_number[corner] != 16'(cur_number[unit]);
    bit listed = 1'b0;
    int p0;
    int p1;
    if (plan_checks) seam_plan_beat(unit, b, corner);
    if (b[54] != expected_clear)
      miss($sformatf("unit %0d frame %0d beat %0d: clear %0d, expected %0d (corner %0d, frame number %0d, kept %0d/%0d)",
                     unit, cur_frame[unit], cur_got[unit], b[54], expected_clear, corner, cur_number[unit],
                     kept_valid[corner], kept_number[corner]));
    if (expected_clear && kept_valid[corner] && 16'(cur_number[unit]) - kept_number[corner] > 16'd1) gap_clears++;
    if (expected_clear) store_check(corner);
    kept_valid[corner] = 1'b1;
    kept_number[corner] = 16'(cur_number[unit]);

    if (b[54]) begin
      for (int p = 0; p < 16384; p++) begin
        store_y[corner][p] = '0;
        store_cb[corner][p] = '0;
        store_cr[corner][p] = '0;
      end
    end
    p0 = pixel_index(corner, b[41:32], b[51:42]);
    p1 = b[52] ? pixel_index(corner, b[41:32], b[51:42] + 10'd1) : pixel_index(corner, b[41:32] + 10'd1, b[51:42]);
    if (p0 < 0 || p1 < 0) begin
      miss($sformatf("unit %0d seam beat at (%0d, %0d) is outside corner %0d", unit, b[41:32], b[51:42], corner));
      return;
    end
    store_y[corner][p0] += 10'(b[7:0]);
    store_y[corner][p1] += 10'(b[15:8]);
    store_cb[corner][p0] += 10'(b[23:16]);
    store_cb[corner][p1] += 10'(b[23:16]);
    store_cr[corner][p0] += 10'(b[31:24]);
    store_cr[corner][p1] += 10'(b[31:24]);

    for (int k = 0; k < contributors[corner]; k++) begin
      if (contributor_unit[corner][k] == unit && contributor_frame[corner][k] == cur_frame[unit]) listed = 1'b1;
    end
    if (!listed) begin
      if (contributors[corner] == CONTRIBUTORS) miss("bench plan: too many frames in one seam");
      else begin
        contributor_unit[corner][contributors[corner]] = unit;
        contributor_frame[corner][contributors[corner]] = cur_frame[unit];
        contributors[corner]++;
      end
    end
  endtask

  task automatic start_frame(int unit, logic [63:0] b, output bit started);
    int frame;
    int alt;
    started = 1'b0;
    if (q_head[unit] == q_tail[unit]) begin
      miss($sformatf("unexpected beat %h from unit %0d", b, unit));
      return;
    end
    frame = q_frame[unit][q_head[unit] % QUEUE];
    alt = q_alt[unit][q_head[unit] % QUEUE];
    cur_number[unit] = q_number[unit][q_head[unit] % QUEUE];
    q_head[unit]++;
    if (alt >= 0 && !beat_matches(b, first_beat(unit, frame)) && beat_matches(b, first_beat(unit, alt))) frame = alt;
    cur_on[unit] = 1'b1;
    cur_frame[unit] = frame;
    cur_entry[unit] = frame_first[unit][frame] + 1;
    cur_got[unit] = 0;
    cur_first_cycle[unit] = cycle;
    load_run(unit);
    started = 1'b1;
  endtask

  task automatic sb_beat(logic [63:0] b);
    int unit = int'(b[58:57]);
    logic [63:0] e;
    bit started;
    beats_seen[unit]++;
    beats_total++;
    if (b[63:61] != 3'b000) miss($sformatf("beat %h has bits 63:61 set", b));
    if (!cur_on[unit]) begin
      start_frame(unit, b, started);
      if (!started) return;
    end
    if (rate_record && cur_got[unit] < RATE_BEATS) beat_cycle[unit][cur_got[unit]] = cycle;
    e = cur_beat[unit];
    if (!beat_matches(b, e)) begin
      beat_misses++;
      if (beat_misses <= 12)
        miss($sformatf("unit %0d frame %0d beat %0d: expected %h, seen %h", unit, cur_frame[unit], cur_got[unit], e, b));
    end
    if (e[53]) seam_beat(unit, b, e);
    else if (b[54]) miss($sformatf("unit %0d frame %0d beat %0d: clear without seam", unit, cur_frame[unit], cur_got[unit]));

    cur_got[unit]++;
    if (cur_got[unit] == frame_beats[unit][cur_frame[unit]]) begin
      cur_on[unit] = 1'b0;
      done_frames[unit]++;
      last_frame[unit] = cur_frame[unit];
      last_number[unit] = cur_number[unit];
      last_beats[unit] = cur_got[unit];
      last_first_cycle[unit] = cur_first_cycle[unit];
      last_end_cycle[unit] = cycle;
      last_end_time[unit] = $realtime;
      if (verbose) note($sformatf("unit %0d frame %0d complete, %0d beats", unit, cur_frame[unit], cur_got[unit]));
      return;
    end
    cur_left[unit]--;
    if (cur_left[unit] > 0) cur_beat[unit] = next_pair(e);
    else begin
      cur_entry[unit]++;
      load_run(unit);
    end
  endtask

  // Ends the current frame where its beats stopped, and with flush the queued frames too.
  task automatic sb_cut(int unit, bit flush = 1'b0);
    if (cur_on[unit]) begin
      cur_on[unit] = 1'b0;
      cut_frames[unit]++;
      last_number[unit] = cur_number[unit];
      last_beats[unit] = cur_got[unit];
      if (verbose) note($sformatf("unit %0d frame %0d cut after %0d beats", unit, cur_frame[unit], cur_got[unit]));
    end
    epoch_cut[unit] = epoch_cut[unit] | (contributors[unit] > 0);
    epoch_cut[(unit + 3) % 4] = epoch_cut[(unit + 3) % 4] | (contributors[(unit + 3) % 4] > 0);
    if (flush) q_head[unit] = q_tail[unit];
  endtask

  // The beat on the port when out_ready returns must still be taken, so the units are cut
  // after the first beat that leaves. Beats are counted at the rising edge and checked here
  // at the falling one, before the next can arrive.
  task automatic release_and_cut(logic [3:0] units);
    int count = beats_total;
    ready_hold = 1'b0;
    while (beats_total == count) @(negedge core_clk);
    for (int unit = 0; unit < 4; unit++) if (units[unit]) sb_cut(unit);
  endtask

  function automatic bit unit_idle(int unit);
    return !cur_on[unit] && q_head[unit] == q_tail[unit];
  endfunction

  task automatic stuck_unit(int unit, string what);
    logic [31:0] status;
    logic [31:0] rows;
    miss($sformatf("%s: unit %0d has %0d of %0d beats of frame %0d and %0d frames queued", what, unit, cur_got[unit],
                   cur_on[unit] ? frame_beats[unit][cur_frame[unit]] : 0, cur_frame[unit], q_tail[unit] - q_head[unit]));
    sb_cut(unit, 1'b1);
    reg_read(unit_reg(unit, U_STATUS), status);
    reg_read(lane_reg(unit, L_ROWS), rows);
    note($sformatf("unit %0d: USTATUS %h, LANE_ROWS %h", unit, status, rows));
  endtask

  task automatic wait_units(int max_cycles, string what);
    longint start = cycle;
    while (!(unit_idle(0) && unit_idle(1) && unit_idle(2) && unit_idle(3))) begin
      cycles(4);
      if (cycle - start > max_cycles) begin
        for (int unit = 0; unit < 4; unit++) if (!unit_idle(unit)) stuck_unit(unit, what);
        return;
      end
    end
  endtask

  task automatic wait_unit(int unit, int max_cycles, string what);
    longint start = cycle;
    while (!unit_idle(unit)) begin
      cycles(4);
      if (cycle - start > max_cycles) begin
        stuck_unit(unit, what);
        return;
      end
    end
  endtask

  task automatic wait_beats(int unit, int count, int max_cycles, string what);
    longint start = cycle;
    while (!(cur_on[unit] && cur_got[unit] >= count)) begin
      cycles(2);
      if (cycle - start > max_cycles) begin
        miss($sformatf("%s: unit %0d did not reach %0d beats", what, unit, count));
        return;
      end
    end
  endtask

  task automatic core_reset_marks();
    for (int unit = 0; unit < 4; unit++) sb_cut(unit, 1'b1);
    for (int corner = 0; corner < 4; corner++) begin
      kept_valid[corner] = 1'b0;
      epoch_cut[corner] = epoch_cut[corner] | (contributors[corner] > 0);
    end
    ctrl_shadow = '0;
    fsync_count = 0;
    fs_check = 1'b0;
    corner_x = '{10'd512, 10'd512, 10'd0, 10'd0};
    corner_y = '{10'd0, 10'd512, 10'd512, 10'd0};
  endtask

  // PORT MONITOR
  // Outputs are sampled at the falling core_clk edge, half a cycle after they change. A beat
  // seen there is taken at the next rising edge unless core_rst_n falls first.

  bit checking = 1'b0;
  bit reset_seen = 1'b0;
  bit core_low_before = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  bit beat_pending = 1'b0;
  logic [63:0] beat_data = '0;
  bit fs_check = 1'b0;
  int fs_period = 0;
  int fs_width = 0;
  bit fs_level [4] = '{0, 0, 0, 0};
  int fs_high [4] = '{0, 0, 0, 0};
  longint fs_rise [4] = '{0, 0, 0, 0};
  bit fs_rise_valid [4] = '{0, 0, 0, 0};
  int fs_pulses [4] = '{0, 0, 0, 0};
  int hold_checks = 0;
  int stall_cycles = 0;

  always @(negedge core_rst_n) reset_seen = 1'b1;

  always @(negedge core_clk) begin
    if (checking) begin
      if (!core_rst_n && core_low_before) begin
        if (out_valid !== 1'b0) miss("out_valid high while core_rst_n is low");
        if (irq !== 1'b0) miss("irq high while core_rst_n is low");
        for (int lane = 0; lane < 4; lane++)
          if (cam_fsync[lane] !== 1'b0) miss($sformatf("cam_fsync%0d high while core_rst_n is low", lane));
      end
      core_low_before = !core_rst_n;

      if (hold_pending && !reset_seen) begin
        hold_checks++;
        if (out_valid !== 1'b1) miss("out_valid fell before out_ready took the beat");
        else if (out_data !== hold_data) miss($sformatf("out_data changed from %h to %h while not taken", hold_data, out_data));
      end
      reset_seen = 1'b0;
      hold_pending = out_valid === 1'b1 && out_ready === 1'b0 && core_rst_n;
      if (hold_pending) stall_cycles++;
      hold_data = out_data;
      beat_pending = out_valid === 1'b1 && out_ready === 1'b1 && core_rst_n;
      beat_data = out_data;

      fsync_monitor();
    end
  end

  always @(posedge core_clk) begin
    if (beat_pending && core_rst_n) sb_beat(beat_data);
    beat_pending = 1'b0;
  end

  task automatic fsync_monitor();
    bit any_rise = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      bit level = cam_fsync[lane] === 1'b1;
      if (level && !fs_level[lane]) begin
        any_rise = 1'b1;
        fs_pulses[lane]++;
        if (fs_check && !ctrl_shadow[4 + lane]) miss($sformatf("cam_fsync%0d pulses while its enable is 0", lane));
        if (fs_check && fs_rise_valid[lane] && cycle - fs_rise[lane] != fs_period)
          miss($sformatf("cam_fsync%0d: %0d cycles between frame syncs, expected %0d", lane, cycle - fs_rise[lane], fs_period));
        fs_rise[lane] = cycle;
        fs_rise_valid[lane] = 1'b1;
        fs_high[lane] = 1;
      end
      else if (level) fs_high[lane]++;
      else if (fs_level[lane]) begin
        if (fs_check && fs_high[lane] != fs_width)
          miss($sformatf("cam_fsync%0d high for %0d cycles, expected %0d", lane, fs_high[lane], fs_width));
      end
      fs_level[lane] = level;
    end
    if (any_rise) begin
      fsync_count++;
      last_fsync_cycle = cycle;
      if (fs_check) begin
        for (int lane = 0; lane < 4; lane++)
          if (ctrl_shadow[4 + lane] && !(cam_fsync[lane] === 1'b1 && fs_rise[lane] == cycle))
            miss($sformatf("cam_fsync%0d does not rise with the other lanes", lane));
      end
    end
  endtask

  task automatic fsync_expect(int period, int width);
    fs_period = period;
    fs_width = width;
    for (int lane = 0; lane < 4; lane++) fs_rise_valid[lane] = 1'b0;
    fs_check = 1'b1;
  endtask

  task automatic wait_fsync(int max_cycles = 5000000);
    int count = fsync_count;
    longint start = cycle;
    while (fsync_count == count) begin
      @(negedge core_clk);
      if (cycle - start > max_cycles) begin
        miss("no frame sync");
        return;
      end
    end
  endtask

  // The first frame sync comes in the cycle after the timer is set, so it is counted from before
  // the CTRL write.
  task automatic timer_start(logic [31:0] value);
    int count = fsync_count;
    ctrl_write(value);
    while (fsync_count == count) @(negedge core_clk);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Stopping the timer may cut a frame sync pulse short, so the pulse checks stop first.
  task automatic timer_stop();
    fs_check = 1'b0;
    ctrl_write(ctrl_shadow & ~32'h1);
  endtask

  // RESETS

  // Both resets start high and fall at 1 ns, as a power-on reset does. In two-state simulation a
  // reset that is low from time 0 has no falling edge, so flops behind closed clock gates and the
  // synchronizers would never see it.
  localparam real POWER_ON_NS = 1.0;

  initial begin
    #(POWER_ON_NS);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end

  task automatic power_on();
    wait_until(POWER_ON_NS + RESET_NS + 0.37);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    cycles(4);
  endtask

  task automatic core_reset_pulse(real length = RESET_NS);
    core_rst_n = 1'b0;
    core_reset_marks();
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length = RESET_NS);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  // The setup phase of the first access is driven while the reset is still low, so the first
  // rising apb_clk edge after the release samples it. That access may end with PSLVERR. The
  // second one starts its setup phase 6 apb_clk cycles after the release and must complete
  // normally, reading back what the first left. For a read, expected is its value, and for a
  // write the register's value before it.
  localparam int SETTLE_CYCLES = 6;

  task automatic first_access_after(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input logic [31:0] expected, input string what);
    realtime released = $realtime;
    logic [31:0] rdata;
    logic [31:0] later;
    bit error;
    bit later_error;
    int waits;
    bit abandoned;
    apb_run(write, address, data, rdata, error, waits, abandoned);
    if (abandoned)
      miss($sformatf("%s: the %s of %h in the first APB cycle after the release did not complete", what,
                     write ? "write" : "read", address));
    else if (!write && rdata !== expected && !(error && rdata === 32'h0))
      miss($sformatf("%s: the read of %h in the first APB cycle after the release gave %h with PSLVERR %0d, expected %h",
                     what, address, rdata, error, expected));

    wait_until(apb_edge_after(released + SETTLE_CYCLES * APB_PERIOD - 0.001) + APB_DRIVE);
    apb_run(1'b0, address, '0, later, later_error, waits, abandoned);
    if (abandoned || later_error)
      miss($sformatf("%s: a read of %h %0d apb_clk cycles after the release completed with PSLVERR %0d, abandoned %0d",
                     what, address, SETTLE_CYCLES, later_error, abandoned));
    else if (write ? !(later === data || (error && later === expected)) : later !== expected)
      miss($sformatf("%s: %h reads %h %0d apb_clk cycles after the release, after a %s with PSLVERR %0d in the first cycle",
                     what, address, later, SETTLE_CYCLES, write ? $sformatf("write of %h", data) : "read", error));
  endtask

  task automatic access_in_reset(bit write, logic [11:0] address, string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_run(write, address, 32'hFFFF_FFFF, rdata, error, waits, abandoned);
    if (!error || waits != 1 || rdata !== 32'h0)
      miss($sformatf("%s: access during core_rst_n took %0d cycles, PSLVERR %0d, PRDATA %h", what, waits, error, rdata));
  endtask

  // UNIT AND LANE CHECKS

  task automatic check_unit_counters(int unit, int late, int overrun);
    if (late >= 0) reg_check(unit_reg(unit, U_LATE), late);
    if (overrun >= 0) reg_check(unit_reg(unit, U_OVERRUN), overrun);
  endtask

  task automatic check_lane(int lane, int short_lines, int long_lines, int rows);
    if (short_lines >= 0) reg_check(lane_reg(lane, L_SHORT), short_lines);
    if (long_lines >= 0) reg_check(lane_reg(lane, L_LONG), long_lines);
    if (rows >= 0) reg_check(lane_reg(lane, L_ROWS), rows | rows << 16);
  endtask

  task automatic check_ustatus(int unit, int running, int enable, int number);
    logic [31:0] data;
    reg_read(unit_reg(unit, U_STATUS), data);
    if (data[0] != running[0] || data[1] != enable[0] || (number >= 0 && data[31:16] != 16'(number)))
      miss($sformatf("USTATUS%0d: expected running %0d enable %0d frame number %0d, seen %h", unit, running, enable, number, data));
  endtask

  // The irq pin follows the status and enable registers once no event is pending.
  task automatic check_irq(string what);
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(R_IRQ_STATUS, status);
    reg_read(R_IRQ_ENABLE, enable);
    cycles(8);
    if (irq !== |(status & enable & 32'h1FFFF))
      miss($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq, status, enable));
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(R_ID, id);
    if (id !== ID_BASE + 32'(case_pipes))
      miss($sformatf("ID %h: the cases were generated for RECIP_PIPES %0d (tests/gen_cases.py --pipes)", id, case_pipes));
  endtask

  // FINISH

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    for (int unit = 0; unit < 4; unit++) begin
      if (cur_on[unit])
        miss($sformatf("unit %0d frame %0d ended with %0d of %0d beats", unit, cur_frame[unit], cur_got[unit],
                       frame_beats[unit][cur_frame[unit]]));
      if (q_head[unit] != q_tail[unit]) miss($sformatf("unit %0d: %0d expected frames never started", unit, q_tail[unit] - q_head[unit]));
    end
    for (int corner = 0; corner < 4; corner++) store_check(corner);
    note($sformatf("beats %0d %0d %0d %0d, frames %0d %0d %0d %0d, cut %0d %0d %0d %0d, seam checks %0d (%0d skipped after a cut), held beats %0d, APB cycles %0d to %0d",
                   beats_seen[0], beats_seen[1], beats_seen[2], beats_seen[3], done_frames[0], done_frames[1], done_frames[2],
                   done_frames[3], cut_frames[0], cut_frames[1], cut_frames[2], cut_frames[3], seam_checks, seam_skips,
                   hold_checks, apb_min_cycles, apb_max_cycles));
    $display("FIGURE cycles %0d", cycle);
    if (misses == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d misses in run %s", misses, test_name);
      $error("bench_compositor_tb: %0d misses", misses);
    end
    $finish;
  endtask

  // RUN: WORKLOAD
  // All four units over back-to-back lines whose rows are complete, with the sink always ready.
  // unit_cycles_per_pixel is, for each unit, the core cycles from its first to its last accepted
  // beat divided by the pixels of the beats after the first, 2 (N - 1); the worst unit is printed.

  task automatic run_workload();
    real worst = 0.0;
    longint first = 0;
    longint last = 0;
    realtime start_ns = 0.0;
    realtime end_ns = 0.0;
    watchdog_us = 2000;
    load_case("workload");
    power_on();
    check_id();
    write_common();
    for (int unit = 0; unit < 4; unit++) apply_config(unit);
    for (int unit = 0; unit < 4; unit++) expect_frame(unit, 0);
    fork
      send_frame(0);
      send_frame(1);
      send_frame(2);
      send_frame(3);
    join
    wait_units(40000, "workload");
    for (int unit = 0; unit < 4; unit++) begin
      real rate;
      rate = last_beats[unit] < 2 ? 99.0 : real'(last_end_cycle[unit] - last_first_cycle[unit]) / (2.0 * real'(last_beats[unit] - 1));
      note($sformatf("unit %0d: %0d beats from cycle %0d to %0d, %.4f cycles a pixel", unit, last_beats[unit],
                     last_first_cycle[unit], last_end_cycle[unit], rate));
      if (rate > worst) worst = rate;
      if (unit == 0 || last_first_cycle[unit] < first) first = last_first_cycle[unit];
      if (last_end_cycle[unit] > last) last = last_end_cycle[unit];
    end
    start_ns = real'(first) * core_period;
    end_ns = real'(last) * core_period;
    $display("FIGURE unit_cycles_per_pixel %.4f", worst);
    $display("FIGURE burst_start_ns %.0f", start_ns);
    $display("FIGURE burst_end_ns %.0f", end_ns);
    if (worst > 2.0) miss($sformatf("a unit takes %.4f cycles a pixel with out_ready high, more than 2", worst));

    for (int lane = 0; lane < 4; lane++) check_lane(lane, 0, 0, 6);
    for (int unit = 0; unit < 4; unit++) begin
      check_unit_counters(unit, 0, 0);
      check_ustatus(unit, 0, 1, 0);
    end
    reg_check(R_IRQ_STATUS, 32'h0000_000F);
  endtask

  // RUN: SEAMS
  // Camera frame k of lane q is camera entry 4k + q and unit q's expected frame k. Every camera
  // starts a frame after the block's frame sync, as a deserializer does. Frame 0 runs with random
  // back-pressure, host traffic with apb_rst_n and a soft reset of lane 2. In frame 1 units 0 and
  // 1 are disabled while the host rewrites the map of their corner 0, which then skips one frame
  // number, and units 2 and 3 measure the unit frames with out_ready high. Frames 2 and 3 start
  // cameras 1 and 3 as late as allowed.

  localparam int RING_PERIOD = 7000;
  localparam int RING_EARLY = 150;
  localparam int RING_ALPHA = 4;        // configuration that rewrites the map of corner 0

  task automatic ring_frame(int lane, int k, int delay);
    expect_frame(lane, k);
    cycles(delay);
    send_frame(4 * k + lane);
  endtask

  task automatic ready_pattern(int max_cycles);
    longint start = cycle;
    ready_mode = 1;
    while (cycle - start < max_cycles && !finishing) begin
      case ($urandom_range(0, 5))
        0: ready_percent = 25;
        1: ready_percent = 50;
        2: ready_percent = 75;
        3: ready_percent = 100;
        4: ready_percent = 0;
        default: ready_percent = 60;
      endcase
      cycles(ready_percent == 0 ? $urandom_range(20, 120) : $urandom_range(100, 400));
    end
    ready_mode = 0;
  endtask

  function automatic int common_alpha(int pick);
    int count = 0;
    for (int i = 0; i < CONFIG_ENTRIES && config_table[i][55:52] == 4'h0; i++) begin
      if (config_table[i][51:44] == 8'hFF && config_table[i][43:32] >= R_ALPHA) begin
        if (count == pick) return int'(config_table[i][43:32] - R_ALPHA) / 4;
        count++;
      end
    end
    return -1;
  endfunction

  // apb_rst_n alone while units stream: accesses in flight are abandoned, a write is whole or
  // absent, and the core runs on, so every beat still arrives.
  task automatic apb_reset_in_traffic(int pulses);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    for (int k = 0; k < pulses; k++) begin
      logic [31:0] old_value = 32'h0F0F_0000 + 32'(k);
      logic [31:0] new_value = ~old_value;
      cycles($urandom_range(100, 400));
      reg_write(unit_reg(2, U_NV0), old_value);
      apb_lock_take();
      @(posedge apb_clk);
      #(APB_DRIVE);
      fork
        apb_run(1'b1, unit_reg(2, U_NV0), new_value, rdata, error, waits, abandoned);
        begin
          #(APB_PERIOD * $urandom_range(1, 6) + 0.7);
          apb_reset_pulse();
        end
      join
      first_access_after(1'b0, R_ID, '0, ID_BASE + 32'(case_pipes), "apb_rst_n in traffic");
      apb_lock_give();
      reg_read(unit_reg(2, U_NV0), value);
      if (value !== old_value && value !== new_value)
        miss($sformatf("apb_rst_n in traffic: NV0 %h is neither the old %h nor the new %h", value, old_value, new_value));
    end
  endtask

  task automatic ring_host_traffic();
    logic [31:0] data;
    int word;
    cycles(1500);
    for (int k = 0; k < 6; k++) begin
      word = common_alpha($urandom_range(0, 40));
      reg_read(R_ALPHA + 12'(4 * word), data);
      check_value($sformatf("ALPHA word %0d read while units run", word), data, config_value(8'hFF, R_ALPHA + 12'(4 * word)));
    end
    word = common_alpha(3);
    reg_write(R_ALPHA + 12'(4 * word), 32'h1234_5678, 1'b1);
    reg_check(R_ALPHA + 12'(4 * word), config_value(8'hFF, R_ALPHA + 12'(4 * word)));
    apb_reset_in_traffic(2);
  endtask

  // Lane 2 is soft reset while out_ready is held low, so unit 2 has beats queued.
  task automatic ring_soft_reset();
    wait_beats(2, 150, 20000, "soft reset under back-pressure");
    ready_hold = 1'b1;
    cycles(40);
    ctrl_write(ctrl_shadow | 32'h0000_0400);
    cycles(8);
    release_and_cut(4'b0100);
    ctrl_write(ctrl_shadow & ~32'h0000_0400);
    check_ustatus(2, 0, 1, -1);
  endtask

  // The disables were committed during frame 0 and are taken at the frame sync. The cameras of
  // lanes 0 and 1 send frame 1 all the same, and the enables are committed after it.
  task automatic seam_gap();
    check_ustatus(0, 0, 0, last_number[0]);
    check_ustatus(1, 0, 0, last_number[1]);
    apply_config(RING_ALPHA);
    fork
      begin
        cycles(RING_EARLY);
        send_frame(4);
      end
      begin
        cycles(RING_PERIOD / 3);
        send_frame(5);
      end
    join
    for (int unit = 0; unit < 2; unit++) reg_write(unit_reg(unit, U_UCTRL), config_value(unit, unit_reg(unit, U_UCTRL)));
  endtask

  task automatic run_seams();
    int longest = 0;
    int offset;
    watchdog_us = 2000;
    load_case("ring");
    power_on();
    check_id();
    write_common();
    for (int unit = 0; unit < 4; unit++) apply_config(unit);
    reg_write(R_FRAME_PERIOD, RING_PERIOD);
    reg_write(R_FSYNC_WIDTH, 32);
    fsync_expect(RING_PERIOD, 32);
    timer_start(32'h0000_00F1);
    fork
      ring_frame(0, 0, RING_EARLY);
      ring_frame(1, 0, RING_EARLY);
      ring_frame(2, 0, RING_EARLY);
      ring_frame(3, 0, RING_EARLY);
      ready_pattern(5000);
      ring_host_traffic();
      ring_soft_reset();
    join
    wait_units(RING_PERIOD, "seams frame 0");
    if (fsync_count != 1) miss("bench plan: frame 0 ran past the next frame sync");
    for (int unit = 0; unit < 2; unit++) reg_write(unit_reg(unit, U_UCTRL), config_value(unit, unit_reg(unit, U_UCTRL)) & ~32'h1);

    wait_fsync();
    fork
      ring_frame(2, 1, RING_EARLY);
      ring_frame(3, 1, RING_PERIOD / 3);
      seam_gap();
    join
    wait_units(RING_PERIOD, "seams frame 1");
    for (int unit = 2; unit < 4; unit++) begin
      int length = int'((last_end_time[unit] - vsync_time[unit]) / core_period);
      if (length > longest) longest = length;
    end

    // The late cameras start as late as the specification allows, less 3% of the period for the
    // latency from the pin to the unit's frame start and from its last pixel to the port.
    offset = RING_PERIOD - longest - RING_PERIOD * 3 / 100;
    note($sformatf("seams: longest unit frame %0d cycles, late cameras %0d cycles after the frame sync", longest, offset));
    if (offset < 4 * RING_EARLY) miss("bench plan: unit frames too long for the frame period");
    wait_fsync();
    fork
      ring_frame(0, 2, RING_EARLY);
      ring_frame(1, 2, offset);
      ring_frame(2, 2, RING_EARLY);
      ring_frame(3, 2, offset);
    join
    wait_units(RING_PERIOD, "seams frame 2");

    // Early units of the next frame start just after the late ones have ended.
    wait_fsync();
    fork
      ring_frame(0, 3, RING_EARLY);
      ring_frame(1, 3, offset);
      ring_frame(2, 3, RING_EARLY);
      ring_frame(3, 3, offset);
    join
    wait_units(RING_PERIOD, "seams frame 3");
    wait_fsync();
    timer_stop();

    for (int unit = 0; unit < 4; unit++) begin
      check_unit_counters(unit, 0, unit == 2 ? -1 : 0);
      check_ustatus(unit, 0, 1, last_number[unit]);
    end
    reg_check(R_IRQ_STATUS, 32'h0000_0000, 32'h0000_00B0);
    reg_check(R_FRAME_COUNT, fsync_count);
    if (gap_clears == 0) miss("bench plan: no corner skipped a frame number");
    note($sformatf("seams: %0d cycles with a beat held, %0d clears after a skipped frame number", stall_cycles, gap_clears));
  endtask

  // RUN: SEAM STALL
  // Units 0 and 1 draw one patch of corner 0 from lanes 0 and 1, in rows and in columns. Camera 0
  // starts each frame just after its frame sync pulse and camera 1 1500 PCLK cycles after it. In
  // frame 2 out_ready falls when unit 1 has two beats left, after its unit frame has ended, and
  // rises 2600 cycles after frame sync 3, when unit 0 holds seam beats of frame 3. The case is
  // chosen by the ID register, so a build at another RECIP_PIPES runs its own.

  localparam int STALL_PERIOD = 12000;
  localparam int STALL_FSYNC_WIDTH = 8;
  localparam int STALL_EARLY = 32;      // core cycles from the frame sync to camera 0
  localparam int STALL_LATE = 1500;     // PCLK cycles from the end of the pulse to camera 1
  localparam int STALL_LEFT = 2;
  localparam int STALL_RELEASE = 2600;

  task automatic load_case_by_id(string name);
    logic [31:0] id;
    reg_read(R_ID, id);
    load_case($sformatf("%s_p%0d", name, id - ID_BASE));
  endtask

  // Camera entry 2 (n - 1) + lane and unit frame n - 1 belong to frame number n.
  task automatic stall_camera(int lane, int number);
    expect_frame(lane, number - 1);
    if (lane == 0) cycles(STALL_EARLY);
    else begin
      cycles(STALL_FSYNC_WIDTH);
      repeat (STALL_LATE) pclk_rise(lane);
    end
    send_frame(2 * (number - 1) + lane);
  endtask

  // Holds out_ready low from the edge that takes the beat before the last left beats of the
  // unit's frame. A beat seen at the falling edge is taken at the next rising one.
  task automatic hold_before_end(int unit, int left);
    forever begin
      @(negedge core_clk);
      #(1.0);
      if (cur_on[unit] && cur_got[unit] + int'(beat_pending && int'(beat_data[58:57]) == unit)
          >= frame_beats[unit][cur_frame[unit]] - left) break;
    end
    ready_hold = 1'b1;
  endtask

  task automatic run_seam_stall();
    longint sync3;
    int held;
    int seen;
    watchdog_us = 1000;
    power_on();
    load_case_by_id("seam_stall");
    check_id();
    for (int unit = 0; unit < 4; unit++) begin
      for (int k = 0; k < FRAMES; k++) begin
        number_frame[unit][k] = -1;
        clear_count[unit][k] = 0;
      end
    end
    plan_checks = 1'b1;
    write_common();
    apply_config(0);
    apply_config(1);
    reg_write(R_FRAME_PERIOD, STALL_PERIOD);
    reg_write(R_FSYNC_WIDTH, STALL_FSYNC_WIDTH);
    fsync_expect(STALL_PERIOD, STALL_FSYNC_WIDTH);
    timer_start(32'h0000_00F1);

    fork
      stall_camera(0, 1);
      stall_camera(1, 1);
    join
    wait_units(STALL_PERIOD, "seam stall frame 1");
    wait_fsync();

    // frame 2 held before the last beats of unit 1
    fork
      stall_camera(0, 2);
      stall_camera(1, 2);
      hold_before_end(1, STALL_LEFT);
    join
    cycles(200);
    held = cur_got[1];
    if (held != frame_beats[1][1] - STALL_LEFT)
      miss($sformatf("bench plan: unit 1 has %0d of %0d beats of frame 2 while out_ready is low", held, frame_beats[1][1]));
    check_ustatus(1, 0, 1, 2);
    if (fsync_count != 2) miss("bench plan: unit 1 frame 2 did not end before frame sync 3");
    wait_fsync();

    // frame 3 with out_ready low until unit 0 holds seam beats of it
    sync3 = last_fsync_cycle;
    seen = beats_seen[0];
    fork
      stall_camera(0, 3);
      stall_camera(1, 3);
      begin
        while (cycle < sync3 + STALL_RELEASE - 100) @(posedge core_clk);
        check_ustatus(0, 1, 1, 3);
        if (beats_seen[0] != seen || cur_got[1] != held) miss("bench plan: a beat left while out_ready was low");
        while (cycle < sync3 + STALL_RELEASE) @(posedge core_clk);
        ready_hold = 1'b0;
        cycles(8);
        if (beats_seen[0] == seen) miss("bench plan: unit 0 had no beat of frame 3 queued when out_ready rose");
      end
    join
    wait_units(STALL_PERIOD, "seam stall frame 3");

    plan_check(0, 16'd3, "after its last beat");
    for (int number = 1; number <= 3; number++) begin
      if (clear_count[0][number] != 1)
        miss($sformatf("corner 0: frame %0d cleared %0d times, expected exactly once", number, clear_count[0][number]));
    end
    timer_stop();
    for (int unit = 0; unit < 2; unit++) begin
      check_unit_counters(unit, 0, 0);
      check_ustatus(unit, 0, 1, 3);
      check_lane(unit, 12, 0, 4);
    end
    reg_check(R_FRAME_COUNT, fsync_count);
    note($sformatf("seam stall: %0d cycles with a beat held, %0d store checks against the frame plan", stall_cycles,
                   plan_store_checks));
  endtask

  // RUN: SEAM CORNERS
  // The seam stall run repeated at every corner and in both orders. Units 1 and 3 lag in frames 1
  // to 3, units 0 and 2 in frames 4 to 6. In frames 1, 2, 4 and 5 out_ready falls when the lagging
  // units have at most CORNERS_LEFT beats left, after their unit frames have ended, and rises
  // CORNERS_RELEASE cycles after the next frame sync, when the leading units hold seam beats of
  // the new frame at the head of their queues. Each unit draws a patch of its first or its second
  // corner in each frame, which gives these holders of a corner's older frame:
  //   frame 1: second units of corners 0 and 2
  //   frame 2: first units of corners 1 and 3
  //   frame 4: second units of corners 1 and 3
  //   frame 5: first units of corners 0 and 2
  // The case is chosen by the ID register, as in the seam stall run.

  localparam int CORNERS_FRAMES = 6;
  localparam int CORNERS_PERIOD = 1800;
  localparam int CORNERS_EARLY = 32;    // core cycles from the frame sync to a leading camera
  localparam int CORNERS_LATE = 450;    // core cycles from the frame sync to a lagging camera
  localparam int CORNERS_LEFT = 4;
  localparam int CORNERS_RELEASE = 650;

  function automatic logic [3:0] corners_lagging(int number);
    return number <= 3 ? 4'b1010 : 4'b0101;
  endfunction

  function automatic bit corners_held(int number);
    return number == 1 || number == 2 || number == 4 || number == 5;
  endfunction

  // units that draw their second corner
  function automatic logic [3:0] corners_second(int number);
    case (number)
      1, 6: return 4'b1010;
      3, 4: return 4'b0101;
      default: return 4'b0000;
    endcase
  endfunction

  // configuration 2 unit for the first corner, 2 unit + 1 for the second
  function automatic int corners_config(int unit, int number);
    logic [3:0] second = corners_second(number);
    return 2 * unit + int'(second[unit]);
  endfunction

  function automatic int beats_left(int unit);
    return frame_beats[unit][cur_frame[unit]] - cur_got[unit] - int'(beat_pending && int'(beat_data[58:57]) == unit);
  endfunction

  function automatic bit frame_in_corner(int unit, int frame, int corner);
    int index = frame_first[unit][frame] + 1;
    int left = frame_beats[unit][frame];
    while (left > 0) begin
      logic [79:0] e = entry(unit, index);
      if (e[53] && int'(e[60:59]) == corner) return 1'b1;
      left -= int'(e[75:64]);
      index++;
    end
    return 1'b0;
  endfunction

  // The next configuration is committed after the lane's frame start, so it is taken at the next one.
  task automatic corners_camera(int lane, int number, bit lagging);
    expect_frame(lane, number - 1);
    cycles(lagging ? CORNERS_LATE : CORNERS_EARLY);
    send_frame(4 * (number - 1) + lane);
    if (number < CORNERS_FRAMES && corners_config(lane, number + 1) != corners_config(lane, number))
      apply_config(corners_config(lane, number + 1));
  endtask

  task automatic corners_hold(int number, logic [3:0] holders);
    forever begin
      bit reached = 1'b1;
      @(negedge core_clk);
      #(1.0);
      for (int unit = 0; unit < 4; unit++)
        if (holders[unit] && !(cur_on[unit] && cur_frame[unit] == number - 1 && beats_left(unit) <= CORNERS_LEFT))
          reached = 1'b0;
      if (reached) break;
    end
    ready_hold = 1'b1;
    cycles(200);

    // A holder needs two beats behind the one that may sit in the output register, so that a
    // clear beat let through by a missing hold is granted ahead of one of them.
    for (int unit = 0; unit < 4; unit++) begin
      if (holders[unit]) begin
        if (verbose) note($sformatf("unit %0d holds %0d beats of frame %0d", unit, cur_on[unit] ? beats_left(unit) : 0, number));
        if (!cur_on[unit] || beats_left(unit) < 3)
          miss($sformatf("bench plan: unit %0d has %0d beats of frame %0d left while out_ready is low, fewer than 3", unit,
                         cur_on[unit] ? beats_left(unit) : 0, number));
        check_ustatus(unit, 0, 1, number);
      end
    end
    if (fsync_count != number)
      miss($sformatf("bench plan: the unit frames of frame %0d did not end before its next frame sync", number));
  endtask

  task automatic corners_release(int number, logic [3:0] queuers, longint sync);
    int seen [4];
    for (int unit = 0; unit < 4; unit++) seen[unit] = beats_seen[unit];
    while (cycle < sync + CORNERS_RELEASE - 100) @(posedge core_clk);
    for (int unit = 0; unit < 4; unit++) if (queuers[unit]) check_ustatus(unit, 1, 1, number);
    while (cycle < sync + CORNERS_RELEASE) @(posedge core_clk);
    for (int unit = 0; unit < 4; unit++)
      if (beats_seen[unit] != seen[unit]) miss($sformatf("bench plan: unit %0d sent a beat while out_ready was low", unit));
    ready_hold = 1'b0;
    cycles(32);
    for (int unit = 0; unit < 4; unit++)
      if (queuers[unit] && !(cur_on[unit] && cur_frame[unit] == number - 1))
        miss($sformatf("bench plan: unit %0d had no beat of frame %0d queued when out_ready rose", unit, number));
  endtask

  task automatic corners_frame(int number);
    logic [3:0] lagging = corners_lagging(number);
    longint sync = last_fsync_cycle;
    fork
      corners_camera(0, number, lagging[0]);
      corners_camera(1, number, lagging[1]);
      corners_camera(2, number, lagging[2]);
      corners_camera(3, number, lagging[3]);
      begin
        if (corners_held(number - 1)) corners_release(number, ~lagging, sync);
        if (corners_held(number)) corners_hold(number, lagging);
      end
    join
    if (fsync_count != number) miss($sformatf("bench plan: frame %0d outlasted its frame period", number));
  endtask

  task automatic run_seam_corners();
    watchdog_us = 500;
    power_on();
    load_case_by_id("seam_corners");
    check_id();
    for (int unit = 0; unit < 4; unit++) begin
      for (int k = 0; k < FRAMES; k++) begin
        number_frame[unit][k] = -1;
        clear_count[unit][k] = 0;
      end
    end
    plan_checks = 1'b1;
    write_common();
    for (int unit = 0; unit < 4; unit++) apply_config(corners_config(unit, 1));
    reg_write(R_FRAME_PERIOD, CORNERS_PERIOD);
    reg_write(R_FSYNC_WIDTH, STALL_FSYNC_WIDTH);
    fsync_expect(CORNERS_PERIOD, STALL_FSYNC_WIDTH);
    timer_start(32'h0000_00F1);

    for (int number = 1; number <= CORNERS_FRAMES; number++) begin
      corners_frame(number);
      if (number < CORNERS_FRAMES) wait_fsync();
    end
    wait_units(CORNERS_PERIOD, "seam corners");

    // one clear for each frame number that draws in a corner
    for (int corner = 0; corner < 4; corner++) begin
      if (newest_valid[corner]) plan_check(corner, newest_number[corner], "after its last beat");
      for (int number = 1; number <= CORNERS_FRAMES; number++) begin
        int expected = 0;
        for (int unit = 0; unit < 4; unit++)
          if ((unit == corner || unit == (corner + 1) % 4) && frame_in_corner(unit, number - 1, corner)) expected = 1;
        if (clear_count[corner][number] != expected)
          miss($sformatf("corner %0d: frame %0d cleared %0d times, expected %0d", corner, number, clear_count[corner][number],
                         expected));
      end
    end
    timer_stop();
    for (int unit = 0; unit < 4; unit++) begin
      check_unit_counters(unit, 0, 0);
      check_ustatus(unit, 0, 1, CORNERS_FRAMES);
      check_lane(unit, 2 * CORNERS_FRAMES, 0, 2);
    end
    reg_check(R_FRAME_COUNT, fsync_count);
    note($sformatf("seam corners: %0d cycles with a beat held, %0d store checks against the frame plan", stall_cycles,
                   plan_store_checks));
  endtask

  // RUN: RATE
  // All four units over lines of the shortest full-rate length for the design's reciprocal
  // pipelines (24, 16 or 8 pixels with 1, 2 or 4), with the sink always ready. Every row that a
  // unit reads is complete from its first pixel and none is retired. Outside the first and the
  // last RATE_EDGE beats of each unit, no beat may leave more than RATE_GAP cycles after the one
  // before it. The case is chosen by the ID register, as in the seam stall run.

  localparam int RATE_EDGE = 16;
  localparam int RATE_GAP = 4;

  task automatic rate_check(int unit);
    int beats = last_beats[unit];
    int first = RATE_EDGE;
    int last = last_beats[unit] - 1 - RATE_EDGE;
    int worst = 0;
    int over = 0;
    longint span;
    if (done_frames[unit] != 1 || last <= first || beats > RATE_BEATS) begin
      miss($sformatf("rate: unit %0d sent %0d whole frames, the last of %0d beats, too few to measure", unit,
                     done_frames[unit], beats));
      return;
    end
    for (int k = first + 1; k <= last; k++) begin
      int gap = int'(beat_cycle[unit][k] - beat_cycle[unit][k - 1]);
      if (gap > worst) worst = gap;
      if (gap > RATE_GAP) begin
        over++;
        if (over <= 2)
          miss($sformatf("rate: unit %0d beat %0d leaves %0d cycles after beat %0d, more than %0d", unit, k, gap, k - 1,
                         RATE_GAP));
      end
    end
    if (verbose) begin
      for (int k = 1; k < beats; k++) begin
        int gap = int'(beat_cycle[unit][k] - beat_cycle[unit][k - 1]);
        if (gap != RATE_GAP)
          note($sformatf("rate: unit %0d beat %0d leaves %0d cycles after beat %0d", unit, k, gap, k - 1));
      end
    end
    span = beat_cycle[unit][last] - beat_cycle[unit][first];
    note($sformatf("rate: RECIP_PIPES %0d unit %0d, beats %0d to %0d in %0d cycles (%0d at 4 a beat), %.4f cycles a pixel, largest gap %0d",
                   case_pipes, unit, first, last, span, RATE_GAP * (last - first), real'(span) / (2.0 * real'(last - first)), worst));
    if (over > 2)
      miss($sformatf("rate: unit %0d has %0d gaps over %0d cycles between beats %0d and %0d", unit, over, RATE_GAP, first,
                     last));
  endtask

  task automatic run_rate();
    watchdog_us = 500;
    power_on();
    load_case_by_id("rate");
    check_id();
    write_common();
    for (int unit = 0; unit < 4; unit++) apply_config(unit);
    for (int unit = 0; unit < 4; unit++) expect_frame(unit, 0);
    rate_record = 1'b1;
    fork
      send_frame(0);
      send_frame(1);
      send_frame(2);
      send_frame(3);
    join
    wait_units(20000, "rate");
    for (int unit = 0; unit < 4; unit++) rate_check(unit);
    for (int lane = 0; lane < 4; lane++) check_lane(lane, 6, 0, 6);
    for (int unit = 0; unit < 4; unit++) begin
      check_unit_counters(unit, 0, 0);
      check_ustatus(unit, 0, 1, 0);
    end
  endtask

  // COMMIT SWEEP
  // The UCTRL commit of a unit is swept across a frame start of its lane, between two whole
  // configurations that render fill only. Early commits must be taken at that frame start and
  // late ones at the next, with the commit bit telling which. The short sweeps step 2.5 ns
  // through the offsets where the outcome changes, so that commits in the cycle of the frame
  // start meet both targets.

  localparam real SWEEP_FROM = -200.0;
  localparam real SWEEP_STEP = 10.0;
  localparam int SWEEP_POINTS = 40;

  task automatic vsync_body(int lane, realtime sample_edge);
    wait_until(sample_edge - PCLK_PERIOD);
    pclk_fall(lane);
    cam_vsync[lane] = 1'b1;
    pclk_rise(lane);
    vsync_time[lane] = $realtime;
    repeat (VSYNC_HIGH - 1) pclk_rise(lane);
    pclk_fall(lane);
    cam_vsync[lane] = 1'b0;
  endtask

  task automatic commit_sweep(int unit, int config_a, int frame_a, int config_b, int frame_b, int empty,
                              real from = SWEEP_FROM, int points = SWEEP_POINTS, real step_ns = SWEEP_STEP);
    real taken_min = 1.0e9;
    real pending_max = -1.0e9;
    int taken = 0;
    int pending = 0;
    int lane = def_lane(empty);
    logic [31:0] uctrl;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;

    apply_config(config_a);
    expect_frame(unit, frame_a);
    send_frame(empty);
    wait_unit(unit, 4000, "commit sweep, first frame");

    for (int step = 0; step < points; step++) begin
      int target = step % 2 == 0 ? config_b : config_a;
      int target_frame = step % 2 == 0 ? frame_b : frame_a;
      int other_frame = step % 2 == 0 ? frame_a : frame_b;
      logic [11:0] uctrl_address = config_uctrl(target);
      real shift = from + step_ns * step;
      realtime setup_edge;
      realtime sample_edge;
      real offset;
      apply_config(target, 1'b1);
      expect_frame(unit, target_frame, other_frame);
      apb_lock_take();
      setup_edge = apb_edge_after($realtime + 400.0);
      sample_edge = pclk_edge_after(lane, setup_edge + shift);
      offset = sample_edge - setup_edge;
      fork
        begin
          wait_until(setup_edge - APB_PERIOD + APB_DRIVE);
          apb_run(1'b1, uctrl_address, config_value(target, uctrl_address), rdata, error, waits, abandoned);
          if (error || abandoned) miss("commit sweep: UCTRL write failed");
        end
        vsync_at(lane, sample_edge);
      join
      apb_lock_give();
      wait_unit(unit, 4000, "commit sweep");
      reg_read(uctrl_address, uctrl);
      if (uctrl[1] == 1'b0) begin
        taken++;
        if (offset < taken_min) taken_min = offset;
        if (last_frame[unit] != target_frame)
          miss($sformatf("commit sweep at %.2f ns: commit cleared but the frame used the old copy", offset));
      end
      else begin
        pending++;
        if (offset > pending_max) pending_max = offset;
        if (last_frame[unit] != other_frame)
          miss($sformatf("commit sweep at %.2f ns: commit pending but the frame used the new copy", offset));
        expect_frame(unit, target_frame);
        send_frame(empty);
        wait_unit(unit, 4000, "commit sweep, pending commit");
        reg_read(uctrl_address, uctrl);
        if (uctrl[1]) miss("commit sweep: commit still pending after a second frame start");
      end
      if (verbose) note($sformatf("commit sweep: frame start edge %.2f ns after the UCTRL setup edge, %s", offset,
                                  uctrl[1] ? "next frame" : "taken"));
      cycles(20);
    end
    note($sformatf("commit sweep: %0d taken at the frame start, %0d at the next; taken from %.2f ns, pending up to %.2f ns",
                   taken, pending, taken_min, pending_max));
    if (taken == 0 || pending == 0) miss("commit sweep: the sweep did not cross the frame start");
    if (pending_max > taken_min + 4.0 * core_period)
      miss($sformatf("commit sweep: outcomes mix over %.2f ns, more than 4 core cycles", pending_max - taken_min));
  endtask

  // RUN: EDGES
  // Lane 0 brings 800 rows for the last row and column, lane 1 short and long lines and the
  // pin-to-readable latency, lane 2 late rows up to UNIT_LATE saturation, lane 3 a stopped PCLK
  // and lane soft resets. They run at once.

  task automatic readable_check(int lane, int lines);
    logic [31:0] data;
    bit error;
    int waits;
    bit abandoned;
    for (int k = 0; k < lines; k++) begin
      int count;

      // Hold the host port from shortly before word 159, so the read starts on time.
      while (cam_index[lane] >= 2400) cycles(32);
      count = word159_count[lane];
      while (!(cam_index[lane] >= 2400 && word159_count[lane] == count)) cycles(32);
      apb_lock_take();
      while (word159_count[lane] == count) @(posedge core_clk);
      wait_until(word159_time[lane] + READABLE_NS);
      apb_run(1'b0, lane_reg(lane, L_ROWS), '0, data, error, waits, abandoned);
      apb_lock_give();
      if (error || abandoned || data[9:0] != 10'(word159_line[lane] + 1) || data[25:16] != 10'(word159_line[lane] + 1))
        miss($sformatf("lane %0d row %0d: LANE_ROWS %h in a read started %.0f ns after word 159 was sampled",
                       lane, word159_line[lane], data, READABLE_NS));
      else if (verbose) note($sformatf("lane %0d row %0d readable within %.0f ns", lane, word159_line[lane], READABLE_NS));
    end
  endtask

  task automatic edges_lane2();
    logic [31:0] data;
    longint start;
    send_frame(2);

    // The camera stops while the unit renders, which shortens the run.
    pclk_run[2] = 1'b0;

    // The late pixels start after 2048 beats, and UNIT_LATE is cleared while it counts.
    wait_beats(2, 2600, 200000, "late rows");
    start = cycle;
    reg_write(unit_reg(2, U_LATE), 32'h0000_1234);
    reg_read(unit_reg(2, U_LATE), data);
    if (data > 2 * (cycle - start) || data >= 32'd65535) miss($sformatf("UNIT_LATE2 %0d after a clear %0d cycles earlier", data, cycle - start));
    reg_check(R_IRQ_STATUS, 32'h0000_4000, 32'h0000_4000);
    wait_unit(2, 200000, "late rows");
    reg_check(unit_reg(2, U_LATE), 65535);
  endtask

  task automatic soft_reset_lane(int lane, bit stopped);
    ctrl_write(ctrl_shadow | (32'h100 << lane));
    if (stopped) restart_pclk(lane);
    else repeat (8) pclk_rise(lane);
    ctrl_write(ctrl_shadow & ~(32'h100 << lane));
  endtask

  task automatic edges_lane3();
    logic [31:0] earlier;
    logic [31:0] later;

    // The PCLK stops inside row 4, which unit 3 needs for its fourth line.
    send_frame(3);
    wait_unit(3, 20000, "stopped lane");
    cycles(2000);
    if (cur_on[3]) miss("unit 3 sent beats past the stopped row");
    check_ustatus(3, 1, 1, 0);
    reg_read(lane_reg(3, L_SHORT), earlier);
    soft_reset_lane(3, 1'b1);
    check_ustatus(3, 0, 1, 0);
    reg_check(lane_reg(3, L_ROWS), 0);
    reg_read(lane_reg(3, L_SHORT), later);
    if (later < earlier || later > earlier + 1) miss($sformatf("LANE_SHORT3 %0d after a soft reset, %0d before it", later, earlier));

    // A soft reset while unit 3 streams drops its beats, and the next frame is whole.
    expect_frame(3, 1);
    fork
      send_frame(4);
      begin
        wait_beats(3, 20, 20000, "soft reset in traffic");
        soft_reset_lane(3, 1'b0);
        cycles(64);
        sb_cut(3);
      end
    join
    expect_frame(3, 2);
    send_frame(5);
    wait_unit(3, 20000, "frame after soft reset");
  endtask

  // Host traffic that leaves the running units alone: unmapped addresses, and apb_rst_n alone
  // started in each cycle of a write.
  task automatic edges_host();
    cycles(2000);
    for (int address = 0; address < 'h800; address += 4) if (!mapped(address)) reg_check(12'(address), 32'h0);
    for (int address = 0; address < 'h800; address += 4) if (!mapped(address)) reg_write(12'(address), 32'hFFFF_FFFF);
    for (int address = 0; address < 'h800; address += 4) if (!mapped(address)) reg_check(12'(address), 32'h0);
    reset_sweep_apb(1'b0, 1'b1, 52);
  endtask

  task automatic run_edges();
    watchdog_us = 4000;
    load_case("edges");
    power_on();
    check_id();
    write_common();
    for (int unit = 0; unit < 4; unit++) apply_config(unit);
    reg_write(R_IRQ_ENABLE, 32'h0000_4F00);
    for (int unit = 0; unit < 4; unit++) expect_frame(unit, 0);

    // A lane whose part is done stops its PCLK, which shortens the run.
    fork
      send_frame(0);
      readable_check(0, 2);
      begin
        fork
          send_frame(1);
          readable_check(1, 4);
        join
        wait_unit(1, 20000, "lane 1 lines");
        check_lane(1, 2, 2, 6);
        commit_sweep(1, 6, 1, 7, 2, 7, -45.0, 16, 2.5);
        pclk_run[1] = 1'b0;
      end
      begin
        edges_lane2();
        check_lane(2, 9, 0, 9);
        restart_pclk(2);
        commit_sweep(2, 8, 1, 9, 2, 8, -45.0, 16, 2.5);
        pclk_run[2] = 1'b0;
      end
      begin
        edges_lane3();
        commit_sweep(3, 4, 3, 5, 4, 6);
        pclk_run[3] = 1'b0;
      end
      edges_host();
    join
    wait_units(20000, "edges");
    check_lane(0, 798, 0, 800);
    for (int unit = 0; unit < 3; unit++) begin
      check_unit_counters(unit, unit == 2 ? 65535 : 0, 0);
      check_ustatus(unit, 0, 1, 0);
    end
    check_unit_counters(3, 0, -1);
    reg_check(R_IRQ_STATUS, 32'h0000_4F0F, 32'h0001_FF7F);
    check_irq("edges");
  endtask

  // RUN: REGISTERS

  function automatic bit mapped(int address);
    if (address < 'h030) return 1'b1;
    if (address >= 'h040 && address < 'h080) return (address & 'hF) != 'h8;
    if (address >= 'h100 && address < 'h200) return (address & 'h3F) != 'h3C;
    return address >= 'h800;
  endfunction

  function automatic logic [31:0] reset_value(int address);
    case (address)
      'h000: return ID_BASE + 32'(case_pipes);
      'h008: return 32'd2600000;
      'h00C: return 32'd64;
      'h01C: return FILL_RESET;
      'h020: return 32'h0000_0200;
      'h024: return 32'h0200_0200;
      'h028: return 32'h0200_0000;
      'h100, 'h180: return 32'h0;
      'h140, 'h1C0: return 32'h4;
      default: return 32'h0;
    endcase
  endfunction

  task automatic lane_counters_decode(int short_lines [4], int long_lines [4]);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_reg(lane, L_SHORT), 32'hFFFF_FFFF);
      short_lines[lane] = 0;
      for (int other = 0; other < 4; other++) check_lane(other, short_lines[other], long_lines[other], -1);
      reg_write(lane_reg(lane, L_LONG), 32'hFFFF_FFFF);
      long_lines[lane] = 0;
      for (int other = 0; other < 4; other++) check_lane(other, short_lines[other], long_lines[other], -1);
    end
  endtask

  task automatic rw_check(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    reg_write(address, value);
    reg_check(address, value & mask);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;
    int first_sync;
    realtime setup;
    watchdog_us = 2500;
    load_case("registers");
    power_on();

    // reset values
    for (int address = 0; address < 'h200; address += 4) if (mapped(address)) reg_check(12'(address), reset_value(address));

    // byte address bits 1:0 are ignored
    reg_write(R_FILL | 12'h3, 32'h0012_3456);
    reg_check(R_FILL | 12'h1, 32'h0012_3456);

    // read-write fields
    rw_check(R_CTRL, 32'h0000_0FF1, 32'hFFFF_F0F0);
    rw_check(R_CTRL, 32'h0000_0FF1, 32'h0000_0F00);
    rw_check(R_CTRL, 32'h0000_0FF1, 32'h0000_0000);
    for (int k = 0; k < 2; k++) begin
      logic [31:0] pattern = k == 0 ? 32'hFFFF_FFFF : 32'hA5A5_A5A5;
      rw_check(R_FRAME_PERIOD, 32'h00FF_FFFF, pattern);
      rw_check(R_FSYNC_WIDTH, 32'h0000_FFFF, pattern);
      rw_check(R_IRQ_ENABLE, 32'h0001_FFFF, pattern);
      rw_check(R_FILL, 32'h00FF_FFFF, pattern);
      for (int corner = 0; corner < 4; corner++) rw_check(R_CORNER + 12'(4 * corner), 32'h03FF_03FF, pattern & 32'hFFFE_FFFE);
      for (int unit = 0; unit < 4; unit++) begin
        rw_check(unit_reg(unit, U_UCTRL), 32'h0000_000D, pattern & 32'hFFFF_FFFD);
        rw_check(unit_reg(unit, U_ORIGIN), 32'h03FF_03FF, pattern & 32'hFFFE_FFFE);
        rw_check(unit_reg(unit, U_SIZE), 32'h03FF_03FF, pattern & 32'h03FF_03F8 | 32'h0001_0000);
        for (int c = 0; c < 9; c++) rw_check(unit_reg(unit, U_NU0 + 4 * c), 32'hFFFF_FFFF, pattern ^ 32'(c * 32'h0101_0101));
      end
      rw_check(R_IRQ_ENABLE, 32'h0001_FFFF, ~pattern);
    end
    for (int word = 0; word < 512; word++) reg_write(R_ALPHA + 12'(4 * word), 32'(word) * 32'h9E37_79B1 ^ 32'h1234_5678);
    for (int word = 0; word < 512; word++) reg_check(R_ALPHA + 12'(4 * word), 32'(word) * 32'h9E37_79B1 ^ 32'h1234_5678);

    // read-only registers ignore writes
    for (int address = 0; address < 'h200; address += 4) begin
      bit read_only = address == 'h000 || address == 'h010 || (address >= 'h040 && address < 'h080 && (address & 'hF) == 'hC)
                      || (address >= 'h100 && (address & 'h3F) == 'h38);
      if (read_only) begin
        reg_read(12'(address), data);
        reg_write(12'(address), ~data);
        reg_check(12'(address), data);
      end
    end

    // restore the values that the frames below use
    reg_write(R_FILL, FILL_RESET);
    for (int corner = 0; corner < 4; corner++) reg_write(R_CORNER + 12'(4 * corner), reset_value('h020 + 4 * corner));
    for (int unit = 1; unit < 4; unit++) reg_write(unit_reg(unit, U_UCTRL), reset_value('h100 + 64 * unit));
    reg_write(R_IRQ_ENABLE, 32'h0001_FFFF);
    check_irq("idle");

    // status, counters and irq from a frame of short lines, then one long line
    apply_config(0);
    expect_frame(0, 0);
    send_frame(0);
    wait_unit(0, 4000, "registers frame");
    cycles(20);
    check_lane(0, 4, 0, 4);
    reg_check(R_IRQ_STATUS, 32'h0000_0101);
    check_irq("done and line");
    reg_write(R_IRQ_STATUS, 32'h0000_0100);
    reg_check(R_IRQ_STATUS, 32'h0000_0001);
    reg_write(unit_reg(0, U_UCTRL), 32'h2);
    send_frame(20);
    cycles(20);
    check_lane(0, 4, 1, 1);
    check_ustatus(0, 0, 0, 0);
    reg_check(R_IRQ_STATUS, 32'h0000_0101);
    reg_write(R_IRQ_STATUS, 32'h0000_0000);
    reg_check(R_IRQ_STATUS, 32'h0000_0101);
    reg_write(R_IRQ_STATUS, 32'h0000_0100);
    reg_check(R_IRQ_STATUS, 32'h0000_0001);
    reg_write(R_IRQ_ENABLE, 32'h0001_0000);
    check_irq("done not enabled");
    reg_write(R_IRQ_STATUS, 32'h0000_0001);
    reg_check(R_IRQ_STATUS, 32'h0000_0000);

    // each lane counter is cleared by its own write and by no other
    fork
      send_frame(21);
      send_frame(22);
      send_frame(23);
    join
    cycles(20);
    for (int lane = 1; lane < 4; lane++) check_lane(lane, 1, 1, 2);
    reg_check(R_IRQ_STATUS, 32'h0000_0E00);
    lane_counters_decode('{4, 1, 1, 1}, '{1, 1, 1, 1});
    reg_write(R_IRQ_STATUS, 32'h0000_0E00);
    reg_check(R_IRQ_STATUS, 32'h0000_0000);
    reg_write(lane_reg(0, L_SHORT), 32'h0000_5555);
    reg_write(lane_reg(0, L_LONG), 32'h0000_0000);
    check_lane(0, 0, 0, 1);

    // frame syncs and commits at a frame sync
    reg_write(unit_reg(1, U_UCTRL), 32'h6);
    reg_write(unit_reg(3, U_UCTRL), 32'h7);
    reg_write(R_FRAME_PERIOD, 1000);
    reg_write(R_FSYNC_WIDTH, 64);
    fsync_expect(1000, 64);
    ctrl_shadow = 32'h0000_0051;
    first_sync = fsync_count;
    apb_lock_take();
    @(posedge apb_clk);
    #(APB_DRIVE);
    setup = $realtime;
    apb_run(1'b1, R_CTRL, ctrl_shadow, rdata, error, waits, abandoned);
    apb_lock_give();
    cycles(20);
    if (fsync_count != first_sync + 1 || real'(last_fsync_cycle) * core_period < setup - core_period)
      miss("first frame sync does not follow the timer write");
    wait_fsync();
    wait_fsync();
    cycles(10);
    reg_check(unit_reg(1, U_UCTRL), 32'h4);
    reg_check(unit_reg(3, U_UCTRL), 32'h7);
    reg_check(R_IRQ_STATUS, 32'h0001_0000);
    check_irq("sync");
    timer_stop();
    reg_check(R_FRAME_COUNT, fsync_count);

    // shortest period and widths
    reg_write(R_FRAME_PERIOD, 16);
    reg_write(R_FSYNC_WIDTH, 1);
    fsync_expect(16, 1);
    ctrl_write(32'h0000_00A1);
    cycles(200);
    timer_stop();
    cycles(40);
    reg_write(R_FSYNC_WIDTH, 15);
    fsync_expect(16, 15);
    ctrl_write(32'h0000_00F1);
    cycles(200);
    timer_stop();
    cycles(40);
    reg_check(R_FRAME_COUNT, fsync_count);
    reg_write(unit_reg(3, U_UCTRL), 32'h4);
    reg_write(R_IRQ_STATUS, 32'h0001_FFFF);
    reg_check(R_IRQ_STATUS, 32'h0000_0000);
    check_irq("all cleared");
    frame_sync_disable();
    commit_sweep(0, 4, 4, 5, 5, 24, -45.0, 16, 2.5);
  endtask

  // A disable committed while the unit's camera has stopped takes effect at the frame sync, and
  // ALPHA writes are refused while a unit of the corner is enabled. Camera entry 4k + lane carries
  // pattern k, and unit 0 has used its frame 0 above.

  localparam int SYNC_PERIOD = 2500;
  localparam int SYNC_DELAY = 200;

  task automatic lane_frame(int lane, int def, int unit_frame, int delay);
    if (unit_frame >= 0) expect_frame(lane, unit_frame);
    cycles(delay);
    send_frame(def);
  endtask

  task automatic alpha_check(int word, logic [31:0] value, bit refused, string what);
    logic [31:0] earlier;
    reg_read(R_ALPHA + 12'(4 * word), earlier);
    reg_write(R_ALPHA + 12'(4 * word), value, refused);
    reg_check(R_ALPHA + 12'(4 * word), refused ? earlier : value);
    if (verbose) note($sformatf("ALPHA word %0d %s: %s", word, refused ? "refused" : "taken", what));
  endtask

  task automatic frame_sync_disable();
    logic [31:0] data;
    logic [31:0] uctrl2 = config_value(3, unit_reg(2, U_UCTRL));
    for (int corner = 0; corner < 4; corner++) alpha_check(128 * corner, 32'h1111_1111 * (corner + 1), 1'b0, "all units disabled");
    apply_config(0);
    apply_config(1);
    apply_config(2);
    reg_write(R_IRQ_ENABLE, 32'h0000_00F0);
    reg_write(R_FRAME_PERIOD, SYNC_PERIOD);
    reg_write(R_FSYNC_WIDTH, 16);
    fsync_expect(SYNC_PERIOD, 16);
    timer_start(32'h0000_00F1);

    // three frame syncs with units 0, 1 and 2 running
    for (int k = 0; k < 3; k++) begin
      if (k > 0) wait_fsync();
      fork
        lane_frame(0, 4 * (k + 1), k + 1, SYNC_DELAY);
        lane_frame(1, 4 * k + 1, k, SYNC_DELAY);
        lane_frame(2, 4 * k + 2, k, SYNC_DELAY);
        if (k == 0) begin
          cycles(SYNC_DELAY + 400);
          alpha_check(0, 32'hDEAD_BEEF, 1'b1, "units 0 and 1 run");
          alpha_check(256, 32'hDEAD_BEEF, 1'b1, "unit 2 runs");
          reg_read(R_ALPHA + 12'(4 * 128), data);
          check_value("ALPHA word 128 read while units run", data, 32'h2222_2222);
          reg_write(unit_reg(2, U_ORIGIN), config_value(3, unit_reg(2, U_ORIGIN)));
          reg_check(unit_reg(2, U_ORIGIN), config_value(3, unit_reg(2, U_ORIGIN)));
        end
      join
      wait_units(SYNC_PERIOD, "frame sync disable, frames");
    end

    // lane 0 sends no more frames and lane 1 stops inside row 2, so unit 1 waits
    wait_fsync();
    fork
      lane_frame(1, 4 * 3 + 1, 3, SYNC_DELAY);
      lane_frame(2, 4 * 3 + 2, 3, SYNC_DELAY);
    join
    wait_units(SYNC_PERIOD, "frame sync disable, stopped lane");
    cycles(200);
    reg_write(unit_reg(0, U_UCTRL), 32'h2);
    reg_write(unit_reg(1, U_UCTRL), 32'h6);
    reg_write(unit_reg(2, U_UCTRL), uctrl2);
    reg_check(unit_reg(0, U_UCTRL), 32'h2);
    reg_check(unit_reg(1, U_UCTRL), 32'h6);
    check_ustatus(1, 1, 1, last_number[1]);
    check_ustatus(0, 0, 1, last_number[0]);
    alpha_check(0, 32'hCAFE_F00D, 1'b1, "disable pending");
    reg_check(unit_reg(1, U_OVERRUN), 0);

    // The frame sync ends unit 1's frame and takes both disables, but not unit 2's enabled commit.
    wait_fsync();
    cycles(SYNC_DELAY / 2);
    check_ustatus(1, 0, 0, last_number[1]);
    check_ustatus(0, 0, 0, last_number[0]);
    reg_check(unit_reg(0, U_UCTRL), 32'h0);
    reg_check(unit_reg(1, U_UCTRL), 32'h4);
    reg_check(unit_reg(2, U_UCTRL), uctrl2);
    reg_check(unit_reg(1, U_OVERRUN), 1);
    reg_check(R_IRQ_STATUS, 32'h0000_0020, 32'h0000_00F0);
    check_irq("overrun");
    fork
      lane_frame(2, 4 * 4 + 2, 4, SYNC_DELAY);
      begin
        alpha_check(0, 32'hCAFE_F00D, 1'b0, "units 0 and 1 disabled at the frame sync");
        alpha_check(384, 32'h0BAD_CAFE, 1'b0, "units 3 and 0 disabled");
        alpha_check(128, 32'h0BAD_CAFE, 1'b1, "unit 2 enabled");
        alpha_check(256, 32'h0BAD_CAFE, 1'b1, "unit 2 enabled");
      end
      begin
        restart_pclk(1);
        lane_frame(1, 4 * 4 + 1, -1, 0);
      end
    join
    wait_units(SYNC_PERIOD, "frame sync disable, after the disable");
    reg_check(unit_reg(2, U_UCTRL), uctrl2 & 32'hFFFF_FFFD);
    reg_write(R_IRQ_STATUS, 32'h0000_0020);
    check_irq("overrun cleared");
    wait_fsync();
    timer_stop();
    check_unit_counters(0, 0, 0);
    check_unit_counters(2, 0, 0);
    check_ustatus(2, 0, 1, last_number[2]);
    reg_check(R_FRAME_COUNT, fsync_count);
  endtask

  // RUN: RESETS

  task automatic small_frames(string what);
    for (int unit = 0; unit < 4; unit++) apply_config(unit);
    for (int unit = 0; unit < 4; unit++) expect_frame(unit, 0);
    fork
      send_frame(0);
      send_frame(1);
      send_frame(2);
      send_frame(3);
    join
    wait_units(8000, what);
  endtask

  task automatic traffic_frames();
    for (int unit = 0; unit < 4; unit++) apply_config(4 + unit);
    for (int unit = 0; unit < 4; unit++) expect_frame(unit, 1);
  endtask

  task automatic counters_clear();
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_reg(lane, L_SHORT), 32'h0);
      reg_write(lane_reg(lane, L_LONG), 32'h0);
    end
    reg_write(R_IRQ_STATUS, 32'h0001_FFFF);
  endtask

  task automatic tall_frames();
    for (int unit = 0; unit < 4; unit++) apply_config(8 + unit);
    for (int unit = 0; unit < 4; unit++) expect_frame(unit, 2);
    fork
      send_frame(9);
      send_frame(10);
      send_frame(11);
      send_frame(12);
    join
    wait_units(20000, "tall frames");
  endtask

  // All lanes are soft reset while out_ready is held low with beats queued in every unit, so
  // none of those beats may leave.
  task automatic soft_reset_queued();
    traffic_frames();
    fork
      send_frame(4);
      send_frame(5);
      send_frame(6);
      send_frame(7);
      begin
        wait_beats(3, 200, 40000, "soft reset with beats queued");
        ready_hold = 1'b1;
        cycles(40);
        ctrl_write(ctrl_shadow | 32'h0000_0F00);
        repeat (8) pclk_rise(0);
        release_and_cut(4'hF);
        ctrl_write(ctrl_shadow & ~32'h0000_0F00);
      end
    join
    for (int unit = 0; unit < 4; unit++) check_ustatus(unit, 0, 1, -1);
  endtask

  // A soft reset just after a frame start ends the unit frame before its first row is
  // complete. The rest of the camera frame must start nothing, since the unit starts again
  // only at the next frame start at the pins.
  task automatic soft_reset_after_vsync(int lane, int delay);
    realtime seen;
    cycles(delay);
    seen = vsync_time[lane];
    fork
      send_frame(lane);
      begin
        while (vsync_time[lane] == seen) @(posedge core_clk);
        soft_reset_lane(lane, 1'b0);
      end
    join
    check_ustatus(lane, 0, 1, -1);
  endtask

  task automatic soft_reset_lanes();
    soft_reset_queued();
    fork
      soft_reset_after_vsync(0, 0);
      soft_reset_after_vsync(1, 300);
      soft_reset_after_vsync(2, 600);
      soft_reset_after_vsync(3, 900);
    join
    traffic_frames();
    fork
      send_frame(4);
      send_frame(5);
      send_frame(6);
      send_frame(7);
    join
    wait_units(12000, "frames after lane soft resets");
    counters_clear();
  endtask

  // A write, core_rst_n alone, and an access in the first APB cycle after its release.
  task automatic core_reset_after_write(bit first_is_write);
    logic [31:0] rdata;
    reg_write(R_FILL, 32'h0012_3456);
    ctrl_write(32'h0000_00F0);
    apb_lock_take();
    @(posedge apb_clk);
    #(7.3 + $urandom_range(0, 9));
    core_reset_pulse();
    if (first_is_write) first_access_after(1'b1, R_IRQ_ENABLE, 32'h0000_0F0F, 32'h0, "core_rst_n after a write");
    else first_access_after(1'b0, R_FILL, '0, FILL_RESET, "core_rst_n after a write");
    apb_lock_give();
    reg_read(R_IRQ_ENABLE, rdata);
    reg_check(R_CTRL, 32'h0);
    cycles(200);
    reg_check(R_FILL, FILL_RESET);
    reg_check(R_IRQ_ENABLE, rdata);
    reg_write(R_IRQ_ENABLE, 32'h0);
  endtask

  // core_rst_n alone while all units stream, with accesses during the reset and one in the
  // first APB cycle after it. The accesses during the reset wait four apb_clk cycles for the
  // bridge's own copy of the reset.
  task automatic core_reset_in_traffic();
    logic [31:0] rdata;
    realtime start;
    traffic_frames();
    reg_write(R_IRQ_ENABLE, 32'h0001_0000);
    reg_write(R_FRAME_PERIOD, 100000);
    reg_write(R_FSYNC_WIDTH, 60000);
    fsync_expect(100000, 60000);
    ctrl_write(32'h0000_00F1);
    cycles(vsync_guard);
    fork
      send_frame(4);
      send_frame(5);
      send_frame(6);
      send_frame(7);
      begin
        wait_beats(0, 300, 40000, "core reset in traffic");
        if (irq !== 1'b1 || cam_fsync[0] !== 1'b1) miss("irq or cam_fsync0 low before the core reset");
        apb_lock_take();
        @(posedge apb_clk);
        #(4.1);
        start = $realtime;
        core_rst_n = 1'b0;
        core_reset_marks();
        repeat (4) @(posedge apb_clk);
        access_in_reset(1'b0, R_ID, "core reset in traffic");
        access_in_reset(1'b1, R_FILL, "core reset in traffic");
        wait_until(start + RESET_NS);
        core_rst_n = 1'b1;
        first_access_after(1'b0, R_CTRL, '0, 32'h0, "core reset in traffic");
        apb_lock_give();
      end
    join
    reg_check(R_FILL, FILL_RESET);
    reg_check(R_FRAME_PERIOD, 32'd2600000);
    reg_check(R_IRQ_STATUS, 32'h0);
    reg_check(unit_reg(1, U_UCTRL), 32'h4);
    reg_check(unit_reg(1, U_STATUS), 32'h0);
    counters_clear();
    small_frames("after core reset in traffic");
  endtask

  // The reset starts in each cycle of an APB write, from its setup phase past its completion.
  task automatic reset_sweep_apb(bit core, bit apb, int points);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    for (int k = 0; k < points; k++) begin
      logic [31:0] old_value = 32'h0F0F_0F0F ^ 32'(k);
      logic [31:0] new_value = ~old_value;
      logic [11:0] address = unit_reg(k % 3, U_NV0);
      realtime setup_edge;
      reg_write(address, old_value);
      apb_lock_take();
      setup_edge = apb_edge_after($realtime + 30.0);
      wait_until(setup_edge - APB_PERIOD + APB_DRIVE);
      fork
        apb_run(1'b1, address, new_value, rdata, error, waits, abandoned);
        begin
          wait_until(setup_edge - APB_PERIOD + 0.5 + (APB_PERIOD / 3.0) * k);
          if (core) begin
            core_rst_n = 1'b0;
            core_reset_marks();
          end
          if (apb) apb_rst_n = 1'b0;
          #(RESET_NS);
        end
      join
      if (abandoned && !apb) miss($sformatf("reset sweep %0d: write abandoned without apb_rst_n", k));
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      first_access_after(1'b0, R_ID, '0, ID_BASE + 32'(case_pipes), $sformatf("reset sweep %0d", k));
      apb_lock_give();
      reg_read(address, value);
      if (core && value !== 32'h0) miss($sformatf("reset sweep %0d: NV0 %h after core_rst_n, expected 0", k, value));
      if (!core && value !== old_value && value !== new_value)
        miss($sformatf("reset sweep %0d: NV0 %h is neither the old %h nor the new %h", k, value, old_value, new_value));
      cycles(40);
      reg_check(address, value);
    end
  endtask

  // The reset starts at points spread over four PCLK cycles of a streaming line, which covers a
  // FIFO word from its write to its read, then the lanes must deliver whole frames again.
  task automatic reset_sweep_fifo(bit core, bit apb, int points);
    logic [31:0] rdata;
    for (int k = 0; k < points; k++) begin
      int lane = k % 4;
      fork
        stream_line(lane, 7, 0, 256);
        begin
          while (cam_index[lane] < 200) pclk_rise(lane);
          #(1.0 + (4.0 * PCLK_PERIOD / points) * k);
          apb_lock_take();
          if (core) begin
            core_rst_n = 1'b0;
            core_reset_marks();
          end
          if (apb) apb_rst_n = 1'b0;
          #(RESET_NS);
          core_rst_n = 1'b1;
          apb_rst_n = 1'b1;
          first_access_after(1'b0, R_ID, '0, ID_BASE + 32'(case_pipes), $sformatf("FIFO reset sweep %0d", k));
          apb_lock_give();
        end
      join
      counters_clear();
      small_frames($sformatf("FIFO reset sweep %0d", k));
      check_lane(lane, 2, 0, 2);
    end
  endtask

  // A lane soft reset made of two CTRL writes back to back, the shortest that the host can make,
  // is swept across a frame start of its lane while the camera goes on with two lines. Whether
  // the frame start is lost or taken and then ended, the rest of that camera frame must start
  // nothing and leave no row, and the next frame must be whole.
  task automatic soft_reset_sweep(int points, real from, real step_ns);
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;
    for (int k = 0; k < points; k++) begin
      int lane = k % 4;
      realtime setup_edge;
      realtime sample_edge;
      apb_lock_take();
      setup_edge = apb_edge_after($realtime + 400.0);
      sample_edge = pclk_edge_after(lane, setup_edge + from + step_ns * k);
      fork
        begin
          wait_until(setup_edge - APB_PERIOD + APB_DRIVE);
          apb_run(1'b1, R_CTRL, ctrl_shadow | (32'h100 << lane), rdata, error, waits, abandoned);
          if (error || abandoned) miss($sformatf("soft reset sweep %0d: CTRL write failed", k));
          apb_run(1'b1, R_CTRL, ctrl_shadow, rdata, error, waits, abandoned);
          if (error || abandoned) miss($sformatf("soft reset sweep %0d: CTRL write failed", k));
        end
        begin
          vsync_at(lane, sample_edge);
          stream_line(lane, 7, 0, 256);
          stream_line(lane, 7, 1, 256);
        end
      join
      apb_lock_give();
      if (verbose) note($sformatf("soft reset sweep %0d: frame start edge %.2f ns after the CTRL setup edge", k, sample_edge - setup_edge));
      check_ustatus(lane, 0, 1, -1);
      reg_check(lane_reg(lane, L_ROWS), 0);
      counters_clear();
      small_frames($sformatf("soft reset sweep %0d", k));
      check_lane(lane, 2, 0, 2);
    end
  endtask

  task automatic run_resets();
    watchdog_us = 2500;
    load_case("small");
    power_on();
    check_id();
    small_frames("first frames");
    tall_frames();
    soft_reset_lanes();
    core_reset_after_write(1'b0);
    core_reset_after_write(1'b1);
    core_reset_in_traffic();
    reset_sweep_apb(1'b1, 1'b0, 52);
    reset_sweep_apb(1'b1, 1'b1, 18);
    reset_sweep_fifo(1'b1, 1'b0, 8);
    reset_sweep_fifo(1'b1, 1'b1, 4);
    soft_reset_sweep(8, -150.0, 40.0);
  endtask

  // From a random start state (run with +verilator+rand+reset+2), resets of random kind at
  // random times of random traffic.
  task automatic run_reset_random();
    logic [31:0] rdata;
    watchdog_us = 2500;
    load_case("small");
    power_on();
    check_id();
    small_frames("first frames from a random start");
    for (int k = 0; k < 3; k++) begin
      int kind = $urandom_range(0, 2);
      bit core = kind != 1;
      bit apb = kind != 0;
      traffic_frames();
      fork
        begin
          send_frame(4);
        end
        send_frame(5);
        send_frame(6);
        send_frame(7);
        begin
          cycles($urandom_range(500, 4000));
          apb_lock_take();
          #($urandom_range(0, 19) + 0.25);
          if (core) begin
            core_rst_n = 1'b0;
            core_reset_marks();
          end
          if (apb) apb_rst_n = 1'b0;
          #(RESET_NS);
          core_rst_n = 1'b1;
          apb_rst_n = 1'b1;
          first_access_after(1'b0, R_ID, '0, ID_BASE + 32'(case_pipes), $sformatf("random reset %0d", k));
          apb_lock_give();
        end
      join
      wait_units(12000, $sformatf("random reset %0d", k));
      counters_clear();
      small_frames($sformatf("after random reset %0d (%s%s)", k, core ? "core" : "", apb ? " apb" : ""));
    end
  endtask

  // RUN: TEST MODE
  // test_mode is high from time 0, so every clock tree runs on core_clk and each reset pin acts
  // directly, with no synchronizer. The host and the cameras follow core_clk. Each lane's frame
  // start is sampled by the second core_clk edge after core_rst_n rises, with VSYNC low at the
  // first, and must be taken.

  task automatic release_and_start(string what);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    fork
      send_frame(0);
      send_frame(1);
      send_frame(2);
      send_frame(3);
    join
    cycles(20);
    for (int lane = 0; lane < 4; lane++) check_lane(lane, 2, 0, 2);
    reg_check(R_IRQ_STATUS, 32'h0000_0F00);
    counters_clear();
    if (verbose) note($sformatf("test mode: frames started at the release of %s", what));
  endtask

  // apb_rst_n in the access phase of a write, which must then be whole or absent.
  task automatic test_mode_apb_reset();
    logic [31:0] old_value = 32'h1357_9BDF;
    logic [31:0] new_value = ~old_value;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit abandoned;
    reg_write(unit_reg(2, U_NV0), old_value);
    apb_lock_take();
    @(posedge apb_clk);
    #(APB_DRIVE);
    fork
      apb_run(1'b1, unit_reg(2, U_NV0), new_value, rdata, error, waits, abandoned);
      begin
        cycles(3);
        apb_reset_pulse();
      end
    join
    cycles(SETTLE_CYCLES);
    apb_lock_give();
    reg_read(unit_reg(2, U_NV0), value);
    if (value !== old_value && value !== new_value)
      miss($sformatf("test mode apb_rst_n: NV0 %h is neither the old %h nor the new %h", value, old_value, new_value));
    check_id();
  endtask

  task automatic run_test_mode();
    watchdog_us = 500;
    load_case("small");
    wait_until(POWER_ON_NS + RESET_NS + 0.37);
    release_and_start("the power-on reset");
    check_id();
    small_frames("test mode");

    // core_rst_n alone while every unit streams
    traffic_frames();
    fork
      send_frame(4);
      send_frame(5);
      send_frame(6);
      send_frame(7);
    join
    for (int unit = 0; unit < 4; unit++) if (!cur_on[unit]) miss($sformatf("bench plan: unit %0d idle before the core reset", unit));
    core_rst_n = 1'b0;
    core_reset_marks();
    #(RESET_NS);
    release_and_start("core_rst_n");
    reg_check(R_FILL, FILL_RESET);
    reg_check(unit_reg(1, U_UCTRL), 32'h4);
    reg_check(unit_reg(1, U_STATUS), 32'h0);
    small_frames("test mode, after core_rst_n");
    test_mode_apb_reset();
  endtask

  // MAIN
  // Each run is its own process, so that Verilator keeps them in separate functions.

  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("misses=%d", printed_misses));
    void'($value$plusargs("cases=%s", case_root));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    test_mode = test_name == "test_mode";
    note($sformatf("run %s, seed %0d, core_clk %.3f ns", test_name, seed, core_period));
    if (!(test_name inside {"workload", "seams", "seam_stall", "seam_corners", "rate", "edges", "registers", "resets",
                           "reset_random", "test_mode"})) begin
      miss({"unknown run ", test_name});
      finish_run();
    end
    started = 1'b1;
  end

  task automatic run_end();
    cycles(20);
    finish_run();
  endtask

  initial begin wait (started); if (test_name == "workload") begin run_workload(); run_end(); end end
  initial begin wait (started); if (test_name == "seams") begin run_seams(); run_end(); end end
  initial begin wait (started); if (test_name == "seam_stall") begin run_seam_stall(); run_end(); end end
  initial begin wait (started); if (test_name == "seam_corners") begin run_seam_corners(); run_end(); end end
  initial begin wait (started); if (test_name == "rate") begin run_rate(); run_end(); end end
  initial begin wait (started); if (test_name == "edges") begin run_edges(); run_end(); end end
  initial begin wait (started); if (test_name == "registers") begin run_registers(); run_end(); end end
  initial begin wait (started); if (test_name == "resets") begin run_resets(); run_end(); end end
  initial begin wait (started); if (test_name == "reset_random") begin run_reset_random(); run_end(); end end
  initial begin wait (started); if (test_name == "test_mode") begin run_test_mode(); run_end(); end end

endmodule
