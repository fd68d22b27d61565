====================
sapote-nfe release
====================

Release 1.0 hands the ``sapote_nfe`` block to chip integration as one set
of views, all written by ``make handoff`` from the final database of the
closing run, the fourth full pass. The integration notes explain how the
chip uses them, and their layout figures come from that pass.

Release
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - The commit that carries this file. Its RTL, constraints and flow are
       those from which the run below built the layout: ``93485ab`` up to
       detailed routing and ``bde203a`` for the repair stage.
   * - Run
     - The fourth full pass: ``make signoff`` in a clean clone, brought
       forward before the stages that later commits touched, described in
       the runs record of that pass
   * - Sign-off verdict
     - Not signed off. ``signoff run --release`` ended in SIGNOFF FAIL:
       21 checks passed, and rtl, routing, antenna, lvs, slack, clocks,
       electrical and record failed (routing and LVS only on stale pending
       rows, which this commit removes).
   * - Open items
     - The rows of ``signoff/pending`` at this commit, the six program-path
       faults of the bench run ``open_findings``, and the open list of the
       README

Views
=====

Every view is written by ``make handoff`` into ``build/handoff``, and its
``MANIFEST`` lists each file with its checksum, the commit and the run.
None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``sapote_nfe.gds``
     - Layout with the SRAMs merged
   * - ``sapote_nfe.lef``
     - Abstract
   * - ``sapote_nfe_{func,shift,capture}_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib``
     - Timing models, one for each mode and corner
   * - ``sapote_nfe.v``, ``sapote_nfe_pg.v``
     - Netlist without and with supply pins
   * - ``sapote_nfe_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef``
     - Parasitics of each corner
   * - ``sapote_nfe_{func,shift,capture}.sdc``
     - Constraints of each mode

Rebuilding
==========

From a clean checkout:

.. code-block:: sh

   make signoff         # layout from RTL, sign-off and our own checks (hours)
   make handoff         # the views above, each read back once
   make handoff-case    # damaged copies of three views, which must be rejected

``make handoff FLOW_RESULTS=DIR`` writes the views from the final database
of another run. It needs the run's ``6_final.odb`` and ``6_final.gds``.

What was run
============

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Check
     - Result
     - Figure or log
   * - ``signoff run signoff/sapote_nfe.toml --release``
     - SIGNOFF FAIL
     - 21 passed; failed: rtl, routing, antenna, lvs, slack, clocks,
       electrical, record (the fourth pass's runs record)
   * - ``signoff run signoff/sapote_nfe.toml --record``
     - stopped by the out-of-memory killer after ten checks, started
       again, not finished when this file was written
     - the fourth pass's runs record
   * - ``make routed-check``, ``make scan-shift``, ``make xcheck``,
       ``make occ-sim``, ``make occ-netlist``, ``make gate-checks``,
       ``make floorplan-check`` and their cases
     - PASS
     - the fourth pass's runs record
   * - ``make clock-figures``
     - FAIL
     - ``core_clk`` 4.70 / 1.92 ns, ``nand_clk`` 3.63 / 1.01 ns at ss
   * - ``make idle-power``
     - FAIL
     - 17.6% against 14% (8.458 against 48.100 mW, tt)
   * - ``make handoff``, ``make handoff-case``
     - PASS
     - every view read back; each damaged view rejected
   * - ``make open-findings`` (removed after this release, when its cases
       became the bench run ``program_cuts``)
     - FAIL, as it must while L1 to L6 are open
     - each of the six cases shows its fault

What was not run
================

* Chip-level timing with the models or the flat netlist, and chip-level
  LVS with the hand-off netlist. Both belong to the chip.
* Any SRAM characterisation beyond the typical view. Every figure that
  rests on it is marked as an estimate in the integration notes.
* The second repair round that the setup miss of this layout needs. A
  trial of its repair session is in the runs record, and its reroute was
  stopped.
