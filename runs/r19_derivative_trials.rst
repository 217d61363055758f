Run 19: trial syntheses and floorplans of the two-branch derivative
===================================================================

The derivative NLC-B2 is the block at ``BRANCHES`` = 2, built in two levels:
the partition ``nlc_branch``, hardened once and placed twice, and the top
``nlc_b2``. This record covers the first syntheses, floorplans and routed
trials of both levels on the partitioned RTL (commit cf4cce5), made with
``build/`` linked to ``/var/cache/nlc3/build`` and, for the column floorplan
of the top, a side folder. Figures come from the stage reports named below.

Syntheses
---------

The partition and the top were synthesized alone at SS, the top with the
partition read as its library cell.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area, scan twins
     - Report
   * - nlc_branch
     - 53,064
     - 8,519
     - 7,999.2 um2
     - ``branch/synth/counts.rpt``
   * - nlc_b2, without the copies
     - 12,563 (26 macros)
     - 4,184
     - 2,218.9 um2
     - ``b2/synth/counts.rpt``

Both levels hold 118,691 cells, above the 110,000 that the sign-off command
fits in one level on this machine, so the two levels stand.

Partition
---------

The partition's outline follows from its area at 70 % with the growth of
1.11, at a fixed height of 74 um. It routed at the first attempt.

.. list-table:: Partition stages (``build/branch``)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - Floorplan
     -
     -
     - die 178.794 x 73.980 um, 63.06 %
   * - Placement
     - +14.3 ps
     -
     - 66.4 %, 30 spare groups, 10 chains of 851 to 852 flops
   * - Clock tree
     - +16.8 ps
     - +14.0 ps
     - skew 21.3 ps
   * - Global route
     - +13.0 ps
     - +11.8 ps
     - 0 overflow
   * - Routed and final
     - +16.3 ps
     - +11.3 ps
     - 0 router violations, no M7 signal wire, 68.1 %, SLVT 15.3 %

The sign-off command, run on this layout with ``--only timing,layout,decks``
and then whole (folders ``signoff/lead_branch_tld`` and
``signoff/lead_branch_full``), passed slack (45 of 45), clocks, electrical,
placement, routing, grid, drop, power, DRC and LVS, the bench, coverage,
gate simulation, equivalence and the RTL check. It failed three checks:

- sdc in shift mode, since no port entry of the configuration gave a driver
  and a load there. The configuration now has one for every pin in every
  mode (commit 5aed7a5).
- crossings, on an entry for ``scan_out`` that matches nothing at this level.
  It was removed (commit 04e99df).
- mutants, 25 of 30 in the whole pool against a bar of 26::

      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

  The bench has since gained cases (26 of 30), and the survivors are listed in
  the bench's README.

The record check had no row for the partition, as expected before a run with
``--record``.

Top, rows of capture macros
---------------------------

The first top floorplan put the capture macros in rows of three back-to-back
pairs along the south and north edges of a west and an east block, with the
partitions stacked in the middle and a 20 um channel. The rows set the width,
and the outline came out at 328.320 x 205.200 um, later 332.208 x 207.630 um,
against the rule's 285.552 x 178.470 um. It routed: 0 overflow, 0 router
violations, setup +19.9 ps at SS and hold +10.7 ps at FF in every mode
(``b2/final/timing.rpt``). Over both levels the block holds only 48.2 % of
its core (4,160.7 um2 of top cells, twice 8,632.3 um2 of partition cells and
11,235.8 um2 of macros over 67,815.0 um2), against the statement of work's
63 %. The spread of clk_smp arrivals over both levels, earliest early to
latest late, was 66.9 ps (39.8 ps between late arrivals).

The review of the derived floorplans (*Seremban-NLC Design Review*, findings
DB-5 to DB-12) showed that rows cannot reach 63 % and asked for columns.

Top, columns of capture macros
------------------------------

The capture macros stand in columns of four, one bank to a row, with the input
slices 0 and 1 across a channel at the west edge, both calibration SRAMs
stacked beside them, input slice 2 facing the partitions' outputs and the
three error slices to the east. The partition origins lie on a 1.728 x 8.64 um
grid, on the sites, rows and the M4 to M7 tracks.

.. list-table:: Column floorplan attempts
   :header-rows: 1

   * - Attempt
     - Die
     - Utilization
     - Result
   * - 1, the rule's outline
     - 288.576 x 180.360 um
     - 63.2 % placed
     - failed global route: the repair on global routes buffered 4,271 long
       wires with 9,396 buffers, setup fell to -543 ps and 3,437 edges
       overflowed at the partitions' west pins and the east column's pin edge
   * - 2, grown
     - 294.624 x 184.140 um
     - 60.5 % placed, 61.0 % after the tree
     - 0 overflow after the reroute; clk_smp -46.1 ps at global route;
       detailed routing held between 35 and 85 violations, mostly M6
       spacing, for 12 minutes and was stopped

Attempt 2's insertion at SS with the derates was 312.6 ps at most (the
partition pins at 154.5 ps), and the spread of clk_smp arrivals over both
levels 61.5 ps earliest early to latest late (31.2 ps between late
arrivals). The work on its detailed routing follows in the next record.
