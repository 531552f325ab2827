Closing run
===========

The closing flow is that of commit efbefd5: the two-pass clock tree (``clock_tree.rst``), the hold margins of
``hold_margin.rst``, the input diodes (``input_diodes.rst``) and the hand-off set with its views check. The RTL is
the frozen RTL of 6f3ad57 and the outline the frozen outline of a2d62ae.

Two whole runs
--------------

Run A took a clean checkout of efbefd5 through ``make signoff SIGNOFF_FLAGS=--record`` on eight threads, from an
empty build folder: synthesis to GDS in 3 min, the views in 1 min, the sign-off run in 32 min. It ended in SIGNOFF
PASS with 29 checks passed and wrote ``runs/signoff.csv``, which commit 02d6d4e holds. The hand-off set and the
project's own scripts (routed floorplan check, scan shift, reset from an unknown state, targets, views, feed points)
passed, and make ended with status 0.

Run B took a clean checkout of 02d6d4e, which differs from efbefd5 only in ``runs/``, through a plain
``make signoff`` from an empty build folder. Its record check compared its figures with run A's and passed; the
release record (``release_1_0.rst``) gives its verdict lines and the hand-off manifest.

A third flow of 02d6d4e (run B2), again from an empty folder on eight threads, stopped after the GDS.

Repeatability
-------------

The three flows gave the same synthesised netlist, the same routed netlist and the same final DEF, byte for byte:

======================================  ==================  ==================  ==================
file (SHA-256, first 16 digits)         run A, efbefd5      run B, 02d6d4e      run B2, 02d6d4e
======================================  ==================  ==================  ==================
``build/flow/synth/mlsd.v``             c8b5a7f4fe5d3e72    c8b5a7f4fe5d3e72    c8b5a7f4fe5d3e72
``build/flow/final/mlsd.v``             9946fa42b7769358    9946fa42b7769358    9946fa42b7769358
``build/flow/final/mlsd.def``           1c3ddb4ddd04ce5a    1c3ddb4ddd04ce5a    1c3ddb4ddd04ce5a
flow's own slack after the ECO stage    +0.415 / +0.066     +0.415 / +0.066     +0.415 / +0.066
(setup slow / hold fast, ns)
======================================  ==================  ==================  ==================


Sign-off figures of the two whole runs, from their reports:

=======================  ==================  ==================
figure                   run A, efbefd5      run B, 02d6d4e
=======================  ==================  ==================
placed cells             75,472              75,472
cell area (um2)          1,140,316           1,140,316
signal wire (um)         3,391,014           3,391,014
vias                     536,014             536,014
setup slack, slow (ns)   +0.361281           +0.361281
hold slack, fast (ns)    +0.059993           +0.059993
clock skew (ns)          0.270375            0.270375
power (mW)               59.1334             59.1334
static drop (%)          0.06208             0.06208
RTL simulation (s)       2.087               2.392
=======================  ==================  ==================

The GDS files of runs A and B differ in 980 bytes. Read record by record, they differ only in the dates of the
library header and of the 244 cell headers; the other 9,876,941 of their 9,877,186 records are the same. A
manifest's GDS checksum therefore names one run's file.

Release bars
------------

``signoff run signoff/mlsd.toml --release`` ran first on the fourth pass's layout (5683e4e), as a probe of what the
bars would ask, and passed there (30 checks passed, the record among them). On the release layout of run B it gave:

::

    PASS  slack        39 of 39 items passed, 432 s
    PASS  drc          3 of 3 items passed, 1944 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bars found nothing to fix on either layout.

Extra DRC rules and the stricter antenna deck
---------------------------------------------

A release of over 10,000 cells leaves the kit's extra DRC rules out, and they had run only on the first routed
pass. They ran once more on run B's GDS (SHA-256 062486d3…), with ``[decks] extra_rules = true`` set in a scratch
copy of ``signoff/mlsd.toml`` and ``--only drc``:

::

    PASS  drc          3 of 3 items passed, 5385 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist,
            RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL mlsd (not signed off): 1 passed; not run: ...

The deck's own summary read ``Number of DRC errors for maximum rule set: 0``, and every extra-rule report was empty.
The run took 90 min on four jobs beside the release bars.

The stricter copy of the kit's antenna deck that the sign-off command's notes give (``signoff help closing``, section
ihp-sg13g2), which protects fewer nets than the kit's own deck, was run by KLayout on the same GDS with ``mlsd`` as
its top cell. It took 42 min on one core and
reported no marker. It sees only the block's own wires; the chip's wires to the pins are the top's to check
(``doc/integration.rst``).

Not checked
-----------

Metal density was not checked (sign-off notes it on every run), and the block carries no metal fill. The memories
are black boxes in DRC and LVS. The stricter antenna deck is not part of ``make signoff``.
