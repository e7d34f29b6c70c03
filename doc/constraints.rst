Constraints
===========

Kiowa-DBF is timed in three modes, each with its own SDC in ``flow/sdc``, and the layout is built with a fourth SDC that covers the functional and test clocks at once. Every file is read from the project's root. The constraints are arranged by clock and interface, and each exception has its reason written beside it.

Clocks and modes
----------------

========== ============================= ========= ===================================================
mode       clocks                        period    case analysis
========== ============================= ========= ===================================================
func       ``core_clk``                  8.333 ns  ``test_mode`` 0, ``scan_en`` 0
           ``reg_clk``, asynchronous     20 ns
           ``test_clk``                  10 ns
shift      ``test_clk``                  10 ns     ``test_mode`` 1, ``scan_en`` 1
           ``test_phase0`` to ``3``      40 ns
capture    ``test_clk``                  10 ns     ``test_mode`` 1, ``scan_en`` 0
           ``test_phase0`` to ``3``      40 ns
========== ============================= ========= ===================================================

The phases are generated clocks on the outputs of the group clock gates (``u_test_clock.u_phase_gate_g.u_cell/GCLK``). In shift, phase ``g`` passes the ``g``-th of every four ``test_clk`` pulses, so it rises at ``10g`` ns in a 40 ns period. In capture every gate passes the first pulse, and the four phases coincide. We keep ``test_clk`` in the func mode too, because the slot counter and the phase gates are clocked by it there, held still by ``test_mode``.

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty. Cells and nets are derated by 5%, early and late.

The layout SDC (``layout.sdc``) leaves ``test_mode`` and ``scan_en`` free, with shift phases, so that the clock tree covers both modes and shift paths between groups get their hold repair. The functional and test clocks meet only at the group muxes, so they are logically exclusive there.

The flow repairs timing against the layout SDC alone. It therefore also gives the scan ports their func budget against ``core_clk``, added beside the phase budgets. A path from one scan group to another is a same-edge hold path in capture, but the shift phases give it 10 to 30 ns. The layout SDC sets a minimum delay of 0 between every two different phases, with clock latency included, which is the capture check. Setup between groups keeps its shift timing, which has 10 ns or more to spare.

Port budgets
------------

A budget is the time given to the logic outside the block, counted from the mean clock arrival at the block's registers. The budgets of the specification are taken as they stand. We chose the others as follows.

============================================================ ============ ======== ======== ==============
ports                                                        clock        input    output   source
============================================================ ============ ======== ======== ==============
``pred_valid``, ``pred_data``, ``pred_residual``             core_clk     3.75 ns           specification
``decision_valid``, ``decision_data``                        core_clk     3.3 ns            specification
``return_valid``, ``return_data``                            core_clk              3.0 ns   specification
``ref_valid``, ``ref_addr``, ``ref_data``                    core_clk              4.2 ns   specification
register port                                                reg_clk      8.0 ns   8.0 ns   specification
``pred_ready``, ``decision_ready``                           core_clk              5.0 ns   derived below
``ref_ready``                                                core_clk     4.2 ns            derived below
functional ports and resets, in shift and capture            test_clk     4.0 ns   4.0 ns   derived below
``scan_in``, ``scan_out`` of chains ``4g`` to ``4g+3``       group phase  4.0 ns   4.0 ns   derived below
``scan_in``, ``scan_out`` in func                            core_clk     4.0 ns   4.0 ns   derived below
============================================================ ============ ======== ======== ==============

The minimum delay of every port is 0, so that hold is checked against an outside register that changes right after the edge.

Ready outputs
~~~~~~~~~~~~~

``pred_ready`` and ``decision_ready`` come straight from a register. At the slow corner a ``sg13g2_dfrbpq_1`` and a ``sg13g2_buf_4`` into 20 fF take 0.39 ns, and up to 300 um of wire to a west pin adds about 0.3 ns. With 0.25 ns of uncertainty and the 5% derate the block needs about 1 ns of the 8.333 ns period. We give the sender 5.0 ns, because its ready fans out to the hold multiplexer of a whole 136-bit or 64-bit word before its own register. That leaves the block 3.08 ns, three times what it needs.

Reference ready
~~~~~~~~~~~~~~~

``ref_ready`` comes from the memory controller's register and crosses the same south wires as the reference outputs, so we give it the same 4.2 ns share as those outputs. Inside, the block then has 3.88 ns after uncertainty for the ready to reach the enables of about 100 output and skid-buffer flops, a buffer tree of two or three levels.

Test ports
~~~~~~~~~~

