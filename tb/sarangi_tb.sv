`timescale 1ns / 1ps

module sarangi_tb;

  import sarangi_pkg::*;
  import sarangi_model_pkg::*;

  // REGISTER MAP
  localparam bit [31:0] REG_ID     = 32'h0000;
  localparam bit [31:0] REG_CTRL   = 32'h0004;
  localparam bit [31:0] REG_STATUS = 32'h0008;
  localparam bit [31:0] REG_SEQ    = 32'h000C;
  localparam bit [31:0] REG_IRQ_EN = 32'h0010;
  localparam bit [31:0] REG_CYCLES = 32'h0014;
  localparam bit [31:0] CTX_BASE   = 32'h1000;
  localparam bit [31:0] SEED_BASE  = 32'h2000;
  localparam bit [31:0] ID_VALUE   = 32'h5347_0001;

  localparam bit [1:0] HTRANS_IDLE   = 2'd0;
  localparam bit [1:0] HTRANS_BUSY   = 2'd1;
  localparam bit [1:0] HTRANS_NONSEQ = 2'd2;
  localparam bit [1:0] HTRANS_SEQ    = 2'd3;

  localparam int AHB_WAIT_LIMIT = 400;     // fab_clk cycles in one data phase
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS  = 0.37;

  // RATE TARGETS
  localparam real MAC_RATE_PCT     = 95.0;  // sustained accumulating kernel
  localparam real UNIT_RATE_PCT    = 95.0;  // of one result a lane every four cycles
  localparam int  LINK_RATE_MARGIN = 4;     // cycles over three words in four

  // CLOCKS AND RESETS
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  real  core_period_ns;

  initial begin
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // A held fab_clk stops low, and resumes on its own grid when released.
  bit fab_clk_held;

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE_NS);
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      if (fab_clk || !fab_clk_held)
        fab_clk = ~fab_clk;
    end
  end

  // PORTS
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  sarangi_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // The only slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  // BENCH STATE
  sarangi_model model;
  prng          data_gen;
  prng          in_gen;
  prng          out_gen;
  string        test_name;
  int           errors;
  longint       core_cycle;
  int           core_live_count;
  int           fab_live_count;
  bit           core_live;
  bit           fab_live;
  bit           seq_active;
  int           ahb_max_waits;
  int           ahb_transfers;

  function automatic void check(bit ok, string text);
    if (!ok) begin
      errors++;
      $error("[%0.2f ns, core cycle %0d] %s: %s", $realtime, core_cycle, test_name, text);
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst_n !== 1'b1)
      core_live_count <= 0;
    else if (core_live_count < 8)
      core_live_count <= core_live_count + 1;
  end

  assign core_live = (core_rst_n === 1'b1 && core_live_count >= 6);

  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1)
      fab_live_count <= 0;
    else if (fab_live_count < 8)
      fab_live_count <= fab_live_count + 1;
  end

  assign fab_live = (fab_rst_n === 1'b1 && fab_live_count >= 6);

  // INGRESS DRIVER
  bit [127:0] in_queue [$];
  int         in_taken;
  int         in_pause_at;
  int         in_pause_cycles;
  int         in_pause_left;
  int         in_gap_pct;

  always @(posedge core_clk) begin
    bit taken;
    taken = (in_valid === 1'b1 && in_ready === 1'b1);
    if (taken) begin
      if (in_queue.size() > 0)
        void'(in_queue.pop_front());
      in_taken++;
      if (in_taken == in_pause_at)
        in_pause_left = in_pause_cycles;
    end
    if (in_pause_left > 0)
      in_pause_left--;

    if (in_valid === 1'b1 && !taken && in_queue.size() > 0) begin
      in_valid <= 1'b1;
      in_data  <= in_queue[0];
    end else if (in_queue.size() > 0 && in_pause_left == 0 && in_gen.below(100) >= in_gap_pct) begin
      in_valid <= 1'b1;
      in_data  <= in_queue[0];
    end else begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end
  end

  // EGRESS MONITOR
  int         out_stall_pct;
  bit         out_hold;
  int         out_seen;
  bit         out_waiting;
  bit [127:0] out_waiting_data;
  int         core_reset_edges;
  string      egress_rule;                 // the rule that an unexpected beat breaks, where a case names one

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (core_reset_edges >= 2) begin
      check(in_ready === 1'b0, "in_ready is not low during core reset");
      check(out_valid === 1'b0, "out_valid is not low during core reset");
    end

    if (core_live) begin
      check(!$isunknown(in_ready), "in_ready is unknown");
      check(!$isunknown(out_valid), "out_valid is unknown");
      if (!seq_active) begin
        check(in_ready !== 1'b1, "in_ready is high while no sequence runs");
        check(out_valid !== 1'b1, "out_valid is high while no sequence runs");
      end

      if (out_waiting)
        check(out_valid === 1'b1 && out_data === out_waiting_data,
              "out_valid or out_data changed while out_ready was low");

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        out_seen++;
        if (model.egress.size() == 0) begin
          check(0, $sformatf("egress beat %h arrives when none is expected%s", out_data, egress_rule));
        end else begin
          beat_t expected;
          expected = model.egress.pop_front();
          check(out_data === expected.data,
                $sformatf("egress sequence %0d context %0d partition %0d beat %0d: expected %h, got %h",
                          expected.sequence_index, expected.context_index, expected.part, expected.beat,
                          expected.data, out_data));
        end
      end
      out_waiting = (out_valid === 1'b1 && out_ready !== 1'b1);
      out_waiting_data = out_data;
    end else begin
      out_waiting = 0;
    end

    out_ready <= !out_hold && (out_gen.below(100) >= out_stall_pct);
  end

  // FABRIC OUTPUTS
  localparam real RESET_PATH_NS = 0.005;   // pin to outputs, combinational

  int fab_reset_edges;
  bit fab_reset_armed;
  int fab_reset_checks;

  // A fabric reset asserts at once. From just after fab_rst_n falls until it rises, with or without
  // fab_clk, irq and ahb_hresp are low and ahb_hreadyout is high unless a transfer is offered. The
  // reset at power-up is not judged, because the runs start from unknown or random states.
  function automatic void check_fab_reset_outputs(string when);
    bit offered;
    offered = (ahb_hsel !== 1'b0 && ahb_htrans[1] !== 1'b0);
    check(irq === 1'b0, {"irq is not low ", when, " (a fabric reset asserts at once and clears irq)"});
    check(ahb_hresp === 1'b0,
          {"ahb_hresp is not low ", when, " (a fabric reset asserts at once and idles the slave)"});
    check(offered || ahb_hreadyout === 1'b1,
          {"ahb_hreadyout is not high ", when, " (a fabric reset asserts at once and idles the slave)"});
    fab_reset_checks++;
  endfunction

  always @(negedge fab_rst_n) begin
    if (fab_reset_armed) begin
      #(RESET_PATH_NS);
      if (fab_rst_n === 1'b0)
        check_fab_reset_outputs("just after fab_rst_n falls");
    end
  end

  always @(posedge fab_rst_n) begin
    if (fab_reset_armed)
      check_fab_reset_outputs("as fab_rst_n rises");
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1)
      fab_reset_edges++;
    else
      fab_reset_edges = 0;
    if (fab_reset_armed && fab_reset_edges >= 1)
      check_fab_reset_outputs($sformatf("at fab_clk edge %0d of a fabric reset", fab_reset_edges));
    if (fab_reset_edges >= 2) begin
      check(ahb_hreadyout === 1'b1, "ahb_hreadyout is not high during fabric reset");
      check(irq === 1'b0, "irq is not low during fabric reset");
    end
    if (fab_rst_n === 1'b1)
      fab_reset_armed = 1;
    if (fab_live) begin
      check(!$isunknown(ahb_hreadyout), "ahb_hreadyout is unknown");
      check(!$isunknown(ahb_hresp), "ahb_hresp is unknown");
      check(!$isunknown(irq), "irq is unknown");
    end
  end

  // The test layer is a class, so that its tasks are not copied into every call site.
  // Its bus values reach the pins at the falling edge of fab_clk through a module process,
  // because one of the simulators does not re-evaluate logic fed by a variable that a class writes.
  bit         bus_sel;
  bit [31:0]  bus_addr;
  bit [1:0]   bus_trans;
  bit         bus_write;
  bit [2:0]   bus_size;
  bit [31:0]  bus_wdata;

  always @(negedge fab_clk) begin
    ahb_hsel   <= bus_sel;
    ahb_haddr  <= bus_addr;
    ahb_htrans <= bus_trans;
    ahb_hwrite <= bus_write;
    ahb_hsize  <= bus_size;
    ahb_hwdata <= bus_wdata;
    ahb_hburst <= 3'd0;
    ahb_hprot  <= 4'b0011;
  end

  class bench;

    // AHB MASTER
    // Bus values set here reach the pins at the next falling edge of fab_clk. The master samples
    // 0.1 ns after that edge, where the slave's outputs hold the values that count at the next
    // rising edge, so neither side races the other.
    task automatic fab_step();
      @(negedge fab_clk);
      #(0.1);
    endtask

    task automatic ahb_idle();
      bus_sel   = 1'b0;
      bus_trans = HTRANS_IDLE;
      bus_write = 1'b0;
      bus_size  = 3'd2;
    endtask

    task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                                input bit [2:0] size, input bit [1:0] trans,
                                output bit [31:0] rdata, output bit error, output int waits,
                                output bit aborted);
      int guard;
      bit ready;
      bit first_error;
      rdata = '0;
      error = 0;
      waits = 0;
      aborted = 0;
      first_error = 0;

      bus_sel   = 1'b1;
      bus_addr  = address;
      bus_trans = trans;
      bus_write = write;
      bus_size  = size;

      // address phase, until an edge with HREADY high
      guard = 0;
      do begin
        fab_step();
        if (fab_rst_n !== 1'b1) begin
          aborted = 1;
          ahb_idle();
          return;
        end
        ready = (ahb_hreadyout === 1'b1);
        guard++;
      end while (!ready && guard < AHB_WAIT_LIMIT);
      check(guard < AHB_WAIT_LIMIT, $sformatf("address phase at %h never accepted", address));

      // data phase
      ahb_idle();
      bus_wdata = write ? wdata : 32'h0;
      forever begin
        bit resp;
        fab_step();
        if (fab_rst_n !== 1'b1) begin
          aborted = 1;
          ahb_idle();
          return;
        end
        ready = (ahb_hreadyout === 1'b1);
        resp = (ahb_hresp === 1'b1);
        rdata = ahb_hrdata;
        check(!$isunknown(ahb_hresp), $sformatf("hresp unknown in the transfer at %h", address));
        if (ready) begin
          error = resp;
          break;
        end
        if (resp)
          first_error = 1;
        waits++;
        if (waits >= AHB_WAIT_LIMIT) begin
          check(0, $sformatf("transfer at %h gets no answer in %0d fab_clk cycles", address, waits));
          break;
        end
      end
      if (error)
        check(first_error, $sformatf("ERROR at %h without its first cycle", address));
      else
        check(!first_error, $sformatf("ERROR first cycle at %h ends as OKAY", address));
      if (!write && !error && trans[1])
        check(!$isunknown(rdata), $sformatf("read data from %h is unknown", address));
      if (trans[1]) begin
        ahb_transfers++;
        if (waits > ahb_max_waits)
          ahb_max_waits = waits;
      end
    endtask

    task automatic ahb_write(bit [31:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit error, aborted;
      int waits;
      ahb_transfer(1, address, data, 3'd2, HTRANS_NONSEQ, unused, error, waits, aborted);
      check(!error && !aborted, $sformatf("write of %h to %h gets ERROR", data, address));
    endtask

    task automatic ahb_read(bit [31:0] address, output bit [31:0] data);
      bit error, aborted;
      int waits;
      ahb_transfer(0, address, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
      check(!error && !aborted, $sformatf("read of %h gets ERROR", address));
    endtask

    task automatic ahb_expect(bit [31:0] address, bit [31:0] mask, bit [31:0] expected, string what);
      bit [31:0] data;
      ahb_read(address, data);
      check((data & mask) === (expected & mask),
            $sformatf("%s at %h: expected %h, got %h (mask %h)", what, address, expected, data, mask));
    endtask

    task automatic fab_cycles(int n);
      repeat (n) fab_step();
    endtask

    task automatic core_cycles(int n);
      repeat (n) @(posedge core_clk);
      fab_step();
    endtask

    // CONTEXT MEMORY AND SEEDS
    task automatic ctx_store(int index, bit [127:0] word);
      for (int part = 0; part < 4; part++) begin
        bit [31:0] data;
        data = word[32 * part +: 32];
        if (model.ctx_known[index][part] && model.ctx_mem[index][32 * part +: 32] == data)
          continue;
        ahb_write(CTX_BASE + 16 * index + 4 * part, data);
        model.host_ctx_write(index, part, data);
      end
    endtask

    task automatic seed_store(int unit, int index, bit [31:0] data);
      ahb_write(SEED_BASE + 32'h400 * unit + 4 * index, data);
      model.host_seed_write(unit, index, data);
    endtask

    task automatic seed_load(bit used [SEED_WORDS]);
      for (int i = 0; i < SEED_WORDS; i++)
        if (used[i])
          for (int unit = 0; unit < SU_UNITS; unit++)
            if (!model.seed_known[unit][i] || model.seed[unit][i] != seed_formula(i))
              seed_store(unit, i, seed_formula(i));
    endtask

    // A copy of the model runs the contexts first to find the seed words that they read.
    function automatic void seed_usage(ctx_t list [$], bit [127:0] beats [$], output bit used [SEED_WORDS]);
      sarangi_model probe;
      probe = new model;
      probe.collect_seeds = 1;
      foreach (probe.seed_used[i])
        probe.seed_used[i] = 0;
      foreach (list[n])
        probe.apply(ctx_pack(list[n]), beats, -1, n);
      used = probe.seed_used;
    endfunction

    task automatic seeds_for(ctx_t list [$], bit [127:0] beats [$] = {});
      bit used [SEED_WORDS];
      seed_usage(list, beats, used);
      seed_load(used);
    endtask

    // SEQUENCES
    int last_cycles;
    longint last_window;

    task automatic wait_done(int limit_fab_cycles);
      bit [31:0] status;
      int spent;
      spent = 0;
      forever begin
        ahb_read(REG_STATUS, status);
        if (status[1] && !status[0])
          break;
        fab_cycles(4);
        spent += 12;
        if (spent > limit_fab_cycles) begin
          check(0, $sformatf("sequence not done after %0d fab_clk cycles (STATUS %h)", spent, status));
          break;
        end
      end
    endtask

    task automatic start_sequence(int first, int last, bit [127:0] beats [$]);
      bit [127:0] model_beats [$];
      model_beats = beats;
      void'(model.run_sequence(first, last, model_beats));
      foreach (beats[i])
        in_queue.push_back(beats[i]);
      ahb_write(REG_SEQ, {16'h0, last[7:0], first[7:0]});
      seq_active = 1;
      ahb_write(REG_CTRL, 32'h1);
    endtask

    task automatic finish_sequence(int limit_fab_cycles);
      bit [31:0] cycles;
      wait_done(limit_fab_cycles);
      check(model.egress.size() == 0,
            $sformatf("sequence done with %0d egress beats still expected", model.egress.size()));
      check(in_queue.size() == 0,
            $sformatf("sequence done with %0d ingress beats not taken", in_queue.size()));
      seq_active = 0;
      ahb_write(REG_CTRL, 32'h2);
      ahb_read(REG_CYCLES, cycles);
      last_cycles = cycles;
      ahb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after clearing done");
    endtask

    task automatic run_sequence(int first, int last, bit [127:0] beats [$], int limit_fab_cycles = 40000);
      longint started;
      started = core_cycle;
      start_sequence(first, last, beats);
      finish_sequence(limit_fab_cycles);
      last_window = core_cycle - started;
      check(longint'(last_cycles) <= last_window,
            $sformatf("CYCLES %0d exceeds the %0d core cycles the bench saw", last_cycles, last_window));
    endtask

    task automatic run_contexts(ctx_t list [$], bit [127:0] beats [$], int first = 0,
                                int limit_fab_cycles = 40000);
      foreach (list[n])
        ctx_store((first + n) % CTX_WORDS, ctx_pack(list[n]));
      run_sequence(first, (first + list.size() - 1) % CTX_WORDS, beats, limit_fab_cycles);
    endtask

    // CONTEXT BUILDERS
    function automatic ctx_t ctx_ingress(int part, int first_word, int beats);
      ctx_t c;
      c = ctx_none();
      c.in_part  = part;
      c.in_beats = beats;
      c.in_base  = first_word / 4;
      return c;
    endfunction

    function automatic ctx_t ctx_egress(bit [7:0] order, int parts, int first_word, int beats);
      ctx_t c;
      c = ctx_none();
      c.out_order = order;
      c.out_parts = parts - 1;
      c.out_beats = beats;
      c.out_base  = first_word / 4;
      return c;
    endfunction

    // Words go in through ingress contexts of at most 62 beats. first_word must be a multiple of four.
    task automatic add_load(int part, int first_word, bit [63:0] words [$], ref ctx_t list [$],
                            ref bit [127:0] beats [$]);
      int done;
      done = 0;
      if (words.size() % 2)
        words.push_back(data_gen.word());
      while (done < words.size()) begin
        int n;
        n = words.size() - done;
        if (n > 124)
          n = 124;
        list.push_back(ctx_ingress(part, (first_word + done) % WORDS, n / 2));
        for (int i = 0; i < n; i += 2)
          beats.push_back({words[done + i + 1], words[done + i]});
        done += n;
      end
    endtask

    function automatic void random_words(int n, ref bit [63:0] words [$]);
      words.delete();
      for (int i = 0; i < n; i++)
        words.push_back(data_gen.word());
    endfunction

    // Loads run as sequences of their own, so that a load never shares a context with a kernel.
    task automatic load_random(bit [3:0] parts, int first_word, int n);
      ctx_t list [$];
      bit [127:0] beats [$];
      bit [63:0] words [$];
      for (int p = 0; p < PARTS; p++)
        if (parts[p]) begin
          random_words(n, words);
          add_load(p, first_word, words, list, beats);
        end
      run_contexts(list, beats, 0);
    endtask

    task automatic load_words(int part, int first_word, bit [63:0] words [$]);
      ctx_t list [$];
      bit [127:0] beats [$];
      add_load(part, first_word, words, list, beats);
      run_contexts(list, beats, 0);
    endtask

    // Every listed partition sends words [first_word, first_word + n) in one sequence.
    task automatic check_words(bit [3:0] parts, int first_word, int n);
      ctx_t list [$];
      bit [127:0] none [$];
      bit [7:0] order;
      int count;
      order = 0;
      count = 0;
      for (int p = 0; p < PARTS; p++)
        if (parts[p]) begin
          order[2 * count +: 2] = p;
          count++;
        end
      for (int done = 0; done < n; done += 126) begin
        int beats;
        beats = (n - done > 126) ? 63 : (n - done + 1) / 2;
        list.push_back(ctx_egress(order, count, first_word + done, beats));
      end
      run_contexts(list, none, 0);
    endtask

    // Registers r0..r15 of every lane of the listed partitions go to words [first_word, first_word + 16).
    task automatic check_registers(bit [3:0] parts, int first_word);
      ctx_t list [$];
      bit [127:0] none [$];
      ctx_t c;
      c = ctx_none();
      c.op        = OP_MOVE;
      c.src_a     = 1;
      c.reg_step  = 1;
      c.count     = 16;
      c.r_base    = first_word;
      c.lane_off  = 8;
      c.part_mask = parts;
      list.push_back(c);
      run_contexts(list, none, 0);
      check_words(parts, first_word, 16);
    endtask

    // Registers r0..r15 of every lane take the samples of words [first_word, first_word + 16).
    task automatic fill_registers(bit [3:0] parts, int first_word);
      ctx_t list [$];
      bit [127:0] none [$];
      ctx_t c;
      c = ctx_none();
      c.op        = OP_MOVE;
      c.dst       = 1;
      c.reg_step  = 1;
      c.count     = 16;
      c.a_base    = first_word;
      c.a_stride  = 1;
      c.lane_off  = 8;
      c.part_mask = parts;
      list.push_back(c);
      run_contexts(list, none, 0);
    endtask

    function automatic bit [31:0] sample(int re, int im);
      return {im[15:0], re[15:0]};
    endfunction

    function automatic int pick(int values [$]);
      return values[data_gen.below(values.size())];
    endfunction

    // RESETS
    task automatic reset_all();
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      ahb_idle();
      bus_addr  = '0;
      bus_wdata = '0;
      repeat (12) @(posedge core_clk);
      #(0.13);
      core_rst_n = 1'b1;
      @(posedge fab_clk);
      #(0.21);
      fab_rst_n = 1'b1;
      fab_cycles(10);
    endtask

    // Core reset drops every beat inside the design and leaves the banks and registers uncertain,
    // unless it falls while the core is idle, when it cuts no access and they are kept.
    task automatic pulse_core_reset(int core_edges, bit idle = 0);
      #(0.29);
      core_rst_n = 1'b0;
      in_queue.delete();
      seq_active = 0;
      if (!idle)
        model.forget_all();
      repeat (core_edges) @(posedge core_clk);
      @(posedge fab_clk);
      #(0.31);
      core_rst_n = 1'b1;
    endtask

    // TESTS
    function automatic real percent(longint work, longint cycles);
      if (cycles <= 0)
        return 0.0;
      return 100.0 * real'(work) / real'(cycles);
    endfunction

    function automatic bit [127:0] random_beat();
      return {data_gen.next(), data_gen.next(), data_gen.next(), data_gen.next()};
    endfunction

    function automatic void random_beats(int n, ref bit [127:0] beats [$]);
      for (int i = 0; i < n; i++)
        beats.push_back(random_beat());
    endfunction

    // WORKLOAD
    task automatic test_workload();
      ctx_t kernel;
      ctx_t list [$];
      bit [127:0] beats [$];
      longint macs;

      for (int p = 0; p < PARTS; p++)
        load_random(4'b1 << p, 0, 776);

      // y times conj(p) over 1,000 samples a lane, 32 products a result
      kernel = ctx_none();
      kernel.op        = OP_MUL;
      kernel.conj_b    = 1;
      kernel.shift     = 21;
      kernel.count     = 1000;
      kernel.group     = 31;
      kernel.a_base    = 0;
      kernel.a_stride  = 1;
      kernel.b_base    = 256;
      kernel.b_stride  = 1;
      kernel.r_base    = 904;
      kernel.lane_off  = 16;
      kernel.part_mask = 4'hf;

      macs = model.macs;
      list.push_back(kernel);
      run_contexts(list, beats, 16);
      macs = model.macs - macs;
      check(last_cycles >= int'(kernel.count),
            $sformatf("CYCLES %0d is below the %0d elements of one lane", last_cycles, kernel.count));
      $display("FIGURE mac_rate_pct %0.2f", percent(macs, longint'(ALL_LANES) * last_cycles));
      $display("FIGURE cycles %0d", last_cycles);
      check(percent(macs, longint'(ALL_LANES) * last_cycles) >= MAC_RATE_PCT,
            $sformatf("MAC rate %0.2f%% is below %0.0f%%", percent(macs, longint'(ALL_LANES) * last_cycles),
                      MAC_RATE_PCT));
      check_words(4'hf, 904, 32);

      // the same kernel four times, ingress into each partition in turn
      list.delete();
      beats.delete();
      for (int p = 0; p < PARTS; p++) begin
        ctx_t c;
        c = kernel;
        c.in_part  = p;
        c.in_beats = 63;
        c.in_base  = 776 / 4;
        list.push_back(c);
        random_beats(63, beats);
      end
      macs = model.macs;
      run_contexts(list, beats, 16);
      macs = model.macs - macs;
      check(last_cycles >= PARTS * int'(kernel.count),
            $sformatf("CYCLES %0d is below the %0d elements of one lane", last_cycles, PARTS * kernel.count));
      $display("FIGURE mac_rate_ingress_pct %0.2f", percent(macs, longint'(ALL_LANES) * last_cycles));
      check_words(4'hf, 776, 126);
      check_words(4'hf, 904, 32);

      // Operand B from the register file costs no bank read. Stream B points into the bank of
      // stream A, so a lane that read it anyway would need more reads than the bank serves.
      fill_registers(4'hf, 0);
      list.delete();
      beats.delete();
      kernel.src_b    = 1;
      kernel.reg_step = 1;
      kernel.b_base   = 64;
      kernel.r_base   = 968;
      list.push_back(kernel);
      macs = model.macs;
      run_contexts(list, beats, 16);
      macs = model.macs - macs;
      $display("MAC rate with operand B from the register file %0.2f%%",
               percent(macs, longint'(ALL_LANES) * last_cycles));
      check(percent(macs, longint'(ALL_LANES) * last_cycles) >= MAC_RATE_PCT,
            $sformatf("MAC rate with operand B from the register file %0.2f%% is below %0.0f%%",
                      percent(macs, longint'(ALL_LANES) * last_cycles), MAC_RATE_PCT));
      check_words(4'hf, 968, 32);
    endtask

    // RECIPROCALS
    function automatic bit [31:0] recip_input();
      int kind;
      int im;
      im = data_gen.next();
      kind = data_gen.below(8);
      case (kind)
        0: return sample(0, im);
        1: return sample(-1 - data_gen.below(32768), im);
        2: return sample(1 + data_gen.below(15), im);
        3: return sample(32767 - data_gen.below(4), im);
        default: return sample(1 + (data_gen.below(32767) >> data_gen.below(15)), im);
      endcase
    endfunction

    task automatic test_recip();
      bit [63:0] words [$];
      ctx_t list [$];
      ctx_t c;
      bit [127:0] none [$];
      longint results;
      int shifts [4];

      // words 0..31: x in [8192, 32767] for the rate kernels; words 32..95: x of every kind
      for (int p = 0; p < PARTS; p++) begin
        words.delete();
        for (int i = 0; i < 32; i++)
          words.push_back({sample(8192 + data_gen.below(24576), data_gen.next()),
                           sample(8192 + data_gen.below(24576), data_gen.next())});
        for (int i = 0; i < 64; i++)
          words.push_back({recip_input(), recip_input()});
        load_words(p, 0, words);
      end

      // RECIP rate, each register replaced by its own reciprocal every 16 elements
      fill_registers(4'hf, 0);
      c = ctx_none();
      c.op        = OP_RECIP;
      c.src_a     = 1;
      c.reg_step  = 1;
      c.count     = 1000;
      c.shift     = 28;
      c.part_mask = 4'hf;
      list.push_back(c);
      seeds_for(list, none);
      results = model.unit_results;
      run_contexts(list, none, 16);
      results = model.unit_results - results;
      check(2 * last_cycles >= results,
            $sformatf("CYCLES %0d is below %0d results at two a cycle", last_cycles, results));
      $display("FIGURE recip_rate_pct %0.2f", percent(4 * results, longint'(ALL_LANES) * last_cycles));
      check(percent(4 * results, longint'(ALL_LANES) * last_cycles) >= UNIT_RATE_PCT,
            $sformatf("RECIP rate %0.2f%% is below %0.0f%%", percent(4 * results, longint'(ALL_LANES) * last_cycles),
                      UNIT_RATE_PCT));
      check_registers(4'hf, 512);

      // RSQRT rate
      fill_registers(4'hf, 16);
      list.delete();
      c.op    = OP_RSQRT;
      c.shift = 21;
      list.push_back(c);
      seeds_for(list, none);
      results = model.unit_results;
      run_contexts(list, none, 16);
      results = model.unit_results - results;
      check(2 * last_cycles >= results,
            $sformatf("CYCLES %0d is below %0d results at two a cycle", last_cycles, results));
      $display("FIGURE rsqrt_rate_pct %0.2f", percent(4 * results, longint'(ALL_LANES) * last_cycles));
      check(percent(4 * results, longint'(ALL_LANES) * last_cycles) >= UNIT_RATE_PCT,
            $sformatf("RSQRT rate %0.2f%% is below %0.0f%%", percent(4 * results, longint'(ALL_LANES) * last_cycles),
                      UNIT_RATE_PCT));
      check_registers(4'hf, 528);

      // every result of four batches moved out through the banks
      shifts = '{15, 20, 9, 27};
      list.delete();
      for (int b = 0; b < 4; b++) begin
        ctx_t move;
        c = ctx_none();
        c.op        = b[0] ? OP_RSQRT : OP_RECIP;
        c.shift     = shifts[b];
        c.rot_a     = (b == 2) ? 2'd2 : 2'd0;
        c.conj_a    = (b == 3);
        c.group     = b[0] ? 5'd7 : 5'd0;
        c.a_base    = 32 + 16 * b;
        c.a_stride  = 1;
        c.lane_off  = 8;
        c.count     = 16;
        c.reg_step  = 1;
        c.reg_d     = 3 * b;
        c.part_mask = 4'hf;
        list.push_back(c);
        move = ctx_none();
        move.op        = OP_MOVE;
        move.src_a     = 1;
        move.reg_step  = 1;
        move.reg_s     = 3 * b;
        move.count     = 16;
        move.r_base    = 640 + 16 * b;
        move.lane_off  = 8;
        move.part_mask = 4'hf;
        list.push_back(move);
      end
      seeds_for(list, none);
      run_contexts(list, none, 16);
      check_words(4'hf, 640, 64);

      // first products that end next to a carry into their kept half, on both units
      near_carry_kernels();
    endtask

    // Only the upper bits of each Newton product are kept (bits 31:16 of the first, 32:15 of
    // the second for RECIP and 32:16 for RSQRT), so a carry-save fault worth a few low bits
    // only shows when the dropped bits lie within 128 of a carry. The shift is chosen so that
    // Y keeps all but the lowest bit of R.
    function automatic bit near_carry(bit rsqrt, bit second, bit [15:0] x);
      int p;
      longint mant;
      longint seed;
      longint product;
      bit [31:0] word;
      p = leading_one(x);
      mant = longint'(x) << (15 - p);
      word = seed_formula(seed_index(rsqrt, x));
      seed = rsqrt ? word[31:16] : word[15:0];
      product = rsqrt ? seed * seed : mant * seed;
      if (second && !rsqrt) begin
        product = seed * (65536 - ((product >> 16) & 16'hffff));
        return product[14:0] >= 15'h7f80 || product[14:0] < 15'h0080;
      end
      if (second)
        product = (p % 2 ? 2 * mant : mant) * ((product >> 16) & 16'hffff);
      return product[15:0] >= 16'hff80 || product[15:0] < 16'h0080;
    endfunction

    function automatic void near_carry_inputs(bit rsqrt, bit second, int low, int high, int n,
                                              ref bit [31:0] samples [$]);
      bit [15:0] found [$];
      for (int x = low; x <= high; x++)
        if (near_carry(rsqrt, second, x))
          found.push_back(x);
      found.shuffle();
      for (int i = 0; i < n; i++)
        samples.push_back(sample(found[i % found.size()], data_gen.next()));
    endfunction

    // Every lane of every partition gets the same inputs in the same order, so each input
    // reaches both units.
    task automatic near_carry_kernels();
      bit [31:0] samples [$];
      bit [63:0] words [$];
      ctx_t list [$];
      ctx_t c;
      ctx_t move;
      bit [127:0] none [$];

      // first product: RECIP of x in [16384, 32767] (shift 29), RSQRT of x in [4096, 16383]
      // (shift 21); second product: RECIP as before, RSQRT of x in [16384, 32767] (shift 22)
      near_carry_inputs(0, 0, 16384, 32767, 64, samples);
      near_carry_inputs(1, 0, 4096, 16383, 48, samples);
      near_carry_inputs(0, 1, 16384, 32767, 32, samples);
      near_carry_inputs(1, 1, 16384, 32767, 80, samples);
      for (int i = 0; i < samples.size(); i += 2)
        words.push_back({samples[i + 1], samples[i]});
      for (int p = 0; p < PARTS; p++)
        load_words(p, 96, words);

      for (int b = 0; b < 14; b++) begin
        c = ctx_none();
        c.op        = (b < 4 || b == 7 || b == 8) ? OP_RECIP : OP_RSQRT;
        c.shift     = (b < 4 || b == 7 || b == 8) ? 5'd29 : (b < 7) ? 5'd21 : 5'd22;
        c.a_base    = 96 + 8 * b;
        c.a_stride  = 1;
        c.count     = 16;
        c.reg_step  = 1;
        c.part_mask = 4'hf;
        list.push_back(c);
        move = ctx_none();
        move.op        = OP_MOVE;
        move.src_a     = 1;
        move.reg_step  = 1;
        move.count     = 16;
        move.r_base    = 704 + 16 * b;
        move.lane_off  = 8;
        move.part_mask = 4'hf;
        list.push_back(move);
      end
      seeds_for(list, none);
      run_contexts(list, none, 16);
      check_words(4'hf, 704, 224);
    endtask

    // BANK CONFLICTS
    task automatic test_conflict();
      ctx_t list [$];
      ctx_t c;
      bit [127:0] beats [$];

      load_random(4'b0011, 0, 384);
      load_random(4'b0011, 512, 128);

      // both operands in bank 0
      c = ctx_none();
      c.op        = OP_MUL;
      c.conj_b    = 1;
      c.shift     = 17;
      c.count     = 100;
      c.group     = 3;
      c.a_base    = 0;
      c.a_stride  = 1;
      c.b_base    = 128;
      c.b_stride  = 1;
      c.r_base    = 512;
      c.lane_off  = 20;
      c.part_mask = 4'b0011;
      list.push_back(c);

      // unequal strides, still one bank
      c.conj_a   = 1;
      c.conj_b   = 0;
      c.rot_a    = 1;
      c.shift    = 15;
      c.count    = 33;
      c.group    = 0;
      c.a_stride = 3;
      c.b_stride = 2;
      c.r_base   = 548;
      list.push_back(c);

      // ingress takes the bank of operand B
      c = ctx_none();
      c.op        = OP_MUL;
      c.shift     = 18;
      c.count     = 200;
      c.group     = 15;
      c.a_base    = 256;
      c.a_stride  = 1;
      c.b_base    = 0;
      c.b_stride  = 1;
      c.r_base    = 588;
      c.lane_off  = 10;
      c.part_mask = 4'b0011;
      c.in_part   = 1;
      c.in_beats  = 48;
      c.in_base   = 160 / 4;
      list.push_back(c);
      random_beats(48, beats);

      // ingress into the bank that holds both operands
      c = ctx_none();
      c.op        = OP_MUL;
      c.conj_b    = 1;
      c.shift     = 16;
      c.count     = 100;
      c.group     = 3;
      c.a_base    = 0;
      c.a_stride  = 1;
      c.b_base    = 128;
      c.b_stride  = 1;
      c.r_base    = 606;
      c.lane_off  = 20;
      c.part_mask = 4'b0011;
      c.in_part   = 0;
      c.in_beats  = 16;
      c.in_base   = 224 / 4;
      list.push_back(c);
      random_beats(16, beats);

      run_contexts(list, beats, 16);
      check_words(4'b0011, 512, 128);
      check_words(4'b0011, 160, 96);
    endtask

    // ELEMENT-WISE KERNELS
    task automatic test_eltwise();
      ctx_t list [$];
      ctx_t c;
      bit [127:0] beats [$];

      load_random(4'hf, 0, 96);
      load_random(4'hf, 256, 96);
      load_random(4'hf, 512, 64);
      load_random(4'hf, 768, 192);

      // 61 products a lane, one result each, ingress into the result bank of partition 0
      c = ctx_none();
      c.op        = OP_MUL;
      c.shift     = 15;
      c.count     = 61;
      c.a_base    = 0;
      c.a_stride  = 1;
      c.b_base    = 256;
      c.b_stride  = 1;
      c.r_base    = 512;
      c.lane_off  = 31;
      c.part_mask = 4'hf;
      c.in_part   = 0;
      c.in_beats  = 63;
      c.in_base   = 640 / 4;
      list.push_back(c);

      c.op       = OP_ABS2;
      c.rot_a    = 3;
      c.shift    = 16;
      c.r_base   = 768;
      c.in_part  = 2;
      list.push_back(c);

      c.op       = OP_MOVE;
      c.conj_a   = 1;
      c.rot_a    = 2;
      c.shift    = 0;
      c.r_base   = 830;
      c.in_part  = 1;
      list.push_back(c);

      c.op       = OP_MUL;
      c.conj_a   = 1;
      c.conj_b   = 1;
      c.rot_a    = 1;
      c.shift    = 14;
      c.group    = 2;
      c.a_stride = 2;
      c.r_base   = 892;
      c.in_part  = 3;
      list.push_back(c);

      for (int i = 0; i < 4; i++)
        random_beats(63, beats);
      run_contexts(list, beats, 16);

      check_words(4'hf, 512, 64);
      check_words(4'hf, 640, 126);
      check_words(4'hf, 768, 192);

      // Ingress fills the result bank of one partition at a time for longer than its lanes run.
      // Thirteen results make six words and a lone last word, so the last element finds all six
      // queue entries reserved and must wait for a write.
      list.delete();
      beats.delete();
      for (int p = 0; p < PARTS; p++) begin
        c = ctx_none();
        c.op        = OP_MUL;
        c.shift     = 15;
        c.count     = 13;
        c.a_base    = 0;
        c.a_stride  = 1;
        c.b_base    = 256;
        c.b_stride  = 1;
        c.r_base    = 576 + 14 * p;
        c.lane_off  = 7;
        c.part_mask = 4'hf;
        c.in_part   = p;
        c.in_beats  = 63;
        c.in_base   = 640 / 4;
        list.push_back(c);
        random_beats(63, beats);
      end
      run_contexts(list, beats, 16);
      check_words(4'hf, 576, 56);
      check_words(4'hf, 640, 126);
    endtask

    // EGRESS ORDER
    task automatic test_egress_order();
      ctx_t list [$];
      ctx_t c;
      bit [127:0] beats [$];

      load_random(4'hf, 0, 80);

      // partition 2 goes first, and ingress into its egress bank holds its reads back
      c = ctx_egress(8'b01_11_00_10, 4, 0, 40);
      c.in_part  = 2;
      c.in_beats = 63;
      c.in_base  = 128 / 4;
      list.push_back(c);
      random_beats(63, beats);
      list.push_back(ctx_egress(8'b00_11_01_01, 4, 0, 10));
      list.push_back(ctx_egress(8'b00_00_00_11, 1, 16, 1));
      out_stall_pct = 40;
      run_contexts(list, beats, 16);
      out_stall_pct = 0;
      check_words(4'b0100, 128, 126);

      // out_ready held low until every queue is full
      list.delete();
      beats.delete();
      c.in_base = 0;
      c.in_beats = 0;
      c.out_order = 8'b00_01_10_11;
      list.push_back(c);
      foreach (list[n])
        ctx_store(16 + n, ctx_pack(list[n]));
      out_hold = 1;
      start_sequence(16, 16, beats);
      core_cycles(300);
      out_hold = 0;
      finish_sequence(40000);
    endtask

    // NEIGHBOUR LINKS
    task automatic test_links();
      ctx_t list [$];
      ctx_t c;
      bit [127:0] beats [$];

      load_random(4'hf, 0, 128);
      load_random(4'hf, 256, 64);
      load_random(4'hf, 384, 64);

      c = ctx_none();
      c.op        = OP_LINK_EAST;
      c.part_mask = 4'hf;
      c.count     = 40;
      c.a_base    = 0;
      c.r_base    = 256;
      c.in_part   = 1;
      c.in_beats  = 20;
      c.in_base   = 512 / 4;
      list.push_back(c);
      random_beats(20, beats);

      // partitions 0 and 2 receive although they are not in the mask
      c = ctx_none();
      c.op        = OP_LINK_WEST;
      c.part_mask = 4'b1010;
      c.count     = 33;
      c.a_base    = 8;
      c.r_base    = 384;
      list.push_back(c);

      // senders without a neighbour in that direction
      c.op        = OP_LINK_EAST;
      c.part_mask = 4'b1000;
      c.count     = 10;
      c.a_base    = 0;
      c.r_base    = 300;
      list.push_back(c);
      c.op        = OP_LINK_WEST;
      c.part_mask = 4'b0001;
      c.r_base    = 400;
      list.push_back(c);

      c.op        = OP_LINK_EAST;
      c.part_mask = 4'b0101;
      c.count     = 64;
      c.a_base    = 64;
      c.r_base    = 448;
      list.push_back(c);

      c.part_mask = 4'b0010;
      c.count     = 100;
      c.a_base    = 0;
      c.r_base    = 600;
      list.push_back(c);

      // ingress into the receiver's bank holds its writes back, so its ready falls
      c.part_mask = 4'b0001;
      c.count     = 60;
      c.r_base    = 640;
      c.in_part   = 1;
      c.in_beats  = 40;
      c.in_base   = 560 / 4;
      list.push_back(c);
      random_beats(40, beats);

      // the same for every sender, east and then west, with egress reads from the sender's bank
      for (int r = 0; r < PARTS; r++) begin
        for (int east = 1; east >= 0; east--) begin
          int sender;
          if ((east && r == 0) || (!east && r == PARTS - 1))
            continue;
          sender = east ? r - 1 : r + 1;
          c = ctx_none();
          c.op        = east ? OP_LINK_EAST : OP_LINK_WEST;
          c.part_mask = 4'b1 << sender;
          c.count     = 40;
          c.a_base    = 0;
          c.r_base    = east ? 828 : 932;
          c.in_part   = r;
          c.in_beats  = 30;
          c.in_base   = east ? 768 / 4 : 872 / 4;
          c.out_order = sender;
          c.out_beats = 30;
          c.out_base  = 64 / 4;
          list.push_back(c);
          random_beats(30, beats);
        end
      end

      in_gap_pct = 30;
      out_stall_pct = 30;
      run_contexts(list, beats, 16);
      in_gap_pct = 0;
      out_stall_pct = 0;
      check_words(4'hf, 256, 64);
      check_words(4'hf, 384, 64);
      check_words(4'b1010, 448, 64);
      check_words(4'b0010, 512, 40);
      check_words(4'b0100, 600, 100);
      check_words(4'b0010, 560, 140);
      check_words(4'b1110, 768, 100);
      check_words(4'b0111, 872, 100);

      // Short links into a receiver whose bank is held by ingress, so that the last words wait
      // in the sender with nothing behind them.
      list.delete();
      beats.delete();
      for (int east = 1; east >= 0; east--)
        for (int sender = 0; sender < PARTS; sender++) begin
          if ((east && sender == PARTS - 1) || (!east && sender == 0))
            continue;
          for (int n = 1; n <= 8; n++) begin
            c = ctx_none();
            c.op        = east ? OP_LINK_EAST : OP_LINK_WEST;
            c.part_mask = 4'b1 << sender;
            c.count     = n;
            c.a_base    = 0;
            c.r_base    = (east ? 976 : 712) + n * (n - 1) / 2;
            c.in_part   = east ? sender + 1 : sender - 1;
            c.in_beats  = 20;
            c.in_base   = east ? 768 / 4 : 512 / 4;
            list.push_back(c);
            random_beats(20, beats);
          end
        end
      run_contexts(list, beats, 16);
      check_words(4'b1110, 976, 36);
      check_words(4'b0111, 712, 36);
    endtask

    // LINK RATE
    // The words of a link move three in four cycles once it runs, so 60 more words may cost at
    // most a few cycles more than 80. The difference of two runs removes the context's own
    // latency.
    task automatic test_link_rate();
      ctx_t list [$];
      ctx_t c;
      bit [127:0] none [$];
      int cycles [2];

      load_random(4'hf, 0, 128);
      for (int east = 1; east >= 0; east--) begin
        for (int n = 0; n < 2; n++) begin
          list.delete();
          c = ctx_none();
          c.op        = east ? OP_LINK_EAST : OP_LINK_WEST;
          c.part_mask = 4'hf;
          c.count     = 60 * (n + 1);
          c.a_base    = 0;
          c.r_base    = 512;
          list.push_back(c);
          run_contexts(list, none, 16);
          cycles[n] = last_cycles;
        end
        $display("%s links: %0d words in %0d cycles, %0d words in %0d cycles", east ? "east" : "west",
                 60, cycles[0], 120, cycles[1]);
        check(cycles[1] - cycles[0] <= 80 + LINK_RATE_MARGIN,
              $sformatf("%s links take %0d cycles for 60 more words", east ? "east" : "west",
                        cycles[1] - cycles[0]));
        check_words(east ? 4'b1110 : 4'b0111, 512, 120);
      end
    endtask

    // SATURATION AND EDGE VALUES
    function automatic int edge_value();
      int values [$];
      values = '{-32768, -32767, -16384, -2, -1, 0, 1, 2, 16384, 32766, 32767};
      if (data_gen.below(4) == 0)
        return int'($signed(data_gen.next() >> 16));
      return pick(values);
    endfunction

    task automatic test_saturate();
      ctx_t list [$];
      ctx_t c;
      bit [127:0] none [$];
      bit [63:0] words [$];
      bit [3:0] parts;
      int results [4];
      bit [31:0] large_seed;

      parts = 4'b1001;
      for (int p = 0; p < PARTS; p++)
        if (parts[p]) begin
          words.delete();
          // words 0..95: edge values; 128..159: no Q of -32768; 192..223: (-32768, -32768); 224..255: (-32768, 32767)
          for (int i = 0; i < 256; i++) begin
            bit [31:0] s [2];
            for (int h = 0; h < 2; h++) begin
              if (i < 128)
                s[h] = sample(edge_value(), edge_value());
              else if (i < 192) begin
                int q;
                q = edge_value();
                s[h] = sample(edge_value(), (q == -32768) ? -32767 : q);
              end else if (i < 224)
                s[h] = sample(-32768, -32768);
              else
                s[h] = sample(-32768, 32767);
            end
            words.push_back({s[1], s[0]});
          end
          load_words(p, 0, words);
        end
      load_random(parts, 512, 352);

      // writeback saturation
      c = ctx_none();
      c.op        = OP_MUL;
      c.count     = 32;
      c.a_base    = 0;
      c.a_stride  = 1;
      c.b_base    = 64;
      c.b_stride  = 1;
      c.r_base    = 512;
      c.lane_off  = 16;
      c.part_mask = parts;
      list.push_back(c);

      c.conj_a = 1;
      c.conj_b = 1;
      c.rot_a  = 1;
      c.shift  = 15;
      c.group  = 31;
      c.r_base = 544;
      list.push_back(c);

      // right shift rounds toward minus infinity
      c.conj_a = 0;
      c.conj_b = 0;
      c.rot_a  = 2;
      c.shift  = 31;
      c.group  = 7;
      c.r_base = 576;
      list.push_back(c);

      // largest group sums, close to the 16-bit limits after the shift
      c.rot_a  = 0;
      c.a_base = 192;
      c.b_base = 224;
      c.shift  = 21;
      c.group  = 31;
      c.r_base = 608;
      list.push_back(c);
      c.shift  = 20;
      c.r_base = 609;
      list.push_back(c);
      c.conj_b = 1;
      c.rot_a  = 2;
      c.r_base = 610;
      list.push_back(c);

      // negation of -32768 in conjugate and rotations
      c = ctx_none();
      c.op        = OP_MOVE;
      c.count     = 32;
      c.a_base    = 0;
      c.a_stride  = 1;
      c.lane_off  = 16;
      c.part_mask = parts;
      c.conj_a    = 1;
      c.r_base    = 640;
      list.push_back(c);
      c.conj_a = 0;
      c.rot_a  = 1;
      c.r_base = 672;
      list.push_back(c);
      c.conj_a = 1;
      c.rot_a  = 3;
      c.r_base = 704;
      list.push_back(c);

      c.op     = OP_ABS2;
      c.conj_a = 0;
      c.rot_a  = 0;
      c.a_base = 128;
      c.r_base = 736;
      list.push_back(c);
      c.conj_a = 1;
      c.rot_a  = 2;
      c.shift  = 16;
      c.r_base = 768;
      list.push_back(c);

      run_contexts(list, none, 16);

      // reciprocals of zero, negative and extreme inputs
      list.delete();
      results = '{800, 816, 832, 848};
      for (int b = 0; b < 4; b++) begin
        ctx_t move;
        c = ctx_none();
        c.op        = b[0] ? OP_RSQRT : OP_RECIP;
        c.rot_a     = (b == 1) ? 2'd2 : 2'd0;
        c.shift     = (b == 0) ? 5'd15 : (b == 1) ? 5'd10 : (b == 2) ? 5'd31 : 5'd0;
        c.a_base    = 8 * b;
        c.a_stride  = 1;
        c.lane_off  = 8;
        c.count     = 16;
        c.reg_step  = 1;
        c.part_mask = parts;
        list.push_back(c);
        move = ctx_none();
        move.op        = OP_MOVE;
        move.src_a     = 1;
        move.reg_step  = 1;
        move.count     = 16;
        move.r_base    = results[b];
        move.lane_off  = 8;
        move.part_mask = parts;
        list.push_back(move);
      end
      seeds_for(list, none);
      run_contexts(list, none, 32);

      // RSQRT with seed 65,535 at index 240, where t passes 98,304 and e is taken as 0
      words.delete();
      for (int i = 0; i < 8; i++)
        words.push_back({sample(15360 + data_gen.below(64), data_gen.next()),
                         sample(15360 + data_gen.below(64), data_gen.next())});
      for (int p = 0; p < PARTS; p++)
        if (parts[p])
          load_words(p, 256, words);
      list.delete();
      c = ctx_none();
      c.op        = OP_RSQRT;
      c.shift     = 31;
      c.a_base    = 256;
      c.a_stride  = 1;
      c.lane_off  = 4;
      c.count     = 8;
      c.reg_step  = 1;
      c.part_mask = parts;
      list.push_back(c);
      c.op       = OP_RECIP;
      c.shift    = 29;
      c.reg_d    = 8;
      list.push_back(c);
      seeds_for(list, none);
      large_seed = seed_formula(240);
      large_seed[31:16] = 16'hffff;
      for (int unit = 0; unit < SU_UNITS; unit++)
        seed_store(unit, 240, large_seed);
      run_contexts(list, none, 32);
      check_registers(parts, 864);

      check_words(parts, 512, 352);
    endtask

    // HAZARDS
    task automatic test_hazards();
      ctx_t list [$];
      ctx_t c;
      bit [127:0] beats [$];
      bit [127:0] none [$];
      bit [63:0] words [$];

      load_random(4'hf, 0, 64);
      for (int p = 0; p < PARTS; p++) begin
        words.delete();
        // words 64..79: B near 1.0 in Q1.14; 80..127: reciprocal inputs
        for (int i = 0; i < 16; i++)
          words.push_back({sample(12000 + data_gen.below(8000), data_gen.below(8000) - 4000),
                           sample(12000 + data_gen.below(8000), data_gen.below(8000) - 4000)});
        for (int i = 0; i < 48; i++)
          words.push_back({recip_input(), recip_input()});
        load_words(p, 64, words);
      end
      fill_registers(4'hf, 0);

      // element k writes r(5 + k) and element k + 1 reads it at once
      c = ctx_none();
      c.op        = OP_MUL;
      c.src_a     = 1;
      c.reg_s     = 4;
      c.reg_step  = 1;
      c.b_base    = 64;
      c.b_stride  = 1;
      c.dst       = 1;
      c.reg_d     = 5;
      c.count     = 10;
      c.shift     = 14;
      c.lane_off  = 8;
      c.part_mask = 4'hf;
      list.push_back(c);
      run_contexts(list, none, 16);
      check_registers(4'hf, 512);

      // back-to-back shared-unit writes to r3
      list.delete();
      c = ctx_none();
      c.op        = OP_RECIP;
      c.a_base    = 80;
      c.a_stride  = 1;
      c.lane_off  = 4;
      c.count     = 4;
      c.reg_d     = 3;
      c.shift     = 20;
      c.part_mask = 4'hf;
      list.push_back(c);
      seeds_for(list, none);
      run_contexts(list, none, 16);
      check_registers(4'hf, 512);

      list.delete();
      c.op     = OP_RSQRT;
      c.a_base = 88;
      c.count  = 3;
      c.shift  = 18;
      list.push_back(c);
      c.op       = OP_RECIP;
      c.a_base   = 96;
      c.count    = 20;
      c.reg_step = 1;
      c.shift    = 22;
      list.push_back(c);
      seeds_for(list, none);
      run_contexts(list, none, 16);
      check_registers(4'hf, 512);

      // a lane result to r3 right after a reciprocal to r3, read back in a chain
      list.delete();
      c = ctx_none();
      c.op        = OP_RECIP;
      c.a_base    = 110;
      c.lane_off  = 4;
      c.count     = 1;
      c.reg_d     = 3;
      c.shift     = 24;
      c.part_mask = 4'hf;
      list.push_back(c);
      c = ctx_none();
      c.op        = OP_MUL;
      c.src_a     = 1;
      c.reg_s     = 3;
      c.b_base    = 64;
      c.b_stride  = 1;
      c.dst       = 1;
      c.reg_d     = 3;
      c.count     = 3;
      c.shift     = 14;
      c.lane_off  = 8;
      c.part_mask = 4'hf;
      list.push_back(c);
      seeds_for(list, none);
      run_contexts(list, none, 16);
      check_registers(4'hf, 512);

      // ingress pauses after 5 of 20 beats, long after the lanes finish
      list.delete();
      c = ctx_none();
      c.op        = OP_MUL;
      c.b_base    = 64;
      c.b_stride  = 1;
      c.a_stride  = 1;
      c.count     = 4;
      c.dst       = 1;
      c.lane_off  = 8;
      c.part_mask = 4'hf;
      c.in_part   = 1;
      c.in_beats  = 20;
      c.in_base   = 256 / 4;
      list.push_back(c);
      list.push_back(ctx_ingress(2, 256, 10));
      random_beats(30, beats);
      in_pause_at = in_taken + 5;
      in_pause_cycles = 300;
      run_contexts(list, beats, 16);
      in_pause_at = -1;
      check_words(4'b0010, 256, 40);
      check_words(4'b0100, 256, 20);

      // egress of partition 0 held in the top queue while the next context rewrites its words
      list.delete();
      beats.delete();
      list.push_back(ctx_egress(8'b00, 1, 0, 8));
      c = ctx_egress(8'b00_01, 2, 16, 4);
      c.op        = OP_MOVE;
      c.a_base    = 64;
      c.a_stride  = 1;
      c.count     = 16;
      c.lane_off  = 8;
      c.r_base    = 0;
      c.part_mask = 4'b0001;
      list.push_back(c);
      foreach (list[n])
        ctx_store(16 + n, ctx_pack(list[n]));
      out_hold = 1;
      start_sequence(16, 17, beats);
      core_cycles(400);
      out_hold = 0;
      finish_sequence(40000);
      check_words(4'b0001, 0, 16);

      // operand B from the register file, with A from a stream and with A from the same register
      list.delete();
      c = ctx_none();
      c.op        = OP_MUL;
      c.a_base    = 64;
      c.a_stride  = 1;
      c.src_b     = 1;
      c.conj_b    = 1;
      c.reg_s     = 6;
      c.reg_step  = 1;
      c.count     = 16;
      c.group     = 1;
      c.shift     = 14;
      c.r_base    = 384;
      c.lane_off  = 8;
      c.part_mask = 4'hf;
      list.push_back(c);
      c.src_a  = 1;
      c.conj_b = 0;
      c.rot_a  = 1;
      c.group  = 0;
      c.count  = 8;
      c.shift  = 15;
      c.r_base = 388;
      list.push_back(c);
      run_contexts(list, none, 16);
      check_words(4'hf, 384, 16);

      // MAC elements of every count modulo eight between reciprocal kernels, which need more
      // requests than a lane holds credits
      list.delete();
      for (int n = 1; n <= 8; n++) begin
        c = ctx_none();
        c.op        = OP_MOVE;
        c.a_base    = 64;
        c.a_stride  = 1;
        c.count     = 1;
        c.dst       = 1;
        c.reg_d     = 15;
        c.lane_off  = 8;
        c.part_mask = 4'hf;
        list.push_back(c);
        c = ctx_none();
        c.op        = (n % 2) ? OP_RECIP : OP_RSQRT;
        c.a_base    = 80 + 4 * n;
        c.a_stride  = 1;
        c.count     = 6;
        c.reg_step  = 1;
        c.reg_d     = 6 * (n % 2);
        c.shift     = 20;
        c.lane_off  = 4;
        c.part_mask = 4'hf;
        list.push_back(c);
      end
      seeds_for(list, none);
      run_contexts(list, none, 16);
      check_registers(4'hf, 512);
    endtask

    // REGISTER PORT
    task automatic expect_error(bit write, bit [31:0] address, bit [2:0] size, string what);
      bit [31:0] data;
      bit error, aborted;
      int waits;
      ahb_transfer(write, address, 32'hdead_beef, size, HTRANS_NONSEQ, data, error, waits, aborted);
      check(error, $sformatf("%s at %h (size %0d) is answered OKAY", what, address, size));
    endtask

    task automatic wait_irq(bit level, int limit, string what);
      int n;
      n = 0;
      while (irq !== level && n < limit) begin
        fab_step();
        n++;
      end
      check(irq === level, $sformatf("irq not %0d within %0d fab_clk cycles %s", level, limit, what));
    endtask

    task automatic test_ahb();
      bit [31:0] data;
      bit [31:0] parts [4];
      bit error, aborted;
      int waits;
      int idle_waits;
      ctx_t list [$];
      ctx_t c;
      ctx_t late;
      bit [127:0] late_word;
      bit [127:0] none [$];
      bit used [SEED_WORDS];
      int spare [8];

      // reset values and register access
      ahb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
      ahb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after reset");
      ahb_expect(REG_SEQ, 32'hffff, 32'h0, "SEQ after reset");
      ahb_expect(REG_IRQ_EN, 32'h1, 32'h0, "IRQ_EN after reset");
      ahb_expect(REG_CYCLES, 32'hffff_ffff, 32'h0, "CYCLES after reset");
      ahb_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL read");
      ahb_write(REG_SEQ, 32'h0000_a55a);
      ahb_expect(REG_SEQ, 32'hffff, 32'ha55a, "SEQ");
      ahb_write(REG_IRQ_EN, 32'h1);
      ahb_expect(REG_IRQ_EN, 32'h1, 32'h1, "IRQ_EN");
      ahb_write(REG_IRQ_EN, 32'h0);
      ahb_expect(REG_IRQ_EN, 32'h1, 32'h0, "IRQ_EN");
      ahb_write(REG_STATUS, 32'hffff_ffff);
      ahb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after a write");
      ahb_write(REG_CYCLES, 32'h1234_5678);
      ahb_expect(REG_CYCLES, 32'hffff_ffff, 32'h0, "CYCLES after a write");
      ahb_write(REG_ID, 32'h0);
      ahb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");

      // only haddr[15:0] is decoded
      ahb_write(32'habcd_000c, 32'h0000_1234);
      ahb_expect(REG_SEQ, 32'hffff, 32'h1234, "SEQ written through an alias");
      ahb_expect(32'h8000_0000, 32'hffff_ffff, ID_VALUE, "ID through an alias");

      // wrong size and unmapped addresses
      foreach (parts[i])
        parts[i] = 0;
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          expect_error(1, REG_SEQ, size, "write of the wrong size");
          expect_error(0, REG_SEQ, size, "read of the wrong size");
        end
      expect_error(1, 32'h000d, 3'd2, "unaligned write");
      expect_error(1, 32'h000e, 3'd2, "unaligned write");
      expect_error(0, 32'h0002, 3'd2, "unaligned read");
      ahb_expect(REG_SEQ, 32'hffff, 32'h1234, "SEQ after refused writes");
      expect_error(1, 32'h0018, 3'd2, "unmapped write");
      expect_error(0, 32'h0018, 3'd2, "unmapped read");
      expect_error(0, 32'h001c, 3'd2, "unmapped read");
      expect_error(0, 32'h0100, 3'd2, "unmapped read");
      expect_error(1, 32'h0ffc, 3'd2, "unmapped write");
      expect_error(0, 32'h2800, 3'd2, "unmapped read");
      expect_error(1, 32'h3000, 3'd2, "unmapped write");
      expect_error(0, 32'h8000, 3'd2, "unmapped read");
      expect_error(0, 32'hfffc, 3'd2, "unmapped read");

      // IDLE and BUSY get a zero-wait OKAY and do nothing
      ahb_transfer(1, REG_SEQ, 32'h0000_0f0f, 3'd2, HTRANS_IDLE, data, error, waits, aborted);
      check(!error && waits == 0, $sformatf("IDLE transfer: error %0d, %0d wait states", error, waits));
      ahb_transfer(1, REG_SEQ, 32'h0000_0f0f, 3'd2, HTRANS_BUSY, data, error, waits, aborted);
      check(!error && waits == 0, $sformatf("BUSY transfer: error %0d, %0d wait states", error, waits));
      ahb_expect(REG_SEQ, 32'hffff, 32'h1234, "SEQ after IDLE and BUSY");

      // context memory parts
      for (int i = 0; i < 4; i++) begin
        parts[i] = data_gen.next();
        ahb_transfer(1, CTX_BASE + 16 * 7 + 4 * i, parts[i], 3'd2, i[0] ? HTRANS_SEQ : HTRANS_NONSEQ,
                     data, error, waits, aborted);
        check(!error, "context word write gets ERROR");
        model.host_ctx_write(7, i, parts[i]);
      end
      for (int i = 0; i < 4; i++)
        ahb_expect(CTX_BASE + 16 * 7 + 4 * i, 32'hffff_ffff, parts[i], "context word 7");
      parts[2] = ~parts[2];
      ahb_write(CTX_BASE + 16 * 7 + 8, parts[2]);
      model.host_ctx_write(7, 2, parts[2]);
      for (int i = 0; i < 4; i++)
        ahb_expect(CTX_BASE + 16 * 7 + 4 * i, 32'hffff_ffff, parts[i], "context word 7 after a part write");
      ahb_write(CTX_BASE + 32'hffc, 32'h0123_4567);
      model.host_ctx_write(255, 3, 32'h0123_4567);
      ahb_expect(CTX_BASE + 32'hffc, 32'hffff_ffff, 32'h0123_4567, "context word 255 part 3");

      // seed tables, each its own
      seed_store(0, 5, 32'h1111_2222);
      seed_store(1, 5, 32'h3333_4444);
      seed_store(0, 255, 32'h5555_6666);
      seed_store(1, 255, 32'h7777_8888);
      ahb_expect(SEED_BASE + 4 * 5, 32'hffff_ffff, 32'h1111_2222, "seed table 0 word 5");
      ahb_expect(SEED_BASE + 32'h400 + 4 * 5, 32'hffff_ffff, 32'h3333_4444, "seed table 1 word 5");
      ahb_expect(SEED_BASE + 32'h3fc, 32'hffff_ffff, 32'h5555_6666, "seed table 0 word 255");
      ahb_expect(SEED_BASE + 32'h7fc, 32'hffff_ffff, 32'h7777_8888, "seed table 1 word 255");
      ahb_transfer(0, SEED_BASE + 4 * 5, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
      idle_waits = waits;

      // interrupt follows done only while enabled
      load_random(4'hf, 0, 16);
      list.push_back(ctx_egress(8'b11_10_01_00, 4, 0, 4));
      foreach (list[n])
        ctx_store(16 + n, ctx_pack(list[n]));
      start_sequence(16, 16, none);
      wait_done(20000);
      fab_cycles(6);
      check(irq === 1'b0, "irq high while IRQ_EN is 0");
      ahb_write(REG_IRQ_EN, 32'h1);
      wait_irq(1, 6, "after IRQ_EN is set with done");
      ahb_write(REG_CTRL, 32'h2);
      wait_irq(0, 6, "after done is cleared");
      seq_active = 0;
      start_sequence(16, 16, none);
      wait_irq(1, 20000, "at sequence end");
      ahb_expect(REG_STATUS, 32'h3, 32'h2, "STATUS at the interrupt");
      seq_active = 0;
      ahb_write(REG_CTRL, 32'h2);
      wait_irq(0, 6, "after done is cleared");
      ahb_write(REG_IRQ_EN, 32'h0);

      // start while busy is ignored
      list.delete();
      c = ctx_none();
      c.op        = OP_MUL;
      c.count     = 600;
      c.a_base    = 8;
      c.b_base    = 9;
      c.lane_off  = 2;
      c.dst       = 1;
      c.part_mask = 4'hf;
      c.out_order = 8'b00_01_10_11;
      c.out_parts = 3;
      c.out_beats = 4;
      list.push_back(c);
      foreach (list[n])
        ctx_store(16 + n, ctx_pack(list[n]));
      start_sequence(16, 16, none);
      ahb_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.busy during a sequence");
      ahb_write(REG_CTRL, 32'h1);
      finish_sequence(40000);
      core_cycles(700);
      ahb_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after a start while busy");

      // a context word rewritten before the sequence fetches it
      list.delete();
      list.push_back(c);
      list.push_back(ctx_egress(8'b00_01_10_11, 4, 0, 2));
      foreach (list[n])
        ctx_store(16 + n, ctx_pack(list[n]));
      late = ctx_egress(8'b11_10_01_00, 4, 4, 3);
      late_word = ctx_pack(late);
      for (int i = 0; i < 4; i++)
        model.host_ctx_write(17, i, late_word[32 * i +: 32]);
      void'(model.run_sequence(16, 17, none));
      ahb_write(REG_SEQ, {16'h0, 8'd17, 8'd16});
      seq_active = 1;
      ahb_write(REG_CTRL, 32'h1);
      for (int i = 0; i < 4; i++)
        ahb_write(CTX_BASE + 16 * 17 + 4 * i, late_word[32 * i +: 32]);
      finish_sequence(40000);

      // the sequence wraps from word 255 to word 0
      list.delete();
      list.push_back(ctx_egress(8'b00_00_00_10, 1, 0, 2));
      list.push_back(ctx_egress(8'b00_00_00_01, 1, 8, 1));
      run_contexts(list, none, 255);

      // context memory access while the sequencer fetches a word every few cycles
      list.delete();
      for (int n = 0; n < 160; n++) begin
        c = ctx_none();
        c.shift     = data_gen.below(32);
        c.reg_s     = data_gen.below(16);
        c.count     = data_gen.below(1024);
        c.a_base    = data_gen.below(1024);
        c.r_base    = data_gen.below(1024);
        c.part_mask = data_gen.below(16);
        c.rnd_even  = 1;
        list.push_back(c);
      end
      foreach (list[n])
        ctx_store(32 + n, ctx_pack(list[n]));
      start_sequence(32, 191, none);
      for (int i = 0; i < 32; i++) begin
        parts[i % 4] = data_gen.next();
        ahb_write(CTX_BASE + 16 * (200 + i / 4) + 4 * (i % 4), parts[i % 4]);
        model.host_ctx_write(200 + i / 4, i % 4, parts[i % 4]);
        ahb_expect(CTX_BASE + 16 * (32 + 4 * i) + 4 * (i % 4), 32'hffff_ffff,
                   model.ctx_mem[32 + 4 * i][32 * (i % 4) +: 32], "context word read during a sequence");
      end
      finish_sequence(40000);
      for (int i = 0; i < 32; i++)
        ahb_expect(CTX_BASE + 16 * (200 + i / 4) + 4 * (i % 4), 32'hffff_ffff,
                   model.ctx_mem[200 + i / 4][32 * (i % 4) +: 32], "context word written during a sequence");

      // seed table access while every lane runs reciprocals
      load_random(4'hf, 32, 16);
      fill_registers(4'hf, 32);
      list.delete();
      c = ctx_none();
      c.op        = OP_RECIP;
      c.src_a     = 1;
      c.reg_step  = 1;
      c.count     = 300;
      c.shift     = 28;
      c.part_mask = 4'hf;
      list.push_back(c);
      foreach (list[n])
        ctx_store(16 + n, ctx_pack(list[n]));
      seeds_for(list, none);
      start_sequence(16, 16, none);
      core_cycles(60);
      for (int i = 0; i < 6; i++) begin
        int index;
        index = data_gen.below(SEED_WORDS);
        if (i % 3 == 2) begin
          ahb_transfer(1, SEED_BASE + 32'h400 * (i % 2) + 4 * index, seed_formula(index), 3'd2, HTRANS_NONSEQ,
                       data, error, waits, aborted);
          model.host_seed_write(i % 2, index, seed_formula(index));
        end else begin
          ahb_transfer(0, SEED_BASE + 32'h400 * (i % 2) + 4 * index, 32'h0, 3'd2, HTRANS_NONSEQ,
                       data, error, waits, aborted);
          if (model.seed_known[i % 2][index])
            check(data === model.seed[i % 2][index],
                  $sformatf("seed table %0d word %0d during the kernel: expected %h, got %h",
                            i % 2, index, model.seed[i % 2][index], data));
        end
        check(!error, "seed access during the kernel gets ERROR");
        // Ten core cycles at the arbiter are four fab_clk cycles beyond the idle answer.
        check(waits <= idle_waits + 5,
              $sformatf("seed access during the kernel takes %0d wait states, %0d when idle", waits, idle_waits));
        $display("seed access %0d during the kernel: %0d wait states (idle %0d)", i, waits, idle_waits);
      end

      // words that the kernel does not read get a different value in each table
      seed_usage(list, none, used);
      for (int i = 0; i < 8; i++) begin
        do
          spare[i] = data_gen.below(SEED_WORDS);
        while (used[spare[i]]);
        parts[0] = data_gen.next();
        ahb_transfer(1, SEED_BASE + 32'h400 * (i % 2) + 4 * spare[i], parts[0], 3'd2, HTRANS_NONSEQ,
                     data, error, waits, aborted);
        check(!error, "seed write during the kernel gets ERROR");
        model.host_seed_write(i % 2, spare[i], parts[0]);
      end
      finish_sequence(40000);
      for (int i = 0; i < 8; i++)
        for (int unit = 0; unit < SU_UNITS; unit++)
          if (model.seed_known[unit][spare[i]])
            ahb_expect(SEED_BASE + 32'h400 * unit + 4 * spare[i], 32'hffff_ffff, model.seed[unit][spare[i]],
                       $sformatf("seed table %0d word %0d after writes during the kernel", unit, spare[i]));
      check_registers(4'hf, 512);

      seq_written_while_busy();
    endtask

    // SEQ WRITTEN WHILE BUSY
    // Word 82 waits for its ingress beats while SEQ moves the last word behind it. A sequence that
    // read SEQ.last live would run on through the wrap, and every other word sends a beat from
    // partition 2, where words 80 to 85 send theirs from partition 1.
    task automatic seq_written_while_busy();
      ctx_t c;
      bit [127:0] beats [$];
      bit [127:0] model_beats [$];
      bit [127:0] none [$];
      int bases [6];
      int seen;
      longint started, offered;

      for (int n = 0; n < CTX_WORDS; n++)
        if (n < 80 || n > 85)
          ctx_store(n, ctx_pack(ctx_egress(8'b10, 1, 0, 1)));
      bases = '{0, 4, 8, 12, 32, 36};
      for (int n = 0; n < 6; n++) begin
        c = ctx_egress(8'b01, 1, bases[n], 1);
        if (n == 2) begin
          c.in_part  = 3;
          c.in_beats = 4;
          c.in_base  = 64 / 4;
        end
        ctx_store(80 + n, ctx_pack(c));
      end
      random_beats(4, beats);
      model_beats = beats;
      void'(model.run_sequence(80, 85, model_beats));

      seen = out_seen;
      started = core_cycle;
      ahb_write(REG_SEQ, 32'h0000_5550);
      seq_active = 1;
      ahb_write(REG_CTRL, 32'h1);
      core_cycles(300);
      check(in_ready === 1'b1, "context word 82 is not waiting for its ingress beats");
      ahb_write(REG_SEQ, 32'h0000_5150);
      ahb_expect(REG_SEQ, 32'hffff, 32'h5150, "SEQ written while busy");
      ahb_expect(REG_STATUS, 32'h3, 32'h1, "STATUS before the ingress beats");
      offered = core_cycle;
      foreach (beats[i])
        in_queue.push_back(beats[i]);
      egress_rule = " (a sequence keeps the SEQ range it started with)";
      finish_sequence(40000);
      egress_rule = "";
      $display("SEQ written while busy: %0d egress beats, CYCLES %0d, %0d cycles after the beats were offered",
               out_seen - seen, last_cycles, core_cycle - offered);
      check(out_seen - seen == 6,
            $sformatf("sequence on words 80 to 85 sent %0d egress beats, expected 6 %s", out_seen - seen,
                      "(a SEQ write while busy applies to the next start)"));
      check(longint'(last_cycles) <= core_cycle - started,
            $sformatf("CYCLES %0d exceeds the %0d core cycles the bench saw", last_cycles, core_cycle - started));

      // the next start takes the range written while busy
      seen = out_seen;
      void'(model.run_sequence(80, 81, none));
      seq_active = 1;
      ahb_write(REG_CTRL, 32'h1);
      finish_sequence(40000);
      check(out_seen - seen == 2,
            $sformatf("sequence on words 80 to 81 sent %0d egress beats, expected 2 %s", out_seen - seen,
                      "(a SEQ write while busy applies to the next start)"));
    endtask

    // RESETS ALONE
    function automatic ctx_t traffic_context();
      ctx_t c;
      c = ctx_none();
      c.op        = OP_MUL;
      c.count     = 1000;
      c.group     = 31;
      c.shift     = 20;
      c.a_base    = 0;
      c.b_base    = 1;
      c.lane_off  = 2;
      c.dst       = 1;
      c.reg_step  = 1;
      c.part_mask = 4'hf;
      c.in_part   = 1;
      c.in_beats  = 63;
      c.in_base   = 256 / 4;
      c.out_order = 8'b11_10_01_00;
      c.out_parts = 3;
      c.out_beats = 16;
      c.out_base  = 32 / 4;
      return c;
    endfunction

    task automatic start_traffic(int stall_pct);
      bit [127:0] beats [$];
      load_random(4'hf, 0, 64);
      ctx_store(20, ctx_pack(traffic_context()));
      random_beats(63, beats);
      out_stall_pct = stall_pct;
      start_sequence(20, 20, beats);
    endtask

    task automatic check_reset_values(string what);
      ahb_expect(REG_STATUS, 32'h3, 32'h0, {"STATUS after ", what});
      ahb_expect(REG_SEQ, 32'hffff, 32'h0, {"SEQ after ", what});
      ahb_expect(REG_IRQ_EN, 32'h1, 32'h0, {"IRQ_EN after ", what});
      ahb_expect(REG_CYCLES, 32'hffff_ffff, 32'h0, {"CYCLES after ", what});
    endtask

    // A transfer that meets a core reset ends with its effect and OKAY or with neither.
    task automatic read_back(bit [31:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      bit error, aborted;
      int waits;
      ahb_transfer(0, address, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
      if (error) begin
        fab_cycles(20);
        ahb_transfer(0, address, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
        check(!error, $sformatf("%s: read of %h gets ERROR twice after core reset", what, address));
      end
      check(error || data === expected, $sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
    endtask

    task automatic test_core_reset();
      bit [31:0] old_value, new_value, data;
      bit error, aborted;
      int waits;
      bit [127:0] beats [$];
      ctx_t list [$];

      for (int part = 0; part < 4; part++) begin
        ahb_write(CTX_BASE + 16 * 200 + 4 * part, 32'h2000_0000 + part);
        model.host_ctx_write(200, part, 32'h2000_0000 + part);
      end

      // a write in flight
      for (int trial = 0; trial < 3; trial++) begin
        start_traffic(50);
        core_cycles(150 + 100 * trial);
        old_value = model.ctx_mem[200][32 * trial +: 32];
        new_value = data_gen.next();
        fork
          ahb_transfer(1, CTX_BASE + 16 * 200 + 4 * trial, new_value, 3'd2, HTRANS_NONSEQ,
                       data, error, waits, aborted);
          begin
            fab_cycles(2 + trial);
            pulse_core_reset(3);
          end
        join
        $display("core reset trial %0d: write answered %s after %0d wait states", trial,
                 error ? "ERROR" : "OKAY", waits);
        model.host_ctx_write(200, trial, error ? old_value : new_value);
        read_back(CTX_BASE + 16 * 200 + 4 * trial, error ? old_value : new_value, "write across core reset");
        check_reset_values("core reset");
      end

      // a read in flight
      for (int trial = 0; trial < 2; trial++) begin
        start_traffic(50);
        core_cycles(200);
        fork
          ahb_transfer(0, CTX_BASE + 16 * 200 + 12, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
          begin
            fab_cycles(2 + trial);
            pulse_core_reset(2);
          end
        join
        $display("core reset read trial %0d: answered %s", trial, error ? "ERROR" : "OKAY");
        check(error || data === model.ctx_mem[200][127:96],
              $sformatf("read across core reset returns %h, expected %h", data, model.ctx_mem[200][127:96]));
        fab_cycles(20);
        check_reset_values("core reset");
      end

      // an AHB write and an ingress beat in the first cycle after the reset ends
      start_traffic(50);
      core_cycles(300);
      pulse_core_reset(4);
      new_value = data_gen.next();
      old_value = model.ctx_mem[200][31:0];
      in_queue.push_back(random_beat());
      ahb_transfer(1, CTX_BASE + 16 * 200, new_value, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
      $display("write in the first cycle after core reset answered %s", error ? "ERROR" : "OKAY");
      model.host_ctx_write(200, 0, error ? old_value : new_value);
      read_back(CTX_BASE + 16 * 200, error ? old_value : new_value, "write after core reset");
      core_cycles(100);
      check(in_queue.size() == 1, "ingress beat taken while no context asks for it");

      // the waiting beat is the first beat of the next ingress context
      beats = in_queue;
      list.push_back(ctx_ingress(3, 256, 1));
      list.push_back(ctx_egress(8'b11, 1, 256, 1));
      foreach (list[n])
        ctx_store(16 + n, ctx_pack(list[n]));
      void'(model.run_sequence(16, 17, beats));
      ahb_write(REG_SEQ, {16'h0, 8'd17, 8'd16});
      seq_active = 1;
      ahb_write(REG_CTRL, 32'h1);
      finish_sequence(40000);

      // normal operation afterwards
      start_traffic(20);
      finish_sequence(40000);

      // back-to-back writes, with the core reset falling while the second waits for the first
      // handshake to return
      for (int part = 0; part < 2; part++) begin
        ahb_write(CTX_BASE + 16 * 201 + 4 * part, 32'h3000_0000 + part);
        model.host_ctx_write(201, part, 32'h3000_0000 + part);
      end
      for (int trial = 0; trial < 6; trial++) begin
        bit [31:0] written [2];
        bit [31:0] kept [2];
        bit refused [2];
        fork
          for (int part = 0; part < 2; part++) begin
            written[part] = data_gen.next();
            kept[part] = model.ctx_mem[201][32 * part +: 32];
            ahb_transfer(1, CTX_BASE + 16 * 201 + 4 * part, written[part], 3'd2, HTRANS_NONSEQ,
                         data, refused[part], waits, aborted);
          end
          begin
            fab_cycles(4 + trial);
            pulse_core_reset(3);
          end
        join
        $display("back-to-back trial %0d: writes answered %s and %s", trial, refused[0] ? "ERROR" : "OKAY",
                 refused[1] ? "ERROR" : "OKAY");
        for (int part = 0; part < 2; part++) begin
          model.host_ctx_write(201, part, refused[part] ? kept[part] : written[part]);
          read_back(CTX_BASE + 16 * 201 + 4 * part, refused[part] ? kept[part] : written[part],
                    "back-to-back write across core reset");
        end
      end

      // transfers that start while the core is held in reset are refused at once
      old_value = model.ctx_mem[200][63:32];
      fork
        pulse_core_reset(100);
        begin
          fab_cycles(8);
          ahb_transfer(1, CTX_BASE + 16 * 200 + 4, ~old_value, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
          check(error && waits <= 1,
                $sformatf("write in core reset answered %s after %0d wait states", error ? "ERROR" : "OKAY", waits));
          ahb_transfer(0, REG_ID, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
          check(error && waits <= 1,
                $sformatf("read in core reset answered %s after %0d wait states", error ? "ERROR" : "OKAY", waits));
        end
      join
      fab_cycles(20);
      ahb_expect(CTX_BASE + 16 * 200 + 4, 32'hffff_ffff, old_value, "context word after a write refused in core reset");
      check_reset_values("core reset");

      idle_core_reset();
    endtask

    // A core reset while idle keeps the banks and the register files. Before it, the last
    // ingress word of every partition is rewritten by a lane, and the last context is a
    // kernel that accumulates pairs into registers, so that stale write or operand state
    // acting as the reset ends shows in the words and registers read back.
    task automatic idle_core_reset();
      ctx_t list [$];
      ctx_t c;
      bit [127:0] none [$];

      // words 640..655 by ingress, 655 last
      load_random(4'hf, 640, 16);
      fill_registers(4'hf, 640);

      // lane 0 writes 654 and 655, lane 1 656 and 657
      c = ctx_none();
      c.op        = OP_MOVE;
      c.conj_a    = 1;
      c.count     = 4;
      c.a_base    = 640;
      c.a_stride  = 1;
      c.r_base    = 654;
      c.lane_off  = 2;
      c.part_mask = 4'hf;
      list.push_back(c);

      // r0..r3 of every lane, each the sum of two products
      c = ctx_none();
      c.op        = OP_MUL;
      c.shift     = 15;
      c.group     = 1;
      c.count     = 8;
      c.a_base    = 644;
      c.a_stride  = 1;
      c.b_base    = 648;
      c.b_stride  = 1;
      c.dst       = 1;
      c.reg_step  = 1;
      c.lane_off  = 4;
      c.part_mask = 4'hf;
      list.push_back(c);
      run_contexts(list, none, 16);

      pulse_core_reset(4, 1);
      fab_cycles(20);
      check_reset_values("core reset while idle");
      check_words(4'hf, 640, 18);
      check_registers(4'hf, 672);
    endtask

    // FABRIC RESET BETWEEN EDGES
    // fab_rst_n falls half a nanosecond after the master's sample point, between two fab_clk
    // edges, and the fabric output monitor judges the outputs 5 ps later.
    task automatic fab_reset_between_edges(bit hold_clock, string what);
      int checks;
      #(0.5);
      check(fab_clk === 1'b0, {what, ": fab_rst_n would not fall between two fab_clk edges"});
      checks = fab_reset_checks;
      fab_rst_n = 1'b0;
      #(2 * RESET_PATH_NS);
      check(fab_reset_checks == checks + 1, {what, ": the outputs were not judged as fab_rst_n fell"});
      if (hold_clock) begin
        #(20.0);
        check(fab_clk === 1'b0, {what, ": fab_clk did not stay stopped"});
        check_fab_reset_outputs("after 20 ns of a fabric reset with fab_clk stopped");
        fab_clk_held = 0;
      end
      repeat (2) @(posedge fab_clk);
      #(0.4);
      fab_rst_n = 1'b1;
    endtask

    // reset in a data phase, the master driving IDLE
    task automatic fab_reset_in_data_phase(bit write, bit [31:0] address, bit [31:0] wdata, bit error_first,
                                           bit hold_clock, string what);
      bit [31:0] data;
      bit error, aborted;
      int waits;
      fork
        ahb_transfer(write, address, wdata, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
        begin
          int steps;
          bit reached;
          steps = 0;
          do begin
            fab_step();
            steps++;
            reached = (ahb_htrans == HTRANS_IDLE && ahb_hreadyout === 1'b0 && irq === 1'b1
                       && ahb_hresp === error_first);
          end while (!reached && steps < 20);
          check(reached, {what, ": the data phase with wait states was not reached before the reset"});
          if (hold_clock) begin
            fab_clk_held = 1;
            #(FAB_PERIOD_NS);
            check(fab_clk === 1'b0 && ahb_hreadyout === 1'b0 && irq === 1'b1,
                  {what, ": fab_clk did not stop in the data phase"});
          end
          fab_reset_between_edges(hold_clock, what);
        end
      join
      check(aborted, {what, ": the transfer ended before the fabric reset"});
      wait_irq(1, 8, {"after the fabric reset, ", what});
    endtask

    // Done is set and enabled throughout, so irq is high at every fall.
    task automatic fab_reset_at_once();
      bit [31:0] data, old_value, new_value;

      // irq high, done set and enabled
      fab_step();
      check(irq === 1'b1, "irq is not high before the fabric reset");
      fab_reset_between_edges(0, "irq high");
      wait_irq(1, 8, "after the fabric reset with irq high");

      // a read and a write waiting for the core side, and the first cycle of an ERROR
      fab_reset_in_data_phase(0, REG_ID, 32'h0, 0, 0, "read waiting for the core");
      old_value = model.ctx_mem[210][31:0];
      new_value = ~old_value;
      fab_reset_in_data_phase(1, CTX_BASE + 16 * 210, new_value, 0, 0, "write waiting for the core");
      ahb_read(CTX_BASE + 16 * 210, data);
      check(data === old_value || data === new_value,
            $sformatf("context word 210 after a write cut by the fabric reset: %h, expected %h or %h", data,
                      old_value, new_value));
      model.host_ctx_write(210, 0, data);
      fab_reset_in_data_phase(0, 32'h0018, 32'h0, 1, 0, "first cycle of an ERROR");

      // fab_clk stopped before the fall and held through 20 ns of the reset, a read waiting
      fab_reset_in_data_phase(0, REG_ID, 32'h0, 0, 1, "read waiting for the core, fab_clk stopped");
      ahb_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after the fabric reset with fab_clk stopped");
    endtask

    task automatic test_fab_reset();
      bit [127:0] none [$];
      bit [31:0] data, first_value, second_value;
      bit error, aborted;
      bit cut_finished, cut_aborted;
      int waits;

      start_traffic(85);
      for (int trial = 0; trial < 6; trial++) begin
        first_value = data_gen.next();
        second_value = ~first_value;
        ahb_write(CTX_BASE + 16 * 210, first_value);
        model.host_ctx_write(210, 0, first_value);
        ahb_write(CTX_BASE + 16 * 211, second_value);
        model.host_ctx_write(211, 0, second_value);

        // fabric reset while a read waits for the core
        // The slave takes the address one step after the fork and can raise its request one step
        // later, so the reset falls before, just after or well after the request goes up. The cut
        // read is abandoned when the reset ends, and the next transfer starts at once, so its
        // address phase is the first rising edge with fab_rst_n high.
        cut_finished = 0;
        cut_aborted = 0;
        fork
          begin
            ahb_transfer(0, CTX_BASE + 16 * 210, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits, cut_aborted);
            cut_finished = 1;
          end
        join_none
        fab_cycles(2 + trial % 3);
        #(0.6);
        fab_rst_n = 1'b0;
        repeat (1 + trial / 3) @(posedge fab_clk);
        #(0.4);
        fab_rst_n = 1'b1;
        disable fork;
        check(!cut_finished || cut_aborted,
              $sformatf("fab reset trial %0d: the read finished before the reset", trial));
        ahb_idle();

        // the next transfer starts in the first cycle after the reset
        if (trial % 2 == 0) begin
          ahb_transfer(0, CTX_BASE + 16 * 211, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
          check(!error && !aborted, $sformatf("fab reset trial %0d: first read gets ERROR", trial));
          check(data === second_value,
                $sformatf("fab reset trial %0d: first read returns %h, expected %h (cut read: %h)",
                          trial, data, second_value, first_value));
        end else begin
          ahb_transfer(1, CTX_BASE + 16 * 212, second_value, 3'd2, HTRANS_NONSEQ, data, error, waits, aborted);
          check(!error && !aborted, $sformatf("fab reset trial %0d: first write gets ERROR", trial));
          model.host_ctx_write(212, 0, second_value);
          ahb_expect(CTX_BASE + 16 * 212, 32'hffff_ffff, second_value, "write after fab reset");
        end
        $display("fab reset trial %0d: first transfer after reset took %0d wait states", trial, waits);
      end
      check(seq_active, "traffic sequence stopped");
      ahb_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.busy after the fabric resets");
      finish_sequence(40000);
      out_stall_pct = 0;
      start_traffic(10);
      finish_sequence(40000);

      // With done set and enabled, irq comes back only after the release has passed the
      // two synchronizer flip-flops.
      ctx_store(22, ctx_pack(ctx_none()));
      start_sequence(22, 22, none);
      wait_done(20000);
      ahb_write(REG_IRQ_EN, 32'h1);
      wait_irq(1, 6, "after IRQ_EN is set with done");
      @(posedge fab_clk);
      #(0.6);
      fab_rst_n = 1'b0;
      repeat (2) @(posedge fab_clk);
      #(0.4);
      fab_rst_n = 1'b1;
      for (int edge_count = 1; edge_count <= 2; edge_count++) begin
        @(posedge fab_clk);
        #(0.1);
        check(irq === 1'b0, $sformatf("irq high %0d fab_clk edges after the fabric reset ends", edge_count));
      end
      wait_irq(1, 8, "after the fabric reset with done set");
      fab_reset_at_once();
      seq_active = 0;
      ahb_write(REG_CTRL, 32'h2);
      wait_irq(0, 6, "after done is cleared");
      ahb_write(REG_IRQ_EN, 32'h0);
    endtask

  endclass

  // MAIN
  bench tests;

  initial begin
    int unsigned seed;
    errors = 0;
    core_cycle = 0;
    core_live_count = 0;
    fab_live_count = 0;
    seq_active = 0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    in_taken = 0;
    in_pause_at = -1;
    in_pause_cycles = 0;
    in_pause_left = 0;
    in_gap_pct = 0;
    out_stall_pct = 0;
    out_hold = 0;
    out_seen = 0;
    out_waiting = 0;
    out_waiting_data = '0;
    core_reset_edges = 0;
    egress_rule = "";
    fab_reset_edges = 0;
    fab_reset_armed = 0;
    fab_reset_checks = 0;
    fab_clk_held = 0;
    ahb_max_waits = 0;
    ahb_transfers = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    model = new();
    data_gen = new(seed);
    in_gen = new(seed + 17);
    out_gen = new(seed + 29);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    tests = new();
    tests.reset_all();
    case (test_name)
      "workload":     tests.test_workload();
      "recip":        tests.test_recip();
      "conflict":     tests.test_conflict();
      "eltwise":      tests.test_eltwise();
      "egress_order": tests.test_egress_order();
      "core_reset":   tests.test_core_reset();
      "fab_reset":    tests.test_fab_reset();
      "links":        tests.test_links();
      "link_rate":    tests.test_link_rate();
      "saturate":     tests.test_saturate();
      "ahb":          tests.test_ahb();
      "hazards":      tests.test_hazards();
      default:        check(0, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    repeat (20) @(posedge core_clk);
    check(model.egress.size() == 0, $sformatf("%0d egress beats never arrived", model.egress.size()));
    $display("ahb transfers %0d, longest data phase %0d wait states", ahb_transfers, ahb_max_waits);
    $display("core cycles %0d, egress beats %0d, ingress beats %0d", core_cycle, out_seen, in_taken);
    if (errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d bench errors, %0d model errors)", errors, model.errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    longint limit_ns;
    limit_ns = 600000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $error("watchdog: %s still running after %0d ns", test_name, limit_ns);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
