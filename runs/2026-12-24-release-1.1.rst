Release 1.1 build: the own checks' parasitics from a clean build
================================================================

Release 1.1 asks for one ``make signoff SIGNOFF_JOBS=12`` from a clean
checkout, with an empty ``build/``, in which both levels say SIGNOFF PASS and
every own check and every hand-off check passes. This record covers the first
such run, of ``73d3349``, the make-chain fault that it found, and the run of
the corrected code. The layouts and the views are those of the record "The
partition's clock pin load and the views comparison"; no design, flow or
constraint file changed.

Clean run of ``73d3349``
------------------------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of ``73d3349``, 132 minutes,
exit status 2. Both whole runs passed::

    SIGNOFF PASS alc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brodnica_alc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels were rebuilt from synthesis at 8 threads, and ``--record`` wrote
``runs/signoff.csv`` byte for byte as the clean run of ``186d355`` had written
it: top setup +0.318 ns, hold +0.109 ns, 214.02 mW; partition setup
+0.051 ns, hold +0.041 ns, 47.84 mW.

Every own check that reads the partition's parasitics stopped before timing
anything::

    FAIL input: PARTITION_SPEF build/timing/views/extracted/alc_channel/alc_channel_slow.grounded.spef cannot be read
    make[1]: *** [scripts/timing.mk:147: flat-timing-func.slow] Error 2

Flat timing, clock insertion, the Gray-bus report and ``compare-views`` failed
this way at every corner, and with them the hand-off's ``clock_arcs`` check,
which reads the clock-insertion logs (``clock_arcs: FAIL input:
build/timing/clock/slow.log:6: the session could not measure``). The other 16
hand-off checks, the scan flushes, the reset check and the outline check
passed. Each check failed on the missing input rather than passing without it.

Cause. The grounded parasitics (``alc_channel_CORNER.grounded.spef``) were made
by a pattern rule from the extraction's ``alc_channel_CORNER.spef``, which
itself came from an empty pattern rule ``alc_channel_%.spef: extract.done``.
In a build where the extraction had not yet run, GNU Make 4.4.1 rejected the
first rule in its first pass, since its prerequisite neither existed nor was
named as a target, and took the grounded file for an extraction output by the
second rule (stem ``slow.grounded``), whose prerequisite ``extract.done`` was
named. The extraction ran, and the grounding never did. The builds on which
``1b5ff08`` had been checked already held the extraction, so the fault showed
only from a clean build.

Fix (``72b2d97``, ``scripts/timing.mk``). The three extraction outputs are
explicit targets, and the grounded files a static pattern over them.
``make -n flat-timing-func.slow``, on the clone's build with the extraction's
outputs moved away and again with them in place, lists the extraction (first
case only) and the grounding of all three corners.

Own checks and hand-off on the same build
-----------------------------------------

The clone was brought to ``72b2d97`` and ``make -k PARTITION_STAGE=final
CHECK=1 own-checks`` (19 minutes) and ``make PARTITION_STAGE=final handoff``
(11 minutes) were run on its build. Both exited 0::

    FLAT func slow setup_wns=0.076 setup_tns=0.000 hold_wns=0.344 hold_tns=0.000 PASS
    FLAT func fast setup_wns=2.952 setup_tns=0.000 hold_wns=0.109 hold_tns=0.000 PASS
    FLAT shift slow setup_wns=19.228 setup_tns=0.000 hold_wns=0.091 hold_tns=0.000 PASS
    FLAT shift fast setup_wns=21.947 setup_tns=0.000 hold_wns=0.055 hold_tns=0.000 PASS
    PASS core_clk slow: insertion 3.895 ns (limit 5.1), skew 0.345 ns (limit 0.7)
    PASS core_clk fast: insertion 1.673 ns (limit 5.1), skew 0.125 ns (limit 0.7)
    scan_clk slow: insertion 4.430 ns, skew 1.677 ns
    scan_clk fast: insertion 1.803 ns, skew 0.711 ns
    compare_views slow setup: views less flat from -0.003 to 0.024 ns over 11 paths
    compare_views slow hold: views less flat from -0.007 to 0.010 ns over 11 paths
    compare_views fast setup: views less flat from -0.005 to 0.018 ns over 11 paths
    compare_views fast hold: views less flat from -0.009 to 0.007 ns over 11 paths
    PASS compare_views: every row within the tolerance (optimistic 0.030, pessimistic 0.200 ns)
    PASS alone write slow: worst bit 2.387 ns (limit 6.0), spread 0.592 ns (limit 1.0)
    clock_arcs: handoff_clock_arcs: all passed

