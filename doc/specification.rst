Design specification
====================

SARANGI-CGRA estimates the channel and equalizes the received resource
elements of our LTE/NR modem. The modem carries two of them, one for each
receive carrier group. The engine takes the frequency-domain samples of the
OFDM FFT upstream on a 128-bit stream, runs a sequence of kernels on them, and
returns channel estimates and equalized samples on a second 128-bit stream.
The host loads the kernels and starts a sequence through an AHB-Lite port.

The design
----------

The engine is a linear array. The top level `sarangi_top` holds four
identical lane partitions `lane_part`, instances `u_part0` to `u_part3` from
west to east. The partition is hardened once and placed four times.

Each partition contains:

* `LANES` complex MAC lanes, each with a 16-entry complex register file
* four stream banks of 256 x 64 bits for resource elements, pilots and
  channel estimates, two complex samples a word
* the address generators, the bank arbiter, the ingress buffer, and the
  egress, shared-unit and neighbour-link interfaces

The top contains the context sequencer with its 256 x 128 context memory, two
shared units for reciprocal and reciprocal square root with a 256 x 32 seed
table each, the ingress routing and egress queues, the AHB-Lite slave on the
fabric clock, and the reset synchronizers.

A kernel is one context word (Interface specification, Context words). All
lanes of the selected partitions run the same operation, each on a slice of
the banks. The sequencer sends the next word only when all parts of the
current one are finished.

.. list-table:: Sizes with `LANES` = 2
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - lanes
     - 4 partitions x 2 = 8
   * - complex MACs
     - 8 a cycle, 8 x 10^9 a second at 1.0 GHz
   * - reciprocals and reciprocal square roots
     - 2 a cycle, one a lane every 4 cycles
   * - bank memory
     - 4 x 256 words x 64 bits = 2,048 samples a partition
   * - SRAMs
     - 4 x 4 bank macros + 1 context macro + 2 seed macros = 19
   * - cells, planned
     - 4 x 26,000 + 16,000 = 120,000
   * - cells, first synthesis (run r01)
     - 4 x 23,669 + 21,316 = 116,000
   * - stream beat
     - 128 bits, four complex samples

Samples are 16-bit I and Q. As in the FFT upstream, the fixed-point format
(sign, integer and fraction bits) is a choice made per kernel and not a
property of the hardware (A FFT/IFFT Soft IP Generator for OFDM Communication
System, Section 2). We carry no format with the data. A kernel states it
through its writeback shift. The rotations by j, -1 and -j are swaps of I and
Q with negations, which is how that FFT multiplies by -j (same paper, Section
3.2.2). The lanes spend no multiplier on them.

`LANES` is 2 in the release. The RTL also builds with 1 and 3. Three lanes are
excluded while the pool has two shared units, because twelve lanes sharing two
grants a cycle get one reciprocal every six cycles, and a partition would grow
to about 5,300 flip-flops. The first synthesis records the cell count with 1
and with 2 lanes. If 2 lanes land far from 26,000 cells a partition, we
correct the planned size and neither pad nor cut logic. Run r01 gave 23,669
cells with two lanes and 14,626 with one, so two stay. The top's own logic came
to 21,316 cells against 16,000 planned, and we plan on the measured counts from
here on.

Lane partition
--------------

Lanes
~~~~~

A lane is a complex MAC with 16-bit I and Q operands. It has four 16 x 16
multipliers and two 40-bit accumulators (I and Q). Conjugate, rotation,
absolute square, shift and saturation are done in the lane. The lane pipeline
does not stall. Whatever keeps an element's operands from being ready turns into
a bubble (valid low) at the operand register:

* a bank read of the lane lost its grant
* a source or destination register is pending
* the result queue could overflow
* a `RECIP` or `RSQRT` element has no shared-unit credit

MAC pipeline
~~~~~~~~~~~~

Each stage is one `core_clk` cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - stage
     - work
     - registered at the end
   * - read
     - bank macro access, 4:1 bank select, word buffer, operand mux (stream or register file), conjugates and rotation
     - operand register
   * - product 1
     - operand B forced for `MOVE` and `ABS2`, four products split into short parts
     - partial products
   * - product 2
     - carry-propagate adds, I and Q of 33 bits
     - product register
   * - accumulate
     - load on the first element of a group, else a 40-bit add, wrapping
     - accumulators
   * - writeback 1
     - arithmetic right shift by `shift`, guard and sticky bits, range flags
     - low 16 kept bits, above and below range flags, guard, sticky, `rnd_even`
   * - writeback 2
     - round half to even when `rnd_even` is set (after the ECO), saturation to 16 bits by the flags
     - result register

Address generation and bank arbitration take the cycle before the read stage
and end at the macro's address and enable pins. The read stage is held to one
cycle by the interface between the banks and the lanes. Its slack rests on the
macros' timing models, which exist for the typical corner only, and any slack
we quote for it is an estimate.

The conjugates and the rotation are applied ahead of the operand register,
as swaps and saturating negations, because their carry chains would not fit
in front of the product arrays. A negated -32,768 must give 32,767
(Interface specification, Lane operations). The products are split on the
multiplier's byte boundary so that product 1 holds only short products and
product 2 does the long additions. `MOVE` forces operand B to (1, 0), and
`ABS2` multiplies each part of A by itself and adds the two products. All
operations then use the same product arrays.

`RECIP` and `RSQRT` leave the MAC path after the operand register. The lane
finds the leading one of `x`, normalizes it to `M` and `E` and loads the issue
register by the partition's south edge. The shared-unit timing is given under
Shared units below.

Register file and pending bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file has 16 entries of 32 bits, two read ports (operands A and B)
and two write ports (lane result and shared-unit result). It is not reset.

Each entry has a pending bit. The bit is set when an element that writes the
entry enters the operand register. That is the element that closes a group
with `dst` = 1, or any `RECIP` or `RSQRT` element. The write clears it. A
later element that reads or writes a pending entry waits as a bubble. The
check includes the bit that the element ahead sets in the same cycle. An
element does not wait for its destination, because its read comes before
its write.

A second writer of an entry waits for the first. An entry therefore has at
most one write outstanding, and the two write ports cannot meet on one entry
in one cycle. The partition raises `ctx_done` only with no bit pending.

Writeback
~~~~~~~~~

Writeback 1 shifts each accumulator right by `shift` and registers the low 16
kept bits, two flags that tell whether the kept value lies above 32,767 or
below -32,768, the guard bit (the highest bit shifted out), the sticky bit
(the OR of the bits below it) and `rnd_even` from the context word.
In the design as frozen, writeback 2 saturates by the flags and truncates, so
it is a selection only, and nothing reads guard, sticky or `rnd_even`.

The late change makes writeback 2 round half to even when `rnd_even` is set
(Interface specification, Writeback rounding). It is made as an ECO on the
routed partition, with the outline, the pins and the top untouched. So that
the ECO finds what it needs:

* the three registers are marked to be kept through synthesis and stand in
  the scan chains, which also keeps the top's path to `ctx_word[127]` timed
  (the first synthesis netlist showed that they survive)
* the flow reports the writeback 2 paths as a separate group, and the margin
  can be read at each stage of the flow

After the change, writeback 2 adds one to the 16 kept bits when `rnd_even`,
guard and (sticky or the kept LSB) are set. A kept 32,767 that is rounded up
saturates to 32,767. Below the range the kept bits can also read 0x7fff
(a kept value of -32,769, say), so the carry into saturation is taken only
with the below-range flag clear, and the result stays -32,768. The added
logic is a 16-bit increment, a compare with 0x7fff and a wider select. An
estimate with ideal clocks and no wires puts it at about 210 ps at SS, so the
200 ps margin first planned for it is too small. The routed partition of r06
had 659.5 ps of setup slack into writeback 2, which covers it, and the ECO
records the slack before and after.

Operand streams and word buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream of a lane (operands A and B) has an address generator and a word
buffer that keeps the last word read, both samples. An element whose sample
is already in the buffer needs no bank read. A stream therefore costs:

* one read for the whole operation at stride 0
* one read every two elements at stride 1
* one read per element at stride 2 or more

All streams of one lane operation advance together. If any of their reads
loses its grant, all address generators of that lane hold, and the operands
stay aligned. Two streams of one lane in the same bank are read on
successive cycles into their buffers.

The four banks give four accesses a cycle. With `LANES` = 2, unit strides and
one result per element, the two lanes make one read a cycle for A, one for B
and one word write a cycle for the results. With A, B and the results in three
banks, the fourth is left for ingress and egress. This is the layout that the
MAC rate target assumes. The lane slices of one partition lie `lane_off` words
apart (at most 31), so both lanes' A streams normally share a bank, and the
round-robin among lanes makes them read on alternate cycles.

Stream banks
~~~~~~~~~~~~

The banks are four `fakeram_256x64` macros behind the wrapper `sram_256x64`.
Read data is valid only in the cycle
after a read with chip enable, and a write returns the old word. The kit's
simulation model ORs the write data into the word. The wrapper brings a model
of ours, which overwrites.

Bank arbiter
~~~~~~~~~~~~

Each bank has an arbiter and serves one access a cycle. The fixed order
of requesters is the one in Interface specification, Bank accesses and
ordering. Lane operand reads rotate among the lanes. Result writes and link
receive writes share a level but do not meet, because lanes are idle during
link operations and a context ends only after its results are written. A read
and a write of one word in one cycle cannot happen, because the port serves
one requester.

