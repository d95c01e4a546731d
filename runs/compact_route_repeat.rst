Repeats of the compact derivative's route stage
===============================================

The closure run of release 3.1 built the compact derivative with a routed DEF that differs from release 3.0's in
the wiring of one data net (run record Closure run of release 3.1). Run compact_route_repeat looks for the stage
that diverges and repeats it.

Where the builds part
---------------------

The stage outputs of the two builds (release 3.0's layout, as repeated in the development build of release 3.1,
and the closure run of release 3.1) compare as follows, by sha256 of each DEF and database:

=========================  ==================  ==================
Output                     Release 3.0's       Closure run 3.1
=========================  ==================  ==================
``1_floorplan.def``        44b2cee2e067...     44b2cee2e067...
``2_place.def``            6009aa2b8711...     6009aa2b8711...
``3_cts.def``, ``.odb``    11e26b42f100...,    11e26b42f100...,
                           8b90c93b4d91...     8b90c93b4d91...
``4_1_global.odb``         cc25176a85ae...     cc25176a85ae...
``4_route.def``            f0d0ab76901c...     b26352ddb775...
``5_final.def``            09bc9524a91d...     620b6e0a28b7...
=========================  ==================  ==================

The route stage (``flow/route.tcl``: global route, antenna repair, detailed route with its own antenna rounds)
reads the same database and writes two different layouts. Its log lines are the same in both but for the
extraction's count of metal pieces (628,473 and 628,471), so the router reported the same violations in every
iteration of both.

Repeats
-------

In a clone of commit d9e928b, with ``build/`` linked to a copy of the closure build's synthesis, release 1.1 flow
and compact folders, ``build/compact/flow/4_route.def`` was removed and ``make compact-route NUM_CORES=8`` run
seven times in turn, each from the same ``3_cts.odb``, each beside a clock ECO stage that used eight other
threads of the machine's fifteen.

=====  ==================
Run    ``4_route.def``
=====  ==================
1      f0d0ab76901c...
2      f0d0ab76901c...
3      b26352ddb775...
4      f0d0ab76901c...
5      b26352ddb775...
6      f0d0ab76901c...
7      f0d0ab76901c...
=====  ==================

Five of seven runs gave release 3.0's routed layout and two the closure run's. The route stage with eight
threads therefore does not repeat bit for bit on this layout, from identical inputs, though it did on every
other configuration in every closure run. Its cause lies inside the router's threads, which the project's scripts
do not reach; the derivative's settings and thread count are those of release 3.0 and stay, since a change would
change its released layout. Each of the two layouts is clean and signed off (SIGNOFF PASS in the closure runs of
release 3.0 and 3.1). A closure run that must give release 3.0's hashes gets them from this stage with a chance of
about five in seven; the release notes and the verification notes list this.
