Releases
========

Each release is built from its own commit, by ``git checkout COMMIT`` and then ``make signoff`` in an empty build
folder. The release records in ``runs/`` hold each release's runs and figures.

.. list-table::
   :header-rows: 1
   :widths: 8 10 60 22

   * - release
     - commit
     - what its ``make signoff`` builds
     - record
   * - 1.0
     - 02d6d4e
     - the flow's layout in ``build/flow/``, its sign-off, the hand-off set and the own checks. Its pins come from
       its own pin placer, and its flow, RTL and constraints are those of ``runs/release_1_0.rst``.
     - ``runs/release_1_0.rst``
   * - 1.1
     - 4c87997
     - the same for release 1.1, whose routed DEF and netlist have the sums in ``runs/release_1_1_start.sha256``
     - ``runs/release_1_1.rst``
   * - 1.2
     - 9b8c7e7
     - release 1.1's layout in ``build/flow/``, signed off by ``signoff/mlsd.toml``, then the ECO of
       ``eco/quality.patch`` in ``build/eco/``, signed off by ``signoff/mlsd_eco.toml``. The hand-off set and the own
       checks come from the ECO layout, whose DEF and GDS have the SHA-256 sums 4c682ef3... and 9f8f8843...
     - ``runs/release_1_2.rst``
   * - 1.3
     - 7e01015
     - the flow's layout at 6.25 ns in ``build/flow/``, its sign-off by ``signoff/mlsd.toml``, the hand-off set and
       the own checks; its DEF and GDS have the SHA-256 sums a97b4527... and 7c159c0f...
     - ``runs/release_1_3.rst``
   * - 1.4
     - c4c8442
     - the flow's layout at 6.25 ns with the clock trees of release 1.4 in ``build/flow/``, its sign-off by
       ``signoff/mlsd.toml``, the hand-off set and the own checks; its DEF and GDS have the SHA-256 sums 1d40ce31...
       and 75aa890e...
     - ``runs/release_1_4.rst``

The GDS of releases 1.0 and 1.1 carries the date of its build in its header, and a rebuilt GDS differs from the
released one there alone. Their DEF and netlists are the same. The README of commit 9b8c7e7 still describes release
1.1, and release 1.2's record is ``runs/release_1_2.rst`` of the later commits. Release 1.2's ``make signoff`` took
about an hour on eight threads, most of it in its two sign-off runs; release 1.3's took 17 minutes and release 1.4's
21 minutes.

Releases 1.0 to 1.2 are clocked at 7.246 ns (138 MHz) and releases 1.3 and later at 6.25 ns (160 MHz). Releases 1.1
to 1.4 keep release 1.0's outline, pins, pin order and supply straps (``make footprint-check``), so each is a physical
drop-in for the one before it with new timing views; ``doc/integration.rst`` lists what changed at each.
