Released layouts rebuilt byte for byte
======================================

``make released-check`` builds the layouts of Releases 1.0 (block), 1.1 (frame skip ECO on the 1.0 layout) and 1.2
(single-engine derivative) from the checkout at make's thread counts and compares each final DEF with the sha256 of the
release run of commit b000545 (``tests/cases/released/final_defs.sha256``). The block's ``rtl/``, the Release 1.1
patches and the derivative's sources are those of the releases; Release 1.3 changed shared stage scripts
(``flow/eco.tcl``, ``flow/cts.tcl``, ``flow/pins.tcl``, ``flow/detail_route.tcl``, ``flow/settings.tcl``) only behind
level settings whose defaults keep the released steps, so the released layouts build from the mainline and no release
commit had to be checked out. ``make released-check-bad`` shows the comparison failing on a changed digest.

Each run below started from a fresh clone with ``build/`` empty, alone on the checkout, in the background of other work
on the machine.

=========  ======================  ==========================================  ===========================================
Commit     Time                    Release 1.0 / 1.1 / 1.2 final DEF           Result
=========  ======================  ==========================================  ===========================================
7ef2419    00:36:44 to 00:59:27    13adb12b... / 7877edb0... / 6d93035c...     OK, OK, OK (the stage scripts with the ECO
                                                                               on sign-off's basis and the tree's settings)
25d828f    02:12:04 to 02:35:37    13adb12b... / 7877edb0... / 6d93035c...     OK, OK, OK (with the pin table and the
                                                                               strict SRAM tap step)
=========  ======================  ==========================================  ===========================================

No stage script changed after commit 25d828f. CI builds the same three layouts at make's thread counts and runs the
same comparison on every landing (``released-layouts``).

Release 1.4
-----------

Release 1.4 changed shared stage scripts again (``flow/global_place.tcl``, ``flow/scan_stitch.tcl``,
``flow/repair.tcl``, ``flow/cts.tcl``, ``flow/eco.tcl``, ``flow/settings.tcl``), each change behind a level setting
whose default (no spare islands, no port buffer distance) keeps the released steps. ``make released-check`` now also
builds Release 1.3 from its copy and compares its final DEF with the release run of commit 83e04c3.

=========  ======================  ===============================================  ==========================================
Commit     Time                    Release 1.0 / 1.1 / 1.2 / 1.3 final DEF          Result
=========  ======================  ===============================================  ==========================================
c6018a6    06:25:58 to 07:02:49    13adb12b... / 7877edb0... / 6d93035c... /        OK, OK, OK, OK
                                   9ac808ba...
=========  ======================  ===============================================  ==========================================

The run in the fresh clone of c6018a6 first stopped at 06:36:44 in the Release 1.1 difference job: the equivalence
job between the 1.0 and 1.1 synthesized netlists ended with the 14 expected differences but 4,011 points undecided and
the difference list cut short, which the job refuses. The machine was running a whole sign-off, the stricter antenna
rules and the views trial beside it. The same job, run again alone in the same clone, listed the 14 differences
completely in 14 s, and ``make released-check`` resumed there and passed. A difference job can thus fail under load;
it fails, it does not pass. CI builds the four layouts at make's thread counts and runs the same comparison on every
landing.

After the Release 1.4 release run (commit 2ffb346, final DEF 649aa8b6...), its digest joined the list, so that
``make released-check`` and CI hold Release 1.4's layout byte for byte as well. That release run is its only rebuild
from a fresh clone so far; CI's rebuild of it at make's thread counts is recorded in the README.

Release 1.4.1
-------------

Release 1.4.1 changes no stage script of the released layouts: its metal-only stage (``flow/metal_eco.tcl``) runs only
on Release 1.4's routed database, and its new options are off by default, with which the two metal-only trials
rebuilt their final DEFs unchanged. ``make released-check`` now covers Releases 1.0 to 1.4:

=========  ======================  ===============================================  ==========================================
Commit     Time                    Release 1.0 / 1.1 / 1.2 / 1.3 / 1.4 final DEF    Result
=========  ======================  ===============================================  ==========================================
3afaca1    15:38:46 to 16:27:16    13adb12b... / 7877edb0... / 6d93035c... /        OK, OK, OK, OK, OK
                                   9ac808ba... / 649aa8b6...
=========  ======================  ===============================================  ==========================================

The run started from a fresh clone with ``build/`` and ``HOME`` empty, beside the Release 1.4.1 stage's checks and
the stricter antenna run in the working checkout.

The release run of Release 1.4.1 (commit 8561fa1, from a fresh clone) rebuilt Release 1.4's final DEF (649aa8b6...)
and Release 1.4.1's (fe1d3c90...), equal to the layout of the recording run. That digest then joined the list, and
``make released-check`` builds Release 1.4.1 from Release 1.4's database as well, so that it and CI hold six layouts
byte for byte.

