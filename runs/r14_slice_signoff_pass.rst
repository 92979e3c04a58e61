Run 14: the slice's whole sign-off passes
=========================================

The slice layout of run 10 went through the whole sign-off again on commit
99324df, once the bench, the slice's own extra bench and the stuck-bit plant
in the SRAM models were finished. Nothing in the slice's layout changed since
run 10. The run took 20 minutes and ended::

    PASS  gatesim      24 of 24 items passed, 1061 s
    PASS  power        3 of 3 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 1121 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Run 10's whole run had failed on the bench items alone (a workload run below
its intake rate, gate-level runs of an unfinished bench, and a stuck bit that
the flattened netlist did not plant). Those were fixed in the RTL (IN_FLIGHT
34), the bench and the SRAM models, not in the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 14
   * - verdict
     - FAIL (bench, gatesim, coverage, mutants, power, ir, record)
     - PASS
   * - setup, SS / hold, FF
     - +210.0 / +11.2 ps
     - +210.0 / +11.2 ps
   * - clock skew, slew at TT
     - 14.9 ps, 27.0 ps
     - 14.9 ps, 27.0 ps
   * - power, drop at the workload
     - not measured
     - 31.4 mW, 0.18%
   * - coverage, lines / branches
     - not measured
     - 100% / 100%
   * - DRC windows judged
     - 44 of 216
     - 44 of 216 (the same draw)

The DRC deck still samples 44 of the 216 windows on each run; earlier runs
with other seeds covered about 132 of them, all clean. The whole die has not
been checked in one run.
