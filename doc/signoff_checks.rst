Sign-off-side checks
====================

Kiowa-DBF is signed off by the machine's sign-off command on the final DEF and netlist. It does not trace scan chains, count test clock edges, measure skew within a scan group, count hold buffers, compute the drop in shift mode or hand off the pin order, so we keep six short checks of our own for these. The design is one level, so sign-off's own timing is already flat and there is no flat-timing script. Each prints one line that starts with its name and ends in PASS or FAIL, and exits with 1 on a failure. A check that cannot read a file, meets a line it does not understand, or times out also fails.

Every check has a bad input in ``tests/cases`` that it must reject, and ``scripts/test_checks.sh`` runs them all. Without arguments it runs the four checks that need no layout. Given a netlist with chains, its chain file and its DEF, it also makes three faulty copies of that layout under ``build/checks/cases`` and runs the scan benches and the skew check on them. Results go to ``build/checks``. The floorplan and scan check of the placed design has its own test (Floorplan and scan).

Checks
------

============= ================================= ========================================== ===============================
check         script                            reads                                      limit
============= ================================= ========================================== ===============================
scan flush    ``tools/scan_sim.sh flush``,      netlist with chains, chain file            every chain as long as the
              ``tests/scan/scan_flush_tb.sv``                                              chain file says, every bit back
clock edges   ``tools/scan_sim.sh edges``,      netlist with chains, chain file            exactly the expected edges
              ``tests/scan/scan_edges_tb.sv``                                              on exactly the expected pulses
shift skew    ``scripts/shift_skew.sh``         DEF, chain file                            0.6 ns in each group, slow
                                                                                           and fast corners
hold buffers  ``scripts/hold_buffer_area.py``   final DEF, cell LEF                        under 8% of cell area
shift IR      ``scripts/shift_ir.sh``           DEF, SAIF of the scan flush                24 mV (2% of 1.2 V) at 1.25
                                                                                           times the shift power, per rail
pin order     ``scripts/pin_order.py``          final DEF, the notch shares of             every port on its side
                                                ``flow/scripts/outline.tcl``
============= ================================= ========================================== ===============================

Scan flush
~~~~~~~~~~

The bench drives the netlist in shift mode (``test_mode`` and ``scan_en`` high, ``test_clk`` at 10 ns) and shifts random data into all sixteen chains. Pulse ``k`` clocks group ``k mod 4``, so each chain's ``scan_in`` is changed and its ``scan_out`` strobed only before its own group's pulse. The simulator runs without timing, so every flop starts unknown. No clock runs before ``test_mode`` rises, and the functional clocks run throughout the shift to show that they do not reach the chains. The first known bit at ``scan_out`` therefore gives the measured length, which must equal the chain file's, and the 96 or so bits that follow must be the bits shifted in. ``scripts/scan_chain_table.py`` reads the chain file and writes the lengths into an include under the run folder.

Bad input: ``tests/cases/scan_netlist_faults.py skip-flop`` makes the middle flop of chain 9 shift from two flops back. The bench reported chain 9 as 845 long against 846 and failed.

It does not cover capture, the order of flops within a chain (only the length and the data), or the hand-over from functional mode to shift, since no clock runs before shift. Shift timing, hold above all, is left to sign-off, because the bench runs without delays.

Clock edges
~~~~~~~~~~~

The bench counts rising edges at the outputs of the four group muxes and the register mux (``u_group_mux_0`` to ``3`` and ``u_reg_mux`` in ``u_test_clock``, found in the netlist by name) through shift, capture, shift and capture, and files each edge under the ``test_clk`` pulse it came with. The shifts are 21 and 18 pulses long, so the slot counter stops away from 0 before each capture. A model slot counter gives the expected pulses. In shift, group ``g`` rises on the pulses where the slot is ``g`` and the register domain with group 3. In capture, all five rise once, on the pulse where the slot is 0. The clock pin of the last flop of every chain must also follow its group in shift. In capture it is not compared, because the functional clock gates then follow their own enables. An edge between pulses, from a functional clock or a glitch at a mode change, fails the check.

Bad input: ``tests/cases/scan_netlist_faults.py mux-on-scan-en`` switches group 1's mux on ``scan_en``. Group 1 then followed ``core_clk`` in capture and after each shift, and the check failed.

