r26: the top rebuilt for two RTL faults, and the trunk balanced after routing
==============================================================================

Two faults of the top's RTL, both in release 1.3:

* The sequencer compared its running address with the live `SEQ.last`. A
  `SEQ` write while a sequence waited in context 82 of the range 80 to 85,
  with the last word moved to 81, made the sequence run 83 to 255 and 0 to
  81, 250 words outside its range. The sequencer now takes `SEQ.last` with
  `SEQ.first` when the sequence starts. No other setting is read by a
  running sequence.
* The AHB-Lite slave gated `ahb_hreadyout`, `ahb_hresp` and `irq` with its
  registered reset, which asserts on a `fab_clk` edge, so after `fab_rst_n`
  fell the outputs kept their state up to the next edge, and with `fab_clk`
  stopped up to its first edge. The outputs now take the fabric reset
  synchronizer's output as well, which clears with the pin. The false path
  from `fab_rst_n` to the three outputs is in the constraints again
  (16 exceptions over 401 endpoints, against 15 over 392). The core side's
  `in_ready` and `out_valid` already followed the synchronizer's output.

The testbench checks both in existing runs (the bench keeps its twelve
runs). The `ahb` run rewrites `SEQ` while context 82 waits for its ingress
beats and counts the egress beats, then starts again on the new range. The
`fab_reset` run pulls `fab_rst_n` low between two `fab_clk` edges with `irq`
high, in a read and a write waiting for the core side, in the first cycle of
an ERROR response, and once with `fab_clk` stopped for 20 ns, and the
monitor judges the outputs 5 ps after the fall. In the four-state simulator
on release 1.3's top RTL:

::

    ahb        BENCH FAIL (253 bench errors, 0 model errors)   258 beats where 6 are expected
    fab_reset  BENCH FAIL (36 bench errors, 0 model errors)

Both pass on the mended RTL, in the four-state simulator, in the sign-off's
bench, gate-level and mutant runs (all 30 mutants caught, 19 of 20 in
control logic; the one survivor is the `su_unit` mutant shown equivalent at
the ports in r13).

Layout
------

The partition and its rounding ECO did not change, and `make layouts`
rebuilt them byte for byte (DEF 95234257 and f1feea41). The top was built
again from its synthesis (20,857 cells against 20,827). Its first layout
(DEF 8448b5a6) left three own checks failing that release 1.3 passed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3
     - first layout
     - kept layout
   * - partition clock pin skew at SS, sign-off extraction (ps)
     - 2.8
     - 10.0
     - 3.8
   * - link split, setup / hold left (ps)
     - 6.2 / 3.0
     - -1.5 / -3.8
     - 4.4 / 0.5
   * - delay bound, top setup at SS (ps)
     - +30.1
     - -0.8
     - +31.9
   * - delay bound, flat setup / hold (ps)
     - +22.8 / +6.2
     - -0.8 / +6.1
     - +6.8 / +4.8
   * - top sign-off setup / hold (ps)
     - +77.6 / +9.1
     - +31.3 / +9.5
     - +68.4 / +8.2
   * - top placed cells
     - 26,661
     - 27,793
     - 27,828

The router took the trunk's root net round other wires on its west half,
where release 1.3's ran straight on M6 (241.6 um against 206.3 um), so the
west partitions' clock pins came 4 to 10 ps later than the east ones
(166.2 and 164.0 against 156.2 and 159.9 ps at SS). The port budget repair then saw the partitions'
register clocks 9.8 ps apart at SS and added 370 hold cells, and the link
split failed. The flow now times the four pins after detailed routing and
sizes each early leaf down to the size that brings its pin closest to the
latest one:

::

    TRUNK as routed: pin skew 9.7 ps at SS
    TRUNK 0 cells added, 3 resized
    TRUNK balanced: u_part1/clk BUFx3_ASAP7_75t_L 157.7 ps at SS, 92.9 ps at FF
    TRUNK balanced: pin skew 3.6 ps at SS

Under the delay bound the first layout's worst path (a shared unit's table
row into its value register) read +10.6 ps on the flow's extraction and
-0.8 ps on sign-off's. The repair after routing now aims at 22 ps for setup,
the flow's 10 ps and the 12 ps allowance that the hold side keeps on the
ports' paths; it resized 9 more cells and added none.

The top places 1,167 cells more than release 1.3's: timing repair 3,789
against 2,807 and hold cells 1,508 against 1,183, with 146 fewer clock tree
buffers (401 against 547). On global routes the first step of the setup
repair on the new top inserted 1,772 buffers and removed 407, where release
1.3's run took that step back, and both ended at about -27 ps against the
repair's margin. The block places 139,156 cells (139,516 after the ECO)
against its ceiling of 138,000. Nothing was tried against this.

Sign-off
--------

Whole runs, one at a time, without the release bars. The top's and the
ECO'd top's runs recorded their figures (`--record`).

::

    SIGNOFF PASS lane_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      setup_slack_ns=0.023753 hold_slack_ns=0.00901
    SIGNOFF PASS sarangi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
      setup_slack_ns=0.06839 hold_slack_ns=0.00816 power_mw=139.04
    SIGNOFF PASS lane_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      setup_slack_ns=0.024374 hold_slack_ns=0.00901
    SIGNOFF OPEN sarangi_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The first top run failed its planted coupling fault (the old victim net no
longer lies on the worst shift path) and its record. The fault now scales
the AHB write data's net into the core side's command register 120-fold:
plain timing +141.1 ps, bound -461.1 ps. The ECO'd top's frozen check still
stops with "frozen.start is the final layout itself" (its 'tool:' row), and
`make eco_top_frozen` passes.

