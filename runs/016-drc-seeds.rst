Run 016: DRC on further seeds
=============================

Sign-off's DRC checks a fifth of the die's 10 um windows in a run, drawn by the seed: 212 of 1,058 at the macro and 442 of
2,208 at the pair. On the release build of run 015 it was run again with other seeds, one run each with a folder of its own::

    signoff run signoff/mdet.toml --only drc --seed N -j J -v --out build/signoff/drc_mdet_seedN
    signoff run signoff/mdet_pair.toml --only drc --seed N -j J -v --out build/signoff/drc_mdet_pair_seedN

The runs shared the machine with run 015 and with each other, at 2 to 4 jobs each, so their times are upper figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - Result
     - Time
   * - ``mdet``
     - default (run 015)
     - 212
     - pass, 0 violations
     - 
   * - ``mdet``
     - 1
     - 212
     - pass, 0 violations
     - 7,502 s (2 jobs)
   * - ``mdet``
     - 2
     - 212
     - pass, 0 violations
     - 7,455 s (2 jobs)
   * - ``mdet``
     - 3
     - 212
     - pass, 0 violations
     - 5,003 s (3 jobs)
   * - ``mdet``
     - 4
     - 212
     - pass, 0 violations
     - 5,414 s (3 jobs)
   * - ``mdet_pair``
     - 1
     - 442
     - pass, 0 violations
     - 9,857 s (2 jobs)
   * - ``mdet_pair``
     - 2
     - 442
     - pass, 0 violations
     - 6,502 s (4 jobs)
   * - ``mdet_pair``
     - 3
     - 442
     - pass, 0 violations
     - 6,180 s (4 jobs)
   * - ``mdet_pair``
     - 4
     - 442
     - pass, 0 violations
     - 3,641 s (10 jobs; run in a later session on the same build, after commit 8b45bd7)

Every run that finished found no marker outside the rules that the kit's own blocks break too (123,000 to 131,000 such markers
at the macro and 337,000 to 350,000 at the pair, which sign-off does not judge), and every GDS wire, via and cell matched the database.

``scripts/drc_windows.py`` places each checked window (its clipped GDS, kept in the run's folder) on the die's grid and counts
the windows of several runs together. Seeded draws overlap, so the macro's five runs checked 499 different windows of the die's 1,058, and 5 that could not be placed, where five draws
without overlap would have given 1,060. A window that
holds only a cell or two at its edge cannot be placed and is counted apart. The pair's runs of seeds 1, 2 and 3 checked 905 different windows of the die's 2,208, and 91 that could not be placed; with
seed 4 the four runs checked 1,083 different windows and 127 that could not be placed. The script stops with an error when two windows of
one run fall on one place, and it did so on a folder with one window copied under a second name.

Not done
--------

The pair's default draw was checked in run 014 and in its release run, whose folders are not on this machine, so its windows
are not counted here. Seed 4 of the pair, not run at first because one pair run took 1 to 3 hours beside the others, was run
later on the same build and passed.
