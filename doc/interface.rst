======================
Seremban-NLC Interface
======================

.. sectnum::

Overview
========

Seremban-NLC has five interfaces. The sample port on the west edge and the
correction and error ports on the east edge run on clk_smp. The acquisition bus
passes from the south edge to the north edge on clk_acq. Configuration is an
AHB-Lite slave on clk_fab at the south-east. Scan and test control enter on the
south edge. The function behind the ports is defined in *Seremban-NLC
Specification*, and this document gives what is seen at the ports and
registers.

Ports
=====

Every port is listed below. The budget is the external input or output delay,
counted from the mean clock arrival at the block's port registers, in the modes
named. The minimum external delay is 0 for every port. Every input is driven by
a BUFx4_ASAP7_75t_L cell and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 9 39

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and notes
   * - clk_smp
     - in
     - 1
     -
     - west
     - 1.5 GHz sample clock
   * - smp_data
     - in
     - 96
     - clk_smp
     - west
     - 270 ps (func, capture), lane i is [12i+11 : 12i]
   * - smp_valid
     - in
     - 1
     - clk_smp
     - west
     - 270 ps (func, capture)
   * - cor_data
     - out
     - 128
     - clk_smp
     - east
     - 300 ps (func, capture), lane i is [16i+15 : 16i]
   * - cor_valid
     - out
     - 1
     - clk_smp
     - east
     - 300 ps (func, capture)
   * - err_data
     - in
     - 96
     - clk_smp
     - east
     - 330 ps (func, capture), lane i is [12i+11 : 12i]
   * - err_valid
     - in
     - 1
     - clk_smp
     - east
     - 330 ps (func, capture)
   * - clk_acq
     - in
     - 1
     -
     - south
     - 1.25 GHz memory clock
   * - acq_bus_in
     - in
     - 544
     - clk_acq
     - south
     - 440 ps (func, capture)
   * - acq_bus_out
     - out
     - 544
     - clk_acq
     - north
     - 400 ps (func, capture)
   * - clk_fab
     - in
     - 1
     -
     - south
     - 400 MHz fabric clock
   * - ahb_hsel, ahb_hwrite, ahb_hmastlock, ahb_hready
     - in
     - 1 each
     - clk_fab
     - south
     - 1.1 ns (func, capture)
   * - ahb_haddr
     - in
     - 16
     - clk_fab
     - south
     - 1.1 ns (func, capture)
   * - ahb_htrans
     - in
     - 2
     - clk_fab
     - south
     - 1.1 ns (func, capture)
   * - ahb_hsize, ahb_hburst
     - in
     - 3 each
     - clk_fab
     - south
     - 1.1 ns (func, capture)
   * - ahb_hprot
     - in
     - 4
     - clk_fab
     - south
     - 1.1 ns (func, capture)
   * - ahb_hwdata
     - in
     - 32
     - clk_fab
     - south
     - 1.1 ns (func, capture)
   * - ahb_hrdata
     - out
     - 32
     - clk_fab
     - south
     - 1.1 ns (func, capture)
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1 each
     - clk_fab
     - south
     - 1.1 ns (func, capture), hresp is the 1-bit AHB-Lite response
   * - clk_shift
     - in
     - 1
     -
     - south
     - 100 MHz tester clock, low while ``test_mode`` is low (section 9.1)
   * - test_mode
     - in
     - 1
     -
     - south
     - static
   * - scan_en
     - in
     - 1
     - clk_shift
     - south
     - 4 ns (shift, capture)
   * - scan_in
     - in
     - 32
     - clk_shift
     - south
     - 4 ns (shift, capture)
   * - scan_out
     - out
     - 32
     - clk_shift
     - south
     - 4 ns (shift, capture)
   * - rst_smp_n, rst_acq_n, rst_fab_n
     - in
     - 1 each
     -
     - south
     - asynchronous, active low

Sample, correction and error streams
====================================

The sample port is a valid-only stream with no back pressure. Lane 0 of a word
holds the oldest sample, and samples are two's complement. A word sampled with
``smp_valid`` high at clk_smp edge n is driven on ``cor_data`` with
``cor_valid`` high from edge n+11 for one cycle. The latency is 12 cycles for
every setting, and ``cor_valid`` repeats the ``smp_valid`` pattern 11 edges
later. ``cor_data`` is zero in every cycle with ``cor_valid`` low. The
corrected values are the bit-exact function of *Seremban-NLC Specification*,
section 2, with the active sets of section 4.

