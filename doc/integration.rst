Kiowa-DBF integration notes
===========================

Kiowa-DBF is a hard block with an L-shaped outline, one per chip. Its northeast notch belongs to the intra predictor, which takes the unfiltered return from pins on the notch's west edge. The block is fed from the west by the encoder's prediction, residual and decision streams, writes reference memory from the south, and has its register port, clocks, resets and scan pins on the north. Ports and registers are specified in doc/interface.rst, the design in doc/specification.rst and the constraints in doc/constraints.rst.

These notes give what chip integration needs to place, supply, clock, reset and test the block. Every figure names the run that made it. Run 72 is the signed-off layout, made by the committed flow with the street opened north beside the notch (runs/channel_overflow.rst). S7 is its whole sign-off, run with ``make signoff SIGNOFF_ARGS=--record`` at commit 105cae5 in a fresh clone whose databases, final DEF and netlist are byte for byte those of run 72, and the same step ran the project's own checks (doc/signoff_checks.rst). The hand-off views in ``build/handoff`` were written from run 72 and S7 with ``make handoff`` in that clone at commit d5332e5, S8, the sign-off command's release run on the same layout, passed with every layout, timing and power figure equal to S7's (runs/release_1_0.rst), so the tables below name S7. Each topic keeps its figures in one table.

Release 1.1
-----------

Release 1.1 is release 1.0 with one more register, ERROR_POSITION at 0x0030 (doc/interface.rst, Register port), made as an ECO on the routed layout of run 72 (runs/release_1_1.rst). Its layout is run 83, from a fresh clone, whose DEF and netlist are byte for byte those of run 82 and whose ECO log gives the figures of run 81; it is signed off by S13 (release bars) and S11 (record). For integration only the following changed:

============================ ======================================================================= ==========
item                         release 1.1 against 1.0                                                 run
============================ ======================================================================= ==========
ports, pins, pin order       unchanged, 0 changes in the frozen check                                S13
outline, grid, supply pins   unchanged, 0 changes in the frozen check                                S13
registers                    ERROR_POSITION added, every other register unchanged                    eco/rtl.patch
scan chains                  chain 5 has 802 flops and chain 13 has 810, the others 798 or 799       run 83
timing at the ports          port budgets and skew as in 1.0, core_clk port skew 0.149 ns at slow    S13
clock-pin slew, typical      87.4 ps at a new flop, against 54.5 ps                                  S13
============================ ======================================================================= ==========

The tester must take the chain file and scan description of release 1.1, because chains 5 and 13 are longer and their order changed. A load then takes 810 x 40 ns = 32.4 us. The hand-off views of release 1.1 are written by ``make handoff`` into ``build/eco/handoff`` from the ECO's own sign-off run, beside those of 1.0 in ``build/handoff``. In the fresh clone of S12 and S13, ``make handoff`` at commit f89ca7d wrote both with 0 checks failed, and the checks caught all 14 planted faults for each release (runs/release_1_1.rst). The extra DRC rules passed on release 1.1's GDS (0 markers of 862 rules). Unless a table below says otherwise, its figures are those of release 1.0 on run 72, and the figures of 1.1 are in runs/release_1_1.rst.

Release 1.2
-----------

Release 1.2 is the 135 MHz grade of release 1.1: the same function, ports, pins and outline, as a new layout from synthesis with core_clk at 7.407 ns (doc/specification.rst, Release 1.2 speed grade, and runs/release_1_2.rst). Its layout is run 103, signed off with the record in S25 and with the release bars in S28 (runs/release_1_2.rst). The chip takes it in the place of release 1.1 with these changes:

============================ ======================================================================= ==========
item                         release 1.2 against 1.1                                                 run
============================ ======================================================================= ==========
ports, pins, pin order       unchanged, 0 changes in the frozen check against 1.1's final DEF        S25
outline, supply pins         unchanged, 0 changes in the frozen check                                S25
registers                    those of release 1.1                                                    S25
core_clk                     7.407 ns, with reg_clk, test_clk and the phases unchanged               S25
port budgets                 the same ns as 1.1, so 0.926 ns less inside the block on each port      S25
data slew                    1.0 ns at most on every pin, against the Liberty's 2.5 ns               S25
scan chains                  805 or 806 flops each, 100 of them spare flops, new order, in rows      run 103
timing at the ports          core_clk port skew 0.287 ns at slow against 1.1's 0.149 ns (limit 0.5)   S25
clock-pin slew, typical      81.8 ps, against 87.4 ps in 1.1                                         S25
spare cells                  629, listed with their places in ``kiowa_dbf_spare_cells.txt``          run 103
============================ ======================================================================= ==========

The timing views are new, at 7.407 ns, and their insertion delays and port arcs differ from 1.1's because the layout is new. The tester must take the grade's chain file and scan description, since every chain changed. A load takes 806 x 40 ns = 32.2 us.

The spare cells stand in 48 clusters on a 250 um grid over the standard-cell area and by the register unit, each with two-input NAND and NOR, two inverters, a buffer, AOI21, OAI21, a 2:1 mux, two spare scan flops and tie cells. A later metal-only change uses them without moving any other cell. A spare flop is already on an ungated leaf of its group's clock (four of them on reg_clk) and on a chain of its group, so a change that uses it needs no clock edit, and the tester still sets and reads it. The chains that hold spare flops are 0 to 3, 5 to 9, 11 and 13 to 15.

The port skew grows because the writer's pair counter, a port register of ``ref_ready``, has a later clock through two buffers, 0.29 ns after the mean arrival at the slow corner (the later clocks, doc/specification.rst, Synthesis, placement and clocks). In run 97, whose chains ended on SRAM capture flops with the same later clocks, those flops stood on scan outputs as port registers and gave 0.462 ns; no chain in rows ends on one. The functional ports' budgets are met with it: sign-off read every port's delay from the grade's constraints (sdc 34 of 34, S25).

