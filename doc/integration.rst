Kiowa-DBF integration notes
===========================

Kiowa-DBF is a hard block with an L-shaped outline. Its northeast notch belongs to the intra predictor, which takes the unfiltered return from pins on the notch's inner edges. The block is fed from the west by the encoder's prediction, residual and decision streams, writes reference memory from the south, and has its register port, clocks, resets and scan pins on the north. There is one per chip. Ports and registers are specified in doc/interface.rst, and the design in doc/specification.rst.

These notes give what chip integration needs to place, supply, clock, reset and test the block. Figures marked as derived come from the specification's estimates and will be replaced by the hand-off run's figures.

Outline
-------

- The die is the bounding box of the L. The notch is the northeast corner, 35% of the box width by 40% of its height.
- The block has no row, cell, wire, pin shape or fill in the notch, on any layer, so the intra predictor can be placed there.
- The box is 3,100 um x 2,060 um, with the core 10 um inside it, and the notch is 1,085 um x 824 um, from (2,015, 1,236) to the northeast corner. The specification derives these sizes from the synthesis. The RTL was frozen at commit f6b9ea1 with this outline, and the final layout (run 33) keeps it.
- The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. TopMetal2 is left to the chip.

The L shape must reach the chip floorplan as well as the bounding box, so that the notch is free for the intra predictor. The abstract carries it on the overlap layer and leaves the notch unobstructed, as described under Hand-off views.

Pins
----

============================ ===================================================================== ======
side                         ports                                                                 pins
============================ ===================================================================== ======
west                         ``pred_*`` (138), then ``decision_*`` (66) to the north               204
notch inner edges            ``return_valid``, ``return_data`` (65)                                65
south                        ``ref_*`` (98)                                                        98
north                        register port (83), clocks and resets (4), test (35)                  122
============================ ===================================================================== ======

Along each side the ports of one interface are kept together, in this order:

- West, from south to north: ``pred_valid``, ``pred_ready``, ``pred_data[0]`` to ``[63]``, ``pred_residual[0]`` to ``[71]``, then a gap, then ``decision_valid``, ``decision_ready``, ``decision_data[0]`` to ``[63]``.
- Notch: ``return_valid`` and the low half of ``return_data`` on the notch's west edge, going north from its inner corner, and the high half on its south edge, going east from the corner.
- South, from west to east: ``ref_valid``, ``ref_ready``, ``ref_addr``, ``ref_data``, each in bit order.
- North, from west to east: the register port, then ``reg_clk``, ``reg_rst_n``, ``core_clk``, ``core_rst_n``, then ``test_clk``, ``test_mode``, ``scan_en`` and each chain's ``scan_in[k]`` beside its ``scan_out[k]``.

The exact positions and layers are in the pin-order file of the hand-off, which is written from the placed design and is authoritative. The west and notch orders above are the ones the encoder and the intra predictor should route to.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. The chip grid on TopMetal2 feeds each rail through five taps, two on the west side, two on the south side and one at the notch corner.

Our supply pins are TopMetal1 shapes, 20 um long on a 10 um grid strap of their net, under those taps. They are the only sources the block's IR analysis uses, and the chip places its TopMetal2 and TopVia2 over them. The floorplan script puts them:

- On the west side, 40 um in from the edge, at 30% and 75% of the height.
- On the south side, 60 um in from the edge, at 25% and 55% of the width.
- At the notch corner, 40 um west and 40 um south of it.

Each pin lies on the nearest strap of its net, so the VDD and VSS pins of one tap are on neighbouring straps. The LEF of the hand-off gives their exact shapes.

The block's limit is a static drop of 2% of the typical supply (24 mV) at 1.25 times its power, measured from its supply pins. The drop in the chip grid down to the taps adds to it and must be budgeted by the chip, out of the chip's own share. The first estimate of functional power was 50 mW, about 42 mA per rail. The block has grown since, and the functional figure waits for the sign-off power run. Shift power on a final layout of our own was 45.3 mW.

Clocks
------

============ ========== ============================================ ==============
clock        frequency  relation                                     pin side
============ ========== ============================================ ==============
core_clk     120 MHz    functional clock of every data port          north
reg_clk      50 MHz     asynchronous to core_clk, register port      north
test_clk     100 MHz    shift and capture only, divided inside       north
============ ========== ============================================ ==============

