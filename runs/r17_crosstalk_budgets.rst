r17: crosstalk bounds, port budgets that keep their margins, the ECO replayed
===========================================================================

Release 1.1 timed every coupling capacitance as grounded at its extracted
value, and nothing measured crosstalk. Its port budgets covered the
measured shares, but seven of twelve kept less than their generation margin,
because each end of a link took the other end's measured share plus a margin
and could grow into it. We added two own checks, a delay bound and a
peak-noise bound, fixed what the delay bound found at its causes, split the
budgets between the two sides of each pin, rebuilt both levels and replayed
the rounding ECO. The delay bound and the budget check now pass. The
peak-noise bound fails on 6,760 nets, which were not fixed, and the block
places 790 cells over its ceiling.

On release 1.1
--------------

The checks ran on the sign-off views of run r16 (partition DEF 879808b6, top
DEF 622a5eb3). The delay bound times setup at SS with the couplings doubled
and hold at FF without them (design specification, Crosstalk):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, extracted / bound (ps)
     - hold at FF, extracted / bound (ps)
     - failing endpoints, setup / hold
   * - `lane_part`
     - +20.3 / -31.9
     - +2.4 / -5.8
     - 24 / 9
   * - `sarangi_top`
     - +44.6 / -228.9
     - +4.3 / -8.0
     - 170 / 12
   * - flat
     - +34.3 / -228.9
     - +4.3 / -8.0
     - 186 / 15

::

  XTALK PATH 1 -228.9 ps (nominal 135.4 ps) from u_sequencer.ctx_word[99]$_DFF_P_/QN
    to g_part[3].u_station.ctx_word[99]$_DFF_P_/D, clocks cost 48.5 ps, setup time 13.7 ps
  XTALK   net3255 costs 73.0 ps (driver rebuffer3255/Y), wire 21.93 fF, coupled 14.81 fF,
    unnamed 0.00 fF: _23027_ 1.0269, net5453 0.9630, _06782_ 0.8337

Fifteen of the twenty worst top paths were the context broadcast in the top
rows of the strip, whose BUFx2 and BUFx3 repeaters drive 60 to 100 um with
two thirds of their capacitance coupled; five were the seed SRAMs' write
data. The peak-noise bound put 6,034 nets over their threshold.

Causes and fixes
----------------