The error port is used only during a capture. Error capture takes the
first 1,024 words with ``err_valid`` high that are sampled at or after edge
E + ``ERR_OFFSET``, where E is the edge at which the first input word of the
capture (a block start word) was sampled. The lanes of ``err_data`` pair with
the lanes of that input word.

Acquisition bus
===============

The word sampled on ``acq_bus_in`` at clk_acq edge n is driven on
``acq_bus_out`` from edge n+1, through two register stages. The bus has no
valid bit or reset of its own, and its content is not interpreted.

AHB-Lite slave
==============

Transfers
---------

The slave takes a transfer when ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. Addresses are byte addresses, and only word
accesses (``ahb_hsize`` = 2 with ``ahb_haddr[1:0]`` = 0) are accepted.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, and a burst is
treated as a sequence of single transfers. Write data is taken in the first
cycle of the data phase, and the master holds it, as AHB requires. An ERROR
response always takes two cycles, the first with ``ahb_hreadyout`` low and the
second with it high. The responses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Access
     - Wait states
     - Response
   * - IDLE or BUSY transfer
     - 0
     - OKAY
   * - Size other than word, unaligned address, or an address other than
       0x0000, 0x0004 and 0x1000 to 0x1FFF
     - 0
     - ERROR
   * - ID or FAB_STATUS
     - 0
     - OKAY
   * - 0x1000 to 0x1FFF while ``FAB_STATUS[0]`` is 1
     - 0
     - ERROR
   * - 0x1000 to 0x1FFF, handshake idle
     - 4 to 10
     - OKAY, or ERROR from the smp side
   * - 0x1000 to 0x1FFF, previous handshake still returning to zero
     - up to 6 more
     - as above
   * - Calibration MEM_DATA read that meets a LOAD or STORE, or STATE access
       or ABORT that meets a LOAD, STORE or conversion
     - up to 10 more
     - as above

The smp side answers ERROR for an unmapped address inside 0x1000 to 0x1FFF, for
a refused command and for a capture read while a capture waits for its block
start, runs or is passed. These errors come at the end of the handshake. Each
access of the last row holds ``ahb_hreadyout`` low until the command that it
meets has ended.

Handshake timing
----------------

Every access to 0x1000 to 0x1FFF is one four-phase handshake into the smp
domain, and ``ahb_hreadyout`` stays low until it ends. Only one handshake runs
at a time, because the slave holds the bus meanwhile. The phases are listed
below, with A0 as the clk_fab edge that samples the address phase.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Phase
     - Timing at the port
   * - address phase sampled
     - edge A0, ``ahb_hreadyout`` low from A0
   * - request raised with address, write flag and data held
     - edge A1
   * - request seen by the smp side
     - two or three clk_smp edges later
   * - access performed, response held, acknowledge raised
     - one to four clk_smp cycles later
   * - acknowledge seen by the fab side
     - two or three clk_fab edges later
   * - response
     - ``ahb_hreadyout`` high at an edge from A4 to A10, with ``ahb_hrdata``
       valid for a read. An ERROR from the smp side holds ``ahb_hreadyout``
       low one cycle longer, for the first cycle of its two-cycle response.
   * - return to zero
     - the request falls with the response, and the acknowledge is seen low
       within 6 clk_fab cycles. ``FAB_STATUS[1]`` is 1 until then.

If ``FAB_STATUS[0]`` rises during a handshake, the fab side ends the access with
ERROR and drops its request. If the acknowledge was seen first, the access ends
with OKAY and returns the data read before the reset. The held address, data
and response registers are not reset. A read therefore cannot return reset
values with OKAY.

Registers
=========

Register map
------------

The registers are 32 bits wide. Reads of unused and write-only bits return 0,
and writes to read-only registers and bits are ignored with OKAY. The
fab-local registers are answered in the fab domain with no wait states.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4E4C02nn
     - [31:16] 0x4E4C, [15:8] version (2 from release 2.1, 1 before),
       [7:0] BRANCHES (nn)
   * - 0x0004
     - FAB_STATUS
     - RO
     - see fields
     - [0] smp domain in reset, [1] transfer to smp pending

