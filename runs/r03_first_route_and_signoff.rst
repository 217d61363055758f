Run 03: first routed layout and sign-off of logic, timing, layout and decks
===========================================================================

The full design (BRANCHES = 1) was taken from synthesis to GDS with
``make final NUM=8`` in 11 minutes (synthesis 229 s, floorplan 9 s, placement
35 s, clock trees 241 s, routing and final 140 s). The sign-off command was
then run with ``--only logic,timing,layout,decks``.

The flow's own timing, with extracted parasitics, met setup and hold in all
three modes at both corners. Global routing had no overflow and the router
left no violation. Sign-off gave the figures below.

.. list-table:: Sign-off figures of run 03
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of all modes (SS)
     - +22.4 ps
   * - Hold slack, worst of all modes (FF)
     - +8.2 ps
   * - Clock latency, mean
     - 313 ps
   * - Clock skew
     - 32 ps
   * - Static IR drop
     - 2.82 % (19.7 mV)
   * - Power at the workload
     - 213 mW, of which 157 mW in the macros
   * - Router violations, DRC violations
     - 0, 0
   * - Utilization
     - 66.7 %

Two checks failed::

    FAIL  crossings    8 of 13 items passed
      fail unlisted/func: 29 crossings with no [[crossing]] entry: ... to scan_out[19] (clk_shift) ...
      fail other/smp_data: ... matches no crossing that an earlier entry has not taken
      fail synchroniser/scan_en: ... matches no crossing that an earlier entry has not taken
    FAIL  electrical   18 of 19 items passed
      fail port_buffers: 571 ports meet logic with no buffer or pad between: acq_bus_in[0], ...

Diagnosis and fixes.

- The scan chain tails reach scan_out, which is timed against clk_shift, in
  functional and capture mode. The tester reads scan_out only while the
  chains shift, so these paths got one crossing entry of scheme ``other``
  with that reason.
- The shift-mode entry for the functional inputs and the capture-mode
  synchronizer entry for scan_en matched nothing, because sign-off does not
  search shift mode and holds scan_en at 0. Both entries were removed.
- The acquisition bus ports met their registers directly. The placement stage
  now buffers every switching port before repair.
- The utilization of 66.7 % after routing exceeded the 63 % target, because
  repair, the clock trees and about 5,000 hold buffers added 11 % to the
  standard cell area. The outline is now drawn for that growth. A trial run
  (``BUILD=build/flow_u``) routed at 62.8 % with clk_smp setup slack of
  +18.3 ps at SS and hold slack of +9.1 ps at FF.

The bench, gate simulation, coverage and mutants were not part of this run.
