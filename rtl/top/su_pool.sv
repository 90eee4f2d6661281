// Pool of two shared units behind the lanes' request queues and a round-robin arbiter.
module su_pool
  import sarangi_pkg::*;
#(
  parameter int LANE_COUNT = PARTS * LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    check_n,        // reset pin as driven; checks only

  // LANE REQUESTS
  input  logic [LANE_COUNT-1:0]   req_valid,
  input  logic [LANE_COUNT-1:0]   req_op,
  input  logic [LANE_COUNT-1:0]   req_invalid,
  input  logic [16*LANE_COUNT-1:0] req_mant,
  input  logic [5*LANE_COUNT-1:0] req_exp,
  input  logic [4*LANE_COUNT-1:0] req_dest,
  output logic [LANE_COUNT-1:0]   credit,

  // RESPONSE BUSES
  output logic [SU_UNITS-1:0]     rsp_valid,
  output logic [4*SU_UNITS-1:0]   rsp_lane,
  output logic [4*SU_UNITS-1:0]   rsp_dest,
  output logic [SU_RSP_DATA_BITS*SU_UNITS-1:0] rsp_data,

  // HOST ACCESS TO THE SEED TABLES
  input  logic                    host_valid,
  input  logic                    host_unit,
  input  logic                    host_write,
  input  logic [7:0]              host_index,
  input  logic [31:0]             host_wdata,
  output logic                    host_done,
  output logic [31:0]             host_rdata
);

  localparam int REQUESTERS = LANE_COUNT + 1;
  localparam int HOST = LANE_COUNT;          // the host is the last requester
  localparam int ENTRY_BITS = 27;
  localparam int RANKED_BITS = 2 * REQUESTERS;

  // Queue entry
  typedef struct packed {
    logic        op;
    logic        invalid;
    logic [15:0] mant;
    logic [4:0]  exp;
    logic [3:0]  dest;
  } entry_t;

  entry_t                  heads [LANE_COUNT];
  logic [LANE_COUNT-1:0]   head_valid;
  logic [LANE_COUNT-1:0]   pop;
  logic                    host_pending;
  logic                    host_unit_q;
  logic                    host_write_q;
  logic [7:0]              host_index_q;
  logic [31:0]             host_wdata_q;
  logic [REQUESTERS-1:0]   requests;
  logic [REQUESTERS-1:0]   upper;            // requesters at and above the pointer
  logic [REQUESTERS-1:0]   upper_next;
  logic [RANKED_BITS-1:0]  ranked;
  logic [RANKED_BITS-1:0]  one_before;
  logic [RANKED_BITS-1:0]  two_before;
  logic [RANKED_BITS-1:0]  first_ranked;
  logic [RANKED_BITS-1:0]  second_ranked;
  logic [REQUESTERS-1:0]   first;
  logic [REQUESTERS-1:0]   second;
  logic [REQUESTERS-1:0]   last;
  logic                    swap;
  logic [REQUESTERS-1:0]   select [SU_UNITS];
  logic [SU_UNITS-1:0]     grant;
  logic [SU_UNITS-1:0]     unit_done;
  logic [31:0]             unit_rdata [SU_UNITS];

  // REQUEST QUEUES
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    entry_t incoming;
    logic [ENTRY_BITS-1:0] head_bits;

    assign incoming.op = req_op[l];
    assign incoming.invalid = req_invalid[l];
    assign incoming.mant = req_mant[16*l +: 16];
    assign incoming.exp = req_exp[5*l +: 5];
    assign incoming.dest = req_dest[4*l +: 4];

    su_lane_queue #(
      .WIDTH (ENTRY_BITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .check_n    (check_n),
      .push       (req_valid[l]),
      .push_data  (incoming),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head       (head_bits)
    );

    assign heads[l] = head_bits;
  end

  // ROUND-ROBIN ARBITER
  // The requests at and above the pointer rank first, then those below it, each group from
  // the lowest number up, and the first two are granted. The pointer is kept as a mask of
  // the requesters at and above it, which saves a rotation.
  assign requests = {host_pending, head_valid};
  assign ranked = {requests & ~upper, requests & upper};

  always_comb begin
    for (int i = 0; i < RANKED_BITS; i++)
      one_before[i] = |(ranked & ((RANKED_BITS'(1) << i) - 1'b1));
  end

  always_comb begin
    for (int i = 0; i < RANKED_BITS; i++)
      two_before[i] = |(ranked & one_before & ((RANKED_BITS'(1) << i) - 1'b1));
  end

  assign first_ranked = ranked & ~one_before;
  assign second_ranked = ranked & one_before & ~two_before;
  assign first = first_ranked[REQUESTERS-1:0] | first_ranked[2*REQUESTERS-1:REQUESTERS];
  assign second = second_ranked[REQUESTERS-1:0] | second_ranked[2*REQUESTERS-1:REQUESTERS];

  // The host can only take its own unit, so the lane beside it goes to the other one.
  assign swap = (first[HOST] && host_unit_q) || (second[HOST] && !host_unit_q);
  assign select[0] = swap ? second : first;
  assign select[1] = swap ? first : second;

  for (genvar u = 0; u < SU_UNITS; u++) begin : g_grant
    assign grant[u] = |select[u];
  end

  assign pop = first[LANE_COUNT-1:0] | second[LANE_COUNT-1:0];

  // The next pointer sits just above the last requester granted.
  assign last = (|second) ? second : first;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++)
      upper_next[i] = |(last & ((REQUESTERS'(1) << i) - 1'b1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      upper <= '1;
    else if (|first)
      upper <= upper_next;
  end

  // HOST REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      host_pending <= 1'b0;
    else if (host_valid)
      host_pending <= 1'b1;
    else if (first[HOST] || second[HOST])
      host_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (host_valid) begin
      host_unit_q <= host_unit;
      host_write_q <= host_write;
      host_index_q <= host_index;
      host_wdata_q <= host_wdata;
    end
  end

  // CREDIT PULSES
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= '0;
    else
      credit <= pop;
  end

  // UNITS
  for (genvar u = 0; u < SU_UNITS; u++) begin : g_unit
    entry_t     granted;
    logic [3:0] lane;

    always_comb begin
      granted = '0;
      lane = '0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (select[u][l]) begin
          granted = granted | heads[l];
          lane = lane | 4'(l);
        end
      end
    end

    su_unit u_unit (
      .clk           (clk),
      .rst_n         (rst_n),
      .issue_valid   (grant[u]),
      .issue_host    (select[u][HOST]),
      .issue_write   (host_write_q),
      .issue_index   (host_index_q),
      .issue_lane    (lane),
      .issue_dest    (granted.dest),
      .issue_op      (granted.op),
      .issue_invalid (granted.invalid),
      .issue_mant    (granted.mant),
      .issue_exp     (granted.exp),
      .host_wdata    (host_wdata_q),
      .host_done     (unit_done[u]),
      .host_rdata    (unit_rdata[u]),
      .rsp_valid     (rsp_valid[u]),
      .rsp_lane      (rsp_lane[4*u +: 4]),
      .rsp_dest      (rsp_dest[4*u +: 4]),
      .rsp_data      (rsp_data[SU_RSP_DATA_BITS*u +: SU_RSP_DATA_BITS])
    );
  end

  // HOST ANSWER
  assign host_done = |unit_done;
  assign host_rdata = unit_done[1] ? unit_rdata[1] : unit_rdata[0];

  // LATENCY CHECKS
  // A request that finds its queue empty, at most one other head waiting and no host access
  // is granted at the next edge. Every lane grant drives its response bus eight edges after
  // the operand register takes it, and nothing else does. The checks wait until the pool has
  // been out of reset for as long as the pipeline is deep. They also stay off while the reset
  // pin is low, because the registered reset itself is unknown at the first edges after
  // power-up, and a check would judge that state.
  logic [SU_UNITS-1:0] lane_grant;
  logic [3:0]          grant_lane [SU_UNITS];

  for (genvar u = 0; u < SU_UNITS; u++) begin : g_lane_grant
    assign lane_grant[u] = grant[u] && !select[u][HOST];
    assign grant_lane[u] = g_unit[u].lane;
  end

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_grant_check
    assert property (@(posedge clk) disable iff (!rst_n || !check_n)
      ($past(rst_n) && $past(req_valid[l] && !head_valid[l]) && $countones(head_valid) <= 2 && !host_pending)
      |-> pop[l])
      else $error("uncontended request of lane %0d not granted", l);
  end

  for (genvar u = 0; u < SU_UNITS; u++) begin : g_latency_check
    assert property (@(posedge clk) disable iff (!rst_n || !check_n)
      ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
       && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9))
      |-> (rsp_valid[u] == $past(lane_grant[u], 9))
          && (!rsp_valid[u] || rsp_lane[4*u +: 4] == $past(grant_lane[u], 9)))
      else $error("unit %0d response not eight edges after its grant", u);
  end

endmodule
