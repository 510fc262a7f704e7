Runs
====

Each row is one run that decided something. Stage is the last checkpoint
reached; slack is at slow_1p08V_125C with 5% OCV and the specification's
uncertainties, ideal clocks, before timing repair. Area is standard-cell area
without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - pna_tile, eight lines
     - synthesis
     - -
     - -
     - -
     - -
     - 37,123 cells
     - `trial synthesis <trial_synthesis.rst>`_
   * - S2
     - pna_tile, eight lines, reset pins
     - synthesis
     - -
     - -
     - -
     - -
     - 25,758 cells, 422,500
     - `trial synthesis <trial_synthesis.rst>`_
   * - S3
     - pna_tile, six lines
     - synthesis
     - -
     - -
     - -
     - -
     - 24,908 cells, 383,500
     - `trial synthesis <trial_synthesis.rst>`_
   * - P1
     - pna_tile, six lines
     - 3_place
     - clk_smp -6.084 / -855.9
     - -0.413
     - not routed
     - not run
     - 418,687 (flow synthesis, 29,468 cells)
     - `first placement <first_placement.rst>`_
   * - P2
     - pna_top, six lines
     - 3_place
     - clk_smp -12.167 / -6858.8; clk_fab +2.827
     - -0.463
     - not routed
     - not run
     - 674,766 (42,011 cells)
     - `first placement <first_placement.rst>`_
   * - M1
     - pna_top
     - mutants
     - -
     - -
     - -
     - -
     - 24 of 30 caught, control 16 of 20
     - `first placement <first_placement.rst>`_
