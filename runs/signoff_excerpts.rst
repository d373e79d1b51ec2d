Sign-off report excerpts
========================

The last lines of the whole sign-off of each level, on the layouts built from commit a2ae28c's sources.

link_group
----------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  bench        13 of 13 items passed, 75 s
   PASS  macros       7 of 7 items passed, 76 s
   PASS  crossings    6 of 6 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   37 of 37 items passed, 115 s
   PASS  corners      18 of 18 items passed, 120 s
   PASS  slack        84 of 84 items passed, 126 s
   PASS  routing      6 of 6 items passed, 239 s
   PASS  exceptions   3 of 3 items passed, 241 s
   PASS  clocks       20 of 20 items passed, 241 s
   PASS  constrained  33 of 33 items passed, 241 s
   PASS  sdc          38 of 38 items passed, 242 s
   PASS  rtl          6 of 6 items passed, 250 s
   PASS  power        3 of 3 items passed, 283 s
   PASS  gatesim      20 of 20 items passed, 317 s
   PASS  ir           2 of 2 items passed, 346 s
   PASS  lvs          10 of 10 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 471 s
   PASS  drc          3 of 3 items passed, 1083 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

tsb_top
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 18 s
   PASS  bench        18 of 18 items passed, 71 s
   PASS  crossings    8 of 8 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  placement    3 of 3 items passed, 163 s
   PASS  parasitics   3 of 3 items passed, 171 s
   PASS  electrical   37 of 37 items passed, 172 s
   PASS  slack        90 of 90 items passed, 175 s
   PASS  corners      18 of 18 items passed, 178 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  gatesim      20 of 20 items passed, 352 s
   PASS  macros       11 of 11 items passed, 354 s
   PASS  constrained  33 of 33 items passed, 367 s
   PASS  clocks       20 of 20 items passed, 367 s
   PASS  exceptions   3 of 3 items passed, 372 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  sdc          43 of 43 items passed, 386 s
   PASS  power        3 of 3 items passed, 449 s
   PASS  rtl          7 of 7 items passed, 458 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  lvs          11 of 11 items passed, 805 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Notes the top's run printed on its decks and levels, with the report's path given relative to the repository:

.. code-block:: text

   note: black boxes, not checked inside: link_group (passed in build/signoff/link_group/report.json)
   note: density was not checked
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
