r25: release 1.3's layouts measured again, the strict drivers tried once more, and the noise check without its table
=====================================================================================================================

Main at 058629d and after, on a new machine. `make layouts` rebuilt release
1.3's layouts byte for byte (SHA-256 prefixes: partition DEF 95234257, top
0622b416, ECO'd partition f1feea41). Whole sign-off runs of the four
configurations, one at a time, then the own checks in the same build folder.

Sign-off
--------

::

    SIGNOFF PASS lane_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      setup_slack_ns=0.023753 hold_slack_ns=0.00901 synth_cells=23731
    SIGNOFF PASS sarangi_top: 31 passed; not applicable: frozen, antenna, rebuilt
      setup_slack_ns=0.077585 hold_slack_ns=0.009112
    SIGNOFF PASS lane_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN sarangi_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

These are release 1.3's results (run r23); the ECO'd top stays open on its
'tool:' row only.
The top's routed picture, drawn again from this run's DEF, is pixel for
pixel `runs/sarangi_top_routed.png` (the other pictures are of the same
DEFs and were not drawn again). `signoff/pending` holds its one row,
`sarangi_top_eco:frozen`, with its 'tool:' reason; `signoff lock` passes
and copying the lock again changed no file.

Own checks
----------

With the own timing checks timing as sign-off does (run r24):

* Flat timing: func +54.5 ps setup at SS, +9.0 ps hold at FF; shift
  +720.6 / +9.0 ps; the same with the ECO'd partition.
* Delay bound (setup with couplings doubled / hold without): partition
  +1.9 / +0.9 ps (+1.8 / +1.3 after the ECO), top +30.1 / +4.3 ps, flat
  +22.8 / +6.2 ps (+19.2 / +6.2 after the ECO); nominal flat +54.5 / +9.0 ps.
  The worst flat setup path runs from `out_ready` to `u_egress.loading`.
* Port budgets: every budget keeps its margin with either partition; south
  inputs' hold 22.6 ps, scan outputs' hold 29.3 ps, scan outputs' setup
  82.3 ps, scan inputs' setup 73.6 ps; links leave 6.2 ps of setup and
  3.0 ps of hold.
* Clock insertion: the partitions' registers +2.8 to +5.6 ps off the top's
  mean at SS, pin skew 2.8 ps.
* Peak-noise screen: 5,945 nets over (6,017 after the ECO), the same as
  release 1.3.
* Noise check: stops with status 2, "NOISE ERROR missing
  scripts/noise/noise_immunity.json", after writing its four window tables
  (145,339 drivers and 3,660 clock nets in each). Its planted faults stop
  with status 2 for want of the nets that a passing run chooses.

Strict drivers again (trial E, not kept)
----------------------------------------

Trial D of run r24 with the reset synchronizers' trees added: the drivers of
536 scan enable, reset and crossing nets of the top, 525 of them sized up to
the strongest size of their family before detailed placement after global
route, 12 ps of hold kept in hand on the stream and scan inputs, and the
ports' reference compared between the two-corner session and the fast
corner alone (-0.3 ps apart, so the margin stayed 12 ps).

* Sign-off (slack and electrical only): setup +77.3 ps, hold +9.7 ps.
* Delay bound: top +40.6 / -7.3 ps, flat +25.3 / -7.4 ps, failing on
  `scan_in[27]` to `u_pool.g_unit[0].u_unit.rows2[3][29]`'s scan input,
  whose buffered net (`load_slew4478`) costs 26.3 ps with its couplings.
* Port budgets: every budget keeps its margin.
* Screen: 5,834 nets over; top clock 14, scan enable 14, reset 14,
  crossing 13, data 3,447; boundary reset 3. The top reset net's peak went
  from 548.9 to 485.9 mV, the boundary reset's from 533.8 to 514.8 mV; the
  clock trunk root stayed at 415.6 mV.

Since it breaks the delay bound, the top keeps release 1.3's flow.

Noise immunity tables
---------------------

`make noise_immunity` at ten processes (pins and loads from the layouts,
clock transition 24.4 ps at SS and 16.4 ps at FF from the partition's
sign-off timing). The combinational pins ran in a second process pool
alongside, with the same settings, sharing the stored results.

* 174 cell types receive signal nets, 1,068 pin and corner simulations.
  1,051 completed.
* Shape sample, 24 combinational pins: the trapezoid lower at 526 points,
  equal at 146, the exponential decay never lower; the other pins took the
  trapezoid alone, and so did the register pins after the first 24 register
  runs, which took both.
* Combinational pins: 10 to 45 s a pin and corner. Register pins: 2 to
  97 minutes (the clock pins the shortest, the scan enable pins the
  longest), most of it the sweep of glitch positions around the edge.
* Failed at SS, "QN off its rail before the glitch" (32 to 399 mV): the
  clock pins of `SDFHx1_ASAP7_75t_R`, `SDFHx2_ASAP7_75t_L`,
  `SDFHx2_ASAP7_75t_R`, `SDFHx3_ASAP7_75t_L`, `SDFHx3_ASAP7_75t_R`,
  `SDFHx4_ASAP7_75t_R`, and the data, scan input and scan enable pins of
  `SDFHx2_ASAP7_75t_R` and `SDFHx3_ASAP7_75t_R`.
* Failed at SS, "output glitch does not end": `FAx1_ASAP7_75t_L` B,
  `FAx1_ASAP7_75t_R` A and B, each on an output glitch of 1.1 to 1.2 mV; a
  glitch under 1% of VDD that has not ended is now taken as lasting to the
  run's end. Not run again.
* Stopped after two hours: `SDFHx4_ASAP7_75t_R` data and scan enable at FF.

No table was written.

Correlation
-----------

`make noise_correlate NOISE_RECORDS= NOISE_WORST=2 NOISE_JOBS=2` on the
screen's two worst nets: 8 records prepared in 43 s, 1,020 driver
calibrations in 387 s (the log of one calibration deck at FF shows a stop on a time step too small), then
the eight main decks of about 1,100 cell instances each had not finished
when the run was stopped at 20 minutes.
