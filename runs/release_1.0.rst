Release 1.0
===========

Release 1.0 hands the quad top ``urt_quad`` and the partition ``urt_port`` to
chip integration. Its layouts are those of ``a5c756d``, built by ``make
signoff`` from a clean clone of that commit (``runs/fourth_pass.rst``). Later
commits change documents only.

Runs
----

``make signoff`` ran first (102 minutes, 21 of 21 steps passed, SIGNOFF PASS
at both levels). The release bars were then applied at each level with
``signoff run signoff/NAME.toml --release``, one level at a time, from a clean
clone of ``a5c756d`` that sits beside the specification's locked limits, so
that the lock is compared. Both runs read the same layouts as ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Not applicable
     - Time
   * - ``urt_port``
     - SIGNOFF PASS (release)
     - 29, lock and record included
     - frozen, antenna, rebuilt, levels, faults
     - 28 minutes
   * - ``urt_quad``
     - SIGNOFF PASS (release)
     - 30, lock, levels and record included
     - frozen, antenna, rebuilt, faults
     - 58 minutes

Report lines::

  SIGNOFF PASS urt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS urt_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's ``levels`` check is not applicable because it holds no block,
and ``antenna`` because the kit has no antenna rules. Nothing failed, nothing
is open, and ``signoff/pending`` is empty.

What was checked besides
------------------------

``.ci/run`` passed from a clean clone of ``35b2366`` with an empty HOME (14 of
14 steps, 35 minutes, while the release runs used the same machine). The own
checks of ``make signoff`` passed: flat timing in both modes at SS and FF, the
capture table, insertion and skew, utilization and channels, SLVT, the IR sum,
scan shift, the four-state reset check, equivalence, the floorplan check and
the cell accounting, each with its bad input.

Not run: an IR analysis with another current model, and any check on silicon.
