Interface specification
=======================

SARANGI-CGRA is seen from outside through five port groups on its south edge:
the 128-bit ingress and egress sample streams, the AHB-Lite register port, the
interrupt, and the scan and clock/reset pins. This note gives everything that
can be observed at those ports, and the internal ports between the top level
and the four lane partitions. It is the reference for the testbench and the
reference model.

Numbers and formats
-------------------

A complex sample is 32 bits: the real part (I) in bits 15:0 and the imaginary
part (Q) in bits 31:16, both two's complement. A bank word holds two samples,
the even sample in bits 31:0 and the odd sample in bits 63:32. A stream beat
holds four samples, word 0 in bits 63:0 and word 1 in bits 127:64.

The fixed-point format of a kernel (sign, integer and fraction bits) is not
stored anywhere. It is implied by the kernel's `shift` field, which scales the
accumulator back to 16 bits at writeback. A product of two Q1.15 samples is a
Q2.30 value, so `shift` = 15 returns a Q1.15 result.

Each partition owns 1,024 bank words (2,048 samples). A word address is 10
bits: bits 9:8 select the bank and bits 7:0 the row. A sample address is the
word address with one more bit below it (bit 0 selects the odd sample). Word
addresses wrap modulo 1,024 everywhere: lane streams and results, ingress,
egress and links.

Lanes are numbered globally. Lane `l` of partition `p` is lane
`g = p * LANES + l`; with `LANES` = 2 the lanes are 0 to 7, west to east.

Top-level ports
---------------

All top-level ports sit on the south edge, in the order given under Pin
order below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - `core_clk`
     - in
     -
     - core clock, 1.0 GHz
   * - `core_rst_n`
     - in
     - async
     - core reset, active low; asserted asynchronously, released through a synchronizer
   * - `fab_clk`
     - in
     -
     - fabric clock, 400 MHz, asynchronous to `core_clk`
   * - `fab_rst_n`
     - in
     - async
     - fabric reset, active low
   * - `in_valid`, `in_ready`, `in_data[127:0]`
     - in, out, in
     - core_clk
     - ingress stream, one beat when both valid and ready are high at a rising edge
   * - `out_valid`, `out_ready`, `out_data[127:0]`
     - out, in, out
     - core_clk
     - egress stream, same handshake
   * - `ahb_hsel`, `ahb_haddr[31:0]`, `ahb_htrans[1:0]`, `ahb_hwrite`, `ahb_hsize[2:0]`, `ahb_hburst[2:0]`, `ahb_hprot[3:0]`, `ahb_hwdata[31:0]`, `ahb_hready`
     - in
     - fab_clk
     - AHB-Lite slave inputs
   * - `ahb_hreadyout`, `ahb_hresp`, `ahb_hrdata[31:0]`
     - out
     - fab_clk
     - AHB-Lite slave outputs
   * - `irq`
     - out
     - fab_clk
     - sequence-end interrupt, active high, level
   * - `scan_mode`
     - in
     - static
     - test mode: bypasses the reset synchronizers
   * - `scan_en`
     - in
     - static in `func`
     - scan shift enable, also the test enable of every clock gate
   * - `scan_in[SCAN_CHAINS-1:0]`, `scan_out[SCAN_CHAINS-1:0]`
     - in, out
     - both clocks in shift
     - scan chain ends; the chains are stitched after synthesis, so the RTL ties `scan_out` low

In functional mode `scan_mode` and `scan_en` are held low.

Pin order
~~~~~~~~~

The fabric's pins run along the south edge from west to east in the order
below, fixed at RTL freeze. A bus runs from bit 0 in the west to its top bit
in the east. Within a group the pins are spread evenly over the span given,
measured from the die's west edge on the 429.516 um die. The clock and reset
pins stand 1.5 um apart with `core_clk` at the middle of the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 62 10 20

   * - group
     - pins, west to east
     - count
     - span (um)
   * - AHB-Lite
     - `ahb_hsel`, `ahb_hready`, `ahb_htrans[1:0]`, `ahb_hwrite`, `ahb_hsize[2:0]`, `ahb_hburst[2:0]`, `ahb_hprot[3:0]`, `ahb_haddr[31:0]`, `ahb_hwdata[31:0]`, `ahb_hreadyout`, `ahb_hresp`, `ahb_hrdata[31:0]`
     - 113
     - 2.160 to 69.388
   * - interrupt
     - `irq`
     - 1
     - 69.388 to 71.388
   * - ingress
     - `in_valid`, `in_ready`, `in_data[127:0]`
     - 130
     - 71.388 to 212.508
   * - clocks and resets
     - `core_rst_n`, `core_clk`, `fab_clk`, `fab_rst_n`
     - 4
     - 212.508 to 218.508
   * - egress
     - `out_valid`, `out_ready`, `out_data[127:0]`
     - 130
     - 218.508 to 368.604
   * - scan
     - `scan_mode`, `scan_en`, then `scan_in[i]` and `scan_out[i]` in turn for i = 0 to 30
     - 64
     - 368.604 to 427.356

