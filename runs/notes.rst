Notes
=====

RTL freeze and outline
----------------------

The RTL is frozen at commit f6b9ea1, and the sign-off's lock holds ``rtl/`` as released. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit. None has been made: release 1.1's change is the patch eco/rtl.patch, applied to a copy, and the 135 MHz grade closed without a patch of its own.

All 65 return pins stand on the notch's west edge (channel_overflow.rst, Arrangement), which changed the pin order handed over with the outline at freeze. Releases 1.1 and 1.2 keep every pin and the outline (frozen checks of S13 and S25). The hand-off views give the outline to chip integration as an abstract that obstructs the L and leaves the notch and TopMetal2 free (doc/integration.rst, Abstract).

Build targets and folders
-------------------------

At release 1.2, ``make signoff`` rebuilds everything from the RTL to the three routed GDS files, release 1.0's with its timing ECO, release 1.1's ECO on it and the 135 MHz grade's new layout, and runs the whole sign-off and the project's own checks on each: signoff/kiowa_dbf.toml into ``build/signoff/full``, signoff/kiowa_dbf-eco1.toml into ``build/signoff/eco1`` and signoff/kiowa_dbf_135.toml into ``build/signoff/grade``. ``make grade-layout`` builds the grade alone into ``build/grade``, and ``make grade-signoff`` signs it off. ``make handoff`` writes the views of release 1.0 into ``build/handoff``, of release 1.1 into ``build/eco/handoff`` and of the grade, with its spare cell list, into ``build/grade/handoff``, each from its own sign-off folder and constraints (doc/integration.rst, Hand-off views). ``make drc-extra``, ``make eco-drc-extra`` and ``make grade-drc-extra`` run the kit's DRC with its extra rules and doubled time-outs on the GDS of releases 1.0, 1.1 and 1.2, which takes one to three hours. ``make eco-bench`` runs the bench, mutants and coverage on the patched copy alone, ``make grade-picture`` draws the grade's layout with its spare cells, and ``make grade-sram-paths`` times the grade's worst SRAM input and read paths on its placed and its final database (review row G-3).
