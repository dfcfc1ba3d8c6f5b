Ditchling-BFP documents
=======================

Ditchling-BFP probes rows from the scan decoders against a set of Bloom filters in four identical lanes and returns one keep bit a row, in row order. These documents specify it and record how it is built.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Ditchling-BFP plan <plan.rst>`_
     - the design, levels, floorplan, clocking, budgets and verification
   * - `Ditchling-BFP interface <interface.rst>`_
     - ports, beat formats, opcodes, registers, hash, verdict and statistics rules, resets and ordering
   * - `Constraints <constraints.rst>`_
     - the SDC by mode, clock and interface, with the reason for every exception
   * - `PLL integration <pll_integration.rst>`_
     - the one-page note for the chip team on placing and clocking the PLL
   * - `Chip integration <integration.rst>`_
     - the hand-off views, outline and pins, port budgets, clocks and resets at the boundary, and the summed IR drop
   * - `Ditchling-BFP design review <design_review.rst>`_
     - the review findings, their fixes and the runs that cover them
