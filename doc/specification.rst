==========================
Seremban-NLC Specification
==========================

.. sectnum::

Design
======

Seremban-NLC is the band-edge nonlinear canceller for one mixer path of the
four-channel oscilloscope ASIC. The chip places it eight times. Every clk_smp
cycle (1.5 GHz) it takes eight 12-bit samples from the band ADC on the west
edge. It subtracts a piecewise-linear estimate of the band-edge distortion and
drives eight 16-bit corrected samples from the east edge 12 cycles later.

The estimate is the sum of ``BRANCHES`` branch estimates. Each branch filters
the input with a 4-tap FIR and passes the filtered input through a 9-segment
evaluator. ``BRANCHES`` is the sizing parameter of the top module ``nlc``
(planned 2, accepted range 1 to 3). Throughput is 8 samples per cycle and the
latency is 12 cycles for every value. The block is built with BRANCHES = 1,
which synthesizes to 62,839 cells and 25 macros (run 12), the value nearest
the planned size of 80,000 cells that the sign-off command fits in one level on
ASAP7 (about 110,000 cells). BRANCHES = 2 gives 116,391 cells and 3 gives
172,695 (run 08). Release 2.1 is that one-branch block. The two-branch
derivative NLC-B2 is built from the same RTL in two levels, and section
Two-branch derivative NLC-B2 gives where it differs.

The coefficients are adapted in the block. A capture unit records 1,024 words
(8,192 samples) of input and of the error stream that the band combiner
returns. An adaptation engine per branch then runs one gradient-descent pass
over the capture and converts its state into segment coefficients. These are
written into a shadow set, which swaps in at a block boundary. One 256x128
SRAM per branch holds 64 calibration sets, one per vertical range.
Configuration is an AHB-Lite slave on clk_fab. The block also carries a
neighbour's 544-bit acquisition write bus from its south edge to its north edge
through two clk_acq register stages.

The ports, the register map and the ordering rules at shared resources are
specified in *Seremban-NLC Interface*.

Data path
=========

All arithmetic is two's complement and bit exact. ``sat_N(v)`` clamps ``v`` to
[-2^(N-1), 2^(N-1)-1]. ``>>>`` is an arithmetic shift (floor) and rounding is
add half, then floor.

Sample numbering
----------------

Samples are numbered by valid cycle. The word of the m-th cycle with
``smp_valid`` high carries sample x[8m+i] on lane i, and lane 0 holds the
oldest sample. A cycle with ``smp_valid`` low carries no samples. The FIR
history (the samples x[8m-3] to x[8m-1]) is that of the previous valid word and
is held through any gap. After reset the history is zero.

Branch filter
-------------

Each branch b has taps h_b[k], k = 0 to 3, 12-bit signed Q1.11. The filtered
input has the scale of the input and 14 bits, which leaves room for a filter
gain up to 4.

::

    acc  = sum over k = 0..3 of h[k] * x[n-k]          exact, 26 bits
    y[n] = sat_14((acc + 2^10) >>> 11)

Segment evaluator
-----------------

Each branch has breakpoints bp[k], k = 0 to 7 (14-bit signed), slopes sl[s],
s = 0 to 8 (18-bit signed Q6.12, output LSBs per input LSB), and intercepts
ic[s] (19-bit signed integers in output LSBs). The segment index counts the
breakpoints at or below y, which is defined for an unsorted set too.

::

    s(y)     = number of k with y >= bp[k]              0 to 8
    est_b[n] = sat_16(((sl[s] * y + 2^11) >>> 12) + ic[s])

Correction
----------

The branch estimates are summed and subtracted from the input scaled to
16 bits. With ``CTRL.bypass`` set, the sum is taken as 0 and the output is the
scaled input.

::

    sum[n] = sat_16(sum over b of est_b[n])
    cor[n] = sat_16((x[n] <<< 4) - sum[n])

``cor_valid`` is ``smp_valid`` delayed through the pipeline. ``cor_data`` is
zero in every cycle in which ``cor_valid`` is low.

From release 2.1 a clamp is reported. A lane is clamped when ``sat_16`` limits
its branch sum (stage 8, only with two or three branches) or its difference
(stage 9). Each lane's clamp is registered beside its difference, and the
word's clamp event is the OR of the eight lane flags with the valid flag of
stage 10. The event sets ``STATUS.COR_SAT`` at the next edge, one cycle
before the word's ``cor_valid`` edge. Bypass forces the sum to 0, so it never
clamps the sum, and a scaled sample alone is always within range.

Widths
------

The widths per stage follow from the operand ranges, and no intermediate value
wraps. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Quantity
     - Bits
     - Derivation
   * - Input x
     - 12
     - ADC format
   * - FIR product h*x
     - 24
     - \|h\| and \|x\| are at most 2^11 and the product at most 2^22
   * - FIR sum acc
     - 26
     - four products, at most 2^24
   * - Filtered input y
     - 14
     - \|acc/2^11\| is at most 2^13, and only +2^13 saturates
   * - Product sl*y
     - 32
     - \|sl\| at most 2^17 and \|y\| at most 2^13 give 2^30
   * - Rounded product
     - 20
     - product shifted by 12
   * - Product plus ic
     - 21
     - 20-bit term plus 19-bit intercept, then saturated to 16
   * - Branch sum
     - 18
     - up to three 16-bit estimates, then saturated to 16
   * - Scaled input x*16
     - 16
     - 12 bits shifted by 4
   * - Difference
     - 17
     - two 16-bit operands, then saturated to 16

Pipeline and latency
====================

The data path has 12 register stages from the input pins to the output
pins for every ``BRANCHES`` value and every setting. A word sampled at clock
edge n is driven on ``cor_data`` from edge n+11, and the latency is counted as
12 cycles (12 edges including that of the input register). The statement of
work allows 14. The band combiner delay-matches the uncorrected low band to
this figure, and it must not change. Each stage must fit 666.6 ps at the slow
corner with uncertainty and OCV. No stage therefore holds more than one compare
or one half of a multiplier.

The stage plan is shown below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Stage
     - Work
     - Register per lane and branch
   * - 0
     - input port register
     - x (12), valid
   * - 1
     - FIR products
     - four products (4 x 24)
   * - 2
     - FIR tap sum
     - acc (26)
   * - 3
     - FIR round and saturate
     - y (14)
   * - 4
     - eight breakpoint compares
     - thermometer code (8), y (14)
   * - 5
     - slope and intercept select
     - sl (18), ic (19), y (14)
   * - 6
     - slope times y, first half
     - partial products
   * - 7
     - slope times y, second half, round, intercept add, saturate
     - est (16)
   * - 8
     - branch sum
     - sum (16)
   * - 9
     - subtract and saturate
     - cor (16)
   * - 10
     - east transport
     - cor (16)
   * - 11
     - output port register
     - cor (16), zero when not valid

The delay line carries x from stage 0 to stage 9 and the valid bit to stage 11.
The work inside stages 1 to 9 may be split differently where timing needs it,
but the total of 12 stages is fixed. Stages 10 and 11 leave two cycles of the
limit unused.

This is the stage plan of release 2.1. The RTL of the two-branch derivative
registers the branch inputs in stage 1 and has no east transport stage, at
every ``BRANCHES`` value, with the same 12 stages (section Two-branch
derivative NLC-B2).

Coefficient sets and swap
=========================

Each branch has an active set and a shadow set of 493 bits. The active set
drives the lanes. The set is packed LSB first as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Field
     - Count
     - Bits each
     - Position
   * - h[k]
     - 4
     - 12
     - [12k+11 : 12k], bits 0 to 47
   * - bp[k]
     - 8
     - 14
     - [48+14k+13 : 48+14k], bits 48 to 159
   * - sl[s]
     - 9
     - 18
     - [160+18s+17 : 160+18s], bits 160 to 321
   * - ic[s]
     - 9
     - 19
     - [322+19s+18 : 322+19s], bits 322 to 492

A block is 1,024 valid words. A counter counts valid words modulo 1,024 from
reset, and the first valid word after reset starts a block. The first word of
each block is the block start word.

One swap decision covers all branches. When a block start word is sampled at
the input register and ``CTRL.swap_enable`` is set and every branch's shadow is
ready, every branch copies its shadow into its active set in that cycle and
clears its ready bit. The decision uses the ready bits and ``swap_enable`` as
they stand before that edge. A swap flag travels down the pipeline with the
block start word. One register copy of the active set is kept for each pair of
lanes at each stage that uses coefficients, because a single register cannot
drive eight lanes across the data path at 1.5 GHz. Each copy loads from the
active set as the flag passes its stage. The active set changes at most once
per 1,024 valid words, far longer than the 8 cycles that the flag needs, so
every sample of a block is computed with one set from FIR to intercept, and the
block start word is the first with the new set.

Only the converter writes the shadow set, always a whole set in one cycle. A
conversion clears the ready bits when it starts and sets them when it writes.
All branches convert together. The ready bits are therefore low during a
conversion, and no swap can take a partly converted group of sets.

Adaptation
==========

Canonical state
---------------

The adaptation engine of each branch holds the canonical form of its estimate,
in output LSBs.

::

    f(y) = a0 + (a1*y + sum over k of w[k]*|y - b[k]|) / 2^12

Every adapted quantity carries 13 fraction bits below its field. The floor of a
small update then loses at most one accumulator LSB per sample, which is one
field LSB over the 8,192 samples of a pass. The state is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 16 34

   * - Quantity
     - Field
     - Format
     - Accumulator
     - Accumulator limits
   * - a0
     - 16
     - integer, output LSBs
     - 29
     - -32768*2^13 to 32767*2^13
   * - a1
     - 16
     - Q4.12
     - 29
     - -8192*2^13 to 8191*2^13
   * - w[k]
     - 16
     - Q4.12
     - 29
     - -8192*2^13 to 8191*2^13
   * - b[k]
     - 14
     - integer, input LSBs
     - 27
     - held by the gap rule
   * - h[k]
     - 12
     - Q1.11
     - none
     - not adapted

The rounded value of a quantity is ``sat_N((acc + 2^12) >>> 13)`` for its
field width N. It is used for AHB reads, for storage and for conversion. The
breakpoint compare in the pass uses the floor ``b_cmp = acc >>> 13``, which is
the upper 14 bits of the accumulator. The canonical range is [-8192, 8191] for
a1 and w[k], the full 16 bits for a0, and [B_LO, B_HI] for b[k].

Update equations
----------------

The error stream e[n] (12-bit signed, in output LSBs) is the residual
distortion in the corrected output. Positive e means the estimate subtracted
too little. Error word m of a capture pairs with input word m.

A pass processes samples n = 0 to 8,191 of one capture, one sample every two
clk_smp cycles, with all branches in lockstep on the same (x, e) stream. Each
branch recomputes y[n] from the captured x with its own taps (history before
sample 0 is zero). For each sample, with the breakpoints as they stand before
that sample:

