===============
relative-stamps
===============

A build copied with its checkout to another folder redid the top from the
floorplan on. The stamps of ``scripts/flow/content_stamp.py`` now record
paths relative to the project root, and the top's floorplan and placement
stamps no longer name their database by absolute path. These are test
builds of this work tree's synthesis, floorplan and placement, no layout
of a release; the run table gets no row.

Cause
=====

The stamp is the SHA-256 of each input's path and content and of each
``--setting`` text. The top's floorplan and placement stamps in
``mk/flow_top.mk`` had::

  --setting database="$(wildcard $(TOP_RESULTS)/2_floorplan.odb)"
  --setting database="$(wildcard $(TOP_RESULTS)/3_3_place_gp.odb)"

``TOP_RESULTS`` lies under ``TOP_WORK := $(ROOT)/...``, so once the
database exists the setting holds the checkout's folder. In release 1.4's
build it reads, for the floorplan (``make -n`` in that build)::

  --setting database="/var/cache/rel14/lpm/build/lpm_top/orfs/results/asap7/lpm_top/base/2_floorplan.odb"

The same setting was empty before the first floorplan, so a second
``make`` after a first build redid both stages once more, with nothing
changed.

The other stamps: every input that the top's and the partition's stages
pass (``mk/flow_top.mk``, ``tools/tools.mk``, ``tools/band_back_end.mk``)
is a relative path, their settings (``macros``, ``kept``, ``outline``)
hold no path, and their databases are ``--product`` arguments, which are
not hashed. The new script gives release 1.4's partition synthesis and
placement stamps the same digests as before (e5f2152b... and 5b10d2a7...).
The ECO stamps of ``mk/eco.mk`` pass the base databases as inputs under
``$(ROOT)`` (``ECO_BAND_BASE ?= $(BAND_RESULTS)``); these absolute paths
are now recorded relative too.

Change
======

* ``scripts/flow/content_stamp.py`` records an input under the project
  root (``--root``, by default the folder make runs in) by its relative
  path, and writes the root inside a setting's value as a relative path;
  paths outside the root (the kit) are kept. Inputs given by relative path
  hash as before. ``--show`` prints the hashed text.
* ``mk/flow_top.mk`` passes the floorplan's and the placement's database as
  ``--product``, as the partition's stages do: the stamp is renewed when
  the database is missing, and its text holds no path.
* The tools' command lines are unchanged (``LPM_BAND_LEF=$(abspath ...)``,
  ``WORK_HOME=$(ROOT)/...``).

Checks
======

``tests/checks/test_content_stamp.py`` (``make checks-test``) writes the
same inputs into two project roots and stamps them from each, with inputs
by relative and by absolute path and a setting that names a file by its
absolute path: the stamps agree. A changed input's content and a changed
setting change the stamp. Against the script before the change, the
two-root test and the relative-against-absolute test failed (different
digests) and ``--show`` was refused; after it all five tests pass, and
``make checks-test`` passed 112 tests.

On a real build
===============

Band views from release 1.4's build (``lpm_band.lef``, ``lpm_band_ss.lib``,
``lpm_band_ff.lib``) were copied into ``build/lpm_band/``. Each checkout is
a clone of this branch under the build folder, with the views copied in::

  make place-top                      # synthesis, floorplan, placement
  make place-top                      # again, nothing changed
  cp -a CHECKOUT OTHER_FOLDER/        # the whole checkout, build included
  make place-top                      # in the copy

``stage_times.txt`` of each build, which gets a line for each stage run:

=================================== ===================== ===================== ==================
run                                 first make            second make           make in the copy
=================================== ===================== ===================== ==================
before (commit 0d376cc)             synth 9 s, floorplan  floorplan 7 s,        floorplan 7 s,
                                    7 s, place 12 s       place 12 s            place 13 s
after (commit 7c3c5a7)              synth 9 s, floorplan  nothing run           nothing run
                                    7 s, place 12 s
=================================== ===================== ===================== ==================

After the change both makes print nothing, and the copy's synthesis,
floorplan and placement stamps are byte for byte those of the original.
The floorplan stamp's hashed text (``--show``), from this work tree and
from a copy at ``/var/cache/lpm_s24/wt_misc/scratch/relstamp/after/lpm``,
is the same: 14 inputs by relative path and no setting (digest
31fe1204...), while the ``--product`` arguments of the two make runs name
the two folders.

``make -n`` does not show this: a stamp depends on ``FORCE``, so a dry run
lists every stage after it as if the stamp had changed.

The first ``make`` after this change redoes the top's floorplan and
placement once in an existing build, since their stamps' text changed; in
this work tree that took 6 s and 12 s.