The smp-domain registers are listed below. Each access is one handshake.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000
     - CTRL
     - RW
     - 0x00000000
     - [0] swap_enable, [1] auto, [2] bypass
   * - 0x1004
     - CMD
     - WO
     -
     - [0] CAPTURE, [1] ADAPT, [2] LOAD, [3] STORE, [4] ABORT, [5] CONVERT,
       [13:8] range r for LOAD and STORE
   * - 0x1008
     - STATUS
     - RO, W1C
     - 0x00000000
     - [3:0] sequencer state, [4] busy, [5] all shadows ready, [6] CONV_SAT,
       [7] capture done, [8] pass done, [9] COR_SAT (from release 2.1),
       bits 6 to 9 sticky and write 1 to clear
   * - 0x100C
     - SWAP_COUNT
     - RO
     - 0x00000000
     - [15:0] swaps since reset, modulo 2^16
   * - 0x1010
     - ERR_OFFSET
     - RW
     - 0x00000000
     - [15:0] clk_smp cycles from input word 0 to the error capture start
   * - 0x1014
     - FLUSH
     - RW
     - 0x00000040
     - [15:0] clk_smp cycles waited after a swap before the next capture
   * - 0x1018
     - STEP
     - RW
     - 0x00001010
     - [4:0] SH_W, [12:8] SH_A0
   * - 0x101C
     - STEP_B
     - RW
     - 0x00000000
     - [15:0] breakpoint step in accumulator LSBs (2^-13 input LSB)
   * - 0x1020
     - GAP_B
     - RW
     - 0x00004000
     - [22:0] minimum breakpoint gap in accumulator LSBs
   * - 0x1024
     - B_LIMITS
     - RW
     - 0x1F4020C0
     - [13:0] B_LO (reset -8000), [29:16] B_HI (reset 8000), 14-bit two's
       complement each. B_LO must not exceed B_HI.
   * - 0x1030
     - MEM_ADDR
     - RW
     - 0x00000000
     - [31:30] space and [13:0] the fields of the space (section 6.4), both
       kept whatever the space. [29:14] read 0.
   * - 0x1034
     - MEM_DATA
     - RO
     -
     - the 32 bits at MEM_ADDR, read at the access
   * - 0x1100 + 0x80*b
     - STATE of branch b
     - RW
     - 0x00000000
     - canonical state window (below)

Status flags
------------

``STATUS`` bits 6 to 9 are sticky. Each is set by its event and cleared by a
write of 1 to the bit, and a write of 0 leaves it. Each bit is cleared alone,
so a write of ``0x200`` clears only ``COR_SAT``. An event in the same
clk_smp cycle as a clearing write wins, and the bit stays set. The smp
reset clears all four.

``COR_SAT`` (bit 9) reports that the correction has clamped its output. It is
set when any lane of a word with ``cor_valid`` high is clamped, either at the
branch sum (only possible with two or three branches) or at the subtraction
from the scaled input (section Correction of the *Seremban-NLC
Specification*). A word with valid low never sets it, whatever its data. The
flag register is set one clk_smp cycle before the clamped word's
``cor_valid`` edge, so a ``STATUS`` read whose smp-side response is registered
at that edge or later returns bit 9 set. Counted from the word's ``cor_valid``
edge the delay is therefore 0 cycles. Release 2.1 added the bit and ID version
2 as a change in metal on layout revision B. Earlier releases read bit 9 as 0
and ID version 1.

Command register
----------------

A write to CMD with several command bits set performs only the one of highest
priority, in the order ABORT, LOAD, STORE, CONVERT, ADAPT, CAPTURE. A write
with no command bit set does nothing. While the sequencer is busy
(``STATUS[4]`` set) every command other than ABORT is refused with ERROR and
has no effect. ABORT is accepted in every state, and while idle it does
nothing. With ``CTRL.auto`` set an ADAPT does not return to idle, and software
issues ABORT before any other command. The sequence of each command is given in
*Seremban-NLC Specification*, section 5.5.

The sequencer state in ``STATUS[3:0]`` is coded as shown below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - State
     - Meaning
   * - 0
     - IDLE
     - no command running, busy is 0
   * - 1
     - WAIT_BLOCK
     - waiting for a block start word
   * - 2
     - CAPTURE
     - writing input and error words
   * - 3
     - PASS
     - adaptation pass over the capture
   * - 4
     - CONVERT
     - converting the canonical state of every branch
   * - 5
     - WAIT_SWAP
     - waiting for the swap of the converted sets
   * - 6
     - FLUSH
     - waiting ``FLUSH`` cycles after the swap
   * - 7
     - LOAD
     - reading a calibration set into the canonical state. Its conversion
       then shows 4 (CONVERT).
   * - 8
     - STORE
     - writing the canonical state into a calibration set