It does not cover the change back to functional mode or the reset bypass.

Shift skew
~~~~~~~~~~

The script times the DEF in shift mode (``flow/sdc/shift.sdc``) with propagated clocks, one corner a session, at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``. A routed DEF is extracted with the platform's rules, and an earlier one gets wire estimates from placement. For each group it takes the late and the early rising arrival at the clock pin of every flop that the chain file lists in that group, so the register flops count in group 3 and the SRAM clock pins in no group. The spread is the latest less the earliest arrival, late against late and early against early. The larger of the two must stay within 0.6 ns. Flops that arrive more than 0.6 ns after the earliest of their group are listed in ``late_slow.txt`` and ``late_fast.txt``.

Bad input: ``tests/cases/chain_regroup.py`` lists the first flop of chain 0 in chain 4, so group 1 holds a flop on phase 0. Group 1's spread came out at 10.0 ns at both corners.

It does not apply the 5% derate, which mixes early and late arrivals and is left to sign-off's hold and setup checks. A flop that is on no chain, such as the slot counter, is in no group.

Hold buffers
~~~~~~~~~~~~

The layout tool's hold repair names each buffer it inserts ``hold`` and a number, and the timing ECO its delay cells ``eco_hold`` and a number. The script counts the instances whose whole name has either form and sums their area from the cell LEF. Cell area is every standard cell except fill, decap and antenna cells, without the macros. The report lists the masters found. A database without any such instance fails, because a final database always has some, and none found means that the naming has changed.

Bad inputs: ``tests/cases/hold_area_bad/layout.def``, where two of eight cells are hold buffers (34% of cell area), one named by the flow's repair and one by the timing ECO, and ``tests/cases/hold_area_none/layout.def``, which has none.

It does not find hold buffers that a later resize or a hand edit renamed, and it does not count buffers that setup repair inserted on hold-critical paths.

Shift IR
~~~~~~~~

The activity comes from the scan flush with ``ACTIVITY=1``, which writes a SAIF of the netlist's nets over the last 96 shifts, once every chain holds random data. The power tool's SAIF reader takes only pins of the scope, which a flat netlist's nets are not, so ``scripts/saif_activity.py`` turns the SAIF into toggle rates and duty, and the IR script puts them on every pin of each net. It fails when more than 1% of the signal nets have no activity. Power is reported at the typical corner (``typ_1p20V_25C``). Each rail is then analysed with its five TopMetal1 pins as the only sources, read from the database, where ``flow/scripts/supply_pins.tcl`` put them. A source is a square as wide as the pin is long, on the strap under the pin.

We scale the result, not the activity. Static drop is linear in the cell currents, so the worst drop at the simulated power is multiplied by 1.25 and compared with 24 mV. That is the same as 1.6% at the simulated power.

Bad input: ``tests/cases/ir_bad/shift.saif``, whose nets lie under another scope. The conversion failed with no nets found.

It does not cover the nets that stay unknown in the simulation, mainly the SRAM outputs and their cones (2,897 of 85,855 nets had time at X on run 72). They get no toggles, which understates the power. The functional clocks run in the flush, which adds their roots' power. Decap and dynamic drop are not analysed.

Pin order
~~~~~~~~~

The script takes the die from the DEF and the notch from the shares in ``flow/scripts/outline.tcl``, finds the edge that each port's shape touches, and compares it with the side of the port's group:

======================================================== ===========================
ports                                                    side
======================================================== ===========================
``pred_*``, ``decision_*``                               west
``return_*``                                             notch inner edges
``ref_*``                                                south
``reg_*``, ``scan_*``, ``test_*``, clocks, resets        north
======================================================== ===========================

A port on the east edge, inside the notch, off every edge or without a group fails. The west and notch ports go to the hand-off file, one line each with port, side, x and y of the pin's centre in um and layer. West runs from south to north. The notch runs down its west edge from the north and then east along its south edge, which holds no pins in this floorplan.

Bad input: ``tests/cases/pin_order_bad/layout.def``, with a decision port on the north edge, a return port inside the notch, a reference port on the east edge and a port that belongs to no group. All four were reported.

