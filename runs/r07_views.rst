Run 07: hand-off views of the ECO layout
========================================

``make views`` writes the views that chip integration takes (GDS, LEF
abstract, timing models, netlists, parasitics and standalone constraints)
from the ECO stage into ``build/views``, and ``make check-views`` checks each
of them against the layout. This run took the ECO layout of run 05 as it was,
through ``VIEWS_LAYOUT`` set to a link to ``build/flow/eco``, because comment
edits in ``flow/settings.tcl`` and ``rtl/nlc.sv`` since then change the
content stamps of the flow, and make would otherwise have built the layout
again first. The mode constraints were those of the working tree at the time.
Four sessions ran side by side with one thread each (``VIEWS_JOBS = 4``)::

    make views         VIEWS_LAYOUT=build/views/layout NUM=4    2 min 28 s, exit 0
    make check-views   VIEWS_LAYOUT=build/views/layout NUM=4    5 min 38 s, exit 0
    make check-views-bad VIEWS_LAYOUT=build/views/layout NUM=4  1 min 4 s, every check failed its fault

Views
-----

The views, their sizes and the wall time of each step are listed in the
table below (``build/views/views.rpt``). Steps of one kind ran side by side,
so the times do not add up to the total.

=====================  ================================  =======  =======
Step                   Files                             MB       Seconds
=====================  ================================  =======  =======
GDS                    ``nlc.gds``                       117.7    0
LEF abstract           ``nlc.lef``                       0.2      2
Netlists               ``nlc.v``, ``nlc_physical.v``     45.4     3
Parasitics             ``nlc_SS/TT/FF.spef``             376.8    91
Constraints, func      ``nlc_func.sdc``                  2.3      15
Constraints, shift     ``nlc_shift.sdc``                 0.3      11
Constraints, capture   ``nlc_capture.sdc``               4.1      16
Model, func SS         ``nlc_func_SS.lib``               4.1      18
Model, func TT         ``nlc_func_TT.lib``               4.2      24
Model, func FF         ``nlc_func_FF.lib``               4.2      28
Model, capture SS      ``nlc_capture_SS.lib``            4.1      25
Model, capture FF      ``nlc_capture_FF.lib``            4.2      21
=====================  ================================  =======  =======

The GDS is a copy of the merged layout. The abstract blocks M1 to M9 and the
implant layers over the whole outline, as the stock flow writes a block's
abstract, and carries the 1,582 signal pins on M4 to M7 and VDD and VSS as
eleven M9 straps each. The plain netlist leaves out the 382,984 fill and tap
cells (FILLER, FILLERxp5, TAPCELL; the layout has no decap or end cap cell)
and equals ``eco/nlc.v``. The physical netlist holds all 458,022 instances
with their supply connections.

The parasitics are extracted from the DEF by OpenROAD with the kit's rules and
the via resistances of the kit's RC settings, as sign-off extracts them. The
kit has one set of rules, so one extraction serves SS, TT and FF, and the
three files are equal. Apart from the date line, the file equals sign-off's
``parasitics/SS.spef`` of run 05 (folder ``full3``).

Each standalone SDC is the mode SDC read in a session at SS with the
extracted wires and written again by ``write_sdc``. A port budget then stands
as a number against the clock pin of the port register nearest to the mean
arrival (``-reference_pin``), and no file is sourced. Each timing model is
written in a session with one corner loaded, from a copy of the mode's
standalone SDC without ``set_driving_cell`` (``run/nlc_MODE_undriven.sdc``).

Checks
------

The checks and their results are listed in the table below.

.. list-table:: Checks of run 07
   :header-rows: 1

   * - Check
     - What is compared
     - Result
   * - LEF
     - Size, pin names, directions, uses, layers and shapes, supply pins,
       obstructions on M1 to M7 and on the grid's layers (M1, M2, M5 to M9),
       against the DEF
     - pass
   * - Netlists and parasitics
     - Instances and cells of both netlists against the DEF's components, and
       the 80,752 routed nets in each SPEF
     - pass
   * - Constraints
     - No ``source``, every port delay a number, the budgets equal to the
       limits' port table (3,018 in func, 130 in shift, 3,148 in capture)
     - pass
   * - Timing models
     - 17 sampled ports of each model against the flat block, tolerance 1 ps
     - pass

For the timing models, sta times the flat block (plain netlist, the corner's
SPEF, the same SDC copy with its port delays taken off) and the model in a
top with one instance of it (the clock, uncertainty, load, case and derate
commands of that SDC). Each sampled port is timed alone from its clock port
edge with no budget, and only within its clock and the clocks generated from
it. An input gives its setup (period less the setup slack) and hold (less the
hold slack), both with the clock uncertainty, and an output gives its late and
early arrival. The largest differences are listed in the table below.

