Run 08: the bench at BRANCHES = 2 and 3
=======================================

The specification accepts 1 to 3 filtered branches, and sign-off had built
the bench only at the default of 1. In this run the design and bench checks of
the sign-off command ran at each value on the RTL as committed, with the
testbench reading the branch count from the ID register and loading the model
results of that count (``tests/cases/b1`` to ``b3``).

Variant configuration
---------------------

The bench must not override the design's parameters, and the sign-off
configuration has no key for a top parameter. Its design description accepts
``defines``, so the default of BRANCHES in ``rtl/nlc.sv`` is now taken from the
define NLC_BRANCHES, or 1 where it is not given. This is the only RTL change,
and it was made because the BRANCHES range must be run in sign-off. Synthesis
sets BRANCHES as a parameter and was not affected: at BRANCHES = 1 the netlist
before and after the change is the same byte for byte (64,415 cells).

``design2.json`` and ``design3.json`` equal ``design.json`` apart from
``"defines": {"NLC_BRANCHES": N}``. The design line of ``signoff/nlc.toml``
names ``design$branches.json``, with ``branches`` empty by default, so the
plain configuration still reads ``design.json`` under the name nlc. The
variants run as follows:

::

    signoff run signoff/nlc.toml -D branches=2 --only design,bench -j 3 --out build/signoff/branches_2
    signoff run signoff/nlc.toml -D branches=3 --only design,bench -j 3 --out build/signoff/branches_3

``make branches-bench`` (``signoff/variants.mk``) runs both, one after the
other. It fails unless each exits 0 and both check lines read PASS. A variant
with no description (``BRANCHES_VARIANTS=4``) made the sign-off command exit 1
and the target fail, as it must.

Bench results
-------------

Every check passed at each value. The plain configuration at BRANCHES = 1 gave
the same items, texts and bench figures as before the change::

    BRANCHES=2  PASS  design  14 of 14 items passed, 62 s
                PASS  bench   17 of 17 items passed, 153 s
    BRANCHES=3  PASS  design  14 of 14 items passed, 59 s
                PASS  bench   17 of 17 items passed, 156 s

The table below gives the wall time of each bench run in Verilator, from the
last run of each value on the same RTL and bench (folders ``branches_1``,
``branches_2`` and ``branches_3``, three threads).

.. list-table:: Bench run times (s)
   :header-rows: 1

   * - Run
     - BRANCHES = 1
     - BRANCHES = 2
     - BRANCHES = 3
   * - workload
     - 0.09
     - 0.15
     - 0.22
   * - gaps
     - 0.07
     - 0.12
     - 0.19
   * - capture_gaps
     - 0.54
     - 1.15
     - 1.31
   * - adapt
     - 1.77
     - 2.34
     - 3.25
   * - swap_window
     - 2.38
     - 4.03
     - 4.80
   * - limits
     - 0.38
     - 0.80
     - 1.15
   * - cal
     - 0.24
     - 0.58
     - 0.83
   * - resets
     - 1.16
     - 1.25
     - 2.84
   * - ahb
     - 0.06
     - 0.15
     - 0.22
   * - occ
     - 0.04
     - 0.05
     - 0.03
   * - cancel
     - 2.47
     - 3.04
     - 3.71
   * - Total
     - 9.2
     - 13.6
     - 18.5

Earlier runs at each value, with an earlier version of the bench, took
13.4 s, 19.3 s and 24.9 s in all. Every total is inside the 40 s that the
bench is allowed. One ``make branches-bench`` took 318 s, most of it in the
two builds of the bench.

Branch sensitivity
------------------

To see that the bench judges every branch and not only branch 0, a copy of the
top level with faults in the last branch was built outside sign-off at each
value, and every run was repeated with each fault. The faults were not kept.
The table below lists the runs that failed.

.. list-table:: Runs that fail with one fault in the last branch
   :header-rows: 1

   * - Fault
     - BRANCHES = 2
     - BRANCHES = 3
   * - None
     - none
     - none
   * - Estimate, bit 0 of lane 0 inverted
     - 10 of 11 (all but ahb)
     - 10 of 11 (all but ahb)
   * - State read-back, bit 1 inverted
     - adapt, swap_window, limits, cal, resets, ahb
     - the same six
   * - Calibration load data, bit 2 inverted
     - workload, gaps, swap_window, cal, resets
     - the same five
   * - Error sample into adaptation, bit 0 inverted
     - adapt
     - adapt
   * - Shadow ready held high
     - none
     - none
   * - Pass busy held low
     - none
     - none

Every branch starts its pass and its conversion on the same signal, and the
block uses shadow_ready only as the AND over the branches and pass_busy only
as the OR. Holding the last branch's flag high (shadow ready) or low (pass
busy) can show only where that branch finishes after the others. No run gave
such a case, and the bench has no means to delay one branch, so these two
faults stay unseen.

Synthesized cells
-----------------

The RTL was synthesized at each value with the run 01 settings, into
``build/branches_var`` (three threads). The counts are given in the table
below, beside those of run 01, which came from an earlier RTL.

.. list-table:: Synthesized cells by branch count
   :header-rows: 1

   * - BRANCHES
     - Cells, run 01
     - Cells
     - Logic without buffers
     - Registers
     - Macros
     - Synthesis time
   * - 1
     - 64,694
     - 64,415
     - 64,229
     - 11,954
     - 25
     - 76 s
   * - 2
     - 117,497
     - 116,391
     - 116,103
     - 20,214
     - 26
     - 130 s
   * - 3
     - 171,631
     - 172,695
     - 172,344
     - 28,474
     - 27
     - 174 s

Not run
-------

At BRANCHES = 2 and 3 only the design and bench checks were run. Coverage,
mutants, gate simulation of the bench, equivalence, layout and the timing,
power and physical checks were not, and no layout was made at either value.
Both counts lie above the roughly 110,000 synthesized cells that the sign-off
command fits in one level on this machine. The coverage exclusion for the
branch-sum overflow in nlc_correct assumes that BRANCHES = 2 and 3 reach that
arm, and this run did not measure it. The OCC bench instantiates the two
OCCs alone, so it does not depend on BRANCHES and is not part of these
checks.