::

    d[k]     = y - b_cmp[k]                                   15 bits
    w_acc[k] = clamp(w_acc[k] + ((e * |d[k]|) >>> SH_W))
    a1_acc   = clamp(a1_acc + ((e * y) >>> SH_W))
    a0_acc   = clamp(a0_acc + ((e <<< 13) >>> SH_A0))         branch 0 only

The clamp keeps each accumulator within the limits in the table above. a0
adapts in branch 0 only, because several branches adapting one offset would
multiply its loop gain.

Breakpoint loop
---------------

Breakpoint k moves by ``STEP_B`` accumulator LSBs per sample in the direction
that reduces the squared error.

::

    dir  = sign(e) * (-sign(w0[k])) * (y >= b_cmp[k] ? +1 : -1)
    prop = b_acc[k] + dir * STEP_B

Here w0[k] is the rounded weight at the start of the pass, and dir is zero when
e or w0[k] is zero. The proposal is taken only if it keeps the minimum gap to
both neighbours, with the neighbours' values from before this sample.

::

    prop >= b_acc[k-1] + GAP_B  and  prop <= b_acc[k+1] - GAP_B
    b_acc[-1] = B_LO << 13,  b_acc[8] = B_HI << 13

Otherwise b[k] holds. Because the limits act as fixed outer neighbours, the
breakpoints stay sorted and inside [B_LO, B_HI] and never wrap. Software must
keep ``GAP_B`` at least twice ``STEP_B``. The hardware does not check it. Over
one pass a breakpoint moves at most 8,192 * STEP_B accumulator LSBs, which is
``STEP_B`` input LSBs.

The compare, step select and add form a loop of exactly two register stages.
The next sample, two cycles later, therefore compares against the updated
breakpoint without a multicycle path. The weight updates may be pipelined,
but the result is the sequential one defined above.

Step-size stability bound
-------------------------

The captured error was measured with the set that was active during the
capture. One pass therefore applies a batch update, and the error of the next
capture shows its effect. Write the estimate of all branches as a sum of
parameters times regressors. The regressors of one sample are 1 for a0,
y/2^12 for a1 and \|y - b[k]\|/2^12 for w[k]. With the shifts above, the
effective step is 2^-SH_A0 for a0 and 2^-(SH_W+1) for a1 and the weights. If
A holds the regressors of the 8,192 samples (one row per sample) and M the
steps, one iteration maps the residual e to ``(I - A M A^T) e``. The part of
the residual that the estimate can represent converges when every eigenvalue of
``A M A^T`` is below 2. The largest eigenvalue is at most the trace, which gives
the sufficient condition below for the joint update of all branches.

::

    G = 2^(13 - SH_A0)
      + 2^(-SH_W - 12) * sum over b of mean over n of
            ( y_b[n]^2 + sum over k of (y_b[n] - b_b[k])^2 )
    G < 2

If every \|y\| and every \|b[k]\| is at most Y, the mean is at most 33 Y^2 and
the condition simplifies.

::

    2^(13 - SH_A0) + 33 * BRANCHES * Y^2 * 2^(-SH_W - 12) < 2

The smallest ``SH_W`` that meets the simple form with ``SH_A0`` of 14 or more
is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Range Y of y and b
     - BRANCHES 1
     - BRANCHES 2
     - BRANCHES 3
   * - 2^11 (unity-gain taps)
     - 15
     - 16
     - 17
   * - 2^12
     - 17
     - 18
     - 19
   * - 2^13 (full 14-bit range)
     - 19
     - 20
     - 21

``SH_A0`` must be 13 or more in any case. At 13 the a0 term alone is 1, which
cancels a constant residual in one iteration. The reset values (``SH_W`` and
``SH_A0`` both 16) give G = 0.64, 1.16 and 1.67 for 1, 2 and 3 branches when
Y is 2^11. For a larger filtered range, software must raise ``SH_W`` from the
table before it starts adaptation. The bound assumes that the breakpoints move
little within a pass, and it holds for ``STEP_B`` up to 64, which moves a
breakpoint by at most 64 input LSBs per pass. It also assumes that no
accumulator saturates and that ``ERR_OFFSET`` pairs each error word with its
own input word.

Sequence
--------

