First full pass and the frozen outline
======================================

The placed design went through the clock tree, global and detailed routing, a repair round on extracted parasitics, fill and the GDS merge, and then through one whole sign-off run in both modes.
The flow from netlist to GDS takes under a minute on 8 threads; a whole sign-off run takes about 13 minutes.

signoff-1 (commit a9fe30e, core 174.80 um x 150.12 um)
------------------------------------------------------

26 checks passed. Three failed:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: out_ready, rst_n
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000912 ns (at least 0), scan_in[0] to u_peer.map1[9][3]$_DFF_P_/SI
    ERROR record       runs/signoff.csv has no row for sloc

* The two inputs reached logic directly, so the tree stage now buffers every input that does.
* The hold miss was on the first flop of chain 0, fed straight from its scan input; the hold margin at global route went to 15 ps.
* The routed standard cells covered 7,057 um2, 53.8% of the free core, against the 51% that the specification asks of the routed base.

Outline
-------

We sized the frozen outline from signoff-1: the core grew from 556 to 572 rows (154.44 um), as the specification derives.
Pins and macros keep their positions relative to the west, north and east edges; the north row moved up with the core's top edge.

signoff-2 (commit b609d0b, frozen outline)
------------------------------------------

::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 2 pins over; worst hold9980/Y 0.4581 ns (at most 0.32), hold9983/Y 0.4199 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_out[2]
    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.02575 hold_slack_ns=0.012499 cell_area_um2=7062.2 power_mw=190.5

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, SS (ps)
     - +3.1
     - +25.8
   * - Hold slack, worst corner (ps)
     - -0.9
     - +12.5
   * - Placed cells
     - 48,399
     - 48,696
   * - Utilization
     - 53.8%
     - 50.9%
   * - IR drop
     - 1.22%
     - 1.22%
   * - Power at the workload (mW)
     - 191.1
     - 190.5
   * - DRC, router violations
     - 0, 0
     - 0, 0

The two slew misses are hold buffers (BUFx2) on the store's write-data nets, each of which runs along a whole macro row to six of the nine macros.
``rst_n`` again reaches logic without a buffer, and so does the output ``scan_out[2]``, which a chain's last flip-flop drives directly.
Both are open in signoff/pending until the next layout.
