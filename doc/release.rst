====================
sapote-nfe release
====================

This release hands the ``sapote_nfe`` block to chip integration as one
set of views, all written from the final database of the closing run. The
integration notes explain how the chip uses them. Fields marked
*(closing run)* are filled in from that run and from nothing else.

Release
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - *(closing run)*
   * - Run
     - *(closing run)*: the clean ``make signoff`` and its database
   * - Sign-off verdict
     - *(closing run)*
   * - Open items
     - *(closing run)*: the rows of ``signoff/pending`` at that commit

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
   * - ``signoff run signoff/sapote_nfe.toml``
     - *(closing run)*
     - *(closing run)*
   * - ``make scan-shift``, ``make occ-netlist``, ``make xcheck``,
       ``make gate-checks``
     - *(closing run)*
     - *(closing run)*
   * - ``make clock-figures``
     - *(closing run)*
     - *(closing run)*
   * - ``make idle-power``
     - *(closing run)*
     - *(closing run)*
   * - ``make handoff``
     - *(closing run)*
     - *(closing run)*
   * - ``make handoff-case``
     - *(closing run)*
     - *(closing run)*

What was not run
================

* Chip-level timing with the models or the flat netlist, and chip-level
  LVS with the hand-off netlist. Both belong to the chip.
* Any SRAM characterisation beyond the typical view. Every figure that
  rests on it is marked as an estimate in the integration notes.
* *(closing run)*: whatever else that run left out.
