First sign-off runs of both levels
==================================

The partition's whole run (``signoff run signoff/alc_channel.toml``) on its
second route passed 25 checks, among them DRC, LVS, antenna, IR (0.12%),
power (56.3 mW on the workload), electrical and gate-level simulation. It
failed four::

    fail setup/func/slow_1p08V_125C: -0.045855 ns, ch_id[0] to u_regs/table_wdata[12]
    fail hold/func/fast_1p32V_m40C: -0.030214 ns, u_gain/out_iq[16] to u_delay_line/u_sram/u_macro/A_DIN[20]
    fail output_hold/shift/fast_1p32V_m40C: -0.21761 ns, u_lane_rx/capture_iq_q[2] to scan_out[3]
    fail lines: 69.25 % (at least 90)
    fail all: 63.333 % (at least 85), 19 of 30 caught

Coverage and mutants count only ``dut.u_ch0`` at this level, and the block
bench spreads its gain-step sweep over four channels. The ``record`` check
wants a run with ``--record``, which has not been made.

The top's whole run on its first layout failed structure, equiv and rtl: the
scan-port buffers made at the top moved each ``scan_out`` port to a new net, the
old net kept the port's name, and the netlist joined the two into a loop with
two drivers. Its scan inputs also ran up to 3.5 mm from one small buffer
(5.2 ns slew). The top now buffers each scan port at both ends and leaves the
port on its own net (``flow/brodnica_alc/scan_ports.tcl``). The same run passed
bench, coverage, mutants, gatesim, power and IR, and its DRC decks were still
running when the session ended.

On the top's second layout, ``signoff run --only`` with every layout and timing
check passed 15, structure and equiv among them, and failed three::

    fail setup/func/slow_1p08V_125C: -1.4268 ns, u_config/access_write_q to u_config/resp_word[9]; 65 of 6262 endpoints
    fail capacitance/func/slow_1p08V_125C: u_adapt/u_bank1/u_macro/A_DOUT[13] 86.82 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 155.73 ps (at most 150), dsk_delay_q[11]/CLK

The project's own checks on the final databases: every chain of both levels
flushes, the lane trees and the Gray buses meet their limits, the core tree
reaches 4.99 ns with 0.90 ns of skew at the slow corner (skew over 0.7 ns),
flat timing misses setup by 0.85 ns in func at the slow corner, and the
partition's utilization, counted as cells and SRAMs over the core, is 53.3%.

.. list-table::
   :header-rows: 1

   * - Run
     - setup (ns)
     - hold (ns)
     - IR drop
   * - partition, whole run
     - -0.05
     - -0.22
     - 0.12%
   * - top, second layout, layout and timing checks
     - -1.43
     - -0.03
     - 0.44%

Not run: the top's DRC on either layout to its end, and a run with ``--record``.