Capture done is set when a capture has written its 1,024 input and 1,024 error
words. Pass done is set when a pass ends. If an event sets a sticky bit in the
cycle in which a write clears it, the bit stays set.

Memory window
-------------

MEM_DATA returns 32 bits of a capture or calibration SRAM selected by MEM_ADDR,
with the fields below. Any other space, a capture slice of 3 or a branch at or
above ``BRANCHES`` makes a MEM_DATA read answer ERROR.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Space [31:30]
     - Fields
   * - 0, input capture
     - [11:2] word w (0 to 1,023), [1:0] slice 0 to 2 (bits [32j+31 : 32j]
       of the 96-bit word)
   * - 1, error capture
     - as input capture
   * - 2, calibration
     - [13:12] branch, [11:4] address (set r at 4r to 4r+3), [1:0] slice 0 to
       3 of the 128-bit word

State window
------------

The canonical state of branch b starts at 0x1100 + 0x80*b, for b below
``BRANCHES``. Reads return the rounded value, sign-extended to 32 bits. Writes
take the low bits of the field width, clear the fraction bits, and cancel a
capture, pass, conversion or wait in progress. Offsets not listed below answer
ERROR.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - Offset
     - Quantity
     - Bits
     - Format
   * - 0x00 to 0x0C
     - h[0] to h[3]
     - 12
     - Q1.11
   * - 0x10 to 0x2C
     - b[0] to b[7]
     - 14
     - integer, input LSBs
   * - 0x30 to 0x4C
     - w[0] to w[7]
     - 16
     - Q4.12
   * - 0x50
     - a0
     - 16
     - integer, output LSBs
   * - 0x54
     - a1
     - 16
     - Q4.12

Shared resources and ordering
=============================

Wherever two requests can meet on one address or resource, the outcome, or the
freedom of order, is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Resource
     - Requesters
     - Outcome
   * - Capture SRAMs
     - capture writes, pass reads, AHB reads
     - The sequencer state decides, and they do not meet. Capture writes only in
       CAPTURE and pass reads only in PASS. A MEM_DATA read of space 0 or 1 in
       WAIT_BLOCK, CAPTURE or PASS answers ERROR and reads nothing. In any
       other state it is performed.
   * - Calibration SRAMs
     - LOAD, STORE, AHB reads
     - A MEM_DATA read of space 2 that meets a LOAD or STORE waits with
       ``ahb_hreadyout`` low until it ends (at most 32 clk_smp cycles), then
       reads. A read of the set being stored returns the new content.
   * - Canonical state
     - pass, LOAD, STORE, converter, STATE writes and reads
     - A STATE access that meets a LOAD, STORE or conversion waits until it
       ends. A STATE write in any other busy state is applied at once, cancels
       the capture, pass or wait, and returns the sequencer to idle. Fields
       not written keep the values that the cancelled pass left. A cancel can
       fall inside the update of one sample, so these fields can come from up
       to three consecutive samples of the pass. A STATE read
       during a pass returns the value at the access, and its order against
       the sample updates is free. LOAD and STORE start only from idle.
   * - Shadow set
     - converter
     - Only the converter writes it, one whole set per branch in one cycle.
       The sequencer runs one conversion at a time, and a CONVERT command
       while it is busy is refused. Conversions do not overlap. A conversion
       runs to its end once started, so a pass that has ended always delivers
       its set. An ABORT or STATE write that meets the conversion takes effect
       when it ends. The converted set is then ready and swaps in at a later
       block start, as after an ABORT in the swap wait.
   * - Active set
     - swap
     - At a block start word sampled at edge n, every branch swaps if
       ``CTRL.swap_enable`` is set and every ready bit is set, both as they
       stand before edge n. A set written at edge n or later waits for the next
       block. With ``swap_enable`` clear the shadows stay ready and an ADAPT
       waits in WAIT_SWAP. SWAP_COUNT counts each swap, and a read that meets
       a swap returns either value.
   * - Sequencer
     - commands
     - Refused with ERROR while busy, except ABORT. An ABORT that meets a
       LOAD, STORE or conversion takes effect when it ends, to avoid a half
       written set.
   * - Configuration
     - AHB writes during a command
     - ``STEP``, ``STEP_B``, ``GAP_B`` and ``B_LIMITS`` apply from the next
       pass sample and to the next conversion. ``ERR_OFFSET`` is sampled when
       input capture starts and ``FLUSH`` when the flush wait starts.
       ``CTRL.auto`` is sampled at the end of the flush wait. ``CTRL.bypass``
       applies to whole words, and which word is the first to see the change
       is free.
   * - Sticky flags
     - events, W1C writes
     - A set in the same cycle as the clear wins.

