Release 1.3: the reset-read metal ECO
=====================================

Release 1.3 is release 1.2 with review row E2 fixed: a read whose data the core has taken keeps its value when a core reset begins before reg_clk takes ``reg_rdata``. The RTL change is eco/metal/rtl.patch and the testbench change eco/metal/verification.patch, which ``make metal-src`` applies after the patches of eco/ to a copy of the sources in ``build/metal/src``. The change was made in the metal and via layers of release 1.2's final database (run 103, rebuilt by ``make``) with one spare cell. Nothing of releases 1.0 to 1.2 changed, so ``make`` still rebuilds their layouts.

The test first
--------------

The directed run ``reset_read`` (doc/test_plan.rst, Release 1.3) writes each writable register, reads it and starts a core reset at each core_clk edge from before the read's access edge to two reg_clk cycles after ``reg_ack``, in four phases of the request. It was run in the simulator on release 1.2's RTL (the patched copy of release 1.1) and failed:

.. code-block:: text

   ERROR 31318.890 ns [reset_read] reset_read CONTROL, sweep point 3, phase 0 (request 1.004 ns after a
   core_clk edge, core reset began 22.220 ns after the request, acknowledged during it): read returned
   00000000, expected 00000001 (the written value); returned the reset value
   BENCH FAIL: 180 errors

The sign-off takes twelve runs at most, so in release 1.3's design file the run follows ``core_reset`` in one entry (``+test=core_reset +reset_read``). In that form it ends with ``BENCH FAIL: 176 errors`` on release 1.2's RTL, first again at CONTROL, sweep point 3, while ``core_reset`` alone passes there. On release 1.3's RTL it passes, and in S31 it passed in the bench and in the gate-level runs on the resynthesized netlist and on the ECO's final netlist, from three random starts and from all ones.

The change
----------

The register file's gate opens in a core reset only while ``acknowledge`` is low (doc/specification.rst, Release 1.3 metal ECO). In the netlist the new enable is the old one with the acknowledge low, which one spare 2:1 mux makes with its A1 input left on its tie cell. flow/metal/rewire.tcl finds the four gates of ``u_regs.u_access_gate`` and their shared enable, takes the nearest free spare mux, rewires it in an incremental global-route session, removes the wires of the nets whose pins changed and routes them again. It stops on an antenna violation, since no diode may be added. The stock flow then writes the final reports and GDS of the variant ``eco2``, and the stage writes the final DEF and netlist again with the physical cells, as release 1.2's flow does. The stage takes 24 s at 8 threads, and ``make metal-layout`` about 1 minute with the GDS.

From the stage's log (run 122):

.. code-block:: text

   Spare: spare_1_7_mux2_0, 194.6 um from the gates' centre
   Old enable: net39799 from rebuffer39799
   Acknowledge: u_regs.acknowledge
   Net routed again: net39799, 2 pins
   Net routed again: u_regs.acknowledge, 6 pins
   Net routed again: spare_1_7_tielo_1_low, 8 pins
   Net routed again: spare_1_7_tielo_2_low, 2 pins
   Net routed again: eco2_file_clock_enable, 5 pins
   [INFO DRT-0199]   Number of violations = 0.
   Antenna check: 0 nets

================================ ========================================================================
item                             run 122
================================ ========================================================================
spare cells used                 ``spare_1_7_mux2_0`` (A0 the old enable, S ``u_regs.acknowledge``, X the
                                 four GATE pins); 628 spare cells left
cells left without a load        none (``rebuffer39799`` drives the mux)
nets changed                     ``net39799``, ``u_regs.acknowledge``, ``spare_1_7_tielo_1_low``,
                                 ``spare_1_7_tielo_2_low``, ``eco2_file_clock_enable`` (new)
nets whose wires differ          the same 5, in a comparison of the two final DEFs net by net
cells added, removed, moved      0, 0, 0 (frozen check, S31)
scan chains                      unchanged, 805 or 806 flops, no spare flop used
================================ ========================================================================

Sign-off
--------

S31 is ``make metal-signoff SIGNOFF_ARGS=--record`` on run 122: SIGNOFF PASS, 30 checks, with the project's own checks passing after it. Its figures were written to runs/signoff.csv. From its report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 643 s
   PASS  bench        17 of 17 items passed, 738 s
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  mutants      2 of 2 items passed, 1287 s
   PASS  rtl          7 of 7 items passed, 1326 s
           note: not a full proof: 58 of 42018 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=0.17786 hold_slack_ns=0.052218 ...
   SIGNOFF PASS kiowa_dbf_135-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The goals were set in the specification before the ECO ran:

