r02: both levels placed at 1.0 GHz
==================================

Both levels were taken from synthesis through scan swap, global placement,
scan stitch and detailed placement with repair, at commit 830fb3a, four
threads, with ideal clocks and placement parasitics at SS. The top places four
instances of the placed partition's abstract. No clock tree is built yet, so
hold is not judged, and the SRAMs are timed by their typical-only models with
a 10% derate: the slacks are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - utilization
     - worst setup slack (ps)
     - total negative slack (ps)
     - SLVT cells
   * - `lane_part`
     - 24,652
     - 51.6% of a 13,764 um2 core
     - +59.1
     - 0
     - 0
   * - `sarangi_top`
     - 28,732
     - 70.5% of the core, partitions counted as macros
     - +103.4
     - 0
     - 0

The partition's worst paths all lie in the complex multiplier, from the
partial-product registers into the product adders and from the operand
register into the partial products::

    Startpoint: g_lane[1].u_lane.u_mac.part_low_q[50]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_mac.sum_imag_q[31]$_DFF_P_
    Startpoint: g_lane[0].u_lane.operand_a_q[18]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_mac.part_low_q[99]$_DFF_P_

The top's worst register paths lie in the shared units' product rows. The
floorplan check passes at both levels: six partition chains of 1,010 to 1,011
flip-flops, six core-clock chains and one fabric-clock chain at the top, the
SRAM columns in MY and R0, link pins on the side edges below the SRAMs, the
widest channel 11.808 um against 12 um, and no macro in the strip.

The partition core is sized from the scan netlist at 54% with a 1.10
allowance for the clock tree and repair, so placement lands at 51.6% and the
54% target is met, or not, after routing. The run took 30 s for the partition
and 48 s for the top.
