First synthesis
===============

The first synthesis of the full design at ``NUM_PLANES`` = 8 ran in the
project flow (our synthesis hook, mapping at ss 100 C 1.60 V with
Kogge-Stone adders and clock gates on load enables) on the RTL of the tree
at 09:32, just before commit ``f84d64b``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, SRAMs included
     - 100,897
   * - flip-flops
     - 14,195
   * - clock gates (sdlclkp)
     - 252
   * - cell area
     - 694,535 um2
   * - SRAM area
     - 2,276,308 um2
   * - run time
     - 2.4 min

The hierarchy report gave the injector 22,431 cells, the host engine
16,445 without it, the NAND side 15,287, each window 2,993 and the two
register banks with the command log about 6,200. Plain Yosys counts of
the units one at a time (synth -flatten and abc on the ss library, no
speed mapping) added up to about 61,600 for the same RTL, so roughly 40%
of the flow's count comes from mapping for 80 MHz at ss. That sum was not
checked by a run of the whole design.

The plan estimated 36,000 cells and asked that ``NUM_PLANES`` then be set
within 6 to 10 to come nearest that figure. Six planes would save about
8,000 cells and still leave more than twice the estimate, and three dies
would no longer give the four dies of two planes that the function names,
so we keep eight planes. The estimate is missed, and the count stays under
the sign-off ceiling (1.5 times the locked 72,000). The unit reworks in
``f84d64b`` cut the plain count of the core side from 37,500 to 30,700
cells and of the NAND side from 14,400 to 13,900.
