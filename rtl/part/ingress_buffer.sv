// Eight-beat ingress buffer that writes each beat as two bank words.
module ingress_buffer
  import sarangi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  // Each unit reads only its own fields of the context.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   part_id,

  input  logic         sin_valid,
  input  logic [127:0] sin_data,
  output logic         sin_credit,

  output logic         write_req,
  output logic [9:0]   write_addr,
  output logic [63:0]  write_data,
  input  logic         write_grant,

  output logic         idle
);

  localparam int DEPTH = INGRESS_CREDITS;

  logic                sin_valid_q;
  logic [127:0]        sin_data_q;
  logic [DEPTH-1:0][127:0] beat;
  logic [2:0]          write_ptr_q;
  logic [2:0]          read_ptr_q;
  logic [3:0]          count_q;
  logic [5:0]          beats_left_q;
  logic                half_q;
  logic [9:0]          addr_q;
  logic                word_valid_q;
  logic [9:0]          word_addr_q;
  logic [63:0]         word_data_q;
  logic                credit_q;
  logic                advance;
  logic                load;
  logic                pop;
  logic [127:0]        head;
  logic                word_clk;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    sin_data_q <= sin_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      sin_valid_q <= 1'b0;
    else
      sin_valid_q <= sin_valid;
  end

  // BEAT BUFFER
  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    logic         beat_clk;
    logic [127:0] beat_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (sin_valid_q && (write_ptr_q == 3'(i))),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= sin_data_q;
    end

    assign beat[i] = beat_q;
  end

  assign head = beat[read_ptr_q];

  // WORD SEQUENCE
  // Beats wait in the buffer until the context that expects them has started.
  assign advance = !word_valid_q || write_grant;
  assign load = advance && (count_q != 4'd0) && (beats_left_q != 6'd0);
  assign pop = load && half_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      count_q <= 4'd0;
      beats_left_q <= 6'd0;
      half_q <= 1'b0;
      word_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      if (sin_valid_q)
        write_ptr_q <= write_ptr_q + 3'd1;
      if (pop)
        read_ptr_q <= read_ptr_q + 3'd1;
      count_q <= count_q + 4'(sin_valid_q) - 4'(pop);
      if (start)
        beats_left_q <= (ctx[CTX_IN_PART_LSB +: 2] == part_id) ? ctx[CTX_IN_BEATS_LSB +: 6] : 6'd0;
      else if (pop)
        beats_left_q <= beats_left_q - 6'd1;
      if (start)
        half_q <= 1'b0;
      else if (load)
        half_q <= !half_q;
      word_valid_q <= load || (word_valid_q && !write_grant);
      credit_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      addr_q <= {ctx[CTX_IN_BASE_LSB +: 8], 2'b00};
    else if (load)
      addr_q <= addr_q + 10'd1;
  end

  // WRITE REGISTER
  clock_gate u_word_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_addr_q <= addr_q;
    word_data_q <= half_q ? head[127:64] : head[63:0];
  end

  assign write_req = word_valid_q;
  assign write_addr = word_addr_q;
  assign write_data = word_data_q;
  assign sin_credit = credit_q;
  assign idle = (beats_left_q == 6'd0) && !word_valid_q;

endmodule