The block has no clock output and needs no relation between core_clk and reg_clk. Every output leaves a register. Port budgets count from the mean arrival of the clock at the block's port registers, not from the clock pin, so the chip's tree must balance to those registers. The insertion delay of each clock is in the hand-off timing views.

doc/constraints.rst lists every port budget, with the input drivers and output loads that the block was timed with.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low, one for each clock domain. Each is synchronized inside on its own clock, so it must stay low for at least three cycles of its clock while that clock runs. doc/interface.rst gives what each reset does. For the chip this means:

- A core reset alone withdraws an offered ``ref_valid`` without a transfer. The reference memory system must be reset with the block, or accept that the offer is withdrawn and that the pair's remaining words never come.
- After a core reset the block is disabled. Software enables it, and the encoder must start again with the first pair of a picture.
- The register master should be reset together with ``reg_rst_n``, or drop ``reg_req`` before the reset ends. A request still high when the reset ends starts a new access.
- Either domain can be reset while the other runs. An access that meets a core reset waits and completes after it.

In test modes the resets bypass their synchronizers and act directly from their pins.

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

The block has sixteen scan chains, ``scan_in[k]`` to ``scan_out[k]``, in four phase groups. Chains ``4g`` to ``4g+3`` belong to group ``g``. The block divides test_clk into four phases itself. After ``test_mode`` rises, group g shifts on the g-th of every four test_clk pulses (counting from 0), so each chain shifts at 25 MHz. In capture every group takes the pulse of phase 0. A chain's ``scan_in`` and ``scan_out`` are therefore sampled and changed only on its group's pulses, and their budgets count from that group's phase. The tester drives and strobes the other ports on test_clk. doc/constraints.rst gives the test-mode budgets.

The SRAMs are disabled in both test modes and are not tested through scan. Their BIST ports are tied off inside the block, so no memory test is offered at the block's pins.

The order of the flops in each chain and each chain's length are written with the scan-inserted netlist.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the final routed database, one layout session for each corner and each mode, and then opens every view again in a fresh session to check it. Every view is of one layout, so a chip must take them together and from the same run.

================================ ================================================== ======================================== ===================
file                             contents                                           made by                                  corner or mode
================================ ================================================== ======================================== ===================
``kiowa_dbf.gds``                the block with the SRAM macros merged in           copy of the flow's final GDS             all
``kiowa_dbf.lef``                abstract with pins, supply pins, obstructions      ``write_abstract_lef`` on the L outline  all
                                 and the L on the overlap layer
``kiowa_dbf_slow.lib``           timing view                                        ``write_timing_model``                   slow, func
``kiowa_dbf_typ.lib``            timing view                                        ``write_timing_model``                   typical, func
``kiowa_dbf_fast.lib``           timing view                                        ``write_timing_model``                   fast, func
``kiowa_dbf.v``                  flat routed netlist                                ``write_verilog`` without fill cells     all
``kiowa_dbf_nominal.spef``       parasitics of every routed net                     extraction with the platform's rules     nominal RC
``kiowa_dbf_func.sdc``           constraints of one mode, standing alone            ``write_sdc`` after the mode's own SDC   func
``kiowa_dbf_shift.sdc``          as above                                           as above                                 shift
``kiowa_dbf_capture.sdc``        as above                                           as above                                 capture
``kiowa_dbf_scan_chains.txt``    order, length and phase group of every chain       copy of the layout's chain file          shift
================================ ================================================== ======================================== ===================

The corners are those of the platform's Liberty: slow at 1.08 V and 125 C, typical at 1.2 V and 25 C, and fast at 1.32 V, with the cells at -40 C and the SRAMs at -55 C. The pin-order file is written by ``make check-pins`` and the timing and IR reports by sign-off. Neither is copied into the hand-off folder.

In run 31's GDS the notch holds no shape but the block's boundary rectangle (layer 189/4), which covers the whole bounding box. We read this once with KLayout, and ``make handoff`` does not check it.

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of the die's bounding box, 3,100 um x 2,060 um. In the database the notch is blocked on every layer, TopMetal2 included, to keep our own placer and router out of it, and the tool's abstract would carry those blockages over. The abstract is therefore written with the notch blockages taken off and the L obstructed in their place:

- Metal1 to TopMetal1 are obstructed over the whole L, so the chip routes nothing across the block on the layers it uses.
- The L is also drawn on the ``OVERLAP`` layer, so that the chip's placer can place the intra predictor in the notch.
- The notch has no obstruction and no pin shape on any layer, and TopMetal2 has none anywhere.

The pins overlap the obstruction of their own layer, as in the tool's own abstracts. The ten supply pins are the TopMetal1 shapes of the Supply section, five for each rail, and the chip can join them from TopMetal2 with ``add_pdn_connect``. The notch pins lie on the notch's inner edges, inside the L.

Timing views
~~~~~~~~~~~~

Each Liberty view holds the block as one cell, timed in the functional mode on the routed netlist with the nominal parasitics. Its arcs are the setup and hold of each input, the clock-to-output of each output, the clock tree's insertion delay and the minimum period and pulse width of each clock.

The views are written from ``flow/sdc/handoff.sdc``. It holds the clocks and case analysis of ``func.sdc`` and its port budgets and exceptions, but no driving cell, load, derate or uncertainty. A driving cell would be counted into every arc, and the chip applies its own drivers, derates and uncertainty to the views. Each corner is written in a session of its own, because with several corners loaded the fast view takes the slow corner's clock-to-output, which would hide hold misses at the top.

The views leave out:

- Shift and capture. ``test_mode`` and ``scan_en`` have no arcs and must be tied low in functional use. The test modes are timed flat, with the netlist, the SPEF and the shift and capture SDCs.
- Register-to-register paths inside the block, which sign-off times.
- The bounds of the clock crossing between ``core_clk`` and ``reg_clk``, which lie inside the block. The tool leaves out exceptions with ``-to``.
- The reset inputs' bound. ``core_rst_n`` and ``reg_rst_n`` come out with a setup check against their clock, where the block bounds them by ``set_max_delay`` only. The chip should time them as asynchronous inputs.

Netlist, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist is flat and holds every logic cell, the clock tree, the repair buffers, the tie cells, the 27 antenna diodes and the twelve SRAMs, without fill cells or supply connections. It is the scan-inserted netlist, with the chains stitched.

The platform's extraction rules hold a single model, so there is one SPEF, at nominal RC, and the timing views of all three corners are made with it. Sign-off extracts its own parasitics and does not read this file. One net in the file has no parasitics, the unread bit 63 of an SRAM output, because it has no wire.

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
===================== ===========================================================================================

``scripts/test_handoff_checks.sh`` puts one fault into a copy of the views for each check (an obstruction in the notch, one on TopMetal2, the slow view under the fast one's name, a net taken out of the SPEF, the reference pins taken out of the func SDC, and a ``source`` line), and each check must fail on it. All six were caught on run 31's views.

On run 31's layout every check passed. The Liberty check read these arcs:

========= ================================= ==============================
corner    ``core_clk`` to ``return_valid``  ``pred_valid`` setup
========= ================================= ==============================
slow      3.060 ns                          1.353 ns
typical   1.974 ns                          0.815 ns
fast      1.330 ns                          0.532 ns
========= ================================= ==============================

The insertion delays in the views of run 31, at the smallest input slew, are these:

========= ========================== ========================== ==========================
corner    ``core_clk``, min to max   ``reg_clk``, min to max    ``test_clk``
========= ========================== ========================== ==========================
slow      1.306 to 2.306 ns          0.737 to 0.746 ns          2.204 ns
typical   0.851 to 1.494 ns          0.469 to 0.473 ns          1.372 ns
fast      0.589 to 1.029 ns          0.316 to 0.318 ns          0.932 ns
========= ========================== ========================== ==========================

In run 31, 32 nets at the scan ports are named with escaped brackets in the SPEF, which the netlist spells otherwise. Our timer finds them by their pins, but a timer that matches nets by name leaves them without parasitics. The layouts after run 31 name these nets without brackets.

``make handoff`` ran again on run 33, the signed-off layout, and every check passed, each of the six faults was caught, and the SPEF had no net without parasitics but one unloaded SRAM output bit. Its Liberty check read ``core_clk`` to ``return_valid`` as 3.095, 1.992 and 1.346 ns and ``pred_valid`` setup as 0.897, 0.535 and 0.311 ns (slow, typical, fast). We have not traced why the setup times are smaller than run 31's. The views have not yet been read by a chip flow.