Result pairing and queue
~~~~~~~~~~~~~~~~~~~~~~~~

The macros have no write mask, so results are written as whole words. Each
lane pairs two successive results in a pair register and writes the word to
its result queue. A lone last result is written with zero in the odd sample.
Result strides count words.

The queue holds six words. The lane reserves an entry when it issues the
element that completes a word, and the entry is freed when the word is
written. The lane holds while all six are reserved, and a word cannot reach
a full queue. The six stages from the operand register to the result register
hold at most three words, and the other entries absorb the wait for a grant.
A long loss to ingress holds the lane instead of losing a result. Queued
writes rank above lane reads.

Ingress buffer
~~~~~~~~~~~~~~

The ingress buffer holds eight beats, one per credit that the top holds for
this partition. Each beat is written as two words, which lie in the same bank
because they differ only in bit 0 of the word address. A beat therefore takes
two bank cycles, and the ingress partition absorbs at most one beat every two
cycles over a long burst. The buffer takes bursts at one beat a cycle. The
partition pulses `sin_credit` when the second word of a beat is written.

Egress credits
~~~~~~~~~~~~~~

The partition reads the two words of an egress beat from one bank, also in
two cycles, and sends the beat when it holds a credit. It starts with four,
one per entry of its queue at the top, and gets one back with each
`sout_credit` pulse. It sends its beats once for each place it holds in
`out_order`, in that order.

Neighbour links
~~~~~~~~~~~~~~~

For `LINK_EAST` and `LINK_WEST` the sender reads its words at link send
priority and drives them on its link output registers. The `ready` input from
the neighbour feeds a two-entry skid buffer. A skid slot is freed one cycle
after its word leaves, so a link moves three words in four cycles, with all
outputs taken from flip-flops (the link_rate run measures 80 cycles for 60
more words). The receiver writes the words at
receive priority. It knows from its copy of the context word whether its
neighbour sends and how many words to expect, and it raises `ctx_done` only
after the last one is written.

Top level
---------

Context sequencer
~~~~~~~~~~~~~~~~~

The sequencer steps through the context memory, a `fakeram_256x128` behind
the wrapper `sram_256x128`, from `SEQ.first` to `SEQ.last`. Each word is
broadcast on `ctx_word` through two register stages. The first stands by the
memory in the west column. The second is in the register station under each
partition. All four partitions therefore get the word in the same cycle, and a
link receiver is set up when its sender starts.

A context ends when all of the following hold:

* all four partitions have pulsed `ctx_done`
* all ingress beats of the context have been taken at `in_data` (the ingress
  partition counts its writes before it pulses `ctx_done`)
* all egress beats of the context have left on `out_data`, and the queues
  hold none of its beats

The last two conditions keep an ingress beat of one context from going to
the next context's partition, and an egress beat of the next context from
overtaking one still queued. The sequencer then fetches the next word. It
counts `CYCLES` and sets `STATUS.done` at the end of the sequence.

Shared units
~~~~~~~~~~~~

The two units form one pool. Each has a seed table in a `fakeram7_256x32`
behind the wrapper `sram_256x32` and one Newton step. Both sit at the east
end, the macros in the east column and the logic in the strip's east end.
Their arithmetic is given in Interface specification, Shared units.

Without contention a request reaches the register file 12 cycles after the
lane's issue register, for any lane. The edges count `core_clk` cycles from
the issue.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - edge
     - place
     - stage
   * - 0
     - partition
     - issue register (`M`, `E`, destination, `invalid`)
   * - 1
     - top
     - head of the lane's request queue by the units
   * - 2
     - unit
     - round-robin grant and operand register, seed address to the macro
   * - 3
     - unit
     - the macro captures the address
   * - 4, 5
     - unit
     - first product, two stages
   * - 6, 7
     - unit
     - second product
   * - 8, 9
     - unit
     - third product for `RSQRT`, a matching delay for `RECIP`
   * - 10
     - unit
     - result `R` and exponent `q` registered and driven on the response bus
   * - 11
     - partition
     - response input register
   * - 12
     - partition
     - `Y` shifted and saturated, register file write

The limit is 14 cycles, so two cycles are spare. They may be spent only as
transport registers, the same number for all lanes. The farthest lane, in
`u_part0`, is about 400 um of top wire from the units. At an estimated 100 ps
for 170 um of repeated line at SS, that is about 235 ps. The hops from edge 0
to 1 and from 10 to 11 should then fit in one cycle each, and both spare
cycles stay unspent. Flat timing will show whether they do. If a hop misses,
a spare cycle becomes a register in the station under each partition alike.
The path from edge 2 through the seed macro rests on its typical-only model,
so its slack will be an estimate.

Under contention the latency grows by the wait in the request queue. The
pending bits keep the lanes correct, not a fixed schedule. The recip run will
assert the 14-cycle bound on each uncontended request.

Request pool and host slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a four-entry request queue at the units and four credits in the
partition. A queue returns a credit on `su_credit` when a request leaves it.
A round-robin arbiter serves nine requesters, the eight queue heads and the
host's seed access. It grants up to two a cycle, one to each unit, and a lane
at most once. A lane then gets at most one response a cycle. The host access
addresses one unit's table and competes only for that unit's slot. In the
cycle that it is granted, that unit takes no lane request, and the unit's
fixed-latency pipeline sees a bubble instead of a collision on the macro
port.

The responses return on two buses, one for each unit, which all partitions
watch. Each carries the global lane number (four bits, enough for twelve
lanes) and the destination register. A partition takes the responses whose
lane number belongs to one of its lanes.

Ingress routing
~~~~~~~~~~~~~~~

The ingress input register stands by the ingress pins. The top holds eight
credits for each partition and a count of the beats that the running context
still expects. `in_ready` is taken from a register and forced low during a
core reset. It is high for the next cycle only if a beat is still expected and
the partition named by `in_part` will still hold a credit. The beats are
broadcast on one 128-bit bus with a valid for each partition, and the named
partition takes them.

Egress queues and order
~~~~~~~~~~~~~~~~~~~~~~~

Each partition has a queue by the egress pins, four beats deep, one per
credit. A drain pointer walks `out_order` from its first entry to entry
`out_parts` and takes `out_beats` beats from each listed queue before it moves
on. A queue returns a credit to its partition on `sout_credit` for each beat
that leaves. A slow first partition stalls `out_data` but not the others,
which fill their queues and wait. The data of the four queues takes 2,048
flip-flops.

AHB-Lite slave and clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave runs on `fab_clk` at the west end, next to the AHB-Lite pins.
It answers IDLE and BUSY transfers and the error cases by itself. Any other
transfer crosses to `core_clk` by a four-phase handshake:

#. The fabric side captures address and direction in the address phase and
   the write data in the data phase, in holding registers, and raises `req`.
#. The core side sees `req` through a two-flop synchronizer and makes the
   access. A register access takes one cycle. A context memory access waits
   for a sequencer fetch in the same cycle. A seed access waits for its grant
   slot.
#. The core side captures the read data and an error flag in holding
   registers and raises `ack`.
#. The fabric side sees `ack` through a two-flop synchronizer, ends the
   transfer with OKAY or ERROR and drops `req`. The core side then drops
   `ack`.

The holding registers stay steady while `req` or `ack` is high. The data
buses therefore cross without synchronizers. The number of wait states
follows from the two synchronizers each way. The ahb run will give it.

Two flags protect the handshake across a reset of one domain:

* The fabric side does not withdraw a raised `req`. It learns of a core reset
  from `alive`, a `core_clk` register of the core side, through a two-flop
  synchronizer. The core side's block reset (the core reset synchronizer's
  output one `core_clk` register later) clears `alive` on a `core_clk` edge,
  and the core side sets it once it is idle after the reset. While `alive`
  reads low, the fabric side answers ERROR by itself, and only to a transfer
  that it has not sent. When the core side leaves reset and finds `req` high,
  it raises `ack` with the error flag and makes no access. If `core_clk` is
  stopped when `core_rst_n` falls, `alive` stays high until the clock runs
  (Interface specification, Resets).
* A fabric reset raises a flush flag towards the core side. The core side
  returns it only when its handshake is idle. The fabric side accepts no new
  transfer until the flag has been returned and cleared. An old `ack` cannot
  complete a new transfer.

`irq` is `STATUS.done` AND `IRQ_EN` formed in the core domain, passed through
a two-flop synchronizer and driven from a `fab_clk` register.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each domain has one synchronizer, asserting asynchronously and releasing on
the second flip-flop. In `scan_mode` it is bypassed. The kit's scan
flip-flops have no asynchronous reset. All other flip-flops have a synchronous
reset or none. The synchronized core reset reaches the partitions' `rst_n`
through a register in each station, and the four partitions leave reset in
the same cycle. The AHB-Lite slave's flip-flops take the synchronized fabric
reset through a register too. Their reset is synchronous, and the
synchronizer's output falls as soon as the pin does, so without that register
they would sample the assertion at any point of the `fab_clk` cycle. The
slave's bus outputs `ahb_hreadyout`, `ahb_hresp` and `irq` take the
synchronizer's output as well as the registered reset, so they follow
`fab_rst_n` as soon as it falls, with or without `fab_clk`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - clock
     - use
   * - `core_clk`
     - 1.0 GHz, the partitions and all of the top except the AHB-Lite slave
   * - `fab_clk`
     - 400 MHz, asynchronous to `core_clk`, the AHB-Lite slave and `irq`

