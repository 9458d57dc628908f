Hop-input hold, the rail south of the banks, and the ECO stage
=============================================================

Both levels were rebuilt from the floorplan, since the reset exceptions' comments
moved in both levels' constraints. The ECO stage is now in the chain between
detailed routing and the final database. The figures below come from that build
unless a section names another.

Hop-input hold in the partition
-------------------------------

The fourth layout's partition failed hold on its hop inputs at the fast
corner::

    dn_in_addr[2]  u_regs/dn_addr[2]    -0.0334  (func)   -0.1090  (shift)
    up_in_cap_mark u_regs/up_cap_mark   -0.0002  (func)   -0.0758  (shift)
    up_in_cap_fb[3], dn_in_addr[8]                         -0.072, -0.056 (shift)

The flow had met these after the tree. In the test-mode repair the path from
``dn_in_addr[2]`` had two delay cells and +0.18 ns. Setup repair after global
routing then took ``u_regs/hold5040`` out again. That repair removed 140
buffers and reads setup about 0.6 ns worse than extraction does, and sign-off
then gave the path +1.11 ns of setup with one delay cell. Hold repair after
global routing sees only func, and only to its 0.05 ns margin.

The hop inputs ``dn_in_*`` and ``up_in_*`` now get 0.15 ns more hold budget in
the flow (``flow/alc_channel/margins.sdc`` and ``test.sdc``). The scan outputs
get a 0.6 ns hold budget in func as well, since shift gives them 0.5 ns and the
repair after global routing sees func alone. Hold buffers: 1,029 after the
tree (917 before) and 376 in the shift repair (367).

Rail south of the snapshot banks
--------------------------------

The top's VDD drop of 2.63% sat on the rail at y = 3666.6 um, the top rail of
the last cell row below the banks. That rail had vias to TopMetal1 only at
the four straps west of the banks, against 25 on the rows below::

    rail y (um)   3643.7  3651.3  3658.8  3666.4  3673.9 ...
    rail vias         25      25      25       4       4

The banks' grid has a halo of 20 um. Its south edge, 0.18 um above the
rail, took the rail's vias with it. The halo's south edge now stands in the
middle of the first row that the placement blockage covers (18.51 um here), and
a trial grid on the fourth floorplan gave that rail its 25 vias. The run's
``pdn:`` line gives the figure.

ECO stage
---------

``flow/eco.tcl`` stopped in detailed routing with DRT-1010 on wires that begin
at off-track pins (SRAM pins at y = 148.18 um and ports at the edge)::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(808.8, 0.42)
        end=(807.84, 33.6), layer Metal2 on net dn_out_data[7]

None of the named nets had been touched, and their stored wires decode into
orthogonal segments only (an odb wire decoder over every net of the top found
none). The cause was the extraction in the same session, which reorders the
stored wires. A database written after an extraction in the same session
also lost the router's minimum-area patches. On the fifth top, where the ECO
had only passed its database through, sign-off's routing check found 8,810
Metal2, 800 Metal3 and 267 Metal4 ``Min_Area`` misses.

The stage now runs in two sessions for each mode. ``flow/eco_extract.tcl``
extracts with the kit's rules and writes one file with 1.12 times the
capacitance for the slow corner and one with 0.88 times for the fast corner,
as sign-off reads the nominal rules. ``flow/eco.tcl`` reads those files and
repairs. With no miss it copies its input file unchanged. Shift goes first
(hold and design rules) and func last (setup, hold and design rules). Only new
and resized cells move, and only the nets whose pins changed are routed again.

On a copy of the fourth partition, the shift session (extraction in the same
session, before the split) took hold from -0.089 to +0.043 ns with 30 new
cells and 60 nets routed again. It met DRT-1010 on 16 untouched nets, and they
were routed again after their wires were taken away. On the fifth partition,
with the split sessions, no DRT-1010 came:

