Run 12: sign-off of a clean checkout and release 1.1
====================================================

``make signoff`` ran on a clean clone of commit 9155ce5, with ``build/``
linked to an empty folder, after the SRAM clock gates and the supply mesh
(run 11), the derated and shift-mode timing models, the pin reach route and
the generated variant files had landed::

    make signoff NUM=8 SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record

The layout was built at 8 threads and is byte for byte that of run 11's last
trial. The sign-off command wrote ``runs/signoff.csv``, which is committed as
it wrote it. The release run was made apart, after the record was committed
(commit 12b5ac0, which adds only the record), on the same build::

    signoff run signoff/nlc.toml -j 10 --release --out build/signoff/release

A first clean run at commit 5f40a61 gave the same SIGNOFF PASS, but the
project's clock tree check then failed in shift mode::

    FAIL clock_tree shift ss: no clock arrival at g_branch[0].u_cal_store.u_ram.u_macro/clk

In shift mode ``scan_en`` holds the SRAM gates' test enables at 1, and the
timer passes no edge through a clock gate so held, so the macro clock pins had
no arrival. The check now sets those test enables to 0, which leaves the
gate's clock arc as it is (commit 9155ce5), and this run followed.

Sign-off
--------

The verdict lines of the recorded run were::

    SIGNOFF PASS nlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=62964 die_area_um2=33635 core_area_um2=32826 cell_area_um2=10861
    wire_length_um=5.956e+05 power_mw=103.98 period_ns=0.6666 setup_slack_ns=0.026574
    hold_slack_ns=0.012337 timed_endpoints=89327 exceptions=34 excepted_endpoints=48750

The release run (57 minutes, beside the rest of ``make signoff``) ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rest of ``make signoff`` printed the lines below (excerpts)::

    PASS worst_paths: 18 paths from build/signoff/nlc in build/paths/worst_paths.rst
    PASS design2.json / design3.json: equal to the output of design_variant.py from design.json
    BRANCHES=2: exit 0 after 153 s        (design 14 of 14, bench 17 of 17)
    BRANCHES=3: exit 0 after 160 s        (design 14 of 14, bench 17 of 17)
    PASS scan_shift: all 32 chains return the pattern after their length, inverted as traced
    PASS reset_x rtl / synth / netlist: no control output unknown from the minimum reset length
    PASS clock_tree func, shift, capture ss: insertion, skew within the limits
    PASS vt_utilization: SLVT 25.02 % of instances, utilization 63.62 %
    PASS floorplan_scan: outline, keep-outs, pins, layers and 32 scan chains meet the targets
    PASS occ_netlist: shift pulses follow clk_shift, each capture gives one launch and one
         capture pulse per domain at full rate, smp then acq
    Verdict: EQUIVALENT (exit 0)          (the planted inverter: NOT-EQUIVALENT, exit 1)
    PASS views lef, netlist, sdc func, shift, capture
    FAIL views liberty func_SS: ahb_hsel hold: model -17.71 ps, flat -16.65 ps, 1.00 ps allowed
    FAIL views liberty func_SS: ahb_haddr[0] hold: model -13.39 ps, flat -12.34 ps, 1.00 ps allowed
    FAIL views liberty func_SS: ahb_hwdata[31] hold: model -18.37 ps, flat -17.30 ps, 1.00 ps allowed
    PASS views liberty func_TT 0.44, func_FF 0.46, capture_SS 0.92, capture_FF 0.46,
         shift_SS 0.91, shift_FF 0.40 ps (largest difference)
    check-views: 1 checks failed
    make: *** [Makefile:219: signoff] Error 2

Every failure case of the own checks failed its bad input, as it must.

The check of the timing models failed for ``nlc_func_SS.lib`` alone, so
``make signoff`` stopped after ``check-views``. The hold of the three sampled
AHB inputs is 1.05 to 1.07 ps lower in the model than in the flat block, over
the 1 ps tolerance; the model lets them change about 1 ps earlier than the
block allows. The same fab-domain inputs differ by 0.91 and 0.92 ps in the
capture and shift models at SS, and by at most 0.41 ps at TT and FF. On
release 1.0's layout the same figure was 0.13 ps. The hold tables are written
by the router from its own timing, the delay arcs are not involved, and the
cause was not found. The miss is listed, and the tolerance was left as it
was. The steps after it were run by hand on the same build and commit::

    make check-views-bad views-reach views-reach-bad NUM=8

    check-views-bad: each of the 11 checks failed on its planted fault, as it must
    PASS views reach: 1582 of 1582 pins reached, 0 violations, 0 wiring faults, route 0.4 s
    views-reach-bad: the check failed on smp_valid, as it must

CI
--

A rehearsal of ``.ci/run`` on a clean clone of 12b5ac0 with an empty
``HOME``, beside the release run, passed 12 of 12 steps in 1,324 s (the early
sign-off of the placed design, the function checks with coverage and mutants,
the BRANCHES bench, the flow through the ECO stage, the layout, floorplan and
OCC netlist checks with their failure cases, and the equivalence proof).

Worst paths
-----------

