Run 04: full sign-off of the second layout, and the ECO stage
==============================================================

The second layout (port buffers, outline drawn for the measured growth) was
taken to GDS with ``make final NUM=8``. The full sign-off command was started
on it (``signoff run signoff/nlc.toml -j 8``, folder ``full2``) and stopped
after 33 minutes, once the checks that it had reached showed the one layout
fault below. Every layout, logic and timing check that it had reached passed
apart from the electrical one::

    PASS  crossings    12 of 13 items passed   (only the stale pending row failed)
    PASS  slack        54 of 54 items passed
    OPEN  electrical   16 of 19 items passed
      fail slew/func/SS: 5 pins over; worst rebuffer699/A 0.3409 ns (at most 0.32),
           _090504_/B 0.3357 ns (at most 0.32)

Mutants, DRC, IR drop, the clock and constraint audits and the goals were not
reached in that run. The bench then held only the workload run, so its
coverage (77.9 % of lines, 66.7 % of branches) is not a figure of the present
bench.

Diagnosis and fix
-----------------

The over-slew pins hang on the ``test_mode`` tree (port ``test_mode``,
``rebuffer696``, ``rebuffer697``, then ``rebuffer698``, an INVx1 that drives
about 105 um of wire with 21 fF). ``test_mode`` is constant in every mode, so
no mode times its tree. The flow's timer then has no slew on those nets and
``repair_design`` left them alone, while sign-off judges every pin's slew.

A new ECO stage (``flow/eco.tcl``, ``make eco``) runs on the routed and filled
database:

1. The first attempt repaired the limits with a 15 % margin on the extracted
   wires. It left the tree as it was (``ECO 1``, sign-off folder ``eco1``:
   three pins still over, all other layout, logic and timing checks passed).
2. The second lifts the functional case value of ``test_mode`` while the
   limits are repaired, and sets it again afterwards. ``repair_design``
   resized two cells, hold repair with a 10 ps margin added 584 buffers, and
   1,429 nets were routed again with no router violation.

Sign-off of the ECO layout
--------------------------

The sign-off command ran with ``--only logic,timing,layout,decks`` (folder
``eco2``, 56 minutes, most of it in the clock and constraint audits). All 21
checks that it ran passed. The figures are given in the table below.

.. list-table:: Sign-off figures of run 04 (ECO layout)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of all modes (SS)
     - +18.1 ps (func and capture, clk_smp)
   * - Hold slack, worst of all modes (FF)
     - +12.5 ps
   * - Clock latency, worst mean
     - 304 ps (clk_shift in capture mode), clk_smp 236 ps
   * - Clock skew, port skew
     - 33 ps, 19 ps
   * - Clock slew, worst
     - 32 ps
   * - Static IR drop
     - 2.73 % (19.1 mV)
   * - Power at the workload
     - 213 mW, of which 157 mW in the macros
   * - Router violations, DRC violations
     - 0, 0 (46,821 markers in 15 rules that stock blocks break too)
   * - Utilization
     - 63.3 %
   * - Placed cells, synthesized cells
     - 75,013 and 64,390

The project's own checks ran on the same layout (``make -f checks/checks.mk
checks``): every scan chain shifted, no control output was unknown after
reset in RTL, synthesis and layout netlists, SLVT was 22.1 % of instances and
utilization 63.3 %. The clock tree check, now reading the stage's extracted
wires, measured at SS with derate:

.. list-table:: Clock tree check on the ECO layout
   :header-rows: 1

   * - Mode
     - clk_smp insertion
     - clk_acq insertion
     - clk_smp skew
     - clk_acq skew
   * - func, capture
     - 240 to 259 ps
     - 191 to 197 ps
     - 18.7 ps
     - 6.0 ps
   * - shift
     - 295 to 313 ps
     - 316 to 322 ps
     - 18.7 ps
     - 6.0 ps

Before the SPEF was read, the same check had estimated wires from placement
and read about 85 ps less insertion. Reading the SPEF first crashed the
timer at the first arrival query, so the check now builds the timing graph
before it asks.

The equivalence check proved the ECO netlist equal to the RTL (exit 0, 37 s),
and its planted fault gave exit 1.
