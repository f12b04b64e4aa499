Release 1.8 from clean clones
=============================

Release 1.8 is commit ``d15c5d9`` (tag ``v1.8``), with the build files of ``6443223``: the mended distributor laid out again as ``vpu_top_spare2``
(140 MHz, on release 1.6's spare slice) and ``vpu_top_160_mended`` (160 MHz, on release 1.3's slice), run record
*Release 1.8: the mended distributor laid out again in both grades*.

Runs
----

A first clean clone, of ``2d613e1``, was stopped after a few minutes to add the 160 MHz top to the release.

``release_10``: a clean clone of ``310d750`` with an empty build, ``make signoff JOBS=6 RECORD=--record``, beside a
CI rehearsal and later beside ``release_11``. Every sign-off run it reached passed, ``vpu_top_160_mended`` included,
with release 1.8's 160 MHz DEF equal to the working build's (``fd50ab2b``). The own checks of the grade and of the
grade's new top failed in the stricter antenna deck's judge::

    FAIL  .../build/vpu_slice/antenna_views/vpu_slice.lef: No such file or directory

The judge finds the gates inside the slices by a slice abstract, and for the grade it took the default, release
1.2's antenna views, which only the ECO stage of release 1.2 builds. Before, that stage ran on the 140 MHz side of
``make signoff``, ahead of the grade's checks, so the grade's checks depended on it unseen. Commit ``6443223`` gives
the grade's checks the grade's own slice abstract, on which the judge read 0 markers on 0 gates of the grade's deck
report. ``release_10`` was stopped at release 1.6's top.

``release_11``: a clean clone of ``6443223`` with an empty build, ``make signoff JOBS=6 RECORD=--record``, started at
low priority beside ``release_10`` and given full priority when that stopped. Its sign-off runs of releases 1.0, 1.3 and 1.5 passed at
both levels, the scan shifts that it reached passed and release 1.0's own checks passed. It was stopped in the own
checks of releases 1.3 and 1.5, about two hours short of its end, so that the release bars of release 1.8 could run
on the working build before this landed; release 1.8's tops and release 1.6 were not reached.

Layouts
-------

Releases 1.0, 1.3 and 1.5 came out at their released DEFs in both clones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - DEF sha256
     - against
   * - release 1.0, slice and top
     - ``247a4538``, ``56747aab``
     - as released
   * - release 1.3, slice and top
     - ``c2715528``, ``3e95d7b3``
     - as released
   * - release 1.5, slice and top
     - ``61bb2fff``, ``dd57d712``
     - as released
   * - release 1.6, slice
     - ``3dd55a7f``
     - as released (``release_10`` only)
   * - release 1.8, ``vpu_top_160_mended``
     - ``fd50ab2b``
     - the working build's (``release_10`` only)

Release 1.6's top and release 1.8's compact top were reached by neither clone. With the release commit's scripts,
in a build folder of its own on the working build, the compact top's flow came out at the working build's routed DEF
(``b72e6a33``). The clones' DEFs in the table are the same in both where both reached them.

What stays unchecked
--------------------

- No ``make signoff`` of release 1.8 has run from one clean checkout to its end, so the release bars of release 1.8
  rest on the working build's runs.
- The grade's own checks with the mended judge input ran on release 1.8's 160 MHz top on the working build and, for
  release 1.3's top, only as the judge alone on ``release_10``'s deck report (0 markers on 0 gates).
