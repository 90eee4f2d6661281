r15: area recovery at both levels, the ECO replayed
===================================================

Release 1.0 placed 148,505 cells in the block (148,873 after the ECO)
against about 120,000 planned, while synthesis gave 116,494. We traced the
difference to its causes, three of them settings of the flow rather than
needs of the design, fixed each at its cause, rebuilt both levels, chose
the top's clock advance again and replayed the rounding ECO on the new
partition. The block now places 135,491 cells (135,855 after the ECO).

Before
------

From the whole sign-off runs and `make cell_classes CELL_STAGE=final` of
r11 and r12. Power is sign-off's figure at TT on the workload. The top's
run counts each partition with the power of the partition's own run, so
its figure is the block's, and the top's own cells and SRAMs are the block
less four partitions.

.. list-table::
   :header-rows: 1

   * -
     - `lane_part`
     - `sarangi_top` own
     - block
   * - logic and ties from synthesis
     - 17,583
     - 13,897
     - 84,229
   * - flip-flops
     - 6,065
     - 7,083
     - 31,343
   * - clock gates
     - 88
     - 31
     - 383
   * - clock tree buffers
     - 661
     - 434
     - 3,078
   * - port buffers
     - 788
     - 388
     - 3,540
   * - electrical repair
     - 168
     - 7,631
     - 8,303
   * - timing repair
     - 888
     - 5,839
     - 9,391
   * - hold buffers
     - 1,836
     - 894
     - 8,238
   * - placed cells
     - 28,077
     - 36,197
     - 148,505
   * - power at TT (mW)
     - 28.9
     - 23.5
     - 139.1
   * - setup at SS / hold at FF (ps)
     - +35.4 / +7.5
     - +90.5 / +5.8
     - flat +37.3 / +6.1

`make hold_causes HOLD_STAGE=final` on the layouts of r11: in the partition
1,121 hold buffers served flop inputs behind input ports (`sin_data` 336,
`ctx_word` 313, link data 171, shared-unit responses 171), 644 output ports
and 71 scan inputs. In the top 509 served flop inputs, 396 of them behind
`in_data`, 302 scan inputs, 42 the context SRAM and 41 several or no
endpoints.

Causes and fixes
----------------

**Noise cures.** Without a sign-off aim, the router still buffers nets that
run into or over hardened blocks and SRAMs for sharper edges against
crosstalk (`RSZ-9972`). No limit of the specification asks for that, and
sign-off does not time crosstalk. We repeated the top's global-route stage
of r11 from its clock-tree database with the electrical repair at the cells'
own limits: it still inserted 10,586 buffers in 9,807 nets, 9,534 of them
flagged as nets into or over blocks. With the cures off the same stage
inserted one buffer, and the scan enable's pass two. The cures also act in
the repair passes of the timing-driven global placement, which keeps its
buffers: the top's placement there held 5,769 `rebuffer` cells, and 2,648
without the cures. The tools' layout hook now turns them off at every stage.

**The slew margin on every net.** The 30% margin on global routes was meant
for the scan enable, whose detailed wires ended over the slew limit at 40
pins in r07. Every net is now repaired at the cells' own limits, and then
the scan enable's tree alone with the margin, every other net held. The
sign-off's electrical check passed at every corner in both modes. The
top's 780 electrical repair buffers serve 422 nets
(`scripts/electrical_nets.py`): 191 the scan enable's tree, 150 the
stations, 112 the context word, 112 the partitions' pins, 98 ingress beats,
95 the shared units and their seed SRAMs, and 22 other nets. In each
partition 165 of its 169 serve the scan enable.

**Timing repair on the strip.** `make repair_causes` traces each repair
cell to the net as synthesis left it, classes it by the path it serves and
that net's shape, and times the design again without the repair's buffers.
On the top of r11, 5,441 of the 5,839 cells stood on paths with over 50 ps
of setup slack at SS, in four classes: shared-unit requests and responses
2,067, context broadcast 1,625, egress 820 and ingress 462. Taking the
buffers out tree by tree, 5,342 of 5,573 were needed by neither a limit
nor a path. The cause was the cures above, not the paths. On the rebuilt
top 2,710 remain: shared units 950, context broadcast 753, egress 315,
ingress 241, scan 224, register port 137. 1,621 of them serve nets of over
100 um half-perimeter (up to 441 um). Taking all 1,939 buffers out leaves
4,088 slew and 86 capacitance violations and -326.9 ps of setup on
placement estimates, yet 1,160 of them sit on trees that then break
neither, so this class could come down further. That was not tried.

**Minimum port budgets.** `scripts/port_budgets.tcl` kept every minimum
delay at 0 or below. It now writes the flat minimum less the 20 ps hold
margin, rounded down to 5 ps. The budgets were generated from the signed-off
pair of r11 with full margins: the link inputs get a minimum input delay of
25 ps (earliest arrival 47.3 ps at FF), the south inputs stay at 0 (23.6
ps), and the south outputs now keep their full margin (-70 ps, was -50),
which costs hold buffers at those outputs. Shift mode takes the same
minimum delays, because the same paths and clocks carry both modes and the
timer still times the scan flip-flops' data inputs. The first partition run
missed shift hold at the link inputs by 11 ps before that.

**Delay cells for hold.** The kit's delay cells (`HB1xp67` to `HB4xp67`)
were barred with the other weak cells. Hold repair may now take them, and
the electrical repair runs again behind them: on the first rebuilt top two
of them drove the context SRAM's address pins over the slew limit (0.585 ns
against 0.32 at SS). In a trial on the partition from its scan swap with the
cures off, global routing ended with 1,518 hold buffers without the delay
cells and 874 with them. The final partition has 1,281 hold buffers, 1,234
of them delay cells, and 446 of its 788 port buffers became delay cells in
place.