All 17 hand-off checks passed. ``clock_arcs`` gave ``core_clk`` within 7 ps at
every corner (slow: min rise 3.202 against 3.208 ns, max rise 3.895 against
3.895 ns), the lane clocks within 16 ps (typical, max rise) and ``scan_clk``
within 11 ps. These are the figures of the record "The partition's clock pin
load and the views comparison" for the same code on the build of
``186d355``.

``make -k PARTITION_STAGE=final test-timing-scripts`` on the same build
(3 minutes, exit 0) saw each timing script fail on its bad case for its own
reason, the grounding included (``spef_ground_coupling: FAIL
tests/cases/spef_coupling_outside.spef:19: coupling *2:2 to *10:X lies outside
net *1``).

The bench's twelve runs, summed from Verilator's wall times in the whole
runs' logs, took 22.5 s in the partition's run and 32.8 s in the top's, which
ran beside the own checks.

Release run: clean checkout of ``72b2d97``
------------------------------------------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of ``72b2d97``, with an empty
``build/``: 142 minutes, exit status 0. This is release 1.1::

    SIGNOFF PASS alc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brodnica_alc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``runs/signoff.csv`` was written again with the same figures, byte for byte,
and the own checks and the hand-off gave the figures of the section above
line for line (``FLAT``, ``clock_insertion``, ``compare_views``, ``gray_bus``
and ``clock_arcs`` lines compared). The Gray-bus page ``doc/gray_buses.rst`` is
the one that this run wrote. DRC took 3632 s of the partition's whole run and
1514 s of the top's; the bench's twelve runs 25.9 s in the partition's run and
24.7 s in the top's, which ran beside the own checks.

.. list-table:: Release 1.1 figures (release run)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``alc_channel``
     - ``brodnica_alc``
   * - Sign-off
     - SIGNOFF PASS, 28 items
     - SIGNOFF PASS, 29 items, ``levels`` included
   * - Setup, worst of all corners and modes
     - +0.051 ns
     - +0.318 ns
   * - Hold, worst of all corners and modes
     - +0.041 ns
     - +0.109 ns
   * - Power, workload
     - 47.84 mW
     - 214.02 mW
   * - Flat timing, func
     -
     - setup +0.076 ns (slow), hold +0.109 ns (fast)
   * - Flat timing, shift
     -
     - hold +0.091 ns (slow), +0.055 ns (fast)
   * - Views against flat
     -
     - -0.007 to +0.024 ns (slow), -0.009 to +0.018 ns (fast), 44 rows within
   * - ``core_clk`` insertion and skew
     -
     - 3.895 / 0.345 ns (slow), 1.673 / 0.125 ns (fast)
   * - Hand-off checks
     -
     - 17 of 17 pass

``signoff run signoff/LEVEL.toml --only lock`` in the project's checkout, which
holds the locked limits, passed at both levels.

Not run or not finished
-----------------------

- CI was not run on ``72b2d97`` beside the release run. It passed on
  ``73d3349``, whose code differs only in ``scripts/timing.mk``, which CI's
  targets do not use; ``make -n ci`` reads the corrected file without error.
- The typical corner is not part of ``compare-views``, and the shift views
  are not compared with flat shift timing (README, Open).
