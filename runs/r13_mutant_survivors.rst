r13: mutant survivors of the function sign-off
==============================================

The last whole sign-off runs on main (RTL and bench of commit 07b631e) left
four mutants alive: three in the partition's draw and one in the top's. Two
were gaps in the core reset test. The other two change nothing at the top's
ports, and they stay as survivors.

Core reset while idle
---------------------

The `core_reset` run forgot the model's banks and registers at every reset,
because each of its resets cuts traffic. Nothing checked what a core reset
leaves behind, which the interface specification (Resets) gives: the register
files and SRAMs are kept unless the reset cuts an access.

* `ingress_buffer.sv:88`, `word_valid_q` reset to 1. The write register is
  not reset, so when the reset ends the buffer writes its last word again at
  its last address.
* `lane.sv:209`, `operand_valid_q` reset to 1 in lane 0. The context register
  is not reset either, so the last element of the last kernel enters the MAC
  once more and adds its product to the last result.

The run now ends with a reset while idle (commit b6d56bd). Before it, a lane
rewrites the last ingress word of every partition, and the last context sums
pairs of products into r0 to r3. The words and registers are then read back
against the model. Both mutants, applied by hand to a copy of the RTL, fail the
run in Verilator, where the sign-off runs it, and the clean RTL passes:

::

    core_reset: egress sequence 18 context 0 partition 0 beat 7: expected 597f8197bf2a730e..., got 19a434277b33ed57...
    core_reset: egress sequence 20 context 0 partition 0 beat 0: expected b8b465f48000e30e..., got bdd96fce8000e30e...

The four-state simulator failed both with the old bench as well, on the
unknown values that they spread from power-up. Verilator starts every register
at a random known value, and there the old bench passed.

Equivalent at the top's ports
-----------------------------

* `ingress_buffer.sv:67`, `sin_valid_q` stuck at 1 in the clock-gate enable of
  beat slot 1. The slot then also loads while no beat arrives, but only while
  the write pointer is on it, so it is free unless the buffer holds all eight
  beats. At the top the buffer never fills: while it drains, one word a cycle,
  a credit is always on its way back, and it never holds more beats than the
  running context still expects. A probe in a scratch copy of the bench
  counted 2,612 extra loads over the twelve runs, none into an occupied slot,
  and at most 5 beats in any partition's buffer. At the partition's own ports
  the mutant is visible, if eight beats are sent before the context starts.
* `su_unit.sv:308`, `valid[9]` stuck at 1 as the enable of `rsp_lane`. The lane
  then loads in every cycle, and equals the design's whenever `rsp_valid` is
  high. A partition reads it only with `rsp_valid`.
  `scripts/mutant_equiv/su_rsp_lane.sh` proves this by induction on a pair of
  shared units. The proof rejects a lane taken from edge 8.

With each of these applied, all twelve runs pass in both simulators.

Results
-------

`signoff run signoff/LEVEL.toml --only lock,design,bench,mutants` on the bench of
commit 5148006, with the same draws as before:

.. list-table::
   :header-rows: 1

   * - level, draw
     - before
     - after
   * - lane_part, all
     - 28 of 30
     - 29 of 30
   * - lane_part, control
     - 19 of 20
     - 20 of 20
   * - sarangi_top, all
     - 30 of 30
     - 30 of 30
   * - sarangi_top, control
     - 19 of 20
     - 19 of 20

The design and bench checks passed at both levels. The two equivalent mutants
are the survivors. The proof of the second is not part of the sign-off, and
no partition-level bench exists to reach the first.
