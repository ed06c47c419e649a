Runs
====

Each row is one run that decided something, with the commit it ran on. Slack
is the worst setup slack at SS in ``func_high`` unless noted, in ps. Hold is
the worst hold slack before any hold repair. Area is standard-cell area
without the register-file macros. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (µm²)
     - Record
   * - Synthesis, 8 banks
     - 2d520f8
     - synthesis
     - −20 (estimate)
     - −102 (estimate)
     - ``-``
     - ``-``
     - ``-``
     - 5,757
     - First synthesis and the bank count
   * - Placement, 8 banks
     - 6dd2f1b
     - detailed placement
     - +254
     - 0
     - −8.7
     - ``-``
     - ``-``
     - 4,079
     - Outline and placement at ten banks
   * - Placement, 10 banks
     - c43b041
     - detailed placement
     - +211
     - 0
     - −8.3
     - ``-``
     - ``-``
     - 4,029
     - Outline and placement at ten banks