============  =========  =================================================
Model         Largest    Where
============  =========  =================================================
func SS       0.47 ps    ``cor_data[127]`` late arrival (440.67, 441.14)
func TT       0.36 ps    ``acq_bus_out[0]`` late arrival (216.11, 216.47)
func FF       0.28 ps    ``acq_bus_out[0]`` late arrival (179.60, 179.88)
capture SS    0.72 ps    ``ahb_hrdata[0]`` late arrival on clk_shift
capture FF    0.47 ps    ``ahb_hrdata[0]`` late arrival on clk_shift
============  =========  =================================================

Some lines of the func SS comparison (ps)::

    kind   port            clock    figure     flat    model   diff
    input  smp_data[0]     clk_smp  setup     -1.99    -1.93   0.06
    input  smp_data[0]     clk_smp  hold     110.69   110.61  -0.08
    input  ahb_hwdata[31]  clk_fab  hold     -14.64   -14.72  -0.08
    output cor_valid       clk_smp  late     440.94   441.25   0.31
    output cor_valid       clk_smp  early    369.57   369.47  -0.10

The models' setup and hold arcs hold the block's 5 % derate. Their delay arcs
(clock to output) do not, and came out 5 % short of the flat block until the
check applied the SDC's derate to them. The top must therefore derate the
models' delay arcs as it derates its own cells.

Hold at tied inputs
-------------------

The first models asked up to 14.8 ps more hold than the flat block at AHB
inputs, and 5.7 ps more at ``smp_valid``, while setup and the outputs agreed
within 0.7 ps. The flat block in the router's own timer gave the models'
figures. At ``ahb_haddr[0]`` the path passes an AO32x1 whose A2 and A3 are
tied to one net. The router's timer takes such inputs as switching together
and gives the falling edge 23.7 ps there (without derate), where OpenSTA,
and so sign-off, times each input alone and gives 38.4 ps. The tool include now has the model
sessions time tied inputs one by one. The table below gives the hold figures
of the func SS model before and after, from the same check on the
development build of the views.

===================  ========  ============  ===========
Port                 Flat      Model before  Model after
===================  ========  ============  ===========
``ahb_haddr[0]``     -18.81    -4.31         -18.90
``ahb_hwdata[30]``   -17.86    -3.08         -17.94
``ahb_hsize[0]``     -59.27    -44.97        -59.34
``smp_valid``        131.48    137.20        131.37
===================  ========  ============  ===========

OpenROAD's ``write_timing_model`` was also tried on the same netlist, SPEF and
SDC. It leaves the derate out of every arc (``smp_data[0]`` setup -20.12 ps
against -1.99 ps flat) and took 3 minutes against 25 s, so the router writes
the models.

Bad inputs
----------

``make check-views-bad`` runs each check on a bad input. It passes only
when every check fails on its planted fault, as the other failure cases of
the project's checks do (in this run it still ended with exit 2 there; the
exit status was turned round before run 10). The faults and the lines
that the checks printed are listed below::

    a pin moved to M2 in a copy of the LEF
      FAIL views lef: pin smp_valid: layers M2, the DEF has M4
    one RVT cell of a copy of the netlist swapped for its SLVT twin
      FAIL views netlist: the plain netlist: 1 instances have another cell than in the DEF, _068610_
    the func FF model read as the func SS model
      FAIL views liberty func_FF as func_SS: smp_data[0] setup: model -32.16 ps, flat -1.99 ps
      (33 of 34 figures over 1 ps)
    tests/cases/views/nlc_func_bad_tail.sdc added to a copy of nlc_func.sdc
      FAIL views sdc func: line 26882: sources constraints/ports.tcl
      FAIL views sdc func: line 26885: budget '[expr {270 + 10}]' of smp_valid is not a number
      FAIL views sdc func: cor_valid: output max delays 300, 310 ps, the budget is 300 ps

Not checked
-----------

- The GDS is compared with the ECO layout's by its bytes only.
- Whether a top's router reaches the abstract's pins, which its obstructions
  also cover, and joins the M9 supply straps, was not tried. The abstract
  holds no antenna figures.
- The models are compared at 17 ports each. Their pin capacitances, limits,
  power and clock tree arcs are not compared, and they were read by OpenSTA
  only. No model is written for shift mode or for capture at TT.
- The budgets of the standalone SDCs are resolved at SS. A session at FF may
  pick another reference register. In a one-off session the resolved func SDC
  and the mode SDC gave the same slacks on the worst paths, apart from
  0.005 ps from the choice of reference register.
- The run did not start from a clean checkout. The rules reach back to the
  ECO stage, and that chain was not run here.
