CI time
=======

``.ci/run`` from a clean clone of ``d250bf1`` took 46 minutes against the
30-minute aim. The top's function checks ran on 4 cores and took 30 minutes,
most of it in mutants, whose survivors each run every testbench run (108 s in
all at the top). Every check after the flow then ran one after another for
another 16 minutes, equivalence (6 minutes) and the early sign-off of the
partition (6 minutes) the longest.

The checks now start as soon as their inputs exist: the function checks at
once (top on 8 cores, partition on 3), each level's early sign-off once it is
placed, and the partition's equivalence once its netlist is final. The flow
runs two independent stages at a time, and the final stage times SS and FF in
two sessions side by side, which took the partition's final stage from 5.8 to
3.4 minutes with the same reports. No check or testbench case was dropped.

.. list-table::
   :header-rows: 1

   * - Clean clone, empty ``HOME``
     - Steps
     - Flow
     - Function, partition
     - Function, top
     - Total
   * - ``d250bf1``
     - 15 of 15
     - 22 min
     - 16 min
     - 30 min
     - 46 min
   * - ``27e9a14``
     - 18 of 18
     - 21 min
     - 23 min
     - 23 min
     - 24 min
   * - ``8e0af8f``
     - 18 of 18
     - 23 min
     - 23 min
     - 22 min
     - 24 min

The checks now share the cores with the flow, so each takes longer than it
did alone. ``make signoff`` from a clean clone of ``45c27b9``, with the final
stage's sessions side by side, rebuilt the layouts of ``432e3dd`` unchanged
(equal netlists, DEF files and ``runs/signoff.csv``) and gave SIGNOFF PASS at
both levels. Not done: the testbench runs were not shortened, and still take
113 to 121 s against the 40 s that the sign-off advises.