The hand-off views of the grade are written by ``make grade-handoff`` into ``build/grade/handoff`` from its own constraints, its sign-off run and its own shift IR check, with ``kiowa_dbf_spare_cells.txt`` beside them. In the fresh clone of the release runs S26 to S28, ``make handoff`` at commit 2dc4d0c wrote and checked the views of all three releases, the grade's from run 104 and S28, with 0 checks failed and 14, 14 and 16 planted faults caught; the grade's two extra faults are a missing spare cell list and one without a spare gate, whose open output is then a fault. The hand-off timing of the grade's views read worst port slacks of +0.895 ns setup and +0.299 ns hold at slow, +1.743 and +0.228 ns at typical and +2.006 and +0.156 ns at fast. The views of run 97 at commit ee5f072 passed the same checks (S23).

Release 1.3
-----------

Release 1.3 is release 1.2 with one change to the register file: a read met by a core reset returns its whole value (doc/interface.rst, Resets; doc/specification.rst, Release 1.3 metal ECO). It is a metal-only ECO on release 1.2's final database with one spare cell, so the chip takes it in the place of release 1.2 with new masks for the metal and via layers only (runs/release_1_3.rst).

============================ ======================================================================= ==========
item                         release 1.3 against 1.2                                                 run
============================ ======================================================================= ==========
ports, pins, pin order       unchanged, 0 changes in the frozen check against 1.2's final DEF        S31
outline, base layers         unchanged, 0 cells added, removed, resized or moved, fill unchanged     S31
clock tree                   unchanged                                                               S31
registers                    those of release 1.2, with the read met by a core reset fixed           eco/metal
scan chains                  those of release 1.2, no spare flop used                                run 122
timing, power, IR            setup +0.17787 ns (1.2: +0.17793); hold, power, IR as in 1.2            S31, S25
spare cells                  628, ``spare_1_7_mux2_0`` used                                          run 122
============================ ======================================================================= ==========

The GDS layers whose shapes differ between releases 1.2 and 1.3 come from a layer-by-layer comparison of the two GDS files (scripts/gds_layers.py), which the hand-off writes as ``kiowa_dbf_changed_masks.txt`` and fails on if any other layer differs:

========================================================== ==================================================
changed                                                    unchanged
========================================================== ==================================================
Metal1 to Metal5, Via1 to Via4 (drawing)                   every base layer (Activ, GatPoly, Cont, pSD, NWell
                                                           and the rest), TopVia1, TopMetal1, every pin,
                                                           text and boundary layer
========================================================== ==================================================

Metal1 differs only where the router placed new via cells, since the kit's Via1 cells carry Metal1 pads. The timing views, netlist and parasitics of release 1.3 replace those of 1.2. The tester keeps release 1.2's chain file and scan description. The spare cell list of the hand-off drops the used mux. No cell was left without a load. ``make metal-handoff`` writes these views into ``build/metal/handoff``, and ``make handoff`` runs it after the other three releases. In the fresh clone of the release runs S32 to S35, ``make handoff`` at commit d8e0fde wrote and checked the views of all four releases with 0 checks failed, and release 1.3's tests caught all 23 of their planted faults (runs/release_1_3.rst, Release run from a fresh clone).

Release 1.4
-----------

Release 1.4 is release 1.3 with a restart that keeps every reference word that can still be written and never withdraws ``ref_valid`` (doc/interface.rst, Header check and restart; doc/specification.rst, Release 1.4 restart). The change adds logic between units, so release 1.4 is a new layout of the 135 MHz grade from synthesis, run 127, in the place of releases 1.2 and 1.3. It is signed off with the record in S38 and with the release bars in S40 on run 128, its rebuild from a fresh clone at commit cef977c (runs/release_1_4.rst). The chip takes it with these changes:

============================ ======================================================================= ==========
item                         release 1.4 against 1.3                                                 run
============================ ======================================================================= ==========
ports, pins, pin order       unchanged, 0 changes in the frozen check against 1.0's final DEF        S37
outline, supply pins         unchanged                                                               S37
registers                    those of release 1.3; a restart now waits until nothing writable is     eco/restart
                             left, with ``restart_pending`` 1 meanwhile
layout, masks                new from synthesis, every layer changes                                 run 127
scan chains                  new, 16 chains of 806 and 807 flops, the 100 spare flops among them     run 127
timing at the ports          core_clk port skew 0.182 ns at slow (limit 0.5)                         S37
clock-pin slew, typical      79.7 ps                                                                 S37
spare cells                  629 new ones, none used                                                 run 127
============================ ======================================================================= ==========

Software must let the encoder send the next picture only after STATUS reads ``restart_pending`` and ``header_error`` both 0, since the restart can now wait for the reference port and for the filter to finish the pairs ahead of a failure. The timing views, netlist, parasitics, chain file and scan description of release 1.4 replace those of release 1.3, and the tester must take the new chain file. A load takes 807 x 40 ns = 32.3 us. ``make grade-handoff`` writes the views into ``build/grade/handoff``, and ``make handoff`` writes them after release 1.0's. Releases 1.1 to 1.3 are built, signed off and handed off at commit d8e0fde.

Outline
-------

The die is the bounding box of the L. The notch is its northeast corner, 35% of the box width by 40% of its height, as ``flow/scripts/outline.tcl`` gives the shares. The block has no row, cell, wire, pin shape or fill in the notch, on any layer, so the intra predictor can be placed there. The RTL was frozen at commit f6b9ea1 with this outline, and run 72 keeps it.