In shift and capture the tester drives and strobes the functional ports and the resets on ``test_clk`` at 100 MHz. We give it 4.0 ns each way, 40% of the period, which leaves 5.75 ns after uncertainty for an input to reach its first flop or for a flop to reach its output.

Chains ``4g`` to ``4g+3`` are stitched within scan group ``g``, and the tester serves each chain on its own group's phase, so ``scan_in`` and ``scan_out`` of those chains count from that phase (``test_phase0`` to ``test_phase3``). They get the same 4.0 ns each way. Because a phase repeats every 40 ns, a chain input then has 35.75 ns after uncertainty, and the budget is far from binding. It keeps the chain heads and tails near the mean arrival of their own group's tree, which is what the tester sees.

``test_mode`` and ``scan_en`` are held by case analysis in these modes. In the layout SDC they get 4.0 ns against ``test_clk``, so that the layout buffers the ``scan_en`` tree and times it. In func the chains carry no functional data, because ``scan_en`` holds the scan pins off and no receiver samples the chain outputs. The scan ports keep the 4.0 ns budget there, against ``core_clk``, so that every port has a delay and no exception is needed.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input, clocks included, is driven by ``sg13g2_buf_4``, the strongest driver that the specification allows. Every output drives 20 fF, which is one receiving buffer (about 3 fF) and about 100 um of chip-level wire at 0.17 fF/um. The fanout limit is 8, as in the library.

Exceptions
----------

===================================== =================== =====================================================
exception                             value               reason
===================================== =================== =====================================================
``reg_clk`` to ``core_clk`` and back  max 8.0 ns, no hold the register handshake crossing
``core_rst_n``, ``reg_rst_n``         max 4.0 ns, no hold asynchronous resets into their synchronizers
===================================== =================== =====================================================

The register port crosses between ``reg_clk`` and ``core_clk`` by a four-phase handshake. The request and the acknowledge each pass a two-flop synchronizer, and the held address, data, direction and read data change only while the other side waits for them. These paths are bounded with ``set_max_delay -ignore_clock_latency`` and have no hold check. The bound of 8.0 ns, under one ``core_clk`` period, makes every held word settle before the synchronized request that qualifies it can be seen, which takes at least two ``core_clk`` edges. We use no clock groups here, because they would remove the bound.

Both resets are asynchronous. In func they reach only the first stage of their synchronizer, and a bound of 4.0 ns, half a ``core_clk`` period, keeps that wire short. In shift and capture ``test_mode`` bypasses the synchronizers, and the tester drives each reset on ``test_clk`` with the 4.0 ns test budget, so recovery and removal are checked at every flop.

No other path is false or multicycle.

The 135 MHz grade
-----------------

Release 1.2 has its own constraints in ``flow/grade/sdc``, which source only each other. They are those of ``flow/sdc`` with these changes:

====================================== ============================ ==============================================
item                                   release 1.2                  reason
====================================== ============================ ==============================================
``core_clk`` period                    7.407 ns                     the grade's clock, 135 MHz
data slew, ``set_max_transition``      1.0 ns in every mode         the grade's limit, about 13% of the period
``reg_clk`` to ``core_clk`` and back   max 7.4 ns, no hold          still under one ``core_clk`` period
macro clock pins before the tree       latency -1.0 ns              the SRAM branch's planned advance (G-3)
====================================== ============================ ==============================================

The port budgets, the derived budgets above, the drivers, loads, derates and the reset bound of 4.0 ns are unchanged, since the paths outside the block do not get shorter with its clock. The reset bound is no longer half a period, but in the layout SDC, where ``test_mode`` is free, it also bounds the bypass to every flop's reset pin, and the tester's own budget is 4.0 ns.

The latency on the macro clock pins stands only in ``layout.sdc``, while ``clock_tree_built`` is unset. The tree stage reads the file again with the tree built, in the same session, and there it is taken off with ``unset_clock_latency``, so that the tree and global-route repairs time the pins by the branch. In run 87 it stayed in that session and the macro pins were timed as ideal after the tree.

The handshake bound was first 7.0 ns. In func a scan input is timed against ``core_clk`` (Test ports), so a chain that begins on a register-domain flop puts its input path under the bound from ``core_clk`` to ``reg_clk``. With its input delay counted from the mean clock arrival, 7.0 ns left 0.65 ns inside the block, and chain 13's input missed by 0.096 ns in run 89. In the same way a chain that ends on a register-domain flop puts that flop on a scan output timed against ``core_clk``, which the grade's sign-off configuration lists as a crossing of scheme ``other`` (chain 12 in run 92). Neither is a functional path, because ``scan_en`` holds every scan mux in func.
