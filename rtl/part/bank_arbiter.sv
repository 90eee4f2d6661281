// Fixed-priority bank arbiter with round-robin among the lanes' operand reads.
module bank_arbiter #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        ingress_req,
  input  logic [9:0]                  ingress_addr,
  input  logic [63:0]                 ingress_data,
  output logic                        ingress_grant,

  input  logic                        egress_req,
  input  logic [9:0]                  egress_addr,
  output logic                        egress_grant,

  input  logic                        send_req,
  input  logic [9:0]                  send_addr,
  output logic                        send_grant,

  input  logic                        receive_req,
  input  logic [9:0]                  receive_addr,
  input  logic [63:0]                 receive_data,
  output logic                        receive_grant,

  input  logic [LANES-1:0]            result_req,
  input  logic [LANES-1:0][9:0]       result_addr,
  input  logic [LANES-1:0][63:0]      result_data,
  output logic [LANES-1:0]            result_grant,

  input  logic [LANES-1:0][1:0]       read_req,
  input  logic [LANES-1:0][1:0][9:0]  read_addr,
  output logic [LANES-1:0][1:0]       read_grant,

  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][7:0]             bank_row,
  output logic [3:0][63:0]            bank_wdata
);

  logic [1:0]              first_q;     // lane with the highest read priority
  logic [3:0]              ingress_hit;
  logic [3:0]              egress_hit;
  logic [3:0]              send_hit;
  logic [3:0]              receive_hit;
  logic [3:0][LANES-1:0]   result_hit;
  logic [3:0][LANES-1:0]   lane_hit;
  logic [3:0][LANES-1:0]   lane_win;
  logic [LANES-1:0][LANES-1:0] ahead;   // ahead[m][l]: lane m ranks before lane l

  // ROUND-ROBIN POINTER
  always_ff @(posedge clk) begin
    if (reset)
      first_q <= 2'd0;
    else if (first_q == 2'(LANES - 1))
      first_q <= 2'd0;
    else
      first_q <= first_q + 2'd1;
  end

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] rank_m;
        logic [2:0] rank_l;
        rank_m = (3'(m) >= 3'(first_q)) ? 3'(m) - 3'(first_q) : 3'(m) + 3'(LANES) - 3'(first_q);
        rank_l = (3'(l) >= 3'(first_q)) ? 3'(l) - 3'(first_q) : 3'(l) + 3'(LANES) - 3'(first_q);
        ahead[m][l] = rank_m < rank_l;
      end
    end
  end

  // GRANTS
  // A lane never asks for one bank with both streams, so each bank sees at
  // most one read address from a lane.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic taken;
      ingress_hit[b] = ingress_req && (ingress_addr[9:8] == 2'(b));
      egress_hit[b] = egress_req && (egress_addr[9:8] == 2'(b)) && !ingress_hit[b];
      taken = ingress_hit[b] || egress_hit[b];
      send_hit[b] = send_req && (send_addr[9:8] == 2'(b)) && !taken;
      taken = taken || send_hit[b];
      receive_hit[b] = receive_req && (receive_addr[9:8] == 2'(b)) && !taken;
      taken = taken || receive_hit[b];
      for (int l = 0; l < LANES; l++) begin
        result_hit[b][l] = result_req[l] && (result_addr[l][9:8] == 2'(b)) && !taken;
        taken = taken || result_hit[b][l];
      end
      for (int l = 0; l < LANES; l++) begin
        lane_hit[b][l] = (read_req[l][0] && (read_addr[l][0][9:8] == 2'(b)))
                      || (read_req[l][1] && (read_addr[l][1][9:8] == 2'(b)));
      end
      for (int l = 0; l < LANES; l++) begin
        logic beaten;
        beaten = taken;
        for (int m = 0; m < LANES; m++) begin
          if (m != l && lane_hit[b][m] && ahead[m][l])
            beaten = 1'b1;
        end
        lane_win[b][l] = lane_hit[b][l] && !beaten;
      end
    end
  end

  assign ingress_grant = |ingress_hit;
  assign egress_grant = |egress_hit;
  assign send_grant = |send_hit;
  assign receive_grant = |receive_hit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      result_grant[l] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        result_grant[l] = result_grant[l] || result_hit[b][l];
      end
      for (int s = 0; s < 2; s++) begin
        read_grant[l][s] = read_req[l][s] && lane_win[read_addr[l][s][9:8]][l];
      end
    end
  end

  // MACRO PINS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic lane_any;
      bank_we[b] = ingress_hit[b] || receive_hit[b] || (|result_hit[b]);
      lane_any = |lane_win[b];
      bank_ce[b] = bank_we[b] || egress_hit[b] || send_hit[b] || lane_any;
      bank_row[b] = ({8{ingress_hit[b]}} & ingress_addr[7:0])
                  | ({8{egress_hit[b]}} & egress_addr[7:0])
                  | ({8{send_hit[b]}} & send_addr[7:0])
                  | ({8{receive_hit[b]}} & receive_addr[7:0]);
      bank_wdata[b] = ({64{ingress_hit[b]}} & ingress_data)
                    | ({64{receive_hit[b]}} & receive_data);
      for (int l = 0; l < LANES; l++) begin
        bank_row[b] = bank_row[b] | ({8{result_hit[b][l]}} & result_addr[l][7:0]);
        bank_wdata[b] = bank_wdata[b] | ({64{result_hit[b][l]}} & result_data[l]);
        for (int s = 0; s < 2; s++) begin
          logic pick;
          pick = lane_win[b][l] && read_req[l][s] && (read_addr[l][s][9:8] == 2'(b));
          bank_row[b] = bank_row[b] | ({8{pick}} & read_addr[l][s][7:0]);
        end
      end
    end
  end

endmodule