The pins are on M5, and each lies on the M5 track nearest its evenly spread
position. The floorplan script places them from this list, and stops if a
port is missing from the list or the list names a port that the design does
not have.

Ingress and egress streams
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat moves when `valid` and `ready` are both high at a rising edge of
`core_clk`. A source that raises `in_valid` keeps it and `in_data` until the
beat is taken. The egress side keeps `out_valid` and `out_data` steady while
`out_ready` is low.

`in_ready` is high only while the running context still expects ingress beats
(`in_beats` of the context minus those already taken) and the named partition
has credit. Beats offered at any other time wait. Ingress beat `n` of a
context is written to words `4 * in_base + 2n` (word 0 of the beat) and
`4 * in_base + 2n + 1` (word 1) of partition `in_part`.

Egress beats of a context leave in the order of its partition list. Partition
`out_order[0]` sends its `out_beats` beats first, then `out_order[1]`, and so
on for `out_parts + 1` partitions. Beat `n` of a partition carries its words
`4 * out_base + 2n` (bits 63:0) and `4 * out_base + 2n + 1` (bits 127:64).
Every beat of a context leaves before any beat of the next context.

A partition listed twice in the order sends its beats twice.

Context words
-------------

A context word is 128 bits. The sequencer broadcasts one word to all four
partitions, waits until every part of it is finished, and only then sends the
next. Fields that the operation does not use, `out_order` entries past
`out_parts` and `in_part` when `in_beats` is 0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 2:0
     - `op`
     - lane operation: 0 none, 1 `MUL`, 2 `ABS2`, 3 `MOVE`, 4 `RECIP`, 5 `RSQRT`, 6 `LINK_EAST`, 7 `LINK_WEST`
   * - 3
     - `conj_a`
     - conjugate operand A
   * - 4
     - `conj_b`
     - conjugate operand B
   * - 6:5
     - `rot_a`
     - rotate operand A after the conjugate: 0 by 1, 1 by j, 2 by -1, 3 by -j
   * - 11:7
     - `shift`
     - writeback right shift, 0 to 31
   * - 12
     - `src_a`
     - operand A from 0 stream A, 1 the register file
   * - 13
     - `src_b`
     - operand B from 0 stream B, 1 the register file
   * - 14
     - `dst`
     - results to 0 the result stream, 1 the register file
   * - 15
     - `reg_step`
     - register indices advance with the element (1) or stay fixed (0)
   * - 19:16
     - `reg_s`
     - first source register
   * - 23:20
     - `reg_d`
     - first destination register
   * - 33:24
     - `count`
     - elements per lane, 0 to 1,023; for the link operations, words sent
   * - 38:34
     - `group`
     - products accumulated into one result, minus one (1 to 32)
   * - 48:39
     - `a_base`
     - stream A first word
   * - 52:49
     - `a_stride`
     - stream A step in samples, 0 to 15
   * - 62:53
     - `b_base`
     - stream B first word
   * - 66:63
     - `b_stride`
     - stream B step in samples, 0 to 15
   * - 76:67
     - `r_base`
     - result stream first word; for the link operations, the receiver's first word
   * - 81:77
     - `lane_off`
     - words between the slices of successive lanes of one partition
   * - 85:82
     - `part_mask`
     - partitions whose lanes (or link senders) take part
   * - 87:86
     - `in_part`
     - partition that receives this context's ingress beats
   * - 93:88
     - `in_beats`
     - ingress beats, 0 to 63
   * - 101:94
     - `in_base`
     - ingress first word, in units of four words
   * - 109:102
     - `out_order`
     - egress order, four 2-bit partition numbers, the first in bits 103:102
   * - 111:110
     - `out_parts`
     - partitions in the egress order, minus one
   * - 117:112
     - `out_beats`
     - egress beats per listed partition, 0 to 63 (0: no egress)
   * - 125:118
     - `out_base`
     - egress first word, in units of four words
   * - 126
     - spare
     - written as zero
   * - 127
     - `rnd_even`
     - writeback rounding: 0 truncates, 1 rounds half to even (see Writeback rounding)

