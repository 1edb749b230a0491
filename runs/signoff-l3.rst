signoff-l3: first whole sign-off run
====================================

``signoff run signoff/crimper_bpp.toml -j 12 --record`` ran on the routed database of
route-l3 (commit 7463c30; configuration of 7c4751b) in both modes and at SS, TT and FF.
It took 22 minutes, most of it in the IR-drop, RTL and mutant checks.

::

   SIGNOFF FAIL crimper_bpp (not signed off): 26 passed; failed: rtl, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +40.4 / +157.5 / +222.4 ps
   * - hold slack, func, SS / TT / FF
     - +37.9 / +22.6 / +2.3 ps
   * - setup slack, shift, SS
     - +177.5 ps
   * - core clock latency, skew (sign-off's clocks check, registers only)
     - 267.7 ps, 41.9 ps; port skew 18.9 ps
   * - clock slew at the registers, TT
     - 32.8 ps
   * - power on the workload, SS
     - 61.5 mW, of which 38.9 mW memories and 6.0 mW clock
   * - static IR drop
     - 1.14% (7.2 mV)
   * - placed cells, cell area, utilization
     - 91,318, 12,782 um2, 58.5%
   * - wire length
     - 406,911 um (M2 106k, M3 163k, M4 104k, M5 16k, M6 18k, M7 0.2k)
   * - DRC
     - no marker beyond the 19 rules that stock blocks break (39,868 such markers);
       the deck ran on 61 of 304 windows
   * - report cycles
     - 3,283 against 3,422

The memory timing and power rest on the kit's typical-only ``fakeram7_256x32`` views
(derated by 10% for timing, plus 1.5 mW each for power), so those figures are estimates.

Failures and what followed
--------------------------

rtl::

   fail registers: 143 of 10233 registers' next states differ from the RTL:
   g_lane[0].u_lane.correlation_high_q[1][0], ...

Synthesis packs each lane's eight 9-bit correlation registers
(``correlation_high_q``, ``correlation_low_q``, ``correlation_carry_q``) into two
vectors of four, so the netlist's ``correlation_high_q[1][0]`` is the RTL's fifth register
and not its second. The check paired them by name. The equivalence check of the final
netlist against the synthesized one passed, and the bench passed on both netlists from
four starts (gatesim), so the netlist behaves as the RTL on every run. The configuration
now lists these registers under ``[[retimed]]``, which leaves what they feed to the
random runs. The rtl check alone then passed (run signoff-rtl, commit 8c1f5be)::

   PASS  rtl          7 of 7 items passed, 369 s
     note: not a full proof: 2 of 30386 compare points rest on 20000 random cycles
     (u_packet.parse_word_q[27], u_packet.grant_err_q[2])

electrical::

   fail slew/func/FF: 14 pins over; worst u_sequencer.rmem_addr[6]/SE 0.331 ns (at most 0.32)
   fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], ...

The 14 pins are on one ``scan_en`` net (a BUFx12f with 66 loads) whose routed RC exceeded
the global-route estimate. The scan ports have no buffer because the flow buffers the
ports before the chains are stitched, so each ``scan_out`` sits on the last flop's
functional net. Both are for an ECO on the routed database.

Not judged by this run: a hardened level (none), faults (none listed), the committed views
(no ``[[rebuilt]]`` entry yet), and the record, which this run wrote.