=================== ================================================================ ==================================
item                value                                                            from
=================== ================================================================ ==================================
die                 (0, 0) to (3,100, 2,060) um, 6.386 mm2                           ``DIE_AREA``, DEF of run 72
notch               (2,015, 1,236) to (3,100, 2,060) um, 1,085 um x 824 um           abstract of run 72
L outline           (0, 0), (3,100, 0), (3,100, 1,236), (2,015, 1,236),              derived from the rows above
                    (2,015, 2,060), (0, 2,060)
L area              5.492 mm2                                                        derived
core                10 um inside the die, L shaped                                   ``CORE_AREA`` in flow/config.mk
=================== ================================================================ ==================================

Signals are routed on Metal2 to Metal5, with pins on Metal2 and Metal3. The block's grid uses Metal1, Metal5 and TopMetal1. TopMetal2 is left to the chip, and S7 found no signal wire above Metal5 and no supply wire above TopMetal1.

The L must reach the chip floorplan as well as the bounding box, so that the notch stays free for the intra predictor. The abstract carries it on the overlap layer and leaves the notch unobstructed (see Abstract).

Pins
----

The block has 489 signal pins. ``flow/scripts/pins.tcl`` spreads each group of ports evenly over its own stretch of one edge, in bit order, and puts every pin on a routing track. West runs from south to north, the notch's west edge northward from the notch corner, and the south and north edges from west to east. The notch's south edge has no pins. The positions below are pin centres in um, from ``kiowa_dbf_pins.csv`` of run 72's hand-off.

============ ======================================================== ====== ======== =======================================
edge         ports, in order                                          pins   layer    pin centres
============ ======================================================== ====== ======== =======================================
west         ``pred_valid``, ``pred_ready``, ``pred_data[0]`` to      138    Metal3   x 0.5, y 83.58 to 996.66
             ``[63]``, ``pred_residual[0]`` to ``[71]``
west         ``decision_valid``, ``decision_ready``,                  66     Metal3   x 0.5, y 1,086.54 to 1,973.16
             ``decision_data[0]`` to ``[63]``
notch west   ``return_valid``, ``return_data[0]`` to ``[63]``         65     Metal3   x 2,014.2, y 1,258.74 to 1,581.30
south        ``ref_valid``, ``ref_ready``, ``ref_addr[0]`` to         98     Metal2   y 0.5, x 64.32 to 855.84
             ``[31]``, ``ref_data[0]`` to ``[63]``
north        ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``,   83     Metal2   y 2,059.5, x 44.16 to 715.68
             ``reg_wdata``, ``reg_rdata``
north        ``reg_clk``, ``reg_rst_n``, ``core_clk``, ``core_rst_n`` 4      Metal2   y 2,059.5, x 769.92 to 829.92
north        ``test_clk``, ``test_mode``, ``scan_en``, then           35     Metal2   y 2,059.5, x 914.40 to 1,900.32
             ``scan_in[k]`` beside ``scan_out[k]`` for k = 0 to 15
============ ======================================================== ====== ======== =======================================

The Metal3 pins are 1.0 um x 0.3 um and the Metal2 pins 0.3 um x 1.0 um. West, south and north pins touch the die edge. The notch pins stop 0.3 um short of the notch edge, because a pin that touched the notch's obstruction was counted as a short by the router's check. Between ``pred_residual[71]`` and ``decision_valid`` the west edge has a gap of about 90 um. Our pin-order check found all 489 ports on their sides in run 72 (S7).

All 65 return pins stand on the notch's west edge, 5.04 um apart on average (4.62 or 5.46 um), with ``return_valid`` lowest and ``return_data[63]`` highest. They moved there with the floorplan change of DR-18 (doc/design_review.rst), which left the other edges unchanged, so the intra predictor and the chip floorplan must take this order and not that of an earlier hand-off.

The hand-off file ``kiowa_dbf_pins.csv`` lists every signal pin edge by edge, with its side, layer and position. It lists the notch's pins from the north down and the other edges in the order above. The encoder, the intra predictor and the chip floorplan should route to that file, and the table above only summarizes it.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. The chip grid on TopMetal2 feeds each rail through five taps: two on the west side, two on the south side and one at the notch corner. Our supply pins are TopMetal1 shapes under those taps, 10 um wide and 20 um long, and the chip places its TopMetal2 and TopVia2 over them. They are the only sources of the block's IR analysis.

``flow/scripts/supply_pins.tcl`` aims each tap at a point and puts each rail's pin on the TopMetal1 strap of that rail nearest to the point. The straps are 10 um wide at a 50 um pitch (``flow/scripts/power_grid.tcl``), so the VDD and VSS pins of one tap lie on neighbouring straps, 25 um apart. The aim points are 40 um in from the west edge at 30% and 75% of the height, 60 um in from the south edge at 25% and 55% of the width, and 40 um west and 40 um south of the notch corner.

========= ================= ==================== ==================== ========== ==========
tap       aim point         VDD pin centre       VSS pin centre       VDD (S7)   VSS (S7)
========= ================= ==================== ==================== ========== ==========
west 1    (40, 618)         (20.08, 618.00)      (45.08, 618.00)      15.9 mA    16.2 mA
west 2    (40, 1,545)       (20.08, 1,545.00)    (45.08, 1,545.00)    15.2 mA    15.1 mA
south 1   (775, 60)         (770.08, 60.00)      (795.08, 60.00)      16.7 mA    13.5 mA
south 2   (1,705, 60)       (1,720.08, 60.00)    (1,695.08, 60.00)    9.3 mA     13.9 mA
notch     (1,975, 1,196)    (1,970.08, 1,196.00) (1,995.08, 1,196.00) 20.5 mA    18.9 mA
========= ================= ==================== ==================== ========== ==========

