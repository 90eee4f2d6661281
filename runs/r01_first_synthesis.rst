r01: first synthesis and the lane count
=======================================

Both levels were synthesized at commit 830fb3a with the project's script at
SS (RVT and LVT), the partition once with `LANES` = 2 and once with `LANES` =
1 (the package value changed in a scratch copy). The top is synthesized with
the partition as a black box.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2, with macros)
     - worst slack at synthesis (ps)
   * - `lane_part`, `LANES` = 2
     - 23,669
     - 6,065
     - 6,445
     - -82
   * - `lane_part`, `LANES` = 1
     - 14,626
     - 4,253
     - 5,112
     - -65
   * - `sarangi_top` own logic
     - 21,316
     - 7,082
     - 5,519
     - -33

We keep `LANES` = 2. Its count lies 9% under the planned 26,000 a partition,
and one lane lies 44% under. The whole design comes to 4 x 23,669 + 21,316 =
116,000 cells against the planned 120,000, but the top is 33% over its
16,000 estimate, mostly in the egress queues, the shared-unit request queues
and the Newton units. The specification's size table now carries these counts.

Registers set the chain counts: 6,065 in a partition take six chains of about
1,011, and the top's 6,984 core-clock registers take six chains of about
1,164. The plan's four chains a partition would have held about 1,516 each.

Slack at synthesis is not a verdict. The synthesis tool spends every
picosecond of slack on area against its own layout estimate, so its
ideal-clock report lands 30 to 80 ps short on whichever paths it shrank last,
and reruns move the worst path by tens of picoseconds. Timing is judged from
placement on (r02).

The writeback guard, sticky and `rnd_even` registers survive in the
partition's netlist (10 registers for two lanes, 5 for one), which the
synthesis script checks.