=================== ======= ========
goal                target  S31
=================== ======= ========
``cells_added``     0       0
``cells_moved``     0       0
``nets_rerouted``   100     5
=================== ======= ========

Before and after
----------------

Release 1.2's figures are S25's on run 103 and the own checks on run 103, release 1.3's S31's on run 122 and the own checks on run 122. The gate enable rows come from scripts/gate_enable_paths.tcl, which times the paths into the four GATE pins from each final database with the func constraints and the flow's final SPEF, without the sign-off's derate, one corner a session. ``make metal-gate-paths`` runs it on both layouts through scripts/gate_paths.sh and gave the same four figures on runs 123 and 124 of the fresh clone (Fresh clone). Its test there: a corner name the script does not know (``typ``) and a database that is not there each ended in ``GATE PATHS FAIL``, as they should.

=========================================== ============================= =============================
figure                                      release 1.2                   release 1.3
=========================================== ============================= =============================
setup, worst (func, slow)                   +0.178 ns                     +0.178 ns (+0.17786)
hold, worst (shift and capture, fast)       +0.052 ns                     +0.052 ns (+0.052218)
gate enable setup, slow                     +2.700 ns                     +2.137 ns
gate enable hold, fast                      +0.666 ns (from the request)  +0.666 ns (from the acknowledge)
power, workload, typical                    103.39 mW                     103.39 mW
static IR, func                             1.00% VDD, 0.76% VSS          1.0034% VDD, 0.756% VSS
static IR, shift at 1.25 times              5.69 mV VDD, 4.75 mV VSS      5.69 mV VDD, 4.75 mV VSS
skew within a shift group, slow             0.449 ns (group 0)            0.449 ns (group 0)
hold buffers                                1.56%                         1.56% (2,267 buffers)
mutants                                     28 of 30, 19 of 20            28 of 30, 19 of 20
coverage, lines and branches                99.83%, 99.13%                99.83%, 99.13%
=========================================== ============================= =============================

The worst enable setup path starts at the core reset synchronizer in both, and is 0.56 ns longer through the mux, which stands 194.6 um from the gates. The three surviving mutants are release 1.1's (20, 31 and 92). The own checks on run 122 passed: four-state reset on the new copy's RTL, scan flush through all 16 chains, clock edges through shift and capture, shift skew, hold buffers, shift IR, pin order, and the floorplan and scan check.

Changed masks
-------------

scripts/gds_layers.py compared the GDS of run 103 with that of run 122, cell by cell and layer by layer, in 32 s. Nine layers differ, all of them metal or via:

.. code-block:: text

   layer    name                  old shapes  new shapes  cells  instances  result
   8/0      Metal1.drawing           19020947    19020948      0          3  differs
   10/0     Metal2.drawing            8698686     8698685      1         18  differs
   19/0     Via1.drawing              7142308     7142309      0          3  differs
   29/0     Via2.drawing              3401438     3401439      0         15  differs
   30/0     Metal3.drawing            3559554     3559570      1         26  differs
   49/0     Via3.drawing              1754068     1754075      0         11  differs
   50/0     Metal4.drawing             515508      515534      1         23  differs
   66/0     Via4.drawing               470482      470490      0         12  differs
   67/0     Metal5.drawing             140396      140418      1         12  differs
   masks: 9 of 34 layers differ

Every base layer (Activ, GatPoly, Cont, pSD, NWell and the rest) and TopVia1, TopMetal1 and every pin, text and boundary layer are the same. The hand-off of release 1.3 writes this table and stops if a base layer differs.

What failed on the way
----------------------

- S29, the first partial sign-off of the logic, timing, layout and project groups, read the frozen table's start from release 1.2's ``6_final.odb``, which the sign-off's reader could not open (``incompatible database schema revision 0.139 > 0.129``). The start is now release 1.2's final DEF, and S30, the frozen check alone, passed with 0 changes and 5 nets rerouted. Every other check that S29 ran passed.
- The first layout of the stage kept the stock flow's final DEF, which had lost the notch's routing blockages, so the floorplan check failed with 7 failures, and its netlist left out the physical cells (design review M4). The stage now writes both again from the final database.
- The first bench list added ``reset_read`` as a thirteenth run, and the design check failed (``13 runs (at most 12)``). The run now follows ``core_reset``.
- The first rewiring took only A0's tie net as changed. The router still rewired S's tie net, which the incremental session had unrouted, and the stage now names both.