Positions are in um, from the DEF and the abstract of run 72, and every pin is a TopMetal1 rectangle of 10 um x 20 um. The currents are those of S7 at the measured functional power (93.13 mW, 77.6 mA a rail). Each is the sum of the branch currents that leave the pin in S7's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, and the five add up to the rail's whole current.

IR drop
~~~~~~~

The limit is a static drop of 24 mV (2% of 1.2 V) per rail at 1.25 times each mode's power. Sign-off checks it as 1.6% at the measured power, with the five pins of each rail as ideal sources, at the typical corner. The drop in the chip grid down to the taps adds to ours, so the chip's share is what is left of 24 mV at 1.25 times the block's power.

======= ====== ================= ============== ============== ================ ======================
mode    rail   power             drop           drop at 1.25   left for chip,   run
                                                times power    rounded down
======= ====== ================= ============== ============== ================ ======================
func    VDD    93.13 mW          10.62 mV       13.3 mV        10.7 mV          S7
func    VSS    93.13 mW          8.33 mV        10.4 mV        13.5 mV          S7
shift   VDD    42.50 mW          4.40 mV        5.50 mV        18.5 mV          run 72, own check, S7
shift   VSS    42.50 mW          3.61 mV        4.51 mV        19.4 mV          run 72, own check, S7
======= ====== ================= ============== ============== ================ ======================

Functional power comes from the testbench's all-intra workload run, and shift power from our own scan flush with random data. The functional mode binds, so the chip grid may drop at most 10.7 mV on VDD and 13.5 mV on VSS down to the taps while the block draws 1.25 times 93.13 mW. Our analysis holds all five taps of a rail at one voltage. Where the chip grid gives them different voltages, current moves between the taps, and the chip's own analysis should take the block's current at each tap from the table above.

Clocks
------

============ ========== ============================================ ==============
clock        frequency  relation                                     pin side
============ ========== ============================================ ==============
core_clk     120 MHz    functional clock of every data port          north
reg_clk      50 MHz     asynchronous to core_clk, register port      north
test_clk     100 MHz    shift and capture only, divided inside       north
============ ========== ============================================ ==============

The block has no clock output and needs no relation between core_clk and reg_clk. Every output leaves a register. Every input, clocks included, was timed with a ``sg13g2_buf_4`` driver, every output with a 20 fF load, every clock with 0.25 ns of setup and 0.05 ns of hold uncertainty, and cells and nets with a 5% derate.

Port budgets count from the mean arrival of the clock at the block's port registers, not from the clock pin. The chip's tree must therefore be balanced to those registers, and the chip's skew between its own interface registers and that mean has to fit in the chip's side of each budget. Sign-off holds the port registers near the mean (within 0.5 ns for core_clk, 0.6 ns for reg_clk and 1.2 ns for the test phases). The table gives the mean arrival after the clock pin and the spread of the port registers about it.

=============== ========================== ========================== ========
clock           mean arrival (S7), ns      port-register skew (S7),   limit,
                slow, typical, fast        ns, slow, typical, fast    ns
=============== ========================== ========================== ========
core_clk        2.150, 1.379, 0.932        0.148, 0.103, 0.074        0.5
reg_clk         0.780, 0.488, 0.325        0.004, 0.003, 0.003        0.6
test_clk        2.398, 1.487, 1.003
test_phase0     2.447, 1.569, 1.058        0.104, 0.056, 0.036        1.2
test_phase1     2.322, 1.472, 0.990        0.111, 0.068, 0.046        1.2
test_phase2     2.351, 1.508, 1.018        0.099, 0.068, 0.060        1.2
test_phase3     2.365, 1.514, 1.024        0.574, 0.402, 0.281        1.2
=============== ========================== ========================== ========

The test phases are those of shift, and capture gave the same figures. The timing views carry each clock's insertion delay as well, at nominal parasitics (see Timing views).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, one for each clock domain. Each is synchronized inside on its own clock, so it must stay low for at least three cycles of its clock while that clock runs. doc/interface.rst gives what each reset does. For the chip this means:

- A core reset alone withdraws an offered ``ref_valid`` without a transfer. The reference memory system must be reset with the block, or accept that the offer is withdrawn and that the pair's remaining words never come.
- After a core reset the block is disabled. Software enables it, and the encoder must start again with the first pair of a picture.
- The register master should be reset together with ``reg_rst_n``, or drop ``reg_req`` before the reset ends. A request still high when the reset ends starts a new access.
- Either domain can be reset while the other runs. An access that meets a core reset waits and completes after it.
- At power-up both resets must be asserted, and ``core_rst_n`` must rise no earlier than two reg_clk cycles plus three core_clk cycles after ``reg_rst_n`` falls. The core's request synchronizer and acknowledge have no reset, and the register side's request is cleared only by the register reset, two reg_clk edges after ``reg_rst_n`` falls. A core reset that ends sooner can meet a request left from power-up, and the core then performs a write with undefined address and data.

In functional mode each reset pin reaches only the first stage of its synchronizer, under a bound of 4.0 ns with no hold check. In shift and capture the resets bypass their synchronizers and act directly from their pins, and the tester drives them on test_clk with the 4.0 ns test budget.

======================================================= ============ =====================
check                                                   slack        mode and corner (S7)
======================================================= ============ =====================
reset pins to their synchronizers, 4.0 ns bound         +2.922 ns    func, slow
recovery, synchronized resets                           +4.142 ns    func, slow
removal, synchronized resets                            +0.310 ns    func, fast
recovery, reset pins in test modes                      +2.156 ns    shift and capture, slow
removal, reset pins in test modes                       +0.117 ns    shift and capture, fast
======================================================= ============ =====================

Port budgets
------------

