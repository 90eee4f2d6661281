diff --git a/tb/sarangi_model.sv b/tb/sarangi_model.sv
--- a/tb/sarangi_model.sv
+++ b/tb/sarangi_model.sv
@@ -201,7 +201,10 @@
     endcase
   endfunction
 
-  function automatic bit [15:0] writeback(longint acc, bit [4:0] shift);
+  // WRITEBACK
+  // The frozen rule, kept as it was: arithmetic right shift (truncation toward minus infinity),
+  // then saturation. With rnd_even clear the writeback below must give exactly this.
+  function automatic bit [15:0] writeback_trunc(longint acc, bit [4:0] shift);
     longint v;
     v = wrap40(acc) >>> shift;
     if (v > 32767)
@@ -211,6 +214,65 @@
     return v[15:0];
   endfunction
 
+  function automatic bit [15:0] sat16(longint v);
+    if (v > 32767)
+      return 16'h7fff;
+    if (v < -32768)
+      return 16'h8000;
+    return v[15:0];
+  endfunction
+
+  // Interface specification, Writeback rounding: acc is the 40-bit accumulator as a two's-
+  // complement integer after any wrap, t = floor(acc / 2^s) and d = acc - t * 2^s in 0 to 2^s - 1.
+  // With rnd_even set the result is t + 1 when d > 2^(s-1), or d = 2^(s-1) and t is odd; with it
+  // clear, or with s = 0, the result is t. Rounding comes before saturation.
+  function automatic void writeback_parts(longint acc, bit [4:0] shift, output longint t, output longint d);
+    longint a;
+    a = wrap40(acc);
+    t = a >>> shift;
+    d = a - (t <<< shift);
+  endfunction
+
+  function automatic longint rounded(longint acc, bit [4:0] shift, bit rnd_even);
+    longint t, d, half;
+    writeback_parts(acc, shift, t, d);
+    if (!rnd_even || shift == 0)
+      return t;
+    half = longint'(1) <<< (int'(shift) - 1);
+    if (d > half || (d == half && (t & 1) != 0))
+      return t + 1;
+    return t;
+  endfunction
+
+  // A kept 32,767 that rounds up, so that only saturation keeps it at 32,767.
+  function automatic bit carries_to_saturation(longint acc, bit [4:0] shift);
+    return (wrap40(acc) >>> shift) == 32767 && rounded(acc, shift, 1) == 32768;
+  endfunction
+
+  function automatic bit [15:0] writeback(longint acc, bit [4:0] shift, bit rnd_even = 1'b0);
+    return sat16(rounded(acc, shift, rnd_even));
+  endfunction
+
+  // The same rule in the specification's hardware terms: guard is bit s-1 of acc, sticky the OR
+  // of bits s-2 to 0 (both zero at s = 0), and the kept value goes up by one when rnd_even, guard
+  // and (sticky or bit s) are all set. Used only to check the model against itself.
+  function automatic bit [15:0] writeback_bits(longint acc, bit [4:0] shift, bit rnd_even);
+    bit [39:0] a;
+    bit guard, sticky;
+    longint t;
+    a = acc[39:0];
+    guard = 0;
+    sticky = 0;
+    if (shift > 0)
+      guard = a[shift - 1];
+    for (int i = 0; i < int'(shift) - 1; i++)
+      sticky |= a[i];
+    t = wrap40(acc) >>> shift;
+    if (rnd_even && guard && (sticky || a[shift]))
+      t = t + 1;
+    return sat16(t);
+  endfunction
+
   // SHARED UNITS
   function automatic int leading_one(bit [15:0] x);
     for (int b = 15; b >= 0; b--)
@@ -332,6 +394,7 @@
     int         unit_results;
     bit         collect_seeds;             // probe copy: record seed words, report nothing
     bit         seed_used [SEED_WORDS];
+    int         round_cases [string];      // lane result parts by rounding case (see note_rounding)
 
     function new();
       forget_all();
@@ -437,6 +500,121 @@
       return seed[0][i];
     endfunction
 
+    // ROUNDING
+    function void count_case(string name);
+      if (collect_seeds)
+        return;
+      if (round_cases.exists(name))
+        round_cases[name]++;
+      else
+        round_cases[name] = 1;
+    endfunction
+
+    function int cases(string name);
+      return round_cases.exists(name) ? round_cases[name] : 0;
+    endfunction
+
+    // Checks one part's writeback against the frozen truncation and the hardware-terms rule,
+    // and counts the rounding cases that it falls into: each case by name, again with _q when it
+    // is the Q part, and a few by lane.
+    function bit [15:0] lane_writeback(ctx_t c, longint acc, bit first, bit is_q, int lane);
+      bit [15:0] y;
+      longint t, d, half;
+      bit up;
+      string sign;
+      string hit [$];
+      y = writeback(acc, c.shift, c.rnd_even);
+      if (!c.rnd_even && y !== writeback_trunc(acc, c.shift))
+        fail($sformatf("writeback with rnd_even clear %h differs from truncation %h (acc %0d shift %0d)",
+                       y, writeback_trunc(acc, c.shift), acc, c.shift));
+      if (y !== writeback_bits(acc, c.shift, c.rnd_even))
+        fail($sformatf("rounding rule %h differs from its guard and sticky form %h (acc %0d shift %0d)",
+                       y, writeback_bits(acc, c.shift, c.rnd_even), acc, c.shift));
+      if (collect_seeds)
+        return y;
+
+      writeback_parts(acc, c.shift, t, d);
+      half = (c.shift == 0) ? 0 : longint'(1) <<< (int'(c.shift) - 1);
+      up = (rounded(acc, c.shift, 1) != t);     // the value that rnd_even set would give differs
+      if (t < 0)
+        sign = "neg";
+      else
+        sign = "pos";
+      count_case(c.rnd_even ? "results_rnd" : "results_trunc");
+      if (c.shift == 0) begin
+        if (c.rnd_even) begin
+          hit.push_back("shift0_rnd");
+          if (acc > 32767 || acc < -32768)
+            hit.push_back("shift0_rnd_saturated");
+        end
+      end else if (!c.rnd_even) begin
+        // the first result of a context, where a setting left over from the context before would show
+        if (first && up)
+          hit.push_back("first_result_truncated_where_rounding_differs");
+        if (up)
+          hit.push_back("clear_truncates_where_rounding_differs");
+        if (d == half)
+          hit.push_back("clear_tie");
+      end else begin
+        if (first && up)
+          hit.push_back("first_result_rounded_up");
+        if (up) begin
+          hit.push_back("rounded_up");
+          hit.push_back(c.dst ? "rounded_up_regfile" : "rounded_up_stream");
+          case (c.op)
+            OP_MUL:  hit.push_back("rounded_up_mul");
+            OP_ABS2: hit.push_back("rounded_up_abs2");
+            OP_MOVE: hit.push_back("rounded_up_move");
+            default: ;
+          endcase
+          count_case($sformatf("rounded_up_at_shift_%0d", c.shift));
+          count_case($sformatf("rounded_up_lane_%0d", lane));
+        end
+        if (d == half) begin
+          if ((t & 1) != 0)
+            hit.push_back({"tie_odd_", sign});
+          else
+            hit.push_back({"tie_even_", sign});
+          count_case($sformatf("tie_at_shift_%0d", c.shift));
+          count_case($sformatf("tie_lane_%0d", lane));
+        end
+        if (c.shift >= 2 && d == half + 1 && (t & 1) == 0)
+          hit.push_back({"just_above_half_even_", sign});
+        if (c.shift >= 2 && d == half - 1 && (t & 1) != 0)
+          hit.push_back({"just_below_half_odd_", sign});
+        if (c.shift >= 3 && d == half + (half >> 1))
+          hit.push_back("sticky_top_bit_only");
+        if (t == 32767 && d == half)
+          hit.push_back("carry_into_saturation_tie");
+        if (t == 32767 && d > half)
+          hit.push_back("carry_into_saturation_above");
+        if (t == 32767 && d > 0 && d < half)
+          hit.push_back("kept_32767_below_half");
+        if (t == 32766 && d > half)
+          hit.push_back("kept_32766_up_to_32767");
+        if (t == -32768 && d > half)
+          hit.push_back("kept_minus32768_up_to_minus32767");
+        if (t == -32768 && d == half)
+          hit.push_back("kept_minus32768_tie_stays");
+        if (t == -32769 && d == half)
+          hit.push_back("exact_minus32768_5_to_minus32768");
+        if (t == -32769 && d > half)
+          hit.push_back("kept_minus32769_up_to_minus32768");
+        if (t == -32769 && d > 0 && d < half)
+          hit.push_back("kept_minus32769_saturates");
+        if (t >= 32768 && d >= half)
+          hit.push_back("above_range_rounds_then_saturates");
+        if (t < -32769 && d >= half)
+          hit.push_back("far_below_rounds_then_saturates");
+      end
+      foreach (hit[i]) begin
+        count_case(hit[i]);
+        if (is_q)
+          count_case({hit[i], "_q"});
+      end
+      return y;
+    endfunction
+
     // LANE OPERATIONS
     function void run_lane(ctx_t c, int part, int local_lane);
       int lane;
@@ -475,6 +653,8 @@
           y = unit_result(rsqrt, a[15:0], c.shift, word);
           write_reg(lane, (int'(c.reg_d) + (c.reg_step ? k : 0)) % 16, {16'h0, y});
           unit_results++;
+          if (c.rnd_even)
+            count_case("unit_result_with_rnd_even");
           continue;
         end
 
@@ -495,7 +675,14 @@
 
         if (in_group == group_size || k == int'(c.count) - 1) begin
           bit [31:0] value;
-          value = {writeback(acc_im, c.shift), writeback(acc_re, c.shift)};
+          value = {lane_writeback(c, acc_im, result == 0, 1, lane), lane_writeback(c, acc_re, result == 0, 0, lane)};
+          // one part carries into saturation while the other does not round
+          if (c.rnd_even && !collect_seeds) begin
+            if (carries_to_saturation(acc_re, c.shift) && rounded(acc_im, c.shift, 1) == (wrap40(acc_im) >>> c.shift))
+              count_case("carry_i_while_q_not_rounded");
+            if (carries_to_saturation(acc_im, c.shift) && rounded(acc_re, c.shift, 1) == (wrap40(acc_re) >>> c.shift))
+              count_case("carry_q_while_i_not_rounded");
+          end
           if (c.dst)
             write_reg(lane, (int'(c.reg_d) + (c.reg_step ? result : 0)) % 16, value);
           else
@@ -518,6 +705,8 @@
     function void run_link(ctx_t c);
       bit [63:0] sent [PARTS][$];
       int to_part [PARTS];
+      if (c.rnd_even)
+        count_case("link_with_rnd_even");
       for (int p = 0; p < PARTS; p++) begin
         to_part[p] = (c.op == OP_LINK_EAST) ? p + 1 : p - 1;
         if (!c.part_mask[p] || to_part[p] < 0 || to_part[p] >= PARTS)
diff --git a/tb/sarangi_tb.sv b/tb/sarangi_tb.sv
--- a/tb/sarangi_tb.sv
+++ b/tb/sarangi_tb.sv
@@ -609,7 +609,8 @@
       run_contexts(list, beats, 0);
     endtask
 
-    // Every listed partition sends words [first_word, first_word + n) in one sequence.
+    // Every listed partition sends words [first_word, first_word + n) in one sequence; first_word is
+    // a multiple of four.
     task automatic check_words(bit [3:0] parts, int first_word, int n);
       ctx_t list [$];
       bit [127:0] none [$];
@@ -622,9 +623,11 @@
           order[2 * count +: 2] = p;
           count++;
         end
-      for (int done = 0; done < n; done += 126) begin
+      // out_base counts four words, so each context starts on a multiple of four: 124 words a
+      // context (126 left out the two words after each full context)
+      for (int done = 0; done < n; done += 124) begin
         int beats;
-        beats = (n - done > 126) ? 63 : (n - done + 1) / 2;
+        beats = (n - done > 124) ? 62 : (n - done + 1) / 2;
         list.push_back(ctx_egress(order, count, first_word + done, beats));
       end
       run_contexts(list, none, 0);
@@ -2504,6 +2507,503 @@
       ahb_write(REG_IRQ_EN, 32'h0);
     endtask
 
+    // WRITEBACK ROUNDING (rnd_even, context word bit 127)
+    // Interface specification, Writeback rounding. Kernels are built so that every accumulator
+    // takes a value chosen for its shift: operand B is (-32768, 0) for the first G - 1 elements of
+    // a group and (1, 0) for the last, so that a group sums to -32768 * (a_0 + ... + a_(G-2)) +
+    // a_(G-1), for I and Q alike. Each lane takes at most 62 elements a context, so that the
+    // slices of the two lanes of a partition, 31 words apart, never overlap.
+    localparam int RND_ELEMENTS = 62;
+    localparam int RND_LANE_OFF = 31;
+
+    // Cases that the directed run must reach; the model counts them as it computes each result.
+    function automatic void rounding_cases_required(ref string names [$]);
+      int n;
+      names = '{"tie_even_pos", "tie_even_neg", "tie_odd_pos", "tie_odd_neg",
+                "just_above_half_even_pos", "just_above_half_even_neg",
+                "just_below_half_odd_pos", "just_below_half_odd_neg", "sticky_top_bit_only",
+                "carry_into_saturation_tie", "carry_into_saturation_above", "kept_32767_below_half",
+                "kept_32766_up_to_32767", "above_range_rounds_then_saturates",
+                "kept_minus32768_up_to_minus32767", "kept_minus32768_tie_stays",
+                "exact_minus32768_5_to_minus32768", "kept_minus32769_up_to_minus32768",
+                "kept_minus32769_saturates", "far_below_rounds_then_saturates",
+                "shift0_rnd", "shift0_rnd_saturated",
+                "clear_truncates_where_rounding_differs", "clear_tie",
+                "rounded_up_stream", "rounded_up_regfile", "rounded_up_mul", "rounded_up_abs2",
+                "rounded_up_move", "unit_result_with_rnd_even", "link_with_rnd_even",
+                "first_result_rounded_up", "first_result_truncated_where_rounding_differs"};
+      // the Q part's own cases, and the carry of one part while the other does not round
+      n = names.size();
+      for (int i = 0; i < n; i++)
+        if (names[i] != "unit_result_with_rnd_even" && names[i] != "link_with_rnd_even" &&
+            names[i] != "rounded_up_abs2")
+          names.push_back({names[i], "_q"});
+      names.push_back("carry_i_while_q_not_rounded");
+      names.push_back("carry_q_while_i_not_rounded");
+      for (int s = 1; s < 32; s++) begin
+        names.push_back($sformatf("tie_at_shift_%0d", s));
+        names.push_back($sformatf("rounded_up_at_shift_%0d", s));
+      end
+      for (int l = 0; l < ALL_LANES; l++) begin
+        names.push_back($sformatf("tie_lane_%0d", l));
+        names.push_back($sformatf("rounded_up_lane_%0d", l));
+      end
+    endfunction
+
+    task automatic report_rounding_cases(string names [$], string what);
+      int reached;
+      reached = 0;
+      foreach (model.round_cases[name])
+        $display("ROUND CASE %s %0d", name, model.round_cases[name]);
+      foreach (names[i]) begin
+        check(model.cases(names[i]) > 0, $sformatf("%s: rounding case %s never reached", what, names[i]));
+        if (model.cases(names[i]) > 0)
+          reached++;
+      end
+      $display("ROUND CASES %s: %0d of %0d directed cases reached", what, reached, names.size());
+    endtask
+
+    // The model's rule against its guard and sticky form, against the frozen truncation with the bit
+    // clear, and against the specification's examples.
+    task automatic rounding_model_selfcheck();
+      longint acc;
+      int bad;
+      bad = 0;
+      // -2.5 gives -2, -1.5 gives -2, -0.5 gives 0, 0.5 gives 0, 1.5 gives 2 (shift 1)
+      check(writeback(-5, 1, 1) == 16'hfffe && writeback(-3, 1, 1) == 16'hfffe && writeback(-1, 1, 1) == 16'h0000 &&
+            writeback(1, 1, 1) == 16'h0000 && writeback(3, 1, 1) == 16'h0002 && writeback(5, 1, 1) == 16'h0002,
+            "model: the specification's rounding examples");
+      // a kept 32,767 with a half or more saturates; -32,768.5 up to -32,768 gives -32,768
+      check(writeback(65535, 1, 1) == 16'h7fff && writeback(-65537, 1, 1) == 16'h8000 &&
+            writeback(-65536 * 2 - 2, 2, 1) == 16'h8000 && writeback(-65536 * 2 + 3, 2, 1) == 16'h8001,
+            "model: rounding at the saturation bounds");
+      for (int s = 0; s < 32; s++)
+        for (int i = 0; i < 400; i++) begin
+          acc = longint'({data_gen.next(), data_gen.next()});
+          if (i % 4 == 1)
+            acc = acc >>> (24 + data_gen.below(24));
+          else if (i % 4 == 2)
+            acc = ((acc >>> 40) <<< s) + (s == 0 ? 0 : (longint'(1) <<< (s - 1)));
+          if (writeback(acc, s, 0) !== writeback_trunc(acc, s) ||
+              writeback(acc, s, 1) !== writeback_bits(acc, s, 1) ||
+              writeback(acc, 0, 1) !== writeback_trunc(acc, 0))
+            bad++;
+        end
+      check(bad == 0, $sformatf("model: %0d rounding self-check mismatches", bad));
+    endtask
+
+    function automatic int round_group(int s);
+      case (s)
+        15: return 3;
+        16: return 4;
+        17: return 6;
+        18: return 10;
+        19: return 18;
+        default: return (s < 15) ? 2 : 4;
+      endcase
+    endfunction
+
+    function automatic longint round_cap_hi(int g);
+      return longint'(g - 1) * 32768 * 32768 + 32767;
+    endfunction
+
+    function automatic longint round_cap_lo(int g);
+      return -longint'(g - 1) * 32767 * 32768;
+    endfunction
+
+    // G operand-A parts whose group sums to target; the first G - 1 meet B = -32768.
+    function automatic void split_target(longint target, int g, ref int parts [$]);
+      longint h, rem, n;
+      h = target >>> 15;
+      rem = h;
+      parts.delete();
+      for (int k = 0; k < g - 1; k++) begin
+        n = rem / (g - 1 - k);
+        if (n > 32768)
+          n = 32768;
+        if (n < -32767)
+          n = -32767;
+        parts.push_back(int'(-n));
+        rem -= n;
+      end
+      parts.push_back(int'(target - (h <<< 15)));
+      check(rem == 0, $sformatf("rounding target %0d does not fit %0d products", target, g));
+    endfunction
+
+    function automatic longint random_below_pow2(int s);
+      longint v;
+      v = longint'({data_gen.next(), data_gen.next()});
+      if (s == 0)
+        return 0;
+      return v & ((longint'(1) <<< s) - 1);
+    endfunction
+
+    function automatic void add_round_target(int s, int g, longint t, longint d, ref longint targets [$]);
+      longint v;
+      v = (t <<< s) + d;
+      if (d >= 0 && d < (longint'(1) <<< s) && v >= round_cap_lo(g) && v <= round_cap_hi(g))
+        targets.push_back(v);
+    endfunction
+
+    // Accumulator values for one shift: the directed cases first, then random fill. The Q part
+    // takes the directed list turned by about half its length, so that each case meets both parts
+    // and a partner that is not the one it has in I.
+    function automatic void round_targets(int s, int g, int slots, bit q_part, ref longint targets [$]);
+      longint half, top, tmax;
+      longint bounds [$];
+      longint near [$];
+      int directed;
+      targets.delete();
+      half = (s == 0) ? 0 : longint'(1) <<< (s - 1);
+      top = (longint'(1) <<< s) - 1;
+      bounds = '{32767, 32766, 32768, 40000, -32768, -32769, -32770, -40001};
+      near = '{0, 1, 2, 3, -1, -2, -3, -4, 100, 101, -100, -101};
+      if (s == 0) begin
+        longint values [$];
+        values = '{0, 1, -1, 2, -2, 32767, -32768, 32766, -32767, 32768, -32769, 1000000, -1000000};
+        foreach (values[i])
+          add_round_target(s, g, values[i], 0, targets);
+      end else begin
+        // around the saturation bounds, where the shift leaves room
+        foreach (bounds[i]) begin
+          add_round_target(s, g, bounds[i], half, targets);
+          add_round_target(s, g, bounds[i], top, targets);
+          if (s >= 2) begin
+            add_round_target(s, g, bounds[i], half + 1, targets);
+            add_round_target(s, g, bounds[i], half - 1, targets);
+          end
+          add_round_target(s, g, bounds[i], 1, targets);
+          add_round_target(s, g, bounds[i], 0, targets);
+        end
+        // ties, and sticky just above and just below a half
+        foreach (near[i]) begin
+          add_round_target(s, g, near[i], half, targets);
+          if (s >= 2) begin
+            add_round_target(s, g, near[i], half + 1, targets);
+            add_round_target(s, g, near[i], half - 1, targets);
+          end
+        end
+        // one sticky bit alone, the top one and one drawn
+        if (s >= 3) begin
+          add_round_target(s, g, 2, half + (longint'(1) <<< (s - 2)), targets);
+          add_round_target(s, g, -2, half + (longint'(1) <<< (s - 2)), targets);
+          add_round_target(s, g, 4, half + (longint'(1) <<< data_gen.below(s - 1)), targets);
+          add_round_target(s, g, -6, half + (longint'(1) <<< data_gen.below(s - 1)), targets);
+        end
+        add_round_target(s, g, 5, top, targets);
+        add_round_target(s, g, -6, top, targets);
+        add_round_target(s, g, 7, 1, targets);
+        add_round_target(s, g, -8, 1, targets);
+      end
+      directed = targets.size();
+      if (q_part && directed > 1) begin
+        longint turned [$];
+        for (int i = 0; i < directed; i++)
+          turned.push_back(targets[(i + directed / 2 + 1) % directed]);
+        targets = turned;
+      end
+      if (targets.size() > slots)
+        targets = targets[0:slots - 1];
+      // random fill: kept values small or anywhere in range, remainders often at a half
+      tmax = round_cap_hi(g) >>> s;
+      while (targets.size() < slots) begin
+        longint t, d;
+        if (data_gen.below(2) == 0 || tmax < 64)
+          t = longint'(data_gen.below(129)) - 64;
+        else
+          t = longint'(data_gen.next() % (2 * tmax)) - tmax;
+        case (data_gen.below(4))
+          0: d = half;
+          1: d = (s >= 1) ? (half ^ (longint'(1) <<< data_gen.below(s))) : 0;
+          default: d = random_below_pow2(s);
+        endcase
+        add_round_target(s, g, t, d, targets);
+      end
+      if (directed > slots)
+        $display("shift %0d: %0d directed values, %0d placed", s, directed, slots);
+    endfunction
+
+    // Operand words of one shift's kernel: A at a_word (both lanes, 62 words), B at b_word.
+    function automatic void round_kernel_words(int s, int g, ref bit [63:0] a_words [PARTS][$],
+                                               ref bit [63:0] b_words [PARTS][$]);
+      longint targets_i [$];
+      longint targets_q [$];
+      int results;
+      int parts_i [$];
+      int parts_q [$];
+      bit [31:0] a_samples [ALL_LANES][RND_ELEMENTS];
+      bit [31:0] b_samples [RND_ELEMENTS];
+      results = RND_ELEMENTS / g;
+      round_targets(s, g, ALL_LANES * results, 0, targets_i);
+      round_targets(s, g, ALL_LANES * results, 1, targets_q);
+      foreach (a_samples[l, k])
+        a_samples[l][k] = data_gen.next();
+      for (int k = 0; k < RND_ELEMENTS; k++)
+        b_samples[k] = (k < results * g) ? ((k % g == g - 1) ? sample(1, 0) : sample(-32768, 0)) : data_gen.next();
+      // value i goes to result i / 8 of lane (i + shift) mod 8, so that the directed values land
+      // on every lane over the shifts
+      for (int i = 0; i < ALL_LANES * results; i++) begin
+        int lane, r;
+        lane = (i + s) % ALL_LANES;
+        r = i / ALL_LANES;
+        split_target(targets_i[i], g, parts_i);
+        split_target(targets_q[i], g, parts_q);
+        for (int m = 0; m < g; m++)
+          a_samples[lane][r * g + m] = sample(parts_i[m], parts_q[m]);
+      end
+      for (int p = 0; p < PARTS; p++)
+        for (int l = 0; l < LANES; l++)
+          for (int w = 0; w < RND_LANE_OFF; w++) begin
+            a_words[p].push_back({a_samples[p * LANES + l][2 * w + 1], a_samples[p * LANES + l][2 * w]});
+            b_words[p].push_back({b_samples[2 * w + 1], b_samples[2 * w]});
+          end
+    endfunction
+
+    // Four shifts a batch: A of shift i at words 64i, B at 256 + 64i, and results with rnd_even
+    // set and clear (on the same operands) at 512 + 128i and 576 + 128i.
+    task automatic round_batch(int shifts [4]);
+      bit [63:0] a_words [PARTS][$];
+      bit [63:0] b_words [PARTS][$];
+      bit [63:0] words [$];
+      ctx_t list [$];
+      ctx_t c;
+      bit [127:0] beats [$];
+      bit [127:0] none [$];
+      for (int i = 0; i < 4; i++) begin
+        int g;
+        g = round_group(shifts[i]);
+        round_kernel_words(shifts[i], g, a_words, b_words);
+        for (int p = 0; p < PARTS; p++) begin
+          a_words[p].push_back(data_gen.word());
+          a_words[p].push_back(data_gen.word());
+          b_words[p].push_back(data_gen.word());
+          b_words[p].push_back(data_gen.word());
+        end
+      end
+      for (int p = 0; p < PARTS; p++) begin
+        words = a_words[p];
+        foreach (b_words[p][i])
+          words.push_back(b_words[p][i]);
+        add_load(p, 0, words, list, beats);
+      end
+      run_contexts(list, beats, 0);
+
+      list.delete();
+      for (int i = 0; i < 4; i++)
+        for (int rnd = 1; rnd >= 0; rnd--) begin
+          int g;
+          g = round_group(shifts[i]);
+          c = ctx_none();
+          c.op        = OP_MUL;
+          c.shift     = shifts[i];
+          c.group     = g - 1;
+          c.count     = (RND_ELEMENTS / g) * g;
+          c.a_base    = 64 * i;
+          c.a_stride  = 1;
+          c.b_base    = 256 + 64 * i;
+          c.b_stride  = 1;
+          c.r_base    = 512 + 128 * i + 64 * (1 - rnd);
+          c.lane_off  = RND_LANE_OFF;
+          c.part_mask = 4'hf;
+          c.rnd_even  = rnd;
+          list.push_back(c);
+        end
+      run_contexts(list, none, 32);
+      check_words(4'hf, 512, 512);
+    endtask
+
+    task automatic test_rounding();
+      int shifts [4];
+      string names [$];
+      ctx_t list [$];
+      ctx_t c;
+      bit [127:0] none [$];
+      bit [63:0] words [$];
+
+      rounding_model_selfcheck();
+      // every result word is known before the kernels write into it, so that whole ranges go out
+      load_random(4'hf, 512, 512);
+      for (int b = 0; b < 8; b++) begin
+        for (int i = 0; i < 4; i++)
+          shifts[i] = b + 8 * i;
+        round_batch(shifts);
+      end
+
+      // MOVE, ABS2 and a register-file destination with the bit set and clear, on random operands
+      // of a few bits, so that ties and halves are common; negated operands give negative sums
+      for (int p = 0; p < PARTS; p++) begin
+        words.delete();
+        for (int i = 0; i < 64; i++)
+          words.push_back({sample(int'(data_gen.below(64)) - 32, int'(data_gen.below(64)) - 32),
+                           sample(int'(data_gen.below(2048)) - 1024, int'(data_gen.below(2048)) - 1024)});
+        for (int i = 0; i < 64; i++)
+          words.push_back({sample(int'(data_gen.below(65536)) - 32768, int'(data_gen.below(65536)) - 32768),
+                           sample(int'(data_gen.below(65536)) - 32768, int'(data_gen.below(65536)) - 32768)});
+        for (int i = 0; i < 32; i++)
+          words.push_back({sample(1 + data_gen.below(32767), data_gen.next()),
+                           sample(1 + data_gen.below(32767), data_gen.next())});
+        load_words(p, 0, words);
+      end
+      for (int rnd = 1; rnd >= 0; rnd--) begin
+        c = ctx_none();
+        c.op        = OP_MOVE;
+        c.shift     = 2;
+        c.group     = 3;
+        c.count     = 60;
+        c.a_base    = 0;
+        c.a_stride  = 1;
+        c.r_base    = 512 + 64 * (1 - rnd);
+        c.lane_off  = RND_LANE_OFF;
+        c.part_mask = 4'hf;
+        c.rnd_even  = rnd;
+        list.push_back(c);
+        c.rot_a     = 2;
+        c.conj_a    = 1;
+        c.shift     = 1;
+        c.group     = 0;
+        c.r_base    = 640 + 64 * (1 - rnd);
+        list.push_back(c);
+        c = ctx_none();
+        c.op        = OP_ABS2;
+        c.shift     = 13;
+        c.count     = 61;
+        c.a_base    = 64;
+        c.a_stride  = 1;
+        c.r_base    = 768 + 64 * (1 - rnd);
+        c.lane_off  = RND_LANE_OFF;
+        c.part_mask = 4'hf;
+        c.rnd_even  = rnd;
+        list.push_back(c);
+        // MUL at shift 0: nothing is dropped, both settings give the saturated sum
+        c = ctx_none();
+        c.op        = OP_MUL;
+        c.shift     = 0;
+        c.group     = 3;
+        c.count     = 60;
+        c.a_base    = 64;
+        c.a_stride  = 1;
+        c.b_base    = 0;
+        c.b_stride  = 1;
+        c.r_base    = 896 + 64 * (1 - rnd);
+        c.lane_off  = RND_LANE_OFF;
+        c.part_mask = 4'hf;
+        c.rnd_even  = rnd;
+        list.push_back(c);
+      end
+      run_contexts(list, none, 32);
+      check_words(4'hf, 512, 512);
+
+      // results to the register file, then a reciprocal and a link with the bit set, which
+      // neither uses
+      fill_registers(4'hf, 0);
+      for (int rnd = 1; rnd >= 0; rnd--) begin
+        list.delete();
+        c = ctx_none();
+        c.op        = OP_MUL;
+        c.shift     = 11;
+        c.group     = 1;
+        c.count     = 32;
+        c.a_base    = 0;
+        c.a_stride  = 1;
+        c.b_base    = 64;
+        c.b_stride  = 1;
+        c.dst       = 1;
+        c.reg_step  = 1;
+        c.lane_off  = RND_LANE_OFF;
+        c.part_mask = 4'hf;
+        c.rnd_even  = rnd;
+        list.push_back(c);
+        run_contexts(list, none, 32);
+        check_registers(4'hf, 512 + 64 * rnd);
+      end
+      list.delete();
+      c = ctx_none();
+      c.op        = OP_RECIP;
+      c.shift     = 27;
+      c.count     = 8;
+      c.a_base    = 128;
+      c.a_stride  = 1;
+      c.reg_step  = 1;
+      c.lane_off  = 8;
+      c.part_mask = 4'hf;
+      c.rnd_even  = 1;
+      list.push_back(c);
+      c.op        = OP_RSQRT;
+      c.shift     = 20;
+      c.reg_d     = 8;
+      list.push_back(c);
+      c = ctx_none();
+      c.op        = OP_LINK_EAST;
+      c.count     = 8;
+      c.a_base    = 128;
+      c.r_base    = 960;
+      c.part_mask = 4'hf;
+      c.rnd_even  = 1;
+      list.push_back(c);
+      seeds_for(list, none);
+      run_contexts(list, none, 32);
+      check_registers(4'hf, 640);
+      check_words(4'b1110, 960, 8);
+
+      rounding_cases_required(names);
+      report_rounding_cases(names, "rounding");
+    endtask
+
+    // The bit toggled between back-to-back contexts of the workload kernel on all eight lanes,
+    // with the MAC rate measured over the whole sequence.
+    task automatic test_round_toggle();
+      ctx_t kernel;
+      ctx_t list [$];
+      bit [127:0] none [$];
+      longint macs;
+      int first_up, first_trunc, up, clear;
+      real rate;
+
+      for (int p = 0; p < PARTS; p++)
+        load_random(4'b1 << p, 0, 776);
+      kernel = ctx_none();
+      kernel.op        = OP_MUL;
+      kernel.conj_b    = 1;
+      kernel.shift     = 21;
+      kernel.count     = 1000;
+      kernel.group     = 31;
+      kernel.a_base    = 0;
+      kernel.a_stride  = 1;
+      kernel.b_base    = 256;
+      kernel.b_stride  = 1;
+      kernel.lane_off  = 16;
+      kernel.part_mask = 4'hf;
+      for (int i = 0; i < 7; i++) begin
+        ctx_t c;
+        c = kernel;
+        c.rnd_even = (i % 2 == 0);
+        c.r_base   = 776 + 32 * i;
+        list.push_back(c);
+      end
+      first_up = model.cases("first_result_rounded_up");
+      first_trunc = model.cases("first_result_truncated_where_rounding_differs");
+      up = model.cases("rounded_up");
+      clear = model.cases("clear_truncates_where_rounding_differs");
+      macs = model.macs;
+      run_contexts(list, none, 16);
+      macs = model.macs - macs;
+      rate = percent(macs, longint'(ALL_LANES) * last_cycles);
+      $display("FIGURE mac_rate_toggle_pct %0.2f", rate);
+      $display("rnd_even toggled over %0d back-to-back contexts: %0d MACs in %0d cycles", list.size(), macs,
+               last_cycles);
+      check(rate >= MAC_RATE_PCT,
+            $sformatf("MAC rate with rnd_even toggled %0.2f%% is below %0.0f%%", rate, MAC_RATE_PCT));
+      check_words(4'hf, 776, 32 * list.size());
+      first_up = model.cases("first_result_rounded_up") - first_up;
+      first_trunc = model.cases("first_result_truncated_where_rounding_differs") - first_trunc;
+      up = model.cases("rounded_up") - up;
+      clear = model.cases("clear_truncates_where_rounding_differs") - clear;
+      $display("ROUND TOGGLE first results rounded up %0d, first results truncated where rounding differs %0d, rounded up %0d, truncated where rounding differs %0d",
+               first_up, first_trunc, up, clear);
+      check(first_up > 0 && first_trunc > 0 && up > 0 && clear > 0,
+            "toggled contexts: a first result whose value depends on rnd_even was not reached in both settings");
+    endtask
+
   endclass
 
   // MAIN
@@ -2552,7 +3052,25 @@
 
     tests = new();
     tests.reset_all();
-    case (test_name)
+    // One run may name several tests joined by '+' (+test=saturate+rounding), run in that order.
+    begin
+      string names [$];
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == "+") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      foreach (names[n])
+        run_test(names[n]);
+    end
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    $display("running test %s", name);
+    case (name)
       "workload":     tests.test_workload();
       "recip":        tests.test_recip();
       "conflict":     tests.test_conflict();
@@ -2565,10 +3083,11 @@
       "saturate":     tests.test_saturate();
       "ahb":          tests.test_ahb();
       "hazards":      tests.test_hazards();
-      default:        check(0, $sformatf("unknown test %s", test_name));
+      "rounding":     tests.test_rounding();
+      "round_toggle": tests.test_round_toggle();
+      default:        check(0, $sformatf("unknown test %s", name));
     endcase
-    finish_run();
-  end
+  endtask
 
   task automatic finish_run();
     repeat (20) @(posedge core_clk);
