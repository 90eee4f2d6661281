r24: the own timing against sign-off's, the flow's extraction against sign-off's, and trials on the top's strict nets
=====================================================================================================================

Release 1.3's layouts (partition DEF 95234257, top 0622b416, ECO'd partition
f1feea41), rebuilt byte for byte and signed off, measured with the own
checks. The trials ran in scratch build folders from copies of the
partition's results; none of them was kept. The run's build folder was lost
with its machine, so what stands here is what was read during the run; the
figures of the own checks on release 1.3's layouts were measured again in
run r25 and are the same.

The delay bound's timing against sign-off's
-------------------------------------------

The delay bound read the top's extracted setup at +60.6 ps where sign-off
reads +77.6 ps on the same layout and parasitics. Two causes, both in the
own timing, not in what it reads:

* The router's timer adds a delay term where inputs of one gate carry one
  signal and switch together; sign-off times each input alone. On the worst
  path (`rows1[4][9]` to `a2[14]` of a shared unit) the term added 16.9 ps
  on two full-adder carry arcs. The own timing checks now turn it off
  (tools README, timer hook).
* The checks read the constraints ahead of the parasitics, so the port
  constraints chose their reference register from unannotated clock
  arrivals; up to 5 ps on the ports' paths. The parasitics are now read
  first, and again after the constraints.

After both: top nominal setup +77.5 ps against sign-off's +77.6 ps; the
bound partition +1.9 / +0.9 ps (was +4.6 / +2.6), top +30.1 / +4.3 ps
(was +28.2 / +6.2), flat +22.8 / +6.2 ps (nominal flat +54.5 / +9.0, shift
+720.6 ps); every port budget passes (scan outputs' setup margin 82.3 ps
where it read 53.6, scan inputs' setup 73.6, south inputs' hold 22.6, scan
outputs' hold 29.3 ps); clock insertion passes (+2.8 to +5.6 ps at SS). The
peak-noise screen keeps the timer's defaults, under which its transition
table was made: the table was compared and is byte for byte the same.

One difference remains: for outputs timed against a reference register, the
router's timer takes the reference's early and late arrival the other way
round from sign-off (3 to 55 ps lower on those outputs), which sets the
partition's shift-mode setup at 6,556.6 ps against sign-off's 6,566.8 ps.

The flow's extraction against sign-off's
----------------------------------------

On the 987 nets of the paths from the top's data and scan inputs, where the
top keeps 12 ps of hold in hand:

* Via resistances are equal in both extractions (one via type differs and
  is not used); the flow's SS, FF and TT parasitics are one model.
* Sign-off grounds couplings under 0.1 fF; the flow's views keep all.
* On these nets the flow read 1,757 fF of wire capacitance with 28.3% as
  coupling, sign-off 1,672 fF with 30.8%.
* Hold under the bound on these paths, flow against sign-off: worst
  +11.9 ps, mean 3.2 ps, 99th percentile 6.8 ps. The flow's repair session
  read the worst path 19.5 ps apart from the check: 11.9 ps of extraction
  and 7.5 ps of reference register (the two-corner session picks
  `u_sequencer.ctx_word[100]`, the fast corner alone
  `g_part[1].u_station.ctx_word[100]`). By input group the difference was
  scan inputs 19.5, ingress data 14.0, ingress valid 12.5, egress ready
  10.6 and AHB inputs 1.4 ps. The flow's hold on sign-off's own parasitics
  lay within 2.7 ps of sign-off's.

So the 12 ps kept in hand covers the extraction's worst difference (11.9 ps)
and not the reference register's; the ports' reference was not changed
(README, open items).

Trials on the top's strict nets
-------------------------------

* **Trial S: double spacing on every clock, scan enable, reset and crossing
  net at both levels, applied again after each repair.** The screen rose to
  6,521 nets over (top scan enable 42, reset 30 over), and the partition's
  bound fell to -2.8 ps in the flow. These nets route on M2 and M4, where
  the rule gains little. Not kept.
* **Trial M: 22 ps of hold in hand on the stream and scan inputs.** The top
  placed 253 more cells, so the block would exceed its 138,000 ceiling;
  bound top +29.8 / +5.6 ps, flat +23.6 / +5.6 ps. Not kept.
* **Trial D: the drivers of the top's scan enable, reset and crossing nets
  sized up to the strongest of their family (488 drivers), 12 ps in hand
  without the AHB inputs.** Sign-off setup +44.8 ps (a capture clock's skew
  on a shared-unit path), hold +9.8 ps. Bound top +12.7 / -6.4 ps and flat
  +12.7 / -5.6 ps: the hold fails on `scan_in[27]` to
  `u_pool.g_unit[0].u_unit.rows2[3][29]`'s scan input, whose buffered net
  costs 22.4 ps. Screen 5,866 nets over (top scan enable 15, reset 22,
  crossing 16, clock 14). Not kept.
