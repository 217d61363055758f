Run 14: layout revision B, spares, thresholds and the SRAM clock gates
======================================================================

Revision B is a new layout of the block with ECO 1 in the RTL. rtl/ and tb/
are release 1.2's patched copies, and the flow synthesizes them itself. The
outline, pins, macro places and supply mesh stay those of release 1.2. The
layout carries spare cells for a later change in metal, and two causes that
run 13 traced in release 1.1 (finding R11) are removed: the threshold swaps of
the route stage and the SRAM clock gates on the register tree. This record
covers the development runs, made with ``build/`` linked to
``/var/cache/nlc/revb`` and side folders for the trials. Run 16 is the
sign-off of the result.

Synthesis and outline
---------------------

The patched RTL synthesizes to 64,980 cells (64,804 logic cells without
buffers, 11,955 registers), against 62,989 for release 1.1's RTL. The
segment evaluator's products take another form, and the placed netlist met
the clock by -59.5 ps with ideal clocks, against -4.8 ps in 1.1. The repair
after the clock tree closes it (below).

The floorplan computed the outline from the netlist, which gave a die of
233.280 x 145.800 um for the new cell area. The outline is now fixed at
release 1.2's 529 rows and 4,256 sites (``flow/settings.tcl``), and the
floorplan report gives the height that the target would ask (145.760 um)
beside it. With that, the floorplan's DEF has the die, rows, pins, macro
placements and special nets of release 1.2's floorplan byte for byte (the
floorplan DEF of run 13b's build, compared section by section). Utilization
at the floorplan is 60.3 %.

Spare cells
-----------

The placement stage inserts the groups of the specification (section Spare
cells) after the timing-driven global placement, before port buffering and
detailed placement (``flow/spares.tcl``). Three settings of the tile rule
were tried on a placed database before the plan was written.

.. list-table:: Tile rule trials (groups from the grid, groups in all, spares)
   :header-rows: 1

   * - Tile, least cells, dense cells, reach
     - Groups
     - Spares
   * - 20 um, 200, 3,000, 25 um
     - 67, 73
     - 1,241
   * - 24 um, 200, 2,400, 20 um
     - 68, 82
     - 1,394
   * - 30 um, 200, 2,000, 25 um (taken)
     - 55 to 56, 62 to 63
     - 1,054 to 1,071

The taken rule gives 63 groups and 1,071 spares on revision B's placement,
1.65 % of the logic cells. The reader's review of the plan gave SP-1 to
SP-12 (*Seremban-NLC Design Review*, section Spare cells), which changed the
plan's recipes and stated limits. The spare check passed on the first routed
trial (worst reach 25.5 um, limit 30 um), and its two failure cases failed
as they must.

The tie cells fan out to 18 inputs each. The clock tree stage's repair
reports them (RSZ-9918, 126 constant outputs left as they are) because they
are marked to be left alone. No limit of the constraints or the Liberty
applies to a tie output.

Thresholds
----------

In release 1.1 the setup repair after global route resized 10,511 cells,
7,657 to another threshold, with no end inside its 5 ps margin. The layout
tool's repair sizes every cell together before detailed routing unless it is
told to change only cells of failing paths (``tools/README.rst``). The route
stage now runs the setup repair only where an end lies inside the margin,
and then in that narrow form. The repair after the clock tree keeps the full
form, because paths fail there.

.. list-table:: Repair trials, revision B placement
   :header-rows: 1

   * - Trial
     - Result
   * - After the tree, narrow repair
     - 2 cells resized, 222 ends failing, clk_smp -71.3 ps
   * - After the tree, full repair
     - 22,976 cells resized (16,799 to another threshold), clk_smp +16.6 ps
   * - Route stage, narrow repair (worst end -8.2 ps)
     - 37 cells resized (28 to another threshold)
   * - Route stage, final clock tree (worst end +8.7 ps)
     - no setup repair

The SLVT share at the end of the flow fell from 25.02 % (release 1.2) to
15.12 % of the cells in the development flow (flow report). Run 16 gives
the figures of sign-off.

SRAM clock gates
----------------

In release 1.1 each SRAM's clock gate (ICGx8DC, 5.9 fF at CLK) was taken off
the clock before the tree and hung after it on the parent net of the
nearest register leaf. The 25 gates shared 8 such nets, whose slews rose to
43 to 108 ps, and the registers below them came up to 29 ps late. Three
designs were tried, each routed and measured with the project's clock tree
check on the route stage's SPEF.

.. list-table:: Clock tree attempts, routed, SS with derate
   :header-rows: 1

   * - Attempt
     - clk_smp skew, func
     - Worst insertion
   * - Release 1.2 (run 13b)
     - 38.2 ps
     - 338.3 ps (smp, shift)
   * - 1: a branch of its own for each gate after the tree, from the net
       above the leaf's parent, through a copy of the parent's driver
     - 39.2 ps
     - 336.5 ps (smp, shift)
   * - 2: gates placed at their macros before the tree, builder's skew aim
       25 ps
     - 11.5 ps
     - 349.0 ps (acq, shift)
   * - 3: as 2, builder's skew aim 40 ps (taken)
     - 14.9 ps (14.7 in shift)
     - 327.4 ps (acq, shift)

Attempt 1 clocked the macros early (241.6 ps against registers from 250.7
to 280.8 ps) and loaded the nets one level up, where one BUFx12f drove 12
buffers at 48 fF and 54 ps of slew. The late registers (u_delay_line and
u_capture inputs, 280 ps) hung below it. In attempts 2 and 3 the builder
takes the gate as a sink with its real load and balances the macro pin
behind it, which its own rule does for the time behind a design's gates.
With an aim of 25 ps it held the acq domain back in shift mode so far that,
once routed, it arrived 20 ps after the smp domain. With 40 ps the whole smp tree came 16 ps
earlier, the routed skew is 14.9 ps, and the acq domain, still 16 ps after
smp's latest in shift mode, sets the worst insertion at 327.4 ps.

.. list-table:: Attempt 3, routed, clock tree check at SS
   :header-rows: 1

   * - Mode
     - smp latest, earliest, skew
     - acq latest, skew
   * - func
     - 257.4, 242.5, 14.9 ps
     - 204.0, 7.9 ps
   * - shift
     - 311.7, 297.0, 14.7 ps
     - 327.4, 7.9 ps

What was not run
----------------

The trials ran at 6 threads where the flow runs at 8; the flow at 8 threads
gave the same route stage figures as the trials of attempts 2 and 3. The
layout at BRANCHES = 2 and 3 was not built. No post-route threshold recovery
was made: run 13 estimated 0.30 mW for a swap of the SLVT cells with 20 ps
to spare, and the route stage no longer makes those swaps.
