Reedling-WBS documentation
==========================

The block's documents, in reading order:

* Specification (``spec.rst``): levels, units, data flow, clocks and resets,
  floorplan and the derived sizes.
* Interface specification (``interface.rst``): ports, protocols, registers and
  ordering rules of both levels.
* Integration notes (``integration.rst``): what the chip team needs to place,
  clock, reset and time the block.
* Design review (``design_review.rst``): findings against the plan and their
  cover.
* Verification plan (``verification.rst``): reference model, testbench runs and
  figures.
* Protocol model (``protocol_model.rst``): the Murphi models of the ordering
  rules and their results.
