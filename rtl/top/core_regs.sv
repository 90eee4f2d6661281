// Core side of the register port with the registers and the host's memory access.
module core_regs (
  input  logic         clk,
  input  logic         rst_n,

  // CROSSING FROM THE FABRIC SIDE
  input  logic         req,
  input  logic         flush,
  input  logic         cmd_write,
  input  logic [13:0]  cmd_addr,           // haddr[15:2]
  input  logic [31:0]  cmd_wdata,

  // CROSSING TO THE FABRIC SIDE
  output logic         ack,
  output logic         flush_ack,
  output logic         alive,
  output logic         irq_level,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_err,

  // SEQUENCER
  output logic         start,
  output logic         clear_done,
  output logic [7:0]   seq_first,
  output logic [7:0]   seq_last,
  input  logic         busy,
  input  logic         done,
  input  logic         done_next,
  input  logic [31:0]  cycles,

  // CONTEXT MEMORY
  output logic         mem_req,
  output logic         mem_write,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic         mem_grant,
  input  logic [127:0] mem_rdata,

  // SEED TABLES
  output logic         seed_valid,
  output logic         seed_unit,
  output logic         seed_write,
  output logic [7:0]   seed_index,
  output logic [31:0]  seed_wdata,
  input  logic         seed_done,
  input  logic [31:0]  seed_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5347_0001;

  // Register numbers (haddr[4:2])
  localparam logic [2:0] REG_ID     = 3'd0;
  localparam logic [2:0] REG_CTRL   = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_SEQ    = 3'd3;
  localparam logic [2:0] REG_IRQ_EN = 3'd4;
  localparam logic [2:0] REG_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    START,
    IDLE,
    DECODE,
    MEM_READ,
    MEM_MERGE,
    SEED_WAIT,
    ANSWER
  } state_t;

  state_t       state;
  logic         req_sync;
  logic         flush_sync;
  logic         write;
  logic [13:0]  address;
  logic [3:0]   region;
  logic         register_access;
  logic         answer;
  logic         finish;
  logic [31:0]  wdata;
  logic         irq_enable;
  logic         irq_enable_next;
  logic [1:0]   part;
  logic [127:0] merged;
  logic [31:0]  register_rdata;

  // SYNCHRONIZERS
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff u_flush_sync (
    .clk (clk),
    .d   (flush),
    .q   (flush_sync)
  );

  // COMMAND CAPTURE
  // The fabric side holds the command while req is high, so it is taken as it stands.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      write <= cmd_write;
      address <= cmd_addr;
      wdata <= cmd_wdata;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      alive <= 1'b0;
    end else begin
      case (state)
        START: begin
          if (req_sync) begin
            state <= ANSWER;
          end else begin
            state <= IDLE;
            alive <= 1'b1;
          end
        end
        IDLE: begin
          if (req_sync)
            state <= DECODE;
        end
        DECODE: begin
          case (region)
            4'd0: state <= ANSWER;
            4'd1: state <= MEM_READ;
            default: state <= SEED_WAIT;
          endcase
        end
        MEM_READ: begin
          if (mem_grant)
            state <= MEM_MERGE;
        end
        // The merged word is written from the read data in the same cycle, or read again
        // if the sequencer holds the memory.
        MEM_MERGE: begin
          if (!write || mem_grant)
            state <= ANSWER;
          else
            state <= MEM_READ;
        end
        SEED_WAIT: begin
          if (seed_done)
            state <= ANSWER;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            alive <= 1'b1;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // A request already up when reset ends is answered with an error and no access. The
  // acknowledge and the answer are not reset, so an access that was answered before a core
  // reset still completes with its own answer.
  assign answer = (state == START && req_sync)
               || register_access
               || (state == MEM_MERGE && (!write || mem_grant))
               || (state == SEED_WAIT && seed_done);
  assign finish = (state == START || state == ANSWER) && !req_sync;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (answer)
        ack <= 1'b1;
      else if (finish)
        ack <= 1'b0;
    end
  end

  // ANSWER DATA
  assign region = address[13:10];
  assign register_access = state == DECODE && region == 4'd0;
  assign part = address[1:0];

  always_comb begin
    case (address[2:0])
      REG_ID:     register_rdata = ID_VALUE;
      REG_STATUS: register_rdata = {30'd0, done, busy};
      REG_SEQ:    register_rdata = {16'd0, seq_last, seq_first};
      REG_IRQ_EN: register_rdata = {31'd0, irq_enable};
      REG_CYCLES: register_rdata = cycles;
      default:    register_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      case (state)
        START: begin
          if (req_sync && !ack)
            rsp_err <= 1'b1;
        end
        DECODE: begin
          rsp_err <= 1'b0;
          rsp_rdata <= register_rdata;
        end
        MEM_MERGE: begin
          rsp_err <= 1'b0;
          rsp_rdata <= mem_rdata[32*part +: 32];
        end
        SEED_WAIT: begin
          rsp_err <= 1'b0;
          rsp_rdata <= seed_rdata;
        end
        default: begin
        end
      endcase
    end
  end

  // CONTEXT MEMORY
  // Each part is selected with a constant slice. A slice at a variable offset
  // as the target is read back by the mutation flow with an out-of-range part
  // select, which the testbench's simulator fills with zeros.
  always_comb begin
    for (int i = 0; i < 4; i++)
      merged[32*i +: 32] = part == 2'(i) ? wdata : mem_rdata[32*i +: 32];
  end

  // No access starts in reset, so a write is made exactly when its answer is given.
  assign mem_req = rst_n && (state == MEM_READ || (state == MEM_MERGE && write));
  assign mem_write = state == MEM_MERGE;
  assign mem_addr = address[9:2];
  assign mem_wdata = merged;

  // SEED TABLES
  assign seed_valid = state == DECODE && region[1];
  assign seed_unit = address[8];
  assign seed_write = write;
  assign seed_index = address[7:0];
  assign seed_wdata = wdata;

  // REGISTERS
  assign irq_enable_next = (register_access && write && address[2:0] == REG_IRQ_EN) ? wdata[0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_first <= '0;
      seq_last <= '0;
      irq_enable <= 1'b0;
      irq_level <= 1'b0;
      start <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      if (register_access && write && address[2:0] == REG_SEQ) begin
        seq_first <= wdata[7:0];
        seq_last <= wdata[15:8];
      end
      irq_enable <= irq_enable_next;
      irq_level <= done_next && irq_enable_next;
      start <= register_access && write && address[2:0] == REG_CTRL && wdata[0];
      clear_done <= register_access && write && address[2:0] == REG_CTRL && wdata[1];
    end
  end

  // FLUSH ANSWER
  // The flush is returned only while no access handshake is open.
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_ack <= 1'b0;
    else if (!flush_sync)
      flush_ack <= 1'b0;
    else if (state == IDLE && !req_sync)
      flush_ack <= 1'b1;
  end

endmodule
