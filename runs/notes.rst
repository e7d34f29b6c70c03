Notes
=====

RTL freeze and outline
----------------------

The RTL is frozen at commit f6b9ea1, and the sign-off's lock holds ``rtl/`` as released. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit. None has been made: the changes of releases 1.1, 1.3 and 1.4 are the patches in eco/, eco/metal/ and eco/restart/, applied in turn to a copy, and release 1.2 closed without a patch of its own.

All 65 return pins stand on the notch's west edge (channel_overflow.rst, Arrangement), which changed the pin order handed over with the outline at freeze. Releases 1.1 to 1.4 keep every pin and the outline (frozen checks of S13, S25, S31 and S38). The hand-off views give the outline to chip integration as an abstract that obstructs the L and leaves the notch and TopMetal2 free (doc/integration.rst, Abstract).

Build targets and folders
-------------------------

From release 1.4 on, ``make signoff`` rebuilds release 1.0's layout with its timing ECO and the 135 MHz grade's, which is release 1.4, from the RTL to the routed GDS, and runs the whole sign-off and the project's own checks on each: signoff/kiowa_dbf.toml into ``build/signoff/full`` and signoff/kiowa_dbf_135.toml into ``build/signoff/grade``. The grade's sources are the copy in ``build/grade/src`` with the patches of releases 1.1, 1.3 and 1.4. ``make grade-layout`` builds the grade alone into ``build/grade``, and ``make grade-signoff`` signs it off. ``make handoff`` writes the views of release 1.0 into ``build/handoff`` and of the grade, with its spare cell list, into ``build/grade/handoff``, each from its own sign-off folder and constraints (doc/integration.rst, Hand-off views). ``make drc-extra`` and ``make grade-drc-extra`` run the kit's DRC with its extra rules and doubled time-outs on the two GDS files, which takes one to three hours. ``make grade-bench`` runs the bench, mutants and coverage on the grade's copy alone, ``make grade-picture`` draws the grade's layout with its spare cells, and ``make grade-sram-paths`` times the grade's worst SRAM input and read paths on its placed and its final database (review row G-3). The targets of releases 1.1 and 1.3 (``eco-*`` and ``metal-*``) run at commit d8e0fde.
