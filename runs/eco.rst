ECO revision: page filter
=========================

The ECO revision is the final revision with ``eco/page_filter.patch`` applied after ``eco/rsrp.patch``, in ``build/final_eco`` (``make final-eco-rtl``).
It adds the page and page filter enable to ``RSRP_CFG`` (Interface document, section "Page filter (ECO revision)") and reads ``ID`` as 0x534C0003.
Its configuration is ``signoff/sloc_final_eco.toml``.

Bench
-----

The ECO revision's bench runs every case of the final revision, generated again for the ECO revision into ``tests/cases_eco`` (they differ from ``tests/cases_final`` only in the ``ID`` reads), and one new case, ``pagefilter``, which its ``rsrp`` run carries after the final's received-power case.
``pagefilter`` is also kept as a case of its own in ``tests/cases_eco/pagefilter``, for the run on the final revision below.
The model, the cases and the tests were written from the Interface document and not from the patch.

``pagefilter`` maps peers 0 to 3 in both pages and runs the same traffic three times: symbols 0 and 1 are captured, stored symbol 1 is drained with one page, ``SLOT_START`` comes while the drain runs, and live symbols of the next slot pass with the other page between the drain's bursts.
The mask holds a DMRS symbol of both streams each time.

* Filter on page 1, drain with page 0: the reads after the drain must hold the live page-1 bins only. Two refused settings with comb 3 (one with the filter off, one with page 0) come first and must change nothing. An ``RSRP_READ`` of peer 2 during the drain must hold the bins of live symbol 1 only.
* Filter off with the page bit set: both pages are measured.
* Filter on page 1, drain with page 1 against live page 0: only the drained bins count.
* Filter on page 0 with a live symbol of each page: only page 0 counts.
* Filter on page 1, then a reset and a new mask without the filter: both pages are measured again.

The case takes 32,014 cycles (0.2 s in the simulator), reads no register, and every one of its 21 ``RSRP_DATA`` responses is certain in the model.
The generator stops if one is not.
Note that the reset's clearing of the page and filter cannot be seen at the ports, because reset also clears the mask and every accepted ``RSRP_CFG`` writes all four fields.

Failing case on the final revision (final-pagefilter)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``pagefilter`` once on the final revision's RTL, with a copy of the final configuration whose design file (a copy of ``build/final/design.json``) lists only that run.
Both copies lie in a scratch folder under ``build/``, here ``$SCRATCH``:

::

    signoff run $SCRATCH/final_pagefilter.toml --only design,bench -j 4 --out $SCRATCH/final-pagefilter

It fails with 13 ``RSRP_DATA`` mismatches, every one in a part with the filter on; the filter-off and reset parts pass.
The first eight of them:

::

    ERROR cycle 6196: response mismatch: got data 001c8010c06f55d, expected code 4 idx 2 sym 0 data 00138009c2ddfef
    ERROR cycle 11014: response mismatch: got data 003840f390b4362, expected code 4 idx 0 sym 0 data 002580e586b6f1a
    ERROR cycle 11016: response mismatch: got data 0036c0ebaebf1d5, expected code 4 idx 1 sym 0 data 002400ddb4f4a39
    ERROR cycle 11018: response mismatch: got data 001d40fd6c4e810, expected code 4 idx 2 sym 0 data 001380f5b5c647c
    ERROR cycle 11020: response mismatch: got data 002f40c615db08d, expected code 4 idx 3 sym 0 data 001e00b9703b942
    ERROR cycle 26782: response mismatch: got data 001c215c5cc58b5, expected code 4 idx 0 sym 0 data 00096037eab4798
    ERROR cycle 26784: response mismatch: got data 001bc16bd137a0d, expected code 4 idx 1 sym 0 data 0009003a79a576b
    ERROR cycle 26786: response mismatch: got data 001c8190c49c489, expected code 4 idx 2 sym 0 data 0009c0438c45f0b
    ... 13 errors in all
    BENCH FAIL

The count is in data bits [55:40].
At cycle 11014 peer 0 reads 900 bins where 600 live page-1 bins are expected, so the 300 bins of peer 0 in drained symbol 1 (page 0) went into the same sum.
The read during the drain (cycle 6196) holds 456 bins against 312, that is the 144 bins of peer 2 that had been drained by then.
This is the mixed reading that the final revision gives, and the ECO revision passes the same case.

