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
