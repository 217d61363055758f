==============================
Seremban-NLC Integration Notes
==============================

.. sectnum::

Placement
=========

Seremban-NLC corrects one mixer path, and the chip places it eight times (four
channels with two paths each). All eight instances are the same hardened block
with the outline below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 248.832 x 155.52 um (38,698 um2), eight instances 0.31 mm2
   * - Core
     - 241.92 x 151.20 um, inset 3.456 um east and west, 2.16 um north and
       south
   * - Orientation
     - N only
   * - Signal layers
     - M1 to M7
   * - Supply pins
     - VDD and VSS stripes on M9 (and the M8 mesh below them)
   * - Hand-off views
     - GDS, LEF, Liberty per corner, netlist, SPEF and SDC, built by make

Every instance must be placed in orientation N, because the pin edges follow
the data flow. Samples enter on the west edge from the band ADC, the corrected
output and the error return from the band combiner are on the east edge, and
the acquisition bus enters on the south edge and leaves on the north edge. The
bus pins lie in the column from x = 4 to 44 um, and ``acq_bus_out[i]`` sits at
the same x as ``acq_bus_in[i]``, so the bus runs straight through a column of
stacked instances. The chip's own wires may cross the block only on M8 and
above, between the supply stripes.

Clocks and insertion delay
==========================

The chip clock tree is balanced to the insertion delay of each clock, from the
pin to the arrival at the block's registers. The figures below were measured
on the routed layout after the ECO stage by the project's clock tree check
(``make -f checks/checks.mk check-clock-tree``), at SS with the 5% late
derate and the stage's extracted wires, as run 04 records. They give the
earliest and latest register arrival.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 26 36

   * - Clock
     - Pin
     - Frequency
     - Insertion delay
     - Path
   * - clk_smp
     - west
     - 1.5 GHz
     - 240 to 259 ps
     - pin, OCC, trunk along the lane band
   * - clk_acq
     - south
     - 1.25 GHz
     - 191 to 197 ps
     - pin, OCC in the bus column
   * - clk_fab
     - south
     - 400 MHz
     - 103 to 104 ps
     - pin, test clock mux
   * - clk_shift
     - south
     - 100 MHz
     - 295 to 322 ps (shift mode)
     - pin, OCC shift legs, test clock mux

The insertion delay from the pin through the OCC is at most 380 ps in every
mode. Skew inside clk_smp and clk_acq is at most 60 ps.

Port timing
===========

The port budgets count from the mean clock arrival at the block's port
registers, which is how sign-off measures them. A partner block therefore
meets the block at its port registers, not at its clock pin, and the chip must
deliver the partner's clock early by the insertion delay above. Counted from
the pin instead, an output register 380 ps into the tree would miss its 300 ps
output budget by about 140 ps, and the inputs would fail hold by about 115 ps.

The budgets are summarized below. Every port is listed with its budget in
*Seremban-NLC Interface*, section 2.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - smp_data, smp_valid
     - clk_smp
     - 270 ps
     -
   * - cor_data, cor_valid
     - clk_smp
     -
     - 300 ps
   * - err_data, err_valid
     - clk_smp
     - 330 ps
     -
   * - acq_bus_in, acq_bus_out
     - clk_acq
     - 440 ps
     - 400 ps
   * - ahb ports
     - clk_fab
     - 1.1 ns
     - 1.1 ns
   * - scan_in, scan_out, scan_en
     - clk_shift
     - 4 ns
     - 4 ns

The correction latency is fixed at 12 clk_smp cycles from the sample pins to
the output pins. The band combiner delay-matches the uncorrected low band to
it.

Reset sequencing
================

The three reset pins are asynchronous and active low, and they may be asserted
and released in any order. Each pin must stay low for at least 80 ns with its
clock running, because every domain resets synchronously. A typical bring-up
is listed below.

#. Hold all three resets low for at least 80 ns with the clocks running and
   ``test_mode`` low.
#. Release the resets.
#. Poll ``FAB_STATUS`` until bit 0 reads 0.
#. Write ``STEP``, ``STEP_B``, ``GAP_B`` and ``B_LIMITS``, then load the set of
   the current vertical range with the LOAD command.
#. Set ``CTRL.swap_enable``. The set swaps in at the next block start, which
   ``STATUS[5]`` falling shows.
#. For adaptation, write ``ERR_OFFSET`` (the round trip from the sample pins
   through the band combiner to the error pins, in clk_smp cycles) and
   ``FLUSH``, set ``CTRL.auto`` and issue ADAPT.

After a reset of the smp domain alone, the block passes the scaled samples
through uncorrected until a set is loaded and swapped in. The calibration SRAMs
keep their sets through any reset, but not through a power cycle. Software
fills a set by writing the state window and issuing STORE.

Test mode hookup
================

``test_mode`` comes from the chip test controller. It is static, set before the
resets are released and changed only while every reset pin is low. ``scan_en``,
``scan_in`` and ``scan_out`` join the chip scan network, with 32 chains per
instance (26 on clk_smp, 3 on clk_acq, 3 on clk_fab). clk_shift comes from the
tester at up to 100 MHz and reaches the OCC shift legs and the fab domain.

In capture, the PLL clocks must run. The tester drops ``scan_en`` and waits at
least 50 ns (five clk_shift periods), in which each OCC gives its launch and
capture pulses, smp first, then acq. The fab domain captures on a clk_shift
pulse from the tester in the same window. Raising ``scan_en`` starts the next
shift and rearms the OCCs.

Power
=====

The figures below are estimates for one instance with two branches at SS. The
macro figures are those assumed by the statement of work, and the standard
cell figure is estimated from the expected flip-flop count. They stay estimates
until the sustained workload gives its activity and the routed block is
analysed with it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - One instance
     - Eight instances
   * - 24 fakeram7_256x32 at 2 mW
     - 48 mW
     - 384 mW
   * - 2 fakeram_256x128 at 5 mW
     - 10 mW
     - 80 mW
   * - Standard cells (estimate)
     - about 100 mW
     - about 800 mW
   * - Total (estimate)
     - about 160 mW
     - about 1.3 W

The block grid is sized for 200 mW and keeps the static IR drop inside the block
within 3% of the supply on each rail. The chip grid above the M9 pins needs its
own share, because the drops add.
