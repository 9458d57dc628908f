make signoff from a clean checkout, the views' difference, and the top's clock-tree arcs
=========================================================================================

make signoff from a clean checkout of ``1bd9af9``
-------------------------------------------------

The release build and its checkout were gone from this machine, so every result
below was built again from committed files. The repository was cloned at
``1bd9af9`` into a new folder with no ``build/``, and ``make signoff
SIGNOFF_JOBS=12`` was run there. It built both levels from synthesis to the
final database, the partition's views, both whole runs with ``--record``, the
own checks and the hand-off, and exited 0 after 120 minutes (``real
120m1.683s``)::

    SIGNOFF PASS alc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brodnica_alc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone had no locked limits beside it, so ``lock`` found nothing to compare
there ("nothing was compared"). ``signoff run signoff/LEVEL.toml --only lock``
in the project's own checkout at the same commit, each level with its own
``--out``, compared the limits and passed at both levels::

    PASS  lock         2 of 2 items passed, 0 s

.. list-table:: Where the 120 minutes went (file times in the build)
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Minutes
     - Beside it
   * - Partition flow, synthesis to views
     - 37
     -
   * - Partition whole run (``-j 12``)
     - 55
     - top flow, 27 minutes
   * - Top whole run (``-j 12``)
     - 25
     - own checks
   * - Hand-off and its checks
     - 3
     -

The partition's DRC, the longest item, took 3,302 s against 6,098 s on the
earlier machine, and the top's 1,515 s against 2,273 s.

Every figure came out as in the release build: the sixteen figures that
``--record`` writes left ``runs/signoff.csv`` unchanged, and the own checks
printed the same lines. The flows repeated their results at their pinned thread
counts.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - This run
   * - Partition setup / hold
     - +0.051 ns (func, slow) / +0.041 ns (shift, fast)
   * - Block setup / hold
     - +0.294 ns (func, slow) / +0.083 ns (fast)
   * - Mutants, partition scope
     - 26 of 30 (3 others proved equivalent), 20 of 20 control
   * - Mutants, block
     - 26 of 30 (2 others proved equivalent), 19 of 20 control
   * - Coverage, partition scope / block
     - 99.7% lines, 99.5% branches / 99.7%, 99.4%
   * - DRC, LVS, antenna
     - clean at both levels
   * - Static IR drop, partition / block
     - 0.089% (1.07 mV) / 0.38% (4.54 mV)
   * - Power, partition / block
     - 47.8 mW / 214.0 mW
   * - Flat timing, func
     - setup +0.076 ns (slow), hold +0.083 ns (fast)
   * - Flat timing, shift
     - hold +0.044 ns (slow), +0.029 ns (fast)
   * - Core clock insertion / skew
     - 3.874 / 0.348 ns (slow), 1.664 / 0.130 ns (fast)
   * - Lane clock insertion / skew
     - 1.177 / 0.047 ns (slow), 0.464 / 0.019 ns (fast)
   * - Gray buses, worst bit / spread
     - 2.387 / 0.592 ns (slow), 0.991 / 0.250 ns (fast)
   * - Scan flush, reset check
     - 20 and 4 chains; 9 of 9 outputs known
   * - Utilization, channels
     - 51.1%; 29.40 to 29.84 um
   * - Bench runs together (partition run)
     - 26.4 s, the sum of Verilator's twelve wall times

The twelve runs took 26.4 s together in the partition's run and 30.8 s in the
top's, both within the plan's 40 s. Earlier runs on the other machine, under a
heavier load, gave 45 s, so the margin depends on what runs beside the bench.
``make gray-report`` rewrote the run line of ``doc/gray_buses.rst`` with this
run's time and commit; its tables did not change. Every hand-off check passed.

CI
--

CI for the landing of ``1bd9af9`` passed in 1,229 s on a clean checkout, as the
landing's record gives: 29 s over the aim of 20 minutes. It runs both flows to
placement beside the bench, coverage and mutants runs (``make ci``).

