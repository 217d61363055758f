==============================
Seremban-NLC Release Notes 1.0
==============================

.. sectnum::

Contents
========

Release 1.0 is the nlc block at BRANCHES = 1, signed off on ASAP7 as one flat
level of 62,668 synthesized cells and 25 SRAM macros. It contains the items
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file
     - ``rtl/``, listed in ``rtl/files.f``
   * - Testbench with eleven runs, the OCC bench and the model vectors
     - ``tb/``, ``tests/cases/``
   * - Bit-exact reference model and its tests
     - ``model/``
   * - Constraints of the func, shift and capture modes, with the exception
       table
     - ``constraints/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, ECO and view scripts
     - ``flow/``, with the tool command lines in ``tools/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - The project's own checks and CI
     - ``checks/``, ``.ci/run``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Run records and the run table
     - ``runs/``

No database, GDS, netlist, SPEF or Liberty file is committed. Every view is
built from a clean checkout.

Views
=====

``make views`` builds the hand-off views from the ECO stage into
``build/views``, and ``make check-views`` checks each against the layout
(``make check-views-bad`` shows each check failing on a planted fault). ``make
signoff`` builds the layout, runs the sign-off command and then builds and
checks the views. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File in build/views
     - Check
   * - GDS, merged
     - ``nlc.gds``
     - copy of the ECO stage's GDS, which sign-off's drc and lvs read
   * - LEF abstract
     - ``nlc.lef``
     - size, pins, layers, shapes and supply pins against the DEF
   * - Timing models, func at SS, TT and FF, capture at SS and FF
     - ``nlc_func_SS.lib`` and others
     - setup, hold and clock-to-output of 17 sampled ports per model against
       the flat block with the corner's SPEF, within 1 ps
   * - Netlists, without and with physical cells
     - ``nlc.v``, ``nlc_physical.v``
     - instances and cells against the DEF
   * - SPEF of each corner
     - ``nlc_SS.spef``, ``nlc_TT.spef``, ``nlc_FF.spef``
     - routed nets present
   * - Standalone SDC of each mode
     - ``nlc_func.sdc``, ``nlc_shift.sdc``, ``nlc_capture.sdc``
     - no sourced file, every budget a number equal to the limits

Signed-off figures
==================

The figures come from run 10, ``make signoff`` on a clean checkout of commit
b80eaab with ``SIGNOFF_OPTIONS=--record`` (``runs/r10_release_signoff.rst``).
Its verdict was SIGNOFF PASS with 28 checks passed. The sign-off command with
``--release`` then ran on the same build at commit f5b2a76, which adds only
the recorded figures, and gave SIGNOFF PASS with 29 checks passed, the record
check among them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run 10
   * - Setup slack, every mode, SS with 5% OCV
     - >= 0
     - +19.7 ps
   * - Hold slack, every mode, FF
     - >= 0
     - +12.6 ps
   * - Die
     - <= 34,000 um2
     - 231.984 x 144.990 um, 33,635 um2
   * - Utilization
     - 63%
     - 63.1%
   * - Static IR drop, VDD and VSS
     - 3%
     - 2.78% and 2.45%
   * - Power at the workload, TT
     - none
     - 212 mW, 157 mW of it in the macros
   * - Coverage of lines and branches, main bench alone
     - 90%
     - 99.4% and 99.0%
   * - Mutants caught, main bench alone, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
   * - Router and DRC violations
     - 0
     - 0 and 0

Known weaknesses and listed misses
==================================

Nothing is open in ``signoff/pending``. The weaknesses below are known, and
none is hidden by a waiver.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Reason
   * - Three surviving mutants
     - ``nlc_adapt.sv`` line 786 (a bit of the conversion state stuck at 0 in
       the drain compare), ``nlc_cdc_handshake.sv`` line 230 (the idle compare
       of the smp side stuck at 1) and ``nlc_smp_regs.sv`` line 254 (the
       access condition inverted). No legal sequence at the ports was found
       that shows them within a bench run, and the bars allow them.
   * - IR drop share
     - The block uses 2.78% of the 3% limit, at the typical supply of 0.7 V.
       The drops of the block and the chip grid add, so the chip grid may
       drop only 0.22% at the workload, or the limit must be shared out
       again. At the slow corner's 0.63 V the same drop is 3.08%, and the
       drop at that corner was not computed.
   * - BRANCHES = 2 and 3
     - Only the design and bench checks run at these values (run 08 and
       ``make branches-bench``). Coverage, mutants, gate runs, equivalence and
       layout run at BRANCHES = 1 only, and both larger counts exceed what the
       sign-off command fits on one machine.
   * - Per-branch ready and busy
     - The bench cannot delay one branch, so a fault that holds one branch's
       shadow_ready high or pass_busy low is not seen (run 08).
   * - Timing models
     - The clock-to-output arcs leave out the block's 5% derate, which the
       top must apply to them as to its own cells. Pin capacitances, limits,
       power and clock-tree arcs were not compared with the layout. There is
       no model for shift mode or for capture at TT.
   * - LEF abstract
     - It blocks M1 to M9 over the whole outline and carries no antenna data.
       Whether a top's router reaches its pins was not tried.
   * - Bus column
     - The soft blockage of the column holds about 2,200 buffers and small
       gates (run 05), where the plan keeps it free of logic.
   * - Scan
     - The chain bits of each domain follow placement (*Seremban-NLC
       Interface*, section 9). The bench does not read ``scan_out``, which
       the RTL ties low. The project's scan shift check flushes every chain
       on the layout netlist.
   * - Variant design files
     - ``design2.json`` and ``design3.json`` copy ``design.json`` apart from
       the define, and nothing checks that they stay in step.
   * - Coverage exclusions
     - 17 of 683 points are excluded with reasons in ``signoff/nlc.toml``. The
       ``nlc_correct`` exclusion assumes that BRANCHES = 2 and 3 reach the
       overflow arm, which was not measured.