Resets at the ports
===================

Each reset pin passes a two-flop synchronizer. The domain enters and leaves
reset at the third edge of its clock after the pin changes (the fourth when the
change falls inside the setup window of the first edge). In test mode the pin
acts directly. Each pin must stay low for at least 80 ns with its clock running.
The cycles at the ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While in reset
     - After release
   * - rst_smp_n
     - ``smp_valid`` and ``err_valid`` are ignored and the words in flight are
       dropped. ``cor_valid`` and ``cor_data`` are 0. ``FAB_STATUS[0]`` is 1
       within 5 clk_fab cycles of the pin falling. An access to 0x1000 to
       0x1FFF started before that ends with ERROR, or with OKAY if its
       acknowledge came first, and every later one answers ERROR at once.
     - The word sampled at the third clk_smp edge after the pin rises is
       accepted and starts a block. ``FAB_STATUS[0]`` clears within 5 clk_fab
       cycles of the pin rising, and smp-domain accesses answer ERROR until
       then. All registers hold their reset values.
   * - rst_fab_n
     - ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is 0.
       No transfer is taken. A write in flight to the smp domain is performed
       once or not at all.
     - The address phase sampled at the third clk_fab edge after the pin rises
       is taken and answered normally.
   * - rst_acq_n
     - Both bus stages are cleared, so ``acq_bus_out`` is 0 from the third
       clk_acq edge after the pin falls, and ``acq_bus_in`` is not taken.
     - The word sampled at the third clk_acq edge after the pin rises is the
       first taken, and it appears on ``acq_bus_out`` one edge later.

Test ports
==========

Test modes
----------

``test_mode`` is static. It is set before the resets are released and changes
only while every reset pin is low. clk_shift is low whenever ``test_mode`` is
low, from power-up on, because the shift leg of each OCC latches its enable
only while clk_shift is low. A latch that keeps its power-up state can hold the
OCC output high, and its domain then gets no clock. In test mode each reset pin
acts directly at the edges of its domain clock, and the fab domain runs on
clk_shift at either level of ``scan_en``. In shift mode (``test_mode`` and
``scan_en`` high) the smp and acq domains run on clk_shift as well. An OCC
gives no pulse until it has seen ``scan_en`` high, so while ``scan_en`` stays
low from the rise of ``test_mode`` the smp and acq domains get no clock and
their outputs hold.

In capture mode the tester stops clk_shift low and drops ``scan_en`` with the
PLL clocks running. The smp OCC then gives exactly two clk_smp pulses one
period apart, and after it the acq OCC gives two clk_acq pulses. Both
sequences end within 20 ns of the fall. The fab domain captures on a clk_shift
pulse from the tester. The tester raises ``scan_en`` again to shift out, which
also rearms the OCCs.

Scan chains
-----------

In the delivered design every register of the three domains is a scan flop
with ``scan_en`` as its scan enable, except the OCC control registers, which
are clocked by the clk_smp and clk_acq pins, and the calibration store's arm
register of each branch (ECO 1), which test mode holds at 0. Each chain lies in one
domain, starts at its ``scan_in`` bit and ends at the same bit of
``scan_out``. A bit reaches ``scan_out`` after as many rising clk_shift edges
as the chain has registers, inverted once for each QN output and inverter on
the way. The RTL ties ``scan_out`` to 0 and reads no ``scan_in`` bit, because
the chains are stitched after placement.