Adaptation iterates in the order swap, flush, capture, pass, convert, swap.
Exactly one pass is made over each capture, because a second pass would apply
the same stale error again and multiply the loop gain. The sequencer runs the
commands below (register ``CMD``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Command
     - Sequence
   * - CAPTURE
     - wait for a block start word, capture, then idle
   * - ADAPT
     - wait for a block start word, capture, one pass, convert all branches,
       wait for the swap, wait ``FLUSH`` clk_smp cycles, then start again if
       ``CTRL.auto`` is set, else idle
   * - LOAD r
     - read set r of every branch into the canonical state with the fraction
       bits cleared, convert, then idle
   * - STORE r
     - write the rounded state of every branch into set r, then idle
   * - CONVERT
     - convert the canonical state of every branch, then idle
   * - ABORT
     - return to idle

Input capture starts with the block start word and takes 1,024 valid words.
Error capture takes the first 1,024 words with ``err_valid`` high that are
sampled at or after ``ERR_OFFSET`` clk_smp cycles from the edge at which input
word 0 was sampled. The offset counts clock cycles, not valid cycles, to avoid
a shift of the pairing by gaps in the sample stream. ``ERR_OFFSET`` is set to
the round trip from the sample port through the band combiner to the error
port.

A write of the canonical state or taps, or an ABORT, cancels a capture, pass
or swap wait in progress and returns the sequencer to idle. The fields that
the write does not touch keep the values that the cancelled pass left. A write
or ABORT that meets a LOAD, STORE or conversion waits until it ends, so a pass
that has ended always delivers its converted set. The exact rules are given
in *Seremban-NLC Interface*, section 7. An iteration without gaps takes about
19,500 clk_smp cycles (13 us), most of it the 16,384-cycle pass.

Converter
=========

The converter turns the rounded canonical state of each branch into a segment
set. For sorted breakpoints, segment s covers the inputs above s breakpoints,
where \|y - b[k]\| is y - b[k] for k below s and b[k] - y otherwise. Collecting
terms gives the recurrences below.

::

    sl[0]    = a1 - sum over k of w[k]
    sl[s+1]  = sl[s] + 2*w[s]
    icf[0]   = (a0 <<< 12) + sum over k of w[k]*b[k]
    icf[s+1] = icf[s] - 2*w[s]*b[s]
    ic[s]    = (icf[s] + 2^11) >>> 12
    bp[k]    = b[k]

The taps are copied unchanged. Inputs outside the canonical range (possible
only after AHB writes) are first clamped to it. The slopes saturate to 18 bits
and the intercepts to 19 bits. A clamp or a saturation sets the sticky flag
``STATUS.CONV_SAT``. The converter may take any number of cycles.

The field widths follow from the canonical range, and no state within it
saturates.

::

    |sl|  <= |a1| + sum |w[k]|          <= 9 * 2^13   = 73,728    < 2^17
    |icf| <= 2^15 * 2^12 + 8 * 2^13 * 2^13              = 5 * 2^27  < 2^30
    |ic|  <= 2^15 + 2^17                                = 163,840   < 2^18

The slope therefore fits 18 bits, the exact intercept sum 31 bits and the
rounded intercept 19 bits.

Memories
========

The block has 26 SRAM macros, each behind a wrapper. Read data appears one
cycle after ``ce_in`` with ``we_in`` low and is registered at once, because the
macro's clock-to-output is 218 ps. The macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Macro
     - Count
     - Wrapper
     - Instances
   * - fakeram7_256x32
     - 24
     - nlc_sram_256x32
     - ``u_capture.g_in_bank[B].g_in_slice[J].u_ram.u_macro`` and
       ``u_capture.g_err_bank[B].g_err_slice[J].u_ram.u_macro``
   * - fakeram_256x128
     - BRANCHES
     - nlc_sram_256x128
     - ``g_branch[b].u_cal_store.u_ram.u_macro``

Input capture uses 12 macros in 4 banks of 3. A 96-bit word is one cycle of
8 samples, and a block is 1,024 words. Word w (0 to 1,023) is held in bank
w[9:8] at address w[7:0], and slice j of the bank holds word bits
[32j+31 : 32j]. Error capture is organized the same way. The macros are single
port, and the sequencer keeps capture writes, pass reads and AHB reads apart.

Each wrapper clocks its macro through an integrated clock gate (``nlc_icg``),
whose enable is the macro's access enable and whose test enable is
``scan_en``. The macro's Liberty gives its clock pin 1.345 pJ on every clock
edge, whether ``ce_in`` is high or not, which is 4.04 mW at 1.5 GHz, so an
idle macro must take no edge. The access enables are registers, and reach the
gate's latch in the cycle before the access, as they reach ``ce_in``, which
stays connected. At most one input bank and one error bank are accessed in a
cycle, so at most 6 of the 24 capture macros are clocked at once. With
``scan_en`` high a capture macro's gate passes every edge, so shift mode clocks
the capture macros as before. The calibration macros are closed in test mode
instead (ECO 1, below). The gate sits at the macro's clock pin and takes the place of a leaf
buffer of the register tree, so the macro is clocked with the registers that
it exchanges data with.

Each calibration SRAM holds 64 sets of its branch. Set r occupies addresses
4r to 4r+3, with the words below. Unused bits are written 0.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Word
     - Bits
     - Content
   * - 0
     - [47:0]
     - h[0] to h[3], 12 bits each, h[0] lowest
   * - 1
     - [111:0]
     - b[0] to b[7], 14 bits each
   * - 2
     - [127:0]
     - w[0] to w[7], 16 bits each
   * - 3
     - [31:0]
     - a0 in [15:0], a1 in [31:16]

Loading and converting a set uses the same path as adaptation. Each active set
therefore comes from the converter, and the canonical state describes it. A
STORE after a LOAD writes back the loaded set bit for bit.

The calibration sets are built over time, one for each vertical range, and the
chip runs scan tests in the field, so they must survive a test (ECO 1). While
``test_mode`` is high, in shift and in capture, the calibration macro of every
branch is neither clocked nor enabled. Its ``ce_in`` and its gate's enable are
the store's access enable ANDed with an arm register (``cal_armed``) and with
the inverse of ``test_mode``, and the gate's test enable is tied low. The arm
register, and its use after a test, are described in section Modes and test.
The capture macros keep the behaviour above, since every capture rewrites
them.

Clocks and crossings
====================

The clocks are listed below with the setup uncertainty of the statement of
work. The hold uncertainty is 10 ps for every clock.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 34

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Domain
   * - clk_smp
     - west pin, through its OCC
     - 0.6666 ns
     - 20 ps
     - data path, capture, adaptation, calibration store
   * - clk_acq
     - south pin, through its OCC
     - 0.8 ns
     - 24 ps
     - bus pipeline
   * - clk_fab
     - south pin, test clock mux
     - 2.5 ns
     - 75 ps
     - AHB-Lite slave
   * - clk_shift
     - south pin
     - 10 ns
     - 300 ps
     - scan shift, OCC control, fab domain in test modes
   * - clk_smp_occ, clk_acq_occ
     - OCC outputs in capture mode
     - as the PLL clock
     - as the PLL clock
     - at-speed capture

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
The three functional clocks are asynchronous to each other. The only functional
crossing is between fab and smp. It is one four-phase request and acknowledge
handshake with held data, whose timing at the AHB port is given in *Seremban-
NLC Interface*, section 5. The fab side loads address, write flag and write
data into held registers and raises the request. The smp side synchronizes the
request with two flops and acts only on a request that it sees rise after its
own reset has ended. A request that stays high across an smp reset is thus not
executed twice. The smp side loads the read data and error flag into held
registers and raises the acknowledge. The held registers on both sides are not
reset, and they change only when a new request or response is loaded. A reset
of either side during an access can therefore never turn its data into reset
values that are then returned with an OKAY response.

The smp side's ``armed`` flag is set once it has seen the request low, and it
is cleared when an access starts. It returns to the fab side through a
two-flop synchronizer, and the fab side raises a new request only while it
sees the flag set. When a fab reset drops a request whose access is still
running on the smp side, the next request therefore waits until the smp side
has seen the dropped one fall, and an acknowledge of the dropped access is
never taken for the next one. In functional mode the flag rises in the smp
cycle in which the acknowledge falls, so the wait costs no cycle.

Each side also receives the reset state of the other through a two-flop
synchronizer, which runs without reset so that it holds the true state when its
own reset ends. The smp side returns the fab side's view of its reset state
through a third such synchronizer, and after its reset it stays not ready until
that view shows the reset taken. The fab side thus sees every smp reset that
spans two clk_smp edges, also in test mode when clk_shift stops for the whole
reset, and ends an access that the reset meets with ERROR unless the
acknowledge came first. In functional mode the fab side has taken the reset
state long before the 80 ns reset ends, so the wait costs no cycle. The acq
domain has no functional crossing.

Resets
======

Each reset pin (``rst_smp_n``, ``rst_acq_n``, ``rst_fab_n``) is asynchronous and
active low. It enters its domain through a two-flop synchronizer clocked by the
domain clock, which asserts and releases synchronously because the ASAP7 scan
flops have no asynchronous reset. Functional registers use the synchronized
reset synchronously, and the domain clock must run during a reset. In test
mode the pin drives the domain reset directly, for scan control. Only control
registers (valid bits, state machines, counters and configuration) and the
two bus stages are reset. Other wide data registers and the SRAM contents are
not.

A reset of one domain alone has the effects listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - rst_smp_n
     - The data path drops the words in flight. ``smp_valid`` and
       ``err_valid`` are ignored and ``cor_valid`` and ``cor_data`` are 0.
       All smp-domain registers, the canonical state, the active and shadow
       sets and the ready bits return to their reset values. After the reset
       the block passes the scaled input through unchanged. The block
       counter and FIR history restart. The sequencer is idle. Captured data
       and stored calibration sets are kept. The fab side answers every
       smp-domain address with an AHB ERROR while the reset lasts.
   * - rst_fab_n
     - The AHB slave returns to idle with ``ahb_hreadyout`` high and an OKAY
       response, and the handshake request is dropped. An smp-domain write in
       flight is performed once or not at all, and no request is repeated.
       The smp domain keeps running and keeps its configuration.
   * - rst_acq_n
     - Both bus stages are cleared and ``acq_bus_out`` is 0. The bus carries
       the neighbour's write strobes, so a cleared bus writes nothing while
       the domain is held. No other port changes.

No port accepts a transfer while the logic behind it is in reset. The exact
cycles at the ports are given in *Seremban-NLC Interface*, section 8.

The minimum length of every reset pin is 32 clk_fab cycles (80 ns, which is
120 clk_smp or 100 clk_acq cycles). The reset must outlast the events below,
which add up to at most 20 ns. The 80 ns leave a margin of four.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Worst case
   * - reset synchronizer of the domain (three clk_smp edges)
     - 2.0 ns
   * - reset state through the other side's synchronizer (three clk_fab edges)
     - 7.5 ns
   * - fab side drops the request (one clk_fab edge)
     - 2.5 ns
   * - armed flag seen by the fab side (three clk_fab edges)
     - 7.5 ns
   * - total, one handshake round trip
     - 19.5 ns

The smp pipeline itself needs only its synchronizer, because every valid bit is
reset directly. The acq reset needs only its synchronizer (2.4 ns).

Modes and test
==============

The block has three modes, set by the pins below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - PLL clocks through the OCCs, clk_fab for the fab domain
   * - shift
     - 1
     - 1
     - clk_shift only, for every domain
   * - capture
     - 1
     - 0
     - two PLL pulses per OCC domain, clk_shift for the fab domain

Each PLL domain has one OCC (``nlc_occ``). Its output is the OR of two gated
legs, one for the PLL clock and one for clk_shift. A clock passes one clock
gate and one OR cell. Each gate latches its enable while its clock is low. In
functional mode only the PLL leg is enabled, and in shift mode only the shift
leg. When scan_en falls, the shift leg closes. The OCC synchronizes scan_en
into the PLL domain with two flops and waits 8 more PLL cycles. The smp OCC then
opens its PLL gate for exactly two pulses (launch and capture, one PLL period
apart) and signals done. The acq OCC, after its own wait, synchronizes that
done and issues its two pulses. The domains thus pulse one after the other. No
further pulse follows until scan_en has risen and fallen again.

The PLL leg opens at least ten PLL cycles after scan_en falls, which is later
than the end of the last shift pulse (half a clk_shift period, 5 ns). The legs
therefore never overlap and the switch is free of glitches. The launch pulse
comes no sooner than nine full clk_smp periods (6.0 ns) after scan_en falls at
the pin. Capture mode bounds the scan_en path to every scan flop by 5.33 ns,
the tester's 4 ns budget plus two clk_smp periods, and a testbench assertion
checks the nine periods. The OCC control flops are
clocked by the PLL pin and by clk_shift, not by the OCC output, and are kept out
of the scan chains. In capture mode the OCC outputs carry the generated clocks
clk_smp_occ and clk_acq_occ. The fab domain is clocked by clk_shift through
``nlc_test_clock_mux`` in both test modes.

Scan uses 32 chains, each inside one domain, with 26 for smp, 3 for acq and 3
for fab. They are stitched by placement. ASAP7 scan flops have only a QN output,
so a chain may invert.

Calibration store through a test (ECO 1)
----------------------------------------

After a shift the registers that drive the calibration macro hold chain data,
and they hold it until the domain reset clears them. The arm register keeps
the macro closed over that time. It is a plain flop on the store's clock,
kept off the scan chains, and takes ``~test_mode & (cal_armed | ~rst_n)`` at
every edge, where ``rst_n`` is the store's synchronized reset. Test mode clears
it at the first edge. After ``test_mode`` falls it stays clear until an edge
at which the domain reset is asserted, and that edge also clears the store's
enable and write registers. From the next edge accesses open the macro again.
The macro is therefore closed from the rise of ``test_mode`` until the first
such edge after its fall, whatever the chains held, and no stored set changes
over a test.

The sequence that leaves test mode is the usual one: with ``scan_en``,
clk_shift and the three resets low, lower ``test_mode``, then hold the resets
low for at least 80 ns with clk_smp, clk_acq and clk_fab running and release
them. ``scan_en`` must be low first, because with it high the scan flops of the
reset synchronizer and of the store keep taking chain data, and the reset that
arms the register would not clear the store's registers. If ``test_mode`` falls
with the resets high, the macro stays closed until the next edge at which the
domain reset is asserted. Where no shift was made in test mode, the
synchronizer still holds the reset from before the test, so the macro opens
from the first edges after the fall. Until then the store can neither read nor
write, but no set changes. The entry rule also applies. ``test_mode`` rises
only after the resets have been low for 80 ns, so the store's enable is low and
the rise cuts no access and no gated clock pulse. A reset cuts a running STORE,
so the host must wait until ``STATUS`` shows the sequencer idle before a test
starts.

In test mode a STORE writes nothing, and a LOAD or a calibration read through
the memory window returns undefined data. After a test the active and shadow
sets and the configuration are reset. The host writes the configuration
again and issues LOAD for the set of the present vertical range, and the block
then corrects with it at the normal latency and throughput. Power-up is
covered by the same rule, since the block is reset before use.

Output clamp flag (ECO 2)
-------------------------

Release 2.1 adds ``STATUS[9]`` (COR_SAT) and reads 2 in ``ID[15:8]``. The
base layers of layout revision B were taped out, so the change is made in
metal alone from revision B's spares, as a scripted stage on its routed
database. The RTL change is a patch of revision B's RTL, which stays as it
was. Each lane gets a register ``lane_clamped`` beside its difference
register, loaded with the lane's clamp at stage 9 (and, with two or three
branches, the clamp of the branch sum, carried from stage 8 in a register
beside the sum). The lane registers are not reset, and the stage 10 valid
flag, which is, qualifies them. ``COR_SAT`` is reset by the smp reset, set by
the clamp event, and cleared by a write of 1 to bit 9 of ``STATUS``, the set
winning in the same cycle. The ID change moves the 1 of an ID read from bit
8 to bit 9.

In the layout, with one branch, only stage 9 can clamp. Synthesis left a net
for "no positive clamp" and one for "no negative clamp" in every lane's
subtraction, which drive the select of the lane's clamp. A spare NAND2 of the
two gives the lane's overflow, and a spare flop beside it holds the lane flag.
A tree of NAND2 and NOR2 gates ORs the eight flags, an AOI21 adds the valid
flag (buffered beside its register, so that the long wire does not load the
register's own paths), and the flag's next state takes two NOR2, an OAI21 and
an INV. The flag is read through a NOR2, a NAND2 and an XNOR2 into bit 9 of
the response register. The ID read is the NOR of two existing nets (a local
read of ID or FAB_STATUS) with the old bit 8, and two XNOR2 move its 1 to bit
9. The tapped nets are found by their logic function, since synthesis names
them by number: the plan script simulates the cone of the registers that they
feed, with vectors steered to the decode and to addresses one bit away, and
takes the net (or the pair of nets) that equals the function written from the
RTL. A read decode that synthesis shares between neighbouring addresses is
taken in a pair with a second net that tells them apart. The equivalence
proof of the layout against the patched RTL covers the choice.

The change uses 36 spares from 14 groups: 27 logic cells and 9 flops of the
smp domain, each in the group nearest the nets that it taps. No cell is added,
moved, removed or resized, and the flops were sinks of the smp tree from
revision B on. Each flop joins an smp chain between two neighbouring flops,
which takes its SI from the first and gives its QN to the second's SI, and its
SE from the second's scan enable. Nine chains each gain one flop (and one
inversion), and the chain count (32, one domain each) is unchanged. The stage
destroys the wires of every net whose pins changed (105) and routes them
again between M2 and M7, so V7, M8, V8 and M9, with the supply mesh, are not
touched. The list of spares used and the new chain report are written by the
stage, and the project's checks read them.