A budget is the time given to the logic outside the block, counted from the mean clock arrival above. The minimum delay of every port is 0, so hold is checked against an outside register that changes right after the edge. The data and register port budgets are the specification's, and the others are derived in doc/constraints.rst. All of them stand in ``signoff/kiowa_dbf.limits.toml`` and ``signoff/kiowa_dbf.toml``. The last two columns give the slack that S7 left inside the block at each group's worst port, read from its list of timing endpoints.

======================================================== ============= ======= ======= ============= ============ ============
ports                                                    clock         input   output  source        setup, slow  hold, fast
                                                                       (ns)    (ns)                  (S7)         (S7)
======================================================== ============= ======= ======= ============= ============ ============
``pred_valid``, ``pred_data``, ``pred_residual``         core_clk      3.75            specification +0.823 ns    +0.166 ns
``decision_valid``, ``decision_data``                    core_clk      3.3             specification +2.469 ns    +0.139 ns
``return_valid``, ``return_data``                        core_clk              3.0     specification +3.936 ns    +0.175 ns
``ref_valid``, ``ref_addr``, ``ref_data``                core_clk              4.2     specification +1.824 ns    +0.155 ns
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  reg_clk       8.0             specification +7.273 ns    +0.152 ns
``reg_ack``, ``reg_rdata``                               reg_clk               8.0     specification +10.354 ns   +0.390 ns
``pred_ready``, ``decision_ready``                       core_clk              5.0     derived       +1.491 ns    +0.392 ns
``ref_ready``                                            core_clk      4.2             derived       +0.596 ns    +0.255 ns
``scan_in``, ``scan_out`` in func                        core_clk      4.0     4.0     derived       +0.866 ns    +0.172 ns
functional ports in shift and capture                    test_clk      4.0     4.0     derived       +0.539 ns    +0.106 ns
``scan_in``, ``scan_out`` in shift and capture           group phase   4.0     4.0     derived       +33.421 ns   +0.178 ns
======================================================== ============= ======= ======= ============= ============ ============

The slack columns are functional mode at the slow and fast corners, except for the last two rows, which are the worst of shift and capture. In those modes the scan ports of chains ``4g`` to ``4g+3`` count from group ``g``'s phase. The worst port hold of all is ``decision_valid`` in shift and capture at the fast corner (+0.106 ns), and the block's worst hold in S7 lies inside it (see below). In the test modes ``reg_req`` has the worst port setup (+0.539 ns at slow), which is also the worst setup of shift and capture in S7.

``core_rst_n`` and ``reg_rst_n`` have no budget in functional mode, only the 4.0 ns bound of Resets. In shift and capture they get the same 4.0 ns against test_clk as the functional ports, and their slack is in Resets. The crossing between ``core_clk`` and ``reg_clk`` is bounded inside the block and needs nothing from the chip.

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip will time the block flat, from our netlist and parasitics. Hold inside a block has been seen to read 4 to 6 ps worse in flat timing at a top than in the block alone (``signoff help closing``). We therefore keep a margin above zero at every hold check inside the block, and the figures of S7 leave more than 50 ps beyond that effect. The hand-off netlist and SPEF read +0.046 ns at worst (Checks).

========================================================= ============ =============================================
item                                                      value        where
========================================================= ============ =============================================
hold margin of the flow's own repair                      0.1 ns       ``HOLD_SLACK_MARGIN``, flow/config.mk
hold margin of the timing ECO                             0.03 ns      ``ECO_MARGINS`` in the Makefile
hold margin of the timing ECO on paths from input ports   0.15 ns      ``ECO_MARGINS`` in the Makefile
setup margin of the timing ECO                            0.1 ns       ``ECO_MARGINS`` in the Makefile
worst hold inside the block, func, fast                   +0.058 ns    S7, ``u_filter.g_lane[0].u_lane.stage_p[5]``
worst hold inside the block, shift, fast                  +0.078 ns    S7, ``u_recon.recon_data[57]``
worst hold inside the block, capture, fast                +0.066 ns    S7, ``u_filter.g_lane[0].u_lane.stage_p[5]``
worst hold from an input port, shift and capture, fast    +0.106 ns    S7, ``decision_valid``
worst hold at an output port, shift and capture, fast     +0.144 ns    S7, ``reg_ack``
========================================================= ============ =============================================

Paths from input ports get the wider ECO margin because the ECO's session reads their hold about 0.1 ns better than sign-off does (``flow/scripts/eco_timing.tcl``). Hold at the ports also depends on the chip's own drivers and clock arrival, which the chip times itself.

Modes
-----

The mode is set by two static pins, which change only while test_clk is stopped:

========= ============== ============
mode      ``test_mode``  ``scan_en``
========= ============== ============
func      0              0
shift     1              1
capture   1              0
========= ============== ============

In functional use both pins are tied low and test_clk is held still.

Scan
----

The block has sixteen scan chains, ``scan_in[k]`` to ``scan_out[k]``, in four phase groups. Chains ``4g`` to ``4g+3`` belong to group ``g``, and the register domain's flops are in group 3. The block divides test_clk into the four phases itself, so the tester drives one test_clk. A slot counter, cleared while ``test_mode`` is low, counts every test_clk pulse after ``test_mode`` rises. In shift, group ``g`` is clocked on the pulses where the count modulo four is ``g``, so each chain shifts at 25 MHz. In capture, every group and the register domain are clocked on the pulses where it is 0.

=================================================== =================================================
item                                                run 72
=================================================== =================================================
chains of groups 0, 1, 2 and 3                      0 to 3, 4 to 7, 8 to 11, 12 to 15
flops per chain                                     798 or 799, 12,777 in all
test_clk pulses for a full load                     3,196 (four for each flop of the longest chain),
                                                    31.96 us at 10 ns
