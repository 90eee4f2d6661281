package sarangi_model_pkg;

  import sarangi_pkg::*;

  localparam int WORDS       = 1024;
  localparam int ALL_LANES   = PARTS * LANES;
  localparam int SEED_WORDS  = 256;
  localparam int CTX_WORDS   = 256;

  // ACCESS CLASSES
  localparam byte MARK_READ    = 8'h01;
  localparam byte MARK_WRITE   = 8'h02;
  localparam byte MARK_INGRESS = 8'h04;
  localparam byte MARK_EGRESS  = 8'h08;

  // CONTEXT FIELDS
  typedef struct {
    bit [2:0] op;
    bit       conj_a;
    bit       conj_b;
    bit [1:0] rot_a;
    bit [4:0] shift;
    bit       src_a;
    bit       src_b;
    bit       dst;
    bit       reg_step;
    bit [3:0] reg_s;
    bit [3:0] reg_d;
    bit [9:0] count;
    bit [4:0] group;
    bit [9:0] a_base;
    bit [3:0] a_stride;
    bit [9:0] b_base;
    bit [3:0] b_stride;
    bit [9:0] r_base;
    bit [4:0] lane_off;
    bit [3:0] part_mask;
    bit [1:0] in_part;
    bit [5:0] in_beats;
    bit [7:0] in_base;
    bit [7:0] out_order;                // first partition in bits 1:0
    bit [1:0] out_parts;
    bit [5:0] out_beats;
    bit [7:0] out_base;
    bit       rnd_even;
  } ctx_t;

  typedef struct {
    bit [127:0] data;
    int         sequence_index;
    int         context_index;
    int         part;
    int         beat;
  } beat_t;

  function automatic ctx_t ctx_none();
    ctx_t c;
    c = '{default: '0};
    return c;
  endfunction

  function automatic bit [127:0] ctx_pack(ctx_t c);
    bit [127:0] w;
    w = '0;
    w[CTX_OP_LSB +: 3]        = c.op;
    w[CTX_CONJ_A]             = c.conj_a;
    w[CTX_CONJ_B]             = c.conj_b;
    w[CTX_ROT_A_LSB +: 2]     = c.rot_a;
    w[CTX_SHIFT_LSB +: 5]     = c.shift;
    w[CTX_SRC_A]              = c.src_a;
    w[CTX_SRC_B]              = c.src_b;
    w[CTX_DST]                = c.dst;
    w[CTX_REG_STEP]           = c.reg_step;
    w[CTX_REG_S_LSB +: 4]     = c.reg_s;
    w[CTX_REG_D_LSB +: 4]     = c.reg_d;
    w[CTX_COUNT_LSB +: 10]    = c.count;
    w[CTX_GROUP_LSB +: 5]     = c.group;
    w[CTX_A_BASE_LSB +: 10]   = c.a_base;
    w[CTX_A_STRIDE_LSB +: 4]  = c.a_stride;
    w[CTX_B_BASE_LSB +: 10]   = c.b_base;
    w[CTX_B_STRIDE_LSB +: 4]  = c.b_stride;
    w[CTX_R_BASE_LSB +: 10]   = c.r_base;
    w[CTX_LANE_OFF_LSB +: 5]  = c.lane_off;
    w[CTX_PART_MASK_LSB +: 4] = c.part_mask;
    w[CTX_IN_PART_LSB +: 2]   = c.in_part;
    w[CTX_IN_BEATS_LSB +: 6]  = c.in_beats;
    w[CTX_IN_BASE_LSB +: 8]   = c.in_base;
    w[CTX_OUT_ORDER_LSB +: 8] = c.out_order;
    w[CTX_OUT_PARTS_LSB +: 2] = c.out_parts;
    w[CTX_OUT_BEATS_LSB +: 6] = c.out_beats;
    w[CTX_OUT_BASE_LSB +: 8]  = c.out_base;
    w[CTX_RND_EVEN]           = c.rnd_even;
    return w;
  endfunction

  function automatic ctx_t ctx_unpack(bit [127:0] w);
    ctx_t c;
    c.op        = w[CTX_OP_LSB +: 3];
    c.conj_a    = w[CTX_CONJ_A];
    c.conj_b    = w[CTX_CONJ_B];
    c.rot_a     = w[CTX_ROT_A_LSB +: 2];
    c.shift     = w[CTX_SHIFT_LSB +: 5];
    c.src_a     = w[CTX_SRC_A];
    c.src_b     = w[CTX_SRC_B];
    c.dst       = w[CTX_DST];
    c.reg_step  = w[CTX_REG_STEP];
    c.reg_s     = w[CTX_REG_S_LSB +: 4];
    c.reg_d     = w[CTX_REG_D_LSB +: 4];
    c.count     = w[CTX_COUNT_LSB +: 10];
    c.group     = w[CTX_GROUP_LSB +: 5];
    c.a_base    = w[CTX_A_BASE_LSB +: 10];
    c.a_stride  = w[CTX_A_STRIDE_LSB +: 4];
    c.b_base    = w[CTX_B_BASE_LSB +: 10];
    c.b_stride  = w[CTX_B_STRIDE_LSB +: 4];
    c.r_base    = w[CTX_R_BASE_LSB +: 10];
    c.lane_off  = w[CTX_LANE_OFF_LSB +: 5];
    c.part_mask = w[CTX_PART_MASK_LSB +: 4];
    c.in_part   = w[CTX_IN_PART_LSB +: 2];
    c.in_beats  = w[CTX_IN_BEATS_LSB +: 6];
    c.in_base   = w[CTX_IN_BASE_LSB +: 8];
    c.out_order = w[CTX_OUT_ORDER_LSB +: 8];
    c.out_parts = w[CTX_OUT_PARTS_LSB +: 2];
    c.out_beats = w[CTX_OUT_BEATS_LSB +: 6];
    c.out_base  = w[CTX_OUT_BASE_LSB +: 8];
    c.rnd_even  = w[CTX_RND_EVEN];
    return c;
  endfunction

  // SAMPLE ARITHMETIC
  function automatic bit [15:0] negate_sat(bit [15:0] v);
    if (v == 16'h8000)
      return 16'h7fff;
    return -v;
  endfunction

  function automatic longint to_signed16(bit [15:0] v);
    return longint'($signed(v));
  endfunction

  function automatic bit [31:0] operand_a(bit [31:0] s, bit conj, bit [1:0] rot);
    bit [15:0] re;
    bit [15:0] im;
    bit [15:0] t;
    re = s[15:0];
    im = s[31:16];
    if (conj)
      im = negate_sat(im);
    case (rot)
      2'd1: begin
        t  = re;
        re = negate_sat(im);
        im = t;
      end
      2'd2: begin
        re = negate_sat(re);
        im = negate_sat(im);
      end
      2'd3: begin
        t  = re;
        re = im;
        im = negate_sat(t);
      end
      default: ;
    endcase
    return {im, re};
  endfunction

  function automatic bit [31:0] operand_b(bit [31:0] s, bit conj);
    if (conj)
      return {negate_sat(s[31:16]), s[15:0]};
    return s;
  endfunction

  function automatic longint wrap40(longint v);
    bit [39:0] t;
    t = v[39:0];
    return longint'($signed(t));
  endfunction

  // ABS2 is taken as I*I + Q*Q of a', the value that the specification calls real with Q = 0.
  function automatic void lane_product(bit [2:0] op, bit [31:0] a, bit [31:0] b,
                                       output longint re, output longint im);
    longint ai, aq, bi, bq;
    ai = to_signed16(a[15:0]);
    aq = to_signed16(a[31:16]);
    bi = to_signed16(b[15:0]);
    bq = to_signed16(b[31:16]);
    case (op)
      OP_MUL: begin
        re = ai * bi - aq * bq;
        im = ai * bq + aq * bi;
      end
      OP_ABS2: begin
        re = ai * ai + aq * aq;
        im = 0;
      end
      default: begin
        re = ai;
        im = aq;
      end
    endcase
  endfunction

  function automatic bit [15:0] writeback(longint acc, bit [4:0] shift);
    longint v;
    v = wrap40(acc) >>> shift;
    if (v > 32767)
      return 16'h7fff;
    if (v < -32768)
      return 16'h8000;
    return v[15:0];
  endfunction

  // SHARED UNITS
  function automatic int leading_one(bit [15:0] x);
    for (int b = 15; b >= 0; b--)
      if (x[b])
        return b;
    return -1;
  endfunction

  function automatic bit [7:0] seed_index(bit rsqrt, bit [15:0] x);
    int p;
    bit [15:0] mant;
    p = leading_one(x);
    mant = x << (15 - p);
    if (rsqrt)
      return {p[0], mant[14:8]};
    return mant[14:7];
  endfunction

  function automatic bit seed_needed(bit [15:0] x);
    return !x[15] && x != 0;
  endfunction

  function automatic bit [15:0] unit_result(bit rsqrt, bit [15:0] x, bit [4:0] shift, bit [31:0] seed_word);
    int p;
    longint mant, mant2, s, t, e, r, a, y;
    int q, exponent;
    if (!seed_needed(x))
      return 16'h7fff;
    p = leading_one(x);
    mant = longint'(x) << (15 - p);
    if (!rsqrt) begin
      s = longint'(seed_word[15:0]);
      t = ((mant * s) >> 16) & 64'hffff;
      e = 65536 - t;
      r = (s * e) >> 15;
      q = p;
    end else begin
      s = longint'(seed_word[31:16]);
      mant2 = p[0] ? 2 * mant : mant;
      a = ((s * s) >> 16) & 64'hffff;
      t = (mant2 * a) >> 16;
      e = 98304 - t;
      if (e < 0)
        e = 0;
      r = (s * e) >> 16;
      q = p >> 1;
    end
    if (r > 65535)
      r = 65535;
    exponent = int'(shift) - 16 - q;
    if (exponent >= 0)
      y = r << exponent;
    else
      y = r >> (-exponent);
    if (y > 32767)
      y = 32767;
    return y[15:0];
  endfunction

  function automatic bit [31:0] seed_formula(int i);
    real m;
    real recip;
    real rsqrt;
    longint lo, hi;
    recip = 65536.0 / (1.0 + (real'(i) + 0.5) / 256.0);
    m = 1.0 + (real'(i % 128) + 0.5) / 128.0;
    if (i >= 128)
      m = 2.0 * m;
    rsqrt = 65536.0 / $sqrt(m);
    lo = longint'($floor(recip + 0.5));
    hi = longint'($floor(rsqrt + 0.5));
    if (lo > 65535)
      lo = 65535;
    if (hi > 65535)
      hi = 65535;
    return {hi[15:0], lo[15:0]};
  endfunction

  // TEST DATA
  class prng;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      return int'(next() % n);
    endfunction

    function bit [63:0] word();
      return {next(), next()};
    endfunction
  endclass

  class sarangi_model;
    bit [63:0]  bank [PARTS][WORDS];
    bit         bank_known [PARTS][WORDS];
    bit [31:0]  regs [ALL_LANES][16];
    bit         reg_known [ALL_LANES][16];
    bit [31:0]  seed [SU_UNITS][SEED_WORDS];
    bit         seed_known [SU_UNITS][SEED_WORDS];
    bit [127:0] ctx_mem [CTX_WORDS];
    bit [3:0]   ctx_known [CTX_WORDS];
    byte        mark [PARTS][WORDS];
    beat_t      egress [$];
    int         errors;
    int         sequences;
    int         macs;
    int         unit_results;
    bit         collect_seeds;             // probe copy: record seed words, report nothing
    bit         seed_used [SEED_WORDS];

    function new();
      forget_all();
      foreach (seed_known[u, i])
        seed_known[u][i] = 0;
      foreach (ctx_known[i])
        ctx_known[i] = '0;
      foreach (seed_used[i])
        seed_used[i] = 0;
      errors = 0;
      sequences = 0;
      macs = 0;
      unit_results = 0;
      collect_seeds = 0;
    endfunction

    function void fail(string text);
      if (collect_seeds)
        return;
      errors++;
      $error("model: %s", text);
    endfunction

    // Core reset may cut a write, so every bank word and register is taken as unknown afterwards.
    function void forget_all();
      foreach (bank_known[p, w])
        bank_known[p][w] = 0;
      foreach (reg_known[l, r])
        reg_known[l][r] = 0;
      egress.delete();
    endfunction

    // HOST SIDE
    function void host_ctx_write(int index, int part, bit [31:0] data);
      ctx_mem[index][32 * part +: 32] = data;
      ctx_known[index][part] = 1;
    endfunction

    function void host_seed_write(int unit, int index, bit [31:0] data);
      seed[unit][index] = data;
      seed_known[unit][index] = 1;
    endfunction

    // BANK ACCESS
    function void touch(int part, int word, byte kind);
      byte have;
      have = mark[part][word];
      if (kind == MARK_READ && (have & ~MARK_READ) != 0)
        fail($sformatf("test overlaps a lane read at partition %0d word %0d (marks %0h)", part, word, have));
      if (kind == MARK_WRITE && have != 0)
        fail($sformatf("test overlaps a lane write at partition %0d word %0d (marks %0h)", part, word, have));
      if (kind == MARK_INGRESS && have != 0)
        fail($sformatf("test overlaps an ingress word at partition %0d word %0d (marks %0h)", part, word, have));
      if (kind == MARK_EGRESS && (have & ~MARK_EGRESS) != 0)
        fail($sformatf("test overlaps an egress word at partition %0d word %0d (marks %0h)", part, word, have));
      mark[part][word] = have | kind;
    endfunction

    function bit [63:0] read_word(int part, int word, byte kind);
      word = word % WORDS;
      touch(part, word, kind);
      if (!bank_known[part][word])
        fail($sformatf("test reads partition %0d word %0d before writing it", part, word));
      return bank[part][word];
    endfunction

    function void write_word(int part, int word, bit [63:0] data, byte kind);
      word = word % WORDS;
      touch(part, word, kind);
      bank[part][word] = data;
      bank_known[part][word] = 1;
    endfunction

    function bit [31:0] read_sample(int part, int sample_address);
      bit [63:0] w;
      sample_address = sample_address % (2 * WORDS);
      w = read_word(part, sample_address >> 1, MARK_READ);
      return sample_address[0] ? w[63:32] : w[31:0];
    endfunction

    function bit [31:0] read_reg(int lane, int r);
      if (!reg_known[lane][r])
        fail($sformatf("test reads lane %0d register %0d before writing it", lane, r));
      return regs[lane][r];
    endfunction

    function void write_reg(int lane, int r, bit [31:0] data);
      regs[lane][r] = data;
      reg_known[lane][r] = 1;
    endfunction

    function bit [31:0] seed_word(bit rsqrt, bit [15:0] x);
      int i;
      i = seed_index(rsqrt, x);
      if (collect_seeds) begin
        seed_used[i] = 1;
        return seed_formula(i);
      end
      if (!seed_known[0][i] || !seed_known[1][i])
        fail($sformatf("test uses seed word %0d before writing it in both tables", i));
      else if (seed[0][i] != seed[1][i])
        fail($sformatf("seed word %0d differs between the tables", i));
      return seed[0][i];
    endfunction

    // LANE OPERATIONS
    function void run_lane(ctx_t c, int part, int local_lane);
      int lane;
      int a_first, b_first, r_first;
      int group_size, in_group, result;
      longint acc_re, acc_im, re, im;
      bit [31:0] a, b, av, bv;
      bit [15:0] y;
      bit [31:0] results [$];

      lane = part * LANES + local_lane;
      a_first = (int'(c.a_base) + local_lane * int'(c.lane_off)) % WORDS;
      b_first = (int'(c.b_base) + local_lane * int'(c.lane_off)) % WORDS;
      r_first = (int'(c.r_base) + local_lane * int'(c.lane_off)) % WORDS;
      group_size = int'(c.group) + 1;
      in_group = 0;
      result = 0;
      acc_re = 0;
      acc_im = 0;

      for (int k = 0; k < int'(c.count); k++) begin
        int reg_read;
        reg_read = (int'(c.reg_s) + (c.reg_step ? k : 0)) % 16;

        if (c.src_a)
          av = read_reg(lane, reg_read);
        else
          av = read_sample(part, 2 * a_first + k * int'(c.a_stride));
        a = operand_a(av, c.conj_a, c.rot_a);

        if (c.op == OP_RECIP || c.op == OP_RSQRT) begin
          bit rsqrt;
          bit [31:0] word;
          rsqrt = (c.op == OP_RSQRT);
          word = seed_needed(a[15:0]) ? seed_word(rsqrt, a[15:0]) : '0;
          y = unit_result(rsqrt, a[15:0], c.shift, word);
          write_reg(lane, (int'(c.reg_d) + (c.reg_step ? k : 0)) % 16, {16'h0, y});
          unit_results++;
          continue;
        end

        b = '0;
        if (c.op == OP_MUL) begin
          if (c.src_b)
            bv = read_reg(lane, reg_read);
          else
            bv = read_sample(part, 2 * b_first + k * int'(c.b_stride));
          b = operand_b(bv, c.conj_b);
        end

        lane_product(c.op, a, b, re, im);
        acc_re = wrap40(acc_re + re);
        acc_im = wrap40(acc_im + im);
        in_group++;
        macs++;

        if (in_group == group_size || k == int'(c.count) - 1) begin
          bit [31:0] value;
          value = {writeback(acc_im, c.shift), writeback(acc_re, c.shift)};
          if (c.dst)
            write_reg(lane, (int'(c.reg_d) + (c.reg_step ? result : 0)) % 16, value);
          else
            results.push_back(value);
          result++;
          in_group = 0;
          acc_re = 0;
          acc_im = 0;
        end
      end

      // Results pair into whole words, a lone last result with zero in the odd sample.
      for (int m = 0; 2 * m < results.size(); m++) begin
        bit [31:0] odd;
        odd = (2 * m + 1 < results.size()) ? results[2 * m + 1] : 32'h0;
        write_word(part, r_first + m, {odd, results[2 * m]}, MARK_WRITE);
      end
    endfunction

    function void run_link(ctx_t c);
      bit [63:0] sent [PARTS][$];
      int to_part [PARTS];
      for (int p = 0; p < PARTS; p++) begin
        to_part[p] = (c.op == OP_LINK_EAST) ? p + 1 : p - 1;
        if (!c.part_mask[p] || to_part[p] < 0 || to_part[p] >= PARTS)
          continue;
        for (int n = 0; n < int'(c.count); n++)
          sent[p].push_back(read_word(p, int'(c.a_base) + n, MARK_READ));
      end
      for (int p = 0; p < PARTS; p++)
        for (int n = 0; n < sent[p].size(); n++)
          write_word(to_part[p], int'(c.r_base) + n, sent[p][n], MARK_WRITE);
    endfunction

    // CONTEXT
    function void apply(bit [127:0] word, ref bit [127:0] ingress [$], input int sequence_index,
                        input int context_index);
      ctx_t c;
      c = ctx_unpack(word);
      foreach (mark[p, w])
        mark[p][w] = 0;

      for (int n = 0; n < int'(c.in_beats); n++) begin
        bit [127:0] beat;
        if (ingress.size() == 0) begin
          fail($sformatf("context %0d expects more ingress beats than the test supplies", context_index));
          break;
        end
        beat = ingress.pop_front();
        write_word(c.in_part, 4 * int'(c.in_base) + 2 * n, beat[63:0], MARK_INGRESS);
        write_word(c.in_part, 4 * int'(c.in_base) + 2 * n + 1, beat[127:64], MARK_INGRESS);
      end

      case (c.op)
        OP_NONE: ;
        OP_LINK_EAST, OP_LINK_WEST: run_link(c);
        default:
          for (int p = 0; p < PARTS; p++)
            if (c.part_mask[p])
              for (int l = 0; l < LANES; l++)
                run_lane(c, p, l);
      endcase

      if (c.out_beats != 0)
        for (int i = 0; i <= int'(c.out_parts); i++) begin
          int p;
          p = c.out_order[2 * i +: 2];
          for (int n = 0; n < int'(c.out_beats); n++) begin
            beat_t b;
            b.data[63:0]   = read_word(p, 4 * int'(c.out_base) + 2 * n, MARK_EGRESS);
            b.data[127:64] = read_word(p, 4 * int'(c.out_base) + 2 * n + 1, MARK_EGRESS);
            b.sequence_index = sequence_index;
            b.context_index = context_index;
            b.part = p;
            b.beat = n;
            egress.push_back(b);
          end
        end
    endfunction

    function int run_sequence(int first, int last, ref bit [127:0] ingress [$]);
      int index;
      int contexts;
      index = first;
      contexts = 0;
      forever begin
        if (ctx_known[index] != 4'hf)
          fail($sformatf("sequence runs context word %0d before all its parts are written", index));
        apply(ctx_mem[index], ingress, sequences, index);
        contexts++;
        if (index == last)
          break;
        index = (index + 1) % CTX_WORDS;
      end
      if (ingress.size() != 0)
        fail($sformatf("%0d ingress beats left over after the sequence", ingress.size()));
      sequences++;
      return contexts;
    endfunction
  endclass

endpackage
