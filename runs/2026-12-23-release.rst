Release 1.0 build: parasitics at each corner and make signoff from a clean checkout
================================================================================

The release build is ``make signoff`` on a clean checkout of ``c270af1``, with
an empty ``build/``. It rebuilt both levels from the sources, ran each level's
whole sign-off run with ``--record``, the own checks and the hand-off views.
The figures below come from that run unless a line names another.

Fast-corner parasitics of the ECO
---------------------------------

The ECO's extraction wrote its slow file with ``adjust_rc 1.12`` and its fast
file with a second call of ``0.88 / 1.12``, on the belief that the calls
multiply. They don't: each call scales the extracted values. A test on the
top's ``core_clk`` gave 1.088 fF after 1.12 applied twice and 0.971 fF again
after 1.0, and the fifth layouts' fast file held 0.786 of the nominal
capacitance where sign-off reads 0.88. The second call now scales by 0.88.

The partition's ECO repaired a little differently with the right file::

    fifth layouts   shift: hold 0.028 ns worst, 19 hold buffers, 5 buffers on 9 nets
                    func:  setup -0.093 ns, 2 buffers
    release         shift: hold 0.034 ns worst, 21 hold buffers, 5 buffers on 9 nets
                    func:  setup -0.092 ns, 3 buffers, 1 cell resized

The top's ECO found nothing to repair in either mode (func setup +0.294 ns and
hold +0.083 ns on its own extraction) and passed the database through.

Partition views at their own corner
-----------------------------------

The routed partition's Liberty views and latency files were written on the
final stage's SPEF, which holds the nominal extraction, at every corner.
Sign-off times each corner on 1.12 or 0.88 of that capacitance.
``flow/extract_corners.tcl`` now extracts the routed partition once with the
kit's rules and the tech LEF's cut resistances, writes typ, slow and fast
files, and checks that each file's total capacitance stands at its factor. Each
view is written on its own corner's file. The core clock's latency inside the
partition (earliest, latest, middle, in ns) moved::

                  fifth layouts (nominal)      release (own corner)
    slow          1.920  2.157  2.038          1.973  2.218  2.096
    typ           1.256  1.407  1.332          1.258  1.408  1.333
    fast          0.881  0.983  0.932          0.855  0.961  0.908

The top's spine is balanced to these files, so the top was rebuilt on them. The
hand-off takes its SPEF of both levels from the same script, one file a
corner, and writes the top's Liberty of each corner on that corner's file.
Sign-off's own parasitics matched these files to print rounding on every net of
both levels (all 36,458 and 27,131 nets compared, on the fifth layouts).

Release run
-----------

``make signoff`` now runs the partition's whole run beside the top's flow and
the top's whole run beside the own checks. The partition's layout up to its
ECO was identical to the fifth layouts (``4_cts.odb`` and ``5_3_fillcell.odb``
byte for byte), as both were built at 8 threads.

Partition, ``signoff run signoff/alc_channel.toml -j 6 --record``: SIGNOFF
OPEN, 28 checks passed and mutants open (on the pending list)::

    OPEN  mutants      1 of 2 items passed, 5486 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 9202 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth layouts
     - Release
   * - Setup, func, slow
     - +0.050 ns
     - +0.051 ns
   * - Hold, shift, fast
     - +0.037 ns
     - +0.041 ns
   * - Hold, func, fast
     -
     - +0.111 ns
   * - IR drop
     - 0.09%
     - 0.089% (1.07 mV)
   * - Power, workload
     - 47.8 mW
     - 47.84 mW
   * - DRC markers
     - not finished
     - 0
   * - Utilization
     - 51.1%
     - 51.1%

The DRC took 2.5 hours of the run. Its latch-up deck (LU.c and LU.c1, flat,
one thread) alone ran over 90 minutes on the partition.

Top, ``signoff run signoff/brodnica_alc.toml -j 6 --record``, run beside the
own checks once the partition's report existed: SIGNOFF OPEN, 29 checks passed
and levels open, as the partition's report says OPEN::

    PASS  mutants      2 of 2 items passed, 4321 s
    PASS  drc          3 of 3 items passed, 3947 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail alc_channel: build/signoff/alc_channel/report.json says OPEN
    SIGNOFF OPEN brodnica_alc (not signed off): 29 passed; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth layouts
     - Release
   * - Setup, func, slow
     - +0.224 ns (``u_config/resp_valid`` to ``resp_word[8]``)
     - +0.294 ns (``u_adapt/prod_v_q`` to ``power_q[4]``)
   * - Hold, fast
     - +0.099 ns (func)
     - +0.083 ns (func and shift, ``u_adapt/u_bank1`` ``A_DIN[0]``)
   * - Core clock insertion and skew, slow
     - 3.79 ns, 0.42 ns
     - 3.80 ns, 0.38 ns
   * - Core clock insertion and skew, fast
     - 1.70 ns, 0.13 ns
     - 1.71 ns, 0.13 ns
   * - LVS
     - stopped: the partition had no report
     - passes
   * - DRC
     - not finished
     - 0 markers
   * - IR drop
     - 0.36%
     - 0.38% (4.5 mV), VSS 0.12%
   * - Mutants, block scope
     - not finished
     - 26 of 30, 19 of 20 control

A separate ``signoff run signoff/brodnica_alc.toml --only drc -j 8`` on the
same checkout and build gave ``PASS drc 3 of 3 items passed, 2184 s``, with the
partitions checked as black boxes that passed in the partition's report.

Own checks of the release build, all passing::

    flat func slow   setup +0.413 ns     flat func fast   hold +0.112 ns
    flat shift slow  hold  +0.088 ns     flat shift fast  hold +0.024 ns
    core_clk slow: insertion 3.795 ns (limit 5.1), skew 0.375 ns (limit 0.7)
    core_clk fast: insertion 1.714 ns (limit 5.1), skew 0.126 ns (limit 0.7)
    SCAN FLUSH PASS: alc_channel, 4 chains; brodnica_alc, 20 chains
    RESET XCHECK PASS: 9 outputs known in every cycle
    PASS utilization 51.1% (limit 52%), channels 29.40 to 29.84 um

Flat shift hold at the fast corner fell from +0.072 to +0.024 ns
(``scan_out[18]``), which is still met but is now the smallest margin of the
flat checks.

Not run or not finished
-----------------------

- Neither level says SIGNOFF PASS: the partition's mutants at its own scope
  (25 of 30 against 26) stay open, and with them the top's levels item.
- ``make signoff`` ended with exit status 0 after 316 minutes, its hand-off
  step included (all 14 hand-off checks pass). A sign-off verdict of OPEN
  exits 0, so the status does not show that neither level is signed off.
- CI was run once on ``c270af1`` beside the release build at the lowest
  priority and passed in 32 minutes; it was not timed on an idle machine.