skew within a shift group, limit 0.6 ns             0.246 to 0.358 ns slow, 0.104 to 0.156 ns fast
scan flush, our own bench                           every chain as long as the chain file says, every
                                                    bit back after 895 shifts
=================================================== =================================================

The tester sequence, as our scan benches run it:

#. Hold test_clk low, with ``test_mode`` and ``scan_en`` low and both resets high.
#. Raise ``test_mode`` and ``scan_en`` with test_clk stopped. Our benches leave at least 20 ns on each side of a mode change.
#. Shift with test_clk at up to 100 MHz. Pulse ``n`` (counted from 0) shifts group ``n mod 4``. The tester drives ``scan_in`` and strobes ``scan_out`` of group ``g``'s chains only around that group's pulses, with the 4.0 ns budgets of Port budgets counted from the group's phase.
#. Stop test_clk low and drop ``scan_en``, keeping ``test_mode`` high.
#. Give four capture pulses. Exactly one of them has a count that is a multiple of four, and every group captures on it, whatever the shift length. The tester must count pulses from the rise of ``test_mode`` to know which one it is, and drives and strobes the functional ports and resets on test_clk.
#. Stop test_clk, raise ``scan_en`` and shift the result out while the next pattern goes in.
#. To leave test, stop test_clk and drop ``test_mode`` and ``scan_en``.

Both resets stay high through shift, because in test modes they act directly on the flops. The group muxes select the test phases while ``test_mode`` is high, and our flush bench keeps the functional clocks running through the shift to show that they do not reach the chains.

The hand-off gives the chains in ``kiowa_dbf_scan_chains.txt``. Each chain has a header line with its number, group, length and ports, followed by its flops from ``scan_in`` to ``scan_out``. ``kiowa_dbf_scan.txt`` gives the tester the chains, their groups and the sequence above. The project generates no test patterns and has not measured fault coverage.

SRAMs
-----

The twelve macros are the kit's single-port SRAMs, eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and four ``RM_IHPSG13_1P_256x64_c2_bm_bist``. The wrappers (``rtl/dbf_sram_256x64.sv``, ``rtl/dbf_sram_512x64.sv``) drive the functional port and tie the BIST port and the delay select to constants. Each tied pin has a tie cell of its own, which ``flow/scripts/pin_ties.tcl`` places beside the pin, 22 um out from the macro's pin edge, so that no tie net crosses a channel mouth.

================================================ ======== ====================== ==============================
pin                                              tied to  bits                   macros
================================================ ======== ====================== ==============================
``A_BIST_EN``, ``A_BIST_CLK``                    0        1 each                 all twelve
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``   0        1 each                 all twelve
``A_BIST_ADDR``                                  0        8 (256x64), 9 (512x64) all twelve
``A_BIST_DIN``, ``A_BIST_BM``                    0        64 each                all twelve
``A_DLY``                                        1        1                      all twelve
``A_BM``                                         1        64                     all but the two staging macros
================================================ ======== ====================== ==============================

The staging macros take the write mask of the left-edge write-backs on ``A_BM``. In run 72 the netlist holds 207 such tie cells at each 512x64 macro, 206 at each pair buffer and 142 at each staging macro, 2,352 in all, none shared, and the flow moved all 2,352 beside their pins.

``A_MEN`` is the wrapper's enable with ``test_mode`` low, so every macro is disabled in shift and capture. Scan does not test the macros, and no memory test is offered at the block's pins.

Hand-off views
--------------

``make handoff`` writes the files below into ``build/handoff`` from the final routed database, one layout session for each corner and each mode, and then opens every view again in a fresh session to check it. Every file is of one layout, so a chip must take them together and from the same run.

================================ ========================================================== ===================
file                             contents                                                   corner or mode
================================ ========================================================== ===================
``kiowa_dbf.gds``                the block with the SRAM macros merged in, a copy of the    all
                                 flow's final GDS
``kiowa_dbf.lef``                abstract with pins, supply pins, obstructions and the L    all
                                 on the overlap layer
``kiowa_dbf_slow.lib``           timing view                                                slow, func
``kiowa_dbf_typ.lib``            timing view                                                typical, func
``kiowa_dbf_fast.lib``           timing view                                                fast, func
``kiowa_dbf.v``                  flat routed netlist without fill cells                     all
``kiowa_dbf_nominal.spef``       parasitics of every routed net, at nominal RC              nominal RC
``kiowa_dbf_func.sdc``           constraints of one mode, standing alone                    func
``kiowa_dbf_shift.sdc``          as above                                                   shift
``kiowa_dbf_capture.sdc``        as above                                                   capture
``kiowa_dbf_pins.csv``           every signal pin, edge by edge in order, with side,        all
                                 layer and position
``kiowa_dbf_scan_chains.txt``    order, length and phase group of every chain, a copy of    shift
                                 the layout's chain file
``kiowa_dbf_scan.txt``           mode settings, phase pulses and the mode change order,     shift and capture
                                 and each chain's group, phase, ports, length and flops
                                 in shift order, traced through the hand-off netlist
``timing/``                      sign-off's setup and hold reports of the same layout,      every mode and
                                 copied, one pair of files for each mode and corner         corner
                                 (``func_slow_1p08V_125C_setup.rpt`` and so on), and
                                 ``summary.txt`` with the worst setup, hold, recovery and
                                 removal slack of each mode and corner by clock
``ir/``                          ``functional.txt``, sign-off's static drop per rail with   func, shift
                                 its taps and worst nodes, and ``shift.txt``, the same
                                 from our own shift IR check
``kiowa_dbf_spare_cells.txt``    the layout's spare cell list, copied; only the 135 MHz     all
                                 grade has one
================================ ========================================================== ===================

