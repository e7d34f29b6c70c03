First whole sign-off (run S1)
=============================

Run S1 is ``make signoff`` on the main build at commit 57b0846: synthesis of the RTL at 19:52 UTC, the flow with the settings of routed run 29 to a routed GDS, and then the whole sign-off run in every mode at the slow, typical and fast corners. It is the first run whose GDS went through the kit's DRC and LVS decks. The netlist was written at 19:52 and the GDS at 19:57. The sign-off command read the working tree while it ran, and the testbench was being extended at the time, so its bench, mutant and gate-level checks read the testbench of commit 2b1d5ae or a draft of it (the mutant counts match that commit). The gate-level check was run again with the committed testbench on the same netlists and passed all 24 items (build/signoff/gatesim_rerun).

Results
-------

.. code-block:: text

   PASS  design       14 of 14      PASS  lvs          11 of 11
   PASS  size          2 of 2       PASS  rtl           7 of 7
   PASS  structure     7 of 7       PASS  electrical   28 of 28
   PASS  antenna       1 of 1       PASS  corners      15 of 15
   PASS  grid          7 of 7       PASS  macros       11 of 11
   PASS  equiv         6 of 6       PASS  routing       6 of 6
   PASS  placement     3 of 3       PASS  coverage      3 of 3
   PASS  bench        17 of 17      PASS  gatesim      24 of 24
   PASS  exceptions    3 of 3       PASS  constrained  26 of 26
   PASS  sdc          31 of 31
   FAIL  crossings     7 of 9       FAIL  parasitics    0 of 3
   FAIL  slack        48 of 63      FAIL  clocks       33 of 36
   FAIL  mutants       2 of 3       ERROR power         0 of 1
   ERROR ir            0 of 1       drc: not finished

Misses, causes and what followed
--------------------------------

- **crossings.** Chain 12 of group 3 ends on a register-domain flop (``u_regs.held_data``), and the entry for the held words took the crossing to ``scan_out[12]`` before the entry written for scan outputs could. The scan-output entry now comes first. ``signoff run --only crossings`` on the same layout then passed (build/signoff/crossings_rerun).
- **parasitics, power, ir.** The scan port buffers were named after their ports, brackets included, and the parasitics spelled those names otherwise, so 64 nets had no parasitics and the power run stopped (``instance scan_in\[0\]_buffer:A not found``). The buffers are named ``scan_in_N_buffer`` from commit a7d5060 on. Power and IR drop have not been measured on a routed layout yet.
- **slack.** Setup at the slow corner misses by 0.426 ns at 33 endpoints, all in the writer's address bases (``pair_x`` to ``base_frame``). Hold misses are on paths that the layout constraints do not time, so the flow's hold repair never saw them. Routed run 30 repairs setup with a margin of 0.3 ns and reads -0.119 ns at two endpoints on the same placement (routed_layout.rst). The test-mode hold paths need the tester interface and the capture view of the register crossing in the layout constraints.

.. code-block:: text

   hold/func/fast          -0.032 ns  scan_in[0] to u_decision.settings[92] (SCD), 3 endpoints
   hold/shift/typ          -0.085 ns  core_rst_n to u_core_reset_sync.first_stage
   output_hold/shift/slow  -0.079 ns  u_regs.reg_rdata[10] to reg_rdata[10], 17 of 213 endpoints
   hold/capture/slow       -0.162 ns  u_regs.held_data[10] to u_regs.luma_stride[10], 4 endpoints

- **clocks.** Five clock pins of pair buffer 0's capture row see 272.7 ps of slew at the typical corner, against 150 ps. They hang on the SRAM clock branch, which is built after the trees.
- **mutants.** Both draws met their bars (main 28 of 30, control 19 of 20). The check failed only because the pending list still held the mutant row when the run started. The row was dropped at commit bc5134c, and CI's own mutant run at commit 7a6a95c passed.

Not run or not finished
-----------------------

- Power and the IR drop (see above). The functional IR limit is therefore not shown on any routed layout.
- DRC. The kit's deck with its extra rules ran on S1's GDS in tiles and had not finished after more than an hour, when this record was written. The GDS has no DRC result yet.
- The project's own checks on S1's final layout run after the sign-off command in ``make signoff``. They had not started when this record was written, because they wait for the sign-off command. Their figures in the README come from routed runs 30 and 31 and from the layouts named in doc/signoff_checks.rst.
