r14: release 1.0 from a clean clone
==================================

A fresh clone of commit 5e912e4, with an empty build folder and an empty
home, ran `make release`: every level built to GDS with the ECO, the whole
sign-off of the four configurations with the release bars
(`signoff run --release`, which plants the slow faults too and allows nothing
open), and the own checks of the frozen and the ECO'd design. It took 70
minutes. `make handoff` then collected the hand-off views in the same clone.

::

    SIGNOFF PASS lane_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sarangi_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sarangi_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    failed: signoff-sarangi_top_eco

The faults check caught all 6 planted faults of the partition and all 8 of
the top, the two release-only ones included, and the record check passed at
every level: the clean clone gave the figures of runs r11 and r12. The one
failure is the ECO'd top's frozen check, which sign-off refuses on a top that
the ECO leaves untouched:

::

    ERROR frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself [open: tool: ...]

That item stands in signoff/pending as a 'tool:' row: the command declines
to compare a layout with itself, which the untouched top is. Outside the
release bars it makes the run SIGNOFF OPEN (r12); under them nothing may be
open, so the release run of that configuration fails. The own check that
stands in for it passed, and so did every other own check:

::

    SCAN ORDER PASS 6 chains
    SCAN SHIFT PASS 6 chains
    SCAN ORDER PASS 37 chains
    SCAN SHIFT PASS 31 chains
    VT SHARE PASS at most 28% SLVT
    FLAT func slow setup 37.3 ps
    FLAT func fast hold 6.1 ps
    FLAT shift slow setup 718.4 ps
    FLAT shift fast hold 6.1 ps
    CLOCK slow partition pin skew 1.6 ps (limit 30) PASS
    CLOCK fast partition pin skew 1.3 ps (limit 30) PASS
    CHECK RESULT lane_part: 0 failed
    CHECK RESULT sarangi_top: 0 failed

With the ECO'd partition in all four instances:

::

    FLAT func slow setup 36.9 ps
    FLAT func fast hold 6.1 ps
    BUDGET COMPARE PASS 12 budgets covered
    ECO TOP PASS build/eco/sarangi_top/final.def is the signed-off frozen top (9c705cda689c)

The four-state runs passed for the frozen design and, with the rounding runs,
for the ECO'd one. The clock insertion figures equal those of r11 and r12.
The hand-off:

::

    NETLIST sarangi_top: 415516 cell instances and 19 SRAMs in all; nothing else is undefined
    HANDOFF wrote 33 views, 493.5 MB, and manifest.tsv to build/handoff

The landing checks (`bash .ci/run`) ran in a second clean clone of the same
commit with an empty home and passed, 10 of 10.

Release 1.0 is commit e459ca7 (tag `v1.0` in the repository where it was
made; a tag does not travel with a branch, so the commit is the reference).
The commits after 5e912e4
change the README, the run records, the run table and the sign-off excerpts,
and, in the top's clock scripts, the clock insertion check and a make
include, only comments, log labels and variable names. The top rebuilt from
those scripts gave the same DEF and netlist (SHA-256 9c705cda and 1baea279),
and the clock insertion check gave the same figures and still fails on a
tightened limit. The block is not signed off in full: the ECO'd top's frozen
check stays open as above. The slack, power and IR figures rest on the SRAMs'
typical-only models and are estimates.