The stitching follows placement, so the bits of each domain and the chain
lengths can change with the layout. The table below gives them for the ECO
layout of run 12, which ECO 1 (run 13) leaves as it is, since its arm
registers are kept off the chains. Chains 26 and 27 changed domains against
the layouts of runs 05 and 10, where bit 26 was smp and bit 27 fab.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Bits of scan_in and scan_out
     - Domain
     - Chains
     - Registers per chain
   * - 0 to 2
     - acq
     - 3
     - 363 to 364
   * - 3 to 24, 27, 29 to 31
     - smp
     - 26
     - 412 to 413
   * - 25, 26, 28
     - fab
     - 3
     - 37 to 38

Ports while scan_en is high
---------------------------

While ``test_mode`` and ``scan_en`` are high, each register on a chain takes
the value of the one before it at every rising clk_shift edge and keeps it
while clk_shift is stopped. The functional outputs are driven by such
registers, so their values follow the chain contents and are not defined. A
``scan_in`` bit that toggles at every edge makes every register of its chain
toggle at every edge, once as many edges have passed as the chain has
registers. The ports behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ports
     - While test_mode and scan_en are high
   * - scan_out
     - The last register of each chain, as given in section 9.2.
   * - cor_data, cor_valid, acq_bus_out, ahb_hrdata, ahb_hreadyout, ahb_hresp
     - Not defined. They change only at rising clk_shift edges.
   * - smp_data, smp_valid, err_data, err_valid, acq_bus_in, AHB-Lite inputs
     - Not taken.
   * - rst_smp_n, rst_acq_n, rst_fab_n
     - No effect, because the scan flops have no asynchronous reset and take
       their chain input.

After a shift every register holds chain contents, including the active
coefficient sets, ``CTRL`` and the sequencer state. A pipeline is defined
again only after it has been reset and refilled with ``scan_en`` low.

Ports while scan_en is low
--------------------------

With ``test_mode`` high and ``scan_en`` low the registers keep their function,
and every port value that this section defines for test mode is taken so. Each
capture pulse is one edge of its domain clock. A word sampled at one smp pulse
is driven on ``cor_data`` from the 11th smp pulse after it, and a word sampled
on ``acq_bus_in`` at one acq pulse appears on ``acq_bus_out`` at the next acq
pulse. A reset pin held low across the pulses of one capture (rst_smp_n,
rst_acq_n) or across a clk_shift edge (rst_fab_n) clears the registers that
have a reset, and the active set is then all zero.

The smp domain shows such a reset to the fab domain until the fab domain has
taken it, whether or not clk_shift pulses while rst_smp_n is low.
``FAB_STATUS[0]`` is 1 from the second rising clk_shift edge after the capture
with rst_smp_n low. With rst_smp_n high in the captures after those two edges,
it clears at the second clk_shift edge after the second of them. An access to
0x1000 to 0x1FFF that the reset meets ends with ERROR, or with OKAY if its
acknowledge was taken at a clk_shift edge before that capture, and the first
access after ``FAB_STATUS[0]`` has cleared is served.

Calibration store through a test (ECO 1)
----------------------------------------

The calibration sets are kept through scan test. No calibration macro is
clocked or enabled from the rise of ``test_mode`` until the first edge after
its fall at which the smp-domain reset is asserted, so no pattern, capture or
command in test mode changes a stored set. The capture SRAMs are clocked in
shift as before and hold no defined data after a test. The ports and commands
behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Behaviour
   * - Rise of ``test_mode``
     - Allowed only after every reset pin has been low for 80 ns. The host
       waits for ``STATUS[4]`` low before the test, because a reset cuts a
       running STORE.
   * - STORE in test mode
     - Runs its sequence and writes nothing.
   * - LOAD, or a MEM_DATA read of calibration space, in test mode
     - Returns undefined data.
   * - Fall of ``test_mode`` with the resets low
     - The macro stays closed until the reset has reached the smp domain,
       then opens for accesses.
   * - Fall of ``test_mode`` with rst_smp_n high
     - The macro stays closed until an edge at which the smp-domain reset is
       asserted, which can be the synchronizer's reset from before the test.
       The store returns undefined data meanwhile.

Test mode is left as before. With ``scan_en``, clk_shift and all three resets
low, lower ``test_mode``, then hold the resets low for at least 80 ns with
clk_smp, clk_acq and clk_fab running, and release them. ``scan_en`` must fall
first, since the reset that opens the macro again clears the store's registers
only when they take their functional input. The host must then treat every
register as reset, write ``CTRL`` and the other configuration again, and issue
LOAD for the set of the present vertical range. The block then corrects with
that set at the latency and throughput of section 3. Stored sets can be read
back through the memory window to confirm them.