In the two-branch derivative the change is part of the RTL itself, with no
patch (section Two-branch derivative NLC-B2).

Floorplan
=========

Outline
-------

The statement of work asks for 63% utilization (cells and macros over core
area) and a rectangle whose north and south edges are 1.6 times its east and
west edges. The floorplan stage computes the outline from the synthesized
netlist at BRANCHES = 1, in which every flop is counted at the area of its scan
twin. Placement repair, the clock trees and the hold buffers added 11% to the
standard cell area in the first routed layout (run 03), so the cell area is
grown by 1.11 before the division. The figures below are those of the
floorplan report of the signed-off layout (run 12).

.. list-table:: Outline inputs
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Standard cells after synthesis, flops as scan flops
     - 9,784.1 um2
   * - Macros, 24 x fakeram7_256x32 (8.36 x 42.0 um) and 1 x
       fakeram_256x128 (16.72 x 84.0 um)
     - 8,426.9 + 1,404.5 = 9,831.4 um2
   * - Growth from synthesis to the routed layout (run 03)
     - 1.11
   * - Core inset on every edge
     - 1.08 um (4 rows and 20 sites)

The core follows from these inputs. The die keeps the ratio 1.6, so the die
height is solved first and then rounded to whole rows and sites.

::

    core area  = (9,784.1 * 1.11 + 9,831.4) / 0.63   = 32,844 um2
    die height = 145.03 um, core 142.87 um, rounded to 529 rows of 0.27 um
    core       = 529 * 0.27 um                       = 142.830 um high
    die        = 142.830 + 2 * 1.08                  = 144.990 um high
    die width  = 1.6 * 144.990 = 231.984 um, core 229.824 um = 4,256 sites
    core       = 229.824 x 142.830 um                = 32,825.8 um2
    die        = 231.984 x 144.990 um                = 33,635.4 um2

At the floorplan the outline holds 59.8% (cells before growth). After the
ECO stage the cell area is 10,861.5 um2 by the sign-off command's count, a
growth of 1.11, and the utilization is 63.6 % (run 12). The locked
outline goal is a die of at most 34,000 um2.

Placement
---------

The 544-bit bus crosses the west-to-east data path. Its register column sits at
the west end, x from 4 to 44 um, with the first stage along the south edge and
the second along the north edge. The column between the two bands is a soft
placement blockage, so that the sample port nets cross it on horizontal layers
and global placement keeps the data path out of it. Port buffers, repair
buffers and small gates can still be legalized into it, and the ECO layout of
run 05 holds about 2,200 such cells there. Placed between data path stages the
column would split every lane and cost a transport stage.

East of the column the input-capture macros form a row along the north edge
and the error-capture macros a row along the south edge. Each row holds six
back-to-back pairs (orientations N and FN), and the pins of neighbouring pairs
face a shared channel. The 42 um rows leave a lane band 58.7 um high between
them, in which the lanes run from west to east, ordered by lane index from
south to north. The calibration SRAM and the adaptation engine sit in the
east third, the correction and output registers along the east edge, and the
AHB logic near its pins at the south-east. Macros are placed by script from
these rules. Each macro keeps a halo free of standard cells, 1.0 um east and
west and 0.54 um north and south.

The macro script computes the channel between pairs from the width that is
left on the north edge once the column, a 6 um channel east of it, the macros
and an east strip of at least 12 um for the output registers are taken out.

::

    free width = 230.904 - 12.0 - 50.0 - (12 * 8.36 + 16.72 + 6 * 0.108)
               = 51.22 um over 6 channels = 8.54 um, capped at 8.0 um

The table below gives the use of the outline in the signed-off layout (floorplan
report of run 12).

.. list-table:: Use of the outline
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size
     - Use of the outline
   * - Bus column
     - 40.0 um wide
     - x from 4.0 to 44.0 um, stages along the south and north edges
   * - fakeram7_256x32
     - 8.36 x 42.0 um
     - two rows of 6 pairs from x = 50.0 to 191.0 um, pairs 0.108 um apart
       back to back, 8.0 um channels between pairs
   * - fakeram_256x128
     - 16.72 x 84.0 um
     - x from 199.0 to 215.8 um along the north edge, one channel east of the
       input row, leaving an east strip of 15.1 um
   * - Lane band
     - 58.7 um high
     - y from 43.1 to 101.8 um between the capture rows, about 9,900 um2
       east of the column

Pins
----

The pin edges follow the data flow. Pins on the west and east edges use the
horizontal layers M4 and M6, and pins on the north and south edges the vertical
layers M5 and M7. Signals are routed on M1 to M7 only.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Edge
     - Pins
     - Layers
   * - West
     - smp_data, smp_valid, clk_smp
     - M4 and M6, alternating
   * - East
     - cor_data, cor_valid, err_data, err_valid
     - M4 and M6, alternating
   * - South
     - acq_bus_in (in the column), clk_acq, clk_shift (just east of the
       column), scan and test pins, resets, clk_fab and AHB (south-east)
     - M5 and M7, alternating
   * - North
     - acq_bus_out (in the column)
     - M5 and M7

A bus pin on one layer keeps two tracks of that layer to the next pin on the
same layer, and neighbouring bus pins alternate between M5 and M7. Over the
40 um column M5 gives 416 slots (96 nm) and M7 gives 312 slots (128 nm), 728
in all for 544 pins on each edge.

Clock tree and insertion delay
------------------------------

The clk_smp OCC sits just east of the bus column near the west pin. Its trunk
runs along the lane band on M6 and M7 with a double-width rule. The clk_acq OCC
sits in the bus column near the south edge. The insertion delay from the pin
through the OCC must be at most 380 ps in every mode at SS with the 5% late
derate. It is budgeted as shown below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget
   * - clk_smp pin to OCC (about 46 um across the column)
     - 40 ps
   * - OCC (clock gate and OR cell)
     - 65 ps
   * - tree, trunk and two leaf levels
     - 255 ps
   * - total before derate
     - 360 ps
   * - total with 5% derate
     - 378 ps, against 380 ps

Each SRAM is clocked through its own clock gate. Before the tree is built the
gate is placed at the macro's clock pin and sized for the pin's 25 fF
(ICGx8DC). The tree builder then takes the gate as a sink with its real load
and balances the macro pin, behind the gate, against the registers. In
release 1.1 the gates were hung after the tree on the parent nets of
register leaves, three on some, which slowed the 3,086 registers below them
by up to 29 ps. A branch of its own for each gate, built after the tree,
clocked the macros up to 9 ps before every register and loaded the nets one
level up instead (run 14). The arrival at the macro clock pins against the
registers that exchange data with them is given in the run record of the
layout.

The first clock tree run confirms these figures, or the floorplan changes.
Skew is at most 60 ps within clk_smp and within clk_acq. Layout revision B
aims at most 30 ps within clk_smp in every mode, and at most 338.3 ps of
insertion (release 1.2's worst), with the spare flops among the sinks. Port delays count
from the mean clock arrival at the port registers, and the integration notes
publish the insertion delay so that the chip's clock tree is balanced to it.

Spare cells
-----------

Revision B carries spare cells so that a later change can be made in the
metal layers alone. The spares stand in groups, and every group holds the same
mix of cells, given in the table below. The logic cells are LVT, so that a
changed path at 1.5 GHz gets the faster threshold. The flops are the scan
twin of the domain's registers (SDFHx1 RVT). Every domain resets its registers
synchronously from its synchronized reset (section Resets), so a spare flop
needs no reset pin, and a reset is made from a spare NOR2 or AND-type gate on
its D input.

.. list-table:: Spare cells of one group
   :header-rows: 1
   :widths: 18 26 8 48

   * - Name
     - Cell
     - Count
     - Use
   * - inv
     - INVx2_ASAP7_75t_L
     - 2
     - inversion, select of the mux
   * - buf
     - BUFx2_ASAP7_75t_L
     - 2
     - delay or drive
   * - nand2
     - NAND2x1_ASAP7_75t_L
     - 2
     - compare trees, enables
   * - nor2
     - NOR2x1_ASAP7_75t_L
     - 2
     - compare trees, synchronous reset
   * - aoi21
     - AOI21x1_ASAP7_75t_L
     - 1
     - next-state logic
   * - oai21
     - OAI21x1_ASAP7_75t_L
     - 1
     - next-state logic
   * - xor2
     - XOR2x1_ASAP7_75t_L
     - 2
     - compare, parity, counter bit
   * - xnor2
     - XNOR2x1_ASAP7_75t_L
     - 2
     - compare
   * - ao22
     - AO22x1_ASAP7_75t_L
     - 1
     - 2:1 mux (with one inv on the select), hold mux of a flop
   * - dff
     - SDFHx1_ASAP7_75t_R
     - 2
     - state, of the domain of the registers nearest the group
   * - tielo
     - TIELOx1_ASAP7_75t_L
     - 2
     - ties every input of the group, 18 inputs each

The groups are placed after global placement, from the placed cells. The core
is divided into tiles of 30 x 30 um. A tile that holds at least 200 placed
cells gets one group at the centre of its cells, and a tile with 2,000 cells or
more gets two, at the centres of its west and east halves. Then every register
that lies more than 25 um (Manhattan, between cell centres) from the nearest
group gets a group of its own, the farthest first, until none is left. Tiles
over the macro rows hold few cells and get no group, so the groups follow the
logic. The lane band, which holds the FIR, the segment evaluators and the
adaptation engine, gets most of them, the capture control and bus column get
theirs along the macro rows and the column, and the AHB registers and the clock
domain crossing get theirs at the south-east. Placement legalizes a group
within a few micrometres of its point, so every register must lie within
30 um of the centre of a group in the finished layout. Legalization can move
a register in a narrow channel between macros by more than the 5 um between
the two limits, so the top's placement measures the reach again after
legalization, to each group's centre as the mean of its cells' centres, and
gives every register beyond 27 um a group of its own at its place, then
legalizes again until no group is added. The 3 um left are for the later
stages.

Each group's two flops take the domain of the registers within 15 um of its
point. Where a second domain has at least 5 registers there, one flop is of
each domain. Otherwise both are of the first, or of the domain of the nearest
register where no register lies within 15 um. The flop's clock pin is
connected to its domain's clock root (the output of the domain's OCC, or of
the fab clock mux) before the clock tree is built, so that every spare flop is
a sink of its domain's tree. A change in metal then needs no new tree cell.
The spare flops count in the insertion delay and skew figures.