The timing and IR reports are not made again for the hand-off. They are copied from the sign-off run of the same layout and from our shift IR check, and the step fails on a missing report, on a sign-off that read another DEF or GDS, and on a shift IR check of another DEF or with sources away from the database's taps. ``logs/`` holds the log of every session and the port slack lists that the checks compare. The corners are those of the platform's Liberty: slow at 1.08 V and 125 C, typical at 1.2 V and 25 C, and fast at 1.32 V, with the cells at -40 C and the SRAMs at -55 C.

The 135 MHz grade (release 1.2) is handed off by ``make grade-handoff`` into ``build/grade/handoff``, which ``make handoff`` runs after the two releases. The same scripts write and check its views from its own mode constraints in ``flow/grade/sdc``, with core_clk at 7.407 ns in the Liberty check's probe, from its sign-off folder ``build/signoff/grade`` and from its shift IR check in ``build/grade/checks/ir``. The grade's layout must list its spare cells, and its hand-off stops when ``spare_cells.txt`` is missing or empty in the layout's folder.

In run 72's final GDS, of which ``kiowa_dbf.gds`` is a copy, the notch holds no shape on any layer but the block's boundary rectangle (layer 189/4), which covers the whole bounding box. We read this once with KLayout, and ``make handoff`` does not check it.

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of the die's bounding box, 3,100 um x 2,060 um. In the database the notch is blocked on every layer, TopMetal2 included, to keep our own placer and router out of it, and the tool's abstract would carry those blockages over. The abstract is therefore written with the notch blockages taken off and the L obstructed in their place:

- Metal1 to TopMetal1 are obstructed over the whole L, so the chip routes nothing across the block on the layers it uses.
- The L is also drawn on the ``OVERLAP`` layer, so that the chip's placer can place the intra predictor in the notch.
- The notch has no obstruction and no pin shape on any layer, and TopMetal2 has none anywhere.

The pins overlap the obstruction of their own layer, as in the tool's own abstracts. The ten supply pins are the TopMetal1 shapes of the Supply section, five for each rail, and the chip can join them from TopMetal2 with ``add_pdn_connect``. Every signal pin with a wire inside carries its antenna areas. The seven unread inputs (``decision_data[59]`` to ``[63]``, ``reg_addr[0]`` and ``[1]``) have none.

Timing views
~~~~~~~~~~~~

Each Liberty view holds the block as one cell, timed in the functional mode on the routed netlist with the nominal parasitics. Its arcs are the setup and hold of each input, the clock-to-output of each output, the clock tree's insertion delay and the minimum period and pulse width of each clock.

The views are written from ``flow/sdc/handoff.sdc``, and the grade's from ``flow/grade/sdc/handoff.sdc``. It holds the clocks and case analysis of ``func.sdc`` and its port budgets and exceptions, but no driving cell, load, derate or uncertainty, which the chip applies to the views itself. On run 33 a slow view written with a driving cell in its constraints came out byte for byte the same as the one without, and this was not tried again on run 72. Each corner is written in a session of its own, because with several corners loaded the fast view takes the slow corner's clock-to-output, which would hide hold misses at the top. A scan input's arcs are related to the clock of the flop it feeds. In run 72's views ``scan_in[13]`` is therefore related to ``reg_clk``, because chain 13 begins on a register-domain flop, and the other fifteen scan inputs to ``core_clk``.

The insertion delays of a rising clock in the views of run 72, at the smallest input slew, are these:

========= ========================== ========================== ==========================
corner    ``core_clk``, min to max   ``reg_clk``, min to max    ``test_clk``
========= ========================== ========================== ==========================
slow      1.399 to 2.155 ns          0.719 to 0.726 ns          2.264 ns
typical   0.920 to 1.389 ns          0.455 to 0.459 ns          1.412 ns
fast      0.632 to 0.943 ns          0.307 to 0.309 ns          0.961 ns
========= ========================== ========================== ==========================

Netlist, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist is flat and holds every logic cell, the clock tree, the repair buffers, the tie cells, the 48 antenna diodes of run 72 and the twelve SRAMs, without fill cells or supply connections. It is the scan-inserted netlist, with the chains stitched.

The platform's extraction rules hold a single model, so there is one SPEF, at nominal RC, and the timing views of all three corners are made with it. Sign-off extracts its own parasitics and does not read this file. In run 72's file the check found one driver without parasitics, and that driver has no load.

The mode SDCs in ``flow/sdc`` source their parts and the sign-off procedure that places each port budget at the mean clock arrival. A hand-off SDC is therefore written out by ``write_sdc`` after the mode's file has been read on the routed database behind the built tree, with all three corners loaded. The procedure's reference pins are written as they were resolved, and the files need nothing else. The comments that give each exception's reason stay in the mode files. Each hand-off SDC keeps the block's driving cells, loads, derates and uncertainty, so that it times the block as sign-off does.

Checks
~~~~~~

Every view is opened again in a fresh session after it is written. A check fails on a missing view, a crash or a fault.

===================== ===========================================================================================
view                  check
===================== ===========================================================================================
LEF                   read alone with the technology LEF; the L obstructed on the overlap layer and on Metal1 to
                      TopMetal1, no obstruction or pin in the notch, none on TopMetal2, five TopMetal1 shapes for
                      each supply
Liberty               the three views read as three corners, with one clock, one input and one output of the
                      block; the clock-to-output of ``return_valid`` must be shortest at fast and longest at slow
netlist and SPEF      the netlist linked from Liberty, the SPEF read onto it; every driver with a load must have
                      parasitics
SDC                   each mode's file read alone onto the netlist and SPEF; it must source nothing, and every
                      port must have the setup and hold slack that the mode's own file gave on the database
