// AHB-Lite slave on the fabric clock and the fabric side of the crossing to the core.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,               // registered, for the flip-flops
  input  logic        rst_async_n,         // asserts with the pin

  // AHB-LITE
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,               // only bits 15:0 are decoded
  input  logic [1:0]  htrans,              // bit 0 tells SEQ from NONSEQ and IDLE from BUSY
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // CROSSING TO THE CORE SIDE
  output logic        req,
  output logic        flush,
  output logic        cmd_write,
  output logic [13:0] cmd_addr,            // haddr[15:2]
  output logic [31:0] cmd_wdata,

  // CROSSING FROM THE CORE SIDE
  input  logic        ack,
  input  logic        flush_ack,
  input  logic        alive,
  input  logic        irq_level,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  typedef enum logic [2:0] {
    READY,
    HOLD,
    SENT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   flush_ack_sync;
  logic   alive_sync;
  logic   irq_sync;
  logic   returning;
  logic   ready_q;
  logic   resp_q;
  logic   irq_q;
  logic   address_phase;
  logic   in_map;
  logic   can_send;
  logic   in_reset;

  // SYNCHRONIZERS
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_flush_ack_sync (
    .clk (clk),
    .d   (flush_ack),
    .q   (flush_ack_sync)
  );

  sync_2ff u_alive_sync (
    .clk (clk),
    .d   (alive),
    .q   (alive_sync)
  );

  sync_2ff u_irq_sync (
    .clk (clk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // ADDRESS DECODE
  always_comb begin
    in_map = 1'b0;
    if (haddr[15:5] == 11'd0 && haddr[4:2] <= 3'd5)
      in_map = 1'b1;
    if (haddr[15:12] == 4'h1)
      in_map = 1'b1;
    if (haddr[15:11] == 5'b00100)
      in_map = 1'b1;
    if (haddr[1:0] != 2'b00)
      in_map = 1'b0;
  end

  assign address_phase = hsel && hready && htrans[1];

  // A new request waits until the last handshake has returned to zero and the flush is over.
  assign can_send = !ack_sync && !returning && !flush && !flush_ack_sync;

  // TRANSFER SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READY;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      req <= 1'b0;
      returning <= 1'b0;
    end else begin
      if (returning && !ack_sync)
        returning <= 1'b0;
      case (state)
        HOLD: begin
          if (!alive_sync) begin
            state <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (can_send) begin
            state <= SENT;
            req <= 1'b1;
          end
        end
        SENT: begin
          if (ack_sync) begin
            req <= 1'b0;
            returning <= 1'b1;
            if (rsp_err) begin
              state <= ERROR_FIRST;
              resp_q <= 1'b1;
            end else begin
              state <= READY;
              ready_q <= 1'b1;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ready_q <= 1'b1;
        end
        default: begin
          // READY and ERROR_LAST end with hready high, so a new address phase can start here.
          resp_q <= 1'b0;
          if (address_phase) begin
            if (hsize != 3'd2 || !in_map || !alive_sync) begin
              state <= ERROR_FIRST;
              ready_q <= 1'b0;
              resp_q <= 1'b1;
            end else begin
              state <= HOLD;
              ready_q <= 1'b0;
            end
          end else begin
            state <= READY;
          end
        end
      endcase
    end
  end

  // COMMAND AND ANSWER DATA
  // Neither is reset, so a fabric reset never changes them under a raised request.
  always_ff @(posedge clk) begin
    if ((state == READY || state == ERROR_LAST) && address_phase) begin
      cmd_write <= hwrite;
      cmd_addr <= haddr[15:2];
    end
    if (state == HOLD && alive_sync && can_send)
      cmd_wdata <= hwdata;
    if (state == SENT && ack_sync)
      hrdata <= rsp_rdata;
  end

  // FLUSH AFTER A FABRIC RESET
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush <= 1'b1;
    else if (flush_ack_sync)
      flush <= 1'b0;
  end

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_q <= 1'b0;
    else
      irq_q <= irq_sync;
  end

  // BUS RELEASE IN RESET
  // The outputs follow the synchronizer's output, which falls with the pin, so the
  // bus is released with or without fab_clk. The flip-flops' reset ends three
  // fab_clk edges after the pin's, so an address phase offered in between is
  // held with wait states until the slave takes it.
  assign in_reset = !rst_n || !rst_async_n;
  assign hreadyout = in_reset ? !(hsel && htrans[1]) : ready_q;
  assign hresp = resp_q && !in_reset;
  assign irq = irq_q && !in_reset;

endmodule
