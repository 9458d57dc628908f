Release 1.3: the functional ECO from a clean checkout
=====================================================

Release 1.3 is release 1.2's partition and top with the functional ECO that
rounds the adaptation engine's loop gain estimate to nearest (run record
"Functional ECO of the top: the gain estimate rounded to nearest"). This
record covers the clean run that makes it, three findings that were
measured beside that run, and what stays open.

Release run
-----------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of ``d281e03`` with an empty
``build/`` built both levels from synthesis, the patched copy and its
netlist, the ECO on the top's routed database, the three whole runs, the own
checks (``CHECK=1``) and the hand-off of the ECO'd top. It took 138 minutes
and exited 0::

    SIGNOFF PASS alc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brodnica_alc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS brodnica_alc_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The clone had no locked limits beside it, so ``lock`` was not applicable
there. ``signoff run --only lock`` in the project's checkout at the same
commit passed for all three configurations.

The ECO's own steps printed the same lines as on the development build::

    cells_added 418
    cells_in_cones 403
    cells_removed 247
    nets_rerouted 558
    [INFO FLW-0930] ECO shift: setup 18.835 ns, hold 0.094 ns, nothing to repair
    [INFO FLW-0931] ECO func: setup -0.711 ns before, 9 cells resized
    [INFO FLW-0931] ECO func: setup -0.004 ns before, 1 cells resized

