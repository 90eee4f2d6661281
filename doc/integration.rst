Integration notes
=================

SARANGI-CGRA is handed to the chip as one hardened block, `sarangi_top`, with
its four lane partitions (`lane_part`, instances `u_part0` to `u_part3`) and
its 19 SRAMs inside. The chip places the block, feeds its supply bumps, drives
its two clocks and connects the pins on its south edge. We hand over the
design with the rounding ECO in every partition. `make handoff` collects its
views into `build/handoff/`.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - item
     - size (um)
     - place in the block (um)
   * - block (die)
     - 429.516 x 219.240
     - origin at its south-west corner
   * - partition `lane_part`
     - 87.480 x 164.430 (core 85.320 x 162.270)
     - x = 27.648, 126.720, 225.792 and 324.864, y = 52.416, all R0
   * - channels between partitions
     - 11.592 wide
     - plain, routing and repeaters only
   * - south strip
     - 50.256 tall, full width
     - under the partitions
   * - context SRAM `fakeram_256x128`
     - 16.72 x 84
     - (2.160, 52.416), MY
   * - seed SRAMs `fakeram7_256x32`
     - 8.36 x 42 each
     - (418.996, 52.416) and (418.996, 94.512), R0

The outline and the partition places are frozen (Design specification, RTL
freeze). The block routes its signals on M1 to M7 and uses M8 and M9 for power
only. The partitions route on M1 to M6. The block's LEF obstructs every layer
that it uses, M1 to M9, over the whole outline, so the chip routes nothing
across the block.

Pins
----

Every signal pin of the block stands on the south edge, on M5, 0.024 um wide
and 0.084 um deep. The groups run west to east in the fabric's order, which is
frozen (Interface specification, Pin order). Within a group the pins are
spread evenly, and a bus runs from bit 0 in the west. The spans below are
measured from the die's west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 16 14

   * - group
     - pins, west to east
     - count
     - span (um)
     - layer
   * - AHB-Lite
     - `ahb_hsel`, `ahb_hready`, `ahb_htrans`, `ahb_hwrite`, `ahb_hsize`, `ahb_hburst`, `ahb_hprot`, `ahb_haddr`, `ahb_hwdata`, `ahb_hreadyout`, `ahb_hresp`, `ahb_hrdata`
     - 113
     - 2.160 to 69.388
     - M5
   * - interrupt
     - `irq`
     - 1
     - 69.388 to 71.388
     - M5
   * - ingress
     - `in_valid`, `in_ready`, `in_data[127:0]`
     - 130
     - 71.388 to 212.508
     - M5
   * - clocks and resets
     - `core_rst_n`, `core_clk`, `fab_clk`, `fab_rst_n`, 1.5 um apart
     - 4
     - 212.508 to 218.508
     - M5
   * - egress
     - `out_valid`, `out_ready`, `out_data[127:0]`
     - 130
     - 218.508 to 368.604
     - M5
   * - scan
     - `scan_mode`, `scan_en`, then `scan_in[i]` and `scan_out[i]` in turn for i = 0 to 30
     - 64
     - 368.604 to 427.356
     - M5

`core_clk` stands at x = 214.764 um and `fab_clk` at x = 216.252 um. The
supply pins `VDD` and `VSS` are the block's M9 straps, with their ends at the
die's edges on M6 to M8 as well. We read the pin places and layers from the
top's routed DEF of the hand-off, and they agree with the floorplan's log.

The partition's own pins matter only to a hierarchical timing run. Its LEF
has 527 pins on the south edge on M5 and 132 on each of the west and east
edges on M4, where the links cross the channels straight.

Power
-----

Each level has its own grid, and the top's grid lands on the partitions'
power pins.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - level
     - layer
     - straps (um)
   * - partition
     - M1, M2
     - rails along the rows, 0.018 wide
   * - partition
     - M5
     - 0.12 wide, 5.4 pitch, over the core only
   * - partition
     - M6
     - 0.288 wide, 5.4 pitch, out to the outline, as the partition's power pins
   * - top
     - M1, M2, M5, M6
     - as the partition's, outside the partitions
   * - top
     - M7
     - 0.544 wide, 0.416 apart, 10.8 pitch, over the whole die and the partitions
   * - top
     - M8, M9
     - 1.6 wide, 2.4 apart, 25 pitch, from 14.5 um inside the core

