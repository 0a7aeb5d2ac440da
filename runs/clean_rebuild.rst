Clean rebuild and release run
=============================

Each run below started from a fresh clone of the repository, with ``build/`` linked to an empty folder, and rebuilt every stage from synthesis through the post-route ECO, fill and GDS before the whole sign-off. Both clones gave the same final DEF as the working build of the same commit, byte for byte, so the flow repeats exactly with its pinned thread counts.

First run: recording
--------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 589ff5f, the first commit with the ECO stage and the decaps. Synthesis took 22 s, the flow to GDS 1 minute 45 s, and the sign-off 80 minutes, of which DRC with the extra rules took 4,659 s. The layout had changed since the recorded run at a742f11 (73 hold buffers, 13 resized cells, 107,930 decaps), so the run wrote its figures to ``runs/signoff.csv``, committed at 5421d1f.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4659 s
   ERROR lvs          8 of 9 items passed, 936 s
           error run: magic exited with -11: Switching to BOX tool.; see .../signoff/chios_ofdr/lvs/extract.log
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL chios_ofdr (not signed off): 28 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults, record

The layout extractor of the LVS check crashed while it started, before it read the GDS. The run had been started with ``HOME`` unset, as CI runs, and the extractor ends with a segmentation fault in that case: on a small decap case it crashed with ``HOME`` unset and ended normally with ``HOME`` empty or set. The same extraction of the block's GDS, run again by hand with ``HOME`` set, ended normally after 15 minutes. The run counts as failed, and ``make signoff`` stopped there, so the idle power and grid current checks did not run. A second clean run at 5421d1f with ``SIGNOFF_FLAGS=--release`` and ``HOME`` unset crashed in the same way after 18 minutes and was stopped. ``make signoff`` must therefore run with ``HOME`` set, which an empty folder serves, and the README says so.

Figures against the earlier record:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - a742f11 (recorded)
     - 589ff5f
     - Change
   * - Setup slack, slow corner (ns)
     - +0.285
     - +0.284
     - -0.001
   * - Hold slack, fast corner (ns)
     - +0.042
     - +0.089
     - +0.047, the ECO
   * - Hold slack, slow and typical corners (ns)
     - +0.191, +0.098
     - +0.241, +0.162
     -
   * - Placed cells
     - 163,129
     - 163,202
     - +73 hold buffers
   * - Cell area (mm2)
     - 2.3705
     - 2.3710
     - +0.02%
   * - Wire length (m)
     - 6.326
     - 6.327
     - +0.02%
   * - Power, sustained run, typical corner (mW)
     - 268.3
     - 268.4
     - +0.1 (decap leakage)
   * - Static IR drop, VDD and VSS
     - 0.093%, 0.084%
     - 0.188%, 0.082%
     - see below
   * - DRC markers, main and extra rules
     - 0
     - 0
     -
   * - Clock latency and skew (sign-off), port skew (ns)
     - 1.85, 0.20, 0.059
     - 1.85, 0.20, 0.059
     -

The worst ``VDD`` drop moved to rows 150 and 151 near x = 2,740 um and rose from 1.11 to 2.26 mV, still 16 times under the limit of 3%. The decaps' Metal1 pins joined the grid that the analysis solves (1.54 million segments against 0.94 million), and 196 nodes there read more than 1.5 mV, where none did before. Why the drop rose at that spot was not found.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` at commit 5421d1f, from a fresh clone with ``build/`` linked to an empty folder and ``HOME`` set to an empty folder. It is the clean rebuild that passes and the run of ``signoff run signoff/chios_ofdr.toml --release`` for Release 1.0, in one. The whole command took 2,614 s: synthesis 24 s, the flow to GDS 2 minutes 51 s, the sign-off 32 minutes (DRC 1,913 s, LVS 1,743 s, both in parallel with the rest), then the idle power run and the grid current check about 8 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  power        4 of 4 items passed, 970 s
   PASS  ir           2 of 2 items passed, 1467 s
   PASS  lvs          14 of 14 items passed, 1743 s
   PASS  drc          3 of 3 items passed, 1913 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chios_ofdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   idle power: idle: 4.198 mW in all, 0.002 mW in macros, 4.196 mW in standard cells (mode func, corner typ_1p20V_25C)
   idle power: sustained: 268.435 mW in all, 67.274 mW in macros, 201.161 mW in standard cells (mode func, corner typ_1p20V_25C)
   idle power: ratio 2.09% (limit 15%)
   grid current: VSS Metal1     worst   0.0725 mA, limit   0.1600 mA ( 45.3%) at 716.7500, 1050.8400
   grid current: PASS

Every recorded figure was within its bound of ``runs/signoff.csv`` (20 of 20), and each equalled that of the recording run, since the final DEF was the same byte for byte. At a release the DRC of a block over 10,000 cells leaves out the kit's extra rules, which passed in the recording run. The release report marks the run as a release (``"release": true`` in ``report.json``).

The other figures of the README's targets table come from the project's own checks on the same layout: ``make clock-report`` (insertion 1.930 ns and skew 0.425 ns at the slow corner, 0.845 and 0.179 ns at the fast one), ``make antenna-strict`` (0 markers in 31 categories, 50.5 minutes), ``make equivalence`` (both steps exit 0) and ``make views-trial`` (largest difference 0.015 ns). CI ran ``.ci/run`` on clean clones of 5421d1f (28 passed, 0 failed, 1,299 s) and of de8f6df, the commit that stops ``make signoff`` without ``HOME`` (28 passed, 0 failed, 890 s).

The hand-off is written by ``make views`` to ``build/chios_ofdr/views/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - View
   * - ``chios_ofdr.gds``
     - Layout with cells and SRAMs merged
   * - ``chios_ofdr.lef``
     - Abstract
   * - ``chios_ofdr_slow.lib``, ``chios_ofdr_fast.lib``
     - Timing models, one session a corner, without derates
   * - ``chios_ofdr.v``
     - Routed netlist
   * - ``chios_ofdr.spef``
     - Extracted parasitics
   * - ``chios_ofdr_func.sdc``, ``chios_ofdr_shift.sdc``
     - Constraints of each mode

With them go the specification, the interface and integration notes, the reference model (``model/chios_model.py``) and the run records in ``runs/``.

Release 1.0 after the Release 1.1 work
--------------------------------------

The Release 1.1 ECO leaves the 1.0 sources, flow and record as they are. To show that 1.0 still rebuilds and passes, a fresh clone of commit 0c872dd (the first commit with the ECO's make rules) with ``build/`` linked to an empty folder and ``HOME`` set to an empty folder ran ``make signoff``. It rebuilt every stage; the final DEF was the same, byte for byte, as the working build's and as that of a second fresh clone (daeb126), and the whole sign-off, with the kit's extra DRC rules, compared with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          14 of 14 items passed, 1682 s
   PASS  drc          3 of 3 items passed, 4661 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chios_ofdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   idle power: ratio 2.09% (limit 15%)
   grid current: PASS

A first attempt of the same run ended when the machine ran out of memory during DRC, while other runs (the ECO's own checks) shared it; the sign-off's process was killed (exit 137) after every check but DRC had passed. The run above repeated it in the same clone, with the runs beside it held to the memory left, in 5,145 s with the idle power and grid current checks.
