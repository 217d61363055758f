============
Seremban-NLC
============

Seremban-NLC is the band-edge nonlinear canceller for one mixer path of a
four-channel oscilloscope ASIC, placed eight times on the chip. It takes eight
12-bit samples per cycle at 1.5 GHz, subtracts a piecewise-linear estimate of
the band-edge distortion formed by up to three filtered branches, and delivers
eight 16-bit corrected samples a fixed 12 cycles later. The coefficients adapt
in the block by gradient descent over captured input and error blocks, and 64
calibration sets per branch are kept in SRAM. Configuration is AHB-Lite. The
block is one flat level on ASAP7 with 25 SRAM macros at BRANCHES = 1, and it also carries a
neighbour's 544-bit acquisition bus from its south edge to its north edge.
The two-branch derivative NLC-B2 is built from the same RTL in two levels,
with the branch hardened once and placed twice, and 26 SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_notes
