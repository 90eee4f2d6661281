// Lane partition: lanes, stream banks, bank arbiter, streams and neighbour links.
module lane_part #(
  parameter int LANES = sarangi_pkg::LANES,
  parameter int SCAN_CHAINS = sarangi_pkg::PART_SCAN_CHAINS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             part_id,

  input  logic                   sin_valid,
  input  logic [127:0]           sin_data,
  output logic                   sin_credit,

  output logic                   sout_valid,
  output logic [127:0]           sout_data,
  input  logic                   sout_credit,

  input  logic                   ctx_valid,
  input  logic [127:0]           ctx_word,
  output logic                   ctx_done,

  output logic [LANES-1:0]       su_req_valid,
  output logic [LANES-1:0]       su_req_op,
  output logic [LANES-1:0]       su_req_invalid,
  output logic [16*LANES-1:0]    su_req_mant,
  output logic [5*LANES-1:0]     su_req_exp,
  output logic [4*LANES-1:0]     su_req_dest,
  input  logic [LANES-1:0]       su_credit,
  input  logic [1:0]             su_rsp_valid,
  input  logic [7:0]             su_rsp_lane,
  input  logic [7:0]             su_rsp_dest,
  input  logic [43:0]            su_rsp_data,

  input  logic                   west_in_valid,
  input  logic [63:0]            west_in_data,
  output logic                   west_in_ready,
  output logic                   west_out_valid,
  output logic [63:0]            west_out_data,
  input  logic                   west_out_ready,

  input  logic                   east_in_valid,
  input  logic [63:0]            east_in_data,
  output logic                   east_in_ready,
  output logic                   east_out_valid,
  output logic [63:0]            east_out_data,
  input  logic                   east_out_ready,

  input  logic                   scan_en,
  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUE_DEPTH = 6;   // result words in flight plus the arbiter's wait

  logic         reset;
  logic [1:0]   part_id_q;
  logic [127:0] ctx;
  logic         start;
  logic         engines_idle;

  // CONTROL
  part_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .part_id      (part_id),
    .ctx_valid    (ctx_valid),
    .ctx_word     (ctx_word),
    .engines_idle (engines_idle),
    .reset        (reset),
    .part_id_q    (part_id_q),
    .ctx          (ctx),
    .start        (start),
    .ctx_done     (ctx_done)
  );

  // BANKS
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_row;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_row[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // INGRESS
  logic        ingress_req;
  logic [9:0]  ingress_addr;
  logic [63:0] ingress_data;
  logic        ingress_grant;
  logic        ingress_idle;

  ingress_buffer u_ingress (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (start),
    .ctx         (ctx),
    .part_id     (part_id_q),
    .sin_valid   (sin_valid),
    .sin_data    (sin_data),
    .sin_credit  (sin_credit),
    .write_req   (ingress_req),
    .write_addr  (ingress_addr),
    .write_data  (ingress_data),
    .write_grant (ingress_grant),
    .idle        (ingress_idle)
  );

  // EGRESS
  logic       egress_req;
  logic [9:0] egress_addr;
  logic       egress_grant;
  logic       egress_idle;

  egress_reader u_egress (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (start),
    .ctx         (ctx),
    .part_id     (part_id_q),
    .read_req    (egress_req),
    .read_addr   (egress_addr),
    .read_grant  (egress_grant),
    .bank_rdata  (bank_rdata),
    .sout_valid  (sout_valid),
    .sout_data   (sout_data),
    .sout_credit (sout_credit),
    .idle        (egress_idle)
  );

  // NEIGHBOUR LINKS
  logic        send_req;
  logic [9:0]  send_addr;
  logic        send_grant;
  logic        send_idle;
  logic        receive_req;
  logic [9:0]  receive_addr;
  logic [63:0] receive_data;
  logic        receive_grant;
  logic        receive_idle;

  link_sender u_send (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start          (start),
    .ctx            (ctx),
    .part_id        (part_id_q),
    .read_req       (send_req),
    .read_addr      (send_addr),
    .read_grant     (send_grant),
    .bank_rdata     (bank_rdata),
    .west_out_valid (west_out_valid),
    .west_out_data  (west_out_data),
    .west_out_ready (west_out_ready),
    .east_out_valid (east_out_valid),
    .east_out_data  (east_out_data),
    .east_out_ready (east_out_ready),
    .idle           (send_idle)
  );

  link_receiver u_receive (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (start),
    .ctx           (ctx),
    .part_id       (part_id_q),
    .west_in_valid (west_in_valid),
    .west_in_data  (west_in_data),
    .west_in_ready (west_in_ready),
    .east_in_valid (east_in_valid),
    .east_in_data  (east_in_data),
    .east_in_ready (east_in_ready),
    .write_req     (receive_req),
    .write_addr    (receive_addr),
    .write_data    (receive_data),
    .write_grant   (receive_grant),
    .idle          (receive_idle)
  );

  // SHARED-UNIT RESPONSE INPUT REGISTER
  logic [1:0]       rsp_valid_q;
  logic [1:0][3:0]  rsp_lane_q;
  logic [1:0][3:0]  rsp_dest_q;
  logic [1:0][21:0] rsp_data_q;
  logic [LANES-1:0] su_credit_q;

  always_ff @(posedge clk) begin
    rsp_lane_q <= su_rsp_lane;
    rsp_dest_q <= su_rsp_dest;
    rsp_data_q <= su_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 2'b00;
      su_credit_q <= '0;
    end else begin
      rsp_valid_q <= su_rsp_valid;
      su_credit_q <= su_credit;
    end
  end

  // LANES
  logic [LANES-1:0]            result_req;
  logic [LANES-1:0][9:0]       result_addr;
  logic [LANES-1:0][63:0]      result_data;
  logic [LANES-1:0]            result_grant;
  logic [LANES-1:0][1:0]       read_req;
  logic [LANES-1:0][1:0][9:0]  read_addr;
  logic [LANES-1:0][1:0]       read_grant;
  logic [LANES-1:0]            lane_idle;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] lane_id_q;

    always_ff @(posedge clk) begin
      lane_id_q <= 4'(part_id_q) * 4'(LANES) + 4'(l);
    end

    lane #(
      .LANE        (l),
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .start          (start),
      .ctx            (ctx),
      .part_id        (part_id_q),
      .lane_id        (lane_id_q),
      .read_req       (read_req[l]),
      .read_addr      (read_addr[l]),
      .read_grant     (read_grant[l]),
      .bank_rdata     (bank_rdata),
      .result_req     (result_req[l]),
      .result_addr    (result_addr[l]),
      .result_data    (result_data[l]),
      .result_grant   (result_grant[l]),
      .su_req_valid   (su_req_valid[l]),
      .su_req_op      (su_req_op[l]),
      .su_req_invalid (su_req_invalid[l]),
      .su_req_mant    (su_req_mant[16*l +: 16]),
      .su_req_exp     (su_req_exp[5*l +: 5]),
      .su_req_dest    (su_req_dest[4*l +: 4]),
      .su_credit      (su_credit_q[l]),
      .su_rsp_valid   (rsp_valid_q),
      .su_rsp_lane    (rsp_lane_q),
      .su_rsp_dest    (rsp_dest_q),
      .su_rsp_data    (rsp_data_q),
      .idle           (lane_idle[l])
    );
  end

  // BANK ARBITER
  bank_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk           (clk),
    .reset         (reset),
    .ingress_req   (ingress_req),
    .ingress_addr  (ingress_addr),
    .ingress_data  (ingress_data),
    .ingress_grant (ingress_grant),
    .egress_req    (egress_req),
    .egress_addr   (egress_addr),
    .egress_grant  (egress_grant),
    .send_req      (send_req),
    .send_addr     (send_addr),
    .send_grant    (send_grant),
    .receive_req   (receive_req),
    .receive_addr  (receive_addr),
    .receive_data  (receive_data),
    .receive_grant (receive_grant),
    .result_req    (result_req),
    .result_addr   (result_addr),
    .result_data   (result_data),
    .result_grant  (result_grant),
    .read_req      (read_req),
    .read_addr     (read_addr),
    .read_grant    (read_grant),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_row      (bank_row),
    .bank_wdata    (bank_wdata)
  );

  // COMPLETION
  assign engines_idle = (&lane_idle) && ingress_idle && egress_idle && send_idle && receive_idle;

  assign scan_out = '0;

endmodule