There are two modes. In `func` the clocks run at their rates with
`scan_mode` and `scan_en` low. In `shift` both clocks run at 100 MHz. The SDC
clocks carry the names of their ports. At the partition the clock port is
`clk` and its SDC clock is named `core_clk`.

Each path between the two clocks goes through a two-flop synchronizer or
starts at a holding register that the handshake keeps steady. The constraints
bound these paths and the reset inputs with a maximum delay instead of
cutting them. The exception is the path from `fab_rst_n` through the fabric
synchronizer's asynchronous clear to `ahb_hreadyout`, `ahb_hresp` and `irq`.
That assertion has no relation to `fab_clk`, so the path is false. The
release of those outputs is timed from `fab_clk`.

Each domain can be reset alone. The port behaviour, including the AHB-Lite
transfers cut by a reset and the first transfer after it, is given in
Interface specification, Resets. In short:

* A core reset alone stops the sequencer, empties the streams and the queues,
  and returns the core registers and the partitions to their reset state. The
  fabric side stays up and answers as described above.
* A fabric reset alone returns the slave to idle with `ahb_hreadyout` high
  and `irq` low. The core, its sequence and its streams run on.

Floorplan
---------

The outline is a rectangle of about 2:1 with its long edge south, facing the
baseband fabric. All top-level ports sit on that edge.

Partition outline
~~~~~~~~~~~~~~~~~

We derive it first from the planned cell area and the macros, as the plan
did, and then correct it from the first synthesis.

* The cells take 4,000 um2 after clock tree and repair. For 26,000 cells this
  is an average of 0.15 um2 a cell.
* Each `fakeram_256x64` is 16.72 x 42 um (702 um2), and the four take
  2,809 um2.
* At 54% utilization the core is (4,000 + 2,809) / 0.54 = 12,609 um2, which
  we round to 12,600 um2.

The width follows from the 2:1 die. With a partition of width `w` and height
`12,600 / w`, the die is 25 + 4w + 3 x 12 + 15 um wide (west column,
partitions, channels, east column) and 50 + 12,600 / w um tall (strip,
partition). Setting the width to twice the height gives
``w^2 - 6w - 6300 = 0`` and w = 82.4 um. We take 84 x 150 um, which fits the
macro columns (2 x 16.72 = 33.44 um across, 2 x 42 = 84 um tall) with 50.56 um
between them for the lanes. Below the macros a band 66 um tall across the full
width holds the rest of the lanes and the south interface. The cells fill
about 41% of the area left beside the macros (4,000 / 9,791 um2).

The outline was corrected from the synthesized netlist and then frozen at
RTL freeze. The partition's netlist gives 3,722 um2 of standard cells, and the
scan swap adds 442 um2. With a 1.10 allowance for the clock tree and repair
that is 4,581 um2, against the 4,000 um2 planned. Taps add 70 um2 and the
macros 2,809 um2, so 54% utilization asks for a core of
7,460 / 0.54 = 13,815 um2. The flow shapes it about 1.9 times as tall as wide
on whole rows and sites, which gives a core of 85.320 x 162.270 um (601 rows
of 1,580 sites, 13,845 um2) and, with a 1.08 um margin, a partition of
87.480 x 164.430 um. After routing the cells, taps and macros take 7,494 um2,
54.1% of the core, so the allowance held. The floorplan script now takes the
frozen rows and sites whatever the netlist gives.

The top follows from the partition. With a channel pitch on the 0.576 um grid
of the M3 to M7 tracks, the partitions stand 99.072 um apart, which leaves
11.592 um channels. The die is 429.516 x 219.240 um (ratio 1.96), with a
50.256 um strip.

Inside the partition the four macros stand in two columns of two at the north
of the west and east edges. The kit's macros have their signal pins on the
west edge, on M4. The west column is placed MY and the east column R0, and
both face the lanes between them. Macros keep R0, MX, MY or R180 and take no
quarter turn, because M4 is horizontal and pins on a north or south edge could
not be reached.

Top outline
~~~~~~~~~~~

The strip along the south edge is 50 um tall and runs the full width. It
carries the ingress broadcast, the egress gather, the context broadcast, the
lane requests and the response buses, and a register station under each
partition. We count the wires that cross its middle, between `u_part1` and
`u_part2`, from the port widths:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - group
     - wires
   * - ingress to `u_part2` and `u_part3` (data, two valids, two credits)
     - 128 + 2 + 2 = 132
   * - egress of `u_part0` and `u_part1` to their queues
     - 2 x 128 + 2 + 2 = 260
   * - context broadcast and two `ctx_done`
     - 129 + 2 = 131
   * - requests of four lanes (28 bits each) and their credits
     - 4 x 28 + 4 = 116
   * - two response buses (31 bits each)
     - 62
   * - host seed access (address, data both ways, control)
     - about 75
   * - scan chains of `u_part0` and `u_part1`
     - 20
   * - total
     - about 800

These wires run on M4 and M6. From the kit's pitches (M4 48 nm, M6 64 nm), a
50 um strip offers 50 / 0.048 = 1,041 tracks on M4 and 50 / 0.064 = 781 on
M6, 1,822 in all. The 800 wires take 44% of them, which leaves the rest for
the M6 straps, the station pins and detours. A 30 um strip would offer 1,093
tracks, of which the wires would take 73%. No macro stands in the strip,
because a macro blocks M1 to M4 over its whole height.

The columns stand on the strip at either end of the partition row. The west
column is 25 um wide. It holds the context macro (16.72 x 84 um, placed MY so
that its pins face east) and the sequencer. The AHB-Lite slave sits below it
in the strip's west end, next to the AHB-Lite pins. The east column is 15 um
wide and holds the two seed macros (8.36 x 42 um each), stacked and placed R0
so that their pins face west towards the units in the strip's east end.

The die then measures 25 + 4 x 84 + 3 x 12 + 15 = 412 um across and
50 + 150 = 200 um up. We take 420 x 210 um, exactly 2:1, which leaves 4 um
between each end partition and its column and 10 um of height for the halo
above the strip and the north margin. The first estimate of the outlines is:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - x (um)
     - size (um)
   * - die
     - 0
     - 420 x 210
   * - west column
     - 0
     - 25 wide
   * - `u_part0` to `u_part3`
     - 29, 125, 221, 317
     - 84 x 150 each
   * - channels
     - 113, 209, 305
     - 12 wide
   * - east column
     - 405
     - 15 wide
   * - strip
     - 0
     - 420 x 50

The channels are plain, with routing and repeaters only. The floorplan script
snaps the outlines to the 0.054 x 0.27 um placement site.

The table above is the first estimate. The frozen outlines are those of the
partition outline section: partitions at x = 27.648, 126.720, 225.792 and
324.864 um, 87.480 x 164.430 um each, on a 429.516 x 219.240 um die.

Pins
~~~~

The top-level pins run along the south edge, west to east, in these groups:
AHB-Lite, `irq`, ingress, clocks and resets, egress, scan. The exact order is
fixed at RTL freeze (Interface specification, Pin order). There are
113 + 1 + 130 + 4 + 130 + 64 = 442 pins on 429.5 um. They are spaced so that
the clock group lands at the middle of the edge, over the root of the clock
trunk.

The partition's south edge carries all ports except the links. Its groups,
west to east, follow the data flow:

#. context (`ctx_*`), which arrives from the west column
#. stream in (`sin_*`), from the ingress pins west of the middle
#. clock, reset and strap (`clk`, `rst_n`, `part_id`), at the middle
#. stream out (`sout_*`), to the egress queues east of the middle
#. shared units (`su_*`), to and from the east end
#. scan (`scan_*`), towards the scan pins at the east end of the die

These are 130 + 130 + 4 + 130 + 120 + 11 = 525 pins on 84 um. On alternate M5
tracks (96 nm apart) they take about 50 um. The link pins sit on the west and
east edges below the macros, 132 on each edge on M4. Bit `i` of `east_out_*`
lies at the height of bit `i` of `west_in_*`, and the reverse. A link wire
then crosses the channel straight. The floorplan check holds the pin sides,
the macro orientations and the absence of macros in the strip.

Clock structure
---------------

The partition's clock tree is built inside the partition. The upper macros'
clock pins are about 175 um from the partition clock pin (25 um across and 150
um up). We estimate about 100 ps at SS for a repeated line over that distance,
and about 170 ps to a gated flip-flop once the port buffer and a clock gate
are added, before any branching. We plan on an insertion delay of about 300 ps
at SS. The routed partition will give the measured figure.

The top's clock stage (`flow/sarangi_top/7_cts.tcl`) builds two structures
from the `core_clk` port, which stands at the middle of the south edge. It
finds the four partition clock pins and the SRAM clock pins by query and
takes them off the clock net first.

* The tree builder gives the top's own registers and clock gates a tree
  (root BUFx16f, then BUFx12f, BUFx8 and BUFx4f, 30 ps skew bound). Each SRAM
  then gets a BUFx4f beside its clock pin, fed from the ungated net that
  brings it nearest the registers' mean arrival.
* A balanced H-trunk runs to the four partition pins: a BUFx16f root under
  the middle of the pins, a BUFx12f halfway between each pair and a BUFx8
  under each pin, all on one row 3 um below the partitions. The four paths
  are mirror images, so the partition pins are matched by construction. The
  trunk nets take the wide-spacing rule of the tree's root net.

