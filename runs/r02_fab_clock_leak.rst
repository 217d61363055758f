Run 02: clk_shift leaking into the functional fab domain
========================================================

The first placement of the full design (``make place``, BRANCHES = 1) reported
clk_shift paths in functional mode, with a worst slack of -509 ps and a total
of -18,273 ps.

::

    clock      period_ps    wns_ps      tns_ps stages  worst path
    clk_shift    10000.0    -509.0    -18272.9      7  u_cdc.held_error -> u_ahb_regs.rdata_q[19]

Cause. The behavioural select ``test_mode ? clk_shift : clk_fab`` was mapped to
an AND-OR cell with an extra ``clk_shift | clk_fab`` term. Case analysis on
test_mode does not block that term, so clk_shift still clocked the fab
registers. Synthesis also relaxed every clock because of the false paths, and
the timing-driven placer pulled cells toward them.

Fix. The select became kit cells behind the nlc_test_clock_mux wrapper (an
inverter and an AO22 cell), so each clock enters on its own pin and every mode
cuts the unused one.

.. list-table:: Placed timing at SS before and after the fix
   :header-rows: 1

   * - Clock
     - WNS before (ps)
     - WNS after (ps)
   * - clk_smp
     - -37.3
     - -28.9
   * - clk_acq
     - +114.6
     - +138.3
   * - clk_fab
     - +812.7
     - +826.9
   * - clk_shift (functional mode)
     - -505.5
     - no paths

The clk_smp figure after the fix is limited by the FIR product stage, which
is the next item of work.