=========================================  ==========================  =====================
Partition ECO, fifth layout                shift                       func
=========================================  ==========================  =====================
before (ECO's extraction)                  hold +0.028 ns,             setup -0.093 ns
                                           scan_in_buffer_3 350 fF
repair                                     5 buffers, 19 hold buffers  2 buffers, 1 resized
nets routed again                          47                          11
DRT-1010                                   none                        none
=========================================  ==========================  =====================

The ECO's extraction agrees with sign-off's on these paths. A sign-off run on
the partition as it stood before the ECO (from a database written after an
in-session extraction, so its routing was not judged) gave -0.089 ns on the
same setup path and 350 fF on the same pin.

Partition mutants
-----------------

The partition's own scope still catches 25 of 30 mutants against 26. The
survivors were looked at again with the bench:

- ``backlog_change[4]`` stuck at 0 sits on the stall branch of the backlog
  sum only (``mutated.v`` of the run masks the bit on the ``- 1`` adder). The
  bench run ``lanes`` lowers a running lane's delay three times, and clearing
  the bit on every branch fails that run with 138 errors from edge 30,515
  (``ch0 frame 120 status bits 00001, expected 00011``). The drawn mutant needs
  a second apply on one lane while stall cycles from the first are still owed,
  at most 10 cycles later. The interface changes a lane's delay once per lane
  marker, 256 slots apart, and a probe in a scratch copy of the RTL counted no
  apply during a stall in any of the twelve runs.
- ``u_cubic.forward`` stuck at 0 makes a coefficient write that meets the
  canceller's read of the same entry land one cycle later. The bench's check of
  write-first timing per partition catches it in one copy, but at this scope
  every copy changes alike, and the interface gives no write latency.
- ``read_en``, ``out_iq`` and ``stage2_q`` without reset are loaded from reset
  registers on the first clock edge while the two-stage reset synchronizer
  still holds their domain.

Each is listed in ``signoff/pending`` with this argument. The bench was not
changed.

Setup at the top
----------------

On the fifth top, before the ECO could see it, sign-off's ``--only slack``
found the configuration response again::

    fail setup/func/slow_1p08V_125C: -0.11831 ns, u_config/wait_resp_q to u_config/resp_word[8]
      1  177.3923  2.3926  1.9745  10.2793 v u_config/_1523_/Y (sg13g2_nand3_1)

One ``sg13g2_nand3_1`` drove 177 fF at a 2.39 ns slew, which the kit's own
slew limit allows, and took 1.97 ns of the path. The top's flow constraints now
give design repair a data slew target of 1.5 ns (``flow/brodnica_alc/flow.sdc``).
At placement that put 2,569 buffers on 505 nets. The path is still the top's
worst in ``core_clk``, now at +0.224 ns: the ``nand3_1`` drives 66 fF and a
``buf_4`` carries the long wire. Its launch register ``resp_valid`` still drives
194 fF (0.74 ns), so ``u_config`` stays spread out, and its placement was not
changed.

Results
-------

The whole runs of this build had passed the items below when the figures
landed. Their DRC decks were still running, so no ``--record`` row exists for
them yet.

=========================================  ====================  ====================
Item                                       before (fourth)       after (this build)
=========================================  ====================  ====================
partition setup / hold                     +0.140 / -0.109 ns    +0.050 / +0.037 ns
partition electrical                       pass                  pass
partition LVS, power                       pass                  pass
top setup / hold                           +0.023 / +0.066 ns    +0.224 / +0.099 ns
top electrical, clocks                     pass                  pass
top IR drop (VDD)                          2.63%                 0.36%
flat shift hold, slow / fast               -0.011 / +0.033 ns    +0.206 / +0.072 ns
flat func setup (slow) / hold (fast)       +0.129 / +0.094 ns    +0.410 / +0.109 ns
core clock insertion / skew, slow          3.77 / 0.33 ns        3.79 / 0.42 ns
core clock insertion / skew, fast          1.72 / 0.14 ns        1.70 / 0.13 ns
partition utilization                      51.0%                 51.1%
=========================================  ====================  ====================

The partition's IR (0.09%), routing rules, coverage and gate-level simulation
pass, and its mutants stay open on the pending list. The top's IR (0.36%),
power, coverage, routing rules and gate-level simulation pass. Its LVS stops
with "nothing shows that this macro is clean: give its SPICE as netlist, or
give its gds and sign that off first", since the partition's run had not ended.
Not finished: DRC at both levels and the top's mutants. ``make handoff`` was
not run.
