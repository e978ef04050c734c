Runs
====

One row per run that decided something. Slack is mclk setup at SS with 5% OCV and 30 ps
uncertainty, before the clock tree (ideal clocks), as the placement stage reports it. Hold is
at SS with ideal clocks. Overflow and DRC count are blank until routing exists. Area is the
placed standard-cell area without macros and taps; instances count every placed cell, taps and
the 18 macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
   * - `lanes-4 <lanes.rst>`_
     - d39a848
     - 4
     - detailed placement
     - +41.1
     - 0
     - +18.2
     -
     -
     - 10,180
     - 69,249
   * - `lanes-3 <lanes.rst>`_
     - 4fa4633
     - 3
     - detailed placement
     - +43.5
     - 0
     - +27.7
     -
     -
     - 9,788
     - 66,294
