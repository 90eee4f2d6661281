r16: release 1.1 from a clean clone
===================================

A fresh clone of commit 82cbd7c, with an empty build folder, ran
`make release`: every level built to GDS with the ECO, the whole sign-off of
the four configurations with the release bars (`signoff run --release`,
which plants the slow faults too and allows nothing open), and the own
checks of the frozen and the ECO'd design. It took 59 minutes. `make
handoff` then collected the hand-off views in the same clone.

::

    SIGNOFF PASS lane_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sarangi_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sarangi_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    failed: signoff-sarangi_top_eco

The faults check caught all 6 planted faults of the partition and all 8 of
the top, the three release-only ones included, and the record check passed
at every level: the clean clone gave the figures of run r15. The DEF and GDS
of both levels and of the ECO'd partition are byte for byte those of r15.
The one failure is the ECO'd top's frozen check, where the command declines
to compare the untouched top with itself:

::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself [open: tool: ...]

That item stands in signoff/pending as a 'tool:' row. Outside the release
bars it makes the run SIGNOFF OPEN (r15); under them nothing may be open,
so the release run of that configuration fails. The own check that stands
in for it passed, and so did every other own check:

::

    SCAN ORDER PASS 6 chains
    SCAN SHIFT PASS 6 chains
    SCAN ORDER PASS 37 chains
    SCAN SHIFT PASS 31 chains
    VT SHARE PASS at most 28% SLVT
    FLAT func slow setup 34.3 ps
    FLAT func fast hold 4.3 ps
    FLAT shift slow setup 712.9 ps
    FLAT shift fast hold 4.3 ps
    CLOCK slow partition pin skew 2.4 ps (limit 30) PASS
    CLOCK fast partition pin skew 1.9 ps (limit 30) PASS
    CHECK RESULT lane_part: 0 failed
    CHECK RESULT sarangi_top: 0 failed

With the ECO'd partition in all four instances:

::

    FLAT func slow setup 34.2 ps
    FLAT func fast hold 4.3 ps
    BUDGET COMPARE PASS 12 budgets covered
    ECO TOP PASS build/eco/sarangi_top/final.def is the signed-off frozen top (622a5eb30d85)

The hand-off:

::

    NETLIST sarangi_top: 402474 cell instances and 19 SRAMs in all; nothing else is undefined
    HANDOFF wrote 34 views, 463.2 MB, and manifest.tsv to build/handoff

The landing checks (`bash .ci/run`) ran in a second clean clone of the same
commit with an empty home and passed, 10 of 10.

Release 1.1 is commit 82cbd7c. The commits after it change the README, the
run records, the run table and the sign-off excerpts only. The block is not
signed off in full: the ECO'd top's frozen check stays open as above. The
slack, power and IR figures rest on the SRAMs' typical-only models and are
estimates.
