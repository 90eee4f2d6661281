r06: partition routed and signed off whole
==========================================

The partition was built from synthesis to GDS (clock tree, global and detailed
routing, fill, extraction) and its LEF and its Liberty views for SS, TT and FF
were written from the routed database, each corner in a session of its own.
The run decided three things.

Hold shares of the port budgets
-------------------------------

With the budgets of commit 6525a54 the flow ended with misses at the
shared-unit request pins:

::

    su_req_mant[18] (output)   480.41  487.44   -7.03 (VIOLATED)   slow, setup
    su_req_mant[11] (output)   220.16  208.60  -11.57 (VIOLATED)   fast, hold (after the tree)

The south outputs carried a minimum output delay of -70 ps, so each request
pin had to hold its value 80 ps past the partition's mean clock arrival at
FF, while the same path had to arrive within 275 ps of it at SS. The hold
repair could not add delay without losing the setup that it had to keep, and
stopped. The -70 ps came from a hold share measured at SS with a 50 ps margin.
Hold is signed off at FF, where every delay is about 1.6 times shorter.

Fix (commits 5731796 and 95e24cd): the budget script takes hold shares at
FF with a 20 ps margin, and the budgets were measured again on the top with
the fabric's pin order (r07). The south outputs now have 645 / -50 ps.

The partition's constraints also set a link output hold budget of -5 ps,
which the sign-off configuration has to carry too. Its first whole run
failed its sdc check:

::

    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 3 more:
      [0, 0.845] ns against the mean clock arrival at SS (min at most -0.005, max at least 0.425)

The default port entry, which served the links, carried the -5 ps, and a
named entry may only tighten the default. The links now have an entry of
their own and the default keeps a minimum of 0.

Frozen outline
--------------

The floorplan sized the core from each netlist, so the new budgets moved the
outline from 87.426 to 87.480 um in width. The outline is now frozen at 601
rows of 1,580 sites (die 87.480 x 164.430 um), which is 54.1% utilization
after routing. A rebuild gave the same result.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - budgets of 6525a54
     - budgets of 95e24cd
   * - flow, setup at SS / hold at FF (both corners in one session)
     - -7.0 / -8.6 ps
     - +1.0 / +6.1 ps
   * - sign-off, setup at SS / hold at FF
     - +6.7 / +2.8 ps (slack only)
     - +32.1 / +5.5 ps (whole run)
   * - utilization after routing
     - 54%
     - 54.1%
   * - router markers
     - 0
     - 0

The first whole run passed every check but sdc and record (the figures of
runs/signoff.csv were those of the earlier layout). With the link entry and
the figures recorded (`--record`), the second whole run on the same layout
ended in SIGNOFF PASS, with the same setup and hold figures. Its excerpt is
in runs/lane_part_signoff.txt. The slack and power figures (28.9 mW) rest on
the SRAMs' typical-only models and are estimates.