Every input of a spare, the flops' D, SI and SE included, is tied low
through one of its group's TIELO cells, and every output is left open. Spare
flops stay off the scan chains, so the 32 chains and their one domain each
are unchanged. A change that uses a spare flop reconnects its D in metal. It
can also join the flop to its domain's chain by moving SE to ``scan_en`` and
SI into the chain. The spare logic cells, the tie cells and the tie nets are
marked so that timing repair leaves them alone. The flops are left free,
because the clock tree builder must connect them.

Names follow ``spare_gNNN_KIND_N``, where NNN numbers the groups from the
south-west, row by row, and KIND is a name from the table. A flop's name also
carries its domain (for example ``spare_g017_dff_smp_0``), and the tie nets
are ``spare_gNNN_tie_N``. A script finds every spare by this name.

The count is held at 1 to 2 % of the logic cells. The synthesized netlist of
revision B has 64,804 logic cells without buffers, and the 65 groups of 17
spares of its placement give 1,105 spares, or 1.71 % (run 16). The count follows the placement, so
the layout's figure is given in its run record, and the spare check fails
outside 1 to 2 %. Spares, with their ties, count in the utilization and in the
leakage of the power figure.

The set is sized for the changes below, in any domain. Each draws on the
groups near the logic that it changes. In the lane band the groups lie about
15 to 30 um apart, so five to eight groups lie within 40 um of any register
there. In the channels between capture macros and in the bus column a
register has one or two groups within reach, so a change there of more than
one group's cells must take wires over the macros on M5 to M7. SDFHx1 has only
an inverted output (QN), so the recipes below count the inverters that this
takes.

.. list-table:: Changes that the spares are sized for
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Spares used
   * - A state machine bit, with reset
     - one dff, one nor2 for the reset, one aoi21 or oai21 and one nand2
       for the next state, and one inv where the true output is needed, from
       one group
   * - A 16-bit equality compare
     - 16 xor2 or xnor2 and 15 nand2 or nor2 for the tree, from the four to
       eight groups nearest the compared registers (lane band)
   * - An enable gate on a signal or an output, in each domain
     - one nand2 or ao22 and one inv, from the nearest group
   * - A flop with a load enable
     - one dff, one ao22 as the hold mux, one inv on the select and one inv
       from QN back to the mux, from one group

The set is not sized for an enable on a wide existing register, which needs
a hold mux and two inverters for every bit (one bit per group), nor for a
new clock gate, which would be a new cell of the clock tree. A new crossing
between domains is not covered either, because a synchronizer needs two
abutting flops of the receiving domain and the crossing checks of sign-off
expect the synchronizer cell. Such changes need a new layout.

A change that uses a spare flop must also join it to its domain's chain, by
moving SE to ``scan_en`` and SI and the next flop's SI in metal, because an
unscanned flop holds an uncontrolled value in capture. The chain then gains
one inversion, so the scan patterns and the expected data of the shift
simulation are made again, and the new chain links are timed for hold at FF.
The change's equivalence proof must map each new RTL register to the spare
flop that holds it. Unused spares drive nothing, so they add no compare
point to an equivalence proof of the layout against the RTL.

In revision B one group, g005, lies split on both sides of the error capture
macro ``u_capture.g_err_bank[1].g_err_slice[2]``, with its centre on the
macro, because its tile's cells centre there. Its cells lie up to 12.17 um
from its centre, against at most 3.49 um for every other group, and a reach
measured to a group's centre does not see that. The spare check therefore
also gives each group's spread (its farthest cell from its centre), whether
its centre lies on a macro or a macro halo, and for every register the reach
to the farthest cell of the nearest group. In revision B the worst of that
reach is 28.59 um (``g_branch[0].u_adapt.fir_product[2][8]`` to g019), and
g005's registers lie within 26.00 um of its farthest cell. Revision B's base
layers are not changed for it. The next layout places a group's point off
every macro and its halo before the spares are inserted, by moving it to the
nearest free row outside them, so that the group legalizes on one side and
its spread stays within a few micrometres.

The placement stage writes the list of groups, with each group's point and
flop domains. The project's spare check reads that list and the finished
layout, and finds every spare of every listed group by name, with its cell.
It checks that every input is tied to a TIELO output, that every output is
open, that every flop's clock pin traces through the tree to the root of its
named domain, and that every register lies within 30 um of a group's centre
in the legalized layout. It also checks the count against 1 to 2 % of the
logic cells of the synthesized netlist. Where the count leaves that band,
the tile size is changed, not the mix. A later layout with a change in metal
gives the check the list of the spares that the change used.

Power grid and IR drop
======================

The grid consists of M1 and M2 follow-pin rails, straps on M5, M6 and M7 above
via stacks through M3 and M4, and an M8 and M9 mesh that carries the supply
pins. M3 and M4 carry no straps, to leave them to signals. Over the macros the
M5 straps connect to the macro supply pins on M4.

The static IR drop must be at most 3% of the supply on each of VDD and VSS at
the slow corner (SS, 0.63 V, 100 C), assuming 5 mW per 256x128 and 2 mW per
256x32. The sign-off command takes power and drop at SS, as the limits name
it, and reports the worse rail as ir_drop_pct. The 3% is shared between the
levels. The block's own drop is planned at 2.0% (12.6 mV) per rail at most,
which leaves 1.0% (6.3 mV) for the chip grid that feeds the eight instances.
The 2.0% is this block's plan, read from the command's figure at SS for each
rail, and the limit that sign-off applies stays 3%.

The sign-off command takes the power of each macro as the energy of its
Liberty on the workload's activity plus the assumed figure above. The drop is
therefore taken on more macro current than the statement of work assumes,
since the 2 mW and 5 mW are counted on top of the clock pin's energy.

Macro currents
--------------

The macro currents at 0.63 V follow from the Liberty's 1.345 pJ per clock edge
and the assumed figures, as listed below. The access share a is the fraction
of cycles in which the macro's clock gate is open. Address and data pins add
0.013 pJ per transition, at most about 0.4 mW per macro. They are counted by
the workload and left out of the table. The write data and the read address
of a slice reach all four banks of a row, so closed macros see them too.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Macros
     - Clocked every cycle
     - Gated, peak
     - Gated, access share a
   * - One 256x32
     - 6.04 mW, 9.6 mA
     - 6.04 mW, 9.6 mA
     - 2.0 + 4.04 a mW
   * - A capture row of 12
     - 72.5 mW, 115 mA
     - 36.1 mW, 57 mA (3 clocked)
     - 24.0 + 48.5 a mW
   * - One 256x128
     - 9.04 mW, 14.4 mA
     - 9.04 mW, 14.4 mA
     - 5.0 + 4.04 a mW

A 256x32 covers about 351 um2, so a macro clocked in every cycle draws
27.3 uA/um2, nearly three times the core's mean density. The static analysis
takes the workload's mean power, in which a capture macro draws
(2.0 + 4.04 a) mW, or 10.9 uA/um2 at a = 0.1. A bank that is open for a whole
capture draws the peak only for the 256 cycles of its quarter.

Grid and drop
-------------

The layout of release 1.0 clocked every macro in every cycle. Its drop at SS
was 19.3 mV (3.07%) on VDD. The map showed 12 to 17 mV across both capture
rows, with the worst point among the cells between the north capture row and
the north edge, about 6 mV in the lane band and 4 to 5 mV at the east edge, so
the capture rows' current set the drop. Each rail was fed from M9 straps
21.6 um apart per net, and the current reached the macros through M8 straps
21.6 um apart and M7 straps that ran 21.6 um between M8 crossings. Most of the
current was carried in M8 and M7.

The grid is sized for 200 mW at 0.63 V, which is 317 mA or 9.67 uA/um2 over
the core. The lower levels are sized for twice that density, to cover the lane
band. The estimate of 200 mW counts about 100 mW of standard cells (about
25,000 flip-flops at 1.5 GHz at 2.5 uW each with their share of the clock
tree, plus logic at 15% activity and leakage) and 81 mW of macros at the gated
peak (53 mW assumed for 25 macros plus 4.04 mW for each of the 7 that can be
clocked at once), a margin of 10%. Clocked in every cycle the macros drew
154 mW, which exceeds the sizing.

The table below estimates the drop of each strap level, taken as j r L^2 / 8
for a strap fed from both ends, where j is the current per unit length (the
density times the pitch per net), r the resistance per um and L the span
between feeds. The M8 and M9 layers are taken at 0.4 ohm per square. Vias are
not counted.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 14 18 18

   * - Level
     - Width
     - Pitch per net
     - Span
     - Release 1.0
     - Release 1.1
   * - M1 and M2 rails
     - 0.018 um
     - 0.54 um
     - 5.4 um
     - 1.06 mV
     - 1.06 mV
   * - M5 straps
     - 0.12 um
     - 5.4 um
     - 5.4 um
     - 1.48 mV
     - 1.48 mV
   * - M6 straps
     - 0.288 um
     - 5.4 um
     - 10.8 um
     - 0.99 mV
     - 0.99 mV
   * - M7 straps
     - 0.544 um
     - 10.8 um
     - 21.6 um, then 10.8 um
     - 4.50 mV
     - 1.13 mV
   * - M8 straps
     - 1.6 um
     - 21.6 um, then 10.8 um
     - 21.6 um, then 10.8 um
     - 3.05 mV
     - 0.38 mV
   * - Total at 9.67 uA/um2
     -
     -
     -
     - 11.1 mV
     - 5.0 mV

Against the map of release 1.0 the estimate is high by a factor of about 1.8
in both regions (11.1 mV against 6 mV in the lane band, and 31 mV at
27.3 uA/um2 against 17 mV in the capture rows), because current spreads over
parallel straps. Scaled by that factor, release 1.1 is expected at about
2.7 mV in the lane band and about 3 mV in the capture rows at a = 0.1. The M7
and M8 spans set most of the drop, so the M8 and M9 pitch is halved, and the
M5 and M6 straps, which take signal tracks, are kept. If the measured drop of
a capture row still exceeds 12.6 mV, M5 and M6 straps are added over the
capture rows.

The M8 and M9 straps are 1.6 um wide at 10.8 um per net, half the pitch of
release 1.0, and the M9 straps form the supply pins, 21 per net. They lie
above the top signal layer, so they take no signal track. The drop is counted
from the M9 pins, because the chip grid feeds them along their length. The measured
figures are given in *Seremban-NLC Integration Notes*.