The block is fed from the M9 straps by a bump array with one VDD and one VSS
bump in every 50 x 50 um. The feed points that sign-off uses stand in the
`[power]` table of each top-level sign-off configuration. They are written by
`make build/sarangi_top/bump_sources.toml` from the routed DEF, and the table
written from the hand-off DEF equals the one in the configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - rail
     - columns, strap centre x (um)
     - rows, pad centre y (um)
   * - VDD
     - 20.66 to 420.66, every 50, 9 columns
     - 25, 75, 125 and 175, 4 rows
   * - VSS
     - 16.66 to 416.66, every 50, 9 columns
     - 50, 100, 150 and 200, 4 rows

Each bump is a 16 um pad, taken as five points 4 um apart along its strap, so
each rail has 180 feed points. The chip's bumps must meet these straps at
these places, or the drop must be analysed again.

The static drop limit is 3% a rail, of which the partition has 1% and the top
2%, because the drops of the two levels add (Design specification, Power).

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - level
     - limit
     - frozen design, VDD / VSS
     - design after the ECO
   * - partition
     - 1%
     - 0.36% / 0.33% (run r27)
     - 0.36% / 0.33% (run r27)
   * - top
     - 2%
     - 1.74% / 1.90% (run r27)
     - 1.74% / 1.90% (run r27)

The frozen figures come from the whole sign-off runs of the rebuilt layouts,
the ECO'd ones from `make signoff-lane_part_eco` and
`make signoff-sarangi_top_eco` on the hand-off layouts (both run r27). The worst drop of
both levels lies at SRAMs: at a bank macro of `u_part0` in the partition, and
at the seed SRAMs in the east column in the top. Every drop figure rests on
the fixed macro powers and is an estimate.

Clocks
------

`core_clk` (1.0 GHz) and `fab_clk` (400 MHz) are asynchronous and enter at the
middle of the south edge. Inside the block, `core_clk` drives a balanced trunk
from the pin to four taps in the strip under the partitions' clock pins
(x = 71, 167, 263 and 359 um), and each partition has its own tree from its
pin. The trunk reaches the taps ahead of the top's own registers by the
partition's insertion, so that the registers of both levels see the clock
together (Design specification, Clock structure). `fab_clk` clocks the AHB-Lite
slave and `irq` in the west end of the strip. The SRAMs' clock pins hang on
the register tree of their level.

The chip's tree sees the block's insertion at each pin. For `core_clk` we take
it as the mean clock arrival at the top's own registers, from the pin, which
is also the point from which every port budget counts (Port budgets below).
The clock insertion check measures it in the assembled design with each
level's sign-off parasitics, one corner a session. The figures below come
from `make eco_clock_insertion` on the hand-off layouts (run r27), and its
logs are part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - `core_clk` figure (ps)
     - SS
     - TT
     - FF
   * - top registers, mean
     - 354.1
     - 258.2
     - 203.9
   * - top registers, range
     - 337.9 to 391.7
     - 246.7 to 290.7
     - 193.3 to 234.9
   * - partition clock pins
     - 162.4 to 165.8
     - 119.8 to 124.2
     - 96.7 to 101.5
   * - partition insertion, pin to its registers' mean
     - 187.2 to 189.2
     - 137.1 to 138.3
     - 109.4 to 110.0
   * - partitions' registers against the top's mean (limit 30)
     - -2.5 to -1.1
     - -0.1 to +3.2
     - +2.9 to +7.0

The frozen partition gives the same figures within 0.1 ps (run r27).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - `fab_clk` figure (ps)
     - SS
     - TT
     - FF
   * - registers, mean
     - 130.7
     - 99.6
     - 82.5
   * - registers, range
     - 129.4 to 135.8
     - 98.3 to 104.1
     - 81.2 to 85.7

