// APB3 slave with a four-phase request and acknowledge into the core register bus.
module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_core_clear,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bus_req,
  output logic        bus_we,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err
);

  // The crossing is a four-phase level handshake, not a toggle, because a toggle
  // cleared by a reset on one side reads as a new event on the other, while a level
  // cleared to 0 only ends the phase in progress. The request rises after the first
  // access cycle once the previous acknowledge has fallen, and falls with the response.
  // The acknowledge follows the answer of reg_bus and falls after the request. bus_req
  // is the rising edge of the synchronized request, not registered, so that an access
  // takes 8 to 12 apb_clk cycles, or up to 15 right after another.
  //
  // Address, data and write flag are held in the apb_clk domain from the rising
  // request, and read data and error in the core domain from the rising acknowledge.
  // These registers have no reset and load only on registered conditions, so a reset
  // on one side never changes a value that the other side is sampling.
  //
  // A bridge reset drops the request at once, and the core side goes idle through its
  // own synchronizer, so it needs no copy of that reset. A request cut short by the
  // reset can still start one access. reg_bus completes it whole within 6 cycles,
  // well inside the minimum reset, and its answer is dropped while the request is low.

  // APB SIDE
  logic        ack_apb;
  logic        launch;
  logic        respond;
  logic        active;                // an access is selected and not yet completed
  logic        bridge_up;             // out of reset since the last edge
  logic        req;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        held_we;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;

  // CORE SIDE
  logic        req_core;
  logic        start;
  logic        req_last;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;

  // ACKNOWLEDGE SYNCHRONIZER
  sync_2ff u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_apb)
  );

  // APB CONTROL
  assign launch = active & ~req & ~ready & ~ack_apb & ~apb_core_clear;

  assign respond = req & ack_apb & ~apb_core_clear;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bridge_up <= 1'b0;
      active    <= 1'b0;
      req       <= 1'b0;
    end else begin
      bridge_up <= 1'b1;
      active    <= apb_psel & ~(apb_penable & apb_pready);
      req       <= ~apb_core_clear & (launch | (req & ~ack_apb));
    end
  end

  // A core clear completes the access at once, unless its response is already registered.
  assign apb_pready  = ready | (active & apb_core_clear);
  assign apb_pslverr = error | (active & apb_core_clear & ~ready);
  assign apb_prdata  = read_data;

  // APB RESPONSE
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ready     <= 1'b0;
      error     <= 1'b0;
      read_data <= '0;
    end else begin
      ready     <= respond;
      error     <= respond & ack_err;
      read_data <= respond ? ack_rdata : '0;
    end
  end

  // HELD REQUEST
  // The core clear also reads high while the bridge is in reset, when the core can still
  // be sampling a request that the reset cut short, so it zeroes the held values only
  // once the bridge is up.
  always_ff @(posedge apb_clk) begin
    if (apb_core_clear & bridge_up) begin
      held_we    <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
    end else if (launch) begin
      held_we    <= apb_pwrite;
      held_addr  <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
    end
  end

  assign bus_we    = held_we;
  assign bus_addr  = held_addr;
  assign bus_wdata = held_wdata;

  // REQUEST SYNCHRONIZER
  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_core)
  );

  // CORE CONTROL
  assign start = req_core & ~req_last;

  assign bus_req = start;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_last <= 1'b0;
      ack      <= 1'b0;
    end else begin
      req_last <= req_core;
      ack      <= req_core & (bus_ack | ack);
    end
  end

  // HELD RESPONSE
  always_ff @(posedge core_clk) begin
    if (bus_ack) begin
      ack_rdata <= bus_rdata;
      ack_err   <= bus_err;
    end
  end

endmodule
