// Tree of 3:2 compressors that reduces equal-width rows to a few rows of the same sum.
module carry_save_tree #(
  parameter int ROWS = 16,
  parameter int WIDTH = 32,
  parameter int KEPT = 2                    // rows left, at least 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] kept [KEPT]
);

  // Each level takes only as many groups of three as it needs to reach KEPT, and the sums
  // are exact modulo 2^WIDTH, so WIDTH must hold the whole sum.
  function automatic int groups_at(int level);
    int count;
    int groups;
    count = ROWS;
    groups = 0;
    for (int l = 0; l <= level; l++) begin
      groups = count / 3;
      if (groups > count - KEPT)
        groups = count - KEPT;
      if (groups < 0)
        groups = 0;
      count = count - groups;
    end
    return groups;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = count - groups_at(l);
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (groups_at(levels) > 0)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST_ROWS = rows_at(LEVELS);

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = groups_at(l);

    // Entries past the level's row count are tied to zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] taken [ROWS];
    logic [WIDTH-1:0] given [ROWS];
    /* verilator lint_on UNUSEDSIGNAL */

    if (l == 0) begin : g_first
      assign taken = rows;
    end else begin : g_later
      assign taken = g_level[l-1].given;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = taken[3*g];
      assign b = taken[3*g+1];
      assign c = taken[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign given[2*g] = a ^ b ^ c;
      assign given[2*g+1] = {majority, 1'b0};
    end

    for (genvar p = 3 * GROUPS; p < COUNT; p++) begin : g_pass
      assign given[p-GROUPS] = taken[p];
    end

    for (genvar p = COUNT - GROUPS; p < ROWS; p++) begin : g_idle
      assign given[p] = '0;
    end
  end

  for (genvar k = 0; k < KEPT; k++) begin : g_kept
    if (k >= LAST_ROWS) begin : g_zero
      assign kept[k] = '0;
    end else if (LEVELS == 0) begin : g_direct
      assign kept[k] = rows[k];
    end else begin : g_row
      assign kept[k] = g_level[LEVELS-1].given[k];
    end
  end

endmodule