These come from the same check on the hand-off top (run r27), over the 99
registers of `fab_clk`. Clock uncertainty is 30 ps for setup and 10 ps for hold in
both modes.

Port budgets
------------

Every port delay of the block counts from the mean clock arrival at the
block's registers of its clock (`at_mean_arrival` in the constraints), not
from the clock pin. An input delay is the time the chip takes up to the pin,
its launch clock included, and an output delay the time it needs after the
pin up to its capturing register's setup.

.. list-table::
   :header-rows: 1
   :widths: 38 14 24 24

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - ingress and egress streams (`in_*`, `out_*`)
     - `core_clk`
     - 400 / 0
     - 450 / 0
   * - AHB-Lite and `irq`
     - `fab_clk`
     - 1,100 / 0
     - 1,100 / 0
   * - `scan_mode`, `scan_en`, chains 0 to 29
     - `core_clk`
     - 400 / 0
     - 450 / 0
   * - chain 30
     - `fab_clk`
     - 400 / 0
     - 450 / 0
   * - every port in shift mode
     - its own
     - 3,000 / 0
     - 3,000 / 0

These budgets were met in the top's sign-off and in the ECO'd block's
sign-off run on the hand-off layouts (run r27). Paths between the two clocks
are bounded to 1,000 ps and have no hold check.

The partition's port budgets split the cycle between the top and the
partition and are part of the partition's constraints
(`constraints/lane_part_budgets.sdc`, derived in Design specification, Port
budgets). They matter to the chip only in a hierarchical run.
`make eco_port_budgets` measures the shares again on the ECO'd pair, without
the margins, and the committed budgets must cover them. On the hand-off
layouts every one did, each keeping at least 72.4 ps of setup (scan inputs)
and 22.8 ps of hold (scan outputs) beyond the share measured outside the
partition, and the two ends of each link left the channel 7.5 ps of setup
and 1.5 ps of hold (run r27). The measured figures are the worst
instance's outside share, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - group, max / min (ps)
     - committed
     - measured after the ECO
   * - south edge inputs (`south_inputs`)
     - 505 / -5
     - 289.5 / 18.9
   * - south edge outputs (`south_outputs`)
     - 485 / -65
     - 242.0 / -40.1
   * - shared-unit responses in (`unit_inputs`)
     - 565 / -5
     - 356.5 / 19.9
   * - shared-unit requests out (`unit_outputs`)
     - 630 / -25
     - 417.8 / -1.8
   * - link inputs (`link_inputs`)
     - 440 / 10
     - 259.4 / 43.0
   * - link outputs (`link_outputs`)
     - 575 / -5
     - 418.4 / 36.6
   * - scan inputs (`scan_inputs`)
     - 690 / -20
     - 617.6 / 17.4
   * - scan outputs (`scan_outputs`)
     - 760 / -5
     - 674.4 / 17.8

The hand-off packs the measured tables when `make eco_port_budgets` has run.

Resets and scan
---------------

Each clock domain has its own reset, `core_rst_n` and `fab_rst_n`, both active
low. A reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. The constraints bound each reset pin's path
to its synchronizers to 1,000 ps and check no hold on it, so the chip can
drive the resets from either clock or from none. `fab_rst_n` also reaches
`ahb_hreadyout`, `ahb_hresp` and `irq` through its synchronizer's
asynchronous clear, and that path is not timed (Design specification, Clocks
and resets). The core reset reaches the four partitions through a register in
each station, and they leave reset in the same cycle.
The AHB-Lite slave leaves reset on the third `fab_clk` edge after `fab_rst_n`
rises. Each domain can be reset alone (Interface specification, Resets).

The block has full scan with 31 chains. The reset synchronizers are the only
flip-flops outside them.

.. list-table::
   :header-rows: 1
   :widths: 24 20 24 32

   * - chains
     - clock
     - flip-flops a chain
     - owner
   * - 0 to 23
     - `core_clk`
     - 1,010 or 1,011
     - `u_part0` to `u_part3`, six each in port order
   * - 24 to 29
     - `core_clk`
     - 1,163 or 1,164
     - top
   * - 30
     - `fab_clk`
     - 97
     - top, AHB-Lite slave

