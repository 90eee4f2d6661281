Design review
=============

Before design work the architecture of SARANGI-CGRA was worked through with
concrete cases. The faults that could be shown are listed below with their
fixes, which the Design specification and the Interface specification now
carry.
R1 to R11 come from the first pass and S1 to S4 from the second. E1 to E4
come from the review of the rounding ECO, which was given the requirements,
both specifications and the patch plan. Every
testbench run named here passes on the RTL in both simulators, including the
cases of S1 to S4. For R9 the top's global route ends with no overflow and
the floorplan check finds no macro in the strip (run r07). For R10 flat
timing and the clock insertion check of the assembled design pass at SS and
FF (run r08). The ECO named for R8 is the rounding change below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Two lanes multiply y[k] by conj(p[k]) from the banks. Each read brought one sample to the operand register and dropped the other, so the two lanes needed four reads and a write a cycle from four single-port banks.
     - serious
     - A word buffer on each operand stream keeps both samples, so a unit-stride stream costs one read every two cycles. Results are written as whole words (R5).
     - workload: the MAC rate over a sustained accumulating kernel on all eight lanes, also with ingress into the same partitions
   * - R2
     - All eight lanes issue a reciprocal at edge 0. Two are granted a cycle and the writes land at edges 12 to 15, so a dependent read timed for a fixed latency took the old register value in six lanes.
     - serious
     - A pending bit on each register-file entry turns a read of a pending entry into a bubble, and `ctx_done` waits until no bit is pending. 14 cycles is the bound without contention. S1 widens the rule.
     - recip: all eight lanes at once, every result checked against the reference model, and an assertion of the 14-cycle bound on every uncontended request
   * - R3
     - Lane 0 writes a result every cycle. Ingress takes the result's bank by priority, and the next result overwrote the waiting one, because the pipeline does not stall.
     - serious
     - Each lane has a result queue as deep as the results in flight plus the wait for a grant. The lane's address generators hold while it could overflow, and queued writes rank above lane reads.
     - eltwise: an element-wise kernel with full-rate ingress into the same partition, every written word checked
   * - R4
     - The context orders egress from p0 and then p1, and ingress slows p0. With one egress FIFO, p1's beats reached `out_data` first, or, with the FIFO waiting for p0, nothing drained and no credit came back.
     - serious
     - Each partition has its own queue by the egress pins, as deep as its credits, and the queues drain in the context's order.
     - egress_order: the first partition in the order finishes last, and the order is checked at `out_data`
   * - R5
     - Lane 0 writes sample 0 and lane 1 writes sample 1 of one word. The macro has no write mask, so the second write replaced all 64 bits, and the kit's model, which ORs the write data in, hid it in simulation.
     - serious
     - Results are paired in a register and written as whole words, strides count words, and a lone last result takes a word with zero in the other sample. The SRAM wrapper has its own model, which overwrites.
     - eltwise: a kernel with an odd result count on the wrapper's model, every written word checked
   * - R6
     - A write's request is raised and the core resets for one cycle. The core side then saw the request and wrote, while the fabric side, seeing the reset, answered ERROR and dropped the request. The next read took the stale acknowledge.
     - serious
     - The fabric side does not withdraw a raised request. The core side, leaving reset with a request high, acknowledges it with an error flag and no access. The fabric side answers ERROR by itself only to a transfer not yet sent while it sees the core in reset.
     - core_reset: core reset alone during an AHB write and during a read, and a read in the first cycle after the reset ends. The master must see the effect and OKAY, or no effect and ERROR.
   * - R7
     - Operand y lies in bank 0 and p in bank 1, and ingress takes bank 1. The y read won and advanced while the p read held, and every later product paired y[n+1] with p[n].
     - serious
     - The streams of a lane advance together. If any read loses its grant, all address generators of the lane hold. Two streams in one bank are read on successive cycles.
     - conflict: both operands in one bank, and ingress taking one operand's bank, checked against the model
   * - R8
     - With truncation, writeback 1 kept only the kept bits. At `shift` = 16 the accumulator values 0x0002_8000 and 0x0002_8001 reached writeback 2 alike, although round half to even must give 2 and 3. Synthesis also removed the unread `rnd_even` flip-flop and left the top's path to it untimed.
     - moderate
     - Writeback 1 registers the guard bit, the sticky bit and `rnd_even` now. They are kept through synthesis and stand in the scan chains. The later ECO changes only writeback 2.
     - first synthesis: the three registers are in the netlist. ECO run.
   * - R9
     - Two 42 um seed macros in the middle of the 50 um strip left 8 um of M4 beside them. A vertical cut there offered about 166 M4 and 781 M6 tracks, of which about 600 were usable, for about 800 wires.
     - serious
     - No macro stands in the strip. The seed macros move to a column at the east end, with the shared units and their arbiter in the strip's east end.
     - global route of the top with no overflow, and the floorplan check that no macro stands in the strip
   * - R10
     - The upper macros' clock pins are about 170 um from the partition clock pin. At SS a repeated line alone takes about 100 ps, and a port buffer and a clock gate bring a gated flip-flop to 170 ps before any branching, so a 150 ps insertion cannot be met.
     - moderate
     - We plan on about 300 ps at SS. The top's trunk reaches the partition taps early by the routed partition's measured insertion, built from the same buffer types.
     - flat timing of the assembled design at SS and FF with extracted parasitics
   * - R11
     - With `LANES` = 3, twelve lanes share two grants a cycle and get one reciprocal every six cycles each. A partition also grows to about 5,300 flip-flops, more than four chains of 1,200 hold.
     - moderate
     - `LANES` is 1 or 2 while the pool has two units. The chain count follows the flip-flop count.
     - first synthesis cell count and the choice of `LANES`, and recip for the rate
   * - S1
     - Only shared-unit requests set the pending bit, and only reads waited. A `MOVE` from register k to register k + 1 (`reg_step` = 1) read each register a few cycles before the element ahead wrote it, a write to an entry with a write outstanding went ahead, and a lane result could still be in writeback when the context ended.
     - serious
     - The bit is set when any element that writes the entry enters the operand register. Later elements that read or write the entry wait.
     - hazards
   * - S2
     - A context expecting 16 ingress beats ended when its lanes finished after 10 beats, because `ctx_done` looked only at pending entries and queued results. The other 6 beats went to the next context's partition, and the next context's egress beats could leave ahead of beats still queued.
     - serious
     - A context ends only when its ingress beats are written and its egress beats have left the top's queues.
     - hazards
   * - S3
     - A fabric reset came while the core side's acknowledge of a read was high. The fabric side then raised the next request, saw the old acknowledge through its synchronizer, and ended the new transfer with the old data and no access.
     - serious
     - A fabric reset raises a flush flag that the core side returns only when its handshake is idle. New transfers wait until the flag has been returned and cleared.
     - fab_reset
   * - S4
     - A host write to seed table 0 reached the macro in the cycle that unit 0 presented a lane's seed address. The single port could serve only one, so the host access was lost or the lane's fixed-latency result used a wrong seed.
     - serious
     - A host seed access takes one grant slot of that unit in the round-robin arbiter, and no lane request reads the table in that cycle.
     - ahb: a seed access during a reciprocal kernel on all eight lanes
   * - E1
     - `rnd_even` = 1, `shift` = 1, accumulator -65,537 (exact value -32,768.5). The kept value -32,769 has low bits 0x7fff, so the patch took the round-up as a carry out of 32,767, and the saturation, which tests the above-range flag first, gave 32,767 in place of -32,768. The same held at shifts 1 to 23 for every kept value below the range with low bits 0x7fff.
     - serious
     - The carry into saturation is taken only with the below-range flag clear. The Interface specification, Writeback rounding, states it.
     - rounding: kept -32,769 rounded up and saturated, exact -32,768.5, far below the range; the ECO mutation run
   * - E2
     - The plan gave writeback 2 a margin of 200 ps for the increment and its carry. With the fix of E1, an estimate with ideal clocks and no wires put the added logic at 206 to 221 ps at SS.
     - moderate
     - The margin is stated as at least 350 ps, and the ECO records the writeback 2 slack at SS before and after. The routed partition had 659.5 ps.
     - ECO run record, sign-off of the ECO'd partition, flat timing
   * - E3
     - The patch plan placed the new cells into the routed partition with every other cell locked, but the partition is filled for sign-off, so no free site was left for them.
     - moderate
     - The ECO removes the fillers before placing, fills again after routing, and leaves the clock nets and the partition's insertion as they were.
     - ECO run record (cells added, moved, clock insertion before and after), frozen and floorplan checks
   * - E4
     - The Design specification still said that writeback 2 truncates and that nothing reads guard, sticky or `rnd_even`, and did not say how a kept value below the range meets the carry.
     - minor
     - Both specifications describe the frozen design and the change.
     - none (documents)
