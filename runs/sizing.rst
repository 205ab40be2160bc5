First synthesis and the choice of WAYS
======================================

Both levels were synthesized at full size with the flow's synthesis step (``make slice-synth`` and ``make
top-synth``, CORNER = WC, LVT, RVT and SLVT allowed, 8 threads) on the RTL of commit 7c4c45a. The counts
are the flow's own synthesis statistics (``1_synth_stat.txt``), buffers and ties included.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - cells
     - flops
     - against the specification
   * - ``fmon_slice``, WAYS = 8
     - 18,490 and 8 SRAMs
     - 4,758
     - estimate about 24,000 and 8 SRAMs
   * - ``fmon_top``, own logic
     - 21,406
     - 6,035
     - estimate about 12,000
   * - whole design
     - 169,326 and 64 SRAMs
     - 44,099
     - estimate about 204,000 and 64 SRAMs

WAYS moves the slice's size through the flow table alone. Synthesis trials of the flow table by itself
(yosys with the ASAP7 LVT library, SRAMs as black boxes) gave 2,953 cells at 6 ways, 3,761 at 8 and 6,432
at 12. The slice at 12 ways would therefore have about 21,200 cells, still under the estimate, and 12
SRAMs a slice, 96 in all. The specification fixes the memories at eight a slice and 64 in all, so WAYS
stays at 8, the only value that keeps them. The slice is smaller than the estimate because its largest
parts (the 10-stage delay line of 290 bits, the parser and the checksum) need no more logic than this, and
no logic is added to reach a size.

The top's own logic is larger than its estimate. Its 104 counters of 40 bits are kept in one ring of
registers per slice with a shared adder (1,985 cells a slice, against 2,449 for plain counters), and
every register maps to DFFHQNx1, whose inverted output costs an inverter a bit. Both counts lie within the
planned-size check of the sign-off configuration.

The locked planned sizes (``cells``) of the sign-off limits are 48,000 for the slice and 24,000 for the
top, twice the specification's estimates of 24,000 and 12,000. Both measured counts pass either figure,
so no check is affected, but the locked figures do not state the specification's sizes.