The chip must follow these rules:

* In functional mode `scan_mode` and `scan_en` are held low.
* `core_clk` runs while `core_rst_n` is low whenever the register port can be
  accessed. With `core_clk` stopped, a transfer waits until the clock runs.
* In shift mode `scan_mode` and `scan_en` are high, both clocks run at
  100 MHz, and both resets are held released, because the constraints of that
  mode take them as constant.
* `scan_mode` bypasses the reset synchronizers. `scan_en` is also the test
  enable of every clock gate.
* The kit's scan flip-flop has only an inverted output, so a chain of odd
  length delivers its pattern inverted. The order of every chain stands in
  `build/LEVEL/scan_chains.txt`, which the clock tree stage writes.

Views
-----

`make handoff` empties `build/handoff/` and fills it with the views below,
copied from the ECO'd build and the sign-off runs. It builds none of them
again, except the block's LEF and Liberty, so the hand-off holds what sign-off
judged. It fails, naming each view, if a view is missing or empty, if a
sign-off run's folder does not exist, or if a flat timing or clock log lacks
its result line or reports an error. It also fails if the flat netlist leaves
any master undefined other than a standard cell or an SRAM, or if its top
does not hold the four partitions. `manifest.tsv` in the folder gives each
file's size, SHA-256, content and source, and the result lines of each log.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file in `build/handoff/`
     - content and source
   * - `gds/lane_part.gds`
     - partition after the ECO (`build/eco/lane_part/final.gds`)
   * - `gds/sarangi_top.gds`
     - block with the ECO'd partition in its four instances (`build/eco/sarangi_top/final.gds`)
   * - `netlist/sarangi_top_flat.v`
     - whole block in one file, the top and the ECO'd `lane_part` module, each once
   * - `netlist/sarangi_top.v`, `netlist/lane_part.v`
     - each level's netlist (`build/sarangi_top/final.v`, `build/eco/lane_part/final.v`)
   * - `lef/lane_part.lef`, `lef/sarangi_top.lef`
     - abstracts of the ECO'd partition and of the block
   * - `lib/LEVEL_CORNER.lib`
     - timing models of both levels at the slow, typical and fast corners
   * - `spef/LEVEL_CORNER.spef`
     - parasitics of both levels at SS, TT and FF, from the sign-off runs `lane_part_eco` and `sarangi_top_eco`
   * - `constraints/*.sdc`
     - `lane_part.sdc` and `sarangi_top.sdc` (func mode), `lane_part_shift.sdc` and `sarangi_top_shift.sdc` (shift mode), `lane_part_ports.sdc` (port groups) and `lane_part_budgets.sdc`
   * - `budgets/lane_part_ports_CORNER.tsv`
     - port budget tables at slow and fast from `make eco_port_budgets`, when it has run
   * - `timing/flat_MODE-CORNER.log`
     - flat timing of the ECO'd block, func and shift at slow and fast (`make eco_flat_timing`)
   * - `timing/clock_CORNER.log`
     - clock insertion of the ECO'd block at slow, typical and fast (`make eco_clock_insertion`)
   * - `timing/coupling_bound.txt`
     - delay bound under crosstalk of each level and of the ECO'd block, both modes, setup at SS with the couplings doubled and hold at FF without them, with the worst paths and their aggressors (`make eco_coupled_timing`)
   * - `noise/peak_noise.md`
     - peak-noise bound of every net of the ECO'd block against the receivers' thresholds, by level and class, with every net over its threshold (`make eco_glitch`)

The Liberty corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
FF (0.77 V, 0 C), and the SPEF corners are the same three.

A few points to note when reading the views:

* The SDC of each mode sources `/opt/signoff/sdc.tcl`, which defines
  `at_mean_arrival`. The chip's timer needs that procedure, or one that
  returns the same reference (the register clock pin at the mean arrival of
  the clock).
* Both partition SDC files source `constraints/lane_part_ports.sdc` and
  `constraints/lane_part_budgets.sdc` by those relative paths, so they are
  read from the top of `build/handoff/`. Shift mode keeps the functional
  minimum delays and 3 ns for setup on every port.