Release run from a fresh clone
------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit d8e0fde in the project's parent folder, with an empty build folder and an empty HOME, from 14:54 to 19:24 UTC on 22 December. It rebuilt all four layouts in 20 minutes: releases 1.0 and 1.1 (runs 72 and 83), the grade (run 123, the rebuild of run 103) and the metal ECO (run 124, the rebuild of run 122). It then signed off each with the release bars and its record, and ran the project's own checks after each. The extra DRC rules ran beside it on run 124 (Extra DRC rules), and the first CI run of this session from another clone during S35's first 20 minutes (Continuous integration), so the four sign-offs took 42 to 58 minutes each (their last checks ended after 2,515, 2,658, 3,119 and 3,508 s), against about 20 minutes for the grade's on this kind of machine with nothing beside it (runs/release_1_2.rst, CI). The closing lines were::

    SIGNOFF PASS kiowa_dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kiowa_dbf-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS kiowa_dbf_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS kiowa_dbf_135-eco2: 31 passed; not applicable: rebuilt, levels, faults

These are S32, S33, S34 and S35, and each record check passed 16 of 16, so every figure that the record holds equals S7's, S11's, S25's and S31's. The project's own checks passed on all four layouts. S35's report, against S31:

=================================== ============================== ==============================
figure                              S31 (run 122, record)          S35 (run 124, release bars)
=================================== ============================== ==============================
checks                              30 passed                      31 passed (record 16 of 16)
frozen                              6 of 6, 0 changes              6 of 6, 0 changes
goals: cells added, moved, rerouted 0, 0, 5                        0, 0, 5
setup, worst (func, slow)           +0.17786 ns                    +0.17786 ns
hold, worst (fast)                  +0.052218 ns                   +0.052218 ns (func +0.052609)
bench, gatesim                      17 of 17, 24 of 24             17 of 17, 24 of 24
mutants                             survivors 20, 31, 92           survivors 20, 31, 92
rtl, compare points on random runs  58 of 42,018                   58 of 42,018
power, workload, typical            103.39 mW                      103.39 mW
static IR, func                     1.0034% VDD, 0.756% VSS        1.0034% VDD, 0.75583% VSS
=================================== ============================== ==============================