The router can still take one branch of the trunk round a blockage: in run
r27 the root net ran longer on its west half, and the west partitions'
clocks came up to 10 ps late at SS.
After detailed routing the flow times each partition's registers on its own
extraction, as the clock pin's arrival plus the insertion that the
partition's view gives at the pin's slew (a smaller leaf also slows the slew
into the partition's tree), for every leaf size from BUFx16f to BUFx2 at SS
and FF. The four leaves take the sizes whose partitions' registers spread
least at the worse corner, and the resized leaves are placed and routed
again. In run r27 the routed trunk left the partitions' registers 9.7 ps
apart at SS and 8.9 ps at FF; with BUFx4f at `u_part0`, BUFx5 at `u_part1`,
BUFx4 at `u_part2` and BUFx3 at `u_part3` they came within 0.4 and 3.5 ps on
the flow's extraction, and within 1.4 ps at SS and 4.2 ps at FF on
sign-off's.

The trunk must run ahead of the top's registers by the partition's insertion (the
mean of the clock-tree-path arcs of the partition's timing view), so that the
registers on both sides see the clock together. A chain of BUFx4f, the
partition's own leaf type, on the trunk's root or on the register tree's root
sets that advance. The clock stage picks the chain on placement estimates and the
global-route stage picks it again on routed wires, each choosing the count
that leaves the smallest error at the worse of SS and FF, with offsets of
20.7 ps (SS) and 14.1 ps (FF) added for the estimates' difference from
extraction (runs r11 and r15). That difference moves with the routes by
more than a padding buffer, so after detailed routing and the trunk's
balance the flow takes the error again on its own extraction, which read
the partitions' registers within 1.5 ps of sign-off's extraction on r26's
top and within 3 ps on r27's, and
chooses the count once more, each padding buffer worth the
routed delay of one buffer of the chain (18 ps at SS, 10 ps at FF). Pads
are added or taken out at the load end of the chain and placed and routed.
In run r27 the routed error was -17.8 ps at SS and -15.2 ps at FF with six
padding buffers on the register tree; a seventh took it to -1.2 and -5.8 ps
on the flow's extraction.

Run r27 measured the built structure with sign-off's parasitics of both
levels (`make clock_insertion`). The advance error is the partition registers'
mean arrival less the top registers' mean, so a negative figure means that
the partition's registers are early.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps)
     - SS
     - TT
     - FF
   * - top registers, mean arrival
     - 354.1
     - 258.2
     - 203.9
   * - partition clock pins
     - 162.4 to 165.8
     - 119.8 to 124.2
     - 96.7 to 101.5
   * - skew among the four partition pins
     - 3.4
     - 4.4
     - 4.7
   * - partition insertion, pin to registers (measured)
     - 187.2 to 189.2
     - 137.1 to 138.3
     - 109.4 to 110.0
   * - advance error, partition registers less top registers
     - -2.5 to -1.2
     - -0.1 to +3.2
     - +2.8 to +7.0

The check allows 30 ps of advance error and 30 ps of pin skew at each corner.
One padding buffer moves the advance by about 18 ps at SS and 10 ps at FF,
which bounds how well the error can be centred between the corners.

The macros' clock pins hang on the register tree of their level, not on a
separate tree. The bank read stage is a full cycle from the macro's clock to
the operand register, and a separately balanced macro tree would add skew to
it.

Port budgets
~~~~~~~~~~~~

The partition is signed off alone, so its constraints give each port path a
share of the cycle outside the partition. The share counts from the mean clock
arrival at the partition's registers. An input delay is the time the top takes
up to the pin, launch clock latency included, and an output delay is the time
the top needs after the pin, up to the capturing register's setup. The first
constraints gave every port path 700 ps outside and 300 ps inside. The measured
budgets below replace them.

We measure the shares on the flat design (`make port_budgets`). It links the
top's routed netlist with the partition's in `u_part0` to `u_part3`, reads each
level's extracted parasitics and times functional mode, setup shares at SS and
hold shares at FF, each corner in a session of its own. For every pin of every
instance it takes the outside share, the latest and earliest arrival at the
partition's first cells or the required times at the partition's own output
driver, so the boundary wire counts outside, and the inside share, the
required times at those first cells or the arrivals at the driver. Times are
relative to that instance's mean register clock arrival. The worst instance
sets each group. The port groups stand in `constraints/lane_part_ports.sdc`,
which both modes and the script read.

The shared units' requests and responses form groups of their own. Grouped
with the stream outputs, the requests took the stream's minimum output delay,
which the top's egress registers need, and the partition padded every request
with three delay cells, about 110 ps at SS on the path that had the largest
outside share of all (r17).

Each budget splits the path between the two sides of the pin, and each side
keeps a margin: 50 ps for setup, 5% of the period, and 20 ps for hold, twice
the hold uncertainty. They cover a later ECO of either side and the variation
between this estimate and the final flat timing.

* A budget toward the top's own logic sits midway between the outside share
  grown by its margin and the partition's share with its own margin, on 5 ps
  where the window allows. Where the two do not fit, the outside share and its
  margin set it, and the partition's constraints hold its own side.
* A link runs from one partition to its neighbour, so its input and output
  budgets are the two ends of one path, and each end's outside share holds the
  other end's inside share. The two must not overlap. The sender keeps its
  share up to P - X_out and the receiver from X_in on, and the channel needs
  its own delay and the difference of the two partitions' mean clock arrivals
  between them: X_in + X_out >= P + channel + skew for setup at SS, and
  X_in,min + X_out,min <= U_hold + channel - skew for hold at FF. What is left
  of the cycle once both ends have their margins is shared equally.
* A committed budget that keeps its margins stays when the shares are
  measured again, and only a short one takes the generated value (the script
  writes the generated file into the build folder; FRESH=1 generates every
  value). Otherwise each side grows into the room that the other side's last
  measurement left, and the budgets never settle.

The top's layout stages time the partition by a budget view of its timing
view (`flow/common/budget_view.py`): the south edge outputs are driven at the
latest time their budget allows the partition, plus the setup margin, and the
inputs must arrive by their budget less the margin. The top is then built to
keep each setup margin whatever the partition does within its budget, instead
of using the slack that the partition happens to leave. The view cannot hold
the rest. Held the same way, the hold minimums cost 3,744 more hold cells at
the top (r17) and about 4,000 on main's top (r26), most of them on strip nets
that meet their budget once their couplings count, which the repairs before
and after routing leave out or remove. Held in the view, the scan outputs
read 38 ps shorter of their budget than the flat measurement, since the
view's clock-to-output tables are shifted at their smallest entry and take
the timer's late derate on top, and the top's repair left them 85 ps short
under the delay bound's reading (r26).

So the top's routing stage repairs the port budgets on the routed top
(`flow/sarangi_top/port_budget_repair.tcl`). It extracts the routed top with
every coupling at its extracted value, as the budget check reads the
assembled design, and sets the partition's arcs at the budgets in each
instance. Each output toward the top (south edge, shared units, scan) gets a
clock-to-output arc that puts its data on the pin at the instance's mean
register clock plus the period less the budget plus the 50 ps margin; each
input toward the top (south edge, shared units) gets a hold check at the
mean register clock plus the budget's minimum plus the 20 ps margin. The
mean register clock is the clock pin's mean arrival plus the insertion of the
partition's own view at the pin's slew, within 3 ps of the flat design's
mean over the registers on main's pair. The arcs take the timer's late
derate, so each is set, read back and set again. Outputs under the flow's
10 ps setup margin are sized and buffered, on the delay bound's reading
(setup at SS with every coupling doubled), so that the step gives no bound
slack away elsewhere; inputs under its 5 ps hold margin take one hold cell
each just outside the pin. The timer's hold repair, given
these checks, put every held pin 18 ps past its margin (767 cells for two
pins under it, r23), so it is not used here. The scan outputs reach the
top's own ports, which the constraints time from the register nearest the
mean clock arrival: the top alone picks another register than the assembled
design, 13.1 ps later at SS on main's pair, so those outputs keep a further
15 ps. On main's pair of run r27 the repair added 14 hold cells and resized
40 cells, and every budget kept its margin (below). The hold cells follow
the partitions' clock advance: with the partitions' registers 13 to 19 ps
after the top's, the repair took 406 (r26; Clock structure). The outputs' hold and the
inputs' setup keep their margins by measurement alone.

`make port_budgets` prints, for every group, the committed budget, the
generated one and the margin the committed one keeps, and the room the link
budgets leave the channel, and fails where a committed budget keeps less
than its margin or the link budgets overlap. On main's signed-off pair of
run r27 every budget keeps its margin:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - group
     - outside share, setup at SS (ps)
     - outside share, hold at FF (ps)
     - constraint, max / min (ps)
     - setup margin (ps)
     - hold margin (ps)
   * - south inputs (context, stream, reset)
     - 289.6
     - 18.9
     - 505 / -5
     - 215.4
     - 23.9
   * - south outputs (stream, context done)
     - 242.0
     - -40.1
     - 485 / -65
     - 243.0
     - 24.9
   * - shared-unit inputs (responses, credits)
     - 356.5
     - 19.9
     - 565 / -5
     - 208.5
     - 24.9
   * - shared-unit outputs (requests)
     - 417.7
     - -1.8
     - 630 / -25
     - 212.3
     - 23.2
   * - link inputs
     - 259.4
     - 43.1
     - 440 / 10
     - 180.6
     - 33.1
   * - link outputs
     - 418.6
     - 36.5
     - 575 / -5
     - 156.4
     - 41.5
   * - scan inputs
     - 617.8
     - 17.0
     - 690 / -20
     - 72.2
     - 37.0
   * - scan outputs
     - 681.7
     - 21.3
     - 760 / -5
     - 78.3
     - 26.3

The hold column gives, for inputs, the earliest arrival after the mean. For
outputs it gives the mean less the top's earliest required time, so a
negative value is the time after the mean before which the data must not
change at the pin. The links leave the channel 7.5 ps of setup and 1.5 ps of
hold beyond its own delay (6.1 ps at SS) and the 1.4 ps between the
partitions' mean clock arrivals (4.2 ps at FF). The margins of the outputs still hold the
top's 30 ps setup uncertainty, which the partition's constraints apply again,
and an input share is followed by the delay of the partition's driving cell.

The specification's port limits bind the top's own ports, not the
partition's, so a positive minimum input delay is allowed here. Flat hold at
FF with extracted parasitics confirms the minimum budgets (`make
flat_timing`, with the partitions in place), and `make eco_port_budgets`
measures the shares again on the signed-off pair with the ECO'd partition,
without margins, and fails where a measured share is tighter than the
committed budget or the link budgets overlap. Shift mode keeps the
functional minimum delays, because the scan enable changes neither the clocks
nor the paths between the levels, and the timer still times the data inputs
of the scan flip-flops. Every port keeps 3.0 ns for setup in shift mode.
`scripts/budget_ports.py` writes the sign-off port entries from the budgets.

In functional mode `scan_en` is held low and has no timed path, the two
`part_id` pins and `ctx_word[126]` carry no path, and the west link of
`u_part0` and the east link of `u_part3` are tied off in the top. These pins
do not count.

The figures come from the signed-off pair of run r27 (partition DEF
95234257, top DEF c374cfb5). On release 1.3's pair (run r25) the closest
margins were the south inputs' hold (22.6 ps) and the scan outputs' hold
(29.3 ps), and the links left 6.2 ps of setup and 3.0 ps of hold. The
figures rest on the SRAMs' typical-only models and are estimates.

Power
-----

Each level has a grid:

* The partition has M1 and M2 rails along the rows, M5 and M6 straps, and its
  power pins on M6. The straps run over the macros, which block only M1 to M4.
* The top has rails and M5 and M6 straps in its areas outside the partitions, M7 straps over the
  whole die including the partitions, and an M8 and M9 mesh. M8 and M9 carry
  only power.

The top is fed from a bump array with one VDD and one VSS bump in every
50 x 50 um. Each bump is a set of points on an M9 strap under a 16 um pad.
The array has nine columns and four rows of each supply. The VDD columns stand
on every other VDD strap from x = 20.66 um to 420.66 um and the VSS columns
4 um west of them, with the VSS rows half a pitch above the VDD rows. The M8
and M9 mesh starts 14.5 um in from the die's edge so that the last column
stands over the seed SRAMs in the east column.

The static IR drop limit is 3% a rail. The drops of the two levels add. We
give 1% to the partition and 2% to the top (6.3 mV and 12.6 mV at the 0.63 V
of the slow corner). For the analysis each macro draws a fixed power:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - power
     - count
     - total
   * - `fakeram_256x64`
     - 3 mW
     - 16
     - 48 mW
   * - `fakeram_256x128`
     - 5 mW
     - 1
     - 5 mW
   * - `fakeram7_256x32`
     - 2 mW
     - 2
     - 4 mW

A partition's macros draw 12 mW and the top's three macros 9 mW. The logic
power comes from the activity of the workload run. The static IR analysis of
each level at sign-off will give the drop.

Test
----

The design has full scan. A chain holds fewer than 1,200 flip-flops.

* A partition has 6,065 flip-flops (run r01), a third more than the 4,500 the
  plan assumed. Five chains would hold 1,213 each, over the limit, so a
  partition has six chains of 1,010 to 1,011 (run r02).
* Each partition chain ends on a separate top-level port pair, 24 in all.
* The chains of the top level are split by clock domain, six on `core_clk`
  (6,982 flip-flops, 1,163 or 1,164 a chain) and one on `fab_clk` (97, with
  the AHB slave's reset register). The two clocks do not share a chain.
* No chain ends on the first stage of a synchronizer.
* The reset synchronizers are the only flip-flops outside the chains. They
  are bypassed in `scan_mode`.
* Each clock gate is the wrapper `clock_gate`, an ICG whose test enable is
  `scan_en`. Register files, accumulators and pipeline stages with enables are
  gated through it.

This gives 31 chains (`SCAN_CHAINS` in `sarangi_pkg`). The chains are stitched
by location after global placement, and the RTL ties `scan_out` low. Once the
clock tree is built, each chain is reordered within its own flops, first and
last flop kept, so that a scan input is seldom fed from a flop whose clock
arrives earlier than its own. Stitched by location alone, the chains stepped
between clock gates' branches, and a third of the partition's hold buffers
served scan inputs (run r10). The kit's scan flip-flop has only an inverted
output, and every scan input is fed from one, so a chain of odd length
delivers its pattern inverted. The floorplan check holds the chain lengths,
and a shift simulation of the placed netlists pushes a pattern through all 31
chains of the flat design (`make scan_shift`). Because the shift sees only a
chain's length and ends, the same check also walks every chain in the
netlist, from its scan output back to its scan input, and requires the
flip-flops in the order that `scan_chains.txt` gives, which the clock-tree
stage writes after its reorder.

RTL freeze
----------

The RTL is frozen at commit 6513336, the last change to rtl/, which registers
the AHB-Lite slave's reset after its synchronizer (run r07). Later RTL changes
need a reason from a sign-off report, a review finding or a failing test, and
the late rounding change is made as an ECO on the routed partition.

Frozen with the RTL are:

* the fabric's pin order along the south edge (Interface specification, Pin
  order)
* the partition outline of 87.480 x 164.430 um with a core of 85.320 x
  162.270 um (601 rows of 1,580 sites), from 54% utilization as derived under
  Floorplan, Partition outline
* the die of 429.516 x 219.240 um, with the partitions at x = 27.648,
  126.720, 225.792 and 324.864 um and y = 52.416 um, all R0, and 11.592 um
  channels
* the partition's pins as the routed partition of r06 places them, which the
  top's four instances and the partition's LEF view carry

The signoff limits of each level have no entry for an outline, so the outline
is held by the floorplan scripts (frozen rows and sites at the partition, the
partition's LEF size at the top) and by the floorplan check.

ECO
~~~

The rounding change (`eco/rtl.patch`, Writeback above) is made on the routed
partition by `make eco-lane_part` (`eco/eco.mk`, `flow/eco/`), starting from
`build/lane_part/final.odb`. That database holds the same layout as
`9_detailed_route.odb` (10_final writes it before extraction; the two DEFs are
equal byte for byte), but it is the hand-off that sign-off approved: its DEF is
the start of `[frozen]` and its SPEF gives the timing before the ECO.

Size of the patch. Writeback 2 has four 16-bit parts (real and imaginary of
two lanes), so 64 registers (`wb2_data_q`) change. A part gains:

* the round-up decision, `rnd_even` and guard and (sticky or bit 0): 2 cells
* the 16-bit increment: 16 sum bits and 15 carries, 31 cells
* the carry into saturation (a kept 32,767 rounded up): about 6 cells
* the saturation select on the new flag: 17 cells

about 56 cells a part, 224 in all. It loses the old select, an inverter and an
AO21 a bit and the shared inverted flags, about 33 cells, 132 in all. The
repair may add one cell (hold or slew) for each changed register at most, and
resizes or moves no frozen cell, since every cell of the start is locked. The
nets that change pins are the new cells' outputs, the 82 register outputs that
the new logic reads (16 kept bits, two flags, guard and sticky a part, and
`rnd_even` a lane) and the removed cells' outputs, about 440; the router may
move some neighbours. The goals in `signoff/lane_part_eco.toml` are therefore:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - figure
     - bound
     - from
   * - cells_added
     - 64 to 344
     - a cell for each changed register; 1.25 x 224 + 64
   * - cells_removed
     - 64 to 196
     - the old driver of each changed register; 132 + 64 buffers
   * - cells_resized, cells_moved
     - 0
     - the start's cells are locked and kept
   * - nets_rerouted
     - at most 700
     - 344 + 82 + 196 = 622, and a tenth for neighbours

On the partition of run r17 the ECO added 221 cells, removed 131 (the old
select's gates, the two repair buffers and the hold cell that fed only it),
resized and moved none, and rerouted 663 nets (221, 130 and 448 on the
partition of r15). The rerouted nets stay under their bound of 700, though
closer to it than on r15's partition; which neighbours the router moved was
not traced. The new logic is slower than the 200 ps kept for it: the
synthesized increment is a carry chain of OR gates. With the flow's
extraction, the worst path into writeback 2 went from 637.3 ps of setup
slack at SS to 124.8 ps, and hold at FF there from 24.6 ps to 30.2 ps.
Sign-off of the ECO'd partition gives +24.2 ps of setup at SS and +9.0 ps of
hold at FF for the whole partition (run r17).

That replay repaired only what the patch broke as extracted, and so did
nothing: the patch's endpoints kept 125.0 ps of setup at SS. Under the delay
bound (Crosstalk below) the ECO'd partition then missed setup by 8.4 ps at
writeback 2 (run r18's check, read again on the same layout). The
increment's cells are small and their wires short, with about 60% of each
wire's capacitance coupled, so doubling the couplings cost up to 42 ps a
net. The repair stage now measures the patch's endpoints both as extracted
and under the bound, with the frozen flow's extraction that keeps every
coupling, and repairs under the bound where either is short of the flow's
margins (10 ps setup, 5 ps hold), sizing first, since each buffer adds a
net to the rerouted ones. A repair by sizing alone reroutes only the nets of
the resized cells. On the partition of run r17 the bound at the patch's
endpoints was -32.8 ps with the flow's extraction. Seven of the patch's
cells were resized, which count among the added cells, and the bound there
became +41.4 ps (+154.6 ps as extracted). Nets rerouted stay at 663.
Sign-off of the ECO'd partition then gives +24.4 ps of setup at SS and
+9.0 ps of hold at FF, and its delay bound +4.6 / +2.6 ps, as the frozen
partition's (run r19).

Crosstalk
---------

Sign-off times every coupling capacitance as grounded at its extracted value.
On the signed-off layouts of run r17 the couplings are 48.5% of the
extracted wire capacitance of the partition and 60.8% of the top's, whose
strip carries long parallel buses (ingress and egress beats, the context
broadcast, the shared units' requests and responses, the seed SRAMs' write
data). Two own checks bound what that leaves out: the delay that crosstalk
can add or remove, and the glitch that it can raise on a quiet net. Both run
on the sign-off runs' netlists and parasitics, at each level alone and on the
flat design, and both are part of `make final_checks` and `make
final_checks_eco`.

Delay bound
~~~~~~~~~~~

We bound the delay that crosstalk can add or remove with a second timing of
each level and of the flat design, in both modes (`make coupled_timing`).
Setup is timed at SS with every coupling capacitance counted twice on the
late side, as for aggressors switching against the victim. Hold is timed at
FF with no coupling capacitance on the early side, as for aggressors
switching with it. The other side keeps the extracted value, and the 30 ps
setup and 10 ps hold uncertainties stay as they are. The timer reads each
side's parasitics apart (`read_spef -max` and `-min` with a factor on the
couplings), and since it applies the factor without a word, every run checks
that the two sides' wire capacitance differs by exactly the coupled total.
For each failing path the check names the stages that lose most against the
extracted reading and the strongest aggressors of their nets.

The bound is pessimistic in three ways. It has no timing windows, it
switches every aggressor of a net at once and always in the worst direction,
and it counts the coupling as a fixed grounded capacitance rather than a
waveform. It is not a strict bound either: for an aggressor much faster than
the victim, the effective factor on the coupling can exceed 2 for the late
case and fall below 0 for the early one, and we did not measure how often
that happens here. The capturing clock is timed at the extracted value. What
the bound confirms is narrower than a noise analysis: where it passes, the
named neighbours cannot break timing by crosstalk under any alignment.

The flow meets the bound at its cause, where the couplings are made:

* Setup repair on global routes in the partition raises every layer's
  capacitance by its coupling share (48%, from the sign-off extraction of
  release 1.1), which is the setup side of the bound on the estimates. The
  top's repair reads a copy of the kit's extraction rules with every lateral
  coupling doubled instead, written into the build folder: the platform's
  layer values already read the top's wires above their extraction, and
  raised by its 61% share they read the top's ends a median 15 ps and up to
  90 ps below the routed bound, and the repair buffered paths that the
  routed top did not need (r27). With the rules the ends read within -15 to
  +34 ps of the routed bound (deciles). Hold is repaired there as estimated
  on the layer values.
* After detailed routing each level is timed again on its own extraction with
  the bound's readings, and repaired: slew and load first, then setup by
  sizing in place and buffers, then hold by hold cells. The changed cells are
  legalized with every other cell locked and their nets routed again. The
  extraction keeps every coupling, however small. At its default threshold
  the small ones were grounded, and the partition read 27% coupling where
  sign-off reads 49%, so the repair missed 15 ps of the bound.
* Every clock net takes the tree's double-spacing rule, the nets at the
  registers too. Under the bound, the couplings of the launching clock's
  wires had cost up to 45 ps of setup on the top's register tree, more than
  any data net on the worst paths.
* The nets that the noise screen lists take the same rule before the first
  global route (Peak noise, Noise rule), which also lowers their couplings
  under the delay bound.
* Sign-off's extraction holds more coupling than the flow's on the nets from
  the top's data input ports, so hold without couplings reads lower there at
  sign-off: -2.5 ps flat on the ingress data with the flow's 5 ps (r22), and
  -2.9 ps on the path from `scan_in[27]` with 12 ps kept on the ingress data
  alone (r26). The top's repair after routing keeps 12 ps of hold in hand on
  every path from its data inputs (the capturing registers take the extra
  7 ps as hold uncertainty for the repair) and its 5 ps elsewhere; kept on
  every path, the 12 ps cost 609 cells (r21).
* For setup the top's repair after routing aims at 38 ps under the bound:
  the top's 10 ps margin and the 27.2 ps by which the flow's extraction read
  a bound path better than sign-off's on the second layout of run r27 (a
  seed table's read into a shared unit's row register; 11.4 ps on the worst
  path of r26). Both setup repairs under the bound, on global routes (to the
  top's 10 ps) and after routing, time the scan inputs of the partitions'
  chains 34 ps later than the constraints: the partition's view times them
  at its pin without the couplings inside the partition, and on that layout
  the flat bound on the path from `scan_in[11]` into `u_part1`'s chain read
  33.3 ps below the top's own (-37.8 against -4.5 ps). The port budget
  repair that follows (Port budgets) repairs setup on the bound's reading as
  well: on the plain extraction it had sized 13 cells down and swapped 9
  thresholds on paths with room under the bound.
* The partition repairs hold on its routed wires alone: the passes on the
  tree's and the global routes' estimates left it 1,970 hold cells where
  1,670 served. The top repairs hold on the estimates as well, since on its
  routed wires alone it took 1,400 more cells (r17).

On main's layouts of run r27 the bound passes at every level and flat, in
both modes (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - setup at SS, extracted
     - setup at SS, couplings doubled
     - hold at FF, extracted
     - hold at FF, no couplings
   * - `lane_part`
     - +24.5
     - +1.9
     - +9.0
     - +0.9
   * - `sarangi_top` with the partition's views
     - +69.6
     - +21.1
     - +11.3
     - +10.4
   * - flat
     - +54.5
     - +21.1
     - +9.0
     - +6.2

Shift mode keeps more than 700 ps of setup at the top and flat and gives the
same hold. The worst setup path under the bound, at the top and flat, runs
from a seed table's read (`u_pool.g_unit[0].u_unit.u_seeds.u_macro`) into
its shared unit's row register (+132.3 ps extracted) and loses 34.3 ps on
its clocks; the worst flat hold path runs from `in_data[17]` to
`u_ingress.beat_data[17]` (+32.2 ps extracted) and loses 23.2 ps on its
clocks. With the ECO'd partition the flat bound reads +21.1 ps of setup and +7.2 ps
of hold, and the ECO'd partition alone +1.8 and +1.3 ps. The check times as sign-off
does: it reads the parasitics ahead of the constraints, so that the ports'
reference register comes from annotated clock arrivals, and it turns off the
timer's delay term for gate inputs that carry one signal and switch
together, which sign-off does not have. With that term the top's extracted
setup read 17.0 ps below sign-off's (+60.6 against +77.6 ps), 16.9 ps of it
on two full-adder carry arcs of the worst path; without it the check reads
+77.5 ps (run r24). One difference remains: for outputs timed against a
reference register the timer takes the reference's early and late arrival
the other way round from sign-off, 3 to 55 ps lower on those outputs, which
sets the partition's shift-mode setup at 6,556.6 ps against sign-off's
6,566.8 ps (run r24).

Peak noise
~~~~~~~~~~

We bound the crosstalk glitch of every signal net at SS and FF, for a low and
a high victim, against a threshold taken from the design's smallest receiver,
INVx1 in RVT and LVT (`make glitch`). We simulate its DC transfer with the
kit's BSIM-CMG models at the supply and temperature of the SS and FF Liberty
headers (`make noise_thresholds`, which writes
`scripts/glitch/noise_thresholds.toml`). The standard threshold is the input
level at which the output leaves its rail by 10% of VDD, for a glitch up on a
low victim and a glitch down on a high one, taking the worse flavour. Clock,
scan enable, reset and asynchronous crossing nets take half of it, because a
glitch on them at any time can make an edge, clear a register or be captured
by a synchronizer, and their receivers are clock, reset and flip-flop pins
rather than inverters.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - corner
     - VDD (V)
     - standard, up (mV)
     - standard, down (mV)
     - strict, up (mV)
     - strict, down (mV)
   * - SS, 100 C
     - 0.63
     - 277.5
     - 293.3
     - 138.8
     - 146.7
   * - FF, 0 C
     - 0.77
     - 329.9
     - 371.9
     - 165.0
     - 186.0

The victim is quiet and held by its driver, a linear resistance at or above
its secant value at the threshold: the worst arc's delay-versus-load slope at
the smallest input transition, divided by ln 2, which for INVx1 lies 21 to 46%
above the simulated holding resistance. Every net that couples to the victim
and has a switching driver is an aggressor; nets held constant in both modes
are not. Its driver pin rises from 0 to VDD as a ramp whose whole duration is
the timer's fastest transition in either mode, and the aggressor's own
extracted network, with its ground capacitance but none of its couplings,
carries that ramp to each coupling node. Each coupling injects its
capacitance times the slope of the aggressor's voltage at its own node. We
take the exact linear response of the victim's network to each aggressor's
currents and add the peaks of all aggressors at each receiver, which covers
any alignment between them. The partition's nets are analysed once for the
four instances, and the nets that cross a partition's pins flat.

This is an upper bound under the model. A network of resistors and grounded
capacitors that is driven at one node passes the ramp through an impulse
response that is never negative and has unit area, so the slope at every
node lies between zero and VDD over the transition. The victim's transfer
impedances are never negative either, so the result never exceeds Devgan's
bound or the response to ramps at every coupling node summed node by node.
Both are computed first, and a net under either passes without the exact
response. Leaving the aggressor's couplings out of its load shortens every
time constant of the aggressor and makes every node's voltage earlier, which
is the fastest aggressor that the model allows, although a faster node does
not by itself give a larger peak. The bound does not hold for a driver pin
that is steeper anywhere than VDD over its transition: the timer's 10-90%
transition is taken as the whole swing, and an exponential edge of the same
transition starts 2.2 times steeper. The response is computed on a time grid
of 1/32 of the fastest transition and raised by 1% for the grid.

The bound leaves out timing windows and logic correlation, noise propagated
through a gate, receivers whose switching levels differ from the inverter's,
and the coupling between the top's wires and the partition's, which neither
level extracts. The top has no wiring over the partitions beyond 11.1 um of
M4 and 25.3 um of M5 at their edges, where its wires reach the pins. The
SRAMs' outputs are held by the slopes of their typical-only models, so their
nets' figures are estimates.

On the pair of run r17 the bound fails on 6,760 nets, nets over the
threshold at SS or FF in either victim state (run r19 repeated the count on
the same layouts, and the ECO'd design has 6,832, 72 more partition nets):

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 14 24

   * - level
     - class
     - nets
     - over at SS
     - over at FF
     - worst (mV of threshold)
   * - partition
     - clock
     - 770
     - 2
     - 3
     - 217.9 of 138.8
   * - partition
     - scan enable
     - 242
     - 38
     - 39
     - 519.4 of 165.0
   * - partition
     - reset
     - 3
     - 1
     - 1
     - 422.7 of 165.0
   * - partition
     - data
     - 27,748
     - 1,472
     - 1,445
     - 636.9 of 329.9
   * - top
     - clock
     - 577
     - 12
     - 13
     - 438.3 of 165.0
   * - top
     - scan enable
     - 300
     - 45
     - 47
     - 592.9 of 165.0
   * - top
     - reset
     - 56
     - 27
     - 26
     - 493.5 of 165.0
   * - top
     - crossing
     - 180
     - 53
     - 50
     - 397.8 of 146.7
   * - top
     - data
     - 26,906
     - 4,137
     - 4,213
     - 743.7 of 329.9
   * - across the pins
     - clock, scan enable, reset
     - 12
     - 11
     - 11
     - 649.8 of 165.0
   * - across the pins
     - data
     - 2,611
     - 596
     - 632
     - 700.8 of 329.9

The partition's counts are of its nets, each standing for four instances.
The bound is no nearer the nets' real noise than its model allows: on the
worst nets every aggressor's peak is added, and aligning them in time gives
about three quarters of that sum (the partition's scan enable, 367 against
485 mV on the release 1.1 layout). The aggressors' own wires barely slow
them, since their wire delays are small against their 10 to 70 ps
transitions: that refinement lowered the count by 2% on the release 1.1
layout.

Noise rule
~~~~~~~~~~

Most nets over the threshold are long and coupled to parallel neighbours
along much of their length, and their drivers are slow against the
aggressors' edges, so the victim's peak is close to the share of its
capacitance that couples to switching nets. A stronger driver barely lowers
it (run r20: 1,205 drivers sized up took 180 of 1,389 partition nets off the
list), while spacing the victim from its neighbours lowers the coupling
itself. The flow therefore gives the nets that a screen finds the clock
nets' double-spacing rule before the first global route, where the router
can still make room for it; on the routed partition the rule did not fit
(run r20).

The screen (stage `7_noise`) routes the built tree's placement once,
extracts it with every coupling kept and takes each signal net as a lumped
victim: its capacitance C, couplings included, held by its driver's holding
resistance R, the Liberty slope that the bound uses. Each aggressor ramps
over its driver's fastest transition t at FF and injects through its
coupling Cc, and the peaks add::

    V = sum over aggressors of VDD * Cc / C * (R C / t) * (1 - exp(-t / (R C)))

which tends to Devgan's bound for a fast victim and to the charge share for a
slow one. The screen leaves out the victim's wire resistance, which raises
the bound at the far receivers, and runs at FF alone. A net is listed when
its peak reaches a share of its threshold: the top's data nets at twice
it, the top's stricter nets (scan enable and reset trees, reset synchronizer
outputs, the nets into the synchronizers' first stages) at the threshold.
The partition's nets take no rule (below). A net that a partition
drives takes a BUFx2's holding resistance at the top, since the partition's
timing view gives none. The next stage starts again from the tree, so the
trial route leaves nothing but its list.

The shares come from the routes (run r21). The top's strip has room for a
few hundred nets: its 391 cost 3% of wire, while 1,805 nets overflowed its
global routes and 964 left the routed top 21.5 ps short of the delay bound.
Most of the top's victims are buffers that the repairs on global routes
insert after the tree, which the screen cannot name. The partition took the
rule on 1,840 nets at the threshold for 13% more global-route wire and no
overflow, and its count over the bound fell from 1,618 to 790 on sign-off's
extraction (run r22); from 0.6 of the threshold (4,264 nets) its global
routes grew by 29% and missed setup by 170 ps. But the rounding ECO, routed
on that partition, moved 2,438 nets against its goal of 700, since the
router clears its way around the patch through the spaced wires; with the
rule on 431 nets it moved 1,063, and 663 without the rule (run r22). The
partition therefore takes no rule until the ECO's route holds the other
wires. The nets over the threshold that remain stay open, and the README
lists them.


Noise check
~~~~~~~~~~~

The peak-noise bound is a screen: it judges every glitch as if it lasted for
ever, switches every aggressor at once whatever its timing and stops at the
first receiver. The noise check (`make noise_check`, `make eco_noise_check`,
`scripts/noise/check.py`) judges what a glitch does. It runs on the sign-off
runs' netlists and parasitics of the flat design, at SS and FF, for a low and
a high victim, in both modes.

*Receivers.* Each receiving pin has a noise immunity curve: at each glitch
width, the height that the pin takes without upset (`make noise_immunity`,
`scripts/noise/immunity.py`, which writes `scripts/noise/noise_immunity.json`,
a generated file). The generator takes every input pin of every cell type
that receives a signal net in the layouts (the partition, the top and the
ECO'd partition) and simulates it in transient with the kit's BSIM-CMG
models at the supply and temperature of the SS and FF Liberty headers, with
the cell's outputs at a light load (INVx1's input) and at the cell type's
typical load (the median load it drives in the layouts' extraction, to
0.1 fF), and keeps the lower. The glitch is a trapezoid of 50% width w with
edges of min(w/4, 3 ps) at w = 5, 10, 20, 40, 80, 160 and 320 ps, and DC;
its height is searched on a grid of VDD/128. A combinational pin's
criterion is the screen's: every output stays within 10% of VDD of its rail,
with the side inputs at the sensitizing assignment of lowest DC immunity. On
a sample of 24 pins a glitch with an exponential decay of the same 50% width
never lowered the curve (526 of 672 points lower with the trapezoid, the
rest equal), so the other pins take the trapezoid alone. At a flip-flop's
clock pin the glitch must make no edge; at a set or reset pin it must clear
or set nothing; at data, scan input and scan enable pins, placed anywhere
from 50 ps before the capturing edge to 50 ps after it in steps of
max(2, min(w/4, 5)) ps, it must not change what is captured; at the clock
gate's enables the gated clock must not pulse when gated nor lose its pulse
when enabled. A register's stored state is read no sooner than its Liberty
clock-to-output delay plus one output ramp after the edge that set it (150 to
231 ps at SS), so that the glitch meets a settled register, and the register
decks take a 10 pA current tolerance, at which one quiet register at FF
stopped cutting its time step without moving its output by more than
0.2 mV. The SRAMs' input pins have no transistor model and keep the
screen's DC threshold at every width. The stricter classes (clock, scan
enable, reset, crossing) take half the curve, as the screen halves their
threshold. Each curve is made non-increasing in width (a simulated point
above a narrower width's is lowered to it), and a glitch of width w is read
at the next grid width at or above w, so the value read is never above the
immunity at the glitch's own width: reading between grid points cannot pass
a glitch that simulation at its own width would fail, up to the VDD/128
height step. For each passing pin the table also gives the glitch that the
cell passes on, height and width at its output, on a grid of tenths of VDD
up to the immunity; the check reads it at the next grid height and width at
or above the glitch's.

*Glitch.* The glitch at each receiver comes from the screen's linear model:
the victim's extracted network held by its driver's holding resistance, each
aggressor a ramp over its driver's fastest transition carried by its own
network to each coupling. The check keeps each aggressor's response at
each receiver as a waveform. An aggressor switches only within its window:
from its driver pin's earliest to its latest transition in the mode and
corner, from the timer on the sign-off parasitics (`scripts/noise/windows.tcl`),
widened by its slowest transition on both sides and folded onto the core
clock's period. An aggressor launched by another clock, or whose window the
timer does not give, switches at any time and adds at its peak. A net held
constant in a mode by the constraints is no aggressor in it (the scan enable
in the functional mode, the scan-only nets). The victim is sensitive at
every time. The waveforms of all aggressors, each placed anywhere in its
window, add to the glitch's envelope; its peak is the glitch's height and
the run above half that height around the peak its width.

*Propagation.* A glitch that a logic, buffer or clock gate clock pin passes
on is added, peak on peak and at the larger width, to the coupled glitch at
every receiver of the cell's output net, and judged there again, until it
dies out (under a tenth of VDD) or reaches a flip-flop, clock, reset, clock
gate enable or SRAM pin. Partition nets are followed in each instance.

*Failure.* A receiver whose glitch is above its curve fails the check. The
check stops with status 2 on an unread input, an unparsed line of the
window tables, a receiver pin without a curve, a driver without a window
entry or an aggressor that does not settle.

*State (run r27).* The generator made the table from main's layouts of run
r27: 176 cell types with driven inputs, 801 pins, each at SS and FF (476 pin
simulations run, 612 reused from run r26 with unchanged settings; a
register pin took 44 s to 27 minutes a corner, a combinational one 2 to
366 s, in pools that shared the machine with the sign-off runs). The check then fails on 7,735 nets of the frozen design (partition
2,599, top 4,367, across the pins 769) and 7,827 with the ECO'd
partition, where the screen counts 5,729 and 5,801. The registers' data,
scan input and scan enable pins take 177 to 305 mV at SS for the widest
glitches, and the worst failing data nets of both levels are judged against
177 to 182 mV at SS, below the screen's 277.5 mV threshold of the smallest
inverter. Why a register's capture is that sensitive has not been examined
in simulation, and the check has not been correlated, so the screen stays
the measure of the design's noise.

The correlation against circuit simulation (`make noise_correlate`,
`scripts/noise/correlate.py`) builds decks of the victim's extracted network
with its real driver and receivers and each aggressor's network with its
real driver. On the screen's two worst victims it calibrated 1,020 driver
models in 6.5 minutes and had not finished its eight main decks (about 1,100
cell instances each) after 20 minutes, when the run was stopped; it has not
completed a run. The check's planted faults take their nets from a run of
the check, and all three were caught on the nets of run r27 (a partition
net's coupling scaled 2.4-fold, a partition aggressor's window forced to
overlap, a boundary glitch widened threefold).


Targets
-------

Each target names the run that gives its figure. Figures that rest on the
SRAMs' typical-only models are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 30 28 22

   * - target
     - value
     - given by
     - result
   * - `core_clk`
     - 1.0 GHz at SS (0.63 V, 100 C), hold also at FF
     - sign-off of each level, flat timing (r27)
     - met: partition +23.8 ps setup, +9.0 ps hold (+24.4 / +9.0 after the ECO); top +69.6 / +11.3 ps; flat +54.5 / +9.0 ps (+54.5 / +9.0 ps after the ECO)
   * - delay bound under crosstalk
     - setup at SS with every coupling doubled, hold at FF without them, both modes, no violation
     - `make coupled_timing`, `make eco_coupled_timing` (r27)
     - met: partition +1.9 / +0.9 ps (+1.8 / +1.3 after the ECO), top +21.1 / +10.4 ps, flat +21.1 / +6.2 ps (+21.1 / +7.2 after the ECO)
   * - peak noise
     - no net over its receiver's threshold
     - `make glitch`, `make eco_glitch` (r27)
     - not met: 5,729 nets over (5,801 after the ECO)
   * - noise check
     - no receiver's glitch over its noise immunity, with timing windows and propagation
     - `make noise_check`, `make eco_noise_check` (r27)
     - not met: 7,735 nets fail (7,827 after the ECO); the check is not correlated against circuit simulation
   * - port budgets
     - every group keeps 50 ps of setup and 20 ps of hold margin on both sides of the pin, the link budgets do not overlap
     - `make port_budgets`, `make eco_port_budgets` (r27)
     - met: all 16; the links leave the channel 7.5 ps of setup and 1.5 ps of hold
   * - `fab_clk`
     - 400 MHz, asynchronous to `core_clk`
     - sign-off of the top (r27)
     - met
   * - shift mode
     - both clocks at 100 MHz, scan ports 3.0 ns input and output
     - sign-off of each level, flat timing (r27)
     - met: flat +719.3 ps setup, +9.0 ps hold
   * - clock uncertainty
     - setup 30 ps, hold 10 ps
     - sign-off of each level
     - applied
   * - ingress port delay
     - input 400 ps, output 450 ps
     - sign-off of the top (r27)
     - met
   * - egress port delay
     - input 400 ps, output 450 ps
     - sign-off of the top (r27)
     - met
   * - AHB-Lite and `irq` port delay
     - 1,100 ps input and output
     - sign-off of the top (r27)
     - met
   * - partition utilization
     - 54%
     - floorplan check of the routed partition (r27)
     - 53.5% (53.6% after the ECO)
   * - channels between partitions
     - at most 12 um, plain
     - floorplan check of the routed top (r27)
     - 11.592 um
   * - routing layers
     - partition M1 to M6, top M1 to M7, M8 and M9 power only
     - floorplan check, sign-off routing check
     - met
   * - SLVT share
     - at most 28% of the cells of each level and of the whole
     - SLVT share check of the final netlists
     - 0% (no SLVT cell is used)
   * - static IR drop
     - 3% a rail, 1% partition and 2% top
     - sign-off of each level (r27)
     - partition 0.36% / 0.33%, top 1.74% / 1.90% (VDD / VSS), estimates
   * - MAC rate
     - complex MACs per lane and cycle over a sustained accumulating kernel, at least 95% of one
     - workload run
     - 98.04%
   * - reciprocal rate
     - results per lane, at least 95% of one every four cycles
     - recip run
     - 99.33%

The planned sizes are 26,000 cells a partition and 16,000 of the top's own,
about 120,000 for the block, and the README measures against them. The
`cells` figure of the sign-off limits (52,000 and 32,000) is a ceiling, not
the planned size. It is twice each level's estimate, because synthesis
settings alone move a cell count by about half.

Placed cells by class, counted by `make cell_classes CELL_STAGE=final` on the
final databases of run r27 (the block counts the partition four times), with
release 1.3's top (run r23) beside them:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - class
     - `lane_part`
     - `sarangi_top` own
     - block
     - top, release 1.3
   * - logic from synthesis (tie cells included)
     - 17,281
     - 13,939
     - 83,063
     - 13,894
   * - flip-flops
     - 6,065
     - 7,091
     - 31,351
     - 7,083
   * - clock gates
     - 88
     - 31
     - 383
     - 31
   * - clock tree buffers
     - 682
     - 402
     - 3,130
     - 547
   * - port buffers
     - 788
     - 398
     - 3,550
     - 399
   * - electrical repair
     - 178
     - 839
     - 1,551
     - 717
   * - timing repair
     - 1,015
     - 2,562
     - 6,622
     - 2,807
   * - hold buffers
     - 1,735
     - 1,139
     - 8,079
     - 1,183
   * - **placed cells**
     - **27,832**
     - **26,401**
     - **137,729**
     - **26,661**
   * - taps and end caps (not counted above)
     - 1,790
     - 8,068
     - 15,228
     - 8,068

The ECO adds 221 gates and removes 131 in each partition, which gives 27,922
placed cells a partition and 138,089 for the block (run r27; 138,349 in
release 1.3, r23). Release 1.1 placed 135,491 (r15) and release 1.2 138,790
(r19). Against release 1.2 the top's timing and electrical repair fell by
1,178 cells with the noise rule on 444 of its nets, and its hold cells grew
by 311, 107 of them from the port budget repair (Port budgets). The block
places 137,729 cells, 271 under its ceiling (r27).

Synthesis gives 23,731 cells a partition and 20,857 for the top's own logic.
The partition's growth is mostly hold buffers: at its ports, where the south
inputs arrive too early at FF for a positive minimum input delay and the
budgets keep a 20 ps margin on either side, and on paths that meet hold as
extracted but not without their couplings. The top's growth is mostly
repeaters on the nets that cross the strip (shared-unit requests and
responses, the context broadcast, ingress and egress) and the repair that the
delay bound asks on them. Run r10 traces the hold buffers to their causes and
run r15 the repair cells.

The design adds three margins:

* the shared-unit latency stays at 12 cycles without contention, within the
  14-cycle limit (recip run)
* writeback 2 keeps at least 350 ps of setup slack at SS before the ECO, for the rounding logic (routed partition)
* scan chains stay under 1,200 flip-flops (floorplan check)

On the routed partition of r17, timed with the flow's constraints and its own
extraction, the worst path into writeback 2 (`u_mac.wb2_data_q`) has
637.3 ps of setup slack at SS before the ECO. The longest chain holds
1,164 flip-flops.