Lane operations
~~~~~~~~~~~~~~~

Every lane of every partition in `part_mask` runs the same operation on its
own slice. Lane `l` (local index within its partition) adds `l * lane_off`
words to `a_base`, `b_base` and `r_base`.

For element `k` = 0 to `count` - 1 of lane `l`:

* Operand A is the sample at sample address `2 * (a_base + l * lane_off) + k * a_stride`
  when `src_a` = 0, or register `(reg_s + k * reg_step) mod 16` when `src_a` = 1.
  Operand B is found the same way from `b_base`, `b_stride` and `src_b`
  (the same register as A when both come from the register file).
* `a' = rot(conj_a ? conj(a) : a)` and `b' = conj_b ? conj(b) : b`. Rotation by
  j maps (I, Q) to (-Q, I), by -1 to (-I, -Q), by -j to (Q, -I). Negation is
  two's complement, and -(-32768) is 32767.
* `MUL`: the product `a' * b'` at full precision (I and Q of 33 bits).
  `ABS2`: `I^2 + Q^2` of `a'`, exactly, Q = 0. `MOVE`: `a'` itself,
  sign-extended.
* The products of `group + 1` successive elements are summed in a 40-bit
  accumulator per part (I and Q), which wraps on overflow. The last group may
  be shorter when `count` is not a multiple of `group + 1`; it still gives a
  result.
* Writeback of result `j` shifts each part arithmetically right by `shift`,
  rounds it as `rnd_even` selects, then saturates it to 16 bits (32,767 and
  -32,768).

Results go to the result stream (`dst` = 0) or the register file (`dst` = 1).
On the stream, results `2m` and `2m + 1` form word `r_base + l * lane_off + m`,
result `2m` in the even sample. A lone last result is written with zero in
the odd sample. Words are always written whole. In the register file result
`j` goes to register `(reg_d + j * reg_step) mod 16`.

`RECIP` and `RSQRT` take `x`, the real part of `a'` (B is not read), and write
`Y`, an approximation of `2^shift / x` or `2^shift / sqrt(x)`, with Q = 0, to
register `(reg_d + k * reg_step) mod 16`. Every element gives a result, and
`group` and `dst` are ignored. The arithmetic is given under Shared units
below.

`LINK_EAST` and `LINK_WEST` move words between neighbouring partitions. Every
partition in `part_mask` that has a neighbour in that direction sends `count`
words, from `a_base` upward, to it. The neighbour writes them from `r_base`
upward, whether or not it is in `part_mask` itself. Partition 3 sends nothing
east and partition 0 nothing west. Lanes are idle during a link operation.

Writeback rounding
~~~~~~~~~~~~~~~~~~

Each part of a lane result is rounded on its own. Let `acc` be the part's
40-bit accumulator as a two's-complement integer after any wrap, and `s` the
context's `shift`. The exact result is `v = acc / 2^s`. The kept value
`t = floor(v)` is the arithmetic right shift, and the remainder
`d = acc - t * 2^s` lies in 0 to `2^s - 1`.

* With `rnd_even` = 0 the result is `t` (truncation toward minus infinity).
* With `rnd_even` = 1 the result is `t + 1` when `d > 2^(s-1)`, or when
  `d = 2^(s-1)` and `t` is odd; otherwise it is `t`. This is round half to
  even on the exact value, for negative values as for positive ones:
  -2.5 gives -2, -1.5 gives -2, -0.5 gives 0, 0.5 gives 0, 1.5 gives 2.
* With `shift` = 0 nothing is dropped and both settings give `acc`.
* Rounding comes before saturation. A rounded value above 32,767 gives
  32,767, so a kept 32,767 with a remainder of one half or more saturates.
  A rounded value below -32,768 gives -32,768. An exact value from -32,768.5
  up to -32,768 rounds to -32,768 itself, so the result is -32,768 either way.

In hardware terms the guard bit is bit `s - 1` of `acc` and the sticky bit is
the OR of bits `s - 2` to 0 (both zero when `s` = 0). The result is rounded up
when `rnd_even`, guard and (sticky or bit `s` of `acc`) are all set. The
low 16 bits of `t + 1` then replace those of `t`, and the carry out of 32,767
saturates only when `t` is within the range. A `t` below -32,768 gives
-32,768 whatever its low 16 bits read.