**Clock advance.** The first rebuilt top took eight padding buffers and
left the partitions 18.5 to 21.1 ps early at SS and 2.9 to 4.8 ps early at
FF: the global-route estimate read 11.7 ps (SS) and 8.2 ps (FF) lower than
extraction. With those offsets added the stage chose seven.

After
-----

Whole sign-off runs with `--record` at commit 47d485c, and
`make final_checks`, `make final_checks_eco`, `make cell_classes`,
`make hold_causes HOLD_STAGE=final` and `make repair_causes`:

::

    SIGNOFF PASS lane_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS sarangi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS lane_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sarangi_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
    ECO TOP PASS build/eco/sarangi_top/final.def is the signed-off frozen top (622a5eb30d85)
    BUDGET COMPARE PASS 12 budgets covered
    FLAT func slow setup 34.3 ps
    FLAT func fast hold 4.3 ps
    FLAT shift slow setup 712.9 ps
    FLAT shift fast hold 4.3 ps
    CLOCK slow u_part3 ... off the top's mean by -4.9 ps (limit 30) PASS
    CLOCK fast u_part1 ... off the top's mean by +6.2 ps (limit 30) PASS

.. list-table::
   :header-rows: 1

   * -
     - `lane_part`
     - `sarangi_top` own
     - block
   * - logic and ties from synthesis
     - 17,415
     - 13,851
     - 83,511
   * - flip-flops
     - 6,065
     - 7,083
     - 31,343
   * - clock gates
     - 88
     - 31
     - 383
   * - clock tree buffers
     - 657
     - 424
     - 3,052
   * - port buffers
     - 788
     - 396
     - 3,548
   * - electrical repair
     - 169
     - 780
     - 1,456
   * - timing repair
     - 933
     - 2,710
     - 6,442
   * - hold buffers
     - 1,281
     - 632
     - 5,756
   * - placed cells
     - 27,396
     - 25,907
     - 135,491
   * - power at TT (mW)
     - 28.7
     - 23.6
     - 138.5
   * - setup at SS / hold at FF (ps)
     - +17.8 / +7.6
     - +48.7 / +5.4
     - flat +34.3 / +4.3

After the ECO the partition places 27,487 cells and draws 29.1 mW, the
block places 135,855 and draws 139.9 mW, and the ECO'd pair gives flat
+34.2 ps of setup and +4.3 ps of hold. The ECO replayed within its goals:
221 cells added, 130 removed (the same gates as before, listed again by
`flow/eco/frozen_except.py`), none resized or moved, 448 nets rerouted, and
writeback 2's setup slack at SS went from 691.2 to 49.1 ps with the flow's
extraction. The ECO'd netlist is equivalent to the patched RTL's. Synthesis gives 23,690 cells a partition (23,915
before), since the budgets moved, and 20,827 for the top.

The partition's hold buffers now serve flop inputs (454, mostly behind
`sin_data`, `ctx_word` and the shared-unit responses, whose minimum input
delay stays 0), output ports (364), SRAM inputs fed from the same ports
(311) and scan inputs (152). 334 of them serve endpoints that meet hold by
over 15 ps without any: the 5 ps repair margin is applied on global routes
and read here on extracted wires. The top's 632 serve flop inputs (356, 211
of them behind `in_data`), scan inputs (238) and the context SRAM (25).

Setup slack fell where the repair had spent area: the partition from
+35.4 to +17.8 ps, the top from +90.5 to +48.7 ps, flat from +37.3 to
+34.3 ps. Flat hold at FF fell from +6.1 to +4.3 ps. Power moved by under
1% at each level.

Port budgets on the rebuilt pair
--------------------------------

`make port_budgets` measured into a build folder, once without margins and
once with the generation margins, on the signed-off pair of this run. Every
committed budget covers the measured share, but seven of the twelve keep
less than their generation margin:

.. list-table::
   :header-rows: 1

   * - budget
     - committed (ps)
     - measured (ps)
     - margin kept (ps)
   * - south outputs -max
     - 630
     - 629.4
     - 0.6 of 50
   * - link inputs -max
     - 325
     - 308.0
     - 17.0 of 50
   * - link inputs -min
     - 25
     - 44.1
     - 19.1 of 20
   * - link outputs -max
     - 395
     - 364.2
     - 30.8 of 50
   * - link outputs -min
     - -5
     - 2.4
     - 7.4 of 20
   * - scan inputs -max
     - 710
     - 675.4
     - 34.6 of 50
   * - scan outputs -min
     - -10
     - 2.6
     - 12.6 of 20

The south outputs' setup share grew from 578.4 to 629.4 ps: the top's
strip paths to the shared units are slower without the cures' buffers, and
the recentred clock puts the partition's registers 16 ps later against the
top's. We generated the budgets once more from the first rebuilt pair. That
asked the south outputs for 665 ps outside and 75 ps of hold together, and
the partition's flow ended with -0.05 ps of setup on global routes and
-14.7 ps of hold after extraction; sign-off's slack check then failed hold
at SS by 10.1 ps at the link inputs. The regenerated budgets were not kept.
A link's two ends also share one cycle, so budgets that give each end its
measured share plus a margin let each partition grow into the other's
margin; a budget split of the link cycle would be needed to keep both.

Not checked
-----------

No noise or crosstalk analysis is run at any level, and the cures that the
router made for it are gone. The repair cells of the top that sit on trees
breaking nothing were not removed. The slack, power and IR figures rest on
the SRAMs' typical-only models and are estimates.