Own checks
----------

In the same build folder, after the whole runs (frozen / with the ECO'd
partition):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - frozen
     - ECO'd
   * - flat timing, func setup at SS / hold at FF (ps)
     - +54.5 / +8.2
     - +54.5 / +8.2
   * - flat timing, shift (ps)
     - +720.2 / +8.2
     - +720.2 / +8.2
   * - delay bound, partition (ps)
     - +1.9 / +0.9
     - +1.8 / +1.3
   * - delay bound, top (ps)
     - +31.9 / +7.4
     - +31.9 / +7.4
   * - delay bound, flat (ps)
     - +6.8 / +4.8
     - +19.7 / +4.6
   * - port budgets
     - pass, closest 24.6 ps (south inputs' hold)
     - pass
   * - link split, setup / hold left (ps)
     - 4.4 / 0.5
     - 4.4 / 0.5
   * - clock insertion, registers against the top's mean (ps)
     - +13.2 to +19.0, pin skew 3.8 to 5.7
     - the same
   * - peak-noise bound, nets over
     - 6,257 (partition 1,615, top 3,946, across the pins 696)
     - 6,329 (partition 1,687)
   * - noise check, nets failing
     - 8,226 (partition 2,613, top 4,831, across the pins 782)
     - 8,321 (partition 2,710, across the pins 780)

Four-state runs, scan shift through all 31 chains (6 of the ECO'd
partition), the SLVT share (0%), both floorplan checks and `make
eco_top_frozen` pass. The worst flat setup path under the bound runs from
`out_ready` to `u_egress.loading` (+93.5 ps extracted, 35.7 ps lost on its
clocks); release 1.3's flat bound read +22.8 ps. The peak-noise count rose
by 312 nets against release 1.3, almost all at the top (3,946 against 3,591)
and in its data nets; the trunk root is its worst clock net (387.8 mV against
165.0 mV at FF).

`signoff/pending` now lists each failing own check with its figure under a
key of its own (`glitch`, `eco_glitch`, `noise_check`, `eco_noise_check`),
beside the ECO'd top's 'tool:' row; `signoff lock` passes.

Noise immunity tables
---------------------

At SS the register cases had read the stored state too early: QN was read
120 to 210 ps after the first clock edge, while the Liberty clock-to-QN
delay at the typical load is 130 ps or more, so on the slower cells QN was
still moving (`SDFHx3_ASAP7_75t_R`'s clock pin 492.0 mV off its rail, its
data pin 85.6 mV, both against a 31.5 mV limit, sampled at 1 ps). The
generator now reads QN no sooner than the clock-to-QN delay plus one output
ramp after an edge (149.9 to 231.3 ps at SS), taken from the Liberty per
cell and corner, and keeps every glitch where it was against the edge under
test; the limits are unchanged. `SDFHx4_ASAP7_75t_R` at FF with every input
low failed Newton's convergence at the simulator's 1 pA current tolerance
and cut its time step over and over (50 to 106 s a run against 0.5 to
2.8 s); at 10 pA, still below the 0.77 nA that each node's shunt draws, QN
moved by 0.2 mV at most on 11 cases and every verdict stayed the same. On
trials, all 12 register pins that had failed at SS and the three full-adder
pins completed, and the two `SDFHx4_ASAP7_75t_R` pins at FF took 11.5 and
25.7 minutes.

The generator then ran on main's layouts, with the register cells split
over four process pools sharing the stored results, and wrote the table
(`make noise_immunity`, 170 cell types with driven inputs, 791 pins, each at
SS and FF; the shape sample of 24 pins: trapezoid lower at 509 points, equal
at 163, the exponential decay never lower). Register pins took 40 s to
30 minutes a pin and corner (clock pins the shortest, scan enable the
longest), combinational pins 4 to 120 s, in pools that shared the machine
with the sign-off runs.

The noise check with that table:

::

    NOISE partition data nets 27748 fail 2477 worst _01376_ 485.7 mV at 217 ps of 177.2 mV (SS, low victim, func)
    NOISE top data nets 27407 fail 4616 worst net6081 446.4 mV at 397 ps of 167.3 mV (SS, low victim, func)
    NOISE boundary data nets 2619 fail 770 worst _08388_ 477.3 mV at 347 ps of 201.8 mV (SS, high victim, func)

8,226 nets fail (partition 2,613, top 4,831, across the pins 782), and 8,321
with the ECO'd partition, against the screen's 6,257 and 6,329. The check
took about 16 minutes at four processes. The registers' data, scan input
and scan enable pins read 133 to 300 mV at SS for the widest glitches
(`SDFHx4_ASAP7_75t_R`'s scan enable 132.9 mV for a low victim), mostly
below the 277.5 mV that the screen takes for the smallest inverter. That
was not examined in simulation, and the correlation was not run, so the
check's count is not taken as the design's noise.

`make noise_faults` then ran for the first time on nets that a run of the
check chose, and caught all three planted faults: a partition victim's
couplings scaled 2.4-fold, a top victim's aggressor window forced to
overlap, and a boundary victim's glitch widened twofold. Its row left
`signoff/pending`.

Not run: a release run (`make release`) and `make handoff`; the hand-off
views and the integration notes' figures are release 1.3's.
