Long paths for the RTL
======================

These are the paths that placed timing shows to be too long for the RTL as it stands. Each entry gives the path as the timer reports it at the slow corner with scan flops, clock gates, 5% OCV and 33 ps of setup uncertainty, before the clock tree, so that the RTL owner can cut it. The reports are ``build/flow/reports/place_paths_before_repair.txt`` (after electrical repair, before timing repair) and ``build/flow/reports/place_group_paths.txt`` (after timing repair).

Recirculation decision in the output unit
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - start
     - ``u_lane0.result_valid_q`` (and the other lane's result registers)
   * - end
     - ``u_output.asm_fwd_q[*]``, 77 endpoints, all in ``asm_fwd_q``
   * - logic levels
     - 14 gates and 8 buffers
   * - arrival before timing repair
     - 1,237 ps against 1,049 ps required (-188 ps)
   * - after timing repair and detailed placement
     - -10.9 ps (TNS -172 ps)

The lane pick drives the select of a 512-bit mux, and the picked destination address then goes through the masked compare with all 24 locators (XNOR and AND trees per entry, an OR over the 24 hits) before ``would_recirc`` and the pass limit select the 96 bits of ``final_fwd``. The pick select with its buffer tree takes about 440 ps, the compare and the OR about 475 ps, and the final select with its fanout about 320 ps. We suggest that each lane computes the locator hit of its own result address when it writes its result register, so that the output unit picks one registered bit. The path is met after repair at placement, but only by 0.3 ps before detailed placement, and the clock tree and the wires of routing will take more. The 24 locators make it longer than the 16 that the plan assumed.
