R01 channel sizing at first synthesis
=====================================

We synthesized the complete RTL at commit 449910a once for each channel count from 32 to 64 in steps of 8, at the slow corner with the functional constraints and the team's synthesis script, to set ``CHANNELS`` to the value whose cell count lies nearest the planned 31,000.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - cells
     - registers
     - buffers
     - area (um2, with macros)
   * - 32
     - 48,917
     - 10,504
     - 2,652
     - 1,975,027
   * - 40
     - 49,334
     - 10,902
     - 2,540
     - 1,993,953
   * - 48
     - 49,778
     - 11,336
     - 2,488
     - 2,016,406
   * - 56
     - 49,474
     - 11,674
     - 2,167
     - 2,024,072
   * - 64
     - 50,579
     - 12,176
     - 2,733
     - 2,055,425

The count hardly moves with the channel count. The record packs the channel charges into 768 bits per flash slot whatever ``CHANNELS`` is, so the two charge vectors hold the same number of flops at every size. Only the accumulator's delay line (``CHANNELS`` + 16 cycles) and the channel multiplexers scale. The fixed part dominates: about 6,500 accumulator registers (the delay line alone is over 3,000), 1,300 ring registers for the 380-bit frame and its two status copies, and the four queue channels.

Every size lies between 17,900 and 19,600 cells above the plan. The first synthesis at 48 channels (before the timing fixes, commit 2e26fcb) gave 49,410 cells. The nearest value to 31,000 is 32 channels, at 48,917 cells, which is 861 cells below 48 channels.
