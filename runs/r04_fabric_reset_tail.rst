r04: transfer in the fabric reset's tail
========================================

The `fab_reset` run failed on its first trial:

::

    fab_reset: read of context word 211 expected d0c7c6a9, got 00000000 with 0 wait states

The master started a transfer at the first `fab_clk` edge after `fab_rst_n`
rose. The AHB slave's reset is released through a two-flop synchronizer, so
the slave was still in reset for two more edges, and it drove `hreadyout` high
throughout its reset. The transfer was answered OKAY with no effect. The
specification asks that no port accept a transfer while the logic behind it is
in reset, and that the first transfer after the reset be carried out.

Fix (commit b3d0612): while the slave is in reset, `hreadyout` is high only
when no transfer is offered (`hsel` and a NONSEQ or SEQ `htrans`). During the
port's reset the master offers none, so the bus is released as AHB-Lite asks.
In the reset's tail an offered transfer waits, and the slave takes it once it
is out of reset.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - fab_reset
     - fails in all 6 trials
     - passes
   * - other ten runs
     - pass
     - pass

This adds a combinational path from `ahb_hsel` and `ahb_htrans` to
`ahb_hreadyout`, which is timed with the AHB budgets (1,100 ps in and out at
400 MHz). It is used only while the slave is in reset.