ECO revision's bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs eco-bench (``--only lock,design,bench``) and eco-full (``--only lock,design,bench,coverage,mutants``) on ``signoff/sloc_final_eco.toml``, against final-full on ``signoff/sloc_final.toml``, all at ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final (final-full)
     - ECO (eco-bench, eco-full)
   * - Bench runs passed
     - 12 of 12
     - 13 of 13 (12 of 12 once merged)
   * - Design check
     - pass
     - fail with 13 runs, pass with 12
   * - Lines covered
     - 665 of 668 (99.6%)
     - 669 of 672 (99.6%)
   * - Branches covered
     - 249 of 251 (99.2%)
     - 249 of 251 (99.2%)
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control
     - 20 of 20 (1 proved equivalent, 1 set aside)
     - 20 of 20 (1 proved equivalent, 1 set aside)

In these first runs the ECO revision listed ``pagefilter`` as a thirteenth run, and the design check failed:

::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/runs: 13 runs (at most 12)

The sign-off allows twelve bench runs, so the ECO revision's ``rsrp`` run now plays the final's received-power case and then ``pagefilter`` (``tests/gen_cases.py``, 115,314 cycles), and ``pagefilter`` is no run of its own.
With that, ``make ci-eco-bench`` passes (design 14 of 14, bench 12 of 12 runs), and so does the whole sign-off (below).
The coverage and mutant figures above come from the thirteen-run bench, which held the same cases.

The lines and branches left uncovered are the same in both revisions: the saturation of the 16-bit counters (``sloc_counter``) and the default arm of the comb decode, which a refused comb 3 never reaches.
The ECO revision adds four covered lines and no branch.

The default draw lands on the same places in both revisions, and its one survivor is the final revision's known one, ``u_cfg.buf_state[0]`` stuck at 0 in the drain's state select, which no input reaches because a drain command in that state is refused.
No mutant of that draw lies in the page filter's logic, because the draw is spread over the whole design.
We therefore drew three more sets on the ECO revision (``--only mutants --seed 1`` to ``3``, runs eco-mutants-seed1 to eco-mutants-seed3).
Two mutants landed in the page filter's verdict, and ``pagefilter`` caught both:

::

    18,all,caught,"test=pagefilter,cases=cases_eco","... sloc_peer.sv:224: '~rsrp_filter' stuck at 0, in the logic of u_peer.page_hit"
    109,control,caught,"test=pagefilter,cases=cases_eco","... sloc_peer.sv:224: u_peer.rsrp_page inverted in 'r3_page == rsrp_page', in the logic of u_peer.page_hit"

The mutants that these draws put in the shared ``RSRP_CFG`` write enable, its reset and the comb-3 refusal were caught as well, most of them by ``pagefilter``.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - seed 1
     - 27 of 30
     - 19 of 20
     - macro block at reset (``sloc.sv``), ``u_rsrp`` read of a peer whose update is in flight, stored symbol number bit 2, a store macro's chip enable
   * - seed 2
     - 28 of 30
     - 19 of 20
     - macro block at reset, peer-table chip enable, a store macro's chip enable
   * - seed 3
     - 27 of 30
     - 17 of 20
     - peer-table, sine-table and store chip enables, the drain's hold while a symbol is open, the live queue's bypass and full test in egress

Every survivor of these draws lies in logic that the final revision already has, and none in the page filter.
They pass every bar, and we leave them to the Mutants record.

Layout (eco-1 to eco-3)
-----------------------

``flow/spare_eco.tcl`` reads the final revision's routed database (``build/final/pnr/12_final.odb``), applies the map ``eco/page_filter_map.tcl``, and routes again only the nets whose pins changed: incremental global route, the wires of those nets destroyed, then detailed routing.
No cell is added, moved or resized, the fill stays, and the stage stops if any cell differs from its start.
After the route it extracts and times every end at SS and FF, and an end under 10 ps of hold would get the nearest free spare buffer in a further round (at most three).
The map names each spare cell and what its pins join, and stops if a named register or gate of the final's synthesis is missing or of another kind.

.. list-table:: Spare cells in use
   :header-rows: 1

   * - Function
     - Spare cells
   * - ``rsrp_page`` held register, ``D = enable ? rst_n & r3_a0[16] : Q``
     - ``spare_peer_1``: ff, select (AOI22), ffinv, inv0, nand0
   * - ``rsrp_filter`` held register, from ``r3_a0[17]``
     - ``spare_peer_2``: ff, select, ffinv, inv0, nand0
   * - verdict ``measure & (filter_n | ~(r3_page ^ page))`` into ``u_peer.r4_rsrp``
     - ``spare_peer_1``: xor, inv1, ao (AO22)
   * - ``ID`` bit 0 set for a ``READ_DATA`` of register 0
     - ``spare_cfg_1``: nand0, nand1, nor0, inv0, aoi