`rnd_even` applies to `MUL`, `ABS2` and `MOVE` results, to the result stream
and to the register file alike. `RECIP` and `RSQRT` results and the link
operations do not use it. Each result is rounded by the `rnd_even` of the
context that computed it. The sequencer sends a new context only after every
partition has reported the current one done, and a partition reports done
only when its last result is written, so no result is ever in flight across a
change of context. The first result of a new context takes the new setting.

Register file and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has 16 complex registers. Their contents survive from one context
to the next and are not reset. Within one lane, every read of a register
returns the value of the latest earlier element in program order that writes
it, and writes land in program order, whatever the shared units' latency.
This covers a lane result and a shared-unit result to the same register, and
two shared-unit results to one register. Across lanes there is no shared
state.

The hardware keeps this with a pending bit per register: it is set when an
element that writes the register enters the operand register, and cleared by
that write. An element that reads or writes a pending register waits as a
bubble.

Bank accesses and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank serves one access a cycle. The priority is fixed: ingress write,
egress read, link send read, queued result and link receive writes, then lane
operand reads round-robin among the lanes. A lane's streams advance together,
so a lost grant delays a lane and never changes which samples meet in one
product.

Within one context, the words that lanes read, the words that lanes write,
the ingress words, the egress words and the words that a partition sends or
receives on a link must not overlap. If they do, the value that a read
returns (old or new) is not specified. Across contexts the order is strict,
because a context ends only when all its writes are done.

A context ends when every partition has:

* retired every element of its lanes and written every result, with no
  register-file entry pending and no result queued;
* written every ingress beat of the context, if it is the ingress partition;
* sent every egress beat, and the top level has passed every one out of
  `out_data`;
* sent and received every link word.

Shared units
~~~~~~~~~~~~

Two shared units serve the eight lanes. Each lane holds one four-entry request
queue at the top and four credits. A round-robin arbiter grants up to two
queue heads a cycle, one to each unit; each lane is granted at most once a
cycle, so a lane receives at most one response a cycle. Without contention a
request is written to the register file 12 cycles after it leaves the lane's
issue register, for every lane; the bound is 14 cycles.

The lane computes `x`. If `x` is zero or negative it sends the request with
`invalid` set and the result is `Y` = 32,767. Otherwise let `p` be the bit
position of the leading one of `x` (0 to 14) and `M = x << (15 - p)`, a 16-bit
value with bit 15 set. The lane sends `M` and `E = p`.

The unit reads the seed word of index `i` from its seed table:

* `RECIP`: `i = M[14:7]`, seed `S = word[15:0]`.
* `RSQRT`: `i = {E[0], M[14:8]}`, seed `S = word[31:16]`.

With unsigned integer arithmetic and `[hi:lo]` a bit field:

* `RECIP`: `t = (M * S)[31:16]`; `e = 65,536 - t`;
  `R = (S * e) >> 15`.
* `RSQRT`: `M2 = M` when `E[0]` = 0 and `M2 = 2 * M` when `E[0]` = 1;
  `a = (S * S)[31:16]`; `t = (M2 * a) >> 16`; `e = 98,304 - t` (taken as 0
  if negative); `R = (S * e) >> 16`.
* In both, `R` is limited to 65,535. The unit returns `R` and the exponent
  `q = E` (`RECIP`) or `q = E >> 1` (`RSQRT`).

The partition writes `Y = sat16(R * 2^(shift - 16 - q))`: a left shift where
the exponent is positive, else a right shift that drops the bits shifted out,
then saturation to 32,767.

The seed tables are loaded by the host. The intended contents, for index `i`
and rounding to the nearest integer, are `word[15:0] = min(65535, round(65536 / (1 + (i + 0.5) / 256)))`
and `word[31:16] = min(65535, round(65536 / sqrt(m)))` with
`m = 1 + (i[6:0] + 0.5) / 128` for `i[7]` = 0 and `m = 2 * (1 + (i[6:0] + 0.5) / 128)`
for `i[7]` = 1. Both units must hold the same table. The results above follow
whatever the tables hold.

AHB-Lite register port
----------------------