It does not check pin spacing, layer rules or the order within a side against the chip's floorplan.

Floorplan and scan
~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` checks the placed design against the floorplan and scan targets of the specification. It reads the placed DEF, the kit's LEFs, ``flow/config.mk`` and the chain file. ``make check-floorplan`` first runs ``scripts/test_check_floorplan.sh``, which must see the check reject its bad layout, and then runs the check on the placed design. Continuous integration runs that target. The check prints its figures and one line per fault, and exits with 1 on any fault.

============ ===============================================================================
rule group   limit
============ ===============================================================================
notch        no row, cell, pin shape or wire in the notch, which a hard placement blockage
             and a blockage on every metal cover
utilization  54% +- 2 over the L, enforced only with ``--stage floorplan``
pins         every port on its side (204 west, 65 notch, 98 south, 122 north), on Metal1 to
             Metal5
macros       eight strips and four upright macros on the manufacturing grid, halos of at least
             20 um, no cell in a halo
pairs        upright pairs R90 west of R270, channels of at least 80 um, mouths 40 um clear
strips       two columns of four, facing in pairs, street at least 200 um, luma column under
             the notch, corridor at least 120 um, channels of at least 80 um open to the
             street, no macro in the street or along the notch's west edge
layers       signal routing on Metal1 to Metal5 only
return       each of the 65 return register flops placed, one per port, within 60 um of its
             pin
chains       16 whole chains between north pins, four per group, each on its group's clock,
             lengths within 5%, none ending on a synchronizer's first stage, every scan flop
             on a chain
============ ===============================================================================

The return rule finds the flops of ``return_valid`` and ``return_data[0]`` to ``[63]`` in ``u_recon`` by their synthesized names, with the DEF escapes taken off. It measures each one's distance to the pin it drives, from cell centre to pin centre along x plus y, against the 60 um of the specification (Reconstruction), and prints the worst. A missing, doubled or unplaced flop also fails.

Bad input: ``tests/cases/floorplan_bad/layout.def``, whose 21 expected faults (``expected.txt``) cover every rule group but utilization. For the return rule it holds a ``return_valid`` flop 1,081.13 um from its pin and a ``return_data[7]`` flop with escaped brackets beside its pin, and no other return flop. The check reported 63 of 65 flops missing, so the escaped name was found, and the ``return_valid`` flop over 60 um, along with the other expected faults.

On placed layouts the check failed on run 33, where all 65 return flops stand 1,031.83 to 1,505.07 um from their pins, and on run 71, where 43 stand over 60 um (worst 204.63 um, ``return_data[49]``). It passed on run 72, the committed flow, with the worst at 44.43 um (``return_valid``). Every other rule passed on all three.

It does not check the placement regions, the soft blockages or the hard blockages beside the luma column, and it counts utilization over the whole L, not the placeable area.

Running
-------

The layout's netlist and DEF come from the database with the layout tool's export (``tools/export_layout.tcl``). For the placed design, as an example::

    tools/scan_sim.sh flush 3_place.v scan_chains.txt build/checks/scan
    tools/scan_sim.sh edges 3_place.v scan_chains.txt build/checks/scan
    ACTIVITY=1 tools/scan_sim.sh flush 4_cts.v scan_chains.txt build/checks/ir
    scripts/shift_ir.sh 4_cts.def build/checks/ir/shift.saif build/checks/ir
    scripts/shift_skew.sh 4_cts.def scan_chains.txt build/checks/skew
    python3 scripts/hold_buffer_area.py --def 6_final.def --lef sg13g2_tech.lef --lef sg13g2_stdcell.lef ...
    python3 scripts/pin_order.py --def 6_final.def --outline flow/scripts/outline.tcl --output build/checks/pin_order.txt

The chain file must be the one written with the database, since chains are stitched again on every placement. The skew and IR scripts take the shift constraints as a fourth argument, for a layout whose cell names differ from those that ``flow/sdc/shift.sdc`` uses.

Results
-------

Two layouts were checked on 20 December 2026. Run A is the trial layout run in ``build/flow/real`` from the synthesis of 16:26 UTC, taken at its placed and clock-tree databases. Run B is a layout of our own in ``build/checks/flow``, from the synthesis of 16:55 UTC with the stock flow to the final database and the flow settings of the working tree at 16:56. Both netlists join levels with ``/``, so the skew and IR runs were given the shift constraints from before the change to ``.`` names. The scan benches also passed on the main flow's placed netlist of 17:03, which uses ``.``.

============== ======================= ============================================================= =======
check          database                figures                                                       result
============== ======================= ============================================================= =======
scan flush     A placed, A tree, B     16 chains of 846 to 847 (A) and 851 to 852 (B), all bits back  pass
clock edges    A placed, B final       5 clocks and 16 chain ends, every step                        pass
shift skew     A tree, estimated       group 3: 1.58 ns slow, 0.50 ns fast; groups 0 to 2 under 0.46  fail
shift skew     B final, extracted      group 3: 1.85 ns slow, 0.79 ns fast; groups 0 to 2 under 0.31  fail
hold buffers   A tree                  2,789 buffers, 2.48% of cell area                             pass
hold buffers   B final                 4,369 buffers, 59,229 um2, 3.55% of 1.67 mm2                  pass
shift IR       A tree, estimated       59.1 mW; VDD 47.8 mV and VSS 72.4 mV at 1.25 times            fail
shift IR       B final, extracted      45.3 mW; VDD 7.5 mV and VSS 8.2 mV at 1.25 times              pass
pin order      A tree, B final         204 west, 65 notch, 98 south, 122 north, all on their sides   pass
============== ======================= ============================================================= =======

In both runs the shift-skew failure is the register domain. In run B the 85 late flops of group 3 are the register-domain flops of ``u_regs``, its acknowledge synchronizer and ``u_reg_reset_sync``, which arrive 1.8 ns after the earliest core flop of the group at the slow corner. The IR figures of run A and run B differ by a factor of six with the same source pins, which we have not traced. Run A's grid and parasitics were both different, and we did not repeat run A with extraction.

Final layout
~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran every check on run 72, the committed flow's layout, in the same step as the whole sign-off (run S7 at commit 105cae5), with extraction for the skew and IR checks.

============== ============================================================================= =======
check          figures                                                                       result
============== ============================================================================= =======
reset          no control output unknown after reset, on the RTL                             pass
scan flush     16 chains of 798 to 799 flops, 895 shifts each, every bit back                pass
clock edges    5 group and register clocks and 16 chain ends through shift, capture, shift,  pass
               capture
shift skew     slow 0.246 to 0.358 ns, fast 0.104 to 0.156 ns over the four groups           pass
hold buffers   1,737 buffers (1,580 of the flow's repair, 157 of the timing ECO),            pass
               19,890 um2, 1.35% of 1.471 mm2
shift IR       42.50 mW; VDD 5.50 mV and VSS 4.51 mV at 1.25 times                           pass
pin order      204 west, 65 notch (all at x 2,014.2 um, on its west edge), 98 south, 122      pass
               north, all on their sides
============== ============================================================================= =======

On run 33 (run S4 at commit eb0d11a) the hold-buffer check read only names of the form ``hold`` and a number, which the flow's repair gives, and found 1,725 buffers (1.37%). The timing ECO names its delay cells ``eco_hold`` and a number (128 in run 33), so the check now counts both forms. The bad input ``tests/cases/hold_area_bad`` holds one buffer of each form, so a check that misses either one no longer reports its 34.21%, which was seen once with the old pattern. The register flops now arrive with the core flops of group 3, since the tree stage aims their branch (runs/routed_layout.rst), so the group 3 failures of runs A and B do not recur, and in run 72 no flop of any group arrives more than 0.6 ns after the earliest of its group at either corner. The shift IR drop of run 72 at 1.25 times its power is 73% of run B's on VDD and 55% on VSS, on a grid that changed after run B. We did not trace the difference.

Release 1.1 layout
~~~~~~~~~~~~~~~~~~

At commit d8e0fde, ``make eco-own-checks`` runs the same checks on the ECO's layout (run 81), with its chain file, the reset check on the patched RTL in ``build/eco/src``, and the floorplan and scan targets on its final DEF, since the ECO has no placement stage of its own. Each writes into ``build/eco/checks``. ``make signoff`` runs them after the ECO's sign-off. The figures below are from the run of 11:00 UTC on 21 December 2026, on the run 81 that S10 read. The run of 13:45 UTC on run 82 in the main build, after S11, gave the same figures to the last digit printed. The run inside ``make signoff`` from a fresh clone (runs/release_1_1.rst), on run 83, gave them again.

============== ============================================================================= =======
check          figures                                                                       result
============== ============================================================================= =======
reset          no control output unknown after reset, on the patched RTL                     pass
scan flush     16 chains of 798 to 810 flops, 906 shifts each, every bit back                pass
clock edges    5 group and register clocks and 16 chain ends through shift, capture, shift,  pass
               capture
shift skew     slow 0.246 to 0.358 ns, fast 0.104 to 0.156 ns over the four groups           pass
hold buffers   1,734 buffers, 19,868 um2, 1.35% of cell area                                 pass
shift IR       42.60 mW; VDD 5.51 mV and VSS 4.53 mV at 1.25 times                           pass
pin order      204 west, 65 notch, 98 south, 122 north, all on their sides                   pass
floorplan      utilization 56.3% of the L, return register 44.43 um from its pin at worst,   pass
and scan       16 chains of 798 to 810 flops
============== ============================================================================= =======

Three hold buffers of run 72 fed only the old read multiplexer and were removed with it, so the count is 1,734 against 1,737. The checks are the scripts of release 1.0, and their tests on bad inputs are those of ``make test-checks``, which CI runs. The floorplan check reads the final DEF here, where fill and the flow's repairs count towards utilization (56.3% against 54% at the floorplan).

Release 1.2 layout
~~~~~~~~~~~~~~~~~~

``make grade-own-checks`` runs the same checks on the 135 MHz grade's layout, with its chain file, the reset check on the patched RTL (release 1.2 had no RTL of its own), the grade's shift constraints for the skew and IR checks, and the floorplan and scan targets on its final DEF with the grade's flow settings. Each writes into ``build/grade/checks``, and ``make grade-signoff`` and ``make signoff`` run them after the grade's sign-off. The figures below are from run 103, inside ``make grade-signoff`` after S25 (runs/release_1_2.rst); run 97's are there too.

============== ============================================================================= =======
check          figures                                                                       result
============== ============================================================================= =======
reset          no control output unknown after reset, on the patched RTL                     pass
scan flush     16 chains of 805 and 806 flops, the 100 spare flops among them, 902 shifts    pass
               each, every bit back
clock edges    5 group and register clocks and 16 chain ends through shift, capture, shift,  pass
               capture
shift skew     slow 0.359 to 0.449 ns, fast 0.149 to 0.191 ns over the four groups           pass
hold buffers   2,267 buffers, 23,375 um2, 1.56% of cell area                                 pass
shift IR       42.60 mW; VDD 5.69 mV and VSS 4.75 mV at 1.25 times                           pass
pin order      204 west, 65 notch, 98 south, 122 north, all on their sides                   pass
floorplan      utilization 56.8% of the L in the final DEF, return register 56.13 um from    pass
and scan       its pin at worst, 16 chains of 805 and 806 flops
============== ============================================================================= =======

The skew within a group is higher than in release 1.1 (0.449 against 0.358 ns at slow; 0.493 in run 97), because the capture flops and the pair counter have later clocks through two buffers, and still within 0.6 ns. The return register stands within its 60 um only because the grade's return ECO (flow/grade/scripts/eco_return.tcl) moved one flop back beside its pin after routing in run 103; without it the check failed on run 99 at 68.49 um. The checks are the scripts of release 1.0 with the grade's files named on the command line, and their tests on bad inputs are those of ``make test-checks``, which CI runs. The floorplan check at the floorplan itself, on run 103's ``2_floorplan.def`` (``make grade-check-floorplan``, which CI runs), reads 54.2%, as on run 97's, and the 629 spare cells placed after global placement add 0.011 mm2, 54.4% in all, which stands in signoff/pending as ``grade_utilization``.

Release 1.4 layout
~~~~~~~~~~~~~~~~~~

``make grade-own-checks`` runs the same checks on release 1.4's layout of the grade, with the reset check on the copy's RTL in ``build/grade/src`` (``check-reset-grade``). The figures below are from run 127, inside ``make grade-signoff`` after S38 (runs/release_1_4.rst).

============== ============================================================================= =======
check          figures                                                                       result
============== ============================================================================= =======
reset          no control output unknown after reset, on the copy's RTL                      pass
scan flush     16 chains of 806 and 807 flops, the 100 spare flops among them, 903 shifts    pass
               each, every bit back
clock edges    5 group and register clocks and 16 chain ends through shift, capture, shift,  pass
               capture
shift skew     slow 0.369 to 0.413 ns, fast 0.152 to 0.171 ns over the four groups           pass
hold buffers   1,828 buffers, 19,786 um2, 1.31% of cell area                                 pass
shift IR       43.20 mW; VDD 5.69 mV and VSS 4.67 mV at 1.25 times                           pass
pin order      204 west, 65 notch, 98 south, 122 north, all on their sides                   pass
floorplan      utilization 57.0% of the L in the final DEF, return register 43.71 um from    pass
and scan       its pin at worst, 16 chains of 806 and 807 flops
============== ============================================================================= =======

At the floorplan itself, ``make grade-check-floorplan`` on run 127's ``2_floorplan.def`` reads 54.4%, and with the spare cells 54.6%, which stands in signoff/pending as ``grade_utilization``.

SRAM paths, placed and routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-sram-paths`` runs ``scripts/sram_paths.tcl`` on the grade's placed and final databases, one database a session at the slow corner, and writes the worst setup slack of the paths into the SRAMs' inputs and of the reads through their outputs to ``build/grade/checks/sram_paths.txt`` (review row G-3). It is a record for the run table, not a check with a limit, so it stands outside ``make grade-own-checks`` and has no case in ``tests/cases``. The placed reading uses the layout constraints, whose SRAM clock pins carry the branch's planned advance, with ideal clocks and placement's wire estimates; the routed one the func constraints with the tree built, propagated clocks and the flow's ``6_final.spef``. The script stops with an error on a database with unplaced cells, on a routed reading of a database without wires, on a SPEF that it cannot read and on a path kind with no timed path, and the target fails unless all four lines are written. The first three were each run once by hand on such an input (run 103's floorplan database, its placed database read as routed, a missing SPEF) and failed. On run 103 it read inputs +3.153 ns placed and +3.943 ns routed, reads +0.564 ns placed and +0.291 ns routed (runs/release_1_2.rst).

Kit decks
~~~~~~~~~

Sign-off runs the kit's DRC with its main rules. At over 10,000 cells a release leaves the extra rules out, and with them the deck had not ended after an hour on run S1's GDS, so ``signoff/kiowa_dbf.toml`` leaves them out too. ``make drc-extra`` runs the same sign-off DRC with ``extra_rules = true`` on the final GDS, in its own folder (``build/signoff/drc_extra``). ``make eco-drc-extra`` does the same on the GDS of release 1.1, with every time-out doubled, in ``build/signoff/eco_drc_extra``. On run 82 it passed: 862 rules, 0 markers, in 3 hours 18 minutes, the latch-up part and the front-end part of the extra rules taking about three hours each (runs/release_1_1.rst). On release 1.0's GDS those two parts were stopped after three hours at the configuration's own time-outs; ``make drc-extra`` now doubles them too, and on run 72's GDS it passed: 862 rules, no marker, every part ended, in 1 hour 17 minutes on the present machine (runs/release_1_0.rst). ``make grade-drc-extra`` does the same on the 135 MHz grade's GDS, in ``build/signoff/grade_drc_extra``. On run 97 it passed: 862 rules, no marker, every part ended, in 1 hour 11 minutes, while other sign-off runs shared the machine (runs/release_1_2.rst).

The sign-off command's closing notes give a stricter copy of the kit's antenna deck for blocks whose abstracts carry no antenna values, since the kit's deck passes a gate that only a higher metal joins to its driver. Both SRAM LEFs carry antenna values on their pins (``ANTENNAGATEAREA`` and the area ratios on 285 and 283 pins, ``ANTENNADIFFAREA`` on the 64 outputs), and the design has no other abstract, so the flow's antenna repair and sign-off's antenna check already count the gate area behind every SRAM input. The stricter deck is therefore not needed here, and we have not run it.

