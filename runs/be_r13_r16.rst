be-r13 to be-r16: sign-off of the routed top in shift mode
==========================================================

Sign-off (slack, electrical and the layout checks) on be-r13, with the partition views as given, failed::

   fail hold/shift/slow_1p08V_125C: -0.9542 ns ... u_eq_path.u_link_eq.tmcc_toggle$_DFFE_PP0P_/Q to
   u_link_core.u_sync_tmcc.first_stage$_DFF_PP0_/D; 119 of 6693 endpoints miss
   output_hold/shift: -0.18 ns at carrier_ready
   fail port_buffers: carrier_i[8], carrier_segment[1], carrier_symbol[6], layer_a_ready, layer_b_ready

In shift mode every domain runs on scan_clk, so the crossings between the eq_clk tree (2.0 ns) and the core_clk
trees (4.0 ns) become hold paths. The flow had repaired the functional mode only. Repair had also removed five port
buffers.

The fixes:

* From the clock tree on, the flow loads the shift constraints as a second mode with its own slow and fast scenes,
  so every repair sees both modes.
* The port buffers are marked dont_touch once placed.
* be-r14 showed that a pin's arrival property is the latest over all modes, scan_clk's path included, which moved
  the balance targets (eq_clk read 3.0 ns). The tree is now built and balanced with the functional constraints
  alone, the shift mode is added right after it, and arrivals are read for each scene.
* be-r15 passed slack 45 of 45 and left only ``fail port_buffers: scan_clk``. The port buffering skips inputs under
  case analysis, so the top floorplan now gives ``scan_clk`` its own port buffer beside its pin (be-r16).

.. list-table::
   :header-rows: 1

   * - figure
     - be-r13
     - be-r14
     - be-r15
     - be-r16
   * - worst hold, shift mode
     - -0.954
     - +0.14
     - +0.14
     - +0.14
   * - sign-off slack
     - failed, 119 endpoints
     - -
     - 45 of 45
     - 45 of 45
   * - unbuffered ports
     - 5
     - 0 of the five
     - scan_clk
     - none
   * - overflow (free tracks)
     - 5
     - 104
     - 104
     - 14

Shift-mode timing is not part of the flow's own reports. Only sign-off times it.
