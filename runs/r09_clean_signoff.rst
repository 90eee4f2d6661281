r09: make signoff from a clean clone
====================================

A fresh clone at commit 7ee702a, with an empty build folder, rebuilt both
levels with the thread counts of the signed-off layouts
(`make NUM_THREADS=6 abstract build/lane_part/final.gds`, then
`make NUM_THREADS=8 gds`) and then ran `make signoff SIGNOFF_JOBS=12`: the
sign-off of the partition, then of the top, then `make final_checks`.

The rebuild gave the same DEF, netlists, LEF and Liberty views, byte for
byte, as the layouts of r06 and r07. The GDS files differ only in the date
records that each stream writes.

::

    SIGNOFF PASS lane_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sarangi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT func slow setup 31.6 ps
    FLAT func fast hold 5.5 ps
    SCAN SHIFT PASS 31 chains
    VT SHARE PASS at most 28% SLVT
    CHECK RESULT lane_part: 0 failed
    CHECK RESULT sarangi_top: 0 failed

Without `--record`, both runs compared their figures with runs/signoff.csv,
and the record check passed at both levels. The whole command took 47
minutes. The slack, power and IR figures rest on the SRAMs' typical-only
models and are estimates. The run was made before signoff/pending was
written; that file holds only rows with the project's own keys, which no
sign-off check judges.
