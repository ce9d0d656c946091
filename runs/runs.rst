Runs
====

Every figure below comes from the run and commit named in its row. Setup is
timed at SS with 5% OCV and 30 ps of uncertainty. Before the clock tree the
clocks are ideal, so hold is only meaningful from the tree onwards.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - die (um)
     - cells
   * - `First synthesis <first_synthesis.rst>`_
     - 6233ec0
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - 80,736 synthesized
   * - `First placement <first_placement.rst>`_
     - 6233ec0 with the staging change of e5231f4
     - detailed placement
     - -19.6
     - -40.0
     - 0 (ideal clocks)
     - 0
     - not run
     - 162.97 x 261.09
     - 86,780 placed
   * - `Adder split <adder_split.rst>`_
     - 7c3af48
     - detailed placement
     - -12.8
     - -26.8
     - 0 (ideal clocks)
     - 0
     - not run
     - 162.97 x 261.09
     - 87,349 placed