Liberty arcs          each corner's view against the hand-off netlist and SPEF at that corner, timed from
                      ``handoff.sdc``; every clocked input's setup and hold at zero slew, referred to the clock
                      pin (for a scan input, that of the flop it feeds), must lie within 5 ps of the view's arc
pin order file        every signal pin of the abstract in the file, on its side, in order and at its place
scan description      the chains traced again through the hand-off netlist in shift order, and the mode
                      settings and phases read again from the hand-off SDCs
sign-off reports      the sign-off run read this layout's DEF and GDS and has setup and hold reports of every
                      mode at the slow and fast corners; the shift IR check read this DEF, and its sources are
                      the database's taps
===================== ===========================================================================================

``scripts/test_handoff_checks.sh`` puts one fault into a copy of the views for each check, and each check must fail on it:

- an obstruction in the notch, and one on TopMetal2,
- the slow view under the fast one's name,
- a net taken out of the SPEF,
- the reference pins taken out of the func SDC, and a ``source`` line added to it,
- ``pred_valid``'s setup in the slow view raised by 0.456 ns, as in a view of another layout,
- two neighbouring west pins swapped in the pin order file, and ``return_data[7]`` left out of it,
- two flops of chain 5 swapped in the scan description, and chain 4 given the phase of group 0,
- a sign-off folder with a report missing, and a sign-off of another DEF,
- a VDD tap moved 10 um in the list that feeds the IR reports,
- for the grade alone, a layout folder without its spare cell list.

On run 72's views every check passed and each of the 14 faults was caught. The Liberty check read these arcs:

========= ================================= ==============================
corner    ``core_clk`` to ``return_valid``  ``pred_valid`` setup
========= ================================= ==============================
slow      2.641 ns                          0.901 ns
typical   1.695 ns                          0.534 ns
fast      1.149 ns                          0.323 ns
========= ================================= ==============================

The planted fault's 0.456 ns is the difference between a view of run 31 (1.353 ns at slow) and one of run 33 (0.897 ns), both right for their own layouts. On run 72 it put 1.357 ns into the view against 0.901 ns on the netlist. The arc check read the same 0.901, 0.534 and 0.323 ns on the flat netlist of run 72, and all 524 setup and hold arcs of each corner agreed within 5 ps, every difference under 0.05 ps.

The SDC check times the hand-off netlist with the nominal SPEF at all three corners, where S7 used its own parasitics for each corner:

========= ========= ================================ ================================
mode      corner    hand-off views (run 72), worst   S7, worst setup and hold
                    setup and hold
========= ========= ================================ ================================
func      slow      +0.544 and +0.126 ns             +0.363 and +0.186 ns
func      typical   +1.926 and +0.091 ns             +1.880 and +0.123 ns
func      fast      +2.380 and +0.046 ns             +2.485 and +0.058 ns
shift     slow      +0.606 and +0.095 ns             +0.539 and +0.284 ns
shift     typical   +2.526 and +0.099 ns             +2.559 and +0.169 ns
shift     fast      +3.636 and +0.052 ns             +3.704 and +0.078 ns
capture   slow      +0.606 and +0.095 ns             +0.539 and +0.237 ns
capture   typical   +2.526 and +0.099 ns             +2.559 and +0.136 ns
capture   fast      +3.636 and +0.052 ns             +3.704 and +0.066 ns
========= ========= ================================ ================================

Hold reads worse on the hand-off files than in S7 at every mode and corner, by up to 0.19 ns (shift, slow), and the worst, +0.046 ns (func, fast), is below S7's worst hold of +0.058 ns. We have not traced these differences. The views have not yet been read by a chip flow.

What the views leave out
------------------------

- Shift and capture have no Liberty view. ``test_mode`` and ``scan_en`` have no arcs and must be tied low in functional use. The test modes are timed flat, with the netlist, the SPEF and the shift and capture SDCs.
- There is no SPEF for the slow or fast corner. Sign-off scales the capacitance of the one extraction model by 1.12 at slow and 0.88 at fast, and the views and the hand-off SPEF stay at nominal RC. At the slow corner the hand-off netlist and SPEF read func setup 0.181 ns better than S7 did, and func hold at fast 0.012 ns worse (Checks).
- The Liberty views leave out register-to-register paths inside the block, which sign-off times, and the bounds of the clock crossing between ``core_clk`` and ``reg_clk``, because the tool leaves out exceptions with ``-to`` or ``-through``.
- ``core_rst_n`` and ``reg_rst_n`` come out of the views with a setup check against their clock, where the block bounds them by ``set_max_delay`` only. The chip should time them as asynchronous inputs.
- Every figure on an SRAM path rests on the kit's views of the macros: their Liberty at each corner (the fast one at -55 C where the cells are at -40 C), their LEF and their GDS. Sign-off's DRC and LVS treat the macros as black boxes. The worst functional hold at an SRAM pin in S7 (+0.066 ns, fast) ends at an address pin, and the SRAM reads into their capture rows are timed from the kit's clock-to-output tables.
- Sign-off's DRC ran the kit's main rules without the extra ones, and density was not checked (S7 and S8). The extra rules ran apart on the final GDS of each release and found no marker: release 1.0's run 72 (``make drc-extra``, after release 1.2), release 1.1's run 82 and release 1.2's runs 97 and 103. Density was checked in none of them.
- The IR figures are static, and S7 judged only the worst drop of each rail. Dynamic drop and decap are not analysed, and our shift analysis gives no toggles to nets that stay unknown in the flush, mainly the SRAM outputs and their cones.
- The functional power of S7 comes from an activity run without cell delays, so glitch power is left out.
- The abstract obstructs Metal1 to TopMetal1 over the whole L and carries no finer blockage, so the chip can route over the block only on TopMetal2.