The partition's, the base top's and the ECO'd top's final DEFs are the same
as those of the earlier builds, line for line apart from the date (release
1.2's clean build for the first two, the development build for the third).
``--record`` left ``runs/signoff.csv`` unchanged, the Gray-bus page changed
only in its run line, and ``make patched-picture`` on the release build drew
both ECO pictures byte for byte as committed.

.. list-table:: Whole runs of release 1.3 (``signoff run -j 12 --record``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - ``alc_channel``
     - ``brodnica_alc``
     - ``brodnica_alc_eco``
   * - Setup, worst (ns)
     - +0.051 (func, slow)
     - +0.297 (func, slow)
     - +0.084 (func, slow)
   * - Hold, worst (ns)
     - +0.041 (shift, fast)
     - +0.094 (fast)
     - +0.094 (fast)
   * - Static IR drop
     - 0.089%
     - 0.71% (8.53 mV)
     - 0.72% (8.66 mV)
   * - Power, workload (mW)
     - 47.84
     - 214.14
     - 214.08
   * - Coverage, lines and branches
     - 99.67%, 99.46%
     - 99.72%, 99.45%
     - 99.72%, 99.56%
   * - Mutants caught, control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Bench's twelve runs (Verilator wall time)
     - 19.7 s
     - 18.8 s
     - 22.9 s
   * - ``frozen``
     - not applicable
     - not applicable
     - 417 added, 247 removed, 0 resized, 0 moved, 1,053 nets rerouted
   * - Goals
     - pass
     - pass
     - 417 of at most 450 cells added; low-level coefficient 13.4 of at most 32

The own checks read the ECO'd top and passed with the development build's
figures: flat func setup +0.076 ns (slow) and hold +0.094 ns (fast), flat
shift hold +0.211 and +0.055 ns, 1,330 boundary nets within their limits,
``core_clk`` insertion 4.014 ns with 0.431 ns of skew at slow, 145 rows of
``make compare-views`` within tolerance (-0.007 to +0.015 ns in func, -0.002
to +0.008 ns in shift), Gray-bus worst bit 2.387 ns with 0.592 ns of spread,
20 of 20 chains flushed on the top and 4 of 4 on the partition, and 9 of 9
outputs known after reset. ``make test-patched-bench`` failed the patched
bench on release 1.2's RTL, as it must::

    FIGURE low_level_coefficient 43.3
    ERROR t=1603507.500 ns edge 213799: ch1 mean coefficient 43.3 behind a linear amplifier at -9 dBFS, the model's bound is 32

All 20 hand-off checks passed on the ECO'd top. Its ``timing`` sessions read
func setup +0.084 ns and hold +0.094 ns, and shift hold at the partition pins
+0.346 ns (slow) and +0.407 ns (fast). ``make test-handoff`` and
``make test-timing-scripts`` then passed on the release build.

The bench took 22.9 s on the ECO'd top here, where the development build's
whole run gave 42.3 s. The simulated time is the same in both (about 8 ms
over the twelve runs). The development build ran at about 185 us of
simulated time a second, with other jobs beside it, and the release run at
about 340. The low-level part lengthens the adaptation run from 0.59 to 2.0
ms of simulated time.

The repair's stop, seen on a bad input
--------------------------------------

``eco/repair.tcl`` stops on a hold, slew or capacitance miss, which resizing
does not repair. It was run on the development build's ``5_5_eco_func.odb``
and its extracted parasitics, in a scratch work folder at 2 threads, with a
scratch copy of the project whose functional constraints had one line added.
Both runs stopped with an error, and make failed:

.. list-table:: ``eco/repair.tcl`` on a bad input
   :header-rows: 1
   :widths: 40 60

   * - Line added to the constraints
     - Result
   * - ``set_clock_uncertainty -hold 0.5 [get_clocks core_clk]``
     - ``eco: func hold -0.356 ns, 0 slew or capacitance misses, which resizing does not repair``
   * - ``set_max_transition 0.2 [current_design]``
     - ``eco: func hold 0.094 ns, 28809 slew or capacitance misses, which resizing does not repair``

The ECO's routing and the core clock
------------------------------------

The ECO touches no clock net, yet the core clock's skew at slow reads
0.431 ns on the ECO'd top against 0.422 ns on release 1.2's. The routed DEFs
show why: the detailed router of the ECO rewired 41 of the top's 630 clock
nets, among them the root net ``clk``, 13 of the 20 ``core_clk`` delay nets,
``clknet_4_6_0_clk_regs`` and 19 nets of the engine's gated tree, and 11 more
lost only their taper marks. Extracted, 87 clock nets
changed in capacitance, by up to 6.4 fF (``scan_spine_root_0_clk``), 3.7 fF
on ``clknet_4_6_0_clk_regs`` and 1.1 fF on ``clk``. The top's sinks arrive
0.006 to 0.008 ns later (earliest 3.750 to 3.756 ns, latest 4.006 to
4.014 ns, mean 3.938 to 3.946 ns), and the partitions' sinks do not move.
Holding the clock wires would take a route of the changed nets with every
other net made special, which the ECO script does not do. Both figures are
well inside the specification's 0.7 ns.

The placement estimate of the ECO's cones
-----------------------------------------

The functional ECO's record gave the cones +3.530 ns on placement estimates
against -0.711 ns extracted, with the cause not found. The +3.530 ns came
from an analysis session without any wire RC, and the gap on the estimate
that ``eco/function.tcl`` does use is 1.192 ns, nearly all of it wire
capacitance on the cones' long nets. That record now gives the analysis,
its path table and two changes that were tried on copies of the script.

Checks run on the release build after the run
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``signoff run signoff/LEVEL.toml --only lock``, in the checkout
     - pass, all three configurations
   * - ``make test-handoff``
     - pass: every hand-off check failed on its bad case (1.5 min)
   * - ``make test-timing-scripts``
     - pass: every own timing check failed on its bad case (3.4 min)

Not done
--------

- CI on this release's records was not run by hand; CI passed on the landing
  of ``d281e03`` in 756 s.
- The ECO keeps the clock tree's cause of skew, and its router's changes to
  the clock wires, as measured above.
- ``eco/function.tcl`` still repairs on the placement estimate, which reads
  the cones 1.19 ns optimistic. The resize rounds on extracted parasitics
  close the gap.
- The bench's low-level part checks channel 1 through its coefficient reads
  and not its DAC samples.
