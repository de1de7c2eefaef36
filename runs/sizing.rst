Locator count from the first synthesis
======================================

The locator entry count is the block's sizing parameter. We synthesized the full RTL three times with the flow's synthesis script, changing only ``LOCATORS``, on commit 4b38a9e's RTL before the default was set.

.. list-table::
   :header-rows: 1

   * - LOCATORS
     - cells
     - flops
   * - 8
     - 31,476
     - 9,179
   * - 16
     - 35,479
     - 9,883
   * - 24
     - 41,588
     - 11,275

A locator costs about 630 cells: 87 flops of prefix, length, function bits and base, the compare in the lookup and the second compare in the output unit's recirculation decision. Even at 24 the synthesized netlist is below 50,000, and placement adds taps, port buffers and repair buffers. The first placement at 24 holds 47,930 instances before the clock tree and hold repair, which brings the block nearest 50,000 of the allowed counts. We set ``LOCATORS = 24`` as the RTL default.

The cost is timing in two places, both measured at placement: the lookup's index stage and the output unit's recirculation compare, which now compares against 24 entries instead of 16. Both were met after timing repair in the first placement (worst slack -4 ps at the slow corner).