The table is written by ``make worst-paths`` from the reports of the recorded
run (``build/paths/worst_paths.rst``). The worst three endpoints of each
mode are listed below, setup at SS and hold at FF. Capture mode has the
cells and slacks of func mode on the OCC clocks, and the hold paths of shift
mode are those of func mode on clk_shift, so those rows are given once.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 30 10 10

   * - Mode
     - Check
     - Startpoint
     - Endpoint
     - Clock
     - Slack (ps)
   * - func, capture
     - setup SS
     - ``g_branch[0].u_fir.window_sample[2][4]``
     - ``g_branch[0].u_fir.product[1][2][19]``
     - clk_smp
     - +26.6
   * - func, capture
     - setup SS
     - ``g_branch[0].u_fir.tap_code[1][65]``
     - ``g_branch[0].u_fir.product[3][3][17]``
     - clk_smp
     - +28.5
   * - func, capture
     - setup SS
     - ``g_branch[0].u_fir.product[1][2][5]``
     - ``g_branch[0].u_fir.filtered[21]``
     - clk_smp
     - +29.0
   * - shift
     - setup SS
     - ``u_occ_smp.state[1]``
     - ``u_occ_smp.u_pll_gate.u_cell``
     - clk_smp
     - +136.6
   * - shift
     - setup SS
     - ``u_occ_acq.state[1]``
     - ``u_occ_acq.u_pll_gate.u_cell``
     - clk_acq
     - +304.8
   * - shift
     - setup SS
     - ``u_occ_smp.state[2]``
     - ``u_occ_smp.wait_count[1]``
     - clk_smp
     - +316.6
   * - every mode
     - hold FF
     - ``u_bus_pipe.south_stage[136]``
     - ``u_bus_pipe.south_stage[17]``
     - clk_acq
     - +12.3
   * - every mode
     - hold FF
     - ``u_bus_pipe.south_stage[30]``
     - ``u_bus_pipe.south_stage[37]``
     - clk_acq
     - +12.5
   * - every mode
     - hold FF
     - ``g_branch[0].u_fir.product[6][2][15]``
     - ``g_branch[0].u_fir.product[6][1][16]``
     - clk_smp
     - +12.8

Every path starts and ends in one unit (``g_branch[0].u_fir``,
``u_occ_smp``, ``u_occ_acq`` or ``u_bus_pipe``). What limits each, from the
report lines:

- The first setup path is the FIR's radix-8 tap product. A window sample
  register drives 37 loads through an inverter and a rebuffer, then the
  multiple select (AO32, AO221), the sign XNOR, a full adder and a chain of
  carry gates (MAJ, OAI, OA331, AO21, AO331): 21 cells and 0.56 ns from the
  clock pin to the product register.
- The second is the same product tree for another lane and tap. The select
  bit reaches 29 loads through one INVx2 (74 ps slew), then three full adders
  and their carry gates take the rest: 0.59 ns.
- The third is the adder that sums the partial products into the filtered
  sample: two full adders and a chain of AO32, OA33, AO21 and AO221 gates,
  0.57 ns.
- In shift mode the worst setup path is the OCC's state register to the
  enable of its PLL-leg clock gate. The state register is clocked at 259 ps
  through eight buffers and the gate at 71 ps from the root buffer, and the
  188 ps between them outweigh the four decode gates (167 ps). The next two
  are the same path of the acq OCC and the counter-load decode of the smp
  OCC.
- The hold paths are scan stitches without a buffer, from a register's QN to
  the next register's SI, between two leaves of one tree. The clock-to-QN of
  31 to 35 ps covers the hold time and the 10 ps uncertainty with 12 to 13 ps
  left.

Figures
-------

The main figures against run 10 are listed below.

.. list-table:: Run 10 and run 12
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.0)
     - Run 12 (release 1.1)
   * - Verdict
     - SIGNOFF PASS (drop at TT)
     - SIGNOFF PASS (power and drop at SS)
   * - Synthesized cells (sign-off count)
     - 62,789
     - 62,964
   * - Cell area
     - 10,707 um2
     - 10,861 um2
   * - Utilization (own check)
     - 63.1 %
     - 63.6 %
   * - Setup slack, SS
     - +19.7 ps
     - +26.6 ps
   * - Hold slack, FF
     - +12.6 ps
     - +12.3 ps
   * - Insertion, worst (own check)
     - 321.7 ps
     - 338.3 ps
   * - Skew clk_smp, clk_acq (own check)
     - 25.4, 5.2 ps
     - 38.2, 5.3 ps
   * - SLVT share of instances (own check)
     - 12.7 %
     - 25.0 %
   * - Power at the workload
     - 211.9 mW at TT
     - 104.0 mW at SS (203.1 mW for release 1.0 at SS, run 11)
   * - Static IR drop, VDD and VSS
     - 2.78 %, 2.45 % at TT
     - 1.42 %, 1.25 % at SS (3.07 %, 2.72 % for release 1.0)
   * - Excepted endpoints
     - 48,700
     - 48,750 (25 SRAM gate test enables added)
   * - Coverage, lines and branches, main bench alone
     - 99.4 %, 99.0 %
     - 99.4 %, 99.0 %
   * - Mutants, all and control, main bench alone
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Supply pins per net
     - 11
     - 21

.. image:: ir_r12_VDD.png

The map of VDD above (``make doc-ir-map``, red at the block's share of
12.6 mV) shows the worst points in the channels between capture pairs.

Not checked
-----------

- The drop during a capture alone was not computed (run 11).
- Insertion grew by 16.6 ps and clk_smp skew by 12.8 ps against run 10; both
  stay within their limits, and the cause was not traced.
- The SLVT share of instances rose from 12.7 % (run 10) to 25.0 %, within the
  35 % limit (run 05 had 22.1 %). The flow's reports give 17.4 % after
  placement and 23.2 % after the clock tree stage's repair, against 13.4 % and
  11.7 % in run 10. Which paths the repair swapped for was not traced.
