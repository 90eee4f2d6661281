r18: clean-clone release attempt of commit 692b193
=================================================

`make release` then `make handoff` in a clean clone of 692b193, started
2026-12-22 08:30 UTC, 9,775 s in all. The layouts were rebuilt byte for
byte: partition DEF SHA-256 95234257..., top DEF 89a8dd86..., as in r17.

Sign-off verdicts (release bars):

* lane_part: SIGNOFF PASS, 29 passed.
* sarangi_top: SIGNOFF FAIL on `faults` only (8 of 10). `flat_slow_path`:
  the worst path from u_part3 into the shared-unit pool kept 434.6 ps of
  slack, so one weak buffer no longer broke flat timing (the pool's requests
  lost their hold padding in r17). `glitch_coupling_scaled`: its run without
  the fault found no flow views, since the command did not build them.
* lane_part_eco: SIGNOFF PASS, 29 passed.
* sarangi_top_eco: SIGNOFF FAIL on `frozen` only, the 'tool:' row
  ("frozen.start is the final layout itself").
* final_checks failed `glitch` (peak-noise bound, a listed miss);
  final_checks_eco failed `eco_glitch`, `eco_coupled_timing` and
  `eco_top_frozen`. The causes of the last two were not read in this run.
* make handoff wrote 36 views; the flat netlist holds 407,540 cell
  instances and 19 SRAMs.

The two faults are reworked in the next commit (the slow-path fault takes
the worst path from u_part3 into any register of the top; the flow views
link the DEF and the glitch fault's command builds them). Neither rework
has been run yet. Release 1.2 is not made.
