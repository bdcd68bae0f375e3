`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS AND PINS
  reg        core_clk = 1'b0;
  reg        core_rst_n = 1'b0;
  reg  [3:0] cam_pclk = 4'b0000;
  reg  [7:0] cam_data [0:3];
  reg  [3:0] cam_hsync = 4'b0000;
  reg  [3:0] cam_vsync = 4'b0000;
  wire [3:0] cam_fsync;
  wire        out_valid;
  wire [63:0] out_data;
  reg         out_ready = 1'b1;
  reg         apb_clk = 1'b0;
  reg         apb_rst_n = 1'b0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'h000;
  reg  [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'h00;
  wire [7:0]  scan_out;

  initial begin
    cam_data[0] = 8'h00;
    cam_data[1] = 8'h00;
    cam_data[2] = 8'h00;
    cam_data[3] = 8'h00;
  end

  always #6.41 core_clk = ~core_clk;
  always #10.0 apb_clk = ~apb_clk;

  // The camera clocks run at the slowest period with unrelated phases.
  initial begin
    #1.3 forever #6.734 cam_pclk[0] = ~cam_pclk[0];
  end
  initial begin
    #2.9 forever #6.734 cam_pclk[1] = ~cam_pclk[1];
  end
  initial begin
    #4.1 forever #6.734 cam_pclk[2] = ~cam_pclk[2];
  end
  initial begin
    #5.6 forever #6.734 cam_pclk[3] = ~cam_pclk[3];
  end

  bev_compositor dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cam_pclk0   (cam_pclk[0]),
    .cam_data0   (cam_data[0]),
    .cam_hsync0  (cam_hsync[0]),
    .cam_vsync0  (cam_vsync[0]),
    .cam_fsync0  (cam_fsync[0]),
    .cam_pclk1   (cam_pclk[1]),
    .cam_data1   (cam_data[1]),
    .cam_hsync1  (cam_hsync[1]),
    .cam_vsync1  (cam_vsync[1]),
    .cam_fsync1  (cam_fsync[1]),
    .cam_pclk2   (cam_pclk[2]),
    .cam_data2   (cam_data[2]),
    .cam_hsync2  (cam_hsync[2]),
    .cam_vsync2  (cam_vsync[2]),
    .cam_fsync2  (cam_fsync[2]),
    .cam_pclk3   (cam_pclk[3]),
    .cam_data3   (cam_data[3]),
    .cam_hsync3  (cam_hsync[3]),
    .cam_vsync3  (cam_vsync[3]),
    .cam_fsync3  (cam_fsync[3]),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Outputs are sampled midway between integer nanoseconds once both resets have been low
  // for 100 ns, which covers two edges of every clock. A data output is judged only while it
  // is valid. scan_out is valid in test mode alone, which this run holds low, and in a netlist
  // it carries the last flop of each chain, most of which have no reset.
  integer failures = 0;
  integer samples = 0;
  integer beats = 0;
  integer responses = 0;
  reg     checking = 1'b0;

  task report_unknown;
    input [8*56-1:0] what;
    input [63:0]     value;
    begin
      if (failures < 10) begin
        $display("four_state: %0.1f ns %0s is %b", $realtime, what, value);
      end
      failures = failures + 1;
    end
  endtask

  initial begin
    #100.5 checking = 1'b1;
    forever begin
      if ((^{out_valid, apb_pready, apb_pslverr, irq, cam_fsync}) === 1'bx) begin
        report_unknown("out_valid, apb_pready, apb_pslverr, irq, cam_fsync", {56'd0, out_valid, apb_pready, apb_pslverr, irq, cam_fsync});
      end
      if (out_valid === 1'b1) begin
        if ((^out_data) === 1'bx) begin
          report_unknown("out_data with out_valid", out_data);
        end
      end
      if (apb_pready === 1'b1) begin
        if ((^apb_prdata) === 1'bx) begin
          report_unknown("apb_prdata with apb_pready", {32'd0, apb_prdata});
        end
      end
      samples = samples + 1;
      #1;
    end
  end

  always @(posedge core_clk) begin
    if (checking && out_valid === 1'b1 && out_ready) begin
      beats = beats + 1;
    end
  end

  // HOST ACCESSES
  task apb_access;
    input        write;
    input [11:0] address;
    input [31:0] data;
    integer      cycles;
    begin
      @(negedge apb_clk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      cycles = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && cycles < 64) begin
        cycles = cycles + 1;
        @(posedge apb_clk);
      end
      if (apb_pready !== 1'b1) begin
        $display("four_state: no apb_pready within 64 cycles at address %h", address);
        failures = failures + 1;
      end else begin
        responses = responses + 1;
      end
      @(negedge apb_clk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // SEQUENCE
  // After reset the frame timer and every frame sync are started, an alpha word is written and
  // read back, and unit 0 is given one line of 8 pixels that all fall outside its camera, so
  // that it sends fill beats without waiting for camera rows. The line lies at (200, 200),
  // clear of every corner, because the alpha map holds no defined value after reset. The frame
  // period is long enough that no frame sync ends the unit frame before its beats leave.
  integer pulse;

  initial begin
    #250.0;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    #400.0;
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h008, 32'd20000);
    apb_access(1'b1, 12'h00C, 32'd4);
    apb_access(1'b1, 12'h018, 32'h0001_0000);
    apb_access(1'b1, 12'h004, 32'h0000_00F1);
    apb_access(1'b1, 12'h800, 32'h1234_5678);
    apb_access(1'b0, 12'h800, 32'h0);
    apb_access(1'b1, 12'h104, 32'h00C8_00C8);
    apb_access(1'b1, 12'h108, 32'h0001_0008);
    apb_access(1'b1, 12'h10C, 32'hFF00_0000);
    apb_access(1'b1, 12'h110, 32'h0000_0000);
    apb_access(1'b1, 12'h114, 32'h0001_0000);
    apb_access(1'b1, 12'h100, 32'h0000_0003);
    apb_access(1'b0, 12'h100, 32'h0);
    @(negedge cam_pclk[0]);
    cam_vsync[0] = 1'b1;
    for (pulse = 0; pulse < 8; pulse = pulse + 1) begin
      @(negedge cam_pclk[0]);
    end
    cam_vsync[0] = 1'b0;
    #3000.0;
    apb_access(1'b0, 12'h010, 32'h0);
    apb_access(1'b0, 12'h014, 32'h0);
    apb_access(1'b0, 12'h138, 32'h0);
    #500.0;
    $display("four_state: %0d samples, %0d beats, %0d APB responses, %0d unknown", samples, beats, responses, failures);
    if (beats == 0) begin
      $display("four_state: FAIL no beat was sent, so out_data went unchecked");
    end else if (failures != 0) begin
      $display("four_state: FAIL");
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

  initial begin
    #60000.0;
    $display("four_state: FAIL watchdog at 60 us");
    $finish;
  end

endmodule
