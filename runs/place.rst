First placements
================

The first placement of the full design (commit 4fe1e5c) ran repair for slew and capacitance only.
It missed the placed-timing target of -47 ps by 2 ps:

::

    wns max -48.90
    tns max -490.48
    Startpoint: u_peer.p5_entry[85]$_DFF_P_
    Endpoint: u_datapath.u_lane0.product8_ii[3][22]$_SDFF_PP0_
    ... 46   35.37   83.06   78.15  265.60 ^ _68149_/Y (AND2x6_ASAP7_75t_L)

The path starts at the peer-table register of the tap for d = +2 and ends at a canceller product.
That register feeds both lanes' products directly, because the neighbour k + 2 enters the window in the cycle of the product.
The fanout costs about 200 ps before the multiplier starts.

We added setup repair (sizing, buffering and cloning) before legalization (commit c7ec455).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Placed cells
     - Utilization
   * - place-1
     - -48.9
     - -490
     - 44,829
     - 50.9%
   * - place-2
     - -10.3
     - -10.3
     - 44,829
     - 51.3%

The remaining path runs from the store's read-address register to the drained-bin register.
Placement timing uses ideal clocks and placement wire estimates; the clock tree stage re-reads the port budgets against the built tree.
The floorplan check, the early sign-off run and the equivalence check of the placed netlist pass on place-2.
