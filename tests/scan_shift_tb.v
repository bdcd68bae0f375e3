`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam PATTERN_MAX = 32768;                   // bits a chain, twice the longest chain and more

  // PINS
  reg         core_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         apb_clk = 1'b0;
  reg         apb_rst_n = 1'b1;
  reg  [3:0]  cam_pclk = 4'b0000;
  reg  [7:0]  cam_data = 8'h00;
  reg  [3:0]  cam_hsync = 4'b0000;
  reg  [3:0]  cam_vsync = 4'b0000;
  wire [3:0]  cam_fsync;
  wire        out_valid;
  wire [63:0] out_data;
  reg         out_ready = 1'b0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'h000;
  reg  [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  reg         test_mode = 1'b1;
  reg         scan_en = 1'b1;
  reg  [7:0]  scan_in = 8'h00;
  wire [7:0]  scan_out;

  bev_compositor dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cam_pclk0   (cam_pclk[0]),
    .cam_data0   (cam_data),
    .cam_hsync0  (cam_hsync[0]),
    .cam_vsync0  (cam_vsync[0]),
    .cam_fsync0  (cam_fsync[0]),
    .cam_pclk1   (cam_pclk[1]),
    .cam_data1   (cam_data),
    .cam_hsync1  (cam_hsync[1]),
    .cam_vsync1  (cam_vsync[1]),
    .cam_fsync1  (cam_fsync[1]),
    .cam_pclk2   (cam_pclk[2]),
    .cam_data2   (cam_data),
    .cam_hsync2  (cam_hsync[2]),
    .cam_vsync2  (cam_vsync[2]),
    .cam_fsync2  (cam_fsync[2]),
    .cam_pclk3   (cam_pclk[3]),
    .cam_data3   (cam_data),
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

  // CHAINS FROM THE NETLIST
  // The file holds each chain's length in flops, then a 1 for each chain that inverts.
  reg [31:0]  chain_file [0:2*CHAINS-1];
  reg [1023:0] chain_path;
  integer     length [0:CHAINS-1];
  reg         inverted [0:CHAINS-1];
  integer     longest;
  integer     pattern_length;

  // PATTERNS
  // Every chain gets a header of 0011 and 0101 runs and a walking one, then a pseudo-random
  // run seeded by the chain number, so that bits moved between chains are caught as well.
  localparam [31:0] HEADER = 32'b0011_0011_0101_0101_0000_0001_0000_0000;
  reg         pattern [0:CHAINS*PATTERN_MAX-1];
  reg [15:0]  lfsr;

  integer     chain;
  integer     index;
  integer     cycle;
  integer     checked;
  integer     errors;
  integer     shown [0:CHAINS-1];
  reg         expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("scan_shift: FAIL no +chains= file given");
      $finish;
    end
    for (index = 0; index < 2 * CHAINS; index = index + 1)
      chain_file[index] = 32'hxxxxxxxx;
    $readmemh(chain_path, chain_file);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_file[chain] === 1'bx || ^chain_file[CHAINS + chain] === 1'bx || chain_file[chain] == 0) begin
        $display("scan_shift: FAIL the chain file has no length for chain %0d", chain);
        $finish;
      end
      length[chain] = chain_file[chain];
      inverted[chain] = chain_file[CHAINS + chain][0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    pattern_length = 2 * longest + 64;
    if (pattern_length > PATTERN_MAX) begin
      $display("scan_shift: FAIL chains of %0d flops need a longer pattern memory", longest);
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hace1 ^ (16'h1357 * (chain + 1));
      for (index = 0; index < pattern_length; index = index + 1) begin
        if (index < 32) begin
          pattern[chain * PATTERN_MAX + index] = HEADER[31 - index];
        end else begin
          pattern[chain * PATTERN_MAX + index] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hb400 : lfsr >> 1;
        end
      end
      shown[chain] = 0;
    end

    // SHIFT
    // scan_in changes and scan_out is sampled while the clock is low. The sample before edge
    // number n must be the bit that went in before edge n minus the chain length.
    checked = 0;
    errors = 0;
    #100;
    for (cycle = 0; cycle < pattern_length + longest; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = cycle < pattern_length ? pattern[chain * PATTERN_MAX + cycle] : 1'b0;
      #20;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - length[chain];
        if (index >= 0 && index < pattern_length) begin
          expected = pattern[chain * PATTERN_MAX + index] ^ inverted[chain];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (shown[chain] < 4)
              $display("scan_shift: chain %0d cycle %0d expected %b seen %b", chain, cycle, expected, scan_out[chain]);
            shown[chain] = shown[chain] + 1;
          end
        end
      end
      if (cycle % 1000 == 0)
        $display("scan_shift: cycle %0d at %0t", cycle, $time);
      #5 core_clk = 1'b1;
      #25 core_clk = 1'b0;
    end

    // VERDICT
    if (errors == 0 && checked > 0)
      $display("scan_shift: PASS %0d chains, %0d bits checked over %0d cycles", CHAINS, checked, cycle);
    else
      $display("scan_shift: FAIL %0d of %0d bits wrong over %0d cycles", errors, checked, cycle);
    $finish;
  end

endmodule