``.ci/run`` on a fresh clone of ``1198236``, with an empty home and nothing else
running on the machine, passed in 851 s (14.2 minutes), pytest's install
included.

Views against flat timing: the derate and the scalar checks
-----------------------------------------------------------

``make compare-views``, with its timing paths pointed at this run's databases
and views, gave the same ranges as on the release build. The views read
optimistic on the top's paths into the partitions by 0.024 to 0.511 ns for
setup at the slow corner. The earlier record put the difference on the 5%
derate, without a test.

Test: in a scratch copy of the checkout, the four ``set_timing_derate`` lines of
the top's functional constraints were set to 1.0, and ``make compare-views`` was
run there on the same databases and views. Both sessions, views and flat, read
those constraints. The scratch copy was not committed.

.. list-table:: Views' slack less flat slack, in ns (positive: the views are optimistic)
   :header-rows: 1
   :widths: 30 35 35

   * - Check, corner
     - Derate 0.95 / 1.05 (as built)
     - Derate 1.0 (scratch copy)
   * - Setup, slow
     - 0.024 to 0.511
     - -0.028 to 0.298
   * - Hold, slow
     - -0.075 to 0.155
     - -0.079 to 0.073
   * - Setup, fast
     - 0.008 to 0.164
     - -0.003 to 0.077
   * - Hold, fast
     - -0.012 to 0.069
     - -0.021 to 0.018

Without the derate every row falls within -0.08 to +0.08 ns but one, so the
derate accounts for most of the difference. The exception is setup into
``u_ch0/resp_word[15]`` at the slow corner, 0.298 ns without the derate. Its
path reports in the two sessions (``report_checks -through`` on the same
constraints) show the cause:

- The top drives the pin from ``resp_word_q[15]`` (``sg13g2_sdfrbpq_1``) over a
  long wire, and the transition at the pin is 0.71 ns.
- Inside the partition the pin feeds three hold delay cells and a buffer to its
  flop. In flat timing the first delay cell takes 0.877 ns with that input
  slew, and the internal path is 2.204 ns.
- The view's setup arc for ``resp_word[15]`` is a scalar, 0.201 ns for a
  falling input, as are all its setup and hold arcs. ``write_timing_model``
  computes them with no driver on the inputs (the views' constraints leave
  ``set_driving_cell`` out), that is at an ideal input slew, so the view cannot
  see the slower delay cells behind a slow input. From the flat report the same
  check works out to 0.54 ns from the clock at the pin.

So the difference has two causes: the derate, which the views' arcs leave out,
and scalar setup and hold arcs taken at an ideal input slew, which read
optimistic behind a slow driver. The second is largest where the top's driver
is weak and far from the pin. Nothing was changed: the top's sign-off, flat
timing and the partition's own run all time the real netlists, and the views
only steer the top's flow and go into the hand-off.

The top's Liberty: the clock-tree arcs
--------------------------------------

The hand-off's ``brodnica_alc_fast.lib`` gives ``core_clk`` a
``min_clock_tree_path`` of 0.610 ns (rise) and 1.444 ns (fall), and a
``max_clock_tree_path`` of 1.554 ns (rise) and 0.649 ns (fall). In the top's
session on the views at the fast corner (with the derate at 1.0), the clock
reaches the four partitions' ``core_clk`` pins at 0.641 to 0.662 ns, and the
top's own 2,710 clock pins at 1.494 to 1.584 ns. The minimum rise arc is
therefore the arrival at a partition's clock pin: the view is a sink there, and
the partition's own tree (its whole run gives a ``core_clk`` arrival of 1.04 ns
at fast) lies inside its arcs, not before a sink. Flat timing gives 1.534 to 1.664 ns at that corner (``make
clock-insertion``). The fall arcs give a minimum above the maximum, which
cannot hold for one tree; their cause was not traced. The setup, hold and clock-to-output arcs include the partitions' trees and are
not affected. The clock-tree arcs stay wrong in the hand-off and are listed as
open.