The port is an AHB-Lite slave on `fab_clk`. It takes 32-bit single transfers
(`ahb_hsize` = 2, `ahb_htrans` NONSEQ or SEQ); `ahb_hburst` and `ahb_hprot`
are not used. A transfer of another size, to an address outside the map, or
during the conditions below, gets a two-cycle ERROR response and has no
effect. IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer
crosses to `core_clk`, and the slave inserts wait states until the core side
answers. Read data is valid with `ahb_hreadyout` high in the last data phase.

Only `ahb_haddr[15:0]` is decoded.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - address
     - name
     - access
     - content
   * - 0x0000
     - `ID`
     - RO
     - 0x5347_0001
   * - 0x0004
     - `CTRL`
     - WO
     - writing 1 to bit 0 starts the sequence (ignored while busy); writing 1 to bit 1 clears `STATUS.done`. The sequence runs the context words from `SEQ.first` up to `SEQ.last`, counting modulo 256
   * - 0x0008
     - `STATUS`
     - RO
     - bit 0 `busy`, bit 1 `done` (set at sequence end, kept until cleared)
   * - 0x000C
     - `SEQ`
     - RW
     - bits 7:0 first context address, bits 15:8 last context address (inclusive). Both are read when a sequence starts, and a write while busy applies to the next start
   * - 0x0010
     - `IRQ_EN`
     - RW
     - bit 0: `irq` follows `STATUS.done`
   * - 0x0014
     - `CYCLES`
     - RO
     - `core_clk` cycles from the start of the last sequence to its end (saturating 32-bit count), counting from zero while the sequence runs
   * - 0x1000 to 0x1FFC
     - context memory
     - RW
     - context word `haddr[11:4]`, 32-bit part `haddr[3:2]` (part 0 is bits 31:0)
   * - 0x2000 to 0x23FC
     - seed table 0
     - RW
     - word `haddr[9:2]` of unit 0's table
   * - 0x2400 to 0x27FC
     - seed table 1
     - RW
     - word `haddr[9:2]` of unit 1's table

Writes to RO registers and reads of WO registers are answered OKAY; reads of
`CTRL` return zero. Bits that the table does not name read as zero. A 32-bit
write into the context memory changes only its own part of the 128-bit word.
Register and memory contents at reset are: `SEQ` = 0, `IRQ_EN` = 0,
`STATUS` = 0, `CYCLES` = 0; the memories are not cleared.

Accesses that meet
~~~~~~~~~~~~~~~~~~

* Host and sequencer on the context memory: the sequencer's fetch takes the
  memory first, and the host access completes in a following cycle. A host
  write to a context word that the running sequence has not fetched yet is
  seen by that sequence.
* Host and shared unit on a seed table: a host access takes one grant slot of
  that unit in the round-robin arbiter, as a ninth requester, so no lane
  request reads the table in that cycle. The host access completes within ten
  cycles of reaching the arbiter, and lane results stay exact.
* `CTRL.start` while busy is ignored. Clearing `done` in the same cycle as a
  sequence ends leaves `done` set.

Interrupt
~~~~~~~~~

`irq` is `STATUS.done AND IRQ_EN` as seen in the fabric domain, two to three
`fab_clk` cycles after it changes in the core domain.

Resets
------

Each domain has its own reset. A reset asserts asynchronously and is released
through a two-flop synchronizer in its own domain. In `scan_mode` the
synchronizers are bypassed.

Core reset alone (`core_rst_n` low, `fab_rst_n` high):

* The sequencer stops, and every core register, queue and partition returns
  to its reset state. Register-file and SRAM contents are kept but are not
  guaranteed if the reset cut an access.
* `in_ready` and `out_valid` are low during reset and stay low until a
  context asks for beats again. Beats that were inside are lost.
* AHB transfers: the fabric side answers ERROR at once to a transfer that it
  has not sent to the core while its synchronized view shows the core in
  reset. A transfer already sent is never withdrawn. When the core side leaves
  reset and finds a request already raised, it acknowledges it with an error
  flag and makes no access, and the transfer gets ERROR. So the master sees
  either the effect and OKAY or no effect and ERROR. A transfer whose address
  phase falls within four `fab_clk` cycles after `core_rst_n` rises may still
  get ERROR, with no effect, and later transfers are carried out normally.

`core_clk` runs while `core_rst_n` is low whenever the register port can be
accessed. With `core_clk` stopped, a transfer waits until the clock runs.

Fabric reset alone (`fab_rst_n` low, `core_rst_n` high):