The rebuilt metal ECO is run 122 again in every respect that this session could compare. Its rewiring stage took the same spare (``spare_1_7_mux2_0``, 194.6 um from the gates' centre) and the same old enable (``net39799``), routed the same five nets again with 0 violations and found 0 antenna nets. A comparison of the final DEFs of runs 123 and 124 net by net found 89,131 and 89,132 nets, the new one ``eco2_file_clock_enable``, and four nets whose wires differ: ``net39799``, ``u_regs.acknowledge``, ``spare_1_7_tielo_1_low`` and ``spare_1_7_tielo_2_low``. Run 122's files went with the machine before this session, so no byte comparison with them was made. So that a later rebuild can be compared byte for byte, the SHA-256 sums of the clone's final files are:

.. code-block:: text

   8cbcbf5df80cca3ae49ba3ec3fa41c1b3b1005fd69374a7b8986ed50806e9f6f  run 72   6_final.def
   bbfd61aea190284ee541737b2b9377f6b8f5c7a5188b6d0264fdafd7209337b6  run 72   6_final.v
   e3737bf02b4f7a66a235eca8ab7e16a51b35e434559ca70854b5402ff34e17f9  run 83   6_final.def
   6a5e0f0cad5b2927f9fcab772634cf619045fbc05935b66d35561332c90d4e13  run 83   6_final.v
   df6a3557c0c43b5db6c9d937ba6ec2b2b277a353db18492efd8f5fa7cae5194d  run 123  6_final.def
   5250652913f4b9cdd5dcee04477d0c77e997a78c0ede955fffcdd506c0ba2add  run 123  6_final.v
   a0607dd00b68516753f6c4dc4e025919f1dd5a7397b3770f55dbeb584b5734ee  run 124  6_final.def
   c96240b03ba1a18ac81c2314a9e9e85c6403e6ba8f96e90171c225b441ee11a9  run 124  6_final.v

The GDS files carry the time of writing in their headers, so their sums change with every run and are not given.

``make handoff`` in the same clone then wrote and checked the hand-off views of all four releases from 19:35 to 19:46 UTC, release 1.3's from run 124 and S35: 0 checks failed for each, and the hand-off tests caught all 67 of their planted faults (14, 14, 16 and 23), with none missed. Release 1.3's seven more are mask faults: a changed GatPoly layer, an Activ change by a moved instance, a mirrored cell and a driver change, a GDS without the top cell, a missing GDS and an unreadable one; three changes that may stand (a Metal2 shape, a Metal2 label, a via with its metal pads) passed, as they should. Its ``kiowa_dbf_changed_masks.txt`` lists the nine metal and via layers of Changed masks, and its ``kiowa_dbf_spare_cells.txt`` lists 628 spare cells, without ``spare_1_7_mux2_0``, which a comment line names as used.

Extra DRC rules
---------------

The commands of ``make metal-drc-extra`` (sign-off's DRC with the kit's extra rules and doubled time-outs, at 6 cores) ran on run 124's GDS in the same clone, from 15:14 to 18:01 UTC, beside the four sign-offs: ``PASS drc 3 of 3``, 862 rules, no marker, in 9,974 s. Every part of the deck ended, the longest two (``extra0`` and ``extra4``) about 2 h 35 min and 2 h 14 min after they began at 15:26, against 64 to 72 minutes for the longest two parts on releases 1.0 and 1.2 with less running beside them. It read the GDS that S35 read (the same SHA-256 in both reports). The commands were typed from the target's recipe rather than run through ``make``, since the clone's ``make signoff`` was running in the same build folder.

Continuous integration
----------------------

CI now has three more lanes, the bench runs, coverage and mutants of release 1.3's copy (``metal-bench-runs``, ``metal-bench-coverage`` and ``metal-bench-mutants``), each a sign-off run of ``kiowa_dbf_135-eco2`` with ``--only`` and its own folder, and lane 0 makes the copy before the lanes start. ``.ci/run`` ran twice from clean clones of commit 8456924 with an empty HOME:

=========================================== ============================ ============================
item                                        18:08 UTC, beside S35        19:18 UTC, alone
=========================================== ============================ ============================
steps passed                                24 of 24                     24 of 24
wall time                                   1,483 s (24 min 43 s)        976 s (16 min 16 s)
load average at the start, at the end       1.0, 10.0 (29.8 on the way)  1.2, 4.1
release 1.0: mutants, coverage, bench runs  1,138, 1,243, 700 s          760, 773, 513 s
release 1.1: mutants, coverage, bench runs  1,287, 1,460, 843 s          863, 962, 578 s
release 1.3: mutants, coverage, bench runs  1,306, 1,480, 845 s          878, 973, 620 s
release 1.0 checks and flow to placement    668 s                        471 s
release 1.2 checks and flow to placement    751 s                        532 s
=========================================== ============================ ============================

The run alone is the one that stands against the requirements' 20 minutes; it ended with release 1.3's coverage lane, and the last of the fresh clone's own checks (shift IR of run 124) ran beside its first six minutes. The first run shows that the same CI beside a whole sign-off goes over 20 minutes. Both ran the three new lanes without a failure: ``metal-bench-runs`` passed lock, design and bench (17 of 17, ``reset_read`` among them), and ``metal-bench-coverage`` and ``metal-bench-mutants`` passed.

Picture
-------

``runs/layout_1_3.png`` (``runs/layout.png`` until release 1.4) is run 124, drawn from its GDS as release 1.2's picture is (``make metal-picture``), with the 629 spare cells of release 1.2 in red; ``spare_1_7_mux2_0``, the one now used, keeps its name and is among them. The five rerouted nets do not show at this scale, so the picture equals release 1.2's (``runs/layout_1_2.png``) to the eye.

Not done
--------

- The extra DRC rules ran on run 124, the rebuild of run 122, not on run 122's own GDS, which went with the machine before they could run.
- No timing simulation of the read path was made, so the mix of bits that release 1.2 could return is argued from the design, not shown (doc/test_plan.rst, Release 1.3).
