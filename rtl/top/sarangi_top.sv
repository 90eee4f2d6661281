// Top level of SARANGI-CGRA around its four lane partitions.
module sarangi_top
  import sarangi_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,

  // INGRESS STREAM
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [127:0]           in_data,

  // EGRESS STREAM
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [127:0]           out_data,

  // AHB-LITE REGISTER PORT
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             ahb_hburst,     // not used
  input  logic [3:0]             ahb_hprot,      // not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // INTERRUPT
  output logic                   irq,

  // TEST
  input  logic                   scan_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,        // the top's own chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_COUNT = PARTS * LANES;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_FAB_CHAINS;
  localparam int BLOCKS = 5;

  // Block reset registers
  localparam int RST_SEQUENCER = 0;
  localparam int RST_INGRESS   = 1;
  localparam int RST_EGRESS    = 2;
  localparam int RST_POOL      = 3;
  localparam int RST_REGS      = 4;

  logic              core_rst_sync_n;
  logic              fab_rst_sync_n;
  logic              ahb_rst_n;
  logic [BLOCKS-1:0] block_rst_n;

  // Context broadcast
  logic              ctx_load;
  logic [127:0]      ctx_word;
  logic [PARTS-1:0]  part_done;

  // Sequencer control
  logic              seq_start;
  logic              seq_clear_done;
  logic [7:0]        seq_first;
  logic [7:0]        seq_last;
  logic              seq_busy;
  logic              seq_done;
  logic              seq_done_next;
  logic [31:0]       seq_cycles;
  logic              ingress_busy;
  logic              egress_busy;

  // Context memory host port
  logic              mem_req;
  logic              mem_write;
  logic [7:0]        mem_addr;
  logic [127:0]      mem_wdata;
  logic              mem_grant;
  logic [127:0]      mem_rdata;

  // Seed table host port
  logic              seed_valid;
  logic              seed_unit;
  logic              seed_write;
  logic [7:0]        seed_index;
  logic [31:0]       seed_wdata;
  logic              seed_done;
  logic [31:0]       seed_rdata;

  // Register port crossing
  logic              cross_req;
  logic              cross_flush;
  logic              cross_write;
  logic [13:0]       cross_addr;
  logic [31:0]       cross_wdata;
  logic              cross_ack;
  logic              cross_flush_ack;
  logic              cross_alive;
  logic              cross_irq;
  logic [31:0]       cross_rdata;
  logic              cross_err;

  // Streams between the ports and the stations
  logic              beat_valid;
  logic [1:0]        beat_part;
  logic [127:0]      beat_data;
  logic [PARTS-1:0]  ingress_credit;
  logic [PARTS-1:0]  egress_valid;
  logic [127:0]      egress_data [PARTS];
  logic [PARTS-1:0]  egress_credit;

  // Partition ports
  logic [PARTS-1:0]          part_rst_n;
  logic [PARTS-1:0]          part_ctx_valid;
  logic [127:0]              part_ctx_word [PARTS];
  logic [PARTS-1:0]          part_ctx_done;
  logic [PARTS-1:0]          part_sin_valid;
  logic [127:0]              part_sin_data [PARTS];
  logic [PARTS-1:0]          part_sin_credit;
  logic [PARTS-1:0]          part_sout_valid;
  logic [127:0]              part_sout_data [PARTS];
  logic [LANE_COUNT-1:0]     su_req_valid;
  logic [LANE_COUNT-1:0]     su_req_op;
  logic [LANE_COUNT-1:0]     su_req_invalid;
  logic [16*LANE_COUNT-1:0]  su_req_mant;
  logic [5*LANE_COUNT-1:0]   su_req_exp;
  logic [4*LANE_COUNT-1:0]   su_req_dest;
  logic [LANE_COUNT-1:0]     su_credit;
  logic [SU_UNITS-1:0]       su_rsp_valid;
  logic [4*SU_UNITS-1:0]     su_rsp_lane;
  logic [4*SU_UNITS-1:0]     su_rsp_dest;
  logic [SU_RSP_DATA_BITS*SU_UNITS-1:0] su_rsp_data;

  // Neighbour links, indexed by the boundary west of partition p. The ends of the row
  // are tied off, so the outputs of the outer partitions there go nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTS:0]            east_valid;
  logic [63:0]               east_data [PARTS+1];
  logic [PARTS:0]            east_ready;
  logic [PARTS:0]            west_valid;
  logic [63:0]               west_data [PARTS+1];
  logic [PARTS:0]            west_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // RESETS
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  // Every block and partition takes its reset one register after the synchronizer.
  always_ff @(posedge core_clk) begin
    block_rst_n <= {BLOCKS{core_rst_sync_n}};
  end

  // CONTEXT SEQUENCER
  context_sequencer u_sequencer (
    .clk          (core_clk),
    .rst_n        (block_rst_n[RST_SEQUENCER]),
    .scan_en      (scan_en),
    .start        (seq_start),
    .clear_done   (seq_clear_done),
    .seq_first    (seq_first),
    .seq_last     (seq_last),
    .busy         (seq_busy),
    .done         (seq_done),
    .done_next    (seq_done_next),
    .cycles       (seq_cycles),
    .ctx_load     (ctx_load),
    .ctx_word     (ctx_word),
    .part_done    (part_done),
    .ingress_busy (ingress_busy),
    .egress_busy  (egress_busy),
    .host_req     (mem_req),
    .host_write   (mem_write),
    .host_addr    (mem_addr),
    .host_wdata   (mem_wdata),
    .host_grant   (mem_grant),
    .host_rdata   (mem_rdata)
  );

  // INGRESS
  ingress_router u_ingress (
    .clk           (core_clk),
    .rst_n         (block_rst_n[RST_INGRESS]),
    .rst_async_n   (core_rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .ctx_load      (ctx_load),
    .ctx_in_part   (ctx_word[CTX_IN_PART_LSB +: 2]),
    .ctx_in_beats  (ctx_word[CTX_IN_BEATS_LSB +: 6]),
    .busy          (ingress_busy),
    .credit_return (ingress_credit),
    .beat_valid    (beat_valid),
    .beat_part     (beat_part),
    .beat_data     (beat_data)
  );

  // EGRESS
  egress_gather u_egress (
    .clk           (core_clk),
    .rst_n         (block_rst_n[RST_EGRESS]),
    .rst_async_n   (core_rst_sync_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .ctx_load      (ctx_load),
    .ctx_out_order (ctx_word[CTX_OUT_ORDER_LSB +: 8]),
    .ctx_out_parts (ctx_word[CTX_OUT_PARTS_LSB +: 2]),
    .ctx_out_beats (ctx_word[CTX_OUT_BEATS_LSB +: 6]),
    .busy          (egress_busy),
    .station_valid (egress_valid),
    .station_data  (egress_data),
    .credit        (egress_credit)
  );

  // SHARED UNITS
  su_pool #(
    .LANE_COUNT (LANE_COUNT)
  ) u_pool (
    .clk         (core_clk),
    .rst_n       (block_rst_n[RST_POOL]),
    .check_n     (core_rst_n),
    .req_valid   (su_req_valid),
    .req_op      (su_req_op),
    .req_invalid (su_req_invalid),
    .req_mant    (su_req_mant),
    .req_exp     (su_req_exp),
    .req_dest    (su_req_dest),
    .credit      (su_credit),
    .rsp_valid   (su_rsp_valid),
    .rsp_lane    (su_rsp_lane),
    .rsp_dest    (su_rsp_dest),
    .rsp_data    (su_rsp_data),
    .host_valid  (seed_valid),
    .host_unit   (seed_unit),
    .host_write  (seed_write),
    .host_index  (seed_index),
    .host_wdata  (seed_wdata),
    .host_done   (seed_done),
    .host_rdata  (seed_rdata)
  );

  // REGISTER PORT, FABRIC SIDE
  // The slave's flip-flops take a registered reset, as the core blocks do,
  // because the synchronizer's output falls with the pin and the flip-flops
  // would sample it at random. Its bus outputs take the synchronizer's output
  // too, so that a fabric reset releases the bus at once.
  always_ff @(posedge fab_clk) begin
    ahb_rst_n <= fab_rst_sync_n;
  end

  ahb_slave u_ahb (
    .clk         (fab_clk),
    .rst_n       (ahb_rst_n),
    .rst_async_n (fab_rst_sync_n),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .irq         (irq),
    .req         (cross_req),
    .flush       (cross_flush),
    .cmd_write   (cross_write),
    .cmd_addr    (cross_addr),
    .cmd_wdata   (cross_wdata),
    .ack         (cross_ack),
    .flush_ack   (cross_flush_ack),
    .alive       (cross_alive),
    .irq_level   (cross_irq),
    .rsp_rdata   (cross_rdata),
    .rsp_err     (cross_err)
  );

  // REGISTER PORT, CORE SIDE
  core_regs u_regs (
    .clk        (core_clk),
    .rst_n      (block_rst_n[RST_REGS]),
    .req        (cross_req),
    .flush      (cross_flush),
    .cmd_write  (cross_write),
    .cmd_addr   (cross_addr),
    .cmd_wdata  (cross_wdata),
    .ack        (cross_ack),
    .flush_ack  (cross_flush_ack),
    .alive      (cross_alive),
    .irq_level  (cross_irq),
    .rsp_rdata  (cross_rdata),
    .rsp_err    (cross_err),
    .start      (seq_start),
    .clear_done (seq_clear_done),
    .seq_first  (seq_first),
    .seq_last   (seq_last),
    .busy       (seq_busy),
    .done       (seq_done),
    .done_next  (seq_done_next),
    .cycles     (seq_cycles),
    .mem_req    (mem_req),
    .mem_write  (mem_write),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_grant  (mem_grant),
    .mem_rdata  (mem_rdata),
    .seed_valid (seed_valid),
    .seed_unit  (seed_unit),
    .seed_write (seed_write),
    .seed_index (seed_index),
    .seed_wdata (seed_wdata),
    .seed_done  (seed_done),
    .seed_rdata (seed_rdata)
  );

  // LINK TIE-OFFS AT THE ENDS OF THE ROW
  assign east_valid[0] = 1'b0;
  assign east_data[0] = '0;
  assign west_ready[0] = 1'b1;
  assign west_valid[PARTS] = 1'b0;
  assign west_data[PARTS] = '0;
  assign east_ready[PARTS] = 1'b1;

  // PARTITIONS AND THEIR STATIONS
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    part_station u_station (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .core_rst_n     (core_rst_sync_n),
      .ctx_load       (ctx_load),
      .ctx_word_in    (ctx_word),
      .beat_valid     (beat_valid && beat_part == 2'(p)),
      .beat_data      (beat_data),
      .ingress_credit (ingress_credit[p]),
      .egress_valid   (egress_valid[p]),
      .egress_data    (egress_data[p]),
      .done           (part_done[p]),
      .part_rst_n     (part_rst_n[p]),
      .ctx_valid      (part_ctx_valid[p]),
      .ctx_word       (part_ctx_word[p]),
      .sin_valid      (part_sin_valid[p]),
      .sin_data       (part_sin_data[p]),
      .sin_credit     (part_sin_credit[p]),
      .sout_valid     (part_sout_valid[p]),
      .sout_data      (part_sout_data[p]),
      .ctx_done       (part_ctx_done[p])
    );

  end

  // PARTITIONS, WEST TO EAST
  // east_* at boundary p run from partition p-1 to p, west_* from p to p-1.
  lane_part u_part0 (
    .clk            (core_clk),
    .rst_n          (part_rst_n[0]),
    .part_id        (2'd0),
    .sin_valid      (part_sin_valid[0]),
    .sin_data       (part_sin_data[0]),
    .sin_credit     (part_sin_credit[0]),
    .sout_valid     (part_sout_valid[0]),
    .sout_data      (part_sout_data[0]),
    .sout_credit    (egress_credit[0]),
    .ctx_valid      (part_ctx_valid[0]),
    .ctx_word       (part_ctx_word[0]),
    .ctx_done       (part_ctx_done[0]),
    .su_req_valid   (su_req_valid[0*LANES +: LANES]),
    .su_req_op      (su_req_op[0*LANES +: LANES]),
    .su_req_invalid (su_req_invalid[0*LANES +: LANES]),
    .su_req_mant    (su_req_mant[0*16*LANES +: 16*LANES]),
    .su_req_exp     (su_req_exp[0*5*LANES +: 5*LANES]),
    .su_req_dest    (su_req_dest[0*4*LANES +: 4*LANES]),
    .su_credit      (su_credit[0*LANES +: LANES]),
    .su_rsp_valid   (su_rsp_valid),
    .su_rsp_lane    (su_rsp_lane),
    .su_rsp_dest    (su_rsp_dest),
    .su_rsp_data    (su_rsp_data),
    .west_in_valid  (east_valid[0]),
    .west_in_data   (east_data[0]),
    .west_in_ready  (east_ready[0]),
    .west_out_valid (west_valid[0]),
    .west_out_data  (west_data[0]),
    .west_out_ready (west_ready[0]),
    .east_in_valid  (west_valid[1]),
    .east_in_data   (west_data[1]),
    .east_in_ready  (west_ready[1]),
    .east_out_valid (east_valid[1]),
    .east_out_data  (east_data[1]),
    .east_out_ready (east_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  lane_part u_part1 (
    .clk            (core_clk),
    .rst_n          (part_rst_n[1]),
    .part_id        (2'd1),
    .sin_valid      (part_sin_valid[1]),
    .sin_data       (part_sin_data[1]),
    .sin_credit     (part_sin_credit[1]),
    .sout_valid     (part_sout_valid[1]),
    .sout_data      (part_sout_data[1]),
    .sout_credit    (egress_credit[1]),
    .ctx_valid      (part_ctx_valid[1]),
    .ctx_word       (part_ctx_word[1]),
    .ctx_done       (part_ctx_done[1]),
    .su_req_valid   (su_req_valid[1*LANES +: LANES]),
    .su_req_op      (su_req_op[1*LANES +: LANES]),
    .su_req_invalid (su_req_invalid[1*LANES +: LANES]),
    .su_req_mant    (su_req_mant[1*16*LANES +: 16*LANES]),
    .su_req_exp     (su_req_exp[1*5*LANES +: 5*LANES]),
    .su_req_dest    (su_req_dest[1*4*LANES +: 4*LANES]),
    .su_credit      (su_credit[1*LANES +: LANES]),
    .su_rsp_valid   (su_rsp_valid),
    .su_rsp_lane    (su_rsp_lane),
    .su_rsp_dest    (su_rsp_dest),
    .su_rsp_data    (su_rsp_data),
    .west_in_valid  (east_valid[1]),
    .west_in_data   (east_data[1]),
    .west_in_ready  (east_ready[1]),
    .west_out_valid (west_valid[1]),
    .west_out_data  (west_data[1]),
    .west_out_ready (west_ready[1]),
    .east_in_valid  (west_valid[2]),
    .east_in_data   (west_data[2]),
    .east_in_ready  (west_ready[2]),
    .east_out_valid (east_valid[2]),
    .east_out_data  (east_data[2]),
    .east_out_ready (east_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  lane_part u_part2 (
    .clk            (core_clk),
    .rst_n          (part_rst_n[2]),
    .part_id        (2'd2),
    .sin_valid      (part_sin_valid[2]),
    .sin_data       (part_sin_data[2]),
    .sin_credit     (part_sin_credit[2]),
    .sout_valid     (part_sout_valid[2]),
    .sout_data      (part_sout_data[2]),
    .sout_credit    (egress_credit[2]),
    .ctx_valid      (part_ctx_valid[2]),
    .ctx_word       (part_ctx_word[2]),
    .ctx_done       (part_ctx_done[2]),
    .su_req_valid   (su_req_valid[2*LANES +: LANES]),
    .su_req_op      (su_req_op[2*LANES +: LANES]),
    .su_req_invalid (su_req_invalid[2*LANES +: LANES]),
    .su_req_mant    (su_req_mant[2*16*LANES +: 16*LANES]),
    .su_req_exp     (su_req_exp[2*5*LANES +: 5*LANES]),
    .su_req_dest    (su_req_dest[2*4*LANES +: 4*LANES]),
    .su_credit      (su_credit[2*LANES +: LANES]),
    .su_rsp_valid   (su_rsp_valid),
    .su_rsp_lane    (su_rsp_lane),
    .su_rsp_dest    (su_rsp_dest),
    .su_rsp_data    (su_rsp_data),
    .west_in_valid  (east_valid[2]),
    .west_in_data   (east_data[2]),
    .west_in_ready  (east_ready[2]),
    .west_out_valid (west_valid[2]),
    .west_out_data  (west_data[2]),
    .west_out_ready (west_ready[2]),
    .east_in_valid  (west_valid[3]),
    .east_in_data   (west_data[3]),
    .east_in_ready  (west_ready[3]),
    .east_out_valid (east_valid[3]),
    .east_out_data  (east_data[3]),
    .east_out_ready (east_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  lane_part u_part3 (
    .clk            (core_clk),
    .rst_n          (part_rst_n[3]),
    .part_id        (2'd3),
    .sin_valid      (part_sin_valid[3]),
    .sin_data       (part_sin_data[3]),
    .sin_credit     (part_sin_credit[3]),
    .sout_valid     (part_sout_valid[3]),
    .sout_data      (part_sout_data[3]),
    .sout_credit    (egress_credit[3]),
    .ctx_valid      (part_ctx_valid[3]),
    .ctx_word       (part_ctx_word[3]),
    .ctx_done       (part_ctx_done[3]),
    .su_req_valid   (su_req_valid[3*LANES +: LANES]),
    .su_req_op      (su_req_op[3*LANES +: LANES]),
    .su_req_invalid (su_req_invalid[3*LANES +: LANES]),
    .su_req_mant    (su_req_mant[3*16*LANES +: 16*LANES]),
    .su_req_exp     (su_req_exp[3*5*LANES +: 5*LANES]),
    .su_req_dest    (su_req_dest[3*4*LANES +: 4*LANES]),
    .su_credit      (su_credit[3*LANES +: LANES]),
    .su_rsp_valid   (su_rsp_valid),
    .su_rsp_lane    (su_rsp_lane),
    .su_rsp_dest    (su_rsp_dest),
    .su_rsp_data    (su_rsp_data),
    .west_in_valid  (east_valid[3]),
    .west_in_data   (east_data[3]),
    .west_in_ready  (east_ready[3]),
    .west_out_valid (west_valid[3]),
    .west_out_data  (west_data[3]),
    .west_out_ready (west_ready[3]),
    .east_in_valid  (west_valid[4]),
    .east_in_data   (west_data[4]),
    .east_in_ready  (west_ready[4]),
    .east_out_valid (east_valid[4]),
    .east_out_data  (east_data[4]),
    .east_out_ready (east_ready[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // The top's own chains are tied low until they are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