* The AHB slave returns to idle. As soon as `fab_rst_n` is low, with or
  without `fab_clk`, `ahb_hresp` and `irq` are low and `ahb_hreadyout` is
  high unless a transfer is offered. The core, its sequence and its streams
  run on. The slave's own reset follows the synchronizer by one `fab_clk`
  register, so it is released on the third `fab_clk` edge after `fab_rst_n`
  rises. A transfer offered while the slave is in reset waits until the slave
  is out of reset.
* A transfer cut by the reset may or may not have taken effect, and its
  answer is lost.
* Before it accepts a new transfer, the fabric side waits until the core side
  has finished the cut transfer's handshake. The master's first transfer after
  the reset gets wait states until then, and is then carried out normally;
  it never takes the old transfer's acknowledge.

Partition ports
---------------

`lane_part` has the parameters `LANES` (1 or 2 while the top has two shared
units, release value 2) and `SCAN_CHAINS`. All its ports are on `clk` (clock
`core_clk`). Every output comes straight from a flip-flop, and every input
goes straight into one, apart from `scan_en` (static in function) and the
neighbour `ready` inputs, which feed a two-entry skid buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - port
     - dir
     - function
   * - `clk`, `rst_n`
     - in
     - clock; reset, synchronous, active low
   * - `part_id[1:0]`
     - in
     - strap, the partition's position from the west
   * - `sin_valid`, `sin_data[127:0]`
     - in
     - ingress beat to this partition
   * - `sin_credit`
     - out
     - one-cycle pulse for each ingress beat taken out of the partition's eight-beat buffer
   * - `sout_valid`, `sout_data[127:0]`
     - out
     - egress beat to the partition's egress queue
   * - `sout_credit`
     - in
     - one-cycle pulse for each beat that leaves the queue; the partition starts with four credits
   * - `ctx_valid`, `ctx_word[127:0]`
     - in
     - context word, one cycle
   * - `ctx_done`
     - out
     - one-cycle pulse when the partition has finished its part of the context
   * - `su_req_valid[LANES-1:0]`, `su_req_op[LANES-1:0]`, `su_req_invalid[LANES-1:0]`, `su_req_mant[16*LANES-1:0]`, `su_req_exp[5*LANES-1:0]`, `su_req_dest[4*LANES-1:0]`
     - out
     - shared-unit request of each lane (op 0 `RECIP`, 1 `RSQRT`)
   * - `su_credit[LANES-1:0]`
     - in
     - one-cycle pulse for each request that leaves the lane's queue at the top
   * - `su_rsp_valid[1:0]`, `su_rsp_lane[7:0]`, `su_rsp_dest[7:0]`, `su_rsp_data[43:0]`
     - in
     - the two response buses, four lane bits, four destination bits and 22 data bits each; data bits 15:0 `R`, 20:16 `q`, 21 `invalid`
   * - `west_in_valid`, `west_in_data[63:0]`, `west_in_ready`
     - in, in, out
     - link words from the west neighbour
   * - `west_out_valid`, `west_out_data[63:0]`, `west_out_ready`
     - out, out, in
     - link words to the west neighbour
   * - `east_in_*`, `east_out_*`
     -
     - the same, east
   * - `scan_en`, `scan_in[SCAN_CHAINS-1:0]`, `scan_out[SCAN_CHAINS-1:0]`
     - in, in, out
     - scan

Response bus `u` (unit `u`) takes bit `u` of `su_rsp_valid`, bits
`4u+3:4u` of `su_rsp_lane` and `su_rsp_dest` and bits `22u+21:22u` of
`su_rsp_data`. Lane `l` of the partition takes bit `l` of `su_req_valid`,
`su_req_op`, `su_req_invalid` and `su_credit`, and bits `16l+15:16l` of
`su_req_mant`, `5l+4:5l` of `su_req_exp` and `4l+3:4l` of `su_req_dest`.

A link word moves when `valid` and `ready` are both high at a rising edge of
`clk`, and the sender holds `valid` and the data until then.

The partition accepts `sin_valid` and link words from the cycle after
`ctx_valid`, a new `ctx_valid` from the second cycle after `ctx_done`, and the
responses of one lane in any order.

The top ties `part_id` of `u_part0` to `u_part3` to 0 to 3. The west link of
`u_part0` and the east link of `u_part3` are tied off: no valid word arrives,
and `ready` is held high.
