// Context sequencer that fetches each context word, broadcasts it and waits for every part to finish.
module context_sequencer
  import sarangi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CONTROL
  input  logic             start,
  input  logic             clear_done,
  input  logic [7:0]       seq_first,
  input  logic [7:0]       seq_last,
  output logic             busy,
  output logic             done,
  output logic             done_next,
  output logic [31:0]      cycles,

  // BROADCAST, FIRST STAGE
  output logic             ctx_load,
  output logic [127:0]     ctx_word,

  // COMPLETION
  input  logic [PARTS-1:0] part_done,
  input  logic             ingress_busy,
  input  logic             egress_busy,

  // HOST ACCESS TO THE CONTEXT MEMORY
  input  logic             host_req,
  input  logic             host_write,
  input  logic [7:0]       host_addr,
  input  logic [127:0]     host_wdata,
  output logic             host_grant,
  output logic [127:0]     host_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    CAPTURE,
    RUN
  } state_t;

  state_t           state;
  logic [7:0]       address;
  logic [7:0]       last;
  logic [PARTS-1:0] finished;
  logic             complete;
  logic             sequence_end;
  logic             fetch;
  logic             word_clk;
  logic [127:0]     read_data;

  // CONTEXT MEMORY
  // The sequencer's fetch takes the port first, and the host waits a cycle.
  assign fetch = state == FETCH;
  assign host_grant = host_req && !fetch;

  sram_256x128 u_memory (
    .clk   (clk),
    .ce    (fetch || host_req),
    .we    (host_grant && host_write),
    .addr  (fetch ? address : host_addr),
    .wdata (host_wdata),
    .rdata (read_data)
  );

  assign host_rdata = read_data;

  // SEQUENCE CONTROL
  // The range is taken at the start, so a write of SEQ while busy applies to the next sequence.
  assign complete = state == RUN && (&finished) && !ingress_busy && !egress_busy;
  assign sequence_end = complete && address == last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= '0;
      last <= '0;
      busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            address <= seq_first;
            last <= seq_last;
            busy <= 1'b1;
          end
        end
        FETCH: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= RUN;
        end
        default: begin
          if (sequence_end) begin
            state <= IDLE;
            busy <= 1'b0;
          end else if (complete) begin
            state <= FETCH;
            address <= address + 8'd1;
          end
        end
      endcase
    end
  end

  // PART COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n || state == CAPTURE)
      finished <= '0;
    else
      finished <= finished | part_done;
  end

  // STATUS AND CYCLE COUNT
  // A clear in the cycle that ends the sequence leaves done set.
  assign done_next = sequence_end || (done && !clear_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      cycles <= '0;
    end else begin
      done <= done_next;
      if (state == IDLE && start)
        cycles <= '0;
      else if (busy && cycles != '1)
        cycles <= cycles + 32'd1;
    end
  end

  // BROADCAST, FIRST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      ctx_load <= 1'b0;
    else
      ctx_load <= state == CAPTURE;
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (state == CAPTURE),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ctx_word <= read_data;
  end

endmodule