The enable is the net on the ENA pin of the mask's clock gate (``rsrp_we | ~rst_n``), so the held registers load exactly when the mask does.

Three tries were needed:

* eco-1 hung both NAND gates on the ``rst_n`` port net, 80 um from the pin. The port's load rose to 18 fF, and setup at SS fell from +20.0 to -34.8 ps on the reset's paths into the store macros' chip enables. The map now takes the copy of ``rst_n`` in the block's own reset tree whose driver lies nearest (``net13268``), and setup stayed at +20.0 ps in the flow's timing.
* eco-2 failed our equivalence check. The AO221 that the map cuts drives the complement of the response's data bit 0 (the entries' OAI22 selects invert it), so the ID gates set the wrong polarity. The map now gates the complement, which eco-3 carries.
* eco-3 is the ECO revision: 19 spare cells, 35 nets with new pins, no route violation, no end under the hold margin, setup +20.0 ps at SS and hold +15.6 ps at FF in the flow's timing, the same as the final revision.

The hold rounds were seen to work on a trial with the margin raised to 17 ps: 17 ends got spare buffers in one round, the route stayed clean, and hold at FF went from +15.6 to +17.0 ps.

Layout on the store fix (eco-4 to eco-6)
----------------------------------------

The store's drain fix changed one line of RTL, and the final revision's new synthesis renamed the anonymous gates that the map names.
The final revision was laid out again from that synthesis, and the ECO stage was run on it from commit 0cfef0e on (build of run release-10):

* eco-4 stopped at the map's first check, as it must: ``_091763_`` no longer exists. The response path was found again by its function, the common driver of the data bit 0 selects of the four response entries (``u_cfg.resp_data_q[*][0]``), now the AO221 ``_087991_``. The ``READ_DATA`` select into the entries' code bit 0 is now driven by an inverter, ``_082979_``, where it was an AND2. The map names both (commit 4e70c0a).
* eco-5 rewired and routed cleanly, but setup at SS fell to -41.4 ps on the verdict, from the map lookup's ``u_peer.r3_rb[2]`` through ``spare_peer_0_inv1`` and ``spare_peer_0_aoi`` into ``u_peer.r4_rsrp``. The new layout put ``spare_peer_0`` 25 um west and 10 um south of ``r4_rsrp``, and the AOI21xp5 drove the 5.9 fF back with a slew of 149 ps. ``spare_peer_1``, 20 um south, is now the nearest peer group, as the Specification asks of the verdict gates.
* eco-6 builds the verdict in ``spare_peer_1`` as ``measure & (filter_n | match)`` with one AO22, taking ``filter_n`` straight from the filter flip-flop's QN, so the verdict needs three spare cells instead of four and one gate less on the path (commit d9cb766). Setup at SS is +24.7 ps and hold at FF +15.6 ps in the flow's timing, with 18 spare cells in use and no route violation, and the routed netlist is equivalent to the ECO revision's RTL (EQUIVALENT, 18 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Map
     - Setup, SS (flow)
     - Result
   * - eco-4
     - release 1.6's
     - none
     - stopped: ``_091763_`` missing
   * - eco-5
     - new names, verdict in ``spare_peer_0``
     - -41.4 ps
     - rejected
   * - eco-6
     - verdict as one AO22 in ``spare_peer_1``
     - +24.7 ps
     - the ECO revision of release 1.7

Sign-off
--------

``signoff run signoff/sloc_final_eco.toml`` (release-4) gives SIGNOFF PASS.
Its ``[frozen]`` table starts from the final revision's routed DEF and keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 39

Of the 39 nets, 35 are those whose pins changed, and the router moved four neighbours (``net14969``, ``_020584_``, ``_027042_``, ``net13316``), with their pins unchanged.

.. list-table:: Slack before and after the ECO (sign-off)
   :header-rows: 1

   * - Figure
     - Final
     - ECO revision
   * - Setup, SS ``func``
     - +26.3 ps
     - +25.5 ps
   * - Hold, worst corner
     - +15.1 ps
     - +15.1 ps
   * - Utilization, routed
     - 57.1%
     - 57.1%

Both setup figures are set by ``rst_n`` into a store macro's chip enable; the ECO's two NAND loads on the reset tree cost that path 0.8 ps.
The sign-off's equivalence check (against the patched RTL's synthesis) and its RTL check pass, and the LEF abstract equals the final revision's byte for byte.

Our own routed-netlist equivalence check does not decide the ECO revision, which stays open:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be rst_n=0

