r07: top level routed, supply mesh and scan enable repaired
===========================================================

The top was built from synthesis to GDS with four copies of the routed
partition (r06), with the fabric's pin order placed from the interface
specification. Global routing ended with no overflow (M4 at 20.9% and M6 at
18.6% of their tracks, the strip holding no macro), and detailed routing left
no marker. Slack-only and IR sign-off runs between the layouts then found two
faults.

Scan enable slew
----------------

::

    fail slew/func/SS: 40 pins over; worst
      u_egress.g_queue[0].u_queue.g_entry[0].word[119]$_DFF_P_/SE 0.3374 ns (at most 0.32)

The flow's own report showed no slew fault on these pins. In functional mode
the constraints hold `scan_en` low by case analysis, and the timer gives a
held net no slew, so the repair saw 0 ps at the output of the buffers
inside the enable's tree (`load_slew8472/Y`) while sign-off, which judges the
pins in both modes, saw 0.337 ns. A repair margin of 30% on the global routes
had not helped for the same reason.

Fix (commit 718f06a): the electrical repair in every stage lifts the case
analysis on `scan_en` while it runs and restores it afterwards.

IR drop at the seed SRAMs
-------------------------

::

    fail drop/VDD: 2.4191 % (at most 2), 16.9 mV at u_pool.g_unit[1].u_unit.u_seeds.u_macro
    fail drop/VSS: 2.6959 % (at most 2), 18.9 mV at u_pool.g_unit[0].u_unit.u_seeds.u_macro

The branch currents of the drop analysis showed where the loss lay. The last
column of VDD bumps stood on the M9 strap at x = 408.16 um, and the seed
SRAMs sit in the east column at x = 419 to 427 um. Their current crossed
those 15 um on M8 straps of 1.6 um (up to 3.9 mA in one strap), at about
0.4 ohm a square. The cell voltages fell from 0.696 V at x = 400 um to
0.683 V at the SRAMs.

Fix (commit 43b1e49): the M8 and M9 mesh starts 14.5 um in from the die's
edge instead of 2 um. The last strap pair then stands over the east column,
at x = 420.66 um (VDD) and 424.66 um (VSS), with a bump column on it. The
change was first tried on the routed top with only its grid rebuilt, and then
the top was built again.

Reset crossing of the AHB slave
-------------------------------

The first whole sign-off run of the rebuilt top passed 28 checks and failed
crossings alone:

::

    fail reset/core_rst_n: fab_rst_n to u_ahb.flush: stage 1 of 2 (u_ahb.flush) must feed
      one flip-flop of its own clock and nothing else, ... fab_rst_n to u_ahb.irq_q ...,
      fab_rst_n to u_ahb.ready_q ...

The slave's reset is synchronous. The fabric synchronizer's output falls as
soon as `fab_rst_n` does, so the slave's flip-flops sampled that edge at any
point of the `fab_clk` cycle: the pin's assertion reached their D inputs
unsynchronized. The core side already took its reset through one register
after the synchronizer (`block_rst_n`), and passed.

Fix (commit 6513336): the synchronized fabric reset passes one `fab_clk`
register (`ahb_rst_n`) before the slave. The release moves one `fab_clk`
edge later, which the interface specification now states. On a placed trial
top the crossings check passed 7 of 7 and the testbench passed, and the top
was built again.

Results
-------

The run after the reset fix failed its exceptions check: the false path from
`fab_rst_n` to `ahb_hreadyout`, `ahb_hresp` and `irq` matched no path any
more, since the slave's outputs now follow the registered reset. The line was
removed (commit 8d4b25f), the top was built again (setup +49.5 ps, hold
+7.1 ps in the flow, no overflow, no router markers), and the next whole run
ended in SIGNOFF PASS, 29 checks passed. Its excerpt, with the failing lines
of the two earlier whole runs, is in runs/sarangi_top_signoff.txt.

.. list-table::
   :header-rows: 1

   * - item
     - first layouts
     - after the mesh and repair fixes
     - final (8d4b25f)
   * - scan enable slew, SS
     - 40 pins over, 0.337 ns
     - none over
     - none over
   * - IR drop VDD (limit 2%)
     - 2.42%, 16.9 mV
     - 1.63%, 11.4 mV
     - 1.74%, 12.2 mV
   * - IR drop VSS (limit 2%)
     - 2.70%, 18.9 mV
     - 1.79%, 12.6 mV
     - 1.90%, 13.3 mV
   * - setup at SS / hold at FF (sign-off)
     - +58.4 / +2.5 ps
     - +66.0 / +8.5 ps
     - +60.9 / +6.7 ps
   * - crossings
     - not run
     - fail (AHB slave reset)
     - pass
   * - whole sign-off
     - not run
     - FAIL
     - PASS
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0

The final top has 20,827 synthesized cells and 41,200 placed (fill and taps
left out), 72% utilization with the partitions counted as macros, and draws
139.4 mW in the workload run at TT. The figures rest on the SRAMs' typical-only
models and the partition's Liberty views, and are estimates.