* The SRAMs have no layout in the kit, so both GDS files hold them as
  abstracts.
* The netlists hold the physical-only cells, which have no timing view, as
  the layout does. The flat netlist of run r27 holds 406,245 cell instances
  and the 19 SRAMs: the block's 138,089 placed cells after the ECO, and
  15,228 taps and end caps and 252,928 fill and decap cells (the top's own
  and four times the partition's).
* One set of RC rules serves every corner, so the three SPEF files of a level
  are equal.
* The block's LEF and Liberty are written by the flow's abstract stage for the
  top, one corner a session, from the top's routed database and the flow's own
  extraction, with the ECO'd partition's views in the four instances. No
  sign-off check judges a block's Liberty against its layout. The stage warns
  that the model leaves out path exceptions with `-through` or `-to`, so the
  model can be tighter than the constraints for the two clocks' crossings and
  can time the path from `fab_rst_n` to `ahb_hreadyout`, `ahb_hresp` and
  `irq`, which the constraints leave untimed.
* The partition's LEF and Liberty come from the same stage on the ECO'd
  partition.

SRAM models
-----------

The kit gives the SRAMs timing views at the typical corner only, and every
corner times them with that one model. The constraints double the cells'
derate on them (0.90 early, 1.10 late). What rests on these models is an
estimate:

* slack of every path that touches an SRAM, at every corner: the bank read
  stage in each partition, the context memory's fetch and the seed tables'
  reads in the top
* the partition's and the block's Liberty views wherever an arc runs through
  an SRAM's path, and the flat timing and clock reports
* power and static drop, for which each SRAM draws a fixed power (3 mW a bank
  macro, 5 mW the context macro, 2 mW a seed macro)

The slack, drop and power figures in these notes are estimates for that
reason.

Differences from the frozen views
---------------------------------

The ECO changes writeback stage 2 of every lane: with `rnd_even` set in the
context word, a result is rounded half to even before saturation (Interface
specification, Writeback rounding). The frozen design truncates whatever
`rnd_even` says. The change was made on the routed partition (Design
specification, ECO), so:

* the outline, the pins, their order and layers, and the partition's LEF stay
  as they were. In the build that `make handoff` was tested on, the ECO'd
  partition's LEF equals the frozen one byte for byte.
* the partition's netlist, GDS, SPEF and Liberty views change. The Liberty
  views keep their pins, and their tables move slightly.
* the top is not touched. Its netlist, DEF and parasitics are the frozen
  top's, and only its GDS is streamed again with the ECO'd partition.
* the block's LEF and Liberty are written only for the ECO'd design.

The figures of the ECO itself (cells added and removed, nets rerouted,
writeback 2 slack before and after) are given in Design specification, ECO.
The whole sign-off runs of the ECO'd partition and of the block with it are
the check of the hand-off. On the hand-off layouts the partition's run passed.
The block's run passed every check but its frozen check, which sign-off
cannot make on a top left as it was, so that item stays open. The own check
that stands in for it (`make eco_top_frozen`) passed: the ECO'd top's DEF is
the one that the frozen top's passing sign-off read (run r27). Flat
timing of the ECO'd block (`make eco_flat_timing`), timing as sign-off does,
gave +54.5 ps setup at SS and +9.0 ps hold at FF in func mode, and +719.3 ps
and +9.0 ps in shift mode (run r27). Its delay bound under crosstalk (`make
eco_coupled_timing`) gave +21.1 ps setup at SS with the couplings doubled
and +7.2 ps hold at FF without them in func mode, and +700.6 ps and +7.2 ps
in shift mode (run r27). The noise check by receiver immunity and timing
windows (`make eco_noise_check`) fails on 7,827 nets; it has not been
correlated against circuit simulation, and the hand-off carries no report
of it. Its peak-noise bound (`make eco_glitch`) fails on 5,801 nets, which
are listed by level and class in `noise/peak_noise.md`: the block does not
meet its noise target, and the chip should take that report into its own
noise analysis. These figures rest
on the SRAMs' typical-only models.
