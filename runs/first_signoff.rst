First whole sign-off
====================

``signoff run signoff/chios_ofdr.toml`` ran on the routed design of the first route (commit cce7b27, build of commit 3efbe73's flow), with 8 cores. Every group that finished passed on its own items. Each also failed on the rows of ``signoff/pending`` that had been written before any layout existed, with lines such as:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 204 s
           fail pending/*: nothing fails under the pending row chios_ofdr:slack: remove the row
   PASS  mutants      2 of 2 items passed, 1357 s

Those rows were removed. Two real misses came out of structure:

.. code-block:: text

   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

Both follow from the interface document (responses are only OKAY or SLVERR, and addresses are word aligned), so they are listed under ``[[allow]]`` with that reason.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, slow)
     - +0.328 ns
   * - Hold slack (fast, func and shift)
     - +0.0023 ns
   * - Clock latency, skew, port skew
     - 1.883 ns, 0.228 ns, 0.048 ns
   * - Clock slew at typical
     - 58.2 ps
   * - Power of the sustained run (sum of ``power/instances.tsv``)
     - 90.4 mW
   * - Static IR drop, VDD
     - 0.066%, fed over every TopMetal1 pin of the block

The IR figure is fed over all the block's supply pins, which the sign-off notes warn shows little. It is not yet fed at the crossings of the SoC's TopMetal2 straps, as the specification asks. The hold margin at the fast corner is thin, and repair on extracted parasitics has not been added. The drc group passed after 4,290 s (the kit's main and extra rules, macros as black boxes, density not checked). Gate-level simulation, equivalence, the RTL comparison, crossings, LVS and antennas passed.
