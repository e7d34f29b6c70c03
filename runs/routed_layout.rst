Routed layout and shift skew
============================

These runs took the floorplans of the global-route runs (see the record of channel and street overflow) through detailed routing, antenna repair, fill and the GDS merge with the stock flow's route and finish steps, on the synthesis of the RTL at 18:05 UTC. Run 30 holds every committed setting and is the best routed layout. Its picture was drawn from its final DEF with ``scripts/layout_picture.tcl`` into ``runs/layout.png``, which later layouts replaced: ``runs/layout_1_0.png`` is run 72, drawn the same way, ``runs/layout_1_1.png`` is release 1.1's run 83, ``runs/layout_1_2.png`` is the 135 MHz grade's run 103 (release_1_2.rst, Picture), and ``runs/layout.png`` is now release 1.3's run 124 (release_1_3.rst, Picture).

Detailed routing
----------------

Run 18 routed its signal nets clean in eight passes, but the router's closing check of the whole layout, supply wires included, found 44,906 violations:

=========== ========= ======
violation   layer     count
=========== ========= ======
cut short   TopVia1   43,712
min area    Metal5    1,129
short       Metal3    33
short       Metal2    32
=========== ========= ======

- Each Metal5 strap is centred on a rail, and where it crossed a TopMetal1 strap the grid generator put the strap's own TopVia1 array over the rail stack's two TopVia1 cuts. The strap arrays that stand on a rail stack are now taken out after the grid is built, and the strap reaches TopMetal1 through the stack (5,944 arrays, 4,483 kept over the SRAMs and away from rails).
- Over the strip channels the post-grid step also took the rail stacks' TopVia1 cuts out with the Metal5 straps. That left the Metal4 to Metal5 vias with Metal5 stubs under the minimum area, and cut the channel rails off from TopMetal1. Only the Metal5 strap wires are taken out now.
- The 65 shorts were the notch pins, which touched the notch's obstruction. They now stop 0.3 um short of the notch edge, within the 1.0 um that the pin-side checks allow.

Runs 22 to 30 ended with no violation, and the antenna check found none after repair.

Register branch of scan group 3
-------------------------------

Run 22's final layout met the shift-skew limit in groups 0 to 2 but not in group 3:

.. code-block:: text

   group 3 slow max arrivals: 3162 flops, spread 0.709 ns, 85 flops over 0.60 ns after the earliest

The tree builder balances test_phase3's two branches (group 3's core tree and the register mux) in its own estimate and had put a chain of 11 buffers in front of the register mux's test input. The delay cells that the tree stage added on top of that (three in run 12) made the 1.8 ns measured before on a final layout. The tree stage now measures both branches on test_phase3 at the slow corner and pads only while that brings the register flops nearer the middle of the core flops (no pad or one sg13g2_buf_1 in these runs). That alone was not enough, because the estimates before routing price the core trees' long trunks higher than extraction does:

================================ ======================== ====================
parasitics (run 22, final DEF)   core flops of group 3     register flops
================================ ======================== ====================
estimated from placement         32.19 to 32.32 ns         32.29 ns
estimated, extraction rules      32.00 to 32.24 ns         32.28 ns
extracted                        31.32 to 31.56 ns         32.03 ns
================================ ======================== ====================

Global-route estimates gave the same picture (run 24). In runs 26 and 27 the branch was judged again after detailed routing, on extracted wires, by ``flow/scripts/eco_register_skew.tcl``, which takes out the tree stage's pads and then the chain's buffers nearest the mux while each brings the register flops nearer the middle, and routes the touched nets again. That met the limit (0.24 ns in group 3), but the register flops then moved 0.5 ns earlier after hold repair had run, and sign-off found new hold misses from register flops to core flops in shift and capture (run 27, down to -0.058 ns at 17 endpoints).

