Run 11: static drop at SS, SRAM clock gates and the supply mesh
================================================================

The locked limits now take power and static drop at the slow corner (SS,
0.63 V, 100 C). The sign-off command's power and drop checks on the layout of
release 1.0 (a clean checkout of f889a64) failed there:

::

    fail drop/VDD: 3.0708 % (at most 3), 19.3 mV at sram_clock_buffer6761 (68.472, 143.37)
    note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
    figures: power_mw=203.05

VSS passed at 17.2 mV (2.72 %). This run found the cause, changed the RTL and
the grid, and judged each step at global route and by the command's power and
drop checks (``--only power,ir``) before the release run (run 12).

Cause
-----

The power report gave 157 mW of the 203 mW to the 25 macros. Their Liberty
gives the clock pin 1.345 pJ on each edge whether ``ce_in`` is high or not, and
every macro was clocked in every clk_smp cycle: 4.04 mW each, 101 mW in all,
97 mW of it in the 24 capture macros. The instance report showed that the
workload of the bench never enables a capture macro, so all of that clock
energy was drawn by idle macros. The map (``runs/ir_r11_release_1_0_VDD.png``,
red at 12.6 mV) had 12 to 19 mV in both capture rows and their channels, 6 to
7 mV in the lane band and 4 to 5 mV at the east edge. The current path ran
through M8 straps 21.6 um apart and M7 straps 21.6 um long between M8
crossings. In the current file of run 10 (typical corner) the M8 segments
next to the worst macro carried 2 to 5 mA.

.. image:: ir_r11_release_1_0_VDD.png

Fixes
-----

1. Each SRAM wrapper clocks its macro through ``nlc_icg``, opened by the
   registered access enable, with ``scan_en`` as test enable. The clock tree
   stage hangs each gate on the register tree in place of the leaf buffer at
   the macro clock pin. The capture-mode bound on ``scan_en`` and its hold
   exception now also name the gates' test enables.
2. The M8 and M9 mesh was drawn at 10.8 um per net instead of 21.6 um, which
   halves the M8 spans and the M7 spans between M8 crossings and doubles the
   supply pins. Both layers lie above the top signal layer M7.
3. The first trial kept the RTL's ICGx2, which took 88 to 94 ps at SS to drive
   the 25 fF clock pin. The macro clocks then arrived at 299 to 316 ps, against
   248 to 263 ps at the registers that read them. The layout now sizes the
   gates to ICGx8DC (SLVT), 32 to 36 ps, and the macro clocks arrive at 244 to
   270 ps, against 248 to 281 ps at the enable and read data registers
   (OpenSTA on the ECO layout with its SPEF, func mode, SS with the derate).

Results
-------

The three layouts were built with the flow at NUM=8 (gates only at NUM=6)
from the same synthesis. Power and drop are the command's (``--only power,ir``
for the first two, the full run for the third, whose layout is byte for byte
that of run 12).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Release 1.0
     - Gates only
     - Gates, ICGx2, mesh
     - Gates, ICGx8DC, mesh
   * - Setup, func clk_smp, SS, global route
     - (run 10)
     - +13.4 ps
     - +13.1 ps
     - +13.2 ps
   * - Setup, func clk_smp, SS, ECO stage
     - +19.7 ps (sign-off)
     - +18.8 ps
     - +11.5 ps
     - +16.2 ps
   * - Global route overflow after repair
     - 0
     - 0
     - 0
     - 0
   * - Signal tracks taken by the grid change
     - 
     - none
     - none
     - none
   * - Power at SS (workload)
     - 203.1 mW
     - 102.4 mW
     - not run
     - 104.0 mW
   * - Macro clock pin power
     - 101.0 mW
     - 0.01 mW
     - not run
     - 0.01 mW
   * - Static drop VDD
     - 19.35 mV, 3.07 %
     - 10.29 mV, 1.63 %
     - not run
     - 8.92 mV, 1.42 %
   * - Static drop VSS
     - 17.15 mV, 2.72 %
     - 9.78 mV, 1.55 %
     - not run
     - 7.88 mV, 1.25 %

The sign-off timing of the trial with ICGx2 and the mesh passed every slack
item (54 of 54) before that run was stopped in favour of the resized gates.
The equivalence proof of the ECO netlist with ICGx8DC against the RTL passed
(exit 0, 25 boxes, 35 s), and its planted fault failed as it must.

Gating alone brought VDD from 3.07 % to 1.63 %, under the block's own share
of 2.0 %. The map then showed its worst points in the 8 um channels between
capture pairs and along the north and south edges (9 to 10 mV), with 5 to
7 mV in the lane band. The finer mesh brought the lane band to under 5 mV and
the worst point to 8.9 mV, in a channel of the north row at (122.8, 133.1).
The channels' own cells and their M1 and M2 rails, which run only 8 um
between macro halos, now set the worst drop. M5 and M6 straps over the
capture rows were not added, since the drop is within the share.

The workload run of the bench enables no capture macro and the calibration
macro in about 0.15 % of cycles. The adapt run captures and passes four
times, so the same checks were run on it as well
(``signoff/nlc_adapt_power.toml``, ``make signoff-adapt-power``) on the
layout with ICGx8DC and the mesh:

::

    PASS  power        6 of 6 items passed, 1013 s
    PASS  ir           2 of 2 items passed, 1310 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
    figures: power_mw=106.58

Its capture macros drew 2.15 mW of clock pin power (access share 0.022), and
the drop was 9.00 mV (1.43 %) on VDD and 8.01 mV (1.27 %) on VSS, at the same
place in the north row as on the workload run.

Not checked
-----------

- The static analysis takes the mean power of a whole run. The drop over the
  1,024 cycles of a capture alone, with one bank of each row clocked, was not
  taken; by the specification's table such a bank draws three times its
  idle current.
- The macro power is the fakeram Liberty's plus the specification's assumed
  2 mW and 5 mW, so the drop is taken on more macro current than the
  specification assumes.
