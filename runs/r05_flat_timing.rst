r05: first flat timing of the assembled design
==============================================

`make flat_timing` links the top's routed netlist with the routed partition's
netlist in `u_part0` to `u_part3`, reads the top's parasitics and the
partition's for each instance (`read_spef -path`), both from the sign-off
runs' extraction, and times functional and shift modes at SS (setup and hold)
and FF (hold). The layouts are those of the first whole sign-off runs of both
levels; the figures rest on the SRAMs' typical-only models and are estimates.

The first pass failed in shift mode::

    FLAT shift slow hold -88.0 ps
    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_core_reset.stages[1]$_DFF_PN0_
              (removal check against rising-edge clock core_clk)

The shift constraints timed the reset pins as tester inputs with a minimum
delay of zero, counted from the mean clock arrival. Flat, that mean includes
the partitions' registers, which the top's tree reaches at about 313 ps at
SS, while the reset synchronizers sit on the top's own branch at 378 ps. The
release then met the removal check 88 ps late at SS and 55 ps late at FF. The
top's own sign-off does not see this, because the partition's Liberty view
hides its registers from the mean.

The tester holds both resets released while it shifts, so the shift
constraints now hold the pins at 1 by case analysis (commit 3e590ae;
see the constraints' comment). Functional mode still bounds them as
asynchronous inputs.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - func, SS setup
     - +46.0 ps
     - +46.0 ps
   * - func, SS hold
     - +23.9 ps
     - +23.9 ps
   * - func, FF hold
     - +6.0 ps
     - +6.0 ps
   * - shift, SS setup
     - +671.5 ps
     - +671.5 ps
   * - shift, SS hold
     - -88.0 ps
     - +23.9 ps
   * - shift, FF hold
     - -55.3 ps
     - +6.0 ps

The worst functional setup path lies inside every partition, from the
operand register into the multiplier's partial products (+46 ps), and the
worst FF hold path is a scan input inside a partition (+6 ps). Through the
partitions' pins, the worst setup path at SS has +84.9 ps (egress data from
`u_part0` into its register station) and the worst hold path +49.5 ps.