The prover pairs registers by name or behaviour, and finds no partner for the two page filter registers, which are spare flip-flops named ``spare_peer_1_ff`` and ``spare_peer_2_ff`` on the free-running clock, where the patched RTL has ``u_peer.rsrp_page`` and ``rsrp_filter`` behind the mask's clock gate.
Three further tries stayed undecided: clock gates read as enables, a mode that starts both designs from ``rst_n`` low, and a copy of the netlist with the two flip-flops renamed to the RTL's names (the last ran for 84 minutes).
The check is therefore bounded to 15 minutes in ``make signoff`` and fails there, as a listed miss.

Release 1.3 tried again (run eco-equiv-2, on release 1.2's ECO netlists, which the ECO map rebuilds in the same form):

- The checker in its default mode for free registers (alike after a few ticks), with clock gates read as enables: ``INCONCLUSIVE`` after 24 minutes; the diagnosis lists 14 spare flip-flops of the candidate without a partner and 2,333 registers of the golden that stayed unknown.
- The checker's setting for spare registers that nothing shows: refused, since it needs every register to have a reset, and 7,977 of the ECO revision's 8,377 storage cells have none.
- Open tools, the routed netlist against the ECO revision's synthesized netlist, which the checker proves equal to the patched RTL (the synthesis step's own equivalence check passes):

  - A Yosys miter of the two netlists (the kit's Liberty for the logic, the memories turned into ports of each, ``scan_en`` held at 0, clock gates modelled as latches, every clock sampled as data), written as AIGER: 31,552 latches and 449,300 AND nodes; ABC's ``dprove`` gave no answer in 30 minutes.
  - The same miter with the clock gates read as enables (each flip-flop traced through the clock buffers to its gate, then clocked from the port with the gate's enable): 8,295 and 8,309 flip-flops, of which 8,190 and 8,188 gated; ABC's ``dprove`` (25 minutes), ``dsec`` without retiming (20 minutes) and ``scorr`` with ``iprove`` (20 minutes) gave no answer.
  - Yosys's ``equiv_make``, ``equiv_struct`` and ``equiv_induct`` on those copies, with the two spare flip-flops named as the RTL's registers: 0 of 35,727 points proved. On the final revision's netlists, which the checker proves equal, it proved 0 of 51,957 too, so the method does not serve at this size, and no conclusion is drawn from it on the ECO.

- Last, the checker again on the netlist copy with the two spare flip-flops renamed to the RTL's registers, now with clock gates read as enables (the two had been tried only apart): ``INCONCLUSIVE`` after 10 minutes. The two page filter registers were paired; the diagnosis lists the 14 unused spare flip-flops without a partner, 2,333 golden registers unknown, and, as in every undecided try, a list of unproved points in the store's controls with no trace that shows a difference at a port.

The sign-off's equivalence check of ``sloc-final-eco`` (the routed netlist against the ECO revision's synthesis) and its RTL check pass, as does our scan-exit simulation of the routed netlist; the item stays open with these tries (signoff/pending).

Release 1.4: the equivalence decided
------------------------------------

One form had not been tried: the patch stating the two page filter registers exactly as the spares build them, together with the spare flip-flops named as the registers they hold, with the checker in its default mode (run eco-equiv-3).

- The patch now puts ``rsrp_page`` and ``rsrp_filter`` on the free-running clock, loaded with ``rst_n & data`` when the symbol mask loads or ``rst_n`` is low, and held otherwise. That is the function of the gated registers it replaces, as the map builds it.
- A copy of the routed netlist gives ``spare_peer_1_ff`` and ``spare_peer_2_ff`` the instance names that synthesis gives those two registers (target ``final-eco-equiv-netlist``). Only these two lines differ from the routed netlist.

Our own check (``make signoff`` step ``eco-equivalence``) proved the copy equal to the ECO RTL in 13 s (``EQUIVALENT``, exit 0), and the synthesis step's check proved the new synthesis equal to the RTL.
To show that the pass has teeth, two faults put into the copy were found: the page register's data inverter fed from ``r3_a0[17]`` (``NOT-EQUIVALENT`` after 100 s, first difference at ``out_a0[17]``) and the select's enable pins swapped (after 455 s).
The new RTL against the routed netlist without the renamed copy stays undecided (1,007 s, no partner for the spare flip-flops), so the two changes are needed together.

The ECO layout did not change: its DEF and GDS keep the SHA-256 values of release 1.3 (``9e4bf712`` and ``fba1c852``).
The ECO revision's bench passes on the new patch (12 of 12 runs, ``pagefilter`` among them), and its whole sign-off was run again on it (runs/release.rst, Release 1.4).
The item is closed in signoff/pending.