Two-branch derivative NLC-B2
============================

Levels
------

NLC-B2 is the block at the planned ``BRANCHES`` = 2, with 26 SRAM macros.
Its function, ports, pin edges, clocks, modes, 12-cycle latency and every
target of the sections above are those of the one-branch block. Its first
synthesis gives 118,691 cells over both levels (run 19), more than the
sign-off command fits in one level on ASAP7 (about 110,000), so it is built
in two levels. A branch is hardened once as the partition ``nlc_branch`` and
placed twice, and the top level ``nlc_b2`` holds the rest. The levels are
listed below.

.. list-table:: Levels of NLC-B2
   :header-rows: 1
   :widths: 13 17 38 16 16

   * - Level
     - RTL
     - Contents
     - Cells, run 19
     - Placed
   * - nlc_branch
     - module ``nlc_branch``
     - port registers, ``nlc_fir``, ``nlc_segment_eval``, ``nlc_coef_bank``
       and ``nlc_adapt``, logic alone with no macro
     - 53,064, with 8,519 registers
     - twice from one layout, as ``g_branch[0].u_branch`` and
       ``g_branch[1].u_branch``
   * - nlc_b2
     - module ``nlc`` with ``BRANCHES`` = 2
     - ingress, delay line, correction, capture with the 24 fakeram7_256x32,
       both calibration stores (``g_branch[b].u_cal_store``) with their
       fakeram_256x128, register file, sequencer, handshake, AHB-Lite slave,
       bus pipeline, OCCs and resets
     - 12,563 with the 26 macros, 4,184 registers
     - once, as the block that the chip places

The flat netlist at ``BRANCHES`` = 2 had 116,391 cells (run 08). Each level
now stands well inside what one sign-off run fits. Run 22's syntheses of the
present RTL give 52,671 cells with 8,545 registers for the partition and
12,433 cells with 4,186 registers for the top.

One RTL serves ``BRANCHES`` 1 to 3. ``nlc`` instantiates ``nlc_branch``
``BRANCHES`` times with no parameter override. The only difference between
the branches, that a0 adapts in branch 0 alone, enters as the input
``adapt_a0_enable``, which the top ties to 1 for branch 0 and to 0 for the
others. The calibration store stays at the top beside its SRAM, and the
engine reaches it through the calibration words of its ports. The partition's
hardened views are one GDS, one LEF and one Liberty per corner. The top's
testbench tests both copies where they stand, and the partition's power is
that of copy 0 in the top's workload run.

Partition ports
---------------

Every data and control port of ``nlc_branch`` is registered inside it on
``clk``. An input meets a register of the partition's first stage, and an
output leaves a register with no logic after it. Every path that crosses the
boundary therefore runs from a register of one level to a register of the
other, with one partition pin on it. ``clk``, ``rst_n``, ``scan_en``,
``scan_in`` and ``scan_out`` are not registered. ``scan_en`` must reach every
scan flop in the cycle in which it reaches those of the top, and it keeps the
bounded path and the written exception of capture mode. ``rst_n`` is the top's
synchronized smp reset, which the partition uses synchronously as the flat
block does.

The ports are listed below. The side is the partition's edge, and the budget
is the external input or output delay in func and capture, counted from the
mean clock arrival at the partition's registers. The minimum external delay
is 0. In shift mode only the scan pins carry a budget, and the functional
pins keep one clk_shift period as a bound with no hold check, as in the flat
block. Every input, ``clk`` included, is driven by a BUFx4_ASAP7_75t_L cell
and every output drives 5 fF.

.. list-table:: Ports of nlc_branch
   :header-rows: 1
   :widths: 24 6 7 7 34 22

   * - Port
     - Dir
     - Width
     - Side
     - Register inside
     - Budget
   * - clk
     - in
     - 1
     - west
     - none, clk_smp_core from the smp OCC
     -
   * - rst_n
     - in
     - 1
     - west
     - none, synchronized smp reset, active low
     - 300 ps
   * - in_valid
     - in
     - 1
     - west
     - ``in_valid_q``
     - 300 ps
   * - in_data
     - in
     - 96
     - west
     - ``in_data_q``, 8 lanes of 12 bits, lane 0 to the south
     - 300 ps
   * - in_swap, in_swap_armed
     - in
     - 1 each
     - west
     - ``in_swap_q``, ``in_swap_armed_q``
     - 300 ps
   * - est_data
     - out
     - 128
     - east
     - estimate register of ``u_segment_eval`` (stage 8), 8 lanes of
       16 bits, lane 0 to the south
     - 350 ps
   * - adapt_weight_shift, adapt_a0_shift
     - in
     - 5 each
     - west
     - ``weight_shift_q``, ``a0_shift_q``
     - 300 ps
   * - adapt_bp_step
     - in
     - 16
     - west
     - ``bp_step_q``
     - 300 ps
   * - adapt_bp_gap
     - in
     - 23
     - west
     - ``bp_gap_q``
     - 300 ps
   * - adapt_bp_low, adapt_bp_high
     - in
     - 14 each
     - west
     - ``bp_low_q``, ``bp_high_q``
     - 300 ps
   * - adapt_a0_enable
     - in
     - 1
     - west
     - ``a0_enable_q``, tied 1 for branch 0 at the top
     - 300 ps
   * - adapt_pass_start, adapt_sample_valid, adapt_cancel,
       adapt_convert_start
     - in
     - 1 each
     - west
     - ``pass_start_q``, ``sample_valid_q``, ``cancel_q``,
       ``convert_start_q``
     - 300 ps
   * - adapt_sample_x, adapt_sample_e
     - in
     - 12 each
     - west
     - ``sample_x_q``, ``sample_e_q``
     - 300 ps
   * - adapt_pass_busy, adapt_convert_busy
     - out
     - 1 each
     - west
     - output registers of the partition
     - 350 ps
   * - adapt_saturated
     - out
     - 1
     - west
     - converter saturation flag of ``u_adapt``
     - 350 ps
   * - adapt_shadow_ready
     - out
     - 1
     - west
     - ready bit of ``u_coef_bank``
     - 350 ps
   * - state_read_index
     - in
     - 5
     - west
     - ``state_read_index_q``
     - 300 ps
   * - state_read_value
     - out
     - 16
     - west
     - read register of ``u_adapt``
     - 350 ps
   * - state_write
     - in
     - 1
     - west
     - ``state_write_q``
     - 300 ps
   * - state_write_index, state_write_data
     - in
     - 5, 16
     - west
     - ``state_write_index_q``, ``state_write_data_q``
     - 300 ps
   * - cal_load_write, cal_load_word, cal_store_word
     - in
     - 1, 2, 2
     - west
     - ``load_write_q``, ``load_word_q``, ``store_word_q``
     - 300 ps
   * - cal_load_data
     - in
     - 128
     - west
     - ``load_data_q``
     - 300 ps
   * - cal_store_data
     - out
     - 128
     - west
     - output register of the partition
     - 350 ps
   * - scan_en
     - in
     - 1
     - west
     - none
     - 4 ns (shift, capture)
   * - scan_in
     - in
     - 10
     - west
     - none, heads of the 10 chains
     - 4 ns (shift, capture)
   * - scan_out
     - out
     - 10
     - west
     - none, tails of the 10 chains (tied 0 in the RTL)
     - 4 ns (shift, capture)

The partition has no ``test_mode`` pin. Its registers have no clock gate, and
the calibration macro and its arm register, which test mode controls, stay at
the top. Nothing in the partition reads ``test_mode``, and an unread input
would be a dead pin, so the partition has no such port.

The budgets split one clk_smp period between the levels. A path from a top
register to a partition input register, or from a partition output register to
a top register, has 646.6 ps (666.6 ps less the 20 ps setup uncertainty),
split as shown below.

.. list-table:: Budget split of a boundary path
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - At the top
     - In the partition
     - Total
   * - top register to partition input register
     - 300 ps
     - 346.6 ps
     - 646.6 ps
   * - partition output register to top register
     - 350 ps
     - 296.6 ps
     - 646.6 ps

The top's registers that meet a partition pin sit in the west and east blocks
beside the partitions, so no pin lies more than about 100 um (Manhattan) from
its register. On an input the top's 300 ps hold the register's clock to
output (50 to 105 ps at SS, by threshold and load), up to 60 ps by which the
top register's clock may differ from the partition's mean arrival under the
skew target, and at least 135 ps for up to 100 um of route and its buffers.
On an output the top's 350 ps hold the top register's setup (23 to 42 ps)
and the 60 ps of skew, which leaves about 250 ps for the route. Inside, an
input needs only a wire and a setup before its register, and an output only
a clock to output and a wire after it. The clock to output and setup figures
are those of the worst paths of the partition's trial placement in run 19. The partition's sign-off configuration holds these
budgets, and the top is timed with the partition's Liberty, so both sides of
every boundary path are checked.

Pipeline
--------

The partition input register is a new stage on the estimate path. The east
transport stage of release 2.1 is removed, because the correction and output
registers sit beside the east pins, and the delay line is one stage longer.
The latency thus stays exactly 12 cycles at every ``BRANCHES`` value, and a
word sampled at edge n is still driven on ``cor_data`` from edge n+11. This is
the pipeline of the RTL from the derivative on, at ``BRANCHES`` 1, 2 and 3.
The stages and their levels are listed below.

.. list-table:: Stages of the derivative's pipeline
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Stage
     - Level
   * - 0
     - input port register
     - nlc_b2
   * - 1
     - partition input register
     - nlc_branch
   * - 2 to 3
     - FIR products and tap sum
     - nlc_branch
   * - 4
     - FIR round and saturate
     - nlc_branch
   * - 5
     - breakpoint compares
     - nlc_branch
   * - 6
     - slope and intercept select
     - nlc_branch
   * - 7 to 8
     - multiply and intercept add, with the partition output register
       (``est_data``) at cycle 8
     - nlc_branch
   * - 9
     - branch sum
     - nlc_b2
   * - 10
     - subtract and saturate
     - nlc_b2
   * - 11
     - output port register
     - nlc_b2

The delay line carries x from stage 0 to stage 10 and the valid bit to stage
11. The swap flag and the arm of a swap enter the partition through its input
registers with the block start word, so the active sets of both copies change
at the edge that takes that word into the FIR, as in release 2.1.

Changes against release 2.1
---------------------------

The RTL of the derivative differs from release 2.1 in the points below. At
the ports they show only as the ID value and as two more clk_smp cycles in a
LOAD, a STORE and a conversion (*Seremban-NLC Interface*, section Two-branch
derivative NLC-B2).