The tree stage therefore aims the branch 0.55 ns before the middle of the core flops (``REGISTER_BRANCH_BIAS``, the lateness that runs 22 and 27 showed once routed, 0.59 and 0.50 ns), taking out chain buffers or adding pads before timing repair runs. The post-route step stays as a trim. In run 29 the tree stage took out four buffers, and after routing the register flops stood 0.07 ns before the middle, so the trim had nothing to do.

Run 28 tried a last setup and hold repair on the routed design in the same step, with the tester's port delays read on top of the layout constraints. The setup repair inserted 1,078 buffers and the extraction that followed refused the layout for their unrouted nets, so the step was dropped.

Results
-------

===================================== ============== ============== ============== ============== ==============
figure                                run 22         run 26         run 27         run 29         run 30
===================================== ============== ============== ============== ============== ==============
global-route overflow (tracks)        1,241          1,241          767            916            930
router violations after routing       0              0              0              0              0
shift skew group 3, slow / fast (ns)  0.709 / 0.289  0.239 / 0.103  0.245 / 0.104  0.335 / 0.144  0.335 / 0.144
shift skew groups 0 to 2, slow (ns)   0.196 to 0.258 0.196 to 0.258 0.196 to 0.284 0.164 to 0.324 0.164 to 0.324
cell area (mm2)                       1.446          1.445          1.450          1.452          1.452
hold buffers (um2, % of cell area)    16,286, 1.13%  16,286, 1.13%  19,730, 1.36%  20,610, 1.42%  19,267, 1.33%
===================================== ============== ============== ============== ============== ==============

Run 26 is run 24's global route (run 22's settings) with the post-route step. Runs 27, 29 and 30 also have the scan port buffers and Metal3's lower adjustment. Run 29 aims the branch at the tree stage, and run 30 adds a setup margin of 0.3 ns to the flow's repairs. The shift skew is ``scripts/shift_skew.sh`` on the final DEF with extraction, and the hold buffers are ``scripts/hold_buffer_area.py``.

Sign-off timing
---------------

``signoff run signoff/kiowa_dbf.toml --only slack,electrical``, with the stage variable pointed at each run's final DEF (all modes, three corners, extracted):

===== =========== =========== ===================================================================
run   setup (ns)  hold (ns)   misses
===== =========== =========== ===================================================================
23    0.123       -0.053      reset ports to their synchronizers' first stage in shift and capture, scan_in[0] in func (fast), 10 scan ports without a buffer
26    -0.119      -0.073      2 func paths schedule to transpose, core_rst_n in shift and capture, reg_rdata output hold, scan_in[0] in func
27    -0.411      -0.058      19 func paths from the strength unit to the writer, register to core flops in shift and capture, reg_rdata output hold, scan_in in func, scan_in[12] without a buffer
29    -0.677      -0.073      15 func paths from the schedule to the staging data, reg_rdata output hold in shift and capture (30 ends at fast), the register request into its synchronizer in capture, core_rst_n in shift, scan_in[1] in func; every port buffered
30    -0.119      -0.092      2 func paths from the schedule to the staging data (-0.13 ns in all), reg_rdata output hold in shift and capture (30 ends, -0.54 ns in all at fast), the register request into its synchronizer in capture (22 ends, -0.58 ns in all at fast), scan_in[1] in func (-0.017 ns); every port buffered
===== =========== =========== ===================================================================

The hold misses are on paths that the layout constraints do not time, so the flow's hold repair cannot see them. The layout constraints hold the resets to the functional clocks with no hold check and give scan_in no functional-mode delay, while sign-off's shift and capture modes time the resets and functional ports against the tester on test_clk. They also model shift only, so crossings between the register domain and the core, which capture clocks on one edge, get no hold check in the flow. Moving the register flops into the middle of group 3 took away the lateness that had hidden these paths in run 23.