Checks in test mode
-------------------

Every test-mode check that judges the value of a functional output is made
with ``scan_en`` low. With ``scan_en`` high only the times at which the
outputs change are judged. The checks and the state in which each is made are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - State of scan_en and the domain
   * - AHB-Lite read of ``ID``, rst_fab_n without synchronizer
     - Low from the rise of ``test_mode``, before any shift. A transfer is
       taken at a rising clk_shift edge and answered at the next one, and
       rst_fab_n clears ``ahb_hrdata`` at the next clk_shift edge.
   * - smp pulse count, launch delay and spacing at ``cor_data``
     - Low, in a capture after one capture with rst_smp_n low and at least six
       more, so that every stage holds an input word.
   * - acq pulse count, spacing and order at ``acq_bus_out``
     - Low, in a capture after one capture with rst_acq_n low and at least
       one more.
   * - Port movement during shift
     - High. Each change must fall on a rising clk_shift edge, and the
       outputs must move at every edge once every chain holds the toggling
       pattern of ``scan_in``.
   * - Resets before the return to functional mode
     - Low, with clk_shift running and every reset pin low before
       ``test_mode`` falls, and clk_shift stopped low at the fall.
   * - Calibration sets after a test (ECO 1)
     - Low, after test mode has been left as section 9.5 gives. Every stored
       word reads back unchanged, and the block corrects with a loaded set.

Two-branch derivative NLC-B2
============================

NLC-B2 is the block at ``BRANCHES`` = 2, built in two levels. The partition
boundary inside it is not visible at the block's ports. Its ports, edges,
clocks, budgets, modes and resets are those of sections 2, 8 and 9, and every
section above holds for it with ``BRANCHES`` = 2. What differs from the
one-branch block at the ports and registers is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - NLC-B2
   * - ``ID``
     - Reads 0x4E4C0202, with version 2 in ``[15:8]`` and the branch count 2
       in ``[7:0]``. The branch count tells NLC-B2 apart from release 2.1,
       which reads 0x4E4C0201.
   * - Streams
     - Unchanged. A word sampled with ``smp_valid`` high at edge n is driven
       on ``cor_data`` from edge n+11, 8 samples per cycle, with the estimate
       of both branches summed.
   * - ``STATUS[9]`` (``COR_SAT``)
     - As in section 6.2. A clamp at the branch sum can occur, because two
       estimates are summed, and it sets the flag with the same timing as a
       clamp at the subtraction.
   * - STATE windows
     - Branch 0 at 0x1100 and branch 1 at 0x1180. The window of a third
       branch (0x1200 to 0x127F) answers ERROR.
   * - Memory window
     - In space 2, branch 0 and 1 are read. A branch field of 2 or 3 makes a
       ``MEM_DATA`` read answer ERROR.
   * - Commands
     - LOAD r and STORE r act on set r of both branches, a conversion
       converts both branches, and a swap takes place only when both shadows
       are ready. a0 adapts in branch 0 only.
   * - Step sizes
     - The reset values (``SH_W`` and ``SH_A0`` both 16) meet the stability
       bound of the specification, section 5.4, with G = 1.16 when the
       filtered range is 2^11. For a larger range, software takes ``SH_W``
       from the ``BRANCHES`` 2 column of that section's table.
   * - Command lengths
     - A LOAD, a STORE and a conversion each take two more clk_smp cycles
       than in release 2.1, for the round trip through the partition's port
       registers. An access that waits for one of them can therefore wait up
       to one clk_fab cycle longer. The bounds of section 5 are unchanged.
       The longest case, a STATE access that meets a LOAD and its conversion,
       has not been measured at ``BRANCHES`` = 2.
   * - Scan chains
     - 32 chains, each in one domain. Bits 0 to 9 and 10 to 19 are the 10 smp
       chains of branch 0 and of branch 1, with 854 to 855 registers each
       in the signed-off layout (run 23). Bits 20 to 31 hold 6 smp, 3 acq
       and 3 fab chains, whose bits and lengths follow the top's stitching
       and are given with the layout in *Seremban-NLC Integration Notes*,
       section Two-branch derivative NLC-B2.
   * - Kept off the chains
     - The OCC control registers and the arm registers of both calibration
       stores, as in release 2.1.