.. list-table:: RTL changes against release 2.1
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Release 2.1
     - Derivative
   * - ECO 2 (``COR_SAT``, ID version 2)
     - a patch in ``eco/`` applied to a copy of revision B's RTL and bench
     - part of ``rtl/`` and ``tb/``
   * - Clamp event of ``COR_SAT``
     - lane clamps registered beside the difference (stage 9), ORed with the
       stage 10 valid flag
     - taken from the subtraction at the input of the difference register
       (stage 10) with the valid flag entering it, so the flag still sets one
       cycle before the word's ``cor_valid`` edge
   * - ID register
     - 0x4E4C0201
     - 0x4E4C0202. The version stays 2, and ``ID[7:0]`` gives the branch
       count, which tells the derivative apart.
   * - Branch index
     - parameter ``BRANCH_INDEX`` of ``nlc_adapt``
     - input ``adapt_a0_enable``
   * - Round trip from the top through a branch
     - none
     - two cycles. The sequencer judges ``convert_busy`` three cycles after a
       conversion starts, the calibration store writes each word two steps
       after asking for it (a STORE takes 6 cycles instead of 4), the top
       registers the ready bits before the swap arm, and no swap is armed
       while a conversion runs.
   * - Scan chains
     - 26 smp, 3 acq, 3 fab, stitched in one layout
     - 10 smp in each partition copy, and 6 smp, 3 acq and 3 fab at the top
       (section Scan chains of the levels)
   * - Test bypass select of ``nlc_reset_sync``
     - behavioural select of the pin and the second stage on ``test_mode``
     - an inverter and an AND-OR kit cell, as the fab clock select
   * - RTL assertions of ``nlc_branch``
     - judged from the first cycle
     - judged only from the first reset on

The top registers the branches' ready bits before they reach the swap arm,
so that no path leaves a partition and enters one in the same cycle, and it
sees them two cycles late. Because no swap is armed in the sequencer's
CONVERT state, a ready bit in its fall can never arm a copy of a shadow. An
assertion in ``nlc_coef_bank`` checks that every copy finds its shadow
ready.

The reset synchronizer's test bypass select is built from kit cells because
synthesis of the top had folded the behavioural select into one OA222. Its
third product, the consensus of the other two, ORs the raw pin with the
second stage. The select stays correct, but case analysis on ``test_mode``
cannot cut the pin there, so the raw reset reached the domain around the
synchronizer and the sign-off crossing check failed (run 21).

The partition's assertions wait for the first reset because at the top the
partition is simulated as RTL. From an all-ones start the synchronizer holds
``rst_n`` high for two cycles while the partition's port registers, which
have no reset, hold ones, and ``sample_spacing`` fired before reset had
acted. The partition's synthesized netlist is unchanged by this.

Clock tree across the levels
----------------------------

The partition has one clock pin, ``clk``, driven at the top by
``clk_smp_core``, the output of the smp OCC. The partition's constraints name
the clock at that pin clk_smp in func and capture and clk_shift in shift,
with the periods and uncertainties of section Clocks and crossings. The
insertion delay from the ``clk_smp`` pin through the OCC to every register of
both copies must stay within 380 ps at SS with the 5% late derate. It is
budgeted by level as shown below.

.. list-table:: Insertion delay budget of clk_smp
   :header-rows: 1
   :widths: 56 18 26

   * - Segment
     - Level
     - Budget
   * - clk_smp pin to OCC
     - nlc_b2
     - 40 ps
   * - OCC (clock gate and OR cell)
     - nlc_b2
     - 65 ps
   * - top tree to each partition clock pin
     - nlc_b2
     - about 110 ps
   * - partition tree, clock pin to registers
     - nlc_branch
     - about 140 ps
   * - total before derate
     -
     - 355 ps
   * - total with 5% derate
     -
     - 373 ps, against 380 ps

The top's own clk_smp registers take the whole tree from the OCC at the top,
about 250 ps. The top's tree balances each partition clock pin by the
partition's own insertion delay, which its Liberty gives, so that the 60 ps
skew target holds over every clk_smp register of both levels. The sign-off
command counts skew and insertion at the top over the top's own registers
only. The project's clock tree check therefore measures skew and insertion
across the levels on the extracted layouts of both, and a flat timing script
times each level's final netlist with its extracted wires, both copies, every
mode, SS and FF, beside the sign-off command.

The skew is the spread of the late arrivals (5% late derate) over every
clk_smp register of both levels, and the clock tree check judges it against
60 ps. The spread from the earliest early to the latest late arrival is
reported beside it and not judged, because sign-off judges the on-chip
variation between launch and capture in the slack. Neither level can take the
whole 60 ps, since a partition whose registers lie within 30 ps of their own
mean and a top within 30 ps of its own, with the partition's clock pin
balanced to about 10 ps by its model, spread 70 ps together. The skew is
therefore divided as listed below.

.. list-table:: Skew shares of clk_smp
   :header-rows: 1
   :widths: 60 20 20

   * - Share
     - Level
     - Skew
   * - registers of the partition around its own mean
     - nlc_branch
     - 30 ps
   * - top registers and the balanced partition clock pins
     - nlc_b2
     - 20 ps
   * - partition model against its layout, and the two copies
     - both
     - 10 ps
   * - total
     -
     - 60 ps

The routed layout of run 21 gave the figures below at SS with the derates,
from the top's final clock report, in which the partitions are timed by
their models.

.. list-table:: Insertion delay and skew of clk_smp, run 21
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - func and capture
     - shift (clk_shift)
   * - insertion to the two partition clock pins
     - 144.0 and 145.7 ps
     - 144.8 and 146.5 ps
   * - insertion to the partition registers
     - 248.8 to 300.6 ps
     - 249.9 to 301.3 ps
   * - insertion to the top registers
     - 236.4 to 290.8 ps
     - 237.4 to 292.2 ps
   * - skew, spread of the late arrivals
     - 32.5 ps
     - 32.5 ps
   * - spread from the earliest early to the latest late arrival
     - 64.2 ps
     - 63.8 ps

The largest insertion is 301.3 ps against 380 ps. The partition's timing
models carry its 5% derates, and the top applies its own 5% to the model's
arcs again, so the arrivals inside the partitions hold about 5 to 8 ps of
extra pessimism. The clock tree check over both levels reads the netlists and
extracted wires of both levels and no model.

Scan chains of the levels
-------------------------

Scan keeps 32 chains, each in one domain. Each partition copy has 10 smp
chains of its own, stitched in the partition's layout, so both copies have the
same chains. The top joins ``scan_in[10b+k]`` to ``scan_in[k]`` of copy b and
``scan_out[k]`` of copy b to ``scan_out[10b+k]``. The top stitches its own 12
chains after placement on the bits above those of the partitions. The chains
are listed below.

.. list-table:: Scan chains of NLC-B2
   :header-rows: 1
   :widths: 26 12 12 20 30

   * - Level
     - Domain
     - Chains
     - Bits of scan_in and scan_out
     - Flops per chain
   * - nlc_branch, copy 0
     - smp
     - 10
     - 0 to 9
     - 854 to 855
   * - nlc_branch, copy 1
     - smp
     - 10
     - 10 to 19
     - as copy 0
   * - nlc_b2
     - smp
     - 6
     - 20, 21, 22, 28, 30, 31
     - 493 to 494
   * - nlc_b2
     - acq
     - 3
     - 23, 27, 29
     - 363 to 364
   * - nlc_b2
     - fab
     - 3
     - 24, 25, 26
     - 38

The chains of both levels are those of the chain reports of run 23's
placements. A domain's bits at the top are not
contiguous, and they follow the top's placement, so they can change with
every new layout of the top.

Each level builds its scan_en tree after placement from the places of its
scan enables. The die is halved across its wider side until a group holds at
most 24 pins, each group gets a BUFx4f at its centre, and BUFx8 and two BUFx12f
levels over 8, 4 and 2 groups lead to a BUFx16f root. A wire longer than 40 um
gets repeaters at even steps, and later repair leaves the tree's nets as they
are. The top hangs the partitions' scan_en pins on its root's net, since each
carries the partition's own tree behind it. The tree's delay inside the
partition is the setup time of its scan_en pin in the partition's timing
model, and the top's capture-mode bound must cover both trees.

A shift takes as many clk_shift edges as the longest chain has flops. The
partition's chains are about twice as long as release 2.1's (414), so a scan
load takes about 8.5 us at 100 MHz. The top's OCC control flops and the
calibration stores' arm registers stay off the chains, as in release 2.1. The
split is that of ``BRANCHES`` = 2, and a three-branch layout in two levels
would need another one.

Supply and static drop of the levels
------------------------------------

The static drop limit of 3% per rail is divided between the levels, because
their drops add. The shares are listed below.

.. list-table:: Drop shares per rail at SS
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - Share
     - At 0.63 V
     - Measured
   * - nlc_b2
     - 2.0%
     - 12.6 mV
     - from the M9 supply pins to every macro and partition supply pin,
       with the 24 capture SRAMs at 2 mW and the two calibration SRAMs at
       5 mW
   * - nlc_branch
     - 1.0%
     - 6.3 mV
     - from the partition's M7 supply pins to its cells
   * - total
     - 3.0%
     - 18.9 mV
     -

The top keeps the M8 and M9 mesh and the block's supply pins on M9. The
partition's grid has M1 and M2 rails and straps on M5, M6 and M7, and its M7
straps are its supply pins, on which the top's M8 straps land. The two
levels use the whole 3%, counted from the block's M9 pins. Unlike release
2.1, whose plan kept 1.0% back for the chip grid, none of it is left for the
grid that feeds the eight instances.

The partition's drop is taken with its M7 straps held at the supply along
their whole length, while the top feeds them only where its M8 straps cross,
every 10.8 um for each net. The drop along the straps between two crossings,
about 0.1%, is counted by neither level. The partition's sign-off run gave
4.04 mV on VDD and 4.01 mV on VSS (0.64%) against its 6.3 mV. The top's
sign-off run of run 21 gave 6.80 mV (1.08%) against its 12.6 mV, so the
levels sum to 1.72%. The same run gave 138.5 mW at the workload with both
copies, below the 200 mW at which the grid is sized.

Routing layers of the levels
----------------------------

The statement of work allows signals on M1 to M7, and both levels keep to
that. The partition routes its signals on M1 to M6 only, so that M7, a
vertical layer, stays free over it for the top's south-to-north routes apart
from the supply straps. The layers are listed below.

.. list-table:: Layers of each level
   :header-rows: 1
   :widths: 16 24 34 26

   * - Level
     - Signals
     - Supply
     - Pins
   * - nlc_branch
     - M1 to M6
     - M1 and M2 rails, straps on M5 to M7, supply pins on M7
     - M4 and M6 on the west and east edges
   * - nlc_b2
     - M1 to M7, M7 over the partitions
     - M1 and M2 rails, straps on M5 to M7 outside the partitions, mesh on
       M8 and M9, supply pins on M9
     - as release 2.1

