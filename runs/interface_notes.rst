Interface and integration notes: five corrections
=================================================

Five places in *gorizia-mlsd interface* and the integration notes left a reader to guess, and one stated something
false. The design's behaviour is acceptable in each, so only the documents changed (commit 1040b6d). No layout run
and no new test were needed.

=========================================  =====================================================================
place                                      change
=========================================  =====================================================================
interface, AXI4-Stream port                the output register and the two-entry skid buffer hold up to three
                                           bytes that do not count as FIFO entries
interface, Frames                          a ``fe_sof`` on the first word after word 303 is on time only within
                                           the 64 cycles, as the table's row for a missing ``fe_sof`` says
interface, Front-end port                  the window of the tentative decisions for each ``LANES``
interface, Resets                          a status push in flight when ``rst_n`` falls may complete or be lost
integration notes, Resets                  in a two-state simulation both resets are held high for two clock
                                           edges before they are first asserted
=========================================  =====================================================================

Tentative decision window
-------------------------

The old sentence gave 1520 to 2300 cycles for 8 lanes only. At 16 lanes a step takes 6 cycles, so decisions late in
a block come earlier after their symbol than that. ``tests/bench/tent_latency.sh`` builds a copy of the testbench in
the build folder with ``LANES`` set and a monitor of ``fe_valid`` and ``fe_tent_valid``, runs the ``nominal_static``
case (one word every six cycles) and measures, for each of the 768 decisions, the cycles from the symbol's last word
(word ``49 + 2n``) to its pulse. On the RTL of this change, with the combiner's set-up of 39 steps:

=======  =========  ===========================
LANES    decisions  cycles after the last word
=======  =========  ===========================
8        768        1740 to 1994
12       768        1484 to 1992
16       768        1228 to 1990
=======  =========  ===========================

The first decision of a block comes about 1990 cycles after its symbol at every ``LANES``, and each later one
``12 - step`` cycles earlier relative to its symbol. The interface now gives 1700 to 2000 cycles at 8 lanes, 1450
to 2000 at 12 and 1200 to 2000 at 16. Only the nominal rate in one case was measured, and a faster word rate is
not covered by the sentence.