**The flow saw no coupling.** Repair on global routes times layer
capacitances, and the flow's own extraction grounds couplings below a
threshold: it read 26.5% of the partition's wire capacitance as coupling,
sign-off's extraction 49.3% with about the same total. Setup repair on
global routes now raises every layer's capacitance by the level's share
(0.48 and 0.61, from r16's sign-off extraction), and after detailed routing
a repair times the routed design on its own extraction with every coupling
kept (`-coupling_threshold 0`) and the bound's readings, then repairs slew
and load, setup and hold and routes the changed nets again. On the first
rebuild this took the top's bound from -213.0 to +64.6 ps.

**Clock wires.** With the data nets repaired, the worst paths lost up to
45 ps on their launching clock, whose wires couple like any other net. Every
clock net now takes the tree's double-spacing rule (`CTS_NDR_0`), the 706
nets at the partition's registers and the top's 328 too, which the tree
builder leaves at the default spacing. The top's bound went from -12.5 to
+21.7 ps and the flat one from -31.7 to +17.5 ps on the trial that added it.

**Long nets into SRAMs.** The seed SRAMs' write data (`u_pool.host_wdata_q`)
runs 89 fF, 60 fF of it coupled, to several macros. Doubling the coupling
slows its edge so far that the SRAM's setup time costs 224 ps, and sizing in
place did not mend it (-21.6 ps before, -24.1 after). The routed-design
repair now fixes slew and load under the bound ahead of setup.

**Hold repaired on estimates.** A trial that also repaired hold on global
routes with every layer's capacitance lowered by the share took 2,400 more
hold cells across the block than the routed wires needed. Hold is now
repaired as estimated on the tree and the global routes, and without
couplings after detailed routing. The partition repairs hold on its routed
wires alone: 1,670 hold cells against 1,970 with the earlier passes. The top
keeps the earlier passes, since on its routed wires alone it took 1,400 more
cells.

**A scan walk.** Setup repair sized a data inverter on a top chain to
`CKINVDCx16`, and the chain reorder after the tree stopped with "chain 24
forks or breaks after 143 flops", because it passed only `BUF` and `INV`
cells. The walks in the flow and the floorplan check now pass the clock
inverters too.

**Budgets.** Three causes, each fixed where it arose:

* The shared units' requests shared the stream outputs' minimum output
  delay, which the top's egress registers need, so the partition padded each
  request with three delay cells, about 110 ps at SS on the request whose
  outside share was the largest of all (629.4 ps against 630). Requests and
  responses are groups of their own.
* Each end of a link took the other end's measured share plus a margin. The
  link's cycle is now split: X_in + X_out covers the period, the channel
  (6.2 ps) and the difference of the partitions' mean clock arrivals
  (6.7 ps), and each end keeps its own margin.
* The top used whatever slack the partition left on the south edge. Its
  layout stages now time the partition by a budget view, whose south edge
  outputs are driven at the latest time their budget allows plus the margin
  and whose inputs must arrive by their budget less it. The requests' outside
  share fell from 629.4 to 410.3 ps. A trial that held the hold minimums and
  the scan ports the same way took 3,744 more hold cells at the top and
  missed setup at the top's own scan ports by 75 ps, so only setup is held
  that way.

The budgets moved from one rebuilt pair to the next as each side grew into
the room the other's last measurement left. `make port_budgets` now keeps a
committed budget that keeps its margins and moves only a short one.

Trials
------

Each trial rebuilt both levels, ran sign-off's slack and electrical checks,
the delay bound, the budget check and the cell classes. Bound figures are
setup at SS / hold at FF in ps; "short" counts budgets under their margin.

.. list-table::
   :header-rows: 1

   * - trial
     - partition bound
     - top bound
     - flat bound
     - short
     - block cells
   * - budgets split, first rebuild
     - -7.6 / -7.6
     - -213.0 / -14.7
     - -213.0 / -13.8
     - 4
     - 133,745
   * - setup and hold repair with scaled capacitance
     - +8.3 / -1.4
     - -5.8 / -11.3
     - -5.8 / -8.6
     - 5
     - 136,242
   * - repair on the routed extraction
     - +8.3 / +8.6
     - +64.6 / -0.3
     - +8.4 / -1.5
     - 5
     - (not counted)
   * - budgets generated again
     - -10.8 / +5.2
     - +27.4 / -0.1
     - -10.8 / -0.1
     - 1
     - 137,403
   * - every coupling kept in that extraction
     - +12.5 / +7.6
     - -7.5 / +5.1
     - -27.9 / +5.1
     - 5
     - 139,013
   * - budget views with hold and scan
     - +30.9 / +5.6
     - -12.5 / +4.1
     - -31.7 / +2.8
     - 3
     - 143,020
   * - budget views for setup only
     - +30.9 / +5.6
     - +29.9 / -1.1
     - -8.6 / -0.7
     - 5
     - 138,675
   * - partition hold on routed wires only
     - +32.5 / +5.1
     - -1.4 / +0.8
     - -26.0 / -5.4
     - 8
     - 137,907
   * - every clock net double-spaced
     - +31.2 / +5.8
     - +21.7 / +3.5
     - +17.5 / +3.5
     - 5
     - 138,658
   * - short budgets moved
     - +4.2 / +2.4
     - -19.2 / +5.9
     - -19.2 / +5.9
     - 1
     - 137,744
   * - slew and load first after routing (final)
     - +4.6 / +2.6
     - +50.2 / +5.5
     - +31.2 / +5.3
     - 0
     - 138,790

The same flow gives the top a different layout whenever the partition's
views change by a few femtofarads, and the top's bound and cell count move
with it by up to 40 ps and 1,000 cells: a trial that only wrote the
partition's views from an extraction that kept every coupling gave the top
-4.2 / -5.6 ps and 139,358 cells. That extraction goes to a second file
(`final_coupled.spef`) for the crosstalk checks of the flow's own views, and
the views keep the default. A clean rebuild of the final trial repeated its
partition and top DEF byte for byte (95234257, 89a8dd86).

After
-----

Sign-off slack and electrical checks of both levels, flat timing, the delay
bound and the budget check on the final pair (partition DEF 95234257, top
DEF 89a8dd86); power from the partial sign-off runs that renewed the record.

.. list-table::
   :header-rows: 1

   * -
     - release 1.1 (r15)
     - this run
   * - partition sign-off, setup / hold (ps)
     - +17.8 / +7.6
     - +23.8 / +9.0
   * - top sign-off, setup / hold (ps)
     - +48.7 / +5.4
     - +84.2 / +10.5
   * - flat, setup at SS / hold at FF (ps)
     - +34.3 / +4.3
     - +52.3 / +9.0
   * - delay bound flat, setup / hold (ps)
     - -228.9 / -8.0
     - +31.2 / +5.3
   * - budgets under their margin
     - 7 of 12
     - 0 of 16
   * - nets over the peak-noise threshold
     - 6,034
     - 6,760
   * - placed cells, partition / top / block
     - 27,396 / 25,907 / 135,491
     - 27,832 / 27,462 / 138,790
   * - hold buffers, partition / top
     - 1,281 / 632
     - 1,735 / 872
   * - power at TT, partition / top's own (mW)
     - 28.7 / 23.6
     - 28.9 / 23.6

::

  BUDGET link split setup: committed budgets leave 2.1 ps PASS
  BUDGET link split hold: committed budgets leave 0.2 ps PASS
  BUDGET PASS every committed budget keeps its margin
  XTALK flat func slow setup 31.2 ps
  XTALK flat func fast hold 5.3 ps

The ECO replayed on the new partition: 221 cells added and 131 removed (the
old select, two repair buffers and a hold cell that fed only it, listed
again by `flow/eco/frozen_except.py`), none resized or moved, 663 nets
rerouted against a bound of 700; writeback 2's setup slack at SS went from
637.3 to 124.8 ps with the flow's extraction. The planted faults of both
bounds were run by hand. The coupling victim's couplings moved with the
rebuilt top, and scaled a hundredfold it kept +232.0 ps of shift setup under
the bound, so it now takes two hundred: the bound fails while plain flat
timing keeps +236.2 ps. The scaled partition net prints `GLITCH FAIL
partition data _18834_` on the flow's views. Both victims had no coupling at
all in the flow's views until those took the second extraction.

Not done, or weak
-----------------

* The peak-noise bound fails on 6,760 nets (design specification, Peak
  noise). The clock nets' spacing is the only fix made for it; no net was
  fixed against the bound, and the bound itself was tightened once (the
  aggressors' own waveforms, 2% fewer nets on r16's layout).
* The block places 138,790 cells against its ceiling of 138,000, 2,056 more
  hold cells and 1,576 more repair cells than release 1.1, mostly for the
  delay bound.
* The top's sensitivity to its inputs, above, makes each rebuild's margins
  partly luck: the link split leaves the channel 2.1 ps of setup and 0.2 ps
  of hold.
* The hold minimums of the budgets toward the top are kept by measurement
  alone, and the scan ports are not held by the budget view.
* The clock advance's estimate offsets were not measured again after the
  clock nets took their spacing rule; the advance error stays within 11 ps.
* The delay bound does not cover aggressors much faster than their victims
  (a factor above 2) nor the capturing clock's couplings.
