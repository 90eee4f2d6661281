r03: no-mutant runs failing in the mutation flow
================================================

The first mutants run (`signoff run signoff/sarangi_top.toml --only mutants`)
stopped before any mutant: with no mutant on, every testbench run failed on
the RTL as the mutation flow reads it, while the same runs passed on the RTL
itself.

::

    error run: with no mutant on, run test=workload of sarangi_tb does not pass
    on the RTL as Yosys reads it: ... workload: sequence done with 388 ingress
    beats not taken

The `ahb` run showed the cause more directly: a context word written over AHB
read back as zero. The flattened netlist of the mutation flow passed the same
run in the four-state simulator and failed in Verilator, so the netlist was
right and its simulation differed. Verilator warned on one line only:

::

    %Warning-SELRANGE: mutated.v:12864:27: Extracting 128 bits from only 32 bit number
      assign _02554_ = _21394_[$signed(_02553_) +: 128];

That line is the 32-bit write into the 128-bit context word,
`merged[32*part +: 32] = wdata`, written back as a select at a negative offset,
which Verilator fills with zeros. Every context word therefore lost its data,
and every sequence ran empty contexts.

Fix (commit 58b6035): the merge picks each 32-bit part with a constant slice.
The function is the same, all eleven runs pass on the RTL, and the mutants
check then passed with 4 survivors (2 of 30 and 2 of 20), in 292 s at eight
cores. No other variable-offset slice is assigned as a target in the RTL.

The survivors, which want better tests:

* a shared-unit credit path stuck at 1 in `lane_issue`
* one carry-save majority bit of the first Newton product
* an inverted `ends_word` in the result-queue reservation
* `valid[9]` stuck at 1 in the shared unit's response stage