The partition's M7 straps come in one pair every 10.8 um, and each pair
takes about 19 of the 169 M7 tracks (64 nm pitch) in that span. About 2,450
of the 2,793 M7 tracks over the partition's 178.8 um width therefore stay
free for the 544 bus nets (34 straps in run 19's partition floorplan). A
partition net on M7 would block the bus over the partition, where it cannot
jog to the side blocks. The partition's locked
limits keep M7 as its top signal layer, as the statement of work allows, and
name it as the partition's top supply layer. The M1 to M6 rule is held by the
partition's flow settings, and the floorplan check holds each routed level to
its layers and fails a partition with a wire on M7 outside its supply nets.

Utilization and outline
-----------------------

The utilization of the block is the area of its standard cells and SRAM
macros over the top's core area, as in release 2.1. The standard cells are
those of the top and of both partition copies, each copy counted with the
cells of its own layout. The statement of work's 63% applies to this figure.
The partition's own utilization is its standard cells over its core area, and
it is planned at 70% with the growth of placement, repair and clock tree.
The top's placer sees each partition as a blockage of its whole outline. The
area that the top's cells, the SRAMs and the partition outlines take of the
top's core is reported as the top's occupancy, and it has no target.

The first outline follows from the first synthesis by the one-branch rule:
63% over the core, with the standard cell area grown by 1.11 and flops
counted as scan flops, in a rectangle whose north and south edges are 1.6
times its east and west edges. With run 19's figures it comes out as below.

::

    cells      = 2,218.9 + 2 * 7,999.2                  = 18,217.3 um2
    macros     = 24 * 8.36 * 42.0 + 2 * 16.72 * 84.0    = 11,235.8 um2
    core area  = (18,217.3 * 1.11 + 11,235.8) / 0.63    = 49,932 um2
    die height = 178.41 um, core rounded to 653 rows     = 176.310 um
    die        = 176.310 + 2 * 1.08                     = 178.470 um high
    die width  = 1.6 * 178.470 = 285.552 um, core 283.392 um = 5,248 sites
    core       = 283.392 x 176.310 um                   = 49,964.8 um2

The layout cannot be drawn at that outline, because the partitions, the
capture columns and the channels between them need more room than the area
rule leaves. The floorplan stage therefore takes the largest of three die
heights: the one of the area rule, the one of the partition stack, and the
one of the widths side by side at the edge ratio. The area rule now counts
each partition by the cells of its routed layout (8,589.5 um2 a copy), which
gives a die 176.78 um high. The stack and the widths are derived below from
the rules of section Floorplan of the top.

::

    first origin = 1.08 + 5.4 (south band), up to the 8.64 um grid  =   8.640 um
    pitch        = 73.980 + 20.0, up to the 8.64 um grid           =  95.040 um
    channel      = 95.040 - 73.980                                 =  21.060 um
    core height  = 8.640 + 95.040 + 73.980 + 5.4 (north band) - 1.08
                                                                   = 181.980 um = 674 rows
    die height   = 181.980 + 2 * 1.08                              = 184.140 um

    west block   = 2 * 8.36 + 5.5 + 0.108 + 16.72 + 18.0           =  57.048 um
    east block   = 9.0 + 4 * 8.36 + 2 * 0.108 + 5.5 + 5.5          =  53.656 um
    core width   = 57.048 + 178.794 + 53.656 + 1.728 (grid step)   = 291.226 um
    die height   = (291.226 + 2 * 1.08) / 1.6                      = 183.366 um

    die          = 1.6 * 184.140 = 294.624 um wide, 184.140 um high = 54,252 um2
    core         = 292.464 x 181.980 um (5,416 sites)              = 53,222.6 um2

The stack sets the height, and the width follows at the edge ratio. The
least channel between the partitions (20 um) and the least gap between the
calibration SRAMs and the partitions (18 um) are those at which the top
routes. At the outline that meets the rule (288.576 x 180.360 um, with a
12.42 um channel and a 15 um gap), the column floorplan placed at 63.2%, but
the repair on global routes buffered 4,271 long wires with 9,396 buffers,
setup fell to -543 ps, and 3,437 edges overflowed at the partitions' west
pins and at the pin edge of the east columns (run 20, attempt 1).

The outlines are listed below.

.. list-table:: Outlines of the top
   :header-rows: 1
   :widths: 36 32 32

   * - Outline
     - Die
     - Utilization over both levels
   * - one-branch rule from the first synthesis
     - 285.552 x 178.470 um
     - 63.0% with growth
   * - capture rows, trial floorplan (run 19)
     - 328.320 x 205.200 um
     - 47.5% with growth
   * - capture columns at the rule, attempt 1 (run 20)
     - 288.576 x 180.360 um
     - 63.2% placed, global route failed
   * - capture columns, committed (run 20)
     - 294.624 x 184.140 um
     - 59.9% placed, 60.7% final
   * - capture columns, same floorplan (run 21)
     - 294.624 x 184.140 um
     - 60.92% final

The committed outline misses the 63% target by 2.1 points in run 21, and
the miss stands. Its cause is the room for routing. The top holds 3,920.9 um2
of cells in a core of 53,222.6 um2, so its area is set by the macros, the
partition outlines and the channels, which take 78.2% of the core (the top's
occupancy). The partitions count by their cells, 64.9% of their outlines. At
63% the block's cells and macros, about 32,420 um2, would need a core of
about 51,460 um2, which is about the core of attempt 1, and that outline did
not route. The outline joins the locked limits at RTL freeze.

Run 19's first top floorplan placed the capture macros in rows of six,
north and south of a west and an east block. The rows set the width, and
the block held 47.5% at a die of 328.320 x 205.200 um (48.2% routed at
332.208 x 207.630 um). That arrangement is retired.

Floorplan of the partition
--------------------------

The partition is a rectangle of fixed height, because the two copies stand one
above the other in the top with a channel of about 20 um and the bus stage
bands above and below them. Its die is 73.980 um high (266 rows). Its width
follows from its synthesized area at 70% with the growth of 1.11.

::

    core area  = 7,999.2 * 1.11 / 0.70                  = 12,684.6 um2
    core       = 266 rows of 0.27 um                    = 71.820 um high
    core width = 12,684.6 / 71.820, rounded up to 3,271 sites = 176.634 um
    die        = 178.794 x 73.980 um, core inset 1.08 um on every edge

The figures are those of run 19's partition floorplan, which holds 63.06% of
its core at the synthesized area. The partition is filled to 70% so that its
width, which adds to the top's width, stays small. The lanes run from west to
east, with lane 0 to the south. The inputs, the adaptation, state and
calibration pins, and the scan pins enter on the west edge, with ``clk`` and
``rst_n`` at its middle, the lanes 0 to 3 and the settings below them, and
the lanes 4 to 7 and the calibration words above them. ``est_data`` leaves on
the east edge, lane 0 to the south. The partition carries spare groups by the
rules of section Spare cells (30 groups in the trial placement of run 19).

Floorplan of the top
--------------------

The data flow stays west to east. The two partitions stand one above the
other in the middle, copy 0 to the south, with the origins (58.752, 8.640) um
and (58.752, 103.680) um and a 21.06 um channel between them. An origin lies
on a grid of 1.728 um in x and 8.64 um in y. These are common multiples of
the site width and the M5 and M7 pitches, and of the row height and the M4
and M6 pitches, so the partitions' rows and pins meet the top's
rows and tracks. The layout of run 20 is drawn below, from its final DEF by
``make doc-picture``.

.. image:: nlc_b2_layout.png

The capture macros stand in columns of four, one bank to a row from the
south. A column holds the four banks of one slice, because one write data
register of a slice feeds every bank. With one input slice east of the
partitions, about 104 wires cross to it (32 write bits, 32 read bits and 10
controls for each of the four banks). A whole bank in the east would need
about 202. Two columns stand back to back (orientations R0 and MY) or face
each other across a 5.5 um pin channel. The columns and the calibration
SRAMs are listed below from west to east.

.. list-table:: Macro columns of the top
   :header-rows: 1
   :widths: 30 14 56

   * - Column
     - West edge
     - Placement
   * - input capture, slice 0
     - 1.080 um
     - pins east, at the west edge next to the ingress
   * - input capture, slice 1
     - 14.958 um
     - pins west, facing slice 0 across the channel, which also holds the
       ingress registers
   * - calibration SRAMs
     - 23.436 um
     - back to back with slice 1, pins east, copy 0's SRAM level with
       partition 0 and copy 1's with partition 1
   * - input capture, slice 2
     - 246.564 um
     - pins west, facing the partitions' output edge across 9 um
   * - error capture, slice 0
     - 255.042 um
     - back to back with input slice 2, pins east
   * - error capture, slice 1
     - 268.920 um
     - pins west, facing error slice 0 across the channel
   * - error capture, slice 2
     - 277.398 um
     - back to back with error slice 1, pins east, facing the strip along
       the east edge where the error port registers stand

Each calibration store sits in the 18.6 um gap between its SRAM and its
partition, whose inputs all lie on its west edge. The registers of the host
read word stand at the west end of the channel, next to most of their
sources, so that only the error capture's word and the registered read word
cross to the east. The error capture's read word (96 registers) stands in the
pin channel between error slices 0 and 1.

The bus needs no column beside the data path. Its first stage stands in rows
along the south edge under the partitions, and its second stage along the
north edge over them, each register and the gate that drives it placed under
the pin of its bit. The bus pins lie within the partitions' width, 4 um
inside their west and east edges, bit for bit in line on the south and north
edges. The 544 bus nets run south to north on M7 over the partitions and the
channel, straight and with no repair buffer. Each is driven by an SDFHx4
first-stage flop, which drives its 45 fF without a buffer, where an x1 flop
gave up to 740 ps of slew. The calibration SRAMs stay clear of the bus
stages.

The east mouth of the channel, at the pin edge of input slice 2 (x about
246 um), is where the bus nets, the capture read bank select and the error
read word met in run 20's first routes. Keeping the bus nets from repair and
placing the error read word between error slices 0 and 1 cleared it.

The smp OCC is fenced at the west end of the channel, level with the
``clk_smp`` pin, and its tree runs east along the channel. The acq OCC and
its reset synchronizer are fenced over the south bus rows west of the
partitions, beside ``clk_acq``, with ``clk_shift`` next to it. The AHB-Lite, scan, test and
reset pins lie on the south edge east of the partitions. The top carries 41
spare groups in run 23, one of them added for reach after legalization,
spaced for reach over its sparse logic between the macros, so they make
5.62% of its logic cells. With both copies' spares they make 1.46% of the
block's logic cells, and the spare check judges that share over the block.
