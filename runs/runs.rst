Runs
====

One row per run that reached a stage. Figures are at SS with 5% OCV unless a row says otherwise. Each run that decided something has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
