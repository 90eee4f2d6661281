SARANGI-CGRA documents
======================

* Design specification: the design, the lane partition and the top level,
  clocks and resets, floorplan, clock structure, power, test and targets.
* Interface specification: ports, context word, operations, ordering,
  shared-unit arithmetic, register map and resets.
* Design review: the faults found in the architecture before design work,
  their fixes and the tests that will cover them.
* Integration notes: outline, pins, supply and feed points, clock insertion,
  port budgets, resets and scan, the hand-off views and how the ECO'd views
  differ from the frozen ones.