The setup misses move from run to run with the placement (0.12 ns in run 23 to -0.68 ns in run 29) and sit on long functional paths of the schedule, strength unit and writer. Up to run 29 the flow repaired setup on estimates with no margin, and sign-off with extraction read run 29 about 0.5 ns worse than the flow did at global route (-0.20 ns). With a margin of 0.3 ns (run 30, the same placement) two endpoints still miss, by 0.12 ns at most.

Not done
--------

- DR-11 is not met: run 30 still overflows at global route by 302 tracks in the luma column's upper channel, 86 in the street and 488 in the corridor under the notch. Detailed routing closed regardless.
- The shift IR drop, the pin order, the scan benches and the full sign-off run (DRC, LVS, antenna in the GDS, IR) were not run on these layouts. The grid lost the Metal5 straps' own vias, so the IR figures of earlier runs do not hold for it.
- The strict antenna deck of the kit was not run on the GDS.

Test-mode hold in the layout constraints (run 31)
-------------------------------------------------

Run 30's hold misses were all on paths that the layout constraints did not time for hold, so the flow's repair never saw them. The worst was the register request into its core synchronizer in capture (-0.092 ns at fast). Capture clocks every group on the same pulse, which makes any path between groups a same-edge hold path, while the layout's shift phases leave such a path 10 to 30 ns.

Run 31 adds two things to the layout SDC only. A minimum delay of 0, clock latency included, between every two different phases gives repair the capture check between groups and leaves setup as it was. The scan inputs and outputs also get their func budget against ``core_clk``, added beside their phase budgets. The mode SDCs are unchanged. Run 31 is the synthesis of 19:51 UTC, not run 30's, so the placement differs.

``signoff run signoff/kiowa_dbf.toml --only slack,electrical,sdc,constrained,exceptions``, with the stage variable pointed at each run's final DEF:

================================== ==================== ====================
figure                             run 30               run 31
================================== ==================== ====================
setup (ns)                         -0.119, 2 endpoints  -0.036, 4 endpoints
hold (ns)                          -0.092               -0.063
register request, capture (ns)     -0.092               met
scan_in hold in func (ns)          -0.017               met
reg_rdata output hold (ns)         -0.038, 30 ends      -0.035, 25 ends
reset into its first stage (ns)    met                  -0.063
hold buffers (um2, % of cell area) 19,267, 1.33%        25,349, 1.71%
================================== ==================== ====================

Run 31's setup misses are again from the schedule to the staging data (``flush_plane[1]`` to ``staging_data[84]``, 0.047 ns in all). The remaining hold misses are ``reg_rdata`` output hold in shift and capture and ``core_rst_n`` into ``u_core_reset_sync.first_stage`` in shift and capture (2 endpoints). Both are tester ports on ``test_clk``, which the layout constraints still do not time. Electrical passed. The sdc, constrained and exceptions checks had not finished when this record was written, and the layout SDC is not one of the modes that they read.

Two other layouts added the tester's budgets of the functional ports and resets on ``test_clk``, with the reset exceptions narrowed to the functional clocks:

- With the reference taken by ``at_mean_arrival test_clk``, the layout picked a core flop as the reference, because ``test_clk`` reaches the groups through their gates while ``test_mode`` is free. The flow's several-corner repair then saw input hold misses of up to 2.3 ns and inserted 52,941 um2 of hold buffers. Sign-off found recovery at -1.69 ns and setup at -1.13 ns on the delayed reset and register inputs, and the output hold misses were left.
- With the slot counter's register named as the reference, every test-mode hold miss above was met (worst hold -0.033 ns, ``scan_in[12]`` in all modes). The padding on ``core_rst_n`` broke the func bound of 4.0 ns into the synchronizer's first stage, though, so setup was -0.898 ns. Neither change was kept.

Still open: the tester's port timing in the layout, which needs the reset padding held within the func bound, the 4 setup endpoints, and a full sign-off of run 31.

The same sign-off run of run 31 then finished its sdc, constrained and exceptions checks, and all three passed (31, 26 and 3 items).
